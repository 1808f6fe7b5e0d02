# saugatuck-itof

A four-lane Gauss-Newton phase-fit demodulator for coded time-of-flight depth,
in sky130hd at 100 MHz. For each pixel it fits phase and amplitude, with the
offset removed by centring the samples, and returns no offset. It fits eight
12-bit correlation samples against a stored 64-entry template, with four
iterations, and returns distance (rounded to nearest), amplitude and flags.
The top level `itof_top` holds the dispatcher with eight calibration SRAMs
(`sky130_sram_2kbyte_1rw1r_32x512_8`), the collector, the APB register
interface and four copies of one hardened partition, `fit_lane`, at E = 2
sample evaluators a lane. Both levels carry spare-cell groups for fixes in
metal alone.

![routed top](runs/images/itof_top_routed.png)

## Targets and results

Figures are from revision B's sign-off with `--record` on a clean clone of
035c3c0 (run record 22), which the release run of release 1.6 at commit
74cfa14 repeated (run record 23), unless the row names another record. Figures on an SRAM path rest on the
SRAMs' typical-only Liberty, and power and IR drop on 5 mW a SRAM, so they
are estimates.

| target (the specification's) | limit | release 1.6 | record |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | 22, 23 |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| outline, top / lane | within 7 mm2, about 1.6:1 / at most 640,000 um2 | 3,340 x 2,090 um, 6.981 mm2 / 795.8 um square, 633,298 um2 | 09 |
| lane sign-off, both modes, three corners | SIGNOFF PASS | PASS: setup +0.208, hold +0.068 ns, 25.9 mW (estimate) | 22, 23 |
| top sign-off, both modes, three corners | SIGNOFF PASS | PASS: setup +0.189, hold +0.052 ns, 202.5 mW with the lanes (estimate) | 22, 23 |
| flat setup and hold, both modes, ss, tt and ff | not negative | setup +0.304 ns (ss, function), +0.189 ns (ss, shift); hold +0.052 ns (ff), +0.112 ns (tt) | 22, 23 |
| clk insertion, block pin to any flop or SRAM pin | at most 6.0 ns | 5.192 ns (flat, ss) | 22, 23 |
| skew within clk across both levels | at most 0.6 ns | 0.521 ns (flat, ss) | 22, 23 |
| skew inside a lane | 0.18 ns (0.15 ns target) | 0.1506 ns (sign-off, ss), open | 22, 23 |
| lane port budgets, flat arrivals in all four lanes | covered | 5 of 5 groups, worst 6.26 of 6.5 ns (`runs/budget_table.rst`) | 23 |
| static IR drop, lane / top, each rail | 1.0% / 2.0% | lane 0.027%, top 0.555% (estimates) | 22, 23 |
| mutants, all / control | 85% / 70% | top 28 of 30 / 18 of 20, lane 29 of 30 / 18 of 20 | 22, CI |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.7% (top), 98.6% / 98.6% (lane) | 22, CI |
| spare cells, about 1 to 2% of each level's cells | 1 to 2% | lane 686 (1.8%), top 560 (5.9%, open) | 22 |
| lane sign-off power (release 1.1 target, ours) | at most 23.0 mW | 25.9 mW, open | 22, 23 |
| block sign-off power (release 1.3 target, ours) | at most 205 mW (estimate) | 202.5 mW (estimate) | 22, 23 |
| cells added by the top's hold repair (release 1.1 target, ours) | at most 150 | 6 on the released lane, 68 on release 1.2's | 23, CI |

## Status

The current release is release 1.6, commit 74cfa14 (run records 22 and 23):
revision B, with ECO 1 in the sources and spare cells at both levels. A
clean clone's `make signoff` gave SIGNOFF PASS at both levels with the
release bars, and every own check passed. Against release 1.5 the top's
setup fell from +0.338 to +0.189 ns and the lane's hold from +0.085 to
+0.068 ns; run record 23 gives each cause. Earlier releases, back to 1.0, are listed and compared in Runs,
section Releases (`runs/README.rst`), and each rebuilds from its own commit.

Closed:
- Specification, interface, design review and integration notes (`doc/`),
  the bit-accurate model (`model/`) and its generated vectors (`tests/cases/`).
- RTL of both levels (`rtl/`), frozen at 578dd34 with two listed changes
  (Specification, section RTL freeze), and twelve bench runs of eighteen
  tests, bit-exact.
- Both levels routed to GDS and signed off, with flat timing across both,
  the budget table, the hand-off views and their check.
- Spare cells: 49 groups a lane and 40 at the top, each of 14 cells, placed
  after global placement within 120 um (lane) and 420 um (top) of every
  cell, and held to their record by `make spares-check` (Specification,
  section Spare cells; Design review, section Spare cell review).
- Own checks, each seen to fail on a bad input: floorplan, routed levels,
  scan shift through all 20 chains, four-state reset, equivalence of each
  level's last netlist, flat timing, budget table, lane probes, hand-off
  views, the top's hold cells and the spares.

Open (`signoff/pending` lists the lane's power and spread):
- The lane's sign-off power is 25.9 mW against our 23.0 mW target. Its gated
  tree still clocks its gate copies and plain registers every cycle, and the
  five trees that reached lower power spread the lane's registers too far
  (run record 11).
- The lane's register spread is 0.1506 ns against our 0.15 ns target, within
  the specification's 0.18 ns, after the spares moved its leaves. No attempt
  at it has been made yet (run record 23).
- The top's spares are 5.9% of its cells, above the 1 to 2% asked, because
  its cells and repair buffers spread over the whole die (run record 22).
- Spare-cell weaknesses from the review: a fix that adds a stage in a lane
  needs a group within about 50 um, which 39% of cells have; no group lies
  near enough to the collector's credit counter for a fix on its worst path;
  the clock, scan and hold procedures for a used spare flop are written but
  not yet run (Design review, SP1 to SP5, SP12).
- Hold margins are thin: the top's +0.05 ns is the hold eco's 0.05 ns aim,
  and the lane's worst hold, +0.068 ns, is an input's against the budget's
  0 ns minimum input delay.
- The top's flow is sensitive: a small change of its netlist or placement
  moves its reset paths by up to 1 ns at global route (run record 22).
- Seven mutant survivors change no output under any input (Specification,
  section Mutants that no port shows).
- The flow repairs at the slow and fast corners only. Not measured: current
  density and the density rules (not asked for).

## Building and testing

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off (only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` (with their versions and the step each runs), OpenROAD,
KLayout, Verilator and Python 3.

- `make ci` runs every check that a landing must pass (the test command);
  a clean clone of 035c3c0 passed its 28 steps in 33 minutes.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the
  sign-off of each with the release bars, and runs every own check (46
  minutes at eight threads from a clean clone of 74cfa14, run record 23).
- `make lane` and `make top` build each level in `build/`. `make handoff`
  writes the views for chip integration into `build/handoff/` (Integration
  notes, in `doc/`).
- `make spares-check`, `make check-floorplan`, `make equiv`, `make
  scan-shift`, `make reset-x`, `make flat-timing`, `make budget-table`,
  `make lane-probes`, `make hold-cells`, `make handoff-check` and `make
  early` run the own checks, each with a `-bad` variant where it applies.
  `make spares-picture` draws each level's spares.

Run records, the table of runs and the releases are in `runs/`.
