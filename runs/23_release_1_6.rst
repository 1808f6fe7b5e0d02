23: Release 1.6
===============

Release 1.6 is revision B (run record 22) at commit 74cfa14: ECO 1 in the
sources and spare cells at both levels. From a clean clone of it, beside the
lock of the limits, with its build folder empty and an empty home folder,
one command rebuilt both levels to their GDS, ran the sign-off of each with
the release bars, and ran every own check::

  make signoff THREADS=8 SIGNOFF_JOBS=8   (SIGNOFF_FLAGS = --release)
  Elapsed (wall clock) time: 46:12
  Maximum resident set size: 6.8 GB
  Exit status: 0

The figures of ``runs/signoff.csv`` were written before, by sign-off with
``--record`` on both levels of a clean clone of 035c3c0, whose sources and
GDS are this release's (a release run may not record). A first attempt to
record within the release run stopped at the lane's sign-off with "CI and
releases compare figures with the record; write it in a run of your own".

Sign-off
--------

Both levels gave SIGNOFF PASS. The lock check passed at both, and the record
check found every figure of ``runs/signoff.csv`` again::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top: 31 passed; not applicable: frozen, rebuilt, faults

==========================  ===================  ===================
figure (sign-off)           fit_lane             itof_top
==========================  ===================  ===================
setup / hold                +0.208 / +0.068 ns   +0.189 / +0.052 ns
power (estimate)            25.9 mW              202.5 mW
synthesized cells           32,861               4,768
cell area                   434,275 um2          134,850 um2
static IR drop (estimate)   0.027%               0.555%
==========================  ===================  ===================

Both GDS are equal byte for byte to those of run record 22's last build
(try 7) and of the record runs' clean clone of 035c3c0.

Own checks
----------

All passed in the same run:

- Scan shift through the lane's 4 chains and the top's 20 (``SCAN SHIFT
  PASS``), and the four-state reset check of both levels (``RESET X PASS``).
- Equivalence of each level's last netlist with the RTL, both EQUIVALENT.
- The floorplan check of both levels (lane placed at 65.4% of its rows,
  starting at 60.0%, every flop but the tied spares in a chain), and the
  lane probes (``BENCH PASS`` twice).
- The hand-off views and ``handoff check PASSED``.
- The top's hold cells: ``hold cells: 6 added by hold repair, limit <= 150
  PASS``. On release 1.2's lane CI counted 68 (clean clone of 035c3c0).
- The spare check and its eight damaged copies at both levels::

    spare check PASS: 49 groups, 686 cells, 7786.2 um2, largest group g09 29.4 x 16.3 um, ...
    spare check PASS: 40 groups, 560 cells, 6356.1 um2, largest group g03 16.1 x 127.8 um, ...
    the spare check failed every damaged copy

- Flat timing in both modes at ss, tt and ff (six runs, each PASS) and the
  budget table::

    flat func ss_100C_1v60: setup WNS                  0.304 ns  limit    >= 0  PASS
    flat func ss_100C_1v60: clk insertion              5.192 ns  limit  <= 6.0  PASS
    flat func ss_100C_1v60: clk skew                   0.521 ns  limit  <= 0.6  PASS
    flat shift ss_100C_1v60: setup WNS                  0.189 ns  limit    >= 0  PASS
    flat func ff_n40C_1v95: hold WNS                   0.052 ns  limit    >= 0  PASS
    result bus                  out   6.5           5.50       4.89       5.27       6.26       yes
    budget table: every budget covers its flat figure

A clean clone of 035c3c0, whose sources and flow are this release's, passed
``.ci/run`` with an empty home folder: 28 of 28 steps in 33 minutes.

Release notes, 1.5 against 1.6
------------------------------

===============================  ======================  ======================
figure                           1.5 (612cbd3)           1.6 (74cfa14)
===============================  ======================  ======================
sources                          1.4's, ECO 1 a patch    ECO 1 in the sources
lane setup / hold, sign-off      +0.144 / +0.085 ns      +0.208 / +0.068 ns
top setup / hold, sign-off       +0.338 / +0.051 ns      +0.189 / +0.052 ns
flat setup ss / hold ff          +0.144 / +0.051 ns      +0.189 / +0.052 ns
flat clk insertion / skew, ss    5.081 / 0.307 ns        5.192 / 0.521 ns
lane spread, slow view           0.144 ns                0.151 ns (target 0.15)
lane / top power                 25.8 / 202.7 mW         25.9 / 202.5 mW
lane / top cell area             425,098 / 131,281 um2   434,275 / 134,850 um2
lane utilization (cells/core)    69.2%                   70.6%
top synthesized cells            4,767                   4,768
top hold cells, released lane    12                      6
top hold cells, 1.2's lane       18                      68 (CI)
static IR drop, lane / top       0.025% / 0.554%         0.027% / 0.555%
spares, lane / top               none                    686 / 560 cells
spare leakage, lane / top        none                    3.5 / 2.8 nW (tt)
===============================  ======================  ======================

