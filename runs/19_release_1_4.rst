Release 1.4
===========

Release 1.4 is commit b9d4ab1. It carries the gated lane tree and the top
with its ``clk`` reset synchronizer fenced at the middle of the die, as run
record 18 built and recorded them at commit 4fa9b4b. From a clean clone of
it, beside the lock of the limits, with its build folder empty, one command
rebuilt both levels to their GDS, ran the sign-off of each level with the
release bars, and ran the project's own checks::

  make signoff THREADS=8 SIGNOFF_JOBS=8   (SIGNOFF_FLAGS = --release)
  Elapsed (wall clock) time: 55:20

A clean clone of the same commit ran ``make ci`` beside it at the same time.

Sign-off
--------

Both levels gave SIGNOFF PASS, the lock check passed at both, and the record
check found every figure of ``runs/signoff.csv`` (the record run of run
record 18) again::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's figures: setup +0.144 ns, hold +0.085 ns, 25.8 mW, 32,861
synthesized cells, 425,098 um2 of cells. The top's: setup +0.348 ns, hold
+0.051 ns, 202.7 mW with the lanes, 4,735 synthesized cells, 131,086 um2 of
cells.

Own checks
----------

All passed in the same run:

- Scan shift through all 20 chains of the top and the lane's own four.
- Four-state reset check of both levels.
- Equivalence of each level's last netlist with the RTL (the lane with two
  settle ticks), both EQUIVALENT.
- Floorplan check of both levels, lane probes (BENCH PASS twice).
- Hand-off views built and ``handoff check PASSED``.
- The top's hold cells: ``hold cells: 12 added by hold repair, limit <= 150
  PASS``.
- Flat timing in both modes at ss, tt and ff, and the budget table.

Flat timing, function mode::

  flat func ss_100C_1v60: setup WNS                  0.144 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.081 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.307 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: hold WNS                   0.118 ns  limit    >= 0  PASS
  flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS

The budget table equals ``runs/budget_table.rst``, and both GDS files equal
those of the record run byte for byte.

``make ci`` on a clean clone of b9d4ab1, with an empty home folder, passed
its 26 steps in 29 minutes, the count on release 1.2's lane among them
(``hold cells: 18 added by hold repair, limit <= 150  PASS``).

Open at the release
-------------------

One item, listed in ``signoff/pending`` and the README: the lane's power of
25.8 mW against the release 1.1 target of 23.0 mW. The gate copies stay, so
the lane's equivalence still compares from the second clock edge. Nothing
that the sign-off or the own checks judge fails on them.
