Release 1.3
===========

Release 1.3 is commit dfe7f56. It carries the lane of releases 1.0 to 1.2
and the top with the clock rounds and hold eco of run record 16, which cut
the top's hold cells from 127 to 32 and hold the count to 41 on the gated
lane option. From a clean clone of it, with its build folder empty, one
command rebuilt both levels to their GDS, ran the sign-off of each level
with the release bars, and ran the project's own checks::

  make signoff THREADS=8 SIGNOFF_JOBS=8   (SIGNOFF_FLAGS = --release)
  real 64m04s

Both levels gave SIGNOFF PASS, and the record check found every figure of
``runs/signoff.csv`` (the record run of run record 16) again. The clone stood
where no lock of the limits is found, so its lock check read N/A; ``signoff
run --only lock`` on both levels of a clean checkout of dfe7f56 beside the
lock passed, as did the lock check of the record run.

Sign-off
--------

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fit_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lane's figures: setup +0.243 ns, hold +0.070 ns, 31.5 mW, 32,861
synthesized cells, 437,092 um2 of cells. The top's: setup +0.548 ns, hold
+0.051 ns, 225.1 mW with the lanes, 4,757 synthesized cells, 128,327 um2 of
cells. Static drop and mutants are as in release 1.2 (run record 16).

Own checks
----------

All passed in the same run:

- Scan shift through all 20 chains of the top and the lane's own four.
- Four-state reset check of both levels.
- Equivalence of each level's last netlist with the RTL (the lane with two
  settle ticks), both EQUIVALENT.
- Floorplan check of both levels, lane probes (BENCH PASS twice).
- Hand-off views built and ``handoff check PASSED``.
- The top's hold cells: ``hold cells: 32 added by hold repair, limit <= 150
  PASS``.
- Flat timing in both modes at ss, tt and ff, and the budget table.

Flat timing, function mode::

  flat func ss_100C_1v60: setup WNS                  0.243 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              4.988 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.478 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: hold WNS                   0.125 ns  limit    >= 0  PASS
  flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS

The budget table equals ``runs/budget_table.rst`` (every budget covers its
flat figure), and both GDS files equal those of the record run byte for
byte.

``make ci`` on a clean clone of dfe7f56 passed its 26 steps in 32 minutes,
the count on the gated lane among them (``hold cells: 41 added by hold
repair, limit <= 150  PASS``).

Open at the release
-------------------

Two items, listed in ``signoff/pending`` and the README: the released lane's
spread of 0.170 ns against its 0.15 ns target, and its power of 31.5 mW
against the release 1.1 target of 23.0 mW. The gated lane option meets the
first (0.144 ns) and reads 25.8 mW, but the top built on its last view
missed setup (run record 16). Nothing that the sign-off or the own checks
judge fails on them.
