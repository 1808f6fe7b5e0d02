The gated lane tree on main, and top taps set with hold in view
===============================================================

Release 1.2 signed off both levels, but its lane tree spent 16.0 mW of the
lane's 31.5 mW in its clock network, and its top's hold count rested on where
the top's taps happened to fall. Run record 15 found a better lane tree, from
work that did not land in the repository, and showed that the top then
needed 311 hold cells. This record brings a gated lane tree onto main, with
its routed balance, as the lane flow's option ``LANE_TREE=gated``, and
changes how the top's clock ecos set their taps and where hold is repaired,
so that the count no longer rests on the lane's timing view. The top's
change is released in release 1.3 (run record 17). The gated lane met the
lane's spread and 26 mW targets, but the top built on its last view missed
setup at ss, so release 1.3 keeps the lane of release 1.0.

The lane's tree
---------------

The tree was written again from run records 11 and 15 (``flow/fit_lane/
tree_gated.tcl``, ``leaf_balance.tcl`` and three clock eco stages). The
tree stage of record 11's design 3 came back exactly: 584 gates (240 and 344
copies), 107 plain stand-ins and 993 leaves. Its upper tree, 47 taps from
sixteen squares, spread the taps over 0.21 ns, since its inverters drove one
to four taps of 10 to 20 loads. The three routed rounds then left 96 leaves
outside their window and the slow view at 0.215 ns. Three causes were found
and fixed in turn:

- The upper tree now quarters the gates and stand-ins by count into 64 taps
  of 10 or 11 loads, behind 16 branch and four centre inverters, so every
  inverter above the taps drives four loads, and each tap is sized to the
  latest. The tree stage's target fell from 2.162 to 2.070 ns.
- Leaves already behind a delay cell and still early at their latest form
  may take a second delay cell.
- A gate or stand-in is sized together with the leaves below it, a leaf's
  form may push no sibling further outside the window than it was, and no
  form may land a leaf past the window's far edge. Before this a delay cell
  of 0.15 ns took one leaf from early to the lane's latest.

=========================  ===========  ===========  ===========  =========
build (commit)             leaves out,  slow view    spread       power
                           rounds 1-3   (ns)         (ns)         (mW)
=========================  ===========  ===========  ===========  =========
squares, no rounds         \-           1.716-1.958  0.242        25.47
squares, rounds (2db1761)  163/104/96   1.729-1.944  0.215        \-
+ second delay (09c88e3)   163/47/30    1.757-1.940  0.183        \-
quartered taps (e07fcec)   111/31/10    1.682-1.841  0.159        25.88
+ sizing rules (e935ca1)   111/33/14    1.691-1.830  0.139        25.84
+ 0.19 ns slew (cb91885)   111/39/17    1.692-1.837  0.144        25.84
=========================  ===========  ===========  ===========  =========

Power is sign-off's power check alone (``--only power``) on each build. The
e935ca1 lane failed sign-off's clock slew check at tt (150.51 ps against
150 ps, on the eight registers of one leaf), since the rounds allowed each
form 0.2 ns at ss. New forms now keep 0.19 ns at ss, and the last row, the
lane of this record, passes. ``LANE_TREE=copies`` still builds
release 1.2's lane, byte for byte at the tree stage. A picture of the upper
tree (root, centre, branch and tap nets) is ``images/lane_tree_quartered.png``.

What the gated tree costs in timing, in the flow's own report: setup at ss
+0.142 ns against release 1.2's +0.242, hold at ff +0.101 against +0.081.
Setup binds on the ``tpl_addr`` inputs into the table's gate copies, whose
clock pins now sit at the taps, 0.6 to 0.8 ns ahead of the registers, while
the input delay counts from the registers' mean arrival. Each delay that the
balance puts below a gate moves that mean later and costs those paths as
much. The same holds at the top for ``scan_en`` into the lanes (below). The
gate copies stay, so the lane's equivalence still compares from the second
clock edge.

The top's taps
--------------

