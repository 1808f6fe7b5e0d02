22: Revision B, ECO 1 in the sources and spare cells
====================================================

Revision B lays both levels out again from sources that hold ECO 1, with
spare-cell groups at both levels, so that the next fix can be made in metal
alone. Release 1.5 (commit 612cbd3) is its starting point. Release 1.5 and
the releases before it are rebuilt from their own commits.

ECO 1 in the sources
--------------------

``rtl/itof_collect.v``, ``model/engine.py``, the bench, the rounding vectors
and their generator (``model/cases_rounding.py``) now carry ECO 1, with the
vectors in ``tests/cases/rounding.hex``. The adder keeps ECO 1's form, the
rounding half as a second carry into bit 8. ``eco/eco1``, its make include,
its sign-off configuration and its layout stages left main (commit 2961441).
The RTL freeze table lists the change.

Synthesis of the top gave 4,774 cells (release 1.4 4,735, ECO 1's patched
copy 4,767). The bench's last run is ``+test=drain,restart,rounding``. The
bench differs from release 1.5's patched bench (release 1.4's bench with
``eco/eco1/bench.patch``) only in the vectors' path and its message::

  @@ -166,7 +166,7 @@
           8: begin
  -          $readmemh("eco/eco1/rounding.hex", pixels);
  +          $readmemh("tests/cases/rounding.hex", pixels);
  @@ -1931,7 +1931,7 @@
  -        $error("vectors missing in tests/cases or eco/eco1");
  +        $error("vectors missing in tests/cases");

On the RTL, sign-off's bench, coverage and mutants gave 16 of 16 runs
passing, lines 99.1% and branches 98.7%, and 28 of 30 mutants with 18 of 20
in control logic, as release 1.5. The rounding test also passed at sign-off
on both netlists (gatesim), and both levels' final netlists are equivalent
to the RTL (own check and sign-off). In revision B the collector's rounding
cone (76 cells) lies within 190 x 33 um of the collector band (x 788 to 978
um), with its 56 registers within 333 x 38 um. ECO 1 had spread its 76 cells
over about 250 um.

The spare plan
--------------

The plan stands in the Specification, section Spare cells, and in
``flow/common/spare_plan.json``. A group is 14 cells (two inverters, NAND,
NOR, AND-OR, OR-AND, XOR, mux, buf_8, a delay cell, two scan flops with
reset, a diode and the tie cell), 158.9 um2, with every input on its own tie
cell's ``LO``, outputs open and dont_touch. The distances come from the
slack that 99% of each level's endpoints keep in release 1.5: 120 um in a
lane and 420 um at the top.

==========  =======  ======  ===========  ===============  ===============
level       groups   cells   area (um2)   share of cells   worst distance
==========  =======  ======  ===========  ===============  ===============
fit_lane    49       686     7,786        1.8% of 37,839   108 um (120)
itof_top    40       560     6,356        5.9% of 9,530    405 um (420)
==========  =======  ======  ===========  ===============  ===============

The spares' leakage at tt is 3.5 nW a lane and 2.8 nW at the top, from the
Liberty averages. The top stands above the 1 to 2% asked, because its cells
are spread over the whole die and repair puts buffers where none stood at
placement (the specification gives the figures).

The plan was reviewed before its last build. Its fourteen cases are in the
Design review, section Spare cell review. Four of them changed the plan:
groups kept off the channel mouths with one in the middle of each gap of
the lanes' row (SP7), a delay cell and a diode in the group (SP8, SP12), and
a check that holds each input to its own group's tie, the flops' reset and
each group's extent (SP13).

Builds on the way
-----------------

The lane took its groups at the first try. Its lattice went from 100 um
(41 groups, distance 170 um) to 85 um and then 95 um once the distance was
derived again with the slowest spare gate (120 um). One lane build at 95 um
with the margin of 30 um left 70 fallback groups (1,666 cells), because the
reach was shorter than the pitch. The margin went to 20 um.

The top needed six builds. Its reset paths into the collector band and the
lanes pass the channels' mouths, and they decided every one:

====  ==============================================  ======  ==========  ==========  ===============
try   groups at the top                               groups  GR, before  final       spare check
                                                              repair      (flow)
====  ==============================================  ======  ==========  ==========  ===============
1     cover of placed cells, two rows, channels out   34      -1.899 ns   -0.038 ns   18 cells over
2     four rows, channels and mouths allowed          42      -3.727 ns   -0.907 ns   not run
3     60 um off the mouths, one group a gap           33      -0.748 ns   +0.193 ns   2 cells over
4     cover of the free area as well                  43      \-          +0.300 ns   pass
5     14-cell groups                                  39      \-          -0.174 ns   not run
6     5 with placement's setup repair at 1 ns margin  40      -0.775 ns   +0.222 ns   pass
7     6 with the margin at 2.5 ns                     40      \-          +0.188 ns   pass
====  ==============================================  ======  ==========  ==========  ===============

