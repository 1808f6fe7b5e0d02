Design review
=============

The first plan of the engine was worked through before any design work, with
concrete cases for area and pin counts, timing budgets, clocks, power and the
design's own hazards. Each finding below has its failing case, the fix that
the specification now carries, and the testbench run or flow result that
covers it. Testbench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A lane with eight multipliers a sample in each evaluator (30 a lane)
       needs about 347,000 um2 of cells before pipeline registers, intake and
       finish, and 440,000 to 500,000 um2 in practice. At 60% utilization that
       is a lane of 866 um, and four lanes in a row need 3,540 um, wider than
       the largest 1.6:1 outline within 7 mm2 (3,347 um).
     - The eight lookups of an iteration share one table column and one
       fraction. Each sample forms only x.v and x.s, template-only column sums
       are computed at commit, and the Gram matrix, its determinant and the
       reciprocals follow from the phase alone. The outline range is 3,300 x
       2,060 to 3,340 x 2,090 um and a lane's cell area is held under
       384,000 um2.
     - Run records 01 and 02 of the lane (cells and area against
       22,000 cells and 384,000 um2). Every testbench run compares results bit
       for bit with the reference model, and ``model/fit_error.py`` shows
       convergence in four iterations.
   * - R2
     - moderate
     - With six contexts the entry slots free up unevenly (entries four slots
       apart land on residues 0, 4, 2, 0). With a single staging entry the
       starting estimate must finish in about 11 cycles, or the engine drops
       to one pixel in 4.5 to 5.6 cycles, possibly under the 18.4 Mpixel/s
       that VGA at 30 frames with two frequencies needs.
     - Two staging entries in the intake. The dispatcher deals in rotation
       and waits on ``job_ready``.
     - ``+test=workload`` reports cycles per pixel (at most 4.0). The intake
       latency is fixed at its maximum of 18 cycles, so the workload run is
       also the maximum-latency case.
   * - R3
     - moderate
     - Pixel P's fourth amplitude and offset, and the calibration and index
       read by the finish after cycle 95, come from or land on pixel Q, which
       entered the same context at cycle 96. Every pixel after a lane's first
       six gets its neighbour's values.
     - The fourth update writes nothing back. Phase and amplitude go straight
       to the finish, and calibration and index are copied to the finish one
       cycle earlier, in the cycle that the context passes to the intake.
     - ``+test=workload`` (2,560 distinct pixels, every context reused many
       times) and ``+test=backpressure``, both bit for bit.
   * - R4
     - serious
     - ``presetn`` alone in mid-row returns enable, row length, frame length
       and scales to reset values at once. The ``clk`` side samples changing
       bits (640 read as 512 or 128), about 28 pixels in flight leave with the
       reset scale, and a template write in flight writes the reset address
       and data into four running lanes.
     - ``clk``-side copies of the configuration, loaded when a run starts and
       reset only by ``rst_n``. Template address and data have no reset and
       change only with no request outstanding. Configuration and template
       writes while enabled end with PSLVERR.
     - ``+test=preset``, ``+test=reset_sweep`` (``presetn`` in each cycle of a
       template transfer) and ``+test=disable`` (writes while enabled).
   * - R5
     - serious
     - Disable at pixel 300 of a 640-pixel row, set a row length of 320 and
       enable again. The dispatcher ends the old row after 20 new samples and
       stays 20 pixels off its calibration, the writer's count of 500 stalls
       ``sample_ready`` for 844 words, and part of every later frame gets the
       wrong scale.
     - A run start clears the pixel count, both buffers' fill state and the
       collector's row and frame counts. The engine reports IDLE after
       draining, and the host restarts both streams at a frame start after
       any disable or single-domain reset.
     - ``+test=disable``.
   * - R6
     - moderate
     - ``rst_n`` alone leaves ENABLE set, so the engine restarts by itself,
       misaligned and unreported. A template write during ``rst_n`` raises a
       request that nothing acknowledges, so APB either stalls through the
       reset or accepts a transfer into a domain in reset.
     - The ``clk`` domain's reset is synchronized into ``pclk``. It clears
       ENABLE, sets CLK_RESET_SEEN, and ends every access that needs the
       ``clk`` domain with PSLVERR.
     - ``+test=clkreset`` and ``+test=reset_sweep``.
   * - R7
     - moderate
     - In scan shift the reset synchronizers are scan flops. The first 0
       shifted into a second stage resets every ``clk`` flop, lanes included,
       and wipes the chains in mid-shift.
     - ``test_mode`` passes each reset port straight past its synchronizer,
       and has no other role.
     - Scan shift simulation through every chain (``make scan-shift``), with
       a reset pulse during shift, and its damaged run with ``test_mode``
       low, which fails (``make scan-shift-bad``).
   * - R8
     - moderate
     - At E = 1 the last lookup is at cycle 8 and the first solve ended at
       cycle 27, past the 24-cycle bound. E = 1 also gives 12.5 Mpixel/s,
       under the 18.4 Mpixel/s needed, yet it was the fallback for an
       oversized lane.
     - E is 2, or 4 if synthesis calls for it, and the RTL rejects values
       other than 1, 2 and 4. The column-sum formulation writes the phase
       back at the end of cycle 14 at E = 2 (18 at E = 1), inside the bound.
     - Run record 01 (E and the reason).
       ``+test=workload`` cycles per pixel.
   * - R9
     - minor
     - A row of one pixel. The buffer release travels through ``cal_ready``,
       the calibration input register, the writer and back through
       ``sample_ready`` before the next row is dealt, losing at least one
       cycle per two such rows.
     - The no-bubble claim is limited to rows of two pixels or more, and the
       specification states the cost of a one-pixel row.
     - ``+test=rows`` (rows of 1 and 2 pixels, cycles per pixel for rows of
       one).
   * - R10
     - minor
     - Row B's top edge at 1,446.54 um is 4.44 um above a multiple of 6.9 um,
       row A's 0.84 um. A row pitch of 507 um is not a multiple of 6.9 um, and
       memory tops 2.5 and 3.6 um off the grid overflowed in routing on this
       kit.
     - Read channel of 94.06 um and dispatcher band of 176.36 um, so the row
       pitch is 510.6 um (74 x 6.9 um).
     - ``scripts/check_floorplan.py`` in CI, which holds both rows' top edges
       to the rule.
   * - R11
     - minor
     - With MX only ``dout1``, ``clk1`` and ``addr1[0:1]`` face south.
       ``addr1[2:6]`` and ``csb1`` are on the east edge and ``addr1[7:8]`` on
       the north edge, so a read address register in the dispatcher band is
       400 to 1,000 um from its pins.
     - Each macro's read address register is placed in the gap east of it.
     - Run records 04 and 06 (top placed and routed timing, SRAM address
       paths within the slack figures).
   * - R12
     - minor
     - At the slow corner a stage leaves about 8.2 ns for logic after
       uncertainty, clock-to-output, setup and 5% derate, which is six levels
       of 1.2 ns, not seven. The table read and the normalizer are single-stage
       rows of about 6 ns.
     - The loop schedule is derived at six levels and keeps seven spare
       cycles. The table read and the normalizer are the first rows to split.
     - Run records 03 and 04 (placed timing at the slow corner; the two
       26-level paths found at routing were split).

