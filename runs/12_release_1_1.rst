Release 1.1
===========

Release 1.1 is commit 932e5ff. It carries the design of release 1.0, the
release 1.1 targets stated in the sign-off configurations and the two missed
targets in ``signoff/pending`` (run record 11). From a clean clone of it, with
its build folder empty, one command rebuilt both levels to their GDS, ran the
sign-off of each level with the release bars, and ran the project's own
checks::

  make signoff THREADS=6 SIGNOFF_JOBS=7   (SIGNOFF_FLAGS = --release)
  real 42m20s

Before it, ``make signoff SIGNOFF_FLAGS=--record`` on the same commit
rebuilt the figures of ``runs/signoff.csv``. Both levels gave SIGNOFF PASS and
wrote the same figures, so the file did not change. The two runs ran side by
side. Both GDS files of the release build equal those of the record run, which
rebuilt release 1.0's, byte for byte.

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

The lock now holds the testbench as well as the two limits files. The lane's
figures: setup +0.243 ns, hold +0.070 ns, 31.5 mW, 32,861 synthesized cells,
633,298 um2. The top's: setup +0.389 ns, hold +0.113 ns, 225.4 mW with the
lanes, 4,757 synthesized cells, 6,980,600 um2. Power and static drop rest on
5 mW a SRAM, an estimate. Power by group is in run record 11 and the README.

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
- Hand-off views built (each with the commit 932e5ff in the manifest) and
  ``handoff check PASSED``.
- Flat timing in both modes at ss, tt and ff, and the budget table (lanes'
  mean clock arrivals 4.986 to 5.072 ns at ss, every budget covers its flat
  figure).

Flat timing, function mode::

  flat func ss_100C_1v60: setup WNS                  0.243 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.140 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.381 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: setup WNS                  2.324 ns  limit    >= 0  PASS
  flat func tt_025C_1v80: hold WNS                   0.219 ns  limit    >= 0  PASS
  flat func tt_025C_1v80: clk skew                   0.256 ns  limit  <= 0.6  PASS
  flat func ff_n40C_1v95: hold WNS                   0.114 ns  limit    >= 0  PASS

Shift mode reads setup +2.268 ns at ss and hold +0.114 ns at ff.

Open at the release
-------------------

Three items, listed in ``signoff/pending`` and the README: the lane's spread
of 0.170 ns against its 0.15 ns target (run record 09), the lane's power of
31.5 mW against the 23.0 mW target and the top's 1,692 hold cells against the
150-cell target (run record 11). Nothing that the sign-off or the own checks
judge fails on them.
