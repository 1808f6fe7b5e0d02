Top placed at full size
=======================

``itof_top`` with the four lanes of record 03 as hardened instances and the
eight SRAMs, at commit 0ac3196 and 2787063.

The outline comes from the lane: 4 x 796.72 um lanes with 25 um channels,
and the plan's bands above them, give 3,340 x 2,090 um (6.981 mm2, 1.598:1).
Both SRAM rows are in MX with their top edges 0.8 um above a multiple of
6.9 um (1,463.60 and 1,974.20 um), and each macro's read address registers
are fenced east of it. The floorplan check passes every item, and fails on
the damaged copies (an SRAM turned R0, another moved 2 um).

First placement: setup slack -0.62 ns at ss, TNS -2.71 ns. Every failing
endpoint started at ``test_mode`` or ``scan_en``:

::

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: u_dispatch.u_store.g_macro[3].read_enable$_DFF_PP0_
            (recovery check against rising-edge clock clk)
    4.00    4.00 v input external delay
   ...     10.17   data arrival time
            -0.15   slack (VIOLATED)

The layout constraints left both scan controls free, so ``test_mode`` timed
the reset bypass into every flop's reset pin from a 4.0 ns port budget, a
path that exists only in scan shift at 50 ns. Layout now holds ``test_mode``
at 0, as function mode does, and gives ``scan_en`` 3.0 ns. Sign-off times
both in their own modes.

==================  ===========  ==========
figure              first        second
==================  ===========  ==========
setup WNS, ss       -0.62 ns     +1.00 ns
setup TNS, ss       -2.71 ns     0
hold, ss            +0.19 ns     +0.17 ns
utilization         72%          72%
==================  ===========  ==========

(second: the CI run of the same commit, with the later scan-stage changes.)

Beyond placement, in the same run: the designed ``clk`` trunk puts the lane
pins at 3.28 to 3.34 ns and every leaf (lane registers by their views, SRAM
clock pins, top registers) between 5.28 and 5.62 ns, a flat spread of
0.34 ns. Global route then leaves setup at -0.891 ns (TNS -158 ns) at ss and
an overflow of 138 tracks near the collector, so the route stage stops before
detailed routing, as it must. This is listed in signoff/pending.
