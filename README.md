# saugatuck-itof

A four-lane Gauss-Newton phase-fit demodulator for coded time-of-flight depth,
in sky130hd at 100 MHz. For each pixel it fits phase, amplitude and offset to
eight 12-bit correlation samples against a stored 64-entry template, with four
iterations, and returns distance, amplitude and flags. The top level
`itof_top` holds the dispatcher with eight calibration SRAMs
(`sky130_sram_2kbyte_1rw1r_32x512_8`), the collector, the APB register
interface and four copies of one hardened partition, `fit_lane`, at E = 2
sample evaluators a lane.

![routed top](runs/images/itof_top_routed.png)

The routed lane is in `runs/images/fit_lane_routed.png`, and the clock trees
of both levels in `runs/images/fit_lane_clock_tree.png` and
`runs/images/itof_top_clock_tree.png`.

## Targets and results

Every figure comes from run record 18's record run of release 1.4's design
at commit 4fa9b4b, which the release runs of release 1.4 (commit b9d4ab1, run
record 19) and release 1.5 (commit 612cbd3, run record 21) repeated, unless
its row names another record. Estimates are
marked: every figure on an SRAM path rests on the SRAMs' typical-only
Liberty, and power and IR drop on 5 mW a SRAM, which no model gives.

| target (the specification's) | limit | measured | record (commit) |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | sign-off bench, 18, 19 |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| lane size (synthesis, E = 2) | about 22,000 cells planned | 32,861 cells (planned size corrected) | 02, 09 (d48ca59) |
| lane cell area with scan flops (synthesis) | under 384,000 um2 | 380,588 um2 | 02 |
| lane outline | at most 640,000 um2 | 795.8 um square, 633,298 um2 | 09 (d48ca59 lane, f8a0ee2 top) |
| outline | within 7 mm2, about 1.6:1 | 3,340 x 2,090 um, 6.981 mm2, 1.598:1 | 04, 09 (f8a0ee2) |
| lane sign-off (both modes, three corners, extracted, 5% derates) | SIGNOFF PASS | PASS: setup +0.144, hold +0.085 ns, 25.8 mW (estimate) | 18, 19 |
| top sign-off (whole run) | SIGNOFF PASS | PASS: setup +0.348, hold +0.051 ns, 202.7 mW with the lanes (estimate) | 18, 19 |
| block sign-off power (release 1.3 target, ours) | at most 205 mW (estimate) | 202.7 mW (estimate) | 18, 19 |
| flat setup and hold, both modes, ss, tt and ff | not negative | setup +0.144 ns (ss), hold +0.051 ns (ff), +0.118 ns (tt) | 18, 19 |
| clock insertion, block pin to any flop or SRAM pin | at most 6.0 ns | 5.081 ns (flat, ss) | 18, 19 |
| lane clock pin to its flops | 2.0 ns | 1.692 to 1.837 ns (slow view) | 16, 18 |
| skew within clk across both levels | at most 0.6 ns | 0.307 ns (flat, ss) | 18, 19 |
| skew inside a lane | 0.18 ns (0.15 ns target) | 0.144 ns (slow view) | 16, 18 |
| lane port budgets, flat arrivals in all four lanes | covered | 5 of 5 groups | budget table (4fa9b4b), 18, 19 |
| static IR drop, lane / top, each rail | 1.0% / 2.0% | lane 0.025% VPWR, 0.018% VGND; top 0.554% VDD, 0.503% VSS (estimates) | 18, 19 |
| static IR drop, both levels added | 3% a rail | 0.579% VDD, 0.521% VSS (estimates) | 18, 19 |
| mutants, all / control | 85% / 70% | top 28 of 30 / 18 of 20, lane 29 of 30 / 18 of 20 | 18, 19, CI |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.7% (top), 98.6% / 98.6% (lane) | 09 (d48ca59, f8a0ee2), CI |
| lane sign-off power, workload activity (release 1.1 target, ours) | at most 23.0 mW | 25.8 mW, open (release 1.3's target of 26.0 mW met) | 18, 19 |
| cells added by the top's hold repair, all stages (release 1.1 target, ours) | at most 150 | 12 (`make hold-cells`) | 18, 19 |
| the same on release 1.2's lane (release 1.3 target, ours) | at most 150 | 18 (`make hold-cells-copies`) | 18, 19 |

## Power by group

Sign-off power at tt with the workload's activity (run record 18). At the top
the four lanes count as macros, each with the 25.8 mW of the lane's own run,
since the lane's timing view carries no power. Each SRAM counts 10.5 mW: 5.5
mW from its Liberty's clock-pin energy and the 5.0 mW estimate that the
top's sign-off configuration adds. Both SRAM figures are estimates. Until
release 1.4 this table split the macros wrongly, with the SRAMs' added 40.0
mW counted under the lanes (143.3 mW, 35.8 mW a lane), and the lane was
never 10 mW higher in the block than alone (run record 20).

| level | clock network | registers | combinational | macros | total |
|---|---|---|---|---|---|
| fit_lane | 10.4 mW | 7.1 mW | 8.3 mW | none | 25.8 mW |
| itof_top | 7.9 mW | 5.0 mW | 2.1 mW | 187.7 mW (lanes 103.3, SRAMs 84.3) | 202.7 mW |

## Status

The current release is release 1.5, commit 612cbd3: release 1.4's design
(commit b9d4ab1) with ECO 1, which rounds the distance to nearest, half up
(ECO 1 in `doc/`, run record 20). ECO 1 is a patch in `eco/eco1/` that
`make` applies to a copy, and a layout stage on release 1.4's routed top,
with its own sign-off configuration (`signoff/itof_top_eco1.toml`). Its
figures come from its record run at commit 107b0ae (run record 20), which
the release run of release 1.5 repeated (run record 21):

| target | limit | measured (ECO 1's top) |
|---|---|---|
| top sign-off, same limits, whole run | SIGNOFF PASS | PASS: setup +0.338, hold +0.051 ns, 202.7 mW (estimate) |
| start cells moved (ECO target) | 0 | 0 |
| cells added (ECO target) | at most 250 | 76 (48 removed) |
| nets rerouted (ECO target) | at most 517 | 247 |
| rounding test, release 1.4's RTL / patched RTL / ECO netlist | fails / passes / passes | 200 of 432 wrong / pass / pass (sign-off gatesim) |
| equivalence, ECO netlist against the patched RTL | equivalent | equivalent (own check and sign-off) |
| flat setup ss / hold ff, both modes | not negative | +0.144 / +0.051 ns |
| clk insertion / skew, flat, ss | 6.0 / 0.6 ns | 5.081 / 0.307 ns |
| top hold cells (the ECO adds none) | at most 150 | 12, as release 1.4 |
| mutants all / control, patched RTL | no lower than 1.4 (28 / 18) | 28 of 30 / 18 of 20 |
| coverage lines / branches, patched RTL | no lower than 1.4 | 99.1% / 98.7%, as 1.4 |
| static IR drop, hand-off views, scan shift, four-state reset, budget table | pass | pass (`make eco1-checks`, sign-off ir) |

Setup at sign-off is 10 ps under release 1.4's +0.348 ns, on the new cone
(run record 20 gives the cause). From a clean clone of 612cbd3, `make
signoff` rebuilt the lane, release 1.4's top and ECO 1's top and gave
SIGNOFF PASS at all three with the release bars, and every own check of the
base and of the ECO passed, in 97 minutes (run record 21). The lane's and
the base top's GDS equal release 1.4's byte for byte, and ECO 1's top's
equals its record run's. The record runs of run records 18 and 20 wrote the
figures of `runs/signoff.csv`. Against release 1.4, release 1.5 rounds the
distance, and its top has the collector's old cone of 48 cells replaced by
76 new ones. The lane and the rest of the top are unchanged, and so is every
figure but the top's setup (+0.338 against +0.348 ns), its cell area
(131,281 against 131,086 um2) and its synthesized cells (4,767 against
4,735).

Release 1.4 (commit b9d4ab1, run record 19) is release 1.5's base. Both
levels are signed off in both modes at ss, tt and ff, each corner on its own extraction
(maximum RC at ss, minimum at ff). Flat timing across both levels is clean in
both modes at the three corners, and every lane port budget covers its flat
arrival in all four instances.

Against release 1.3 (commit dfe7f56), release 1.4 carries the gated lane
tree (25.8 mW against 31.5, 0.144 ns of spread against 0.170), and the top
fences its `clk` reset synchronizer at the middle of the die, so that no
lane's `rst_n` lies more than about 1.3 mm from it (run record 18). Layout
now holds `rst_n`'s paths into the lanes to the shift-mode bound less the
lanes' own clock insertion, leaves the static `test_mode` untimed, and
repairs setup in the hold eco to 0.15 ns. The block's power fell from 225.1
to 202.7 mW, and the top's hold cells from 32 to 12. Releases 1.0 to 1.5
are compared in Runs, section Releases (in `runs/`).

## What is closed and what is open

Closed:
- Specification, interface, design review and integration notes (`doc/`).
- Bit-accurate model (`model/`) and its generated vectors (`tests/cases/`).
- RTL of both levels at full size (`rtl/`), and twelve testbench runs
  (seventeen tests), bit-exact. The RTL was frozen at commit 578dd34, and one change
  followed at f0eafca for a failing directed test (`+test=restart`), listed
  in the Specification, section RTL freeze.
- Constraints by mode and level (`constraints/`).
- Both levels routed to GDS and signed off. The lane's gated tree is
  balanced again in three routed rounds (`LANE_TREE=gated`, the default);
  `LANE_TREE=copies` still builds release 1.2's lane. The top's routed clock
  taps are set again on their own extraction by three eco rounds, with hold
  between taps in view, followed by a hold eco that also repairs setup, a
  slew and load eco and a patch of the routed wires' gaps under the least
  hole area.
- Own scripts: floorplan check, routed-level check (router markers and
  antennas of every routing stage and every eco round, slew and load, slack),
  scan shift through all 20 chains, four-state reset check, equivalence of
  each level's last netlist, flat timing with the stream port reference, the
  budget table, the lane probes, the hand-off check and the top's hold-cell
  count, each with its bad-input test.
- The lane's spread: 0.144 ns in the slow view, within the 0.15 ns target
  and the specification's 0.18 ns (run records 16 and 18).
- The top's hold repair within the release 1.1 target on two lane views: 12
  cells on the released lane and 18 on release 1.2's, against 150 (run
  record 18). `make hold-cells` and `make hold-cells-copies` count them.
- The block's sign-off power within the 205 mW estimate target.
- ECO 1 (release 1.5): the patch, its layout stage on release 1.4's routed
  top, its sign-off (SIGNOFF PASS with the release bars, no start cell moved,
  76 cells added, 247 nets rerouted), the rounding test, its equivalence and
  the release's checks on its top, rebuilt from a clean clone (run records
  20 and 21).

Open (the lane's power stands in `signoff/pending` as `lane_clock_power`):
- ECO 1's new cells spread over about 250 um from the collector's word
  registers toward their start registers (run record 20). Placing them into
  the old cone's sites first was not tried.
- ECO 1's cone search compares next states on 8,192 biased random patterns,
  not by proof. Equivalence of the final netlist with the patched RTL is the
  proof.
- The lane's sign-off power is 25.8 mW against the release 1.1 target of
  23.0 mW. Its gated tree still clocks its 344 gate copies and the plain
  registers' leaves every cycle. Five lane trees missed it; the lowest, at
  23.9 mW, spread its registers 0.342 ns (run record 11).
- The lane's gate copies power up apart from their gate until the second
  clock edge, so the lane's equivalence compares outputs from that edge on.
- Weakness of the top's flow: the top's synthesis reads the lane's view, and
  its placement follows its constraints, so a small change of either moves
  the top's netlist and placement. Its hold count ran from 12 to 110 cells on
  the builds of run record 18, within 150 on every one, and its setup or
  flat timing missed on seven of its eleven builds until the reset and test
  paths were bounded as they are now. The long reset and test paths are buffered by slew repair, pass after
  pass, and timing repair mends them only where they miss.
- The lane's setup margin at sign-off is +0.144 ns (+0.243 ns on release
  1.2's lane), bound by the template address into the table's gate copies,
  whose clock pins sit at the taps ahead of the registers.
- The top's hold margin at sign-off is +0.051 ns, and flat hold at ff
  +0.051 ns. That is the hold eco's 0.05 ns aim on the extraction,
  with nothing kept in hand beyond it. The lane's worst hold is an input's,
  +0.085 ns at ff against the budget's 0 ns minimum input delay.
- Seven mutant survivors change no output under any input. The
  specification, section Mutants that no port shows, gives each reason, and
  the sign-off's prover does not decide them.
- The flow repairs at the slow and fast corners only. Flat timing and
  sign-off check the typical corner.
- Not measured: current density, the density rules (not asked for).
- The lane probes (finish loads, job order, commit pass) look inside the
  design, so the sign-off bench leaves them out. `make lane-probes` runs them.
- The locked cell counts are 44,000 a lane and 40,000 at the top, against
  the specification's planned sizes of about 22,000 cells a lane and 20,000
  cells of top logic (Specification, section Floorplan). No check fails on
  them.

## Building and testing

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off (only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (with their versions and which one runs each step),
OpenROAD, KLayout, Verilator and Python 3.

- `make ci` runs every check that a landing must pass (the test command); a
  clean clone of 784bc73 passed its 35 steps, ECO 1's
  included, in 24 minutes, and its lane, top and ECO GDS equal those of the
  record build byte for byte.
- `make signoff` rebuilds every level to its GDS, runs the sign-off of each
  level with the release bars (97 minutes from a clean clone of 612cbd3 at
  eight threads, run record 21), and the own checks (scan shift, four-state
  reset, equivalence, floorplan, lane probes, hand-off check, the top's hold
  cells, flat timing and the budget table).
- `make lane` and `make top` build each level to its GDS in `build/`.
  `LANE_TREE=copies` builds release 1.2's lane instead (use a build folder
  of its own, as `make hold-cells-copies` does in `build/copies/`).
- `make handoff`, `make check-floorplan`, `make equiv`, `make scan-shift`,
  `make reset-x`, `make flat-timing`, `make budget-table`, `make lane-probes`,
  `make hold-cells`, `make hold-cells-copies` and `make early`, each with a
  `-bad` variant where it applies.
- `make eco1` builds ECO 1 from release 1.4's routed top into `build/eco1/`,
  `make eco1-signoff` signs it off, and `make eco1-checks`, `make eco1-bench`,
  `make eco1-bench-bad`, `make eco1-vectors`, `make eco1-cone-bad`,
  `make equiv-eco1` and `make equiv-eco1-bad` run its own checks. `make
  signoff` runs all of them after the release's levels.
- `signoff run signoff/fit_lane.toml`, then `signoff run signoff/itof_top.toml`,
  run the whole sign-off (about 11 and 12 minutes).

## Hand-off

`make handoff` builds the views for chip integration into `build/handoff/`,
with a `MANIFEST` that gives each file's size, checksum and the commit it was
built from. Nothing built is committed.

- GDS of `fit_lane` and of `itof_top`, the top with the lanes' GDS merged in.
- LEF abstracts of the lane (the partition) and of the whole block.
- Liberty of each level at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one
  corner a session, each on its own corner's extraction.
- The final netlist of each level, with and without supply pins.
- SPEF of each level at each corner (maximum RC at ss, nominal at tt, minimum
  at ff).
- SDC of each level, mode and corner, written from the routed database. Each
  stands alone, with every port delay on its reference register as signed off.
- The block's pin map by edge and layer.

`make handoff-check` reads the LEF, Liberty and netlists of each level back
together and fails on any pin that disagrees, and reads each SDC back alone.
The flat timing reports are built whole into `build/flat/` by
`make flat-timing`. The chip's integrator finds the block's pins, views,
clocks and resets in the Integration notes (`doc/`).
