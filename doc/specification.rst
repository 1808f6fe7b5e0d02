Specification
=============

saugatuck-itof is the depth-fit engine of a coded time-of-flight sensor
processor. For every pixel it fits phase and amplitude, with the offset removed
by centring the samples, and returns no offset. It fits eight 12-bit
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
four lanes in a fixed rotation (lane 0, 1, 2, 3, 0 and so on), which only
``rst_n`` resets. Each lane returns results in job order, so the collector
reads the lanes in the same rotation and the output stays in pixel order
without a reorder buffer. A lane takes a job only when it has reserved a
result slot for it, so the rotation cannot deadlock.

A lane with E sample evaluators finishes a pixel every 32/E cycles. E is the
parameter ``EVALUATORS`` of ``fit_lane``. It is 2, and the RTL accepts only 1,
2 and 4. One VGA head at 30 frames and two modulation frequencies needs
640 x 480 x 30 x 2 = 18.4 Mpixel/s:

==  ==================  =================  ============
E   cycles per pixel    engine rate        margin
==  ==================  =================  ============
1   8                   12.5 Mpixel/s      too slow
2   4                   25 Mpixel/s        36%
4   2                   50 Mpixel/s        171%
==  ==================  =================  ============

E = 4 is kept for the case that synthesis asks for a shallower loop, never to
save area. The workload run of the testbench must measure at most 4.0 cycles
per pixel at E = 2, measured from the first to the last result of a run at
full rate with ``result_ready`` high, divided by the number of results less
one. The top level is faster than the lanes, so it never sets the rate: the
dispatcher can deal one pixel in 1.25 cycles and the collector
can deliver one result in 1.5 cycles.

Fit lane
--------

Sample k is modelled as ``x_k = B + A * T(phase + k * 8192)`` with one turn
= 65536 phase units. The table index is phase bits [15:10] and the fraction f
is bits [9:0], so sample k reads table entry ``(i + 8k) mod 64`` with the
common fraction. All eight lookups of one iteration therefore read the eight
entries of one table column c (phase bits [12:10]) in rotated order.

We use this to keep the per-sample work to two products. Each evaluator reads
value v and slope s of its sample's entry and accumulates x.v and x.s. Since
``T = v + f s``, every model and Jacobian sum of the iteration follows from
these two sums, the template-only column sums and A. This is the same result
as interpolating each sample, at an eighth of the multipliers.

The offset column is removed by subtracting the sample mean, so B never enters
the phase or amplitude step, and the lane neither computes nor returns it.
The remaining centred 2x2 Gram matrix of a column is a shear of its f = 0
form with determinant 1, so its determinant does not depend on f, and the
inverse of each column's matrix is a constant computed once, at commit.

Units
~~~~~

* Intake. Two staging entries, kept in arrival order. A job is taken into a
  free entry, and 18 cycles later its starting phase and amplitude are ready.
* Context store. C = 3E entries. Each has a job word (samples, calibration,
  index, sample sum) and a state word (phase, amplitude, iteration count),
  each behind its own clock gate, and a valid bit that ``rst_n`` resets.
* Template table. 64 entries of value and slope, written from the template
  bus, and the eight columns' constants computed at commit.
* E sample evaluators. Table read, the two products and their accumulators.
* Solve and update. The template-only terms, the residual correlations, the
  2x2 solve and the updates of phase and amplitude.
* Finish. Adds the phase offset, applies the eighth-harmonic cyclic-error
  correction and the gain, and writes the 42-bit result five cycles after the
  fourth update.
* Result buffer. 4E entries, the last of them the output register.

Context rotation
~~~~~~~~~~~~~~~~

Contexts issue in turn, each for a slot of L = 8/E cycles, so a context issues
again C x L = 24 cycles later and holds its pixel for 4 x 24 = 96 cycles. C
contexts each finishing a pixel every 96 cycles give 3E / 96 = E / 32 pixels a
cycle, which is the stated rate.

The fourth update writes nothing back. In its write-back cycle the context's
calibration word and index are copied to the finish (``fin_load``), the
staged job is taken into the same context, and one cycle later the fourth
phase and amplitude go straight to the finish. A pixel therefore never reads
or writes a context that already belongs to the next pixel. Slots free up at
uneven intervals (12 to 28 cycles apart at E = 2), which the two staging
entries absorb. Every pixel stays exactly 96 cycles from take to its fourth
write-back and takes happen in intake order, so results leave in job order.

A job holds its result reservation from acceptance until its result leaves.
The shortest lane latency is 121 cycles (18 intake, 96 loop, 1 to the finish,
5 finish, 1 result register), so a lane needs ceil(123 E / 32) = 4E
reservations to keep its rate. At E = 2 a depth of 7 gave 17.7 cycles a pixel
and a depth of 8 gave 16.0.

Loop schedule
~~~~~~~~~~~~~

A pixel's new phase must be in its context before the context's next issue
read, 23 cycles after the first table lookup of the iteration (cycle 0). The
amplitude is written in the same cycle, so it meets the same bound.

=================  ===========================================================================
iteration cycle    work
=================  ===========================================================================
-1                 issue read of the context and its column's constants
0 to L-1           table read and sample select
1 to L+2           evaluator multiply (two stages) and accumulation
0 to 5             template-only terms, amplitude reciprocal, model sums W and gains K
L+3                residual correlations rho = evaluator sums - W
L+4                scale by the amplitude's size and saturate
L+5, L+6           the four products of the 2x2 solve (two shared multipliers)
L+7, L+8           phase numerator, shift and saturate, amplitude numerator
L+9                rounding, clamp and dark freeze of the phase step, amplitude shift
L+10               new phase and amplitude written back, or ``fin_load`` after iteration 4
L+11               ``fin_valid`` with the fourth phase and amplitude
=================  ===========================================================================

