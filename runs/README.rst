Runs
====

One row a run that decided something. Slack in ns at ss_100C_1v60 (setup)
and ff_n40C_1v95 (hold) unless marked; area is standard-cell area with scan
flops.

===  =======  ========  ============  =======  =======  =======  ========  =====  ===========  ======
rec  commit   level     stage         WNS      TNS      hold     overflow  DRC    area (um2)   note
===  =======  ========  ============  =======  =======  =======  ========  =====  ===========  ======
01   4327129  fit_lane  synthesis     +0.08    0        \-       \-        \-     477,617      E = 2
01   4327129  fit_lane  synthesis     +0.01    0        \-       \-        \-     569,467      E = 4
02   990409d  fit_lane  synthesis     \-       \-       \-       \-        \-     380,588      shrunk
03   2787063  fit_lane  placement     +0.50    0        \-       \-        \-     380,588      ideal
03   2787063  fit_lane  route         +0.164   0        +0.071   0         0      418,033      routed
04   0ac3196  itof_top  placement     -0.62    -2.71    +0.19    \-        \-     90,257       scan
04   2787063  itof_top  placement     +1.00    0        +0.17    \-        \-     90,257       fixed
04   2787063  itof_top  global route  -0.891   -158.1   +0.101   138       \-     \-           open
05   c4981fb  fit_lane  sign-off      +0.263   0        +0.055   0         0      407,870      PASS
06   4c94ead  itof_top  route         +0.197   0        +0.104   0         0      131,030      routed
06   4c94ead  itof_top  sign-off      +0.234   0        +0.110   0         3      131,030      clocks
07   66fa58c  both      flat, ss      -0.063   -0.063   +0.425   \-        \-     \-           flat
07   \-       fit_lane  rebudget      -1.921   -21.44   +0.151   \-        \-     \-           undone
08   \-       both      flat, ss      +0.025   0        +0.458   \-        \-     \-           trial 1
08   \-       itof_top  global route  -0.502   -1.300   +0.155   \-        \-     \-           chain
08   \-       itof_top  global route  \-       \-       \-       GRT-0116  \-     \-           3 trials
08   318e376  itof_top  sign-off      +0.302   0        +0.089   0         0      \-           antenna
08   \-       both      flat, ss      -0.050   -0.530   +0.422   \-        \-     \-           stitch
08   8010ee3  fit_lane  sign-off      +0.144   0        +0.102   0         0      411,780      PASS
08   8010ee3  itof_top  route         +0.024   0        +0.038   0         0      \-           routed
08   8010ee3  both      flat, ss      +0.024   0        +0.178   \-        \-     \-           flat
08   8010ee3  itof_top  sign-off      +0.009   0        +0.064   0         1      138,490      m4.7
08   11adc06  itof_top  sign-off      +0.009   0        +0.064   0         0      138,490      PASS
09   2d8dd28  both      flat, ss      +0.302   0        +0.090   \-        \-     \-           skew
09   2d8dd28  itof_top  sign-off      +0.606   0        +0.090   \-        \-     \-           slew
09   c7d434d  both      flat, ss      +0.302   0        +0.102   \-        \-     \-           eco
09   d48ca59  fit_lane  sign-off      +0.243   0        +0.070   0         0      437,092      PASS
09   d48ca59  both      flat, ss      +0.182   0        +0.114   \-        \-     \-           budget
09   f8a0ee2  both      flat, ss      +0.240   0        +0.110   \-        \-     \-           flat
09   f8a0ee2  itof_top  sign-off      +0.389   0        +0.113   0         0      137,887      PASS
09   ada502a  both      sign-off      +0.243   0        +0.070   0         0      \-           record
10   aa4c3e7  fit_lane  release       +0.243   0        +0.070   0         0      437,092      PASS
10   aa4c3e7  itof_top  release       +0.389   0        +0.113   0         0      137,887      PASS
10   aa4c3e7  both      flat, ss      +0.243   0        +0.114   \-        \-     \-           flat
11   \-       fit_lane  tree          +0.242   0        +0.101   \-        \-     \-           26.5 mW
11   \-       fit_lane  tree          +0.322   0        +0.100   \-        \-     \-           23.9 mW
11   \-       itof_top  route         -0.018   \-       +0.145   0         0      \-           chains
11   \-       both      flat, ss      -0.105   \-       +0.114   \-        \-     \-           chains
12   932e5ff  fit_lane  release       +0.243   0        +0.070   0         0      437,092      PASS
12   932e5ff  itof_top  release       +0.389   0        +0.113   0         0      137,887      PASS
12   932e5ff  both      flat, ss      +0.243   0        +0.114   \-        \-     \-           flat
13   \-       itof_top  timing        +0.089   0        +0.050   \-        \-     \-           147 hold
13   \-       both      flat, ss      -0.052   -0.070   +0.050   \-        \-     \-           attempt 2
13   a9dbf2a  itof_top  timing        +0.376   0        +0.051   \-        \-     \-           127 hold
13   a9dbf2a  both      flat, ss      +0.214   0        +0.051   \-        \-     \-           attempt 3
14   a9dbf2a  fit_lane  sign-off      +0.243   0        +0.070   0         0      437,092      record
14   a9dbf2a  itof_top  sign-off      +0.376   0        +0.051   0         0      130,286      record
14   5c9d6b0  fit_lane  release       +0.243   0        +0.070   0         0      437,092      PASS
14   5c9d6b0  itof_top  release       +0.376   0        +0.051   0         0      130,286      PASS
14   5c9d6b0  both      flat, ss      +0.214   0        +0.051   \-        \-     \-           flat
15   \-       fit_lane  sign-off      +0.202   0        +0.046   0         0      428,761      25.5 mW
15   \-       itof_top  route         +0.357   0        +0.050   0         0      \-           311 hold
15   \-       both      flat, ss      +0.289   0        +0.050   \-        \-     \-           attempt 4
16   e07fcec  fit_lane  sign-off      +0.126   0        +0.088   0         0      424,960      25.9 mW
16   cb91885  fit_lane  route         +0.142   0        +0.101   0         0      \-           25.8 mW
16   4f6a2e6  both      flat, ss      +0.144   0        +0.050   \-        \-     \-           52 hold
16   25e1b66  itof_top  route         -0.28    -0.34    +0.051   0         0      \-           gated
16   25e1b66  itof_top  route         +0.407   0        +0.051   0         0      \-           32 hold
16   25e1b66  both      sign-off      +0.548   0        +0.051   0         0      128,327      record
17   dfe7f56  fit_lane  release       +0.243   0        +0.070   0         0      437,092      PASS
17   dfe7f56  itof_top  release       +0.548   0        +0.051   0         0      128,327      PASS
17   dfe7f56  both      flat, ss      +0.243   0        +0.051   \-        \-     \-           flat
18   \-       itof_top  route         +0.102   0        +0.051   0         0      \-           fence
18   \-       itof_top  route         -0.306   -1.296   +0.051   0         0      \-           copies
18   4b1368d  itof_top  sign-off      +0.204   0        +0.051   0         0      128,995      202.5 mW
18   4b1368d  both      flat, ss      -0.185   -4.514   +0.244   \-        \-     \-           shift
18   \-       itof_top  route         -0.119   \-       +0.051   0         0      \-           test_mode
18   4fa9b4b  fit_lane  sign-off      +0.144   0        +0.085   0         0      425,098      record
18   4fa9b4b  itof_top  sign-off      +0.348   0        +0.051   0         0      131,086      record
18   4fa9b4b  both      flat, ss      +0.144   0        +0.051   \-        \-     \-           12 hold
19   b9d4ab1  fit_lane  release       +0.144   0        +0.085   0         0      425,098      PASS
19   b9d4ab1  itof_top  release       +0.348   0        +0.051   0         0      131,086      PASS
19   b9d4ab1  both      flat, ss      +0.144   0        +0.051   \-        \-     \-           flat
20   \-       itof_top  ECO, route    -1.243   \-       +0.204   0         0      \-           3 operands
20   \-       itof_top  ECO, route    -0.226   \-       +0.207   0         0      \-           extracted
20   107b0ae  itof_top  ECO sign-off  +0.338   0        +0.051   0         0      131,281      record
20   107b0ae  both      flat, ss      +0.144   0        +0.051   \-        \-     \-           ECO 1
21   612cbd3  fit_lane  release       +0.144   0        +0.085   0         0      425,098      PASS
21   612cbd3  itof_top  release       +0.348   0        +0.051   0         0      131,086      PASS
21   612cbd3  itof_top  ECO release   +0.338   0        +0.051   0         0      131,281      PASS
21   612cbd3  both      flat, ss      +0.144   0        +0.051   \-        \-     \-           ECO 1
22   \-       itof_top  sign-off      -0.036   -0.523   +0.055   0         0      132,810      try 1
22   \-       itof_top  global route  -3.727   -140.5   \-       \-        \-     \-           try 2
22   \-       itof_top  route         +0.193   0        +0.048   0         0      \-           try 3
22   \-       fit_lane  sign-off      +0.208   0        +0.068   0         0      434,275      record
22   \-       itof_top  sign-off      +0.223   0        +0.051   0         0      136,010      try 6
22   \-       itof_top  route         +0.188   0        +0.052   0         0      \-           try 7
22   \-       both      flat, ss      +0.304   0        +0.258   \-        \-     \-           try 7
23   74cfa14  fit_lane  release       +0.208   0        +0.068   0         0      434,275      PASS
23   74cfa14  itof_top  release       +0.189   0        +0.052   0         0      134,850      PASS
23   74cfa14  both      flat, ss      +0.189   0        +0.258   \-        \-     \-           flat
===  =======  ========  ============  =======  =======  =======  ========  =====  ===========  ======