The review also worked through the following and found them sound: the outline
(6.80 mm2, 1.602:1) and the pin counts on every edge, the double buffer (640
words of 64 bits in four macros of 320 words, ports never meeting on one
macro), MX orientation (``dout1`` south, ``din0`` north), the half-cycle memory
read with about 3.7 ns before wire, the port budgets (4.7 ns in, 5.7 ns out,
10.7 ns on APB), clock insertion of about 5 ns against the 6.0 ns cap, the IR
split given straps with a pitch-to-width ratio of at most about 77, the fixed
rotation (order kept, no deadlock with result slots reserved) and the
four-phase template handshake across either reset.

Second reading
--------------

A second reading of the plan against the requirements found five more cases.
Each held for the plan as written. The table gives the case, what the design
does about it and the run that shows it. The lane probes named below are bench
checks inside the lanes, built only with ``LANE_PROBES`` (``make lane-probes``),
since sign-off's bench may not look inside the design.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - design
     - covered by
   * - S1
     - serious
     - The plan copies calibration and index into a two-entry finish buffer
       when the fourth iteration issues. Jobs that enter an idle lane close
       together (entries at cycles 0, 4 and 16) issue their fourth iterations
       12 cycles apart or less, and the third copy lands while the finish
       still needs the first, so a pixel leaves with another's index and
       calibration. Only steady full-rate traffic keeps the copies apart.
     - The copy is taken in the fourth write-back cycle, one cycle before the
       fourth phase and amplitude reach the finish, which reads it for two
       cycles. Write-backs follow the fixed slot rotation, so two copies are
       at least 8/E cycles apart (4 at E = 2, 2 at E = 4), whatever the
       traffic.
     - ``+test=burst`` (bursts after pauses of 0 to 200 cycles, entries at
       all 24 loop cycles, bit for bit). The lane probes saw copies 4 cycles
       apart at least, and fired on a lane whose finish reads three cycles
       late (``make lane-probes-bad``).
   * - S2
     - serious
     - With results waiting behind a low ``result_ready``, clearing and
       setting ENABLE, or a ``presetn`` pulse, loads new scales and clears the
       collector's counts under the old results, which then leave with the
       new scale and as the new frame's first pixels. A template write after
       the disable changes the table under pixels still in their fit.
     - A run starts only when the engine holds no pixel, the collector and
       result register included, and no template request waits. A template
       write or COMMIT while the engine drains is held on the ``clk`` side
       until it has drained.
     - ``+test=drain`` (about 26 results waiting at each of a disable and
       enable, a ``presetn`` pulse and a template write with COMMIT, all bit
       for bit with the old and then the new settings).
   * - S3
     - serious
     - Stream delays stated against the ``clk`` pin, with no latency for the
       neighbours' trees, let hold repair pad every input by the block's
       insertion and let setup pass at 10.0 ns where the real arrival is
       15.0 ns. Outputs are squeezed by the same reference.
     - Every stream and APB delay counts from the mean clock arrival at the
       block's registers at each corner, which the constraints take from the
       built tree. The interface document states it.
     - ``make flat-timing`` checks the reference of every stream port against
       the flops' arrivals; ``make flat-timing-bad`` shows the check failing
       on constraints that count from the pin.
   * - S4
     - moderate
     - A calibration word or sample held in an input stage across a disable
       survives the restart and is written as pixel 0's, shifting every later
       pixel by one. IDLE covers only the lanes and the collector, so the
       host sees the engine stopped with the word still held.
     - The calibration input register takes a word only when its buffer has
       room, and a run start clears the fill state, so no word is held across
       a restart. A sample taken in the cycle that the run stops now counts as
       pending in that cycle. Before this change, IDLE read 1 for one cycle
       with that sample in the input register.
     - ``+test=restart`` (stops at offsets -4 to +9 cycles from the last
       calibration word of a row, with a sample waiting or a word held, bit
       for bit after each restart). It failed on the design before the
       dispatcher change.
   * - S5
     - moderate
     - The plan's lane has no commit input and no busy output. A lane that
       recomputes its column constants on the write of entry 63 keeps stale
       constants when the host rewrites entry 10 alone and commits, while the
       status reports the commit done.
     - The lane has ``tpl_commit`` and ``tpl_busy``. TPL_BUSY reads 1 until
       the pass has ended in all four lanes, and a run enabled during the
       pass starts after it.
     - ``+test=commit_one`` (entry 10 and then entry 63 rewritten alone and
       committed, each bit for bit against the model's table; 36 of the 48
       pixels a step fail with stale column constants).

