First whole sign-off of the lane
================================

``signoff run signoff/fit_lane.toml`` on the lane built by ``make lane`` at
commit c4981fb (routed, with its GDS), in 8 minutes on six cores. Every check
that judges the design passed on the first run, with two exceptions:

::

  FAIL  structure    5 of 6 items passed, 17 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  PASS  slack        42 of 42 items passed, 176 s
  PASS  lvs          9 of 9 items passed, 327 s
  PASS  ir           2 of 2 items passed, 398 s
  PASS  drc          3 of 3 items passed, 512 s
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 581 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for fit_lane: run once with --record, and commit it
  figures: synth_cells=33080 die_area_um2=6.3476e+05 cell_area_um2=4.0787e+05 power_mw=20.698
           period_ns=10 setup_slack_ns=0.26273 hold_slack_ns=0.055325
  SIGNOFF FAIL fit_lane (not signed off): 26 passed; failed: structure, record

- ``test_mode`` drives nothing in the lane, because the lane's reset comes
  already synchronized from the top. It is listed under ``[[allow]]`` with that
  reason (commit bd399ea), and the structure check then passes.
- The record check needs the run's figures in ``runs/signoff.csv``. They are
  written with ``--record`` once the lane's clock tree work has landed, since
  that moves the figures.

Figures of this run: setup slack +0.263 ns and hold slack +0.055 ns over
both modes and corners with extracted parasitics and 5% derates, power
20.7 mW on the workload, 1.26 m of signal wire, static IR drop within the
lane's 1.0% share. The rtl check proved all but 675 of 22,869 compare points
and ran those over 20,000 random cycles. Three mutants survive of 30 and three
of 20 in control logic, within the bars.

Not checked by this run: the density rules (not asked for), and anything
across the boundary to the top, which the flat timing script covers.

Second whole run, with ``--record``, on the same build after commit bd399ea:

::

  PASS  structure    7 of 7 items passed, 22 s
  PASS  slack        42 of 42 items passed, 222 s
  PASS  power        3 of 3 items passed, 402 s
  PASS  ir           2 of 2 items passed, 421 s
  PASS  lvs          9 of 9 items passed, 427 s
  PASS  drc          3 of 3 items passed, 574 s
  PASS  gatesim      20 of 20 items passed, 623 s
  PASS  mutants      2 of 2 items passed, 721 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fit_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The lane is signed off at its own level. Its figures stand in
``runs/signoff.csv``.
