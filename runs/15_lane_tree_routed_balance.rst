The lane's gated tree, balanced on its routed extraction
========================================================

Run record 11 left the lane's tree gated at the groups' roots (its design 3)
unreleased: it took the lane from 31.5 to 23.9 to 26.5 mW, but its registers
spread over 0.198 to 0.342 ns in the slow view against the lane's 0.18 ns
share of the skew within ``clk``. That record named the next step: a
measured choice of each clock cell's form on the routed extraction, as the
top's clock ecos do for its taps. This record is that attempt, the fourth
at the lane's clock power. It met the spread, with room, and took the
lane to 25.5 mW, but the top built on that lane needs 311 hold cells against
the 150 of release 1.1's target, which release 1.2 meets with 127. It is not
released. Its builds came from work that did not land in the repository.
The rounds were written again from this record on main from commit 4f6a2e6
on, with changes that run record 16 gives, and release 1.3 carries them.
That work started from main's 94dc720, and the figures below come from one
build of it.

What was built
--------------

The tree stage is record 11's design 3, from work that did not land in the
repository either. It is an inverter tree from the north-centre pin to 47 taps,
584 clock gates (240 gates and 344 copies, each driving at most two leaves
within 150 um), 107 plain stand-ins, 993 leaves and 476 delay cells from
the tree stage's balance on placement estimates.

Three clock eco stages follow the route stage, each sourcing one leaf
balance script. That work named them ``clock_eco.tcl``, ``clock_eco2.tcl``,
``clock_eco3.tcl`` and ``leaf_balance.tcl`` under ``flow/fit_lane/``, and
none of them is in the repository. Files of those names on main were written
again from this record (run record 16). Each round reads the previous
checkpoint's own extraction at ss with maximum RC and measures every leaf as
the latest of its registers; a leaf's registers lie within 8 ps of each
other. It then:

1. takes the 0.12 ns window that holds the most registers;
2. tries the sizes of each clock gate (drive 1, 2, 4) and plain stand-in
   (``clkbuf_1`` to ``clkbuf_8``) whose registers lie outside it, and keeps
   the size that brings them furthest in, within the clock slew that they
   had or 0.2 ns;
3. tries each leaf still outside in every form, its size and a delay cell in
   front of it or none, and keeps the form nearest the window's centre
   within the same slew. Leaves that share a gate load its net, so they are
   tried in batches of one leaf a gate, each batch keeping its choice before
   the next;
4. legalizes only the changed cells, every other cell locked, takes out the
   wires of every net on them and routes them again, metal fill renewed.

========  ===================  ===========  ======================  ==============
round     routed arrivals at   leaves       gates and stand-ins     cells changed
          its input (ns)       outside      outside / resized       or added
========  ===================  ===========  ======================  ==============
1         1.895 to 2.204       162          159 / 127               267
2         1.995 to 2.264       25           26 / 13                 36
3         1.984 to 2.154       6            7 / 2                   7
final     2.000 to 2.137       \-           \-                      \-
========  ===================  ===========  ======================  ==============

A picture of the routed upper tree (root, trunk, arms and the taps' nets
to the gates and stand-ins, the shorter nets left out) is
``images/lane_tree_routed_balance.png``, drawn by that work's version of
``scripts/clock_picture.tcl``.

Two builds on the way, read the same way: the first round alone, without the
gate step, left the slow view's spread at 0.230 ns; three rounds with the
gate step but with a gate's leaves tried together left it at 0.191 ns, since
two leaves of one gate, one early and one late, each moved the other.

The lane at sign-off
--------------------

``signoff run signoff/fit_lane.toml`` with an ``--out`` of its own on the
third build: every check passed except ``record``, which compares the
figures with ``runs/signoff.csv`` of release 1.2; the lock check had no
lock to compare in that working copy. Power by group is sign-off's, with
the workload's activity:

===============================  ===========  ===============
lane                             release 1.2  this attempt
===============================  ===========  ===============
clock network (mW)               16.0         10.0
registers (mW)                   7.2          7.1
combinational logic (mW)         8.4          8.4
total (mW)                       31.5         25.5
slow view, clock tree path (ns)  1.606-1.776  1.677-1.807
spread in the slow view (ns)     0.170        0.131
setup, ss (ns)                   +0.243       +0.202
hold, ff (ns)                    +0.070       +0.046
cell area (um2)                  437,092      428,761
clock gates (copies)             886          584 (344)
===============================  ===========  ===============