The template-only path has its last gain ready in cycle 7 for every E, before
it is needed at L+5. Every shared multiplier works on an even and odd cycle
pair and slots are at least 2 cycles long, so no two iterations meet on one.

==  ==  ========  ===========  =============  ===================  ======
E   L   contexts  last lookup  sums complete  phase written (end)  spare
==  ==  ========  ===========  =============  ===================  ======
1   8   3         7            10             18                   4
2   4   6         3            6              14                   8
4   2   12        1            4              12                   10
==  ==  ========  ===========  =============  ===================  ======

The deepest single stages are the evaluator's first multiply stage, the table
read at cycle 0 (a 64-to-1 select and the 8-to-1 sample select), the
amplitude normalizer (leading-zero count and shift), the (E+1)-operand 34-bit
sum at L+3 and the 44-bit shift at L+8. Any of them can take a second stage
from the spare cycles.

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
cycles, into the first-harmonic unit. The column constants are then formed
column by column by one serial shift-and-add unit with a 52-bit accumulator
and a restoring divider, one bit a cycle, because the commit has time to spare
and area does not. A column takes at most about 750 cycles, so the pass takes
at most about 6,100 cycles (5,670 for the test template). ``tpl_busy`` is high
from the cycle after ``tpl_commit`` until both parts are done.

Lane arithmetic
---------------

The reference model fixes every result bit for bit. The formulas below are the
model's. Every ``>>`` is an arithmetic shift (floor) unless rounding is named.

Formats and widths
~~~~~~~~~~~~~~~~~~

=====================================  ====================================  =====
quantity                               format                                bits
=====================================  ====================================  =====
sample x                               unsigned LSB                          12
template v, s                          signed, 1.0 = 2^14                    16
phase                                  unsigned, 65536 a turn                16
amplitude A                            unsigned Q12.4                        16
sample sum                             unsigned                              15
column sums Sv, Ss                     signed                                19
p, q, r                                signed, wrapped                       25
m11, m12, m22                          signed mantissas, shared exponent e   17
column exponent e                      unsigned, 0 for a degenerate column   5
evaluator sums Sxv, Sxs                signed, exact                         31
model sums W1, W2                      signed                                34
rho0, rho2 after scaling               signed, saturated                     25
H1, H2                                 signed                                26
J1, J2 and K1, K2                      signed                                18
amplitude reciprocal mA                unsigned, about 2^30 / mantissa       16
numerators Zp, Zd                      signed                                44
phase step                             signed, clamped to 2,048              13
=====================================  ====================================  =====

Column constants
~~~~~~~~~~~~~~~~

For column c (entries j = c + 8m, m = 0 to 7), with exact integer sums:

* Sv and Ss are the sums of v and s, and Svv, Svs and Sss the sums of their
  products.
* p = (8 Svv - Sv^2) >> 11, q = (8 Svs - Sv Ss) >> 11 and
  r = (8 Sss - Ss^2) >> 11, each wrapped to 25 bits.
* D = pr - q^2 exactly. With nD its bit length and nN the bit length of the
  largest magnitude of p, q and r, the exponent is e = nD - nN - 5.
* mD = floor(2^30 / Dn), where Dn is D shifted so that its top bit is bit 15.
  Then m11 = (r mD) >> (nN - 1), m12 = (q mD) >> (nN - 1) and
  m22 = (p mD) >> (nN - 1).
* A column with D of 0 or less, or e below 1, is degenerate. Its m terms and e
  are 0, so both steps are 0 and a pixel on it keeps its starting estimate.

One iteration
~~~~~~~~~~~~~

1. Sxv and Sxs are the exact sums of x v and x s over the column. Evaluator e
   in slot cycle t reads column entry m = e L + t and the sample
   k = (m - phase[15:13]) mod 8 that lands on it, so the sums do not depend on
   E.
2. H1 = p + ((f q) >> 10), H2 = q + ((f r) >> 10),
   J1 = m22 + ((f m12) >> 10) and J2 = m12 + ((f m11) >> 10).
3. A' = max(A, 32), nA is its bit length, sA = max(0, nA - 8) and
   half = (1 << sA) >> 1. mA is the reciprocal of A' left-justified to 16
   bits.
4. W1 = ((sum Sv) >> 3) + ((A H1) >> 10) - half, and W2 the same with Ss and
   H2.
5. K1 = (J1 mA) >> 15 and K2 = (J2 mA) >> 15.
6. rho0 = sat25((Sxv - W1) >> sA) and rho2 = sat25((Sxs - W2) >> sA). The
   shift keeps bright pixels within 25 bits, and half makes it round to
   nearest.
7. Zp = K1 rho2 - K2 rho0 and Zd = m11 rho0 - m12 rho2.
8. The phase step is Zp shifted right by e + nA - sA - 1, rounded half up and
   clamped to 2,048 phase units (two table entries). It is 0 while A is below
   32 (2 LSB), so a dark pixel keeps its phase. The new phase is taken modulo
   2^16.
9. The amplitude step is Zd shifted right by e + 10 - sA, rounded half up. The
   new amplitude is held within 0 to 0xFFFF.

The fixed point of the iteration is rho0 = rho2 = 0 whatever the precision of
the inverse and the reciprocals, so those set only the rate of convergence.
The step clamp of 2,048 was chosen from runs with 1,024 to 8,192: 1,024 fails
for start errors beyond 4,096 units, and 2,048 and above give the same result
for amplitudes of 20 LSB or more.

Reciprocals
~~~~~~~~~~~

The commit divides exactly. The amplitude's reciprocal sits in the loop and
comes from a 32-segment chord table instead. Its input y is normalized to
[2^15, 2^16), with segment i = y[14:10] and remainder d = y[9:0]. The table
holds base[i] = round(2^30 / (2^15 + 1024 i)) for i = 0 to 32 and
slope[i] = base[i] - base[i+1] (260 to 993). The result is
base[i] - ((slope[i] d) >> 10), at most about 2^-11 above the exact value,
three cycles later.

