# saugatuck-itof

A four-lane Gauss-Newton phase-fit demodulator for coded time-of-flight depth,
in sky130hd at 100 MHz. For each pixel it fits phase, amplitude and offset to
eight 12-bit correlation samples against a stored 64-entry template, with four
iterations, and returns distance, amplitude and flags. The top level
`itof_top` holds the dispatcher with eight calibration SRAMs
(`sky130_sram_2kbyte_1rw1r_32x512_8`), the collector, the APB register
interface and four copies of one hardened partition, `fit_lane`, at E = 2
sample evaluators a lane.

![routed lane](runs/images/fit_lane_routed.png)

The placed top is in `runs/images/itof_top_placed.png`.

## Status

`fit_lane` is signed off: a whole `signoff run signoff/fit_lane.toml` gives
SIGNOFF PASS (runs/05), with its figures in `runs/signoff.csv`. `itof_top` is
not signed off: its whole run fails on two clock items and three DRC markers,
all listed in `signoff/pending` (runs/06). Flat timing across both levels is clean but for
one path 63 ps short at the slow corner, and the port budgets are not yet
covered (runs/07). The RTL is frozen at commit 578dd34.

## Targets and results

Figures come from the records in `runs/`, each naming its commit; the latest
build is that of commit 4c94ead and after.

| target (the specification's) | limit | measured | record |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | bench `+test=workload` |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| lane size (synthesis, E = 2) | about 22,000 cells planned | 33,080 cells (planned size corrected) | runs/02 |
| lane cell area with scan flops | under 384,000 um2 | 380,588 um2, lane 796.72 um square | runs/02 |
| outline | within 7 mm2, about 1.6:1 | 3,340 x 2,090 um, 6.981 mm2, 1.598:1 | runs/04 |
| placed setup slack at ss, lane / top | within about 5% of 10 ns | +0.50 / +1.00 ns | runs/03, 04 |
| lane sign-off (both modes, ss and ff, extracted, 5% derates) | SIGNOFF PASS | PASS: setup +0.263, hold +0.055 ns, 20.7 mW | runs/05 |
| top sign-off timing (slack check, both modes, three corners) | not negative | 45 of 45 items pass | runs/06 |
| flat setup and hold, both modes, ss and ff | not negative | hold clean; setup -0.063 ns at ss in function mode (open) | runs/07 |
| clock insertion, block pin to any flop or SRAM pin | at most 6.0 ns | 5.05 ns (flat, ss) | runs/07 |
| skew within clk across both levels | at most 0.6 ns | 0.587 ns (flat, ss) | runs/07 |
| static IR drop, lane / top | 1.0% / 2.0% | within (lane PASS; top ir PASS with 5 mW a SRAM) | runs/05, 06 |
| mutants, all / control | 85% / 70% | 28 of 30 / 17 of 20 at both levels | CI |
| coverage, lines / branches | 90% / 90% | 98.7% / 98.5% (top), 98.0% / 98.3% (lane) | CI |

## What is closed and what is open

Closed:
- Specification, interface and design review (`doc/`); RTL freeze declared.
- Bit-accurate model (`model/`) and its generated vectors (`tests/cases/`).
- RTL of both levels at full size (`rtl/`); ten testbench runs, bit-exact.
- Constraints by mode and level (`constraints/`).
- Both levels built to a routed GDS with no router violation; the lane signed off.
- Own scripts: floorplan check, routed-level check, scan shift through all
  20 chains, four-state reset check, equivalence of each level's last netlist,
  flat timing and the budget table, each with its bad-input test.

Open (rows in `signoff/pending`):
- Top DRC: two mcon length markers (ct.1_b) and one met4 hole marker (m4.7)
  in the dispatcher band, not yet traced (runs/06).
- Top clocks: port skew on `clk` 6 ps over 0.5 ns at four collector
  registers, and clock slew of 354 ps at the typical corner on 13 collector
  clock pins (runs/06).
- Flat setup at ss in function mode, 63 ps short on `result_ready` into the
  collector (runs/07).
- The one rebudget of the lane's ports: tried and withdrawn, budgets not yet
  covering the flat arrivals (runs/07).
- Not measured: current density, the density rules (not asked for).
- Mutant survivors held unreachable from the ports by reading the RTL, which
  no proof has settled: the intake's `stage_valid` reset, a commit row
  compare, an SRAM read address select.

## Building and testing

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and which one runs each step), OpenROAD, KLayout, Verilator and
Python 3.

- `make ci` runs every check that a landing must pass (the test command); it
  takes about ten minutes.
- `make signoff` rebuilds every level to its GDS and runs the sign-off and the own checks (outside CI).
- `make lane` and `make top` build each level to its GDS in `build/`.
- `make check-floorplan`, `make equiv`, `make scan-shift`, `make reset-x`,
  `make flat-timing`, `make budget-table`, `make early`, each with a `-bad`
  variant where it applies.
- `signoff run signoff/fit_lane.toml`, then `signoff run signoff/itof_top.toml`,
  run the whole sign-off (about 12 minutes each).
