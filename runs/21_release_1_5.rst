21: Release 1.5
===============

Release 1.5 is release 1.4's base (commit b9d4ab1) with ECO 1 (run record
20), at commit 612cbd3. From a clean clone of it, beside the lock of the
limits, with its build folder empty and an empty home folder, one command
rebuilt the lane, the base top and ECO 1's top to their GDS, ran the
sign-off of all three with the release bars, and ran the project's own
checks of the base and of the ECO::

  make signoff THREADS=8 SIGNOFF_JOBS=8   (SIGNOFF_FLAGS = --release)
  Elapsed (wall clock) time: 1:36:56
  Maximum resident set size: 7.4 GB
  Exit status: 0

The three levels' GDS were written in the first nine minutes. The lane's
sign-off took 9 minutes, the base top's 15 and the ECO's top's 20, whose
last check, DRC, ended 1,190 s into it, on eight jobs.
The own checks took the last 44 minutes, most of it in flat timing (twelve
runs) and the lane's equivalence.

Sign-off
--------

All three gave SIGNOFF PASS. The lock check passed in each, and the record
check found every figure of ``runs/signoff.csv`` again: run record 18's for
the lane and the base top, run record 20's for the ECO's top::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  frozen       7 of 7 items passed, 258 s
        note: placement: frozen.except allows 48 changes
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top-eco1: 32 passed; not applicable: rebuilt, faults

The ECO's lock check reads 2 of 2 items, the others 3 of 3, since the ECO's
configuration is the project's own file and only the limits it includes are
locked.

==========================  ===================  ===================  ===================
figure (sign-off)           fit_lane             itof_top (1.4)       itof_top-eco1 (1.5)
==========================  ===================  ===================  ===================
setup / hold                +0.144 / +0.085 ns   +0.348 / +0.051 ns   +0.338 / +0.051 ns
power (estimate)            25.8 mW              202.7 mW             202.7 mW
synthesized cells           32,861               4,735                4,767
cell area                   425,098 um2          131,086 um2          131,281 um2
==========================  ===================  ===================  ===================

The GDS of all three are equal byte for byte to those of the record
builds, release 1.4's (run record 18) for the lane and the base top, and
run record 20's for the ECO's top.

Own checks
----------

All passed in the same run.

Release 1.4's base:

- Scan shift through the lane's 4 chains and the top's 20.
- The four-state reset check of both levels.
- Equivalence of each level's last netlist with the RTL, both EQUIVALENT.
- The floorplan check of both levels, and the lane probes (BENCH PASS twice).
- The hand-off views and ``handoff check PASSED``.
- The top's hold cells: ``hold cells: 12 added by hold repair, limit <= 150
  PASS``.
- Flat timing in both modes at ss, tt and ff (six runs, each PASS), and the
  budget table, every budget covering its flat figure.

ECO 1:

- The rounding vectors regenerated equal to ``eco/eco1/rounding.hex``.
- The patched bench's last run (``+test=drain,restart,rounding``) passes on
  the patched RTL: ``BENCH PASS``.
- The rounding test fails on release 1.4's RTL, as it must
  (``make eco1-bench-bad``): ``200 of 432 results wrong``.
- The cone search fails on an unchanged netlist (``make eco1-cone-bad``).
- The ECO's final netlist is EQUIVALENT to the patched RTL and
  NOT-EQUIVALENT to release 1.4's (``result_data[16]`` differs).
- On the ECO's top (``make eco1-checks``): scan shift through 4 and 20
  chains, the reset check of both levels, 12 hold cells (none added), the
  hand-off views from the ECO's database and their check, flat timing in
  both modes at ss, tt and ff, and the budget table.

Flat timing of ECO 1's top, function mode::

  flat func ss_100C_1v60: setup WNS                  0.144 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.081 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.307 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: hold WNS                   0.118 ns  limit    >= 0  PASS
  flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS
  flat shift ss_100C_1v60: setup WNS                  0.516 ns  limit    >= 0  PASS
  flat shift ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS

The budget table of the ECO's top::

  job and template buses      in    6.5           3.41       3.69       4.71       5.17       yes
  job_ready, tpl_busy         out   6.5           3.64       4.16       4.95       5.20       yes
  result bus                  out   6.5           5.42       4.59       5.18       5.89       yes
  res_ready                   in    4.0           2.35       1.09       1.73       2.39       yes
  rst_n                       in    5.5           3.43       2.09       2.51       3.64       yes
  budget table: every budget covers its flat figure

The picture of the ECO's cells is run record 20's
(``runs/images/eco1_cells.png``); its GDS is the one built here, byte for
byte.

Views for the release's timing models
-------------------------------------

Each level's timing views are written one corner a session, from the
constraints without their driving cell (``flow/fit_lane/views.tcl``, the top's
in the hand-off), so the fast view carries the fast corner's delays. The
read-back of the hand-off constraints in this run gave the top a hold of
+0.051 ns at ff, equal to sign-off's and flat timing's.

Open at the release
-------------------

- The lane's power of 25.8 mW against the release 1.1 target of 23.0 mW, in
  ``signoff/pending`` and the README, as in release 1.4.
- ECO 1's new cells spread over about 250 um (run record 20); placing them
  into the old cone's sites first was not tried.
- Setup at the ECO's top is 10 ps under release 1.4's, on the new cone
  (run record 20 explains it).
