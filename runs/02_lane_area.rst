Lane area brought within its budget
===================================

The first synthesis (record 01) put the lane at 457,326 um2 with scan flops,
24% over the 384,000 um2 that an 800 um square at 60% holds. Four such lanes
(903 um each) and three channels need 3,690 um, past the widest 1.6:1 outline
within 7 mm2 (3,340 um), and the top's floorplan stage stopped on it. The fix
was taken in the lane's microarchitecture and in synthesis, never in the
outline.

Changes, in the order they landed:

- The finish, the template first harmonic and the intake shed 493 registers:
  the finish runs its two products on one multiplier over two cycles, the
  harmonic unit accumulates with two multiply-adds in one stage, and the
  intake forms the first harmonic from its stored samples (landed with commit 4327129 and after).
- At E = 2 the solve runs on four multipliers, each busy in every cycle of the
  four-cycle issue slot, in place of a multiplier for each product. The
  evaluators take each sample minus a floor of the mean, which turns two wide
  products into small adds. Results are unchanged: the vectors regenerated
  byte for byte (commit 7899b27).
- Synthesis infers clock gates for enables of two bits or more (commits d91d2a5, 990409d), which removes
  the enable multiplexers of 1,200 registers, and aims at the sign-off setup
  uncertainty of 0.3 ns in place of 0.5 ns.
- The lane's 60% is counted over its outline, as the budget is.

=====================================  ===========  ===========
figure (E = 2, ss_100C_1v60)           first        now
=====================================  ===========  ===========
cells                                  39,565       33,080
registers                              8,781        7,608
cell area before scan                  402,391 um2  332,991 um2
cell area with scan flops              457,326 um2  380,588 um2
lane outline at 60%                    903.44 um    796.72 um
solve, with scan flops                 112,474 um2  69,264 um2
=====================================  ===========  ===========

The phase update is written at cycle 14 of the 24-cycle loop at E = 2, and
the throughput is unchanged (16.0 cycles a pixel a lane, 3.995 for the
engine in the workload run). Fit error is unchanged (phase RMS 0.86 and
maximum 41 units of 1/65536 turn for amplitudes of 100 LSB and more).

Tried and dropped: storing the column inverse terms with one bit fewer raised
the RMS phase error for amplitudes of 20 to 100 LSB from 1.0 to 6.8 units.

Not measured: the lane at E = 4 after these changes.
