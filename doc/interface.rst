Interface
=========

``itof_top`` fits phase and amplitude, with the offset removed by centring the
samples, and returns no offset. It fits the eight correlation samples of each
pixel and returns one 32-bit result word per pixel. Samples and calibration
words enter on two valid/ready streams on ``clk``, results leave on a third,
and the host configures the engine and loads the correlation template
over APB on ``pclk``. Inside, four ``fit_lane`` instances do the fitting. This
note gives what is seen at the ports and registers of both levels. How the
engine works inside is in the specification.

Clocks and transfers
--------------------

=========  ==========  ====================================================
clock      frequency   use
=========  ==========  ====================================================
``clk``    100 MHz     streams, dispatcher, lanes, collector
``pclk``   50 MHz      APB slave and registers, asynchronous to ``clk``
=========  ==========  ====================================================

Both clocks run at their nominal frequencies, with any phase between them, and
every figure in cycles holds there. Both clocks must run whenever either reset
is asserted. In scan shift both run at 20 MHz as separate scan clocks.

A stream word is transferred at a rising edge of ``clk`` at which valid and
ready are both high and the ``clk`` domain is out of reset. The rules are those
usual for valid/ready streams:

* The engine drives every ready and valid output from a register. A ready never
  depends on the valid of the same cycle.
* ``result_valid``, once high, stays high with ``result_data`` unchanged until
  the word is taken. The only exception is ``rst_n``, which clears
  ``result_valid`` at once and drops the word.
* An input source may raise valid at any time and may also drop it before a
  transfer. Only cycles with a transfer count.
* A ready may fall without a transfer (at a disable, a reset or a full buffer).

Latency from a sample to its result is not fixed. Results leave in the order in
which their samples were taken, one result per sample.

The neighbours launch and capture the streams through clock trees as deep as
the engine's own, at most 6.0 ns from the ``clk`` pin. Every stream delay
(5.0 ns on samples and ``result_ready``, 4.5 ns on calibration, 4.0 ns on
outputs) therefore counts from the clock's arrival at the engine's registers,
and not from the ``clk`` pin. The constraints take that arrival as the mean over
the built tree at each corner, about 5.0 ns at the slow corner. The same holds
for APB and ``pclk``.

Top-level ports
---------------

Edges refer to the outline: streams in on the north edge, results out on the
south edge, clocks, resets, APB and scan on the west edge.

=======================  ===  =====  ========  =====  ==========================================================
port                     dir  width  clock     edge   meaning
=======================  ===  =====  ========  =====  ==========================================================
``clk``                  in   1      \-        west   core clock
``rst_n``                in   1      async     west   ``clk`` domain reset, low active, see `Resets`_
``pclk``                 in   1      \-        west   APB clock
``presetn``              in   1      async     west   ``pclk`` domain reset, low active, see `Resets`_
``sample_valid``         in   1      clk       north  a pixel's samples are offered
``sample_data``          in   96     clk       north  eight 12-bit samples, see `Sample word`_
``sample_ready``         out  1      clk       north  the engine takes a sample word this cycle if offered
``cal_valid``            in   1      clk       north  a calibration word is offered
``cal_data``             in   64     clk       north  calibration word, see `Calibration word`_
``cal_ready``            out  1      clk       north  the engine takes a calibration word this cycle if offered
``result_valid``         out  1      clk       south  a result word is offered
``result_data``          out  32     clk       south  result word, see `Result word`_
``result_ready``         in   1      clk       south  the receiver takes the result word this cycle
``apb_psel``             in   1      pclk      west   APB select
``apb_penable``          in   1      pclk      west   APB access phase
``apb_pwrite``           in   1      pclk      west   1 for a write
``apb_paddr``            in   12     pclk      west   byte address, bits [1:0] ignored
``apb_pwdata``           in   32     pclk      west   write data
``apb_prdata``           out  32     pclk      west   read data, valid in the cycle that ``apb_pready`` is high
``apb_pready``           out  1      pclk      west   transfer complete
``apb_pslverr``          out  1      pclk      west   transfer refused, valid with ``apb_pready``
``scan_en``              in   1      static    west   scan shift enable, 0 in functional mode
``test_mode``            in   1      static    west   1 in scan shift, passes both reset ports past their synchronizers
``scan_in``              in   20     scan      west   scan chain inputs, see `Scan`_
``scan_out``             out  20     scan      west   scan chain outputs
=======================  ===  =====  ========  =====  ==========================================================

