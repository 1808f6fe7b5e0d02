Release 1.2
===========

Release 1.2 is commit 5c9d6b0. It carries the lane of releases 1.0 and 1.1
and the top with the hold repair of run record 13, which meets the release
1.1 target of at most 150 hold cells (127). From a clean clone of it, with its
build folder empty, one command rebuilt both levels to their GDS, ran the
sign-off of each level with the release bars, and ran the project's own
checks::

  make signoff THREADS=8 SIGNOFF_JOBS=12   (SIGNOFF_FLAGS = --release)
  real 44m11s

Before it, ``make signoff SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_JOBS=7``
on commit a9dbf2a rebuilt the figures of ``runs/signoff.csv`` (40m00s). Both
levels gave SIGNOFF PASS; the lane's figures did not change, and the top's
that did are setup slack (+0.389 to +0.376 ns), hold slack (+0.113 to
+0.051 ns), cell area (137,887 to 130,286 um2), power (225.38 to 225.16 mW)
and wire length. Between the two runs only the place of the router's own
option moved, from the layout scripts into the router's hooks; both GDS
files of the release build equal those of the record build byte for byte,
and the lane's equal release 1.0's.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's figures: setup +0.243 ns, hold +0.070 ns, 31.5 mW, 32,861
synthesized cells, 437,092 um2 of cells. The top's: setup +0.376 ns, hold
+0.051 ns, 225.2 mW with the lanes, 4,757 synthesized cells, 130,286 um2 of
cells. Static drop: lane 0.058% (VPWR) and 0.057% (VGND), top 0.669% (VDD)
and 0.607% (VSS). Mutants: lane 29 of 30 and 18 of 20 control, top 28 of 30
and 18 of 20. Power and static drop rest on 5 mW a SRAM, an estimate.

Own checks
----------

All passed in the same run:

- Scan shift through all 20 chains of the top and the lane's own four, and
  every flop in a chain.
- Four-state reset check of both levels.
- Equivalence of each level's last netlist with the RTL (the lane with two
  settle ticks), both EQUIVALENT.
- Floorplan check of both levels.
- Lane probes, both BENCH PASS.
- Hand-off views built (each with the commit 5c9d6b0 in the manifest) and
  ``handoff check PASSED``.
- The top's hold cells: ``hold cells: 127 added by hold repair, limit <= 150
  PASS``.
- Flat timing in both modes at ss, tt and ff, and the budget table (lanes'
  mean clock arrivals 4.886 to 4.940 ns at ss, every budget covers its flat
  figure; ``runs/budget_table.rst``).

Flat timing, function mode::

  flat func ss_100C_1v60: setup WNS                  0.214 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.008 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.353 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: setup WNS                  2.359 ns  limit    >= 0  PASS
  flat func tt_025C_1v80: hold WNS                   0.119 ns  limit    >= 0  PASS
  flat func tt_025C_1v80: clk skew                   0.247 ns  limit  <= 0.6  PASS
  flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS

Shift mode reads setup +2.421 ns at ss and hold +0.051 ns at ff.

Power by group
--------------

Sign-off power at tt with the workload's activity, written by
``scripts/power_table.py`` from release 1.0's sign-off reports (record 10;
release 1.1 is the same design) and this release run's. The SRAMs' share is an
estimate::

  ========  =================================  ===================  ===========
  level     group (mW)                         release 1.0 and 1.1  release 1.2
  ========  =================================  ===================  ===========
  fit_lane  clock network                      16.0                 16.0
  fit_lane  registers                          7.2                  7.2
  fit_lane  combinational logic                8.4                  8.4
  fit_lane  total                              31.5                 31.5
  itof_top  clock network                      7.7                  7.6
  itof_top  registers                          5.0                  5.0
  itof_top  combinational logic                2.3                  2.1
  itof_top  macros                             210.4                210.4
  itof_top  total                              225.4                225.2
  itof_top  of the macros, 8 SRAMs (estimate)  44.3                 44.3
  itof_top  of the macros, 4 lanes             166.1                166.1
  ========  =================================  ===================  ===========

With 1,526 fewer hold cells, the top's combinational power is 0.2 mW lower
and its clock network's 0.1 mW lower.

Open at the release
-------------------

Two items, listed in ``signoff/pending`` and the README: the lane's spread of
0.170 ns against its 0.15 ns target (run record 09), and the lane's power of
31.5 mW against the release 1.1 target of 23.0 mW after three tree designs
(run record 11). Nothing that the sign-off or the own checks judge fails on
them. The top's hold margin is now +0.051 ns at sign-off and flat at ff,
where release 1.1 read +0.113 and +0.114 ns (run record 13).