Closure reading
---------------

A reading of both signed-off levels, as a chip team would make it before
accepting the block, found five more cases in how they were signed off. The
table gives the case, what was changed and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - design
     - covered by
   * - C1
     - serious
     - The lane's views, the routed reports and flat timing read one nominal
       extraction at every corner, while sign-off extracts maximum RC at ss
       and minimum RC at ff, about 11% apart. The top's +0.009 ns of setup and
       the flat +0.024 ns lay inside that difference. At the corners' own
       extraction flat skew at ss read 0.675 ns, over the 0.6 ns limit, and
       ten pins broke their slew or load limit.
     - Each level's routed DEF is extracted once a corner with the kit's rule
       set for it, and the views, flat timing, the budget table and the
       hand-off SPEF read it. Slew and load are repaired after hold and
       antenna repair, and again on the extraction after the eco stages.
     - Run record 09, both whole sign-off runs and flat timing at ss, tt and
       ff; ``check_routed.py`` reads the electrical report.
   * - C2
     - moderate
     - The lane's stock tree spans 2.35 to 2.62 ns in its slow view, against
       its 2.0 ns share of the insertion cap, and its 0.27 ns spread uses
       half of the 0.6 ns skew within ``clk``.
     - A tree designed from the lane's floorplan, with the clock gates copied
       beside their leaves: 1.606 to 1.776 ns. The spread of 0.170 ns misses
       its 0.15 ns target, and the specification gives the lane 0.18 ns.
     - Run record 09 (three designs), listed in ``signoff/pending``.
   * - C3
     - moderate
     - The top's setup margin at sign-off was 9 ps and flat hold at ff 38 ps,
       with no record of the paths behind them. The top's taps, balanced on
       placement estimates, spread over 0.58 ns once routed.
     - Two clock ecos balance the taps on the routed extraction, and a hold
       eco repairs hold after them. Top setup +0.389 ns, flat hold +0.110 ns.
     - Run record 09, worst paths of each level and flat.
   * - C4
     - moderate
     - Four mutants survived at the top and five at the lane.
     - ``+test=harmonic`` kills three. The other seven change no output, and
       the specification gives each reason.
     - Sign-off mutants at both levels, run record 09.
   * - C5
     - minor
     - The README gave the static drop as "within", with no figure, and did
       not mark the figures that rest on the SRAMs' estimate.
     - Each rail's drop at each level and their sum against 3%, marked as
       estimates.
     - Run record 09, README.