Streams
-------

Rows and frames
~~~~~~~~~~~~~~~

A row holds ``ROW_LENGTH`` pixels (1 to 640) and a frame holds
``FRAME_LENGTH`` rows (1 to 1023). The streams carry no row or frame marker.
The engine counts pixels from the start of a run, so the first calibration word
and the first sample word after ENABLE is set belong to pixel 0 of row 0 of
frame 0.

For each row the host sends ``ROW_LENGTH`` calibration words, pixel 0 first,
and ``ROW_LENGTH`` sample words in the same pixel order. The two streams are
independent, but the whole calibration row must have been taken before the
engine takes the first sample of that row:

* ``cal_ready`` is high while a calibration buffer is free. There are two
  buffers, so the calibration of row r+1 can be sent while the samples of row r
  are taken.
* ``sample_ready`` is low while the calibration of the current row is not
  complete, while ENABLE is clear and while the lanes are full.
* A buffer is freed when the last sample of its row has been taken.

Rows of two pixels or more pass with no idle cycle at the row boundary. A row
of one pixel can cost extra cycles, as given in the specification, section
Dispatcher.

Sample word
~~~~~~~~~~~

===================  ==================================================
bits                 content
===================  ==================================================
``[12k+11:12k]``     sample k (k = 0 to 7), 12-bit unsigned
===================  ==================================================

Sample k is taken as ``x_k = B + A * T(phase + k * 8192)``, where ``T`` is the
template and one turn is 65536 phase units.

Calibration word
~~~~~~~~~~~~~~~~

=========  =============================================================
bits       content
=========  =============================================================
[15:0]     phase offset, phase units, added modulo 2^16
[31:16]    gain, unsigned Q2.14 (16384 = 1.0)
[47:32]    cyclic-error cosine coefficient c8, signed, phase units
[63:48]    cyclic-error sine coefficient s8, signed, phase units
=========  =============================================================

Result word
~~~~~~~~~~~

=========  ==============================================================
bits       content
=========  ==============================================================
[31:16]    distance, ``(phase * scale + 0x8000) >> 16`` with both unsigned 16-bit
[15:4]     amplitude in integer sample LSBs (lane amplitude bits [15:4])
[3]        amplitude saturated (lane amplitude = 0xFFFF)
[2]        first pixel of a frame
[1]        first pixel of a row
[0]        frequency select of the frame: 0 uses SCALE0, 1 uses SCALE1
=========  ==============================================================

The distance is rounded to nearest, half up, from release 1.5 on (ECO 1).
Releases 1.0 to 1.4 truncate it, ``(phase * scale) >> 16``, so they read
half an LSB short on average. The largest distance is 0xFFFE.

``phase`` is the lane's corrected phase (``res_phase``). Frame 0 of a run
uses SCALE0, and the select toggles after every ``FRAME_LENGTH`` rows of
results. The phase and amplitude are fixed bit for bit by the reference model.

Register interface
------------------

Transfers
~~~~~~~~~

The slave follows APB with ``apb_pready`` and ``apb_pslverr``. It takes
``apb_psel`` high as the start of a transfer, so a transfer whose setup phase
falls while the ``pclk`` domain is in reset is held with ``apb_pready`` low and
served once the domain leaves reset.

* Register reads and writes complete with no wait state: ``apb_pready`` is
  high in the first access cycle.
* A TEMPLATE write crosses to ``clk`` by a four-phase handshake and
  completes, with ``apb_pready`` low meanwhile, after the handshake has
  returned to idle. With the engine idle and both clocks at their nominal
  frequency it takes at most 16 ``pclk`` cycles from its setup phase. If the
  engine still drains after a disable, the ``clk`` side holds the write until
  it has drained.
