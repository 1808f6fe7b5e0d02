The gated lane under the top, with the clk reset synchronizer mid-die
====================================================================

Run record 16 left the gated lane (``LANE_TREE=gated``, 25.8 mW, 0.144 ns
of spread in the slow view) out of release 1.3, because the top built on it
missed setup at ss: -0.28 ns on the reset from ``u_clk_reset.stage2`` into
``u_lane3``'s ``rst_n``. This record finds the cause in the floorplan,
moves the synchronizer, mends three reset and test paths that the move
exposed, and builds the same top flow on both lane views. The gated lane is
the release's from commit 4b1368d on, and release 1.4 carries it (run record
19).

The cause
---------

The lanes' ``rst_n`` pins are held to 5.2 ns from the synchronizer's clock
(the lane's 5.5 ns budget less 0.3 ns), less the lane's setup arc, 1.28 ns
in the gated lane's slow view and 1.39 ns in release 1.2's. The placer put
the synchronizer beside the reset port on the west edge, at x = 287 um, and
``u_lane3``'s pin lies at x = 2,882 um: 2.6 mm of wire along the lanes'
north edge. On the gated lane's view that run had 13 buffers of 0.23 to
0.28 ns each, and the path arrived at 4.20 ns against 3.92 ns. Timing repair
on the extraction reached -0.281 ns and no further. On release 1.2's lane
the same flow had happened to build a tree of six larger buffers, 3.40 ns
against 3.81 ns (+0.41 ns).

Every long reset and test path of the top is built the same way: slew repair
buffers it at placement, and each later pass (once more after the annealer,
twice at global route) splits its segments again. One build's ``test_mode``
path into ``u_control`` ran through 31 buffers at placement, about 90 um
apart and 0.3 ns each, and lost another 0.92 ns by the routed extraction.
Timing repair mends such a chain only where the path misses.

Changes
-------

Commit 4b1368d:

- The floorplan fences the synchronizer's two stages and its ``test_mode``
  select into a 30 by 20 um box at the middle of the die, 6 um above the
  lane band (``flow/itof_top/floorplan.tcl``, section CLK RESET
  SYNCHRONIZER; Specification, section Floorplan). No lane pin then lies
  more than about 1.3 mm of wire from it. The stages are found from
  ``u_lane0``'s ``rst_n`` through the select, and the floorplan stops if
  they are not a two-stage synchronizer. Stitching still ends no chain on
  the first stage.
- ``LANE_TREE=gated`` is the default, and ``make hold-cells-copies`` builds
  the same top flow on release 1.2's lane in ``build/copies/`` for CI.
- In layout, ``test_mode`` started at the registers' mean arrival instead
  of 1.0 ns after it (replaced in 4fa9b4b).

Commit 4fa9b4b:

- Layout holds ``rst_n``'s paths into the lanes' pins to 8.0 ns: sign-off's
  shift mode bounds the port's paths to every register at 10 ns, and the
  lane's view takes its own clock insertion, up to 1.84 ns, off the setup arc
  of its ``rst_n``, so the top's 10 ns let flat timing read -0.19 ns into
  ``u_lane0`` once the port's path ran to the middle of the die and back.
- Layout leaves ``test_mode`` untimed. It is static in every mode and
  sign-off holds it constant in each; slew and load repair still buffer it.
  Timed from the mean arrival, or bounded from its port as the reset ports
  are, its run from the west edge to the select made the flow miss on three
  builds (below).
- The hold eco repairs setup to 0.15 ns instead of 0.05, as global route
  does. Flat timing counts the stream ports from the mean arrival of every
  register, the lanes' too, and read ``result_ready`` into the collector
  0.08 to 0.14 ns worse than the flow's view.

Builds
------

Each build is the whole flow from synthesis at ``THREADS=8``. Slack is the
flow's own final report at ss (setup) and ff (hold), hold cells are those
that ``make hold-cells`` counts, and flat figures are ``make flat-timing``'s
at ss. Rows without a commit were working-tree builds between the commits
named; their changes are in the first column.

=========================================  ====  =======  ======  =====  =======  =======  ===========================================
build (commit)                             lane  setup    hold    hold   flat     flat     binding path
                                                 (ns)     (ns)    cells  func     shift
=========================================  ====  =======  ======  =====  =======  =======  ===========================================
25e1b66 (record 16)                        g     -0.277   +0.051  41     \-       \-       stage2 to u_lane3 ``rst_n``
fence only                                 g     +0.102   +0.051  103    \-       \-       collector; ``rst_n`` port +0.248
fence only                                 c     -0.306   +0.051  56     \-       \-       ``test_mode`` to u_lane2 ``rst_n``
4b1368d                                    g     +0.076   +0.051  106    +0.064   -0.185   flat shift: ``rst_n`` port into u_lane0
4b1368d                                    c     +0.011   +0.047  25     \-       \-       ``result_ready``
+ 8.0 ns into the lanes                    g     -0.059   +0.051  35     -0.011   +1.027   ``test_mode`` to u_lane0; flat ``result_ready``
+ 8.0 ns into the lanes                    c     \-       \-      \-     \-       \-       stopped at global route, -1.20 (``test_mode``)
+ ``test_mode`` bounded, hold eco 0.15     g     -0.119   +0.051  36     +0.144   +0.302   ``test_mode`` to u_control
+ ``test_mode`` bounded, hold eco 0.15     c     -0.454   +0.051  110    \-       \-       not read before the folder was reused
+ 1.0 ns inside the reset bounds at place  g     \-       \-      \-     \-       \-       placement's repair taken back, stopped
4fa9b4b                                    g     +0.292   +0.051  12     +0.144   +0.516   collector, ``scale`` to ``product_low``
4fa9b4b                                    c     +0.324   +0.051  18     \-       \-       \-
=========================================  ====  =======  ======  =====  =======  =======  ===========================================

``g`` is the gated lane and ``c`` release 1.2's lane (``LANE_TREE=copies``).
The fence-only build on the gated lane and the 4b1368d build on it both
passed sign-off at both levels (top setup +0.102 and +0.204 ns, 202.7 and
202.5 mW). The second then failed flat timing in shift mode, which led to
4fa9b4b. The fourth working-tree build tightened every layout reset bound
by 1.0 ns for placement's timing repair only; the repair's result, timed in
full, ended worse than it began (WNS -2.381 ns), and the repair was taken
back, so that idea was dropped. Each change of the constraints moves the
top's placement, and with it the hold count: from 12 to 110 cells on these
builds, always within the 150 of the target. This is the weakness of the
top's flow that run record 16 lists, and it stays listed.

The lane
--------

The lane is byte for byte the lane of run record 16's last build (cb91885):
its GDS is equal, its slow view spans 1.692 to 1.837 ns (0.144 ns of spread,
against the 0.15 ns target and the specification's 0.18 ns), and its
sign-off power is 25.835 mW. Its tree has 584 gates (240, and 344 copies),
107 plain stand-ins and 993 leaves under 64 taps (run record 16). Pictures:
``images/fit_lane_clock_tree.png`` (the lane's upper tree) and
``images/itof_top_clock_tree.png`` (the top's trunk, feeds, taps and delay
chains, without the leaf nets).

Against release 1.2's lane, the lane's margins at sign-off are setup
+0.144 ns (was +0.243) and hold +0.085 ns (was +0.070). Setup binds on the
``tpl_addr`` inputs into the table's gate copies, whose clock pins sit at
the taps, 0.6 to 0.8 ns ahead of the registers, while the input delay
counts from the registers' mean arrival (run record 16). The lane's worst
hold is an input's at ff, from ``tpl_data[29]`` into a template entry
register, +0.085 ns against the budget's 0 ns minimum input delay, in
sign-off's function-mode timing at ff.

Power by group
--------------

Sign-off power at tt with the workload's activity, from
``scripts/power_table.py`` on each build's sign-off reports:

========  =================================  ===========  =====================
level     group (mW)                         release 1.3  release 1.4 (4fa9b4b)
========  =================================  ===========  =====================
fit_lane  clock network                      16.0         10.4
fit_lane  registers                          7.2          7.1
fit_lane  combinational logic                8.4          8.3
fit_lane  total                              31.5         25.8
itof_top  clock network                      7.6          7.9
itof_top  registers                          5.0          5.0
itof_top  combinational logic                2.1          2.1
itof_top  macros                             210.4        187.7
itof_top  total                              225.1        202.7
itof_top  of the macros, 8 SRAMs (estimate)  44.3         44.3
itof_top  of the macros, 4 lanes             166.1        143.3
========  =================================  ===========  =====================

The block's 202.7 mW is within the 205 mW estimate target (with 5 mW a
SRAM). The lane's 25.8 mW meets release 1.3's 26.0 mW target and misses the
23.0 mW target of release 1.1, which stays in ``signoff/pending``. The top's
own clock network grew by 0.3 mW with the gated lane's later taps.

Release 1.4's design at sign-off
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 4fa9b4b wrote
the figures of ``runs/signoff.csv`` in 42 minutes, the levels' stages being
built already from the same files. Both levels gave SIGNOFF PASS and every
own check passed: scan shift through all chains, four-state reset,
equivalence of both levels (EQUIVALENT), floorplan check, lane probes
(BENCH PASS twice), hand-off check, 12 hold cells, flat timing in both modes
at ss, tt and ff, and the budget table (``runs/budget_table.rst``, renewed;
every budget covers its flat figure)::

  PASS  clocks       10 of 10 items passed, 219 s
  PASS  ir           2 of 2 items passed, 382 s
  SIGNOFF PASS fit_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  PASS  slack        45 of 45 items passed, 89 s
  PASS  clocks       16 of 16 items passed, 140 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS itof_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  hold cells: 12 added by hold repair, limit <= 150  PASS
  flat func ss_100C_1v60: setup WNS                  0.144 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.081 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.307 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: hold WNS                   0.118 ns  limit    >= 0  PASS
  flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS
  flat shift ss_100C_1v60: setup WNS                  0.516 ns  limit    >= 0  PASS

Figures against release 1.3 (run records 16 and 17):

=======================================  ================  ================
figure                                   release 1.3       4fa9b4b
=======================================  ================  ================
lane setup / hold, sign-off (ns)         +0.243 / +0.070   +0.144 / +0.085
lane power (mW)                          31.5              25.8
lane spread, slow view (ns)              0.170             0.144
lane insertion, slow view (ns)           1.606 to 1.776    1.692 to 1.837
lane cell area (um2)                     437,092           425,098
top setup / hold, sign-off (ns)          +0.548 / +0.051   +0.348 / +0.051
top power with the lanes (mW)            225.1             202.7
top cell area (um2)                      128,327           131,086
top hold cells                           32                12
flat setup ss / hold ff (ns)             +0.243 / +0.051   +0.144 / +0.051
flat ``clk`` insertion / skew, ss (ns)   4.988 / 0.478     5.081 / 0.307
static drop, lane VPWR / VGND            0.058 / 0.057%    0.025 / 0.018%
static drop, top VDD / VSS               0.669 / 0.607%    0.554 / 0.503%
mutants, top / lane (all)                28 / 29 of 30     28 / 29 of 30
=======================================  ================  ================

Flat setup binds inside the lanes and on ``result_ready`` into the
collector's credit counter (+0.144 ns each at ss); the lane's own margin
explains the first. The top's setup at sign-off, +0.348 ns, is 0.028 ns
under release 1.2's +0.376 ns and 0.200 ns under release 1.3's. It binds on
``result_ready`` too: its 5.0 ns input delay counts from the registers'
mean arrival (5.13 ns, a dispatcher register), 0.54 ns after the clock
reaches the collector's ``credits`` registers on a ``band0`` leaf, and the
path holds two full adders. The skew within ``clk`` fell from 0.478 to
0.307 ns, and the top's cell area grew by 2,759 um2 (2.1%); neither change
was traced to its cause.