Sign-off power by group at tt with the workload's activity, from
``scripts/power_table.py`` on the sign-off reports of the release runs of
1.5 (run record 21) and of the record runs of 1.6::

  ========  =================================  =====================  ===========
  level     group (mW)                         release 1.5 (612cbd3)  release 1.6
  ========  =================================  =====================  ===========
  fit_lane  clock network                      10.4                   10.4
  fit_lane  registers                          7.1                    7.1
  fit_lane  combinational logic                8.3                    8.4
  fit_lane  total                              25.8                   25.9
  itof_top  clock network                      7.9                    7.5
  itof_top  registers                          5.0                    5.0
  itof_top  combinational logic                2.1                    2.1
  itof_top  macros                             187.7                  187.9
  itof_top  total                              202.7                  202.5
  itof_top  of the macros, 8 SRAMs (estimate)  84.3                   84.3
  itof_top  of the macros, 4 lanes             103.3                  103.6
  ========  =================================  =====================  ===========

Losses against 1.5, each explained:

- Top setup, +0.338 to +0.189 ns. The worst path is now the shift-mode
  recovery bound of ``rst_n``, 10 ns from the west port into the read
  registers of SRAM 3 at the east end of the dispatcher band, whose buffer
  chain runs between the spare groups of that band (run record 22). In 1.5
  that bound read +0.52 ns and ECO 1's cone was the worst path.
- Lane hold, +0.085 to +0.068 ns. The worst hold is still an input's, now
  ``job_pixel[4]`` into ``u_intake.pixel[0][4]``, whose leaf arrives 75 ps
  after the port registers' mean, against the budget's 0 ns minimum input
  delay. The leaves moved with the placement round the spares.
- Flat skew within ``clk``, 0.307 to 0.521 ns, within the 0.6 ns limit. The
  earliest flop is ``u_dispatch.g_stage[2].samples[19]`` at 4.671 ns, on a
  top tap that the clock rounds set early for hold, and the latest is
  ``u_lane0``'s ``u_table.g_entry[25].stored[19]`` at 5.192 ns, the lane's
  own latest register, whose mean latency rose from 2.002 to 2.024 ns.
- The lane's spread, 0.1438 to 0.1506 ns, 0.6 ps over the 0.15 ns target,
  within the specification's 0.18 ns. It is listed in ``signoff/pending``
  (``lane_spread``). No attempt at it was made in this release.

Gains: lane setup +0.064 ns, top hold cells, the top's clock power 0.4 mW
lower, and the collector's rounding cone laid out within 190 x 33 um where
ECO 1 had spread it over about 250 um.

Hand-off figures from the release's build
-----------------------------------------

On a new machine, ``make top THREADS=8``, ``make flat-timing`` and ``make
budget-table`` rebuilt release 1.6's design from commit 6e004ff, whose build
inputs are 74cfa14's, in an empty build folder (both levels in 7 minutes at
eight threads). Flat timing gave the figures above again (setup +0.304 ns, hold +0.052 ns,
insertion 5.192 ns, skew 0.521 ns, the far lane's result bus 6.26 ns), and
the six runs passed. ``runs/budget_table.rst`` and the Integration notes'
clock table come from this build::

    flat func ss_100C_1v60: flops alone spread by 0.521 ns, 4.671 to 5.192 ns
    flat func ss_100C_1v60: pclk reaches 194 flops, 1.449 to 1.541 ns
    flat func ss_100C_1v60: sample_data[0] reference     5.300 ns  limit 4.07-5.79  PASS
    flat func tt_025C_1v80: flops alone spread by 0.264 ns, 2.587 to 2.851 ns
    flat func tt_025C_1v80: sample_data[0] reference     2.919 ns  limit 1.99-3.45  PASS
    flat func ff_n40C_1v95: flops alone spread by 0.207 ns, 1.688 to 1.895 ns
    flat func ff_n40C_1v95: sample_data[0] reference     1.934 ns  limit 1.09-2.49  PASS

The stream port reference at ss is 5.300 ns, against 5.255 ns in release 1.4
(run record 18). Sign-off was not run again on this build.