* A CTRL write with COMMIT = 1 completes with no wait state and starts the
  same handshake in the background. TPL_BUSY reads 1 from then until the
  commit pass has ended and the handshake has returned to idle, at most 6,200
  ``clk`` cycles after the write with the engine idle. A commit issued while
  the engine drains starts once it has drained.
* A refused transfer completes with ``apb_pslverr`` high and changes nothing,
  including the other fields of the same word. A refused read returns 0.
* Reserved bits read 0 and ignore writes. ``apb_prdata`` is undefined outside
  the completing cycle of a read.

Register map
~~~~~~~~~~~~

=============  ==============  ======  ======  =================================================================
address        name            access  reset   content
=============  ==============  ======  ======  =================================================================
0x000          CTRL            RW      0x0     enable and commit
0x004          STATUS          RO/W1C  0x10    engine state
0x008          ROW_LENGTH      RW      640     [9:0] pixels a row, 1 to 640
0x00C          FRAME_LENGTH    RW      480     [9:0] rows a frame, 1 to 1023
0x010          SCALE0          RW      0x0     [15:0] distance scale, frequency 0
0x014          SCALE1          RW      0x0     [15:0] distance scale, frequency 1
0x018          PIXEL_COUNT     RO      0x0     [31:0] results taken at the result port in this run, wraps
0x01C          FRAME_COUNT     RO      0x0     [15:0] frames whose last result has been taken in this run, wraps
0x400 - 0x4FC  TEMPLATE        WO      none    entry n at 0x400 + 4n, reads return 0
=============  ==============  ======  ======  =================================================================

Every other address is unmapped. The upper bits of ROW_LENGTH, FRAME_LENGTH,
SCALE0 and SCALE1 are reserved. Writes to PIXEL_COUNT and FRAME_COUNT complete
normally and change nothing.

CTRL

=====  ========  ======  ==================================================================
bit    field     access  meaning
=====  ========  ======  ==================================================================
0      ENABLE    RW      1 runs the engine, see `Enable and disable`_
1      COMMIT    W       writing 1 starts a template commit, reads 0
=====  ========  ======  ==================================================================

STATUS

=====  ==============  ======  ======  ===========================================================
bit    field           access  reset   meaning
=====  ==============  ======  ======  ===========================================================
0      ENABLED         RO      0       the ``clk`` side is running, synchronized back
1      IDLE            RO      0       the ``clk`` side is not running and holds no pixel
2      TPL_BUSY        RO      0       a template handshake or commit pass is in progress
3      TPL_VALID       RO      0       a commit has completed since the last template write or ``clk`` reset
4      CLK_IN_RESET    RO      1       the ``pclk`` side sees the ``clk`` domain in reset
8      CLK_RESET_SEEN  W1C     0       sticky, set when CLK_IN_RESET rises, writing 1 clears it
=====  ==============  ======  ======  ===========================================================

ENABLED, IDLE and CLK_IN_RESET are synchronized from ``clk`` and lag it by up
to three ``pclk`` cycles. CLK_IN_RESET resets to 1 and falls two to three
``pclk`` cycles after the ``pclk`` domain leaves reset if ``rst_n`` is high,
because until then the ``pclk`` side cannot know the state of the ``clk``
domain. Its fall is not a rising edge, so it never sets CLK_RESET_SEEN.

TPL_VALID is cleared when a template write is accepted, by CLK_IN_RESET and
by ``presetn``, and set when a commit pass ends. PIXEL_COUNT and FRAME_COUNT
are copies of ``clk``-side counters, taken by a handshake that repeats
continuously, so a read returns a value at most 16 ``pclk`` cycles old. After
IDLE has read 1, a read 16 ``pclk`` cycles later returns the final count of the
run.

Template word
~~~~~~~~~~~~~

The template has 64 entries. Entry j holds value ``v_j`` and slope ``s_j``,
both signed 16-bit with 1.0 = 2^14, and the template between entries is
``T(j + f/1024) = v_j + s_j * f / 1024`` for a fraction ``f`` of 0 to 1023.

