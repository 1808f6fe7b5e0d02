Clock power and the top's hold buffers
======================================

Release 1.0 left two large costs: the lane's clock tree, which raised the
lane's sign-off power from 20.3 to 31.5 mW, and the top's hold repair, which
adds 1,692 cells. We tried to recover both at their cause. Neither target was
met without giving up a budget, so release 1.1 keeps the design of release 1.0
and adds the power tables below. The two misses are listed in
``signoff/pending`` and in the README.

Power by group
--------------

Sign-off power at tt with the workload's activity, by the groups that sign-off
reports. Release 1.0 and release 1.1 are the same design, and both columns
were read from sign-off runs of it (release 1.0 from record 10, release 1.1
from the record run of 932e5ff in run record 12). At the top the lanes count
as macros, at the activity that they see in the top's bench. The SRAMs have a
typical view only, and their power is an estimate. Written by
``scripts/power_table.py``::

  ========  =================================  ===========  ===========
  level     group (mW)                         release 1.0  release 1.1
  ========  =================================  ===========  ===========
  fit_lane  clock network                      16.0         16.0
  fit_lane  registers                          7.2          7.2
  fit_lane  combinational logic                8.4          8.4
  fit_lane  total                              31.5         31.5
  itof_top  clock network                      7.7          7.7
  itof_top  registers                          5.0          5.0
  itof_top  combinational logic                2.3          2.3
  itof_top  macros                             210.4        210.4
  itof_top  total                              225.4        225.4
  itof_top  of the macros, 8 SRAMs (estimate)  44.3         44.3
  itof_top  of the macros, 4 lanes             166.1        166.1
  ========  =================================  ===========  ===========

Half of the lane's power is its clock network. By instance, release 1.0's
lane tree spends 7.3 mW in the 130 feeds (about 15 pF of star wire that
toggles every cycle), 3.3 mW in the leaves, 2.5 mW in the 886 gate copies, all
clocked every cycle, 1.8 mW in the plain stand-ins and 0.6 mW in delay
buffers. The gates themselves are open for 1.75% of the cycles (median) in the
workload, so almost all of that is spent above the gates.

The lane's tree, gated at the root of each group
------------------------------------------------

The plan moved each gate to the root of its registers, fed the gates from the
pin by a matched tree of inverters (root at the pin, four inverters at the
centre, sixteen at the quadrant centres, taps at the centres of sixteen
squares), and kept the plain registers at the gates' depth. A review of the
plan before it was built is in the design review (Lane tree review). Three
designs were built on the placed lane of release 1.0, each read at the tree
stage, and the last one also routed and read by sign-off's power check.
Arrivals below are at ss, on placement estimates with the constraints'
driving cell, unless marked as the slow view.

======================================  ==================  ======  =========
design                                  registers (ns)      spread  power
======================================  ==================  ======  =========
release 1.0: gate copy per leaf         1.606 to 1.776      0.170   31.5 mW
1: one gate a group, buffer after it    1.50 to 2.57        \-      not routed
2: one gate a group, split buffer       1.51 to 2.51        \-      not routed
3: copies past two leaves, best spread  1.636 to 1.835      0.198   26.5 mW
3: copies past two leaves, best power   1.474 to 1.816      0.342   23.9 mW
======================================  ==================  ======  =========

Designs 1 and 2 are read before balancing, at the tree stage, and their best
build is shown. The other rows are the slow view's clock tree paths (rising
edge at the smallest slew) after routing.

* Design 1 hung every leaf of a group from its one gate, with a buffer after
  the gate where the leaves spread beyond 250 um. The gate cell drives about
  35 fF within the 0.2 ns clock slew, and 113 of the 240 groups load it more
  (the six context groups of 185 registers each carry about 0.43 pF of leaves
  and 1.2 mm of wire). With the buffer, a group's registers came 0.25 to
  0.45 ns after those of a small group, and the balance can only delay, so the
  whole tree would have followed them past the 2.0 ns share.
* Design 2 split that buffer into its two halves, an inverter beside the gate
  and inverter leaves over the group, which costs about one buffer's delay.
  One inverter could not drive the group's leaves (slew 0.44 ns); four of
  them loaded the gate to a 1.1 ns slew.
