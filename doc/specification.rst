Specification
=============

saugatuck-itof is the depth-fit engine of a coded time-of-flight sensor
processor. For every pixel it fits phase, amplitude and offset to eight 12-bit
correlation samples against a stored 64-entry correlation template, using four
Gauss-Newton iterations, then applies the pixel's calibration and converts the
phase to a distance. It is one block, ``itof_top``, in sky130hd at 100 MHz. It
contains four instances of one hardened partition, ``fit_lane``, and a top
level with the dispatcher, the collector, the register interface and eight
calibration SRAMs.

The ports, the word formats, the register map and everything seen at the
ports during enable, disable and reset are given in the interface document.
This note covers how the engine is built and why it is sized as it is.

Function and pipeline
---------------------

A pixel's job is its 96 sample bits, its 64-bit calibration word and its
10-bit index in the row, 170 bits in all. The dispatcher deals jobs to the
four lanes in a fixed rotation, by a sequence number modulo 4 that is cleared
only when a run starts. Each lane returns results in job order, so the
collector reads the lanes in the same rotation and the output stays in pixel
order without a reorder buffer. Because a lane takes a job only when it has
reserved a result slot for it, the rotation cannot deadlock.

A lane with E sample evaluators finishes a pixel every 32/E cycles. E is the
parameter ``EVALUATORS`` of ``fit_lane``. It is 2, and the RTL accepts only 1,
2 and 4. The rates compare as follows with one VGA head at 30 frames and two
modulation frequencies (640 x 480 x 30 x 2 = 18.4 Mpixel/s):

==  ==================  =================  ============
E   cycles per pixel    engine rate        margin
==  ==================  =================  ============
1   8                   12.5 Mpixel/s      too slow
2   4                   25 Mpixel/s        36%
4   2                   50 Mpixel/s        171%
==  ==================  =================  ============

E = 4 is kept for the case that synthesis asks for a shallower loop, never to
save area. The sustained workload run of the testbench must measure at most
4.0 cycles per pixel at E = 2.

Number formats
--------------

The formats of the stream words and of the template are given in the
interface, sections Sample word, Calibration word, Result word and Template
word. Inside the engine we use the following.

================  ==========  =============================================================
quantity          format      notes
================  ==========  =============================================================
phase             16-bit u    65536 = one turn, table index = [15:10], fraction f = [9:0]
amplitude A       Q12.4 u     16 bits, in sample LSBs
template v, s     16-bit s    1.0 = 2^14
sine, cosine      Q1.14 s     64-entry table, used by the finish
================  ==========  =============================================================

Sample k is modelled as ``x_k = B + A * T(phase + k * 8192)``, so it reads
table entry ``(i + 8k) mod 64`` with the common fraction f. All eight lookups
of one iteration therefore read the eight entries of one table column (the low
three index bits) in rotated order, and they share f.

Fit lane
--------

The lane keeps the per-sample work to two products. Each evaluator reads value
v and slope s of its sample's entry and accumulates x.v and x.s. The sum of
x.T over the iteration then follows as the sum of x.v plus f times the sum of
x.s, and every model and Jacobian sum of the iteration follows from these two
sums, from the template-only column sums, the sample sum and A. This is the same
result as interpolating each sample, at an eighth of the multipliers.

