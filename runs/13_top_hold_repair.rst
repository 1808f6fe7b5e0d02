The top's hold cells
====================

Release 1.1 left the top's hold repair at 1,653 inserted cells (1,692 cells
added or resized) against the 150-cell target of release 1.1, after one
attempt at its cause: chains stitched along the tree (run record 11). This
record holds the next two attempts. The third met the target, and it is the
design of release 1.2 (run record 14).

Where the cells came from
-------------------------

The top's flow repairs hold twice. At global route it aimed 0.15 ns past
zero at both corners on the router's estimate, to cover the gap between the
estimate and the extracted clock tree: 831 ends, 1,084 cells. After routing,
two clock ecos balance the taps again on the extraction, and the hold eco
repairs hold there, aiming 0.05 ns past zero. In release 1.1's log of that
eco, no end was under 0.05 ns, yet the repair added 567 cells: it pads ends
that meet hold narrowly, for coupling and variation, which no limit of ours
or of sign-off asks for. The padding stops when the repair is told to keep
nothing in hand at ends that meet the aim.

So most of the cells went to ends that met hold in the end. The margin at
global route was spent before the clock ecos moved the taps, and the eco
then padded what already met its own aim.

Attempt 2: repair only what misses
----------------------------------

Global route repairs hold to 0 ns on the estimate and the hold eco to
0.05 ns on the extraction, and neither pads ends that meet its aim. The
hold eco's aim, the constraints' 0.05 ns hold uncertainty and the 5% early
and late derates are as before. Three variants were read on the way, each a
routed build of the top on release 1.1's lane:

========================================  =========  ========  =====  ========
build                                     route      hold eco  total  flat, ss
========================================  =========  ========  =====  ========
release 1.1: 0.15 ns, padded              1,084      567       1,653  +0.243
0.15 ns at global route, no padding       674        3         679    not run
0.05 ns at global route, no padding       275        39        316    not run
chains along the tree, 0 ns, no padding   6 + 137    120       264    not run
attempt 2: 0 ns, no padding               116        29        147    -0.052
attempt 3: as 2, then setup again         116        9         127    +0.214
========================================  =========  ========  =====  ========

Counts are inserted cells, from each stage's log; every total also has one
cell from the tree stage and one from a first repair at global route (the
chains' build had 6 there). The chains along the tree, attempt 1's stitch,
no longer help once the margin is gone: their scan hops met hold anyway, and
the hold eco found 119 ends under its aim after them, against 31 without.

Attempt 2 met the count with 147 cells, and the top's own sign-off timing
passed (setup +0.089 ns, hold +0.050 ns), but flat timing at ss failed by
52 ps on two ends of ``result_ready``::

  flat func ss_100C_1v60: setup WNS                 -0.052 ns  limit    >= 0  FAIL
  Startpoint: result_ready (input port clocked by clk)
  Endpoint: u_collect.credits[2]$_DFF_PP1_
     0.45   10.66 ^ hold7941/X (sky130_fd_sc_hd__dlygate4sd2_1)
     1.14   12.42 v _04763_/SUM (sky130_fd_sc_hd__fa_1)
     0.94   13.36 v _04764_/COUT (sky130_fd_sc_hd__fa_1)
          -0.05   slack (VIOLATED)

Global route's hold repair put one delay cell at the port, in front of every
load of ``result_ready``, since the collector's registers capture after the
port's reference register at ff. On the top's own view the credit path
still had setup slack, but flat timing, whose reference register for the
stream ports is later, reads 0.14 ns less there; setup repair at global
route aims 0.15 ns past zero for that reason, and hold repair had taken that
margin. Telling hold repair the setup margin changed nothing: two builds
with it in the hold eco and at global route gave the same cells and slack.

A fourth build set the input ports' own nets untouchable during hold repair,
so that delays would go behind the input buffers. It added 117 cells at
global route and 5 in the hold eco, but stopped at the patch of the routed
wires' gaps on a special wire of odd size, and was not pursued, since
attempt 3 closed without it.

Attempt 3: setup again after hold
---------------------------------

As attempt 2, with setup repaired once more after the hold repair at global
route, to the same 0.15 ns and keeping every buffer. The credit path's two
full adders go from ``fa_1`` to ``fa_2`` around the delay that hold needs,
and the hold eco then finds 10 ends under its aim instead of 31. The build
(the top of commit a9dbf2a on release 1.1's lane):

- 127 hold cells in the final netlist, by ``make hold-cells``: 61
  ``dlygate4sd3_1``, 31 ``dlygate4sd1_1``, 30 ``clkbuf_1``, 12
  ``clkdlybuf4s50_1`` and the rest ``clkdlybuf4s25`` and ``dlygate4sd2_1``
  cells, where release 1.1 has 1,653. By what they drive: 93 register data
  pins, 18 SRAM data inputs, 15 scan data pins, and 2 input ports' loads.
- Top sign-off timing and electrical checks (``--only timing,electrical``):
  all passed, setup +0.376 ns, hold +0.051 ns.
- Flat timing clean in both modes at ss, tt and ff; function mode::

    flat func ss_100C_1v60: setup WNS                  0.214 ns  limit    >= 0  PASS
    flat func ss_100C_1v60: clk insertion              5.008 ns  limit  <= 6.0  PASS
    flat func ss_100C_1v60: clk skew                   0.353 ns  limit  <= 0.6  PASS
    flat func tt_025C_1v80: hold WNS                   0.119 ns  limit    >= 0  PASS
    flat func ff_n40C_1v95: hold WNS                   0.051 ns  limit    >= 0  PASS

What it costs: the top's hold slack at sign-off falls from +0.113 to
+0.051 ns, and flat hold at ff from +0.114 to +0.051 ns. The old figures came
from the padding; the new ones are the hold eco's 0.05 ns aim on the
extraction, on top of the 0.05 ns hold uncertainty and the derates that the
constraints already carry. Top setup at sign-off is +0.376 ns against
+0.389, and flat setup at ss +0.214 ns against +0.243.

The whole sign-off of both levels and every own check ran on this design in
run record 14 (the record and release runs). Later, the router's own option
for the padding moved from the layout scripts into the router's hooks
(``tools/hooks``); the top and lane rebuilt from that commit, 5c9d6b0, equal
this build byte for byte.

An own check
------------

``make hold-cells`` counts the cells that hold repair left in the top's
final netlist (hold repair names them ``hold<N>`` at every stage) and fails
over 150. ``make hold-cells-bad`` passes only when the count fails on a
netlist cut short and on a limit one under the count; it was run on
attempt 2's build and did. Both run in CI and in ``make signoff``. The check
sees the cells that stay in the netlist: a hold cell that a later repair
removed is not counted (none was, in attempt 3: the stage logs add up to
the same 127).

Not checked here
----------------

The four-pass builds of the variants were read by their stage logs and the
flow's own reports, not by sign-off. The build with the input nets held
stopped before its GDS.