Starting estimate
~~~~~~~~~~~~~~~~~

At commit the harmonic unit forms the template's first harmonic
V1 = sum of v_j (cos_j - i sin_j) in 36-bit accumulators, shifts both parts
one bit a cycle until each fits 18 signed bits and one does not fit 17 (a
shift s of -17 to 18), and finds its argument and magnitude M (107,000 to
305,000) with the CORDIC. A restoring divider gives floor(2^30 / M) in 14
cycles. ``tpl_phase`` is the argument. ``tpl_gain`` holds a shift code in
[15:11] and a mantissa fraction in [10:0]. The mantissa is the top 12 bits of
the quotient with h = 0, 1 or 2 low bits dropped, and the code is s - h. A
code of 0 or less holds the gain at 0x0FFF. A template with V1 = 0 gives a
phase and gain of 0, so every starting amplitude is 0. The results appear
together 95 + abs(s) cycles after entry 0 (at most 113), or 68 cycles after
it when V1 = 0.

For each job the intake forms the eight-point first harmonic X1 of the
samples in 1/16 LSB:

* re = (256 (x0 - x4) + 181 (x1 - x3 - x5 + x7)) >>> 4
* im = (-256 (x2 - x6) - 181 (x1 + x3 - x5 - x7)) >>> 4

