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

The routed lane is in `runs/images/fit_lane_routed.png`.

## Status

Figures below come from the builds of commits 8010ee3 (lane) and 11adc06
(top), run record 08. Both levels are signed off: a whole `signoff run` gives
SIGNOFF PASS for `fit_lane` and for `itof_top`, in both modes at the slow,
typical and fast corners, with their figures in `runs/signoff.csv`. Flat
timing across both levels is clean in both modes at ss and ff, and every lane
port budget covers its flat arrival in all four instances. `signoff/pending`
is empty.

The RTL was frozen at commit 578dd34. One change followed, at f0eafca, for a
failing directed test (`+test=restart`); the specification lists it.

## Targets and results

| target (the specification's) | limit | measured | record |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | bench `+test=workload` |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| lane size (synthesis, E = 2) | about 22,000 cells planned | 32,861 cells (planned size corrected) | runs/02, 08 |
| lane cell area with scan flops (synthesis) | under 384,000 um2 | 380,588 um2, lane 796.72 um square | runs/02 |
| outline | within 7 mm2, about 1.6:1 | 3,340 x 2,090 um, 6.981 mm2, 1.598:1 | runs/04 |
| lane sign-off (both modes, three corners, extracted, 5% derates) | SIGNOFF PASS | PASS: setup +0.144, hold +0.102 ns, 20.3 mW | runs/08 |
| top sign-off (whole run) | SIGNOFF PASS | PASS: setup +0.009, hold +0.064 ns, 180.6 mW with the lanes | runs/08 |
| flat setup and hold, both modes, ss and ff | not negative | setup +0.024 ns (ss), hold +0.038 ns (ff) | runs/08 |
| clock insertion, block pin to any flop or SRAM pin | at most 6.0 ns | 5.227 ns (flat, ss) | runs/08 |
| skew within clk across both levels | at most 0.6 ns | 0.534 ns (flat, ss) | runs/08 |
| lane port budgets, flat arrivals in all four lanes | covered | 5 of 5 groups | runs/budget_table.rst |
| static IR drop, lane / top | 1.0% / 2.0% | within (sign-off ir, 5 mW a SRAM) | runs/08 |
| mutants, all / control | 85% / 70% | 28 of 30 / 17 of 20 at both levels | CI |
| coverage, lines / branches | 90% / 90% | 98.7% / 98.5% (top) | CI |

## What is closed and what is open

Closed:
- Specification, interface and design review (`doc/`), with the cases of a
  second reading (S1 to S5) and their directed runs.
- Bit-accurate model (`model/`) and its generated vectors (`tests/cases/`).
- RTL of both levels at full size (`rtl/`); twelve testbench runs (sixteen
  tests), bit-exact.
- Constraints by mode and level (`constraints/`), with the lane's ports
  rebudgeted once from the flat arrivals.
- Both levels routed to GDS and signed off, the top with an eco stage that
  fills the routed wires' gaps under the least hole area.
- Own scripts: floorplan check, routed-level check (router markers, antennas,
  slack), scan shift through all 20 chains, four-state reset check,
  equivalence of each level's last netlist, flat timing with the stream port
  reference, the budget table and the lane probes, each with its bad-input
  test.

Open, with no pending row since nothing fails on them:
- The lane's own clock tree spans 2.20 to 2.50 ns in its slow view, over its
  2.0 ns share in the specification. The cap across both levels holds (5.23 ns
  of 6.0).
- The flow never loads the typical corner, so hold there rests on the
  flow's margin; sign-off checks it.
- The top's setup slack at sign-off is 9 ps and its flat hold at ff 38 ps:
  closed, with little to spare.
- Not measured: current density, the density rules (not asked for).
- Mutant survivors that no run kills and no proof has settled: a commit row
  compare, the template harmonic's rotate condition, an SRAM read address
  select and the finish's cosine weight load (`fit_finish.v`), which the
  finish's timing margin may mask.
- The lane probes (finish loads, job order, commit pass) look inside the
  design, so the sign-off bench leaves them out; `make lane-probes` runs them.

## Building and testing

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and which one runs each step), OpenROAD, KLayout, Verilator and
Python 3.

- `make ci` runs every check that a landing must pass (the test command); it
  takes about eight minutes on this machine.
- `make signoff` rebuilds every level to its GDS and runs the sign-off and the own checks (outside CI).
- `make lane` and `make top` build each level to its GDS in `build/`.
- `make check-floorplan`, `make equiv`, `make scan-shift`, `make reset-x`,
  `make flat-timing`, `make budget-table`, `make lane-probes`, `make early`,
  each with a `-bad` variant where it applies.
- `signoff run signoff/fit_lane.toml`, then `signoff run signoff/itof_top.toml`,
  run the whole sign-off (about 12 minutes each).
