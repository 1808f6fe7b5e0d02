Closure: corner extraction, the lane's tree, the top's routed clock and margins
===============================================================================

Both levels rebuilt from commit d48ca59 (lane) and f8a0ee2 (top) with
``make lane top`` at 8 threads, then the whole sign-off of each level with
``--record``, flat timing in both modes at ss, tt and ff, and the budget
table. A rebuild of the top at 6 and at 8 threads gave the same GDS byte for
byte. Trials were built in copies of the tree and judged on the routed
reports, flat timing and ``--only`` sign-off runs.

Extraction at each corner
-------------------------

The lane's views, the routed reports and flat timing all read one nominal
extraction. Each level's routed DEF is now extracted once a corner with the
kit's rule set for it: maximum RC at ss, nominal at tt, minimum at ff. The
router's own extraction was tried first. With the same maximum rules it read
277.55 pF of total net capacitance on the lane where OpenROAD, as sign-off
runs it, read 245.84 pF, so the flow uses OpenROAD for this step (see the
tools note).

On the build of 8010ee3 the lane's slow view then read a tree of 2.35 to
2.62 ns, and flat timing at ss failed on skew (0.675 ns against 0.6). A
sign-off run also found seven pins over the slew limit (up to 2.50 ns against
1.5) and three over their load limit at ss, all on buffers that hold and
antenna repair had added after the slew repair at global route, at the far
end of nets that cross the row of lanes. The route stage now repairs slew and
load once more after them.

The lane's clock tree
---------------------

The stock tree's root stood 470 um from the clock pin (0.33 ns of wire and a
0.72 ns stage at a 0.44 ns slew), 119 gates had been sized to drive 1, and
each gate's registers spread over 300 to 700 um with two buffer levels under
every gate. Three designs were built from the floorplan, each read in the
latency report and a picture of the tree:

======================================  ===============  ======  ==============  ==============
design                                  view (ns)        spread  ss setup/hold   ff setup/hold
======================================  ===============  ======  ==============  ==============
stock tree (8010ee3)                    2.349 to 2.621   0.272   +0.235/+0.442   +2.006/+0.101
1: trunk, 128 feeds, a gate per leaves  1.602 to 2.185   0.583   +0.296/+0.308   +2.099/+0.060
2: inverter root, finer balance         1.736 to 1.976   0.240   +0.196/+0.359   +2.153/+0.095
3: a gate copy per leaf, form search    1.606 to 1.776   0.170   +0.242/+0.372   +2.061/+0.081
======================================  ===============  ======  ==============  ==============

The view figures are the first values of the clock tree path tables of pin
``clk``. The first design left a star of long feed and gate nets, every group
still spread by about 0.4 ns. In the second, leaves were stuck: a step down in
size either overshot or broke the 0.2 ns clock slew, and the smallest delay
cell adds about 0.18 ns. The third copies each gate beside every leaf and
tries each cell's sizes, alone or behind a small buffer, in rising delay;
7,584 of the 7,608 registers then fall in one 0.15 ns window. Insertion is
within the 2.0 ns share. The spread misses the 0.15 ns target by 20 ps and is
listed in ``signoff/pending``; the specification now gives the lane 0.18 ns
of the skew within ``clk``. The tree costs power: the lane's sign-off reads
31.5 mW against 20.3 mW with the stock tree, most of it in the 886 gates and
1,623 tree cells.

The gate copies' latches power up apart from the gate's, so the lane's
netlist equals the RTL only from the second clock edge. The equivalence job
now sets two settle ticks for the lane (EQUIVALENT in 100 s); without them it
ended with no answer after 197 s. Sign-off's own equivalence passes.

The top's routed clock
----------------------