The slow view's figures are the first values of the clock tree path tables
of pin ``clk``, rising edge at the smallest slew. Both of the lane's clock
targets are met: spread 0.131 ns against the specification's 0.18 ns and
the 0.15 ns target, and insertion 1.807 ns within the 2.0 ns share. The
lane's power target of 23.0 mW is not: the 344 gate copies and 1,129 plain
registers still take their leaves' power every cycle, as in record 11.
Without the eco the same tree stage read 25.2 mW (a ``--only power`` run)
and 0.295 ns of spread, so the balance cost 0.3 mW. Setup fell by 41 ps and
hold by 24 ps against release 1.2: the window puts the registers later on
average (the slow view's earliest register is 71 ps later), and hold at ff
binds on the lane's inputs, whose budget counts from the tree's mean
arrival. The gate copies stay, so the lane's equivalence still compares from
the second clock edge.

Excerpt of the lane's sign-off::

  PASS  power        3 of 3 items passed, 335 s
  PASS  lvs          9 of 9 items passed, 436 s
  PASS  drc          3 of 3 items passed, 647 s
  FAIL  record       17 of 19 items passed, 0 s
  figures: ... power_mw=25.54 period_ns=10 setup_slack_ns=0.20173 hold_slack_ns=0.046161 ...
  SIGNOFF FAIL fit_lane (not signed off): 27 passed; failed: record

The top on this lane
--------------------

The top was built on that lane with the flow of release 1.2, unchanged.
Flat timing passed in both modes at ss, tt and ff: setup at ss +0.289 ns
(release 1.2: +0.214), hold at ff +0.050 ns (+0.051), ``clk`` insertion
5.163 ns and skew 0.431 ns at ss (5.008 and 0.353). The routed-level check
passed. The top's hold cells did not:

===================================  ===========  ============
top                                  release 1.2  this attempt
===================================  ===========  ============
hold ends at global route            112          161
hold cells at global route           1 + 116      2 + 211
ends under 0.05 ns after clock ecos  10           109
hold cells in the hold eco           9            98
hold cells in all (target 150)       127          311
===================================  ===========  ============

The ends are all the top's own: the dispatcher's ``cal_word`` behind the
``cal_data`` inputs, whose minimum input delay counts from the mean arrival,
its stage-to-stage ``samples`` copies, and after the ecos its
``u_store`` buffers. Each of those lies between two clock gates of the top
with taps of their own, and its hold slack is the difference of two taps'
arrivals. The top's clock ecos move a tap in steps of one ``clkbuf_2``,
about 0.2 ns, and reach tap means within 0.18 to 0.20 ns in both builds,
but which neighbouring taps come out late against each other changes with
any change of the lane's view, since the top's synthesis and its tree's
target both read it. The count of release 1.2 therefore rests on where its
taps happened to fall; this is listed as a weakness of the top's tree in the
README.

``signoff run signoff/itof_top.toml`` on this top, with an ``--out`` of its
own, passed every check but two: ``levels``, since the lane's own report
said FAIL (its record check), and ``record``, since the figures moved from
release 1.2's. The block's sign-off power fell from 225.2 to 201.3 mW
(clock network 7.6, registers 5.0, combinational 2.1, macros 186.5 against
210.4, the SRAMs' share an estimate as before); hold +0.050 ns::

  FAIL  levels       0 of 1 items passed, 0 s
          fail fit_lane: .../report.json says FAIL
  FAIL  record       18 of 20 items passed, 0 s
          fail power_mw: 201.28, recorded as 225.16 (within 4.5)
          fail setup_slack_ns: 0.64184, recorded as 0.37596 (within 0.2)
  figures: ... cell_area_um2=1.3031e+05 ... power_mw=201.28 period_ns=10 setup_slack_ns=0.64184 hold_slack_ns=0.05035 ...
  SIGNOFF FAIL itof_top (not signed off): 28 passed; failed: levels, record

Decision
--------

Not released. Releasing it would trade the top's hold-cell target, met in
release 1.2, for 6.0 mW a lane (24 mW of the block's 225 mW) and the lane's
spread target, with the lane's power target still open. A later pass needs
the top's taps balanced with the hold of neighbouring gates' paths in view,
or consecutive dispatcher stages on one clock path to the last buffer (as
run record 11 found for the chains), before this lane can be released.

Not checked here
----------------

On this attempt's builds, sign-off ran at both levels without
``--release`` and flat timing ran; the own checks other than the routed-level
check and the hold-cell count (scan shift, four-state reset, equivalence,
lane probes, budget table, hand-off check) were not run, and no
``--record`` or clean-clone run was made.