The Gram matrix of the columns (T', T, 1) depends only on the column and f.
We eliminate the offset column with the sample mean (the division by 8 is a
shift) and keep the centred 2x2 form. Its entries, determinant and inverse are
prepared at commit for each of the eight columns, and interpolated in f from
the phase while the samples are still accumulating.

Units
~~~~~

* Intake. Two staging entries, kept in arrival order. A job is taken into a
  free entry and its starting estimate is computed there: phase from the first
  harmonic of the eight samples less the template's own first-harmonic phase,
  and amplitude from its magnitude times the template gain. The latency is 18
  cycles.
* Context store. C = 3E entries holding samples, calibration word, index,
  sample sum, phase, amplitude and iteration count. Each entry is behind its
  own clock gate.
* Template table. 64 entries of value and slope, written from the template
  bus, and the column constants computed at commit.
* E sample evaluators. Table read, the two products and their accumulators.
* Solve and update. Template-only terms from the phase, residual sums, the
  centred right-hand side, the 2x2 solve and the updates of phase and
  amplitude. The amplitude's reciprocal comes from a normalized table lookup,
  which is enough for a Gauss-Newton step.
* Finish. The fourth update writes nothing back to the context. One cycle
  before it, the pixel's calibration word and index are copied into the finish
  register and the context passes to the intake. The fourth phase and
  amplitude then go straight to the finish, which adds the phase offset,
  applies the eighth-harmonic cyclic-error correction and the gain, and writes
  the 42-bit result five cycles later.

The offset never enters the step. Centring the samples and the template
columns on their means removes it from the 2x2 system exactly, so the lane
neither computes nor returns it.

Context rotation
~~~~~~~~~~~~~~~~

Contexts issue in turn, each for 8/E cycles, so a context issues again
C x 8/E = 24 cycles after its last issue start and holds its pixel for
4 x 24 = 96 cycles. C contexts each finishing a pixel every 96 cycles give
3E / 96 = E / 32 pixels a cycle, which is the stated rate.

A new pixel enters a context in the slot where that context's previous pixel
leaves (the cycle in which its calibration and index are copied to the
finish), and from that slot on the context belongs to the intake's write. The
slots free up at uneven intervals (12 to 28 cycles apart at E = 2), which the
two staging entries absorb.

Loop schedule
~~~~~~~~~~~~~

A pixel's phase update must be ready at most 24 cycles after the first table
lookup of that iteration, because the same context issues again then. Only the
phase carries this bound, since the amplitude is needed later in the next
iteration. At E = 2 the schedule is:

===============================================================  ======  ==========
step                                                             cycles  last cycle
===============================================================  ======  ==========
issue of eight samples, two a cycle, with table read             4       3
the two products (two stages) and accumulation                   3       6
interpolated sums (f times the sum of x.s)                       2       8
residual sums and centred right-hand side                        2       10
2x2 numerators                                                   3       13
step (numerator times the reciprocal prepared from the phase)    2       15
phase update and write-back                                      1       16
spare                                                            7       23
===============================================================  ======  ==========

The template-only terms, the determinant and the two reciprocals run in
parallel from cycle 0 and are ready by cycle 10. The table read (index add and
a 64-to-1 select) and the normalizer (leading-zero count and shift) are the
single-stage rows most likely to exceed six levels. Each takes a second stage
from the spare if it does.

Stage budget
~~~~~~~~~~~~

At the slow corner a stage leaves about 8.2 ns for logic and wire:

=========================================  =======
item                                       ns
=========================================  =======
clock period                               10.0
setup uncertainty                          -0.3
clock to output of a scan flop             -0.7
setup of a scan flop                       -0.3
5% derate                                  -0.5
left for logic and wire                    8.2
=========================================  =======

A full adder or a mux4 takes about 1.2 ns at this corner, so a stage holds six
such levels with about 1.0 ns left for wire. A 16 x 16 multiply takes two
stages.

Template commit
~~~~~~~~~~~~~~~

A commit streams the 64 entries once, in index order, on 64 consecutive
cycles. From the stream it forms, for each of the eight columns, the sums of v
and of s and the centred Gram entries with their inverse, and for the whole
table the first harmonic (phase and gain for the intake). The harmonic's part
ends 95 + n cycles after entry 0, where n (0 to 18) is the number of
normalization shifts, so at most 113 cycles, or after 68 cycles for a template
with no first harmonic. The column constants are formed by one shift-and-add
unit, one bit a cycle, so the whole pass is far longer than the harmonic's part
(its length is given in the interface, section Transfers). ``tpl_busy``
stays high until every constant is in place.

Lane arithmetic
---------------

The reference model fixes every result bit for bit. The RTL of each unit is
compared with it, and the formulas below are the model's.

Tables
~~~~~~

Two constant tables are computed by the model and written into the RTL.

===========  =======  ===============================================================  ==========================
table        entries  entry n                                                          used by
===========  =======  ===============================================================  ==========================
sine         64       floor(16384 sin(2 pi n / 64) + 0.5), Q1.14, cosine(n) =           template harmonic, finish
                      sine(n + 16 mod 64)
arctangent   14       floor(atan(2^-n) 2^18 / (2 pi) + 0.5), in 2^-18 turn             CORDIC
===========  =======  ===============================================================  ==========================

CORDIC
~~~~~~

One vectoring CORDIC module serves both the template harmonic and the intake,
with one instance in the harmonic unit and one in each intake entry. It takes
20-bit signed x and y and an 18-bit angle (2^18 a turn), and runs one
iteration a cycle.

* A vector with x < 0 is first turned by half a turn, by a ones' complement of
  x and y and an inversion of angle bit 17. The one-LSB error this leaves is far
  below the sample resolution.
* Iterations 0 to 13 rotate towards y = 0 with arithmetic (floor) shifts.
* The magnitude is x after eleven iterations. Its gain of 1.64676 is never
  divided out, because the template magnitude comes from the same unit after
  the same number of iterations and only their ratio is used.
* The 16-bit phase is angle bits [17:2]. The start angle carries 2'b10 in its
  two low bits, so this rounds to nearest.

Template harmonic
~~~~~~~~~~~~~~~~~

During the commit the harmonic unit takes the value half of each entry and
forms the first harmonic V1 = sum of v_j (cos_j - i sin_j) in 36-bit
accumulators. It then shifts both parts one bit a cycle until each fits 18
signed bits and at least one does not fit 17 (a shift s of -17 to 18), runs
the CORDIC with start angle 2, and divides 2^30 by the magnitude M (107,000 to
305,000) with a 14-cycle restoring divider.

* ``tpl_phase`` is the argument of V1.
* ``tpl_gain`` holds a shift code in [15:11] and a mantissa fraction in
  [10:0]. The mantissa is the top 12 bits of the quotient, with h = 0, 1 or 2
  low bits dropped, and the code is s - h. A code of 0 or less holds the gain
  at its largest value (0x0FFF).
* A template with V1 = 0 gives ``tpl_phase`` = 0 and ``tpl_gain`` = 0, so every
  starting amplitude is 0.

All results change together in one cycle, 95 + abs(s) cycles after entry 0 (at
most 113), or 68 cycles after it when V1 = 0.

Starting estimate
~~~~~~~~~~~~~~~~~

The intake forms the eight-point first harmonic X1 of the samples in 1/16 LSB
and the sample sum in its first two cycles:

* re = (256 (x0 - x4) + 181 (x1 - x3 - x5 + x7)) >>> 4
* im = (-256 (x2 - x6) - 181 (x1 + x3 - x5 - x7)) >>> 4

The CORDIC then starts from angle {-tpl_phase, 2'b10}, so its output phase is
phase0 = atan2(X1) - ``tpl_phase`` modulo 2^16. The magnitude after iteration
11 is multiplied by the gain mantissa in two halves and shifted:
amp0 = min(0xFFFF, (2 M m) >> c), with c = ``tpl_gain[15:11]`` and
m = {c != 0, ``tpl_gain[10:0]``}. This is abs(X1) / (8 abs(c1)) in Q12.4, where c1 is
the template's first harmonic coefficient. Each entry has its own CORDIC and
the gain multiplier is shared, so two jobs taken on consecutive cycles both
finish 18 cycles after they were taken.

The template's 7th and 9th harmonics alias onto the eight-point first
harmonic, so the start is off by an amount that depends on the template shape.
Over 20,000 random pixels per template (amplitude 50 to 1,800 LSB) the model
gives:

=============================  ===========  ==========  ==========  ============
template                       noise (LSB)  phase rms   phase max   amplitude max
=============================  ===========  ==========  ==========  ============
cosine                         0            5.1         86          0.73%
cosine                         2            34          659         4.0%
triangle                       2            75          723         9.6%
unipolar, 0.5 + 0.5 cos^3      2            96          1,484       15%
square                         0            2,082       3,585       5.5%
=============================  ===========  ==========  ==========  ============

Phase errors are in phase units (65536 a turn). A square template starts up to
about 20 degrees off, and the fit loop must converge from there.

Column constants and the fit step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit pass forms, for each column, the sums of v and of s over its eight
entries and the centred Gram terms, and inverts the 2x2 matrix once:

==================  =====  ====================================================================
constant            bits   definition
==================  =====  ====================================================================
sum of v, of s      19     over the column's eight entries
p, q, r             25     (8 sum(v v) - sum(v)^2) >> 11, and the same for v.s and s.s
m11, m12, m22       17     r, q and p aligned to their largest and multiplied by 1 / (pr - q^2)
exponent            5      bit length of pr - q^2, less that of the largest of p, q, r, less 5
==================  =====  ====================================================================

A column whose determinant is 0 or negative, or whose exponent is below 1,
gets zero inverse terms, so a pixel on it does not move.

In each iteration the sums of x.v and x.s are accumulated in 31 bits. The
template-only terms are interpolated linearly in f from the column constants,
and the residual correlations are taken in 25 bits, saturated, after a right
shift by the amplitude's bit length less 8. The two gains are 18 bits. The
phase step is rounded to nearest and clamped to 2,048 phase units (1/32
turn), and it is 0 while the amplitude is under 32 (2 LSB in Q12.4). The
amplitude step is rounded to nearest and the amplitude is held within 0 to
0xFFFF.

The commit divides exactly, by restoring division one quotient bit a cycle,
because it has time to spare. The amplitude's reciprocal sits in the loop and
comes from a 32-segment chord table instead. Its input is a 16-bit mantissa
normalized to [2^15, 2^16), and its output, three cycles later, is about 2^30
divided by the input and at most about 2^-11 above it.

Finish
~~~~~~

* phase_out = (phase4 + offset + ((c8 cos8 + s8 sin8) >>> 14)) mod 2^16,
  where cos8 and sin8 come from the sine table at n = phase4[12:7]. The shift is
  a floor, with no rounding constant, and only bits [29:14] of the sum are
  kept because the phase wraps.
* amp_out = min(0xFFFF, (A4 gain) >> 14), truncated.

Dispatcher
----------

Calibration words arrive one per pixel, ahead of their row, and are written
into the buffer being filled. Samples are joined with the calibration word
read from the other buffer. The sample path has exactly as many register
stages as the calibration read, so the join needs no alignment buffer. A buffer
is released when the last pixel of its row has been dealt.

Each buffer is four SRAMs: the even and odd pixels (bank = pixel bit 0,
address = pixel bits 9:1, 320 of 512 words used) times the low and high halves
of the calibration word. Port 0 of a macro is only written, by the calibration
writer, and port 1 is only read, by the dispatcher. The writer and the reader
never work on the same buffer, so the two ports never meet on one address.

Read data comes after the falling edge, and a register beside each macro takes
it about half a cycle later. From there the calibration goes through the join
register above each lane to four lanes at different distances, all through one
lane netlist.

Rows of two pixels or more are dealt without a gap at the row boundary.

Collector
---------

The collector takes results from the lanes in rotation. It converts phase to
distance with SCALE0 or SCALE1 of the current frame, counts results into rows
and rows into frames, sets the row and frame flags and the frequency select,
and packs the word behind an output skid register. It also keeps the result
and frame counters that PIXEL_COUNT and FRAME_COUNT show.

Register interface and enable
-----------------------------

The APB slave on ``pclk`` holds the control, row, frame and scale registers,
the status and the template window. The register map, the refused transfers
and the enable rules are given in the interface, sections Register map,
Refused transfers and Enable and disable. The design choices behind them are:

* The ``clk`` side copies ROW_LENGTH, FRAME_LENGTH, SCALE0 and SCALE1 when a
  run starts, and only ``rst_n`` resets the copies. Nothing the ``pclk`` side
  does during a run reaches the data path.
* A run starts only with the engine drained, and it clears the pixel count,
  both buffers' fill state and the collector's counts. A run therefore always
  starts at pixel 0 of a frame, which is why the host restarts both streams at
  a frame start.
* Template writes and the commit cross to ``clk`` by a four-phase handshake.
  Its address and data registers have no reset and change only while no
  request is outstanding. The ``clk`` side takes a request only when it is
  not running and holds no pixel, because only it knows this without delay,
  and it starts no run while a request waits.
* The state of the ``clk`` domain's reset is synchronized into ``pclk``. While
  it is seen, ENABLE is held clear and every access that needs the ``clk``
  domain ends at once with PSLVERR. The status counters cross by a
  handshake that repeats continuously.

Resets
------

``rst_n`` resets the ``clk`` domain, lanes included, and ``presetn`` the
``pclk`` domain. Each is asserted asynchronously and released through
``itof_reset_sync``, so a domain leaves reset two edges of its own clock after
its port rises. Every flop of a domain has an asynchronous reset except the
template tables and the template holding registers. The memories have none.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` alone clears everything in flight on ``clk``, the configuration
  copies and the counters. The template tables become undefined. The ``pclk``
  side sees the reset, clears ENABLE, records it in CLK_RESET_SEEN and refuses
  the accesses that need ``clk``. The ``pclk`` registers keep their values.
* ``presetn`` alone returns every register to its reset value, which clears
  ENABLE. The ``clk`` side stops the intake and drains, and the pixels already
  taken leave with the scales of the run. The template tables are kept.

The interface, section Resets, gives what every port does in each case.

Minimum length
~~~~~~~~~~~~~~

An asynchronous reset clears every pipeline at once, so the length is set by
what the other domain must do before this one leaves reset. A two-flop
synchronizer needs up to three edges to show a change (one for the phase of
the edge, two for the flops).

``rst_n`` must last until the ``pclk`` side has seen it and acted on it,
because a template request, a counter acknowledge or ENABLE still high when
the ``clk`` domain leaves reset would start a write or a run by itself:

========================================================================  ==========  ======
step                                                                      edges       ns
========================================================================  ==========  ======
``pclk`` side sees the ``clk`` reset                                       3 pclk     60
ends the transfer, drops the request and acknowledge, clears ENABLE        1 pclk     20
need                                                                                  80
========================================================================  ==========  ======

``presetn`` must last until the ``clk`` side has seen ENABLE fall and has
finished any template handshake in flight, because a short pulse could let the
``clk`` side miss the disable while the host restarts the streams:

========================================================================  ==========  ======
step                                                                      edges       ns
========================================================================  ==========  ======
``clk`` side sees a request raised just before the reset                  3 clk       30
writes the entry and raises the acknowledge                               1 clk       10
sees the request low                                                      3 clk       30
drops the acknowledge                                                     1 clk       10
need (seeing ENABLE fall, 3 clk, runs in parallel)                                    80
========================================================================  ==========  ======

We fix both minimum lengths at 20 ``clk`` cycles and 8 ``pclk`` cycles, 200 ns
at the nominal clocks. That is 2.5 times either need. Both clocks must run
during reset. When both resets overlap, each need is met on its own and the
order of release is free.

Floorplan
---------

The outline follows from the lane. Four square lanes stand in a row with
25 um channels, and every other band has a fixed height, so a lane side L
gives a height of about L + 1,280 um and, at 1.6:1, a width of 1.6 times that.

=======  ================  ==========  ======
lane     outline (um)      area (mm2)  ratio
=======  ================  ==========  ======
780 um   3,300 x 2,060     6.80        1.60
800 um   3,340 x 2,090     6.98        1.60
=======  ================  ==========  ======

The largest 1.6:1 outline within 7 mm2 is 3,347 x 2,092 um, so the lane side
is at most 800 um. At 60% starting utilization that is 800 x 800 x 0.6 =
384,000 um2 of placed cells in a lane, scan flops included. A larger synthesis
result is answered in the lane's microarchitecture, not in the outline.

Bands, from south to north:

==============  ===========  ==========================================================================
band            height (um)  contents
==============  ===========  ==========================================================================
collector       70           result pins, collector, output skid register
lanes           780 to 800   four lanes in R0, 25 um channels
dispatcher      176.36       job registers above each lane's job pins, join, row B read registers, clock trunk
SRAM row B      416.54       buffer 1, four macros in MX
read channel    94.06        row A read registers, row B write registers
SRAM row A      416.54       buffer 0, four macros in MX
input           about 106    input registers under the north pins, calibration writer
==============  ===========  ==========================================================================

The SRAM rows start 340 um from the west edge, with 60 um between macros, and
end 3,252.4 um from it. The west corridor holds the register interface, the
``pclk`` domain and the vertical routes. With MX the read data and read clock
face south, but ``addr1[2:6]`` and ``csb1`` lie on the east edge and
``addr1[7:8]`` at the north-east corner, so each macro's read address register
is placed in the gap east of it. The gaps are otherwise kept free of cells for
the wires.

SRAM rows and the 6.9 um rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro whose top edge lies 0.8 um above a multiple of 6.9 um routes cleanly
on this kit, while offsets of 2.5 and 3.6 um overflowed. Row B's top edge is
therefore placed at the first such position at or above the lane band plus
176.36 um of dispatcher band, and the read channel of 94.06 um makes the row
pitch 416.54 + 94.06 = 510.6 um = 74 x 6.9 um, so row A keeps the same offset.
Macros sit flush with an edge wherever the row beside them would be narrower
than 14 um, since such rows get no taps.

Pins
~~~~

=====  ==================================================  ====  ================
edge   ports                                               pins  mean pitch (um)
=====  ==================================================  ====  ================
north  sample and calibration streams                      164   20
south  result stream                                       34    97
west   clocks, resets, APB, scan                           127   16
=====  ==================================================  ====  ================

A lane has 225 pins on its north edge (clock, reset, job, template and scan)
and 44 on its south edge (result), a pitch of about 3.5 um on 780 um, well
above the met2 and met3 track pitches.

Clocking
--------

``clk`` enters on the west edge in the dispatcher band and runs along a
designed trunk in that band, with taps down to each lane's clock pin at the
centre of its north edge, up to the sixteen SRAM clock pins, and to the leaf
clusters of the top logic. ``pclk`` has its own small tree in the west
corridor. The two clocks are asynchronous in every mode, and in scan shift
both run at 20 MHz as separate scan clocks.

The insertion delay from the block's clock pin to any flop or SRAM clock pin
is at most 6.0 ns across both levels. We split it as follows:

============================================  ============
segment                                       budget (ns)
============================================  ============
block pin to lane clock pin                   3.0
lane clock pin to lane flops                  2.0
margin                                        1.0
cap                                           6.0
============================================  ============

Top leaves and SRAM clock pins are balanced to the lane pin arrival plus the
lane's own insertion, about 5.0 ns, so that the skew within ``clk`` across both
levels stays under 0.6 ns. Clock gates are ``itof_clock_gate`` cells, each
with its test enable on ``scan_en``.

Port budgets
------------

The top ports' budgets follow from the external delays and 0.3 ns of setup
uncertainty:

==================================  ========  ============  =============
port group                          period    outside (ns)  inside (ns)
==================================  ========  ============  =============
sample stream and ``result_ready``  10.0      5.0           4.7
calibration stream                  10.0      4.5           5.2
outputs and stream readies          10.0      4.0           5.7
APB                                 20.0      9.0           10.7
==================================  ========  ============  =============

Every input is registered beside its pin and every output comes from a
register, so each inside budget holds one register and its wire.

No lane port passes combinationally through the lane, and the dispatcher's
job registers stand directly above the lane's job pins. We therefore start
with an even split on every lane port group (job, template, result and
``job_ready``): 4.0 ns outside the lane and 5.7 ns inside, measured from the
lane's clock pin. The partition keeps one constraint set for all four
instances. After the first flat timing with extracted parasitics across both
levels we set the budgets once more, so that each group's budget covers its
flat arrival in all four instances, and keep that table with the flat timing
record.

Power
-----

The top uses met1 to met5, with its core grid on met4 (vertical) and met5
(horizontal), fed at both ends of every met5 strap. A lane uses met1 to met4,
with met4 straps as its power pins, joined by the top from met5. The SRAMs'
``vccd1`` and ``vssd1`` rings on met4 are joined the same way.

The static drop is at most 3% per rail, and the drops of the two levels add,
so we share it out:

==============  =======  ====================================
level           share    drop at 1.60 V
==============  =======  ====================================
top grid        2.0%     32 mV
inside a lane   1.0%     16 mV
==============  =======  ====================================

Each SRAM is taken at 5 mW (3.1 mA at 1.60 V, 25 mA for all eight), an
estimate because the memory models carry no power. The logic's power comes
from the activity of the workload run. The split holds with straps whose pitch
is at most about 77 times their width.

Scan
----

Every flop is a scan flop and every chain holds flops of one clock domain, so
no lockup latch is needed. The top has 20 chains. Chain 0 holds the ``pclk``
domain, chains 1 to 3 the top's ``clk`` domain, and chains 4 to 19 pass
through the lanes, four to a lane. The chains are stitched by location after a
first placement, and no chain ends on the first stage of a synchronizer.

``test_mode`` passes each reset port straight past its synchronizer, so that
the values shifted through the synchronizer flops never reset a domain. That
is its only role. The SRAMs are not in the chains and are deselected while
``scan_en`` is high.

Known limits
------------

* The streams carry no row or frame marker. After a disable or a reset of
  either domain the host must restart both streams at a frame start.
* After ``rst_n`` the template must be written and committed again. Results
  of a run enabled without a committed template are not defined.
* A pixel whose amplitude stays under 2 LSB keeps its starting phase.
* The SRAMs have typical Liberty only, so every timing figure on a memory path
  is an estimate, and so is the 5 mW per SRAM in the IR analysis.
* E is fixed when the lane is built. The lane's area budget and loop schedule
  hold at E = 2. At E = 4 the two staging entries, each busy for about 20
  cycles, limit a lane to one job in about 10 cycles instead of 8, so E = 4
  would need a third staging entry.