The top's taps are balanced at the tree stage on placement estimates, within
0.15 ns. On the routed extraction at maximum RC their mean arrivals spread
over 5.42 to 6.00 ns, and a global-route estimate predicted the routed means
no better (correlation 0.78, 0.11 ns scatter). Two clock ecos now measure
each tap on the routed database's own extraction, take delay buffers out in
front of late taps and put small ones in front of early ones, and route the
changed nets with every other cell locked. The first round's buffers load
feeds that several taps share and moved those taps by up to 0.17 ns, hence
the second round. A hold eco then repairs hold on the eco's extraction at both
corners (567 buffers at a margin of 0.05 ns), and a drv eco repairs slew and
load once more on the hold eco's extraction.

::

  clock_eco:  taps: 34, mean arrivals 4.889 to 5.332 ns, target 4.907 ns
              delay buffers removed 32, added 59
  clock_eco2: taps: 34, mean arrivals 4.741 to 5.170 ns, target 5.170 ns
              delay buffers removed 0, added 42
  hold_eco:   hold repair: 606 cells added or resized
  drv_eco:    slew and load repair on the extraction: 4 cells added or resized

Clock by group after routing, late arrivals at ss (``final_clock_groups_ss.rpt``)::

  group        pins    first     last     skew
  lane_pins       4    3.397    3.487    0.089
  lane_regs       4    5.048    5.307    0.259
  srams          16    4.997    5.245    0.248
  top_regs     2342    5.002    5.287    0.285

With the lanes' tree at 1.8 ns, the lane view's setup arcs let the template
bus into ``u_lane3`` arrive 6.72 ns after that lane's mean clock arrival,
against its 6.5 ns budget. Layout now holds the lanes' job and template
inputs to 6.2 ns from the launching register's clock, as it holds ``rst_n``.

Tried and dropped: a hold margin of 0.1 ns in the hold eco (1,033 buffers,
0.17 ns of hold left at ff), one clock eco round (top registers spread
0.54 ns), and a 40% slew and load margin after hold repair (772 cells
changed, setup -0.005 ns, a slew miss left).

The worst paths
---------------

Each from the sign-off reports of these builds, or from flat timing
(``scripts/path_excerpt.py``). Launch and capture give the clock arrival at
the two registers, or for a port at its reference register. Flat timing's
path report gives two decimals, its summary three (+0.243 and +0.114 ns).

::

  fit_lane, setup, func ss: slack +0.243 ns
    from u_scheduler.loop_cycle[1] to u_solve.g_solve_shared.u_cross.high[30]
    launch clock 2.067 ns, capture clock 1.836 ns, 29 stages
    largest steps: _37080_/COUT (fa_2) 0.808, _37082_/COUT (fa_2) 0.785, _37081_/COUT (fa_2) 0.776
  fit_lane, hold, func and shift ff: slack +0.070 ns
    from job_samples[7] (input port) to u_intake.samples[1][7]
    launch clock 0.713 ns, capture clock 0.803 ns, 2 stages
  itof_top, setup, func ss: slack +0.389 ns
    from result_ready (input port) to u_collect.credits[2]
    launch clock 5.157 ns, capture clock 4.710 ns, 9 stages
    largest steps: _04763_/SUM (fa_1) 1.142, _04764_/COUT (fa_1) 0.937, _04767_/X (xor2_1) 0.303
  itof_top, hold, func and shift ff: slack +0.113 ns
    from scan_in[2] (input port) to u_dispatch.main_data[4] (SCD)
    launch clock 1.711 ns, capture clock 1.937 ns, 3 stages
  flat, setup, func ss: slack +0.240 ns
    the lane path above, in u_lane0: launch 5.260 ns, capture 4.720 ns
  flat, hold, func and shift ff: slack +0.110 ns
    from u_lane0/u_table.g_entry[38].stored[7] to u_lane0/u_table.g_entry[39].stored[15] (SCD)
    launch clock 1.740 ns, capture clock 1.960 ns, 2 stages

What limits each margin:

- Lane setup: the solver's cross product, a carry chain of full adders at
  0.8 ns each, with its capture register 0.23 ns earlier than the scheduler
  register that launches it. The lane's spread of 0.17 ns is most of that.