Lane tree review
----------------

The plan to gate the lane's clock at the root of each group (run record 11)
was read once before it was built, against the requirements and the lane's
own reports. The table gives each case, what the design did about it and the
run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - design
     - covered by
   * - T1
     - serious
     - The plan's estimate left out the plain registers' branch: 107 leaves
       and stand-ins at 5.05 mW and 6.22 mW in the plain registers' own clock
       pins. With the tree it proposed, the lane came to about 23.8 mW.
     - The plain branch was sized for power (clkbuf_1 stand-ins, clkbuf_8
       leaves) and leaves were balanced before gates. The lane reached 23.9
       to 24.5 mW. The 23.0 mW target stays open in ``signoff/pending``.
     - Run record 11, design 3, sign-off power by instance.
   * - T2
     - serious
     - A gate drives about 35 fF within the 0.2 ns clock slew, and 113 of the
       240 groups load it more. A buffer after the gate, or two levels of
       them, puts those groups 0.3 to 0.7 ns behind the small ones, past the
       2.0 ns share.
     - Designs 1 and 2 showed it (1.50 to 2.57 ns and 1.51 to 2.51 ns before
       balancing). Design 3 copies the gate past two leaves within 150 um.
     - Run record 11, designs 1 to 3.
   * - T3
     - serious
     - Taps at the square centres carry 0 to 34 gates, from 96 to 325 fF, so
       the gates' arrivals spread by 0.24 ns before balancing.
     - Each square's loads are split between taps of at most 20 loads (47
       taps), at most 0.17 ns of slew.
     - Run record 11, design 3.
   * - T4
     - serious
     - Gates fed from the lane's ports (``tpl_addr`` into the 64 table gates)
       would lose 0.1 to 0.4 ns of setup if their clock came earlier.
     - Design 3 kept the gates at the taps' depth. Its setup at ss was
       +0.195 to +0.33 ns at the tree stage.
     - Run record 11. Not run through sign-off, since design 3 was not
       released. Run record 15 ran its routed and balanced form through the
       lane's sign-off: setup +0.202 ns at ss.
   * - T5
     - serious
     - A new lane changes its views, so the top, flat timing at three
       corners and the budget table must be redone, at both levels.
     - Release 1.1 keeps the lane of release 1.0, so the top and flat timing
       stand. The release run redid all of them. The fourth lane tree was
       taken through the top and flat timing; the top then needed 311 hold
       cells against 150, so it was not released.
     - Run records 12 and 15.
   * - T6
     - moderate
     - Paths of different kinds (gates with and without copies, light and
       heavy taps, delay cells) track apart from ss to ff.
     - Design 3 was not released. Its fast view spread its registers over
       0.07 to 0.12 ns, against 0.065 ns for the tree of release 1.0.
     - Run record 11.
   * - T7
     - moderate
     - Gates of overlapping groups pile up at one centroid.
     - Gates and copies stand at the centre of their own leaves, which moved
       them apart.
     - Run record 11, design 3.
   * - T8
     - moderate
     - The form ladder steps by about 0.18 ns, so the spread stays near
       0.17 ns or worse.
     - Finer delay cells and a measured choice among all forms were tried.
       Small buffers at light loads are faster than large ones, and small
       leaves move by 0.1 ns from the estimate to the extraction, so the best
       spread was 0.198 ns. Measured again on the routed extraction in three
       clock eco rounds, one leaf a gate at a time, the same tree spread its
       registers 0.131 ns in the slow view (not released). Written again on
       main, with taps quartered by count and leaves sized with their gate,
       it spreads them 0.144 ns (the gated lane option, not released).
     - Run records 11, 15 and 16, listed in ``signoff/pending``.
   * - T9
     - minor
     - Once the copies go, the equivalence job should compare from the first
       edge.
     - Design 3 keeps copies, so the job keeps its two settle ticks.
     - Run record 11.

