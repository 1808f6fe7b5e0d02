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

The routed lane is in `runs/images/fit_lane_routed.png`, and its clock tree in
`runs/images/fit_lane_clock_tree.png`.

## Targets and results

Every figure comes from run record 16's record run of release 1.3's design
at commit 25e1b66, which the release run of release 1.3 (commit dfe7f56, run
record 17) repeated, unless its row names another record. Estimates are marked:
every figure on an SRAM path rests on the SRAMs' typical-only Liberty, and
power and IR drop on 5 mW a SRAM, which no model gives.

| target (the specification's) | limit | measured | record (commit) |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | sign-off bench, 16, 17 |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| lane size (synthesis, E = 2) | about 22,000 cells planned | 32,861 cells (planned size corrected) | 02, 09 (d48ca59) |
| lane cell area with scan flops (synthesis) | under 384,000 um2 | 380,588 um2 | 02 |
| lane outline | at most 640,000 um2 | 795.8 um square, 633,298 um2 | 09 (d48ca59 lane, f8a0ee2 top) |
| outline | within 7 mm2, about 1.6:1 | 3,340 x 2,090 um, 6.981 mm2, 1.598:1 | 04, 09 (f8a0ee2) |
| lane sign-off (both modes, three corners, extracted, 5% derates) | SIGNOFF PASS | PASS: setup +0.243, hold +0.070 ns, 31.5 mW (estimate) | 16, 17 |
| top sign-off (whole run) | SIGNOFF PASS | PASS: setup +0.548, hold +0.051 ns, 225.1 mW with the lanes (estimate) | 16, 17 |
| flat setup and hold, both modes, ss, tt and ff | not negative | setup +0.243 ns (ss), hold +0.051 ns (ff), +0.125 ns (tt) | 16, 17 |
| clock insertion, block pin to any flop or SRAM pin | at most 6.0 ns | 4.988 ns (flat, ss) | 16, 17 |
| lane clock pin to its flops | 2.0 ns | 1.606 to 1.776 ns (slow view) | 09 (d48ca59 lane, f8a0ee2 top) |
| skew within clk across both levels | at most 0.6 ns | 0.478 ns (flat, ss; the taps' hold offsets took it from 0.353) | 16, 17 |
| skew inside a lane | 0.18 ns (0.15 ns target) | 0.170 ns (open against the target; the gated lane option reads 0.144 ns) | 09 (d48ca59 lane, f8a0ee2 top), 16 |
| lane port budgets, flat arrivals in all four lanes | covered | 5 of 5 groups | budget table (25e1b66), 16, 17 |
| static IR drop, lane / top, each rail | 1.0% / 2.0% | lane 0.058% VPWR, 0.057% VGND; top 0.669% VDD, 0.607% VSS (estimates) | 16, 17 |
| static IR drop, both levels added | 3% a rail | 0.727% VDD, 0.665% VSS (estimates) | 09 (d48ca59 lane, f8a0ee2 top) |
| mutants, all / control | 85% / 70% | top 28 of 30 / 18 of 20, lane 29 of 30 / 18 of 20 | 16, 17, CI |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.7% (top), 98.6% / 98.6% (lane) | 09 (d48ca59, f8a0ee2), CI |
| lane sign-off power, workload activity (release 1.1 target, ours) | at most 23.0 mW | 31.5 mW, open (the gated lane option reads 25.8 mW) | 11, 16 |
| cells added by the top's hold repair, all stages (release 1.1 target, ours) | at most 150 | 32 (`make hold-cells`; 127 in release 1.2) | 16, 17 |
| the same on the gated lane (release 1.3 target, ours) | at most 150 | 41 (`make hold-cells-gated`; 238 under release 1.2's flow) | 16 |

## Power by group

Sign-off power at tt with the workload's activity (run record 16). At the top
the four lanes count as macros; the SRAMs' share is an estimate.

| level | clock network | registers | combinational | macros | total |
|---|---|---|---|---|---|
| fit_lane | 16.0 mW | 7.2 mW | 8.4 mW | none | 31.5 mW |
| itof_top | 7.6 mW | 5.0 mW | 2.1 mW | 210.4 mW (lanes 166.1, SRAMs 44.3) | 225.1 mW |

## Status

The current release is release 1.3, commit dfe7f56. From a clean clone of
it, `make signoff` rebuilt both levels and gave SIGNOFF PASS at both with the
release bars, and every own check passed (run record 17); the record run of
run record 16 wrote the figures of `runs/signoff.csv`. Both levels are
signed off in both modes at ss, tt and ff, each corner on its own extraction
(maximum RC at ss, minimum at ff), with their figures in `runs/signoff.csv`.
Flat timing across both levels is clean in both modes at the three corners,
and every lane port budget covers its flat arrival in all four instances.

Against release 1.2 (commit 5c9d6b0), only the top's clock ecos and hold
repair changed (run record 16). Three routed rounds set each tap by the
number and sizes of its delay cells and set taps up to 0.15 ns early where
that leaves fewer paths between taps short of hold, and hold is repaired
once, on the extraction of the balanced tree. The top's hold cells fell from
127 to 32, and on three views of the gated lane option the same flow needs
41 to 56, where release 1.2's flow needed 238 on one of them.
The lane is still the lane of release 1.0. The lane's gated tree is on main
as the option `LANE_TREE=gated` (25.8 mW, 0.144 ns of spread), but the top
built on its last view missed setup at ss, so it is not released. Releases
1.0 to 1.3 are compared in Runs, section Releases (in `runs/`).

## What is closed and what is open

Closed:
- Specification, interface, design review and integration notes (`doc/`).
- Bit-accurate model (`model/`) and its generated vectors (`tests/cases/`).
- RTL of both levels at full size (`rtl/`), and twelve testbench runs
  (seventeen tests), bit-exact. The RTL was frozen at commit 578dd34, and one change
  followed at f0eafca for a failing directed test (`+test=restart`), listed
  in the Specification, section RTL freeze.
- Constraints by mode and level (`constraints/`).
- Both levels routed to GDS and signed off. The lane has a clock tree designed
  from its floorplan, and a gated tree as the option `LANE_TREE=gated`. The
  top's routed clock taps are set again on their own extraction by three eco
  rounds, with hold between taps in view, followed by a hold eco that also
  repairs setup, a slew and load eco and a patch of the routed wires' gaps
  under the least hole area.
- Own scripts: floorplan check, routed-level check (router markers and
  antennas of every routing stage and every eco round, slew and load, slack),
  scan shift through all 20 chains, four-state reset check, equivalence of
  each level's last netlist, flat timing with the stream port reference, the
  budget table, the lane probes, the hand-off check and the top's hold-cell
  count, each with its bad-input test.
- The top's hold repair within the release 1.1 target on two lane views: 32
  cells on the released lane and 41 on the gated lane option, against 150
  (run record 16). `make hold-cells` and `make hold-cells-gated` count them.

Open (the first two stand in `signoff/pending` as `lane_clock_spread` and
`lane_clock_power`):
- The released lane's registers spread 0.170 ns at ss in its slow view,
  against a 0.15 ns target (run record 09). The specification gives the lane
  0.18 ns of the 0.6 ns skew within clk.
- The released lane's sign-off power is 31.5 mW against the release 1.1
  target of 23.0 mW. Its tree clocks 886 gate copies and 130 feeds every
  cycle.
- The gated lane option (`LANE_TREE=gated`, run record 16) meets both of
  those but the power target: 0.144 ns of spread, 25.8 mW, and sign-off's
  clock and power checks pass. The top built on its last view missed setup
  at ss (-0.28 ns on the reset's buffer chain into a lane, after -0.54 ns on
  the collector), so it is not released. It keeps 344 gate copies, which
  power up apart from their gate until the second clock edge, so the lane's
  equivalence compares outputs from that edge on. The trees of run records
  11 and 15 came from work that did not land in the repository; this option
  rebuilds record 11's tree stage and rounds written again from record 15.
- Weakness of the top's flow: the top's synthesis reads the lane's view, so
  a small change of the lane's view changes the top's netlist and placement.
  Its hold count now held on three lane views (32, 41 and 52 cells), but its
  setup on the collector and the lanes' reset did not (run record 16).
- The top's hold margin at sign-off is +0.051 ns, and flat hold at ff
  +0.051 ns. That is the hold eco's 0.05 ns aim on the extraction, with
  nothing kept in hand beyond it (release 1.1 read +0.113 ns from padding).
  The lane's input hold margin is 70 ps at ff against the budget's 0 ns
  minimum input delay.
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
  clean clone of dfe7f56 passed its 26 steps in 32 minutes.
- `make signoff` rebuilds every level to its GDS, runs the sign-off of each
  level with the release bars, and the own checks (scan shift, four-state
  reset, equivalence, floorplan, lane probes, hand-off check, the top's hold
  cells, flat timing and the budget table).
- `make lane` and `make top` build each level to its GDS in `build/`.
  `LANE_TREE=gated` builds the lane with its gated tree instead (use a build
  folder of its own, as `make hold-cells-gated` does in `build/gated/`).
- `make handoff`, `make check-floorplan`, `make equiv`, `make scan-shift`,
  `make reset-x`, `make flat-timing`, `make budget-table`, `make lane-probes`,
  `make hold-cells`, `make hold-cells-gated` and `make early`, each with a
  `-bad` variant where it applies.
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