The CORDIC starts from angle {-tpl_phase, 2'b10}, so its output is
phase0 = atan2(X1) - ``tpl_phase`` modulo 2^16. The magnitude M after eleven
iterations gives amp0 = min(0xFFFF, (2 M m) >> c), with c = ``tpl_gain[15:11]``
and m = {c != 0, ``tpl_gain[10:0]``}. Each entry has its own CORDIC and the
gain multiplier is shared, so two jobs taken on consecutive cycles both finish
after 18 cycles.

The CORDIC is one vectoring module with 20-bit signed x and y, an 18-bit angle
(2^18 a turn) and one iteration a cycle. A vector with x below 0 is first
turned by half a turn (ones' complement of x and y, angle bit 17 inverted).
Iterations 0 to 13 use arithmetic shifts and the arctangent table
floor(atan(2^-n) 2^18 / (2 pi) + 0.5). The phase is angle bits [17:2],
rounded by the 2'b10 in the start angle. The magnitude is taken after eleven
iterations, and its gain of 1.64676 is never divided out because only the
ratio of two such magnitudes is used. An iteration with y >= 0 turns
clockwise and adds the arctangent. The commit's pass starts from angle
{0, 2'b10}.

The template's 7th and 9th harmonics alias onto the eight-point first
harmonic, so the start error depends on the template shape. Over 20,000
random pixels per template (amplitude 50 to 1,800 LSB) the model gives, in
phase units:

==========================  ===========  ==========  ==========
template                    noise (LSB)  phase rms   phase max
==========================  ===========  ==========  ==========
cosine                      2            34          659
triangle                    2            75          723
unipolar, 0.5 + 0.5 cos^3   2            96          1,484
square                      0            2,082       3,585
==========================  ===========  ==========  ==========

A square template starts up to about 20 degrees off, and the loop cannot
correct that on its flat parts. A column whose slopes are all 0, or whose e is
below 1, is degenerate, and a pixel on it keeps its start. Seven of the eight
columns of a square with sharp edges are such.

Finish
~~~~~~

* phase_out = (phase4 + offset + ((c8 cos8 + s8 sin8) >> 14)) mod 2^16,
  where cos8 and sin8 come from a 64-entry sine table at n = phase4[12:7].
  Entry n is floor(16384 sin(2 pi n / 64) + 0.5), and cosine(n) is
  sine((n + 16) mod 64). Only bits [29:14] of the sum are kept, because the
  phase wraps.
* amp_out = min(0xFFFF, (A4 gain) >> 14).

Fit error
~~~~~~~~~

We compare the lane with a floating-point Gauss-Newton fit on the same
piecewise-linear template, from the same start, run to convergence, over the
4,096 pixels of the test vectors. Phase errors are in phase units.

=================  =============================  ======  =========  =========
amplitude          variant                        pixels  phase rms  phase max
=================  =============================  ======  =========  =========
100 LSB or more    lane                           2,853   0.86       41.1
100 LSB or more    lane with exact reciprocal     2,853   0.38       2.5
20 to 100 LSB      lane                           1,090   1.02       25.7
20 to 100 LSB      floating point, 4 iterations   1,090   0.41       9.5
below 20 LSB       lane                           153     471        4,096
=================  =============================  ======  =========  =========

The amplitude error is at most 0.14 LSB from 20 LSB up. Two of the four
pixels off by more than 4 units sit where all eight samples cross a table
boundary at the same phase, so the piecewise-linear cost has a minimum on each
side, and the lane ends on the other one. The other two are noisy pixels that
four iterations do not settle, in floating point either.

Dispatcher
----------

Calibration words arrive one per pixel, ahead of their row, and are written
into the buffer being filled. Samples are joined with the calibration word
read from the other buffer. Each buffer is four SRAMs: the even and odd pixels
(bank = pixel bit 0, address = pixel bits 9:1, 320 of 512 words used) times
the low and high halves of the calibration word. Port 0 of a macro is only
written, by the calibration writer, and port 1 is only read, by the
dispatcher. Writer and reader never work on the same buffer, so the two ports
never meet on one address.

================  ===================================  ========================================
clk edge          sample path                          calibration read
================  ===================================  ========================================
A                 input register                       \-
I (A+1 or later)  issue, stage 0                       read address and enable registers
I+1               stage 1                              macro samples the address, data after the
                                                       falling edge
I+2               stage 2                              read data register beside the macro
I+3               job register above the lane, join    \-
================  ===================================  ========================================

The sample path has three registers against the three of the read, so the
join needs no alignment buffer. The dispatcher holds one job per lane, and
its slot loop is 5 cycles a lane.

A buffer is marked full at the edge that takes its row's last calibration
word and released at the edge that issues its row's last pixel. ``cal_ready``
is high while the buffer that the next word goes to is not full, and
``sample_ready`` while the buffer of the next sample's row is full. Both use
next-state values, so rows of two pixels or more pass with no gap at the row
boundary. A one-pixel row turns a buffer round in 3 cycles, so with two
buffers such rows pass at 1.5 cycles a pixel against 1.25 for longer rows. At
E = 2 both are hidden behind the lanes' 4 cycles a pixel.

Collector
---------

The collector takes one result a cycle from the lane whose turn it is, finds
its row and frame position, multiplies the phase by the frame's scale in two
16 x 8 partial products and packs the word. The word enters a four-entry
output queue whose first entry drives the result port. ``res_ready`` is
offered to a lane only while a queue credit is free, so the pipeline never
stalls and ``result_ready`` reaches only the queue and the credit counter
beside the south pins. The collector also keeps the counters behind
PIXEL_COUNT and FRAME_COUNT.

The distance is rounded to nearest, half up, as ECO 1 made it in release
1.5: the rounding half enters the second multiply stage as a second carry
into bit 8 of the sum (ECO 1, section The change in the RTL). From revision B
the change stands in ``rtl/`` itself.

Register interface and enable
-----------------------------

The register map, the refused transfers and the enable rules are given in the
interface, sections Register map, Refused transfers and Enable and disable.
The design choices behind them are:

* The ``clk`` side copies ROW_LENGTH, FRAME_LENGTH, SCALE0 and SCALE1 when a
  run starts, and only ``rst_n`` resets the copies. Nothing the ``pclk`` side
  does during a run reaches the data path.
* A run starts only with the engine drained and no template request waiting,
  and it clears the pixel count, both buffers' fill state and the collector's
  counts. A run therefore always starts at pixel 0 of a frame, which is why
  the host restarts both streams at a frame start.
* Template writes and the commit cross to ``clk`` by a four-phase handshake.
  Its command, address and data registers have no reset and change only while
  no request is outstanding. The ``clk`` side takes a request only when it is
  not running and holds no pixel, because only it knows this without delay.
* A register ``alive`` on ``clk``, 0 in reset, is synchronized into ``pclk``.
  While it reads 0, ENABLE is held clear and every access that needs the
  ``clk`` domain ends at once with PSLVERR. The status counters cross by a
  handshake that repeats continuously.

Resets
------

``rst_n`` resets the ``clk`` domain, lanes included, and ``presetn`` the
``pclk`` domain. Each is asserted asynchronously and released through
``itof_reset_sync``, so a domain leaves reset two edges of its own clock after
its port rises. Data paths, the template tables, the template holding
registers and the count snapshot have no reset, and the memories have none.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` alone clears everything in flight on ``clk``, the configuration
  copies and the counters, and leaves the template tables undefined. The
  ``pclk`` side sees the reset, clears ENABLE, sets CLK_RESET_SEEN and refuses
  the accesses that need ``clk``. The ``pclk`` registers keep their values.
* ``presetn`` alone returns every register to its reset value, which clears
  ENABLE. The ``clk`` side stops the intake and drains, and the pixels already
  taken leave with the scales of the run. The template tables are kept. A
  commit pass in flight finishes, and the ``clk`` side remembers that its
  request was withdrawn, so the old pass can never acknowledge a template
  write made after the reset.

The interface, section Resets, gives what every port does in each case.

Minimum length
~~~~~~~~~~~~~~

An asynchronous reset clears every pipeline at once, so the length is set by
what the other domain must do before this one leaves reset. A synchronized
level is seen at the second or third receiving edge.

``rst_n`` must last until the ``pclk`` side has reacted, because a template
request, a count acknowledge or ENABLE still high when the ``clk`` side leaves
reset would start a write or a run by itself:

=================================================================  ======  ======
step                                                               pclk    ns
=================================================================  ======  ======
phase of the assertion against ``pclk``                            1       20
CLK_IN_RESET seen                                                  3       60
request, ENABLE and count acknowledge cleared, PSLVERR answered    1       20
transfer complete                                                  1       20
need                                                               6       120
=================================================================  ======  ======

``presetn`` must last until the template acknowledge is low again, because the
``pclk`` side reads it from a synchronizer that starts at 0 after the reset:

=================================================================  ======  ======
step                                                               clk     ns
=================================================================  ======  ======
phase of the assertion against ``clk``                             1       10
request seen low (it falls with the reset)                         3       30
acknowledge low                                                    1       10
need                                                               5       50
=================================================================  ======  ======

The ``clk`` side sees ENABLE fall within the same 3 edges. A commit pass in
flight needs no time, as above. We fix both minimum lengths at 20 ``clk``
cycles and 8 ``pclk`` cycles, 200 ns at the nominal clocks, which covers the
longer need (120 ns) with 80 ns to spare. Both clocks must run during reset.
When the resets overlap, each need is met on its own and the order of release
is free.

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

The 60% is counted over the lane's outline, as this budget is, so the rows
inside the two-row margin start at about 61.5%. The planned sizes are
corrected to what synthesis gives at E = 2 (run records 01 and 02):

==========================  ==============  ===============================
level                       planned cells   measured
==========================  ==============  ===============================
``fit_lane``                22,000          33,080 cells, 380,588 um2 with
                                            scan flops, a 796.72 um square
``itof_top`` own logic      20,000          about 4,750 cells, 90,257 um2
                                            with scan flops
==========================  ==============  ===============================

The lane holds far more registers than the estimate allowed for (7,608, of
them 2,048 in the template table), and the top's logic is mostly registers
beside the SRAMs and pins, so its count lies well under the estimate. Four
lanes, eight SRAMs and the top logic make an outline of 3,340 x 2,090 um
(6.98 mm2, 1.60:1).

Bands, from south to north:

==============  ===========  ==========================================================================
band            height (um)  contents
==============  ===========  ==========================================================================
collector       70           result pins, collector, output queue
lanes           780 to 800   four lanes in R0, 25 um channels
dispatcher      176.36       job registers above each lane's job pins, join, row B read registers, clock trunk
SRAM row B      416.54       buffer 1, four macros in MX
read channel    94.06        row A read registers, row B write registers
SRAM row A      416.54       buffer 0, four macros in MX
input           about 106    input registers under the north pins, calibration writer
==============  ===========  ==========================================================================

The lanes stand on the 0.92 um met2 and met4 track pitch so that their pins
land on tracks. The SRAM rows start 340 um from the west edge, with 60 um
between macros, and end 3,252.4 um from it. The west corridor holds the
register interface, the ``pclk`` domain and the vertical routes.

With MX the read data and read clock face south, but ``addr1[2:6]`` and
``csb1`` lie on the east edge and ``addr1[7:8]`` at the north-east corner. Each
macro's read address and enable registers are therefore fenced into a 16 um
strip just east of it, and its 32 read data registers into a 16 um strip
under it. The rest of each gap between macros is kept free of cells for the
wires.

The ``clk`` reset synchronizer and its ``test_mode`` select are fenced into a
30 by 20 um box at the middle of the die, 6 um above the lane band, so that no
lane's ``rst_n`` lies more than about 1.3 mm of wire from it. Beside the reset
port on the west edge, ``u_lane3`` lay 2.6 mm away, and its buffer chain
missed the pin's 5.2 ns bound on one lane view (run record 18).

SRAM rows and the 6.9 um rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro whose top edge lies 0.8 um above a multiple of 6.9 um (the global
routing cell, 15 met2 tracks) routes cleanly on this kit, while offsets of 2.5
and 3.6 um overflowed. Row B's top edge is therefore placed at the first such
position at or above the lane band plus 176.36 um of dispatcher band. The read
channel of 94.06 um makes the row pitch 416.54 + 94.06 = 510.6 um = 74 x
6.9 um, so row A keeps the same offset. Rows are cut 4 um around every macro,
and pieces under 14 um are dropped because they would get no taps.

Pins
~~~~

=====  ==================================================  ====  ================
edge   ports                                               pins  mean pitch (um)
=====  ==================================================  ====  ================
north  sample and calibration streams                      164   20
south  result stream                                       34    97
west   clocks, resets, APB, scan                           127   16
=====  ==================================================  ====  ================

Stream pins are on met2 and west pins on met3. On the west edge ``clk`` sits
at the height of the dispatcher band, the reset and scan pins beside the lanes
and the APB pins along the SRAM rows. A lane has 225 pins on its north edge
(clock, reset, job, template and scan) and 44 on its south edge (result), a
pitch of about 3.5 um on 780 um.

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

Inside a lane the tree is designed from the floorplan. Each clock gate
stands at the centre of its own leaves, each leaf a buffer of up to 32
registers within 150 um, and drives at most two of them. A gate with more
leaves is copied for each further pair, and a copy shares the gate's enable
and test enable. Plain registers hang from leaves behind small stand-in
buffers at the gates' depth. The gates and stand-ins are quartered by count
into 64 taps of 10 or 11 loads, fed through 16 branch inverters, four centre
inverters and a root inverter beside the clock pin, so that every inverter
above the taps drives four loads. Leaves, gates and stand-ins are balanced by
their size and small delay cells, once on placement estimates and then in
three rounds on the routed database's own extraction. Release 1.2's tree,
with a gate copy beside every leaf under 130 feeds from the centre, is kept
as a build option.

The skew within ``clk`` is split between the levels like the insertion. We
give the lane 0.18 ns and the top the other 0.42 ns. A lane's leaves of 25
registers or more cannot close the last few hundredths of a nanosecond,
because a smaller size breaks the 0.2 ns clock slew and a delay cell adds
0.1 ns or more, and routing scatters each register by up to about 0.05 ns
against the placement estimate, so the lane's routed rounds aim at a window
of 0.12 ns. The top's taps are balanced once on placement estimates and
then three times more on the routed database's own extraction, since the
routed tree at maximum RC moved them by up to 0.55 ns. Those rounds set
each tap by the number and sizes of its delay cells, and may set a tap up to
0.15 ns early where that leaves fewer paths between taps under 0.06 ns of
hold at ff.

============================================  ============
skew within ``clk``                           budget (ns)
============================================  ============
inside a lane                                 0.18
top leaves, SRAMs and lane pins               0.42
total                                         0.6
============================================  ============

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

The lane has one constraint set for all four instances. Its port delays count
from the mean clock arrival at the lane's registers, which the balanced top
leaves share. We take a scan flop's clock-to-output as 0.64 ns, its setup as
0.3 ns and a buffered wire as about 1 ns per mm at the slow corner. The budget
is what the top may use, and the lane keeps the rest of 9.7 ns. The first
budgets were estimates from the floorplan. After the first flat timing across
both levels we set them once more from the flat arrivals in all four instances:

==================================  ===  =====  =====  ====================================================  ==========
port group                          dir  first  now    top path                                              lane keeps
==================================  ===  =====  =====  ====================================================  ==========
job and template buses              in   3.0    6.5    template bus from one register to all four lanes,     3.2
                                                       up to 5.8 ns to the far lane
``job_ready``, ``tpl_busy``         out  5.0    6.5    rotation select and state register up to 2.5 mm       3.2
                                                       away, up to 6.0 ns
result bus                          out  5.0    6.5    rotation select and credit count in the collector,    3.2
                                                       up to 5.4 ns
``res_ready``                       in   4.0    4.0    collector register to the far lane, up to 2.9 ns      5.7
``rst_n``                           in   4.0    5.5    reset tree from the west corridor, up to 5.3 ns       4.2
scan ports                          \-   70%    70%    40% outside the chip, up to 3.3 mm of wire            30%
==================================  ===  =====  =====  ====================================================  ==========

After the rebudget the lane's slow view needs, counted from its mean clock
arrival, about 2.9 ns of the 3.2 ns that it keeps on the job and template
inputs, 1.5 ns of 3.2 on ``job_ready`` and ``tpl_busy``, 1.2 ns of 3.2 on the
result bus, 4.2 ns of 5.7 on ``res_ready`` and 2.6 ns of 4.2 on ``rst_n``.
Minimum delays are 0 ns. The flat figures against these budgets are kept with
the flat timing record.

The top is built against the lane's views, which give the lane's own timing
and not its budgets, so the top could spend what the lane leaves unused. The
reset tree did so (up to 6.2 ns against 5.5), so the top's layout constraints
hold the lanes' ``rst_n`` pins to 5.2 ns from the launching register's clock.

Power
-----

The top uses met1 to met5, with its core grid on met4 (vertical) and met5
(horizontal), 1.6 um straps at about 27.2 um pitch, a pitch-to-width ratio of
17. Every met5 strap is fed at both ends. A lane uses met1 to met4, with met4
straps as its power pins, joined by the top from met5. The SRAMs' ``vccd1``
and ``vssd1`` rings on met4 are joined the same way.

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
no lockup latch is needed. The spare flops (section Spare cells) are in no
chain. The top has 20 chains. Chain 0 holds the ``pclk``
domain, chains 1 to 3 the top's ``clk`` domain, and chains 4 to 19 pass
through the lanes, four to a lane. The chains are stitched by location after a
first placement, and no chain ends on the first stage of a synchronizer.

``test_mode`` passes each reset port straight past its synchronizer, so that
the values shifted through the synchronizer flops never reset a domain. That
is its only role. The SRAMs are not in the chains, and ``itof_sram`` holds
both chip selects high while ``scan_en`` is high.

Spare cells
-----------

From revision B both levels carry spare cells, so that a later fix of a few
gates, with a flop if need be, can be made in metal alone while every cell
keeps its place. The groups of ``fit_lane`` serve all four lanes. The plan is
``flow/common/spare_plan.json``, which the layout flow and the spare check
both read.

Group
~~~~~

Every group is the same mix:

============  ===================================  =====  ==========  ==========
kind          cell                                 count  width (um)  area (um2)
============  ===================================  =====  ==========  ==========
inverter      ``sky130_fd_sc_hd__inv_2``           2      2.76        7.51
NAND          ``sky130_fd_sc_hd__nand2_2``         1      2.30        6.26
NOR           ``sky130_fd_sc_hd__nor2_2``          1      2.30        6.26
AND-OR        ``sky130_fd_sc_hd__a21oi_2``         1      3.22        8.76
OR-AND        ``sky130_fd_sc_hd__o21ai_2``         1      3.22        8.76
XOR           ``sky130_fd_sc_hd__xor2_2``          1      5.98        16.27
mux           ``sky130_fd_sc_hd__mux2_2``          1      4.14        11.26
buffer        ``sky130_fd_sc_hd__buf_8``           1      5.52        15.01
delay         ``sky130_fd_sc_hd__dlygate4sd3_1``   1      3.68        10.01
scan flop     ``sky130_fd_sc_hd__sdfrtp_1``        2      23.00       62.56
diode         ``sky130_fd_sc_hd__diode_2``         1      0.92        2.50
tie           ``sky130_fd_sc_hd__conb_1``          1      1.38        3.75
total                                              14     58.42       158.90
============  ===================================  =====  ==========  ==========

The gates are the x2 sizes, so that a spare can drive a few hundred um of
wire. The buffer drives an ECO net that has to cross a band, the delay cell
mends hold on a changed path, and the diode takes the antenna charge of a
long ECO net into a flop or mux input. The flops have an asynchronous reset,
which the design's own ``sdfrtp`` flops use and its ``sdfxtp`` flops lack. A
spare flop that replaces a flop without reset takes ``RESET_B`` from the tie
cell's ``HI`` pin.

Every input of a group, the flops' ``CLK``, ``D``, ``SCD``, ``SCE`` and
``RESET_B`` and the diode included, is tied to the ``LO`` pin of the group's
own tie cell by one net (``spare_gNN_lo``). Outputs are left open. No spare
switches, the flops are held in reset with ``Q`` low, and the four-state
reset check sees no unknown from them. The cells and the tie net are
dont_touch from insertion on, so no repair sizes, buffers or removes them.
The group's leakage at tt is 0.071 nW from the Liberty averages, 3.5 nW for a
lane and 2.8 nW for the top.

The spare flops are off the clock tree, with ``CLK`` tied low. As leaves they
would add two loads a group to trees that are balanced to a few tens of ps,
and clock them every cycle, while the lane's power is already over its target
(``signoff/pending``). Most clock leaves are behind a clock gate, 887 of 994
in a lane. An ECO that uses a flop connects ``CLK`` to an ungated leaf of its
domain within about 50 um (``clk`` in a lane, ``clk`` or ``pclk`` at the
top), or to the gated leaf whose enable the fix wants, and times the moved
leaf at ss and ff. It connects ``RESET_B`` to the domain's reset net or to
``HI``, and lists the flop as a clock-tree change of its ``[frozen]`` table.

The spare flops join no scan chain, because the chains are stitched before
the spares exist and a chained spare would have a loaded output. An ECO puts
a flop that it uses into a chain of its domain between two neighbours, with
``SCE`` on the ``scan_en`` tree and ``SCD`` on the previous flop's ``Q``, and
gives the scan shift simulation the new chain length. Otherwise it lists the
flop's loss of scan coverage.

Distance
~~~~~~~~

An ECO net runs from the changed logic to a spare and back, so a spare at a
distance d adds two legs of d on met2 to met4. One leg is driven by a cell of
the design, one by the spare. We take the slow corner:

* The wire carries 0.136, 0.215 and 0.148 fF/um on met2, met3 and met4, about
  0.166 fF/um on average. Its resistance adds under 20 ps at 500 um on met3
  and met4, so the load term rules.
* A one-stage x1 cell of the design (``nand2_1``, falling) takes 11.7 ps/fF.
  The slowest spare gate (``a21oi_2``, rising) takes 13.7 ps/fF, the spare
  buffer 1.7 ps/fF.
* The budget is the setup slack that 99% of a level's endpoints keep at ss in
  release 1.5's routed database: 0.51 ns for the lane's 24,150 endpoints and
  1.32 ns for the top's 9,995 (``sta`` on each level's final netlist and
  parasitics).

In a lane both legs are driven by single gates, at (11.7 + 13.7) x 0.166 =
4.2 ps per um of d, so a budget of 0.5 ns allows d = 119 um. The lane's
distance is 120 um. At the top the far leg is driven by the spare buffer
behind the fix's gate, which costs about 0.35 ns on its own and (11.7 + 1.7) x
0.166 = 2.2 ps per um, so 1.3 ns allows d = 430 um. The top's distance is
420 um.

These distances hold for a fix that takes a spare in place of a design gate,
so that the path keeps its number of stages. A fix that adds a stage spends
about 0.3 ns on the gate itself. In a lane that leaves about 50 um of wire,
which 39% of the cells have to a group. At the top, a near leg driven by an
x1 AND-OR or OR-AND gate also needs a buffer, so a long fix there takes the
buffers of two groups.

Placement
~~~~~~~~~

The groups are inserted in the place stage, after global placement and the
stage's own buffers and tie cells, and locked once the stage has legalized
them. The flow then writes ``spares.txt``, the record that the routed check
compares with the final DEF. A group stands in four rows, at most 17.5 um
wide.

* Lane: groups stand on a checkerboard lattice of 95 um pitch. Any point is at
  most one pitch from a lattice point in Manhattan distance, and a group's
  cells lie within about 15 um of its centre, so every cell has each kind
  within about 110 um, against the 120 um allowed. The lane's 795.8 um core
  takes 49 groups.
* Top: the logic lies in bands and channels round the SRAMs and lanes. A
  greedy cover picks points of a 50 um grid until every cell, and every free
  grid point, has a group within 355 um. A cell that a later repair places
  anywhere outside the macros is then within one pitch of a covered point,
  so within 355 + 50 + 15 = 420 um of each kind. Points inside an SRAM's or a
  lane's keep-out (4 um halo) or a fence are never used, and neither are
  points within 60 um of a channel's soft blockage, whose mouths the wires
  into the collector band must pass. Each gap of the lanes' row, the three
  channels and both ends, gets one group at its middle instead. The 17 um
  between two lanes' halos stretches such a group along its channel, up to
  about 135 um.

==========  =======  ======  ===========  ===============  ===============
level       groups   cells   area (um2)   share of cells   worst distance
==========  =======  ======  ===========  ===============  ===============
fit_lane    49       686     7,786        1.8% of 37,839   108 um (120)
itof_top    40       560     6,356        5.9% of 9,530    405 um (420)
==========  =======  ======  ===========  ===============  ===============

The lane lies within the 1 to 2% of cells asked for. The top does not: its
cells are spread over a 3.3 x 2.1 mm die round twelve macros, from the port
buffers on three edges to the repeaters in the channels, and repair adds
cells where none stood at placement. Covering the whole free area at 420 um
takes 40 groups. A cover of the placed cells alone took 33 groups, and left
two repair cells 440 and 460 um from the nearest group after routing (run
record 22). About half of the top's cells are repair, port and clock
buffers; a cover of the logic cells alone would need about 20 groups, but
would leave those buffers, which an ECO may have to tap, beyond the distance.

The routed check (``make spares-check``) holds each level's final DEF to the
record: every group whole and within its extent, every input on its own
group's tie net, the flops' ``RESET_B`` on ``LO``, no output loaded, nothing
sized, moved or removed, and every standard cell within the distance of each
kind.

An ECO on these groups clears dont_touch on the cells and nets that it
reconnects, moves the used inputs off the tie net and routes in metal. The
router strips and redraws the metal fill, so the ECO's ``[frozen]`` table
holds every routing layer and its vias, and the ECO uses no step that adds,
moves or sizes cells. The lane's outline and its 60% starting utilization do
not change, since the spares are placed after the utilization is set, as the
taps are.

Known limits
------------

* The streams carry no row or frame marker. After a disable or a reset of
  either domain the host must restart both streams at a frame start.
* After ``rst_n`` the template must be written and committed again. Results
  of a run enabled without a committed template are not defined.
* A pixel whose amplitude stays under 2 LSB keeps its starting phase, and
  below 20 LSB the phase is dominated by noise.
* A ``presetn`` that asserts within about 3 ``clk`` cycles before a run starts
  can let the ``clk`` side start the run from an enable that is 2 to 3 cycles
  old. The run stops again within 3 cycles and takes at most two calibration
  words, and a sample only when the row length is 1 or 2. The next start
  reloads everything, and the host restarts at a frame start anyway.
* The SRAMs have typical Liberty only, so every timing figure on a memory path
  is an estimate, and so is the 5 mW per SRAM in the IR analysis.
* E is fixed when the lane is built. The area budget and the loop schedule
  are drawn up for E = 2. At E = 4 the two staging entries, each busy for
  about 20 cycles, limit a lane to one job in about 10 cycles instead of 8, so
  E = 4 would need a third staging entry.

Mutants that no port shows
--------------------------

Seven mutants of the sign-off's draw survive the testbench, because no input
sequence at the ports makes them visible. Each stays listed as a survivor,
since the sign-off's own prover does not decide them: at the top it cannot
model the memory cells, and at the lane it stops at its limits on 95 and 107
and cuts the clock gate out for 14. Every one of them was also applied by
hand to a copy of the RTL, in all four lanes where it sits in a lane, and all
twelve testbench runs still pass on each copy. The reasons follow.

**Top 26**, commit pass, row compare at S_NORM (u_lane1.u_commit.row).

The mutant takes S_NORM out of the states in which the commit sequencer holds ``row``, so ``row`` is
cleared in every S_NORM cycle. ``row`` is already 0 there. It counts the eight entries of a column in
each of the passes OP_VV, OP_VS and OP_SS and wraps from 7 to 0 in the S_TAKE that ends each pass.
Only those three passes change it, and S_NORM is entered from the S_TAKE of OP_DET_SUB, after
OP_SS_SUB, OP_DET and OP_DET_SUB, none of which writes ``row``. S_STORE clears it again at the end of
the column. The mutant therefore writes 0 over 0, and the pass and every column constant are
unchanged.

**Top 96**, read address of calibration macro 7 (u_dispatch.u_store.g_macro[7].read_address).

The mutant loads the read address of macro 7 (buffer 1, odd pixels, high half) at every edge that
does not select the macro, and holds it at the edge that does. The macro samples ``addr1`` only at the
edge after a select, so only the address left by a select edge counts. A select edge issues an odd
pixel 2n+1 of buffer 1. ``deal_pixel`` changes only at an issue (by one, or to 0 after the last pixel
of a row) and at the start of a run (to 0), and a run never starts while a sample waits. The edge
before the select therefore saw ``deal_pixel`` at 2n (pixel 2n issued) or 2n+1 (no issue), and it did
not select macro 7, because the next pixel after an odd one is never odd. The mutant holds n, the
same address that the design loads. It changes ``addr1`` only while ``csb1`` is high, which the memory
ignores.

**Top 99 and lane 95**, finish calibration registers (u_finish.cosine_weight, u_finish.pixel).

Top 99 loads the cosine weight of the finish in every cycle, and lane 95 loads the pixel index in
every cycle without ``fin_load``, and holds it in the ``fin_load`` cycle. Both registers are read only in
the first finish step, two cycles after ``fin_load``. ``fin_load`` comes in the first cycle of a 4-cycle
slot, in which ``back_index`` names the retiring context for all four cycles. The next job is taken
into that context in the second cycle of the slot and is written at its end. In the cycle after
``fin_load``, ``finish_cal`` and ``finish_pixel`` therefore still give the retiring pixel's calibration
and index, so both mutants load the same values that the design loaded one cycle earlier, and those
values are the ones read in the first step. A later load comes after the read.

**Top 4**, intake stage_valid without reset (u_lane2.u_intake.stage_valid).

``stage_valid`` feeds only ``take``, which also needs ``back_active``. While ``rst_n`` is low the loop
counter is 0, at which ``back_active`` is low, so ``take`` is 0 from the assertion on. At the first
``clk`` edge of the reset the flop loads ``finished_next[read_pointer_next]``, and ``finished``,
``read_pointer``, the intake pipeline and ``job_ready`` are all in reset, so it loads 0. From then on it
follows the same values as the design. The interface, section Resets, requires both clocks to run
while a reset is asserted, and ``rst_n`` lasts at least 20 ``clk`` cycles, so that edge always comes.

**Lane 107**, divider step counter, bit 1 inverted (u_harmonic.divide_step).

The counter is read in two places: the increment and the compare with 13 that ends STATE_DIVIDE.
With bit 1 of its output inverted, the value read in each DIVIDE cycle runs 2, 1, 0, 3, 6, 5, 4, 7,
10, 9, 8, 11, 14, 13, so the state still ends after exactly 14 cycles. The quotient shifts in every
DIVIDE cycle whatever the counter holds, so the quotient, ``tpl_gain`` and the timing of
``harmonic_busy`` are unchanged. The counter is reloaded with 0 on every entry to the divide.

**Lane 14**, result entry 0 clocked on the falling edge (u_result.g_entry[0].u_gate).

With ``clk`` inverted at its gate, result entry 0 is written at the falling edge in the middle of the
cycle, half a cycle before the design writes it. It takes the same word, because the finish outputs
and the gate enable are held from a rising edge to the next, and every input of the lane settles
well before the falling edge. Between that falling edge and the next rising edge, no flop samples
the entry. The entry is read only into the output register, at a rising edge with ``from_store``
and ``read_pointer`` = 0. A write to entry 0 and that read in the same cycle need ``write_pointer`` =
``read_pointer`` with entries stored, so the store would have to hold all seven entries, with the
output register full as well. That is all eight reservations, so no result can be pushed. The
mutant therefore moves only the time at which the entry changes, which a simulation without
delays cannot observe at an output. Static timing would see it, because the entry's flops would be
timed from the falling edge.

RTL freeze
----------

The RTL is frozen at commit 578dd34, the last change to ``rtl/``. At that
point the testbench passes every run bit-exact with the model, both levels
reach the mutant and coverage bars, and the lane gives SIGNOFF PASS. A later
change to ``rtl/`` needs its reason from a report, a review finding or a
failing test, named in its commit message and its run record.

Changes after the freeze:

==========  ===========================  ==================================================
commit      file                         reason
==========  ===========================  ==================================================
f0eafca     ``rtl/itof_dispatch.v``      ``+test=restart`` failed: a sample taken as the
                                         run stopped let IDLE read 1 for one cycle (review
                                         case S4, run record 08)
2961441     ``rtl/itof_collect.v``       ECO 1 (run record 20), taken into the sources for
                                         revision B: the distance is rounded to nearest
                                         instead of truncated, on request
==========  ===========================  ==================================================

Commit 2961441 opens revision B (run record 22). Release 1.5 carried the
same change as a patch on release 1.4's routed top.