- Lane hold: an input with the budget's minimum delay of 0 ns, captured 90 ps
  after its reference register. With the top's own drivers on these pins,
  flat timing reads no hold path worse than +0.114 ns.
- Top setup: ``result_ready`` counts from the mean arrival, and the
  collector's credit counter is clocked 0.45 ns before it, ahead of an adder
  of its own. Before the clock ecos this path's slot was held by the
  collector's product, 9 ps, where the gated product registers were clocked
  0.43 ns early.
- Top and flat hold: scan hops between neighbouring registers, whose capture
  clock comes 0.22 ns after the launch.

Results
-------

======================================  ================  ================
figure                                  record 08         now
======================================  ================  ================
lane tree, slow view (ns)               2.20 to 2.50 (1)  1.606 to 1.776
lane sign-off setup / hold (ns)         +0.144 / +0.102   +0.243 / +0.070
lane power (mW)                         20.3              31.5
top sign-off setup / hold (ns)          +0.009 / +0.064   +0.389 / +0.113
top power with the lanes (mW)           180.6             225.4
flat setup, func ss (ns)                +0.024 (1)        +0.243
flat hold, ff (ns)                      +0.038 (1)        +0.114
flat hold, tt (ns)                      not run           +0.219
clk insertion, flat ss / tt / ff (ns)   5.227 (1)         5.140 / 2.891 / 1.917
clk skew, flat ss / tt / ff (ns)        0.534 (1)         0.381 / 0.256 / 0.188
pclk, flat ss (ns)                      not run           1.439 to 1.535
lane port groups covered                5 of 5 (1)        5 of 5
======================================  ================  ================

(1) with one nominal extraction for every corner.

Static IR drop at each rail, sign-off ``ir``, with 5 mW a SRAM (an estimate)::

  fit_lane  drop/VPWR  0.058111 % (at most 1), 1.05 mV at clk_feed_68 (403.88, 378.08)
  fit_lane  drop/VGND  0.057111 % (at most 1), 1.03 mV at _31916_ (379.27, 397.12)
  itof_top  drop/VDD   0.66922 % (at most 2), 12 mV at u_lane1 (1261.96, 467.12)
  itof_top  drop/VSS   0.60744 % (at most 2), 10.9 mV at u_lane1 (1261.96, 467.12)

Added, the two levels drop 0.727% on VDD and 0.665% on VSS against the
requirements' 3% a rail. Both figures rest on the SRAM power estimate.

Lane, whole run on the build of d48ca59 (``--record``)::

  figures: synth_cells=32861 cell_area_um2=4.3709e+05 power_mw=31.521 setup_slack_ns=0.24338 hold_slack_ns=0.070031
  SIGNOFF PASS fit_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Top, whole run on the build of f8a0ee2 (``--record``)::

  PASS  lvs          11 of 11 items passed, 479 s
  figures: synth_cells=4757 cell_area_um2=1.3789e+05 power_mw=225.38 setup_slack_ns=0.38903 hold_slack_ns=0.11285
  SIGNOFF PASS itof_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals now include the outline: 633,298 um2 for the lane (at most
640,000) and 6,980,600 um2 for the top (at most 7,000,000), both passed.

Mutants
-------

A new directed test, ``+test=harmonic`` beside ``template2``, runs two
generated template sets at the edges of the first-harmonic unit and checks
2 x 32 pixels bit-exact. It kills top mutant 90 (the divisor's rotate
condition) and lane mutants 0 and 97. The sign-off runs then catch 28 of 30
and 18 of 20 control mutants at the top, 29 of 30 and 18 of 20 at the lane.
Top 26, 96, 99 and 4 and lane 95, 107 and 14 change no output under any
input; the specification, section Mutants that no port shows, gives each
reason, and each was also applied by hand with all twelve runs still
passing.

Not checked here: the lane tree's spread target (listed), and the SRAMs at
any corner but typical, whose Liberty is typical only.