The lane's first routed run before commit 578dd34 missed setup by 0.44 ns
(record 03). From record 09 on, every figure rests on each corner's own
extraction. In record 09, "skew" failed flat skew at ss (0.675 ns), "slew"
failed sign-off's electrical check (a ``--only`` run), "budget" left the
template bus into ``u_lane3`` over its budget, and "record" is the clean
clone's ``make signoff`` with ``--record`` (lane figures shown). In record
11, "26.5 mW" and "23.9 mW" are the gated lane tree's builds of best spread
and best power (tree stage, not released), and "chains" the top's chains
stitched along its tree (the flat row with that route's hold repair kept off
``result_ready``). In record 13, "timing" rows are sign-off's timing and
electrical checks alone (``--only``), "147 hold" and "127 hold" the hold
cells of attempts 2 and 3, and the flat rows their flat timing. In record 14,
"record" is ``make signoff`` with ``--record`` on the working tree. In
record 15, the lane row is sign-off without ``--release`` (all passed but
the record check), the top row the flow's own final timing with its 311
hold cells, and the flat row the fourth lane tree's flat timing (not
released). The builds of records 11 and 15 came from work that did not land
in the repository, so their rows name no commit. The lane's flow on main
rebuilds their tree stage from commit 2db1761 and routed rounds written
again from record 15 from 4f6a2e6 on (record 16). In record 16, the lane
rows are the gated lane (sign-off without ``--release``, all passed but the
record check, and the flow's own final timing), "52 hold" the top on the
e935ca1 gated lane with its flat timing, "gated" the top on the cb91885
gated lane, which missed setup, and "32 hold" the top on release 1.2's lane
under the same flow (flow's own final timing), and "record" is ``make
signoff`` with ``--record`` on 25e1b66 (top figures shown). In record 18,
"fence" is the gated lane's top with the reset synchronizer fenced mid-die
(it also passed sign-off), "copies" the same flow on release 1.2's lane,
"202.5 mW" the 4b1368d top's sign-off, "shift" that build's flat timing,
which failed in shift mode (hold column at ss), "test_mode" a working-tree
build whose layout-only ``test_mode`` path missed, and "record" ``make
signoff`` with ``--record`` on 4fa9b4b, whose flat row counts 12 hold cells.
In record 22, "try 1" to "try 7" are the top's builds with spares in the
order that the record gives, "record" the lane's sign-off with ``--record``
(its GDS is try 7's), and try 6 passed sign-off but missed the budget table.
Records:

- 01_first_synthesis.rst
- 02_lane_area.rst
- 03_lane_layout.rst
- 04_top_placement.rst
- 05_lane_signoff.rst
- 06_top_signoff.rst
- 07_flat_timing_and_budgets.rst
- 08_second_pass.rst
- 09_closure.rst
- 10_release.rst
- 11_clock_power_and_hold.rst
- 12_release_1_1.rst
- 13_top_hold_repair.rst
- 14_release_1_2.rst
- 15_lane_tree_routed_balance.rst
- 16_gated_lane_and_hold_aware_taps.rst
- 17_release_1_3.rst
- 18_gated_lane_released.rst
- 19_release_1_4.rst
- 20_eco1.rst
- 21_release_1_5.rst
- 22_revision_b.rst
- 23_release_1_6.rst (with budget_table.rst, regenerated from its build)

Releases
--------

A release is named by its commit on main, and each was rebuilt from a clean
clone by ``make signoff`` with the release bars, both levels SIGNOFF PASS and
every own check passed.

=======  =======  ==========
release  commit   run record
=======  =======  ==========
1.0      aa4c3e7  10
1.1      932e5ff  12
1.2      5c9d6b0  14
1.3      dfe7f56  16, 17
1.4      b9d4ab1  18, 19
1.5      612cbd3  20, 21
1.6      74cfa14  22, 23
=======  =======  ==========

Release 1.0 is the design signed off in record 09. Both GDS files of its
release build equal those of record 09 byte for byte.

Release 1.1 carries the design of release 1.0, with both GDS files equal to
it byte for byte. It adds our own release 1.1 targets for the lane's power
(23.0 mW) and the top's hold cells (150), sign-off power by group for both
levels, and the review of the lane tree plan (Design review, section Lane
tree review). Both targets were missed and listed in ``signoff/pending``.
Three lane trees gated at the root of each group brought the lane from 31.5
to 23.9 to 26.5 mW, but spread its registers over 0.20 to 0.34 ns against
the lane's 0.18 ns share of the skew, so none was released (record 11).
Those trees were built from work that did not land in the repository. The
third of them is rebuilt by the lane's flow on main from commit 2db1761 on
(record 16).

Release 1.2 keeps the lane of release 1.0 and changes only the top's hold
repair (record 13). The repair now works only on ends that miss hold, to
0 ns at global route and to 0.05 ns on the extraction after the clock ecos,
and pads no end that meets that. Setup is then repaired to the flat timing's
margin once more. The top's hold cells fell from 1,653 to 127, within the
target of 150, and its cell area from 137,887 to 130,286 um2. It cost hold
margin. The top's hold slack at sign-off is +0.051 ns against +0.113 ns, and
flat hold at ff +0.051 ns against +0.114 ns, because the old figures came
from padding.

===========================  ==================  ===================  ==================  ======================  =======================
figure                       1.0 (aa4c3e7)       1.1 (932e5ff)        1.2 (5c9d6b0)       1.3 (dfe7f56)           1.4 (b9d4ab1)
===========================  ==================  ===================  ==================  ======================  =======================
design and GDS               as built            equal to 1.0 byte    lane equal to 1.0,  lane equal to 1.0,      gated lane, top
                                                 for byte             top with the new    top with new clock      with its reset
                                                                      hold repair         rounds and hold eco     synchronizer mid-die
lane setup / hold, sign-off  +0.243 / +0.070 ns  +0.243 / +0.070 ns   +0.243 / +0.070 ns  +0.243 / +0.070 ns      +0.144 / +0.085 ns
top setup / hold, sign-off   +0.389 / +0.113 ns  +0.389 / +0.113 ns   +0.376 / +0.051 ns  +0.548 / +0.051 ns      +0.348 / +0.051 ns
flat setup ss / hold ff      +0.243 / +0.114 ns  +0.243 / +0.114 ns   +0.214 / +0.051 ns  +0.243 / +0.051 ns      +0.144 / +0.051 ns
flat insertion / skew, ss    5.140 / 0.381 ns    5.140 / 0.381 ns     5.008 / 0.353 ns    4.988 / 0.478 ns        5.081 / 0.307 ns
top hold cells (target 150)  1,653               1,653, open          127, met            32, met                 12, met
top cell area                137,887 um2         137,887 um2          130,286 um2         128,327 um2             131,086 um2
lane / top power             31.5 / 225.4 mW     31.5 / 225.4 mW      31.5 / 225.2 mW     31.5 / 225.1 mW         25.8 / 202.7 mW
lane spread, slow view       0.170 ns            0.170 ns             0.170 ns            0.170 ns                0.144 ns
power by group               not reported        both levels          both levels         both levels             both levels
lane power target 23.0 mW    none                open, three lane     open, as in 1.1     open, gated option      open, 25.8 mW
                                                 designs (record 11)                      25.8 mW (record 16)     (record 18)
lane tree plan review        none                nine cases           as in 1.1           as in 1.1, plus C1-C10  as in 1.3
===========================  ==================  ===================  ==================  ======================  =======================

After release 1.2, a fourth lane tree took record 11's gated tree and
balanced its leaves again on the routed extraction in three clock eco rounds
(record 15). The lane then read 25.5 mW and spread its registers 0.131 ns in
the slow view, within both the specification's 0.18 ns and the 0.15 ns
target, and passed sign-off but for the record check. The top built on it
needed 311 hold cells against 150, so it was not released. That build also
came from work that did not land in the repository. Its rounds were written
again on main as the gated lane option, which release 1.3 does not use
(record 16). On main, the routed-level
check reads every eco round from commit 94dc720 on. Before it, the check left
the top's second clock eco unread, and those reports were clean on a rebuild
of release 1.2.

Release 1.3 keeps the lane of release 1.0 and changes the top's clock ecos
and hold repair (record 16). Three routed rounds set each tap by the number
and sizes of its delay cells and set taps up to 0.15 ns early where that
leaves fewer paths between taps short of hold, and hold is repaired once,
on the extraction of the balanced tree, after setup. The top's hold cells
fell from 127 to 32, and the same flow on the gated lane option needs 41.
Its top setup at sign-off rose to +0.548 ns, and the skew within ``clk``
rose to 0.478 ns by the taps' offsets. The gated lane tree stands on main as
``LANE_TREE=gated`` (25.8 mW, 0.144 ns of spread in the slow view), but the
top built on its last view missed setup, so it is not released.

Release 1.4 carries the gated lane tree of record 16 and changes the top's
floorplan and layout constraints (record 18). The ``clk`` reset synchronizer
and its ``test_mode`` select stand fenced at the middle of the die, so that
no lane's ``rst_n`` lies more than about 1.3 mm from it; layout holds
``rst_n``'s paths into the lanes to the shift-mode bound less the lanes'
own clock insertion, leaves the static ``test_mode`` untimed, and the hold
eco repairs setup to 0.15 ns. The lane fell from 31.5 to 25.8 mW and its
spread from 0.170 to 0.144 ns, the block from 225.1 to 202.7 mW, and the
top's hold cells from 32 to 12 (18 on release 1.2's lane). The lane's setup
margin fell from +0.243 to +0.144 ns, on the template address into the
gate copies, whose clocks come from the taps ahead of the registers.

Release 1.5 (commit 612cbd3) is release 1.4's base (b9d4ab1) with ECO 1,
which rounds the distance to nearest (record 20). A clean clone's ``make
signoff`` rebuilt the lane, the base top and the ECO's top, all three
SIGNOFF PASS with the release bars, and every own check of the base and of
the ECO passed (record 21). The lane's and the base top's GDS are release
1.4's byte for byte, and the ECO's top's is record 20's.

=============================  ======================  ===============================
figure                         1.4 (b9d4ab1)           1.5 (612cbd3, ECO 1)
=============================  ======================  ===============================
distance                       truncated               rounded to nearest, half up
lane                           as built                1.4's, unchanged
top                            as built                1.4's routed top, 48 cells out,
                                                       76 in, none moved, 247 nets
                                                       rerouted
top setup / hold, sign-off     +0.348 / +0.051 ns      +0.338 / +0.051 ns (new cone)
flat setup ss / hold ff        +0.144 / +0.051 ns      +0.144 / +0.051 ns
flat insertion / skew, ss      5.081 / 0.307 ns        5.081 / 0.307 ns
top hold cells (target 150)    12                      12
top cell area                  131,086 um2             131,281 um2
lane / top power               25.8 / 202.7 mW         25.8 / 202.7 mW
top mutants all / control      28 of 30 / 18 of 20     28 of 30 / 18 of 20
=============================  ======================  ===============================

Release 1.6 (commit 74cfa14) is revision B: ECO 1 taken into the sources,
and both levels laid out again with spare-cell groups, 49 a lane and 40 at
the top, each of 14 cells (record 22). ``eco/eco1`` and ECO 1's layout
stages left main, so release 1.5 rebuilds from its own commit. A clean
clone's ``make signoff`` gave SIGNOFF PASS at both levels with the release
bars, and every own check passed (record 23). Record 23 compares 1.5 with
1.6 figure by figure and explains each loss: the top's setup fell to
+0.189 ns on the ``rst_n`` recovery bound, the lane's hold to +0.068 ns on
an input, flat skew rose to 0.521 ns within the 0.6 ns limit, and the
lane's spread is 0.1506 ns, listed against its 0.15 ns target.
