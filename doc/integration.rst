Integration notes
=================

``itof_top`` is the depth-fit engine of a coded time-of-flight sensor
processor. It takes a pixel's eight correlation samples and its calibration
word on two streams, fits phase and amplitude in four ``fit_lane``
partitions, with the offset removed by centring the samples, and returns one
32-bit distance and amplitude word per pixel, with no offset, on a third
stream, all on ``clk``, with an APB register interface on ``pclk``.

The chip receives it as one hard block in sky130hd. The ports and their
behaviour are given in the interface, and the reasons behind the sizes in the
specification.

Outline and pins
----------------

The outline is a rectangle of 3,340 x 2,090 um (6.981 mm2), with its origin
at the south-west corner, and the edges below refer to the block in R0.
Streams enter on the north edge, results leave on the south edge, and the
clocks, resets, APB and scan ports are on the west edge. The east edge holds
only supply pins.

=====  =====  ======  ==============  ===================  ===========================================
edge   layer  pins    pin shape (um)  span (um)            ports
=====  =====  ======  ==============  ===================  ===========================================
north  met2   164     0.14 x 0.485    x 224.7 to 3,278.2   ``sample_*``, ``cal_*``
south  met2   34      0.14 x 0.485    x 971.8 to 1,099.6   ``result_*``
west   met3   127     0.8 x 0.3       y 71.1 to 1,971.0    clocks, resets, APB, scan, ``test_mode``
west   met5   76 x 2  1.6 x 1.6       y 19.0 to 2,072.6    ``VDD`` and ``VSS`` strap ends
east   met5   76 x 2  1.6 x 1.6       y 19.0 to 2,072.6    ``VDD`` and ``VSS`` strap ends
=====  =====  ======  ==============  ===================  ===========================================

Signal pins sit on the outline. The met2 pins are at least 0.92 um apart
(every other met2 track) and the met3 pins at least 1.36 um apart. On the
west edge the groups are placed as follows:

=======================================  =====================
ports                                    y (um)
=======================================  =====================
``scan_in``, ``scan_out``, ``scan_en``   71.1 to 1,046.2
``clk``                                  937.4
``rst_n``, ``test_mode``                 1,040.7 and 1,042.1
APB                                      1,047.5 to 1,971.0
``pclk``, ``presetn``                    1,155.0 and 1,156.3
=======================================  =====================

The full pin list (port, direction, edge, layer, centre and width) is
generated from the routed layout together with the hand-off views
(``make handoff``).

Routing over the block
----------------------

The chip can route nothing over the block, on any layer. Inside the outline:

* Each lane blocks met1 to met4 over its whole area (795.8 um square), and each
  SRAM blocks met1 to met4 over its area except at its pins.
* The top routes its own logic on met1 to met5 around them, and crosses the
  lanes and the SRAMs on met5 only.
* met5 carries the core grid's horizontal straps over the whole width, and the
  top's signal routes between them.

The chip must therefore treat the whole outline as blocked on met1 to met5, and
it reaches the block only at its pins.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
lanes (``VPWR``, ``VGND``) and the SRAMs (``vccd1``, ``vssd1``). The top's
grid is:

=========  ==========  ==========  ===========  ===================================
layer      direction   width (um)  pitch (um)   role
=========  ==========  ==========  ===========  ===================================
met1       horizontal  0.48        2.72         rails along the standard-cell rows
met4       vertical    1.6         27.14        core straps
met5       horizontal  1.6         27.2         core straps and the block's supply pins
=========  ==========  ==========  ===========  ===================================

The met5 straps alternate between the nets every 13.6 um. ``VSS`` straps are
centred at y = 19.04 + 27.2 k um and ``VDD`` straps at y = 32.64 + 27.2 k um,
for k = 0 to 75, so there are 76 of each. Every strap runs from the west edge
to the east edge and is pin metal along its whole length, with a 1.6 um square
pin shape at each end. The lanes' met4 straps and the SRAMs' met4 rings are
joined from met5.

The chip feeds the block at both ends of every met5 strap, 152 points a rail.
Because the two nets alternate on the same layer at the edge, the chip's grid
must meet each end with a met5 strap of the same net and width that continues
outward on the same centre line, west and east. The north and south edges have
no supply pins.

Sign-off runs the static drop with an ideal supply at these 152 points a
rail. The requirements allow 3% a rail, which the specification's limits split
between the block's two levels, 2.0% for the top grid and 1.0% inside a lane,
because their drops add.
On these budgets the block takes the whole 3% and leaves the chip nothing. A
chip that needs part of it for its own grid up to the feed points must agree a
lower limit for the block's levels, based on the measured drops. The table
is of release 1.4's design (run record 18). Release 1.6's sign-off gives
0.555% at the top and 0.027% in a lane on the worst rail (run record 23),
and its rails were not read one by one.

