First flat timing and the port budgets
======================================

``make flat-timing`` and ``make budget-table`` on the build of commit
66fa58c: the lane's routed netlist and parasitics read into each of
``u_lane0`` to ``u_lane3``, the top's routed netlist and parasitics, both
modes, each corner in a session of its own. The parasitics are the flow's
own extraction (one set for both corners in the lane), not sign-off's.

::

  flat func ss_100C_1v60: setup WNS                 -0.063 ns  limit    >= 0  FAIL
  flat func ss_100C_1v60: hold WNS                   0.425 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.050 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.587 ns  limit  <= 0.6  PASS
  flat func ff_n40C_1v95: setup WNS                  3.161 ns  limit    >= 0  PASS
  flat func ff_n40C_1v95: hold WNS                   0.102 ns  limit    >= 0  PASS
  flat shift ss_100C_1v60: setup WNS                  2.606 ns  limit    >= 0  PASS
  flat shift ff_n40C_1v95: hold WNS                   0.102 ns  limit    >= 0  PASS

Flat hold is clean in both modes at both corners, clock insertion across
both levels is 5.05 ns at ss against the 6.0 ns cap, and the skew within
``clk`` over every flop and SRAM clock pin of both levels is 0.587 ns against
0.6 ns. One setup path misses by 63 ps at ss in function mode, from
``result_ready`` into the collector's credit count. The top's own timing with
the lane's view gave it +0.005 ns, so the flat run sees about 70 ps more.

The budget table of the same run is in ``budget_table.rst`` beside this
record. Four of five port groups arrive later than their first budgets (job
and template inputs up to 5.84 ns against 3.0, results up to 6.06 against 5.0,
``rst_n`` up to 4.63 against 4.0).

The rebudget, tried and withdrawn
---------------------------------

The lane's budgets were set from those arrivals with about 0.5 ns of margin
(inputs 6.5 ns, ``job_ready`` and ``tpl_busy`` 5.5 ns, results 6.5 ns,
``rst_n`` 5.5 ns) and both levels rebuilt. The lane still met timing
(+0.229 ns), but it used the freedom: its view then gave 7.46 ns from the
clock pin to ``res_pixel[0]``, and the top's global route missed setup by
1.92 ns on that path::

  3.33 ^ u_lane1/clk (fit_lane)
  7.46   10.79 ^ u_lane1/res_pixel[0] (fit_lane)
  ...
  -1.92   slack (VIOLATED)

A budget that only loosens the lane's side hands the time to whichever level
is built second. The rebudget was withdrawn and the first budgets stand. The
next attempt must move time both ways: looser inputs and outputs for the top,
matched by output and input constraints inside the lane that hold its register
to pin paths where the placed lane has them today (about 1.7 ns). This is
open, so the budget table does not yet show every group covered.