Top tree review
---------------

The plan to make the top's hold repair independent of where its taps fall
(run record 16) was read once before it was built, against the requirements,
the plan of the design and release 1.2's routed build. It proposed one tap
for the dispatcher's whole data-flow chain, finer tap steps in the clock ecos
and a hold offset for taps that capture from other taps. The table gives each
case, what the design did about it and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - design
     - covered by
   * - C1
     - serious
     - One tap for the chain's eight gates spreads its registers over about
       1.2 ns at ss. The stage copies' 96 registers each spread over 2.2 mm
       and sit 0.6 to 1.0 ns deeper below their gates than the job
       registers, and the gates span 1.2 by 1.0 mm, so the skew within
       ``clk`` would pass its 0.6 ns.
     - Not built. Every gate keeps a tap and a delay chain of its own, and
       the hold between taps is met by the offsets of C3.
     - Run record 16, flat skew within ``clk``.
   * - C2
     - serious
     - Most of the excess hold cells come at global route, before the
       stages that the plan changed: 2 + 211 of 311 on the balanced lane of
       run record 15, on a tree balanced only on placement estimates.
     - Hold is no longer repaired at global route. It is repaired once, by
       the hold eco, on the extraction of the tree as the clock ecos leave
       it.
     - Run record 16, hold cells by stage.
   * - C3
     - serious
     - A hold offset read at ss and capped at 0.08 ns buys only about
       0.03 ns at ff, and a per-tap rule can fight between rounds: a bus of
       direct copies meets hold on every bit or on none, so moving one tap
       moves the miss to the next stage.
     - The offsets are set at the fast corner, through the fast corner's
       share of a delay cell's delay (0.32). Each round chooses all taps'
       offsets together, from 0 to 0.15 ns early at ss in 0.01 ns steps,
       to leave the fewest paths between taps under 0.06 ns, counting both
       the ends that a tap captures and those that it launches.
     - Run record 16, the rounds' expected and found counts.
   * - C4
     - moderate
     - At a tap's light load its own sizes step by 10 to 26 ps and the next
       form by 0.13 ns, and a smaller tap at a heavy band tap breaks the
       slew. The ±0.03 ns aim is below a round's own prediction error of
       about 0.1 ns.
     - Taps keep their size. The sizes of the delay cells in each tap's
       chain (clkbuf_1 to clkbuf_8) set the last 0.02 to 0.06 ns, tried and
       read at the tap's input on the extraction. A third round follows
       the second, since each round's cells load the shared feeds.
     - Run record 16, landing error against the aims.
   * - C5
     - moderate
     - A setup bound on the top's own view can break flat setup, which
       reads 0.14 to 0.16 ns less, and an offset on the port reference
       register's tap moves every port's budget.
     - A tap's offset stays 0.25 ns under the setup slack of its own ends.
       The lanes' taps keep the target. The reference register moves with
       the mean arrival and is read again by every stage.
     - Run record 16, flat setup at ss and stream port references.
   * - C6
     - moderate
     - Scan hops run between the chain's gates, so they would capture late
       by the spread of C1.
     - Scan hops are hold paths like any other, in shift and in the layout
       runs, and the offsets count them.
     - Run record 16, flat timing in shift mode, ``make scan-shift``.
   * - C7
     - moderate
     - The plan leaves open which ``u_store`` gates move, and the SRAM write
       data paths stay tap to tap.
     - No gate moves. The ``u_store`` write and capture gates keep their
       taps, which the offsets may move like any other.
     - Run record 16.
   * - C8
     - minor
     - The centre of the chain's gates lies on an SRAM.
     - No chain tap is built.
     - Not applicable.
   * - C9
     - minor
     - The ecos need the fast extraction of every checkpoint they read, the
       delay cells' names must stay findable, and a tap's delay cells are
       do-not-touch.
     - Each clock eco reads its checkpoint's ss and ff extraction. Delay
       cells keep the ``clk_delay`` and ``clk_eco_delay`` prefixes, and a
       cell is released from do-not-touch only while its size is tried.
     - The Makefile, run record 16.
   * - C10
     - minor
     - The plan counted the register block's ``pclk`` gates among the taps.
     - ``pclk`` and its tree are unchanged.
     - Run record 16.