=========  ===============================
bits       content
=========  ===============================
[31:16]    slope ``s_j``
[15:0]     value ``v_j``
=========  ===============================

The host normally writes ``s_j = v_(j+1) - v_j`` with the index taken modulo
64, but the slope is used as written. After all entries are written, a commit
prepares the column constants and the template first harmonic. The host must
see TPL_VALID = 1 before it sets ENABLE. The hardware does not check this, and
the results of a run started without a committed template are not defined.

Refused transfers
~~~~~~~~~~~~~~~~~

=================================================  ====================================================================  ==================================
condition                                          transfer                                                              outcome
=================================================  ====================================================================  ==================================
unmapped address                                   any read or write                                                     PSLVERR
value out of range                                 ROW_LENGTH [9:0] outside 1 to 640, FRAME_LENGTH [9:0] = 0             PSLVERR
ENABLE = 1 or TPL_BUSY = 1                         write to ROW_LENGTH, FRAME_LENGTH, SCALE0, SCALE1, TEMPLATE           PSLVERR
ENABLE = 1, TPL_BUSY = 1, or ENABLE written as 1   CTRL write with COMMIT = 1                                            PSLVERR
in the same word
CLK_IN_RESET = 1                                   TEMPLATE write, COMMIT, setting ENABLE, PIXEL_COUNT or FRAME_COUNT    PSLVERR at once
                                                   read
CLK_IN_RESET rises during a handshake              TEMPLATE write in progress                                            PSLVERR at once
=================================================  ====================================================================  ==================================

"Setting ENABLE" is a CTRL write of ENABLE = 1 while ENABLE reads 0. A CTRL
write of ENABLE = 1 while it is already 1 changes nothing and completes
normally. Setting ENABLE while TPL_BUSY = 1 is accepted, and the run starts
once the commit pass has ended. Clearing ENABLE is never refused. Writes to
STATUS and reads of TEMPLATE never need the ``clk`` domain and are never
refused.

Enable and disable
------------------

The engine runs while ENABLE is set. When the ``clk`` side sees ENABLE rise, it
waits until it holds no pixel and no template handshake or commit pass is in
progress, then starts a run:

* ROW_LENGTH, FRAME_LENGTH, SCALE0 and SCALE1 are copied to the ``clk`` side.
  The run uses only these copies, which only ``rst_n`` resets.
* The pixel, row and frame counts, both calibration buffers and PIXEL_COUNT
  and FRAME_COUNT are cleared.
* ``cal_ready`` rises no later than eight ``clk`` cycles after the ``pclk`` edge
  that completes the CTRL write, if the engine was idle.

Clearing ENABLE stops the intake. ``sample_ready`` and ``cal_ready`` are low
from the fourth ``clk`` edge after the ``pclk`` edge that completes the write.
Every word taken before that is processed: each sample taken gets its result,
with the scales of the run, and calibration words of an incomplete row are
dropped. The lanes and the collector drain, subject to ``result_ready``, and
IDLE then reads 1.

A disable or enable in mid-row is allowed. The engine does not resume the row:
the next run starts at pixel 0 of row 0 of frame 0, so the host must restart
both streams at a frame start after every disable and after a reset of either
domain. Setting ENABLE again while the engine still drains is allowed, and the
new run starts once it is drained.

Configuration registers can be written while ENABLE and TPL_BUSY are clear,
also while the engine drains. The new values take effect at the next run.

Resets
------

``rst_n`` resets the ``clk`` domain (top and lanes) and ``presetn`` the
``pclk`` domain. Each is asserted asynchronously and released through a
two-flop synchronizer, so a domain leaves reset at the second rising edge of
its clock after the port rises. In scan shift (``test_mode`` = 1) the ports
drive the domain resets directly.

========  ==================================================  ===========================
reset     minimum assertion                                   at nominal clocks
========  ==================================================  ===========================
rst_n     20 ``clk`` cycles and 8 ``pclk`` cycles             200 ns
presetn   8 ``pclk`` cycles and 20 ``clk`` cycles             200 ns
========  ==================================================  ===========================