==========================  ======  ==================  ==================
level                       budget  VDD (measured)      VSS (measured)
==========================  ======  ==================  ==================
top grid                    2.0%    0.554% (9.97 mV)    0.503% (9.05 mV)
inside a lane               1.0%    0.025% (0.46 mV)    0.018% (0.32 mV)
block, both levels          3.0%    0.579%              0.521%
left of 3% for the chip     \-      2.421%              2.479%
==========================  ======  ==================  ==================

The block figure adds the worst point of each level, which need not be the same
place, so it errs high. The drop uses 5 mW per SRAM, an estimate (see
`SRAM models`_), and the logic's activity from the testbench's workload run, in
which the block draws 202.7 mW at the typical corner (run record 18).

Clocks
------

=========  =========  ============================  =======================
clock      frequency  domain                        pin
=========  =========  ============================  =======================
``clk``    100 MHz    streams, dispatcher, lanes,   west, y = 937.4 um
                      collector
``pclk``   50 MHz     APB and register interface    west, y = 1,155.0 um
=========  =========  ============================  =======================

The two clocks are asynchronous in every mode, and every crossing between them
inside the block ends on a synchronizer or a held handshake register. In scan
shift both run at 20 MHz as separate scan clocks. Both must run whenever either
reset is asserted.

``clk`` enters in the dispatcher band and runs along a trunk there, with taps
down to each lane's clock pin and up to the SRAMs. The top's leaves are
balanced to the lanes' own insertion, so the whole tree has one depth. The
specification's cap is 6.0 ns from the block's ``clk`` pin to any flop or SRAM
clock pin across both levels, with 0.6 ns of skew within ``clk``. ``pclk`` has
its own small tree in the west corridor.

Measured insertion from the block's pins, in ns, from flat timing across
both levels:

=========  ===========  ========  ========  ======================
clock      corner       earliest  latest    stream port reference
=========  ===========  ========  ========  ======================
``clk``    ss, 1.60 V   4.671     5.192     5.300
``clk``    tt, 1.80 V   2.587     2.851     2.919
``clk``    ff, 1.95 V   1.688     1.895     1.934
``pclk``   ss, 1.60 V   1.449     1.541     \-
``pclk``   tt, 1.80 V   0.785     0.866     \-
``pclk``   ff, 1.95 V   0.522     0.586     \-
=========  ===========  ========  ========  ======================

The stream ports' budgets below count from a reference register whose
arrival lies nearest the mean arrival of the registers at every corner. The
reference column is the clock latency that timing adds to a stream port's
budget: that register's late arrival, with the 5% late derate. The earliest
and latest columns are midway between early and late. Within ``clk`` the
registers and SRAM clock pins of both levels spread over 0.521 ns at ss,
0.264 ns at tt and 0.207 ns at ff, the top's taps set up to 0.15 ns early
where that helps hold between them. All figures are of release 1.6's flat
timing (run record 23).

Port budgets
------------

Every stream, APB and scan delay is set against the clock's mean arrival at the
block's registers, not against the clock pin (``at_mean_arrival`` in the
constraints). The delay refers to the register whose clock arrival lies nearest
the tree's mean at every corner. The neighbours launch and capture through
trees as deep as ours, so a neighbour whose registers see the clock at the same
time as our mean gets the budgets below. If the chip's tree reaches a
neighbour earlier or later than that, the difference comes out of the budget or
is added to it.

Function mode, from the function-mode constraints:

============================================================================  =====  =======  ========
ports                                                                         clock  in (ns)  out (ns)
============================================================================  =====  =======  ========
``sample_valid``, ``sample_data``                                             clk    5.0      \-
``sample_ready``                                                              clk    \-       4.0
``cal_valid``, ``cal_data``                                                   clk    4.5      \-
``cal_ready``                                                                 clk    \-       4.0
``result_valid``, ``result_data``                                             clk    \-       4.0
``result_ready``                                                              clk    5.0      \-
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``  pclk   9.0      \-
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                               pclk   \-       9.0
``scan_in[0]``, ``scan_out[0]``                                               pclk   8.0      8.0
``scan_in[1:19]``, ``scan_out[1:19]``, ``scan_en``, ``test_mode``             clk    4.0      4.0
============================================================================  =====  =======  ========

The figures are the maximum external delays. Every minimum delay is 0.0 ns.
The block keeps the rest of the period less 0.3 ns of setup uncertainty, as
derived in the specification, section Port budgets. Every input is registered
beside its pin and every output comes from a register.

In scan shift both clocks have a period of 50 ns and every scan port gets 20 ns
of it, while the function ports keep their function budgets. The reset ports
have no budget. Each has a 10 ns bound on delay from the port, with the clock
latency ignored, and no hold or removal check.

The constraints assume a ``sky130_fd_sc_hd__buf_4`` driving every input,
clocks included, 10 fF on every output and at most 1.5 ns of transition. Both
modes use 0.3 ns of setup and 0.05 ns of hold uncertainty and 5% derates on
cells and wires (10% on the SRAMs).