ECO 1 review
------------

The plan of ECO 1 (rounding the distance, in ECO 1) was worked through
before it was built, with the requirements, the specification and the plan
alone. Each case below held for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The release's bench already has twelve runs, the most that sign-off
       takes. ``+test=rounding`` as a thirteenth run fails the bench check,
       and left out it never runs on the netlists.
     - The test joins the last run, ``+test=drain,restart,rounding``.
     - ECO sign-off bench and gatesim (record 20), ``make eco1-bench``
   * - E2
     - moderate
     - The interface gave the distance as ``(phase * scale) >> 16``. For phase
       1 and scale 0x8000 it gives 0 and the ECO gives 1, so a bench written
       from the interface fails the ECO.
     - The interface's result word gives the rounded form and the release
       from which it holds.
     - Interface, section on the result word
   * - E3
     - moderate
     - Fillers are named by row and site, and the stage refills the layout.
       If the frozen check counted them, every filler under a new cell would
       be a removed start cell and about 200 new fillers would pass the 250
       cells added.
     - Tried on the first build: the frozen check does not count fillers
       (76 added, 48 removed, none moved).
     - ECO sign-off frozen and goals (record 20)
   * - E4
     - moderate
     - Antenna repair and legalization after the placement could move a
       neighbour of a new cell, which breaks "no start cell moved".
     - Every repair of the stage runs inside the routed repair, which locks
       each unchanged cell while it legalizes. No antenna repair was needed.
     - Frozen placement, 0 cells moved (record 20)
   * - E5
     - moderate
     - A new cell whose pins all meet other new cells has no placed pin to
       take its place from (10 of the old cone's 48 cells).
     - New cells are placed in rounds, each from the pins placed before it,
       and the stage fails on any cell left unplaced.
     - Stage log (record 20)
   * - E6
     - moderate
     - Without a product whose rounding carries through every distance bit,
       a cut carry passes. Phase 0xFFFF and scale 0x8000 give 0x7FFF8000,
       which truncates to 0x7FFF and rounds to 0x8000.
     - The test runs each odd phase at the scale that gives each low half,
       phase 0xFFFF at scale 0x8000 among them, on both frequencies.
     - ``+test=rounding``, 432 results
   * - E7
     - minor
     - 5% of the release's 10,359 signal nets is 517, not 518.
     - The goal is 517.
     - ECO sign-off goals
   * - E8
     - minor
     - Sign-off runs the new test only on the patched RTL, so nothing shows
       that it fails on the release's.
     - ``make eco1-bench-bad`` runs it on the release's RTL and must see it
       fail (200 of 432 results wrong).
     - CI, ``make signoff``
   * - E9
     - note
     - The plan named corners but not modes, and the scan chain runs through
       the changed registers.
     - Sign-off times both modes, and the scan shift runs on the ECO's
       netlist.
     - ECO sign-off slack, ``make eco1-checks`` (record 20)

The review also worked these cases and found them sound: the rounding
identity (phase 0xFFFF and scale 0xFFFF give 0xFFFE either way, phase 1 and
scale 0x8000 give 1 against 0), no overflow past bit 23, the low halves
0x8000 and 0x7FFF catching a constant of 127 or 129, the cone's boundary
(all 40 product registers, no cell shared with other logic, ``word[15:0]``,
the output queue and the word gate outside it), the registers' names through
synthesis and layout, the scan flops' functional D pin, and hold of the new
paths at ff with no hold repair.

Spare cell review
-----------------

The spare plan of revision B (specification, section Spare cells) was worked
through with the requirements, the specification, the plan and its first
code, on a build with groups in two rows and the top's channels left out.
Each case below held for the plan as it then stood. The fixes stand in the
plan that run record 22 built.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SP1
     - moderate
     - A spare flop in ``clk`` inside a lane: 887 of 994 leaves are gated,
       the nearest ungated leaf is a median 44 um and up to 284 um from a
       group, and 284 um of branch moves its leaf by about 0.1 ns. The
       specification also said that every design flop has a reset, where
       most are ``sdfxtp``.
     - The procedure names an ungated leaf within about 50 um, or the gated
       leaf whose enable the fix wants, timed at ss and ff. A flop without
       reset takes ``RESET_B`` from ``HI``. The sentence is corrected.
     - Not covered until the first ECO (its sign-off and flat timing)
   * - SP2
     - moderate
     - Spare flops in ``clk`` and ``pclk`` at the top: groups reach the
       ``pclk`` flops, but the top's hold at ff is +0.051 ns and a 100 um
       branch moves its sinks by about 20 ps there.
     - The group gains a delay cell for hold. A ``pclk`` flop fed from
       ``clk`` logic is listed as a crossing by its spare name.
     - Not covered until the first ECO (frozen, crossings, hold at ff)
   * - SP3
     - serious
     - A used spare flop put into a chain with ``SCE`` still tied low
       captures ``D`` while the chain shifts, and the scan shift simulation
       then fails the lengthened chain.
     - The procedure puts ``SCE`` on ``scan_en``, ``SCD`` on the previous
       flop and gives the simulation the new length, or lists the lost
       coverage.
     - Scan shift simulation and the floorplan check on the ECO's netlist
   * - SP4
     - moderate
     - The collector's queue and credit counter lie 290 to 325 um from the
       nearest groups, and ``result_ready`` into them is the top's worst
       path. A fix there that adds a stage spends its slack.
     - Listed as a weakness. The groups of the collector band stand outside
       the channel mouths, where the cone's routes pass.
     - Not covered until the first ECO (its routed timing)
   * - SP5
     - moderate
     - The lane's 120 um counts wire only. A fix that adds a stage spends
       about 0.3 ns on the gate, which leaves about 50 um, and 39% of cells
       have a group that near.
     - The specification states that the distance holds for a gate taken in
       place of a design gate, and the 50 um rule for an added stage.
     - The routed spare check (distance only)
   * - SP6
     - note
     - Every group lies under one or two met4 straps and most under a met5
       strap. The spare pins are li1, reached through a contact and met1,
       which the straps' via stacks leave free.
     - None needed.
     - The ECO's routing, DRC and LVS
   * - SP7
     - serious
     - No group fitted a lane channel, so the fallback stacked 8 to 11
       groups at the channels' mouths, where placed logic had made global
       routing overflow, and channel cells stayed 440 to 499 um from any
       group.
     - Groups stand 60 um off every soft blockage, one group in four rows
       of at most 17.5 um stands in the middle of each gap of the lanes'
       row, and a fallback that does not reach its cell stops the stage.
       Global route of the reset paths went from -3.73 to -0.75 ns before
       repair (run record 22).
     - The routed spare check, global route of the top
   * - SP8
     - moderate
     - An ECO that moves a flop's or mux's input off the tie net onto a 300
       to 420 um leg breaks the antenna rule, and a metal-only ECO cannot add
       a diode.
     - The group gains a diode, tied like every input until an ECO moves it
       to the long net.
     - The ECO's antenna check and sign-off antenna
   * - SP9
     - moderate
     - The router strips and redraws metal fill, so a frozen table that
       holds only the ECO's layers fails on fill.
     - The ECO's ``[frozen]`` table holds every routing layer and its vias,
       and the ECO uses no step that adds, moves or sizes cells.
     - The ECO's frozen check
   * - SP10
     - note
     - Spare flops drive nothing and have a constant clock, so equivalence
       and the reset check should not see them, but no check had yet run on
       a build with spares.
     - Run on revision B: sign-off equivalence, structure, crossings and
       gatesim passed at both levels, and the four-state reset check passed.
     - Sign-off at both levels, ``make reset-x`` (run record 22)
   * - SP11
     - moderate
     - The top's count was 4.3% of its cells, above the 1 to 2% asked. About
       half its cells are repair, port and clock buffers, and a cover of the
       logic cells alone needs about 20 groups.
     - Kept: every standard cell stays within the distance, since an ECO may
       tap a buffered net anywhere. The top stands at 5.9% and the
       specification gives the reason.
     - The routed spare check
   * - SP12
     - moderate
     - With one buffer a group, a long top fix whose near leg has an x1
       AND-OR or OR-AND driver takes two groups, and no group had a delay
       cell or a diode.
     - A delay cell and a diode join the mix. The two-group rule for long
       top fixes is in the specification.
     - Not covered until the first ECO
   * - SP13
     - serious
     - The routed check accepted an input on another group's tie net, a
       flop's ``RESET_B`` on ``HI`` and a group spread apart, and its bad
       inputs had no coverage case.
     - The check requires the group's own tie net, ``RESET_B`` on ``LO`` and
       a bounded extent, accepts a list of used spares for an ECO, and its
       bad inputs gain a far cell, a foreign tie and a flop on ``HI``.
     - ``make spares-check-bad`` in CI and ``make signoff``
   * - SP14
     - note
     - dont_touch stops repair, but legalization could still move a spare.
     - The spares are locked after the place stage's last legalization, and
       the routed repairs lock only placed cells.
     - The routed spare check (placement)