* Design 3 keeps one gate for groups of up to two leaves within 150 um and
  copies the gate for each further pair: 584 gates (240 and 344 copies) from
  47 taps. Plain registers hang from small stand-ins and leaves sized for
  power. Leaves are balanced first, since delay below a gate costs about 2%
  of delay above it. The lane's sign-off power fell to 23.9 to 26.5 mW over
  six builds, but no build spread the registers less than 0.198 ns in the
  slow view, against the specification's 0.18 ns, and the builds under
  25 mW spread them over 0.22 to 0.34 ns. Setup at ss was +0.195 to
  +0.33 ns and hold at ff +0.100 ns at the tree stage.

What bounds the power of design 3, by instance (23.9 to 24.5 mW in its
builds with a small plain branch): the 1,129
plain registers' clock pins and leaves (about 2.0 mW for their leaves, 0.6 mW
for stand-ins and delays, plus their pins in the register group), the 344
copies that still toggle every cycle (1.8 mW for all 584 gates and most of the
taps' 2.2 mW), and the arms and trunk (1.2 mW). Without copies the estimate
comes under 23 mW, but then the gate drive sets the insertion as in designs 1
and 2.

What bounds its spread: the balance picks each cell's size and an optional
delay cell from a ladder, within the 0.2 ns slew. At the light loads of a
delay cell, a smaller buffer is faster rather than slower, so some leaves had
no later form that stayed under the target, and a clkdlybuf4s15 step
(0.3 ns) overshoots. Leaves of clkbuf_4 size came out 0.10 to 0.12 ns later
on the routed extraction than on the estimate, against 0.04 ns for the larger
sizes. A picture of the third design's upper tree (root, trunk, arms and taps
kept, lower nets left out) is ``images/lane_tree_gated.png``.

Since design 3 spends more of the skew within ``clk`` than the lane's 0.18 ns
share, release 1.1 keeps the tree of release 1.0. The three designs were
built from work that did not land in the repository, so none of their tree
scripts is in it. The third design's tree stage was written again from this
record and is the lane's flow on main from commit 2db1761 on; it builds the
same 584 gates, 107 stand-ins and 993 leaves (run record 16). A later pass would need a measured choice of each cell's
form on the routed extraction, as the top's clock eco does for its taps, and
fewer copies.

The top's hold buffers
----------------------

The top's hold repair inserts 1 buffer at the tree stage, 1 and then 1,084
(831 endpoints) at global route, and 567 in the hold eco (606 cells added or
resized), 1,692 in all. Every hold endpoint below the repair margin was
classified on the tree stage's database, routed globally as the route stage
does, and on the second clock eco's extraction:

==============================================  ===========  ==========
endpoints below the margin                      route stage  hold eco
==============================================  ===========  ==========
scan hop across taps (shift)                    229          142
scan hop from a port (shift)                    3            2
register to register across gates (func)        405          225
top register to a lane or SRAM pin (func)       106          32
input port to register (func)                   87           42
==============================================  ===========  ==========

Every failing path runs between two clock gates' branches. Each gate has a
tap and a delay chain of its own, so launch and capture part at the feed,
about 0.6 ns into a 1.9 ns tree at ff, and the early and late derates on the
1.3 ns of unshared clock cost about 0.14 ns. Scan hops within one leaf have
+0.19 to +0.21 ns. The dispatcher's pipeline copies straight from one gated
stage to the next, and ``cal_data``, ``sample_data`` and ``result_ready`` have
a minimum input delay of 0 at the mean arrival.

One attempt: the top's clk chains were stitched again once the tree stood,
in the order of the tree (each leaf one run, sibling branches latest first),
which left 1,986 hops under one leaf, 327 under one tap and 26 across taps,
with chain lengths of 194, 781, 781 and 780 as before. The scan hops needing
repair at global route fell from 232 to 1, and the total to 1,295, but the
functional endpoints stayed, and the repair moved its padding onto the
``result_ready`` path: top setup at ss -0.018 ns. Keeping that net out of hold
repair met the top's setup (+0.084 ns at sign-off's timing) but failed flat
setup at ss by 0.105 ns. The change is not in release 1.1. Meeting the target
needs registers of consecutive pipeline stages to share their clock path
down to the last buffer, which is a change of the top's clock structure.

Sign-off runs
-------------

On 932e5ff, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the figures of
``runs/signoff.csv`` and the release run of release 1.1 followed from a clean
clone; both are in run record 12.

Not checked here
----------------

The third lane design was read by sign-off's power check only; its other
checks, the top on its views and flat timing were not run. The chain
re-stitch was run through the top's timing and flat ff hold, not through a
whole sign-off run.