The resets may overlap in any order. The specification, section Resets,
derives these lengths.

Ports during rst_n
~~~~~~~~~~~~~~~~~~

=====================================  ====================================================================
port                                   behaviour
=====================================  ====================================================================
``sample_ready``, ``cal_ready``        0 while ``rst_n`` is low, and after release until a run starts
``result_valid``                       0 while ``rst_n`` is low, a word on offer is dropped
``result_data``                        undefined while ``result_valid`` is 0
stream inputs and ``result_ready``     ignored
APB                                    served, with the refusals of `Refused transfers`_ once CLK_IN_RESET is 1
=====================================  ====================================================================

On the ``pclk`` side, CLK_IN_RESET reads 1 no later than three ``pclk``
cycles after ``rst_n`` falls. From then on ENABLE is held clear,
CLK_RESET_SEEN is set and TPL_VALID is cleared. A TEMPLATE write in progress
ends with PSLVERR at the next ``pclk`` edge, and a commit in progress is
abandoned, so TPL_BUSY reads 0 no later than five ``pclk`` cycles after
``rst_n`` falls. Every pixel held in the engine is lost, and the template
tables of the lanes are undefined until the host writes all 64 entries and
commits again. The ``pclk`` registers keep
their values.

CLK_IN_RESET reads 0 no later than five ``pclk`` cycles after ``rst_n`` rises.
Transfers that need the ``clk`` domain complete normally from then on. No
stream transfer takes place before the host sets ENABLE again.

Ports during presetn
~~~~~~~~~~~~~~~~~~~~

=====================================  ====================================================================
port                                   behaviour
=====================================  ====================================================================
``apb_pready``, ``apb_pslverr``        0 while the ``pclk`` domain is in reset
``apb_prdata``                         0 while the ``pclk`` domain is in reset
``sample_ready``, ``cal_ready``        low from the fourth ``clk`` edge after ``presetn`` falls, because
                                       ENABLE is cleared, and low until a new run starts
``result_valid``, ``result_data``      unaffected, every pixel already taken leaves with the scales of the run
=====================================  ====================================================================

Every ``pclk`` register returns to its reset value, so the host must write the
configuration again. The lanes keep their template, but TPL_VALID reads 0.
A template write in progress is abandoned, and its entry is either written with
that transfer's word or left unchanged. The first transfer can have its setup
phase in the first ``pclk`` cycle after ``presetn`` rises. A register access
completes as soon as the domain leaves reset. A transfer cut by ``presetn`` is
lost with the registers. If ``apb_psel`` is still high when the domain leaves
reset, it is served again as a new transfer. A transfer that needs the
``clk`` domain ends with PSLVERR until CLK_IN_RESET has fallen, two to three
``pclk`` cycles after the domain leaves reset.

Requests that meet
------------------

=================================================  ============================================================================
case                                               outcome
=================================================  ============================================================================
template write against a lane's table read         Cannot happen. The lanes read the table only for pixels in flight and
                                                   during a commit pass. A template write is refused while ENABLE is set or
                                                   a commit runs, and the ``clk`` side holds one that arrives while the
                                                   engine drains until it has drained. It starts no run while a template
                                                   request waits.
calibration write against calibration read         Cannot meet. The writer fills one buffer and the dispatcher reads the
                                                   other, and the two buffers are different memories. A buffer passes to
                                                   the reader when its row is complete and back when the row is dealt.
APB transfer into a domain in reset                ``presetn``: held with ``apb_pready`` low. ``rst_n``: ends with PSLVERR
                                                   once CLK_IN_RESET is 1, see `Refused transfers`_.
configuration write while enabled or committing    PSLVERR, no change. A write while draining is accepted for the next run.
enable or disable in mid-row                       See `Enable and disable`_. The host restarts at a frame start.
setting ENABLE while draining or committing        Accepted. The run starts once the engine has drained and the pass ended.
template write in progress at ``rst_n``            PSLVERR at the next ``pclk`` edge once CLK_IN_RESET is 1, table undefined.
template write in progress at ``presetn``          Abandoned, the entry holds either the written word or its old value.
COMMIT while a template write is pending           Cannot happen. A template write completes only after its handshake has
                                                   returned to idle, and APB carries one transfer at a time.
