First synthesis of the lane and the choice of E
===============================================

The first synthesis of ``fit_lane`` at full size, at ss_100C_1v60 with a 10 ns
clock and kept registers, from the RTL of commit 9a8d5c0 and its fixes up to
4327129. Both sizes of the evaluator count that meet the throughput goal were
built. E = 1 was not built, because it gives 32 cycles a pixel a lane
(8 cycles a pixel for the engine) against the goal of 4.

================  ==========  ==========  ===========  ===========================
E                 cells       registers   cell area    with scan flops (estimate)
================  ==========  ==========  ===========  ===========================
2                 40,333      9,388       418,884 um2  477,617 um2
4                 47,249      11,417      498,041 um2  569,467 um2
================  ==========  ==========  ===========  ===========================

Both meet the 10 ns clock in synthesis (slack +0.08 ns and +0.01 ns).

We keep E = 2. It is nearer the planned 22,000 cells a lane, it delivers a
pixel every 16 cycles a lane, and the testbench's workload run measures
3.995 cycles a pixel for the engine against the goal of 4.0. E = 4 would add
80,000 um2 a lane for throughput that the application does not need.

Both counts are far from the planned 22,000 cells, and the cell area misses
the lane's budget of 384,000 um2 (scan flops included) by 24% at E = 2. About
half the area is registers: the template table (2,048), the commit column sums
(1,711), the solve pipeline (1,335) and the six contexts (1,320). The
specification's planned size is corrected to the measured count, and the area
is answered in the lane's microarchitecture (record 02), since four lanes of
890 um do not fit the 7 mm2 outline.

Not run here: the top, which synthesizes to about 5,200 cells of its own with
the lanes as hardened instances.
