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

Every figure comes from run record 14, the release run of release 1.2 at
commit 5c9d6b0, unless its row names another record. Estimates are marked:
every figure on an SRAM path rests on the SRAMs' typical-only Liberty, and
power and IR drop on 5 mW a SRAM, which no model gives.

| target (the specification's) | limit | measured | record (commit) |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | sign-off bench, 14 (5c9d6b0) |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| lane size (synthesis, E = 2) | about 22,000 cells planned | 32,861 cells (planned size corrected) | 02, 09 (d48ca59) |
| lane cell area with scan flops (synthesis) | under 384,000 um2 | 380,588 um2 | 02 |
| lane outline | at most 640,000 um2 | 795.8 um square, 633,298 um2 | 09 (d48ca59 lane, f8a0ee2 top) |
| outline | within 7 mm2, about 1.6:1 | 3,340 x 2,090 um, 6.981 mm2, 1.598:1 | 04, 09 (f8a0ee2) |
| lane sign-off (both modes, three corners, extracted, 5% derates) | SIGNOFF PASS | PASS with the release bars: setup +0.243, hold +0.070 ns, 31.5 mW (estimate) | 14 (5c9d6b0) |
| top sign-off (whole run) | SIGNOFF PASS | PASS with the release bars: setup +0.376, hold +0.051 ns, 225.2 mW with the lanes (estimate) | 14 (5c9d6b0) |
| flat setup and hold, both modes, ss, tt and ff | not negative | setup +0.214 ns (ss), hold +0.051 ns (ff), +0.119 ns (tt) | 14 (5c9d6b0) |
| clock insertion, block pin to any flop or SRAM pin | at most 6.0 ns | 5.008 ns (flat, ss) | 14 (5c9d6b0) |
| lane clock pin to its flops | 2.0 ns | 1.606 to 1.776 ns (slow view) | 09 (d48ca59 lane, f8a0ee2 top) |
| skew within clk across both levels | at most 0.6 ns | 0.353 ns (flat, ss) | 14 (5c9d6b0) |
| skew inside a lane | 0.18 ns (0.15 ns target) | 0.170 ns (open against the target) | 09 (d48ca59 lane, f8a0ee2 top) |
| lane port budgets, flat arrivals in all four lanes | covered | 5 of 5 groups | budget table (a9dbf2a), 14 (5c9d6b0) |
| static IR drop, lane / top, each rail | 1.0% / 2.0% | lane 0.058% VPWR, 0.057% VGND; top 0.669% VDD, 0.607% VSS (estimates) | 14 (5c9d6b0) |
| static IR drop, both levels added | 3% a rail | 0.727% VDD, 0.665% VSS (estimates) | 09 (d48ca59 lane, f8a0ee2 top) |
| mutants, all / control | 85% / 70% | top 28 of 30 / 18 of 20, lane 29 of 30 / 18 of 20 | 14 (5c9d6b0), CI |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.7% (top), 98.6% / 98.6% (lane) | 09 (d48ca59, f8a0ee2), CI |
| lane sign-off power, workload activity (release 1.1 target, ours) | at most 23.0 mW | 31.5 mW, open (a gated tree reached 23.9 mW at 0.34 ns of spread) | 11, 14 (5c9d6b0) |
| cells added by the top's hold repair, all stages (release 1.1 target, ours) | at most 150 | 127 (`make hold-cells`; 1,653 in release 1.1) | 13, 14 (5c9d6b0) |

## Power by group

Sign-off power at tt with the workload's activity (run record 14). At the top
the four lanes count as macros; the SRAMs' share is an estimate.

| level | clock network | registers | combinational | macros | total |
|---|---|---|---|---|---|
| fit_lane | 16.0 mW | 7.2 mW | 8.4 mW | none | 31.5 mW |
| itof_top | 7.6 mW | 5.0 mW | 2.1 mW | 210.4 mW (lanes 166.1, SRAMs 44.3) | 225.2 mW |

## Status

The current release is release 1.2, commit 5c9d6b0. From a clean clone of
it, `make signoff` rebuilt both levels and gave SIGNOFF PASS at both with the
release bars, and every own check passed (run record 14). Both levels are
signed off in both modes at ss, tt and ff, each corner on its own extraction
(maximum RC at ss, minimum at ff), with their figures in `runs/signoff.csv`.
Flat timing across both levels is clean in both modes at the three corners,
and every lane port budget covers its flat arrival in all four instances.

Against release 1.1 (commit 932e5ff), only the top's hold repair changed
(run record 13). It now repairs only the ends that miss hold and repairs
setup again after it, which cut the top's hold cells from 1,653 to 127 and
its cell area from 137,887 to 130,286 um2. The top's hold slack at sign-off
fell from +0.113 to +0.051 ns, because the old margin came from padding. The
lane is still the lane of release 1.0. Releases 1.0 to 1.2 and the builds
that were not released are compared in Runs, section Releases (in `runs/`).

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
  from its floorplan. The top's routed clock taps are balanced again on their
  own extraction by two eco stages, followed by a hold eco, a slew and load
  eco and a patch of the routed wires' gaps under the least hole area.
- Own scripts: floorplan check, routed-level check (router markers and
  antennas of every routing stage and every eco round, slew and load, slack),
  scan shift through all 20 chains, four-state reset check, equivalence of
  each level's last netlist, flat timing with the stream port reference, the
  budget table, the lane probes, the hand-off check and the top's hold-cell
  count, each with its bad-input test.
- The top's hold repair within the release 1.1 target: 127 cells against 150
  (run records 13 and 14).

Open (the first two stand in `signoff/pending` as `lane_clock_spread` and
`lane_clock_power`):
- The lane's registers spread 0.170 ns at ss in its slow view, against a
  0.15 ns target, after three designs of its tree (run record 09). Leaves of
  25 registers or more cannot close the last 0.05 to 0.15 ns within the
  0.2 ns clock slew, and routing scatters each register by up to 0.05 ns.
  The specification gives the lane 0.18 ns of the 0.6 ns skew within clk.
- The lane's sign-off power is 31.5 mW against the release 1.1 target of
  23.0 mW. Its tree clocks 886 gate copies and 130 feeds every cycle. Three
  designs that gate at the groups' roots (run record 11) reached 23.9 to
  26.5 mW, but a single gate cannot drive a group that spreads over 300 um
  within the clock slew, so they copy the gate past two leaves, and no build
  spread the registers less than 0.198 ns against the lane's 0.18 ns share.
  A fourth design, the same tree balanced again on its routed extraction
  (run record 15), reached 25.5 mW with a 0.131 ns spread, but the top built
  on it needs 311 hold cells against 150, so it is not released. The builds
  of run records 11 and 15 came from work that did not land in the
  repository. The gate copies power up apart from the gate until the second
  clock edge, so the lane's equivalence compares outputs from that edge on.
- Weakness of the top's tree: its hold-cell count of 127 rests on where its
  gates' taps fall. The clock ecos move a tap in steps of about 0.2 ns, and
  the dispatcher's stage-to-stage and `cal_data` hold paths run between
  taps, so a changed lane view moved the count to 311 with the same flow
  (run record 15).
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
- The locked cell counts are 44,000 a lane and 40,000 at the top, twice the
  specification's planned sizes of about 22,000 cells a lane and 20,000 cells
  of top logic (Specification, section Floorplan). No check fails on them.

## Building and testing

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off (only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (with their versions and which one runs each step),
OpenROAD, KLayout, Verilator and Python 3.

- `make ci` runs every check that a landing must pass (the test command); a
  clean clone of f3a59ea passed its 25 steps in about 16 minutes.
- `make signoff` rebuilds every level to its GDS, runs the sign-off of each
  level with the release bars, and the own checks (scan shift, four-state
  reset, equivalence, floorplan, lane probes, hand-off check, the top's hold
  cells, flat timing and the budget table).
- `make lane` and `make top` build each level to its GDS in `build/`.
- `make handoff`, `make check-floorplan`, `make equiv`, `make scan-shift`,
  `make reset-x`, `make flat-timing`, `make budget-table`, `make lane-probes`,
  `make hold-cells` and `make early`, each with a `-bad` variant where it
  applies.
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