COMMIT or template write during a commit           PSLVERR, no change.
commit in progress at ``presetn``                  The pass finishes on the ``clk`` side. TPL_BUSY and TPL_VALID read 0 after
                                                   the reset, and a template write or COMMIT waits until the pass has ended.
=================================================  ============================================================================

Lane ports
----------

``fit_lane`` sits in the lane band. Its job and template ports face the
dispatcher on the north edge and its result ports face the collector on the
south edge.

=====================  ===  =====  ======  =====  ==================================================================
port                   dir  width  clock   edge   meaning
=====================  ===  =====  ======  =====  ==================================================================
``clk``                in   1      \-      north  core clock, pin at the centre of the edge
``rst_n``              in   1      async   north  reset, asserted asynchronously, released on a ``clk`` edge
``job_valid``          in   1      clk     north  a job is offered
``job_ready``          out  1      clk     north  the lane takes a job this cycle if offered
``job_samples``        in   96     clk     north  sample word, as ``sample_data``
``job_cal``            in   64     clk     north  calibration word, as ``cal_data``
``job_pixel``          in   10     clk     north  pixel index in the row
``tpl_write``          in   1      clk     north  one-cycle pulse, writes ``tpl_data`` to entry ``tpl_addr``
``tpl_commit``         in   1      clk     north  one-cycle pulse, starts the commit pass
``tpl_addr``           in   6      clk     north  template entry
``tpl_data``           in   32     clk     north  template word, as at TEMPLATE
``tpl_busy``           out  1      clk     north  1 from the cycle after ``tpl_commit`` until the pass is done
``res_valid``          out  1      clk     south  a result is offered
``res_ready``          in   1      clk     south  the collector takes the result this cycle
``res_phase``          out  16     clk     south  corrected phase, 65536 = one turn
``res_amplitude``      out  16     clk     south  amplitude, unsigned Q12.4, saturated
``res_pixel``          out  10     clk     south  pixel index of the result
``scan_en``            in   1      static  north  scan shift enable
``test_mode``          in   1      static  north  scan mode
``scan_in``            in   4      scan    north  four scan chain inputs
``scan_out``           out  4      scan    north  four scan chain outputs
=====================  ===  =====  ======  =====  ==================================================================

Every output is driven from a register. The job and result handshakes follow
the stream rules above. ``job_ready`` is high only while a staging entry is
free and a result slot can be reserved for the job, so the lane never stalls
its fit loop on ``res_ready``. Results leave in job order, and ``res_valid``
stays high with its data unchanged until ``res_ready``.

The top drives ``tpl_write`` and ``tpl_commit`` of all four lanes together,
and only while the lanes hold no job and no commit pass runs. A lane does not
check this, and its results are not defined if it is broken. ``job_valid``
must stay low while ``tpl_busy`` is high.

While ``rst_n`` is low, ``job_ready``, ``res_valid`` and ``tpl_busy`` are 0 and
every job in the lane is lost. The template table has no reset, but the
commit's starting-estimate terms do, so the lane needs ``tpl_commit`` after
``rst_n`` before its first job. The first job can be taken at the first
rising edge after ``rst_n`` rises at which ``job_ready`` is high. In the block ``rst_n`` is the synchronized ``clk``
domain reset, so the lane sees the length given in `Resets`_.

Scan
----

Scan ports are used in scan shift only and must be 0 in functional mode. Each
chain holds flops of one clock domain.

==========================  =================================================
chain (``scan_in[n]``)      contents
==========================  =================================================
0                           ``pclk`` domain
1 to 3                      top ``clk`` domain
4 + 4i to 7 + 4i            lane i chains 0 to 3 (``u_lane0`` to ``u_lane3``)
==========================  =================================================

``scan_out[n]`` ends chain n. In the RTL the chains are not yet stitched, so
``scan_out`` of the top chains and of every lane reads 0 until scan insertion.
While ``scan_en`` is high the calibration memories are deselected.