- Try 1 failed sign-off's slack check on recovery in shift mode at ss,
  ``rst_n`` to ``u_collect.pixel_count[21]/RESET_B``, -0.036 ns, and left 18
  cells up to 499 um from a group, most of them repeaters that repair put in
  the channels after the groups were placed.
- Try 2 put groups at the mouths of the lane channels on the collector band
  (x about 850, 1670 and 2490 um), where placed logic had made global routing
  overflow before. 151 reset endpoints missed at global route.
- Try 3 keeps groups 60 um off every soft blockage and puts one in the middle
  of each gap of the lanes' row. Two repair cells added after placement stood
  440 and 460 um from the nearest group.
- Try 4 also covers every free point of a 50 um grid, so a cell that repair
  puts anywhere outside the macros is within the distance. Its sign-off
  passed every check but the record, ``levels`` and LVS, which need the
  lane's own run on the same GDS first (setup +0.225, hold +0.049 ns).
- Try 5 missed setup on ``u_lane0/rst_n`` and the dispatcher's reset
  registers. Placement read +0.17 ns on those paths and global route -1.1 ns.
- Try 6 repairs setup at placement with 1 ns in hand. The first attempt
  stopped the stage (FLW-0303), because a repair buffer still over lane 1
  counted as a cell to cover, and the next left 11 cells of the SRAM
  channels' fences uncovered, because cells over fences were dropped too.
  Only cells over macros are left out now. Try 6 gave SIGNOFF PASS at both
  levels with ``--record`` (top setup +0.223 ns, hold +0.051 ns), and every
  own check passed but the budget table: the result bus of ``u_lane3`` used
  6.54 ns of the top's 6.5 ns, on ``res_valid`` into the collector's credit
  counter, a path that meets timing with 1.7 ns to spare in the top's view.
- Try 7 repairs setup at placement with 2.5 ns in hand, so that path is
  repaired too. The same bus then used 6.26 ns, and the top kept 6 hold
  cells. The lane's GDS is byte-equal to try 6's.

The three groups in the middle of the lane channels stretch along the 17 um
between the halos, up to 127.8 um, so the top's group extent is 140 um and
the lane's 40 um.

Closure against release 1.5
---------------------------

=========================  ===================  ===================
figure                     release 1.5          revision B (try 7)
=========================  ===================  ===================
lane setup / hold          +0.144 / +0.085 ns   +0.208 / +0.068 ns
lane power                 25.8 mW              25.9 mW
lane cell area             425,098 um2          434,275 um2
top setup / hold, flow     +0.292 / +0.051 ns   +0.188 / +0.052 ns
top synthesized cells      4,767                4,768
top hold cells             12                   6
=========================  ===================  ===================

The lane's figures are its sign-off with ``--record`` (try 6, whose lane GDS
try 7 keeps). The top's are the flow's own final timing. Its sign-off
figures are the release run's (run record 23).

The lane's hold fell by 17 ps. Its worst hold is still an input's, now
``job_pixel[4]`` into ``u_intake.pixel[0][4]`` at ff, whose clock arrives
75 ps after the port registers' mean arrival, against the budget's 0 ns
minimum input delay. In release 1.5 it was ``tpl_data[29]`` into a
template entry. The leaves moved with the new placement round the spares.

The top's worst setup path is now the shift-mode recovery bound of
``rst_n``, 10 ns from the west port, into the read registers of SRAM 3 at
the east end of the dispatcher band, +0.19 ns in the flow. Its buffer chain
runs the length of that band, between the spare groups that stand in it. In
release 1.5 the same bound read +0.52 ns and the worst path was ECO 1's cone.

Pictures
--------

``runs/images/fit_lane_spares.png`` and ``runs/images/itof_top_spares.png``
show each level with its groups, the reach of each as a diamond, the die
outline and a scale, from ``scripts/spare_picture.py``.

The spare check
---------------

``make spares-check`` on the routed DEFs::

  spare check PASS: 49 groups, 686 cells, 7786.2 um2, largest group g09 29.4 x 16.3 um, worst distance (um) ... or_and 108.1 ...
  spare check PASS: 40 groups, 560 cells, 6356.1 um2, largest group g03 16.1 x 127.8 um, worst distance (um) ... nand 405.0 ...

``make spares-check-bad`` fails each level's check on eight damaged copies:
a group removed, an input left floating, an output loaded, a spare sized, a
spare moved by one site, a cell beyond the distance, an input on another
group's tie and a flop's reset on ``HI``.

Not checked here
----------------

- No ECO has used a spare yet. The clock, scan, antenna and hold procedures
  of the Specification, section Spare cells, and the review's cases marked
  "not covered until the first ECO" wait for the first one.
- The spare flops' leakage is from the Liberty averages, not from a run.
