Lane placed and routed at full size
===================================

The lane of record 02 (33,080 cells) taken through the flow at commit
0ac3196 with the scan, clock-gate and clock-pin changes of 2787063, in the CI
folder of that run: floorplan, scan swap, power grid, global placement,
stitch by location, placement repair, clock tree, global and detailed route,
fill, GDS and the three timing views. The whole lane takes about 45 s on
eight threads.

============================  =================================
figure                        value
============================  =================================
outline                       796.72 x 796.72 um, 60.0% of it
                              in cells with scan flops
placed setup slack, ss        +0.50 ns (ideal clock)
routed setup, ss / ff         +0.164 / +2.025 ns, no negative TNS
routed hold, ss / ff          +0.298 / +0.071 ns
router violations, antennas   0, 0
utilization after routing     68%
scan                          four chains by location, every
                              flop a scan flop
clock insertion, ss           0.81 to 2.50 ns, 1.69 ns spread
============================  =================================

The placed timing that the trial netlist aimed at (within about 5% of the
period at ss_100C_1v60 with scan flops, clock gates, 5% derates and 0.3 ns
uncertainty) is met with margin, and the routed lane meets setup and hold at
both corners.

A first routed run on the netlist before the edge units were split missed
setup by 0.44 ns on two paths of about 26 levels, the intake's first-harmonic
sum and the finish's correction sum. Both were split over two stages at the
same latency (commit 578dd34), and the miss went away.

Open:

- The clock tree spreads 1.69 ns inside the lane, against its 2.0 ns share of
  insertion and the 0.6 ns skew that the flat clock must hold. The earliest
  leaves sit behind the inferred clock gates. The flat skew across both levels
  has not been measured yet.
- Not run: a whole sign-off on the routed lane, which also checks DRC, LVS,
  IR drop and power.