Resets
------

Both resets are low active, asserted asynchronously and released through a
two-flop synchronizer in their own domain. A domain therefore leaves reset at
the second rising edge of its own clock after the port rises, and the chip's
reset source need not be synchronous to either clock. The minimum lengths are
derived in the specification, section Resets, and what every port does in
each case is given in the interface, sections Ports during rst_n and Ports
during presetn.

===========  ===============  =====================================  ==========  ==================================================
reset        domain           minimum assertion                      nominal     clears
===========  ===============  =====================================  ==========  ==================================================
``rst_n``    ``clk``, top     20 ``clk`` cycles and 8 ``pclk``       200 ns      Every pixel in flight, the configuration copies
             and lanes        cycles                                             and counters of a run. The lanes' template tables
                                                                                 are left undefined.
``presetn``  ``pclk``         8 ``pclk`` cycles and 20 ``clk``       200 ns      Every ``pclk`` register, which clears
                              cycles                                             ENABLE. The ``clk`` side then drains, and pixels
                                                                                 already taken leave normally.
===========  ===============  =====================================  ==========  ==================================================

Both clocks must run during either reset. The resets may overlap in any order
and be released in any order. After ``rst_n`` the host must write and commit
the template again, and after ``presetn`` it must write the configuration
again. After either, it restarts both streams at a frame start.

In scan shift (``test_mode`` = 1) the reset ports drive the domain resets
directly, past their synchronizers.

Scan
----

Every flop is a scan flop, and each chain holds flops of one clock domain, so
there are no lockup latches. The chains are stitched by location after a first
placement:

==============================  ========  =====================  ====================================
chain (``scan_in[n]``)          clock     flops                  contents
==============================  ========  =====================  ====================================
0                               pclk      194                    register interface
1, 2, 3                         clk       781, 781, 780          the top's ``clk`` domain
4 + 4i to 7 + 4i (i = 0 to 3)   clk       1,902 each             lane i (``u_lane0`` to ``u_lane3``),
                                                                 its chains 0 to 3
==============================  ========  =====================  ====================================

``scan_out[n]`` ends chain n. A load takes 1,902 shift cycles, set by the lane
chains. The top holds 2,536 scan flops and each lane 7,608.

=============  =============  ==========  =============================================================
port           function mode  scan shift  role
=============  =============  ==========  =============================================================
``scan_en``    0              1           shift enable of every scan flop, test enable of every clock
                                          gate, and both chip selects of every SRAM held high
``test_mode``  0              1           passes ``rst_n`` and ``presetn`` past their synchronizers
``scan_in``    0              chain data  chain inputs
=============  =============  ==========  =============================================================

``scan_en`` and ``test_mode`` are static. The function-mode constraints hold
both at 0, so the chip must tie them low outside test. The SRAMs are not in any
chain.

SRAM models
-----------

The eight calibration memories are ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, and the kit gives them Liberty at the typical corner only (1.8 V,
25 C). We use that view at every corner with a 10% derate on the macro's
delays, against 5% on the other cells. Every timing figure on a memory path
is therefore an estimate. This includes the read path, where data leaves the
macro after the falling edge and has half a cycle to its register beside the
macro.

The same Liberty limits the slew at the address and mask pins to 0.04 ns,
which no cell of the kit can drive. The layout flow reads a copy without that
limit, and sign-off holds those pins to the constraints' 1.5 ns instead.

The models carry no power. Each SRAM is taken at 5 mW (3.1 mA at 1.60 V), an
estimate with no measured value behind it, so the block's power and static
drop are estimates as well.

Open items
----------

The block is signed off at both levels as release 1.6 (run records 22 and
23). Open, and listed in the README:

* The lane draws 25.9 mW (estimate) against our release 1.1 target of
  23.0 mW. Its gated tree spreads its registers over 0.1506 ns at ss, within
  the specification's 0.18 ns but over our 0.15 ns target, which stays
  pending. The whole block reads 0.521 ns within ``clk``.
* The top repairs hold once, after its routed clock rounds (6 cells, run
  record 23). The block's internal hold slack is +0.052 ns at ff, flat and
  at sign-off. The budgets and views given here come from the release 1.6
  build.
* Both levels carry spare-cell groups for fixes in metal alone, 49 in each
  lane and 40 at the top, each of 14 cells with tied inputs and open outputs
  (Specification, section Spare cells). The top's are 5.9% of its cells,
  above the 1 to 2% asked.
* The block's ``clk`` reset synchronizer stands at the middle of the die,
  above the lanes (Specification, section Floorplan). In scan shift
  ``rst_n`` reaches every register within 10 ns of the pin, through it.
* Every timing figure on an SRAM path, the block's power and its static drop
  rest on the SRAMs' typical-only Liberty and the 5 mW estimate.
* Seven mutants of the sign-off's draw survive, each shown in the
  specification to change no output.
