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

## Targets and results

The figures come from commit 2787063 and its CI run, and the records in
`runs/` name their own runs. Nothing here is signed off: no whole sign-off
run has been made at either level yet.

| target (the specification's) | limit | measured | record |
|---|---|---|---|
| throughput, clk cycles a pixel (bench workload) | at most 4.0 | 3.995 | bench, `+test=workload` |
| fit error, four iterations against a floating-point fit | converges | phase RMS 0.86, max 41 (1/65536 turn, A of 100 LSB and more) | `model/fit_error.py` |
| lane size (synthesis, E = 2) | about 22,000 cells planned | 33,080 cells (planned size corrected) | runs/02 |
| lane cell area with scan flops | under 384,000 um2 | 380,588 um2, lane 796.72 um square | runs/02 |
| lane placed setup slack, ss_100C_1v60 | within about 5% of 10 ns | +0.50 ns | runs/03 |
| lane routed setup and hold, ss and ff | not negative | +0.164 / +0.071 ns, 0 router violations | runs/03 |
| top placed setup slack, ss_100C_1v60 | within about 5% of 10 ns | +1.00 ns | runs/04 |
| outline | within 7 mm2, about 1.6:1 | 3,340 x 2,090 um, 6.981 mm2, 1.598:1 | runs/04 |
| clock insertion, block pin to any leaf | at most 6.0 ns | 5.62 ns at placement (top view) | runs/04 |
| skew within clk | at most 0.6 ns | 0.34 ns at the top's leaves; lane tree spreads 1.69 ns (open) | runs/03, 04 |
| mutants, all / control | 85% / 70% | 28 of 30 / 17 of 20 at both levels | CI |
| coverage, lines / branches | 90% / 90% | 98.7% / 98.5% (top), 98.0% / 98.3% (lane) | CI |

## What is closed and what is open

Closed:
- Specification, interface and design review (`doc/`).
- Bit-accurate model (`model/`) and its generated vectors (`tests/cases/`).
- RTL of both levels at full size (`rtl/`).
- Self-checking top-level testbench (`tb/`), ten runs, bit-exact with the
  model; the lane is tested where it stands in the top.
- Constraints by mode and level (`constraints/`).
- Both levels synthesized and placed at full size within the placed-timing
  target; the lane routed to a GDS with no router violation.
- `signoff run --only lock,design,bench,coverage,mutants` and `--early` on the
  placed layouts pass at both levels.

Open (rows in `signoff/pending` where a check sees them):
- The top's global route ends with 138 tracks of overflow and -0.891 ns of
  setup, so detailed routing of the top has not run (`flow_top_route`).
- The lane's clock tree spreads 1.69 ns; the flat skew across both levels
  is not measured.
- Not run yet: a whole `signoff run` at either level (timing with extracted
  parasitics, DRC, LVS, power and IR drop), flat timing across the levels
  and the lane's rebudget, the scan shift simulation, the four-state reset
  simulation and equivalence checking.
- Mutant survivors: a few are held unreachable from the ports by reading the
  RTL (the intake's stage_valid reset, a commit row compare, an SRAM read
  address select), which no proof has settled; two reachable ones remain (a
  reciprocal remainder bit that changes 1 of 4096 results, a harmonic
  divisor load).

## Building and testing

The project needs these installed tools: the `signoff` command, which is the
project's sign-off (only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (with their
versions and which one runs each step), OpenROAD, KLayout, Verilator and
Python 3.

- `make ci` runs every check that a landing must pass (the test command).
- `make lane` and `make top` build each level in `build/` (the lane to its
  GDS, the top as far as it goes).
- `make check-floorplan`, `make check-floorplan-bad`, `make early`.
- `signoff run signoff/fit_lane.toml` and `signoff run signoff/itof_top.toml`
  run the whole sign-off.