The plan for the top was reviewed once before it was built (Design review,
section Top tree review). Its one tap for the dispatcher's whole data flow
was dropped (case C1), and the rest changed as the review asked:

- Hold is no longer repaired at global route, where the tree stood as
  balanced on placement estimates and the routed extraction then moved the
  taps by up to 0.58 ns. The hold eco repairs it once, on the extraction of
  the tree as the clock ecos leave it (C2). The router's setup repair at
  global route still inserted one hold cell of its own.
- Three clock eco rounds, each on its checkpoint's ss and ff extraction,
  set each tap by the number and the sizes of its delay cells (clkbuf_1 to
  clkbuf_8, tried on the extraction). The taps then land within -0.08 to
  +0.08 ns of their aims, against steps of 0.2 ns before (C4).
- Each round chooses every tap's offset together, from 0 to 0.15 ns early,
  to leave the fewest paths between taps under 0.06 ns of hold at ff. An
  earlier capture tap adds to a path's slack and an earlier launch tap takes
  from it, scaled by the fast corner's share of a delay cell's delay (0.32).
  A tap stays 0.25 ns under the setup slack of its own ends, and the lanes'
  taps keep the target (C3, C5).

Three simpler rules were built on the way and not committed: an offset for
each tap from its own worst captured and launched paths (86 and 156 cells
on the two lanes below), the same with the slow corner's port hold as well
(130 and 211), and the same with a lower floor on launched paths (104 and
210). Each moved misses from one stage to the next, as the review expected.

Hold cells added by hold repair, all stages (``make hold-cells``):

==============================================  =========  ============
top flow on                                     release    this record
                                                1.2 flow
==============================================  =========  ============
release 1.2's lane (``LANE_TREE=copies``)       127        32
gated lane, squares, no rounds (2db1761)        238        56
gated lane of this record (e935ca1)             \-         52
balanced lane of run record 15                  311        not built
==============================================  =========  ============

The first two rows' builds in the right column used the top flow at
ff06af7, which the merge at 4d9f0b2 left unchanged but for a file of offsets
that no round read; ``make hold-cells-copies`` at e5aa517 gave 32 again, and
so did the flow of 25e1b66 (below). The third row is the e935ca1 lane under
the flow at 4f6a2e6; under the flow at 25e1b66 the cb91885 lane took 41. The hold eco on this record's lane found 117
ends under 0.05 ns, inserted 51 cells and resized 66 (mostly the
``cal_data`` input buffers, which the count leaves out as before). Most of
the ends are ``cal_word`` behind ``cal_data``: those ports' minimum delay
counts from one register near the mean arrival, and the 5% derates over the
3.5 ns of tree that it shares with no port register cost about 0.25 ns at
ss, which no tap offset can recover without moving the miss to the SRAM
write data.

``make hold-cells-gated`` builds the same top flow on the gated lane in a
folder of its own and holds it to the same 150, so that the count is checked
on two lane views in every CI run.

Timing on both levels
---------------------

Flat timing in both modes at ss, tt and ff passed on the top built on the
e935ca1 lane (flow at 4f6a2e6):

==================================  ===========  ===========
flat, both levels                   release 1.2  this record
==================================  ===========  ===========
setup at ss (ns)                    +0.214       +0.144
hold at ff (ns)                     +0.051       +0.050
``clk`` insertion at ss (ns)        5.008        5.536
skew within ``clk`` at ss (ns)      0.353        0.392
==================================  ===========  ===========

Insertion grew with the lane's (1.830 against 1.776 ns in the slow view) and
with the top's taps, which the balance brings to the latest lane tap. The
skew grew with the tap offsets. Flat setup at ss binds inside the lanes,
from the cordic's ``step`` registers to its ``x`` registers (+0.14 ns in
``u_lane1``), whose clocks the routed balance set apart by a gate of drive 1
and a delay cell. The top's own setup at ss, +0.099 ns in its flow report,
binds on ``scan_en`` into the lanes, whose view now asks for it against the
gates' early clock pins.

The top on the last gated lane
------------------------------

