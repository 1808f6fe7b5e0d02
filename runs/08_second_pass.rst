Second pass: rebudget, top clocks, placement and scan chain ends
================================================================

Both levels rebuilt from commit 8010ee3 (``make lane top``, 8 threads, about
six minutes), then the lane's and the top's whole sign-off, flat timing and
the budget table. The top's one remaining DRC marker was then mended by an
eco stage (commit 11adc06), and the top's whole sign-off run again. Trials were built from copies of the tree at the same
thread count and judged at global route, by flat timing or by ``--only``
sign-off runs. The landed build repeats the last trial byte for byte (both
GDS files compared).

The rebudget
------------

The first flat run (record 07) left four of five lane port groups over their
first budgets. The budgets are now set from the arrivals with about 0.5 ns to
spare, and the lane holds its own side within what is left of 9.7 ns:

============================  ===  =====  =====  ==================  =================
port group                    dir  first  now    lane keeps (needs)  flat, worst lane
============================  ===  =====  =====  ==================  =================
job and template buses        in   3.0    6.5    3.2 (2.9)           5.37 (u_lane3)
``job_ready``, ``tpl_busy``   out  5.0    6.5    3.2 (1.5)           5.45 (u_lane3)
result bus                    out  5.0    6.5    3.2 (1.2)           5.73 (u_lane3)
``res_ready``                 in   4.0    4.0    5.7 (4.2)           2.47 (u_lane3)
``rst_n``                     in   4.0    5.5    4.2 (2.6)           4.50 (u_lane3)
============================  ===  =====  =====  ==================  =================

The attempt withdrawn in record 07 read a clock-to-pin arc of 7.46 ns from
the lane's view, which the view gives only at the load of a long unbuffered
wire. This time the lane's arcs at a small load stay 1.2 to 1.5 ns past its
mean clock arrival.

The top is built against the lane's views, which carry the lane's timing and
not its budgets, so the top may spend what the lane leaves unused. Two
trials did so on ``rst_n`` (6.24 and 6.11 ns at ``u_lane3``) and one on
``tpl_busy`` (6.01 ns against 6.0). The top's layout constraints now hold the
lanes' ``rst_n`` pins to 5.2 ns from the launching register's clock, and
``job_ready`` and ``tpl_busy`` get 6.5 ns like the result bus. The whole table
is in ``budget_table.rst``.

Top level
---------

Each change came from a failing report of a trial:

- Collector clock slew (354 ps at tt, 13 pins behind one leaf buffer) and
  ``clk`` port skew (0.506 ns): the ``clk`` leaves are clustered within 60 um,
  and ``pclk`` gets a tree call of its own with default clusters, since 60 um
  clusters had moved its port skew to 0.621 ns (record 06).
- Slew of 1.61 ns at the D pins of both reset synchronizers, which shared one
  tie cell with a control register: one tie cell a load.
- Recovery from the ``clk`` reset tree missed by 0.5 to 1.5 ns at global route
  in the trials after the first, through some 25 buffers in a row that
  timing-driven global placement had left. They are removed before repair.
- Global routing overflowed (GRT-0116) in three trials and warned of up to
  260% demand where the channel between ``u_lane0`` and ``u_lane1`` meets the
  collector band, which the placer had filled with logic. The lane channels
  now get soft blockages, as the channels between the SRAMs had. The warning
  is gone.
- The whole sign-off found a met5 antenna violation (ratio 20,024 against
  3,872) on a 2.2 mm net over the northern SRAM row into ``scan_out[1]``, which
  the router's repair had left. The stitcher took the ports' edge from the pin
  centre, inside the die, so the chain ended at the far east read address
  register. Chains now end next to their ports, the routed-level check in CI
  reads the antenna report, and antennas are repaired after timing repair.
- Flat setup missed by 50 ps from ``result_ready`` into the collector, through
  delay cells that hold repair had put there from placement estimates at the
  clock tree stage. Hold now waits for global route.

- The whole sign-off of 8010ee3 then failed on one m4.7 marker at
  (518.60, 961.74): a loop of one net closed round a gap of 0.195 um2 between
  two met4 wires, their join and a via pad, the shape that gave record 06's
  marker. The router's checker does not see it. A new eco stage finds such
  gaps on met1 to met4 in the routed DEF and fills each with metal of the
  enclosing net on the routed database (one patch on this build, none left in
  the final DEF).

Tried and dropped: a 30% slew and load margin at global route (the reset tree
then took 8 ns, -5.1 ns), lower met1 and met2 adjustments (-1.48 ns), a
placement density of 0.45 and a fanout limit of 20 (both overflowed), and a
setup target of 0.25 ns in place of 0.15 (no change).

Results
-------

=====================================  ===============  ===============
figure                                 record 07        now
=====================================  ===============  ===============
flat setup, func ss (ns)               -0.063           +0.024
flat hold, ff (ns)                     +0.102           +0.038
clk insertion, flat ss (ns)            5.050            5.227
clk skew, flat ss (ns)                 0.587            0.534
lane port groups covered               1 of 5           5 of 5
lane sign-off setup / hold (ns)        +0.263 / +0.055  +0.144 / +0.102
top sign-off setup / hold (ns)         +0.234 / +0.110  +0.009 / +0.064
top sign-off                           5 items open     SIGNOFF PASS
=====================================  ===============  ===============

Lane, whole run on the build of 8010ee3 (``--record``)::

  PASS  bench        13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  figures: synth_cells=32861 cell_area_um2=4.1178e+05 power_mw=20.337 setup_slack_ns=0.14378 hold_slack_ns=0.10154
  SIGNOFF PASS fit_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Top, whole run on the build of 11adc06 (``--record``)::

  PASS  antenna      1 of 1 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  figures: synth_cells=4736 cell_area_um2=1.3849e+05 power_mw=180.58 setup_slack_ns=0.009456 hold_slack_ns=0.064138
  SIGNOFF PASS itof_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's power now counts each lane with the 20.34 mW of the lane's own run
(81.4 mW for four) besides 40 mW for the eight SRAMs; record 06's 98.7 mW did
not include the lanes. The top's setup slack at sign-off is 9 ps, thin, on a
path that the flow read at +0.024 ns.

Flat timing, function mode::

  flat func ss_100C_1v60: setup WNS                  0.024 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.227 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.534 ns  limit  <= 0.6  PASS
  flat func ss_100C_1v60: sample_data[0] reference     5.295 ns  limit 4.09-5.83  PASS
  flat func ff_n40C_1v95: hold WNS                   0.038 ns  limit    >= 0  PASS

Flat timing now also checks that each stream port's budget counts from the
tree's arrival at the registers, not from the ``clk`` pin.
``make flat-timing-bad`` runs it on constraints that count from the pin, where
it reads 0.000 ns and fails.

Not checked here: the typical corner in the flow (sign-off covers it), and
the lane's own tree, which spans 2.20 to 2.50 ns in its slow view against
its 2.0 ns share of the insertion cap (2.07 to 2.37 ns in record 05). Flat hold at ff is 38 ps, thinner than before.
