Top routed and its first whole sign-off runs
============================================

The top with its designed ``clk`` trunk (commit 90c745b), port buffers and
hold repair with a 0.15 ns margin inside one incremental route (66fa58c), and
the crossings listed (4c94ead). ``make top`` takes about 1.5 minutes and
routes with no router violation. Flow figures: setup +0.197 ns at ss, hold
+0.425 ns at ss and +0.104 ns at ff.

Clock groups of the routed top at ss, from the flow's own report (lane
registers through the lane's view):

==========  ======  ===========  ===========  ======
group       pins    first (ns)   last (ns)    spread
==========  ======  ===========  ===========  ======
lane pins   4       2.755        2.862        0.107
lane regs   4       4.755        5.129        0.373
SRAMs       16      4.751        5.003        0.253
top regs    2,342   4.687        5.302        0.615
==========  ======  ===========  ===========  ======

The first whole run failed on four things that the flow's reports did not
show: a trunk buffer and its net with one name, which no netlist reader takes
(37 clock nets then had no parasitics); SRAMs placed one macro height low in
the GDS, because the stream read the LEF by a relative path and made empty
stand-in cells; 95 ports meeting logic with no buffer; and hold misses of up
to 0.18 ns at the typical corner. All four were mended in the flow.

The latest run, on the build after 4c94ead:

::

  PASS  crossings    8 of 8 items passed, 24 s
  PASS  electrical   19 of 19 items passed, 143 s
  PASS  slack        45 of 45 items passed, 144 s
  FAIL  clocks       13 of 16 items passed, 180 s
          fail port_skew/func/ss_100C_1v60/clk: 0.50594 ns (at most 0.5), u_collect.queue_entry[3][17]$_DFFE_PP_/CLK at 5.402, mean 4.896; 4 of 431 port registers over
          fail slew/func/tt_025C_1v80: 353.61 ps (at most 150), u_collect.scale[11]$_DFF_P_/CLK; 13 of 2536 pins over
  PASS  ir           2 of 2 items passed, 323 s
          note: static, with ideal supplies: VDD at the 152 points of power.sources; VSS at the 152 points of power.sources
  ERROR lvs          11 of 12 items passed, 487 s
          error inside/fit_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The lvs error came from running the top beside the lane's own run, which had
not yet passed on the same GDS; the lane passed minutes later (runs/05), so the
top's lvs and levels checks are run again after it.

The clock slew comes from one leaf buffer that drives 13 collector registers
spread along the collector band. A trial with sink clusters of at most 60 um
cured it and the ``clk`` port skew (setup +0.244 ns, flat spread 0.544 ns),
but moved the ``pclk`` port skew to 0.621 ns against 0.6 and left three antenna
buffer slews over 1.5 ns, so it did not land. Both clock items stay open in
signoff/pending.

The same run's decks and the levels check:

::

  FAIL  drc          3 of 5 items passed, 1093 s
          fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (928.17, 972.14) in itof_top, (928.17, 972.32) in itof_top
          fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (345.78, 951.41) in itof_top
  FAIL  levels       0 of 1 items passed, 0 s
          fail fit_lane: no run of its own has judged this GDS; see 'signoff help levels'
  figures: synth_cells=4733 die_area_um2=6.9806e+06 cell_area_um2=1.3103e+05 wire_length_um=2.164e+06
           power_mw=98.681 period_ns=10 setup_slack_ns=0.23406 hold_slack_ns=0.11009
  SIGNOFF FAIL itof_top (not signed off): 26 passed; failed: drc, lvs, clocks, levels

Run once more after the lane's pass, ``--only levels`` passes. The three DRC
markers lie in the dispatcher band and are open: they have not been traced to
a cell or a shape yet. Static IR drop passed within the top's 2.0% share with
the 152 feed points a net at the ends of the met5 straps and 5 mW a SRAM; the
workload's power is 98.7 mW.

``--only lvs`` after the lane's pass, on the same GDS:

::

  PASS  lvs          11 of 11 items passed, 362 s
          note: black boxes, not checked inside: fit_lane (passed in build/signoff/fit_lane/report.json)

So the top's open items are the two clock items and the three DRC markers.