The e935ca1 lane failed sign-off's clock slew check at tt by 0.5 ps, and the
lane of cb91885 that mends it changed the lane's timing view a little. The
top's synthesis reads that view, and the top built on it came out otherwise:

- Global route read setup at ss -0.712 ns on the collector, from
  ``capture_pixel`` behind the capture gate's tap to ``scale`` on a far leaf
  of the ``band0`` tap. The tree builder's subtree below that tap put the
  leaf 0.5 ns ahead of the tap's mean, and the 8 ns of logic between them
  leaves no room for it. The flow stopped there, since it starts detailed
  routing only within 0.5 ns.
- With that bound at 1.0 ns (commit 25e1b66, since the clock ecos set the
  taps again), the routed top read -0.538 ns on the same paths.
- With setup repaired on the extraction in the hold eco as well, to
  0.05 ns, the collector paths met it, and the worst end became the reset
  to ``u_lane3``'s ``rst_n`` (max delay 5.2 ns less the lane's 1.28 ns):
  -0.28 ns, over 13 slew buffers where the top on release 1.2's lane has
  six (+0.41 ns).

The top on release 1.2's lane under the same flow reads setup +0.407 ns and
hold +0.051 ns with 32 hold cells, and its routed-level check passes. Release
1.3 therefore keeps the lane of release 1.0 (``LANE_TREE=copies`` is the
default from 25e1b66), and the gated lane stays an option with its figures
above. Its top needs setup repair that also covers the reset's buffer chain,
and a subtree below the band taps with less spread.

Release 1.3's design at sign-off
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 25e1b66 (release
1.2's lane under the new top flow) wrote the figures of ``runs/signoff.csv``
in 42 minutes. Both levels gave SIGNOFF PASS and every own check passed:
scan shift through all chains, four-state reset, equivalence of both levels
(EQUIVALENT), floorplan check, lane probes, hand-off check, 32 hold cells,
flat timing in both modes at ss, tt and ff, and the budget table
(``runs/budget_table.rst``, every budget covers its flat figure)::

  PASS  clocks       10 of 10 items passed, 169 s
  SIGNOFF PASS fit_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  PASS  slack        45 of 45 items passed, 78 s
  PASS  clocks       16 of 16 items passed, 117 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS itof_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  hold cells: 32 added by hold repair, limit <= 150  PASS
  flat func ss_100C_1v60: setup WNS                  0.243 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk skew                   0.478 ns  limit  <= 0.6  PASS
  flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS

================================  ===============  ===============
figure                            release 1.2      release 1.3
================================  ===============  ===============
lane setup / hold, sign-off (ns)  +0.243 / +0.070  +0.243 / +0.070
top setup / hold, sign-off (ns)   +0.376 / +0.051  +0.548 / +0.051
flat setup ss / hold ff (ns)      +0.214 / +0.051  +0.243 / +0.051
flat insertion / skew, ss (ns)    5.008 / 0.353    4.988 / 0.478
top hold cells (target 150)       127              32
top cell area (um2)               130,286          128,327
lane / top power (mW)             31.5 / 225.2     31.5 / 225.1
static drop, top VDD / VSS        0.669 / 0.607%   0.669 / 0.607%
================================  ===============  ===============

The lane is release 1.2's, so its figures did not move. The top's setup at
sign-off rose by 0.17 ns, because setup is now repaired on the extraction
after the clock ecos, and its skew within ``clk`` rose by 0.125 ns, within
the 0.6 ns limit, by the taps' hold offsets. Hold stays at the hold eco's
0.05 ns aim.

Not checked here
----------------

The gated lane's builds ran sign-off's power check, and the e07fcec lane a
whole sign-off (all passed but the record check, clocks included). The
cb91885 lane ran sign-off's clock and power checks. The tops on the gated
lanes ran the flow's own reports, the routed-level check only where named,
flat timing on the e935ca1 build and the hold-cell count. Their equivalence,
scan shift, four-state reset, budget table, hand-off views and sign-off
were not run.
