20: ECO 1, the distance rounded to nearest
==========================================

ECO 1 rounds the distance to nearest, half up, on release 1.4's routed top
(ECO 1, in ``doc/``). Release 1.4's sources and databases are unchanged:
``make`` rebuilt nothing of the lane or the base top, and both GDS are the
ones of the release's record run. The ECO's own build, from the patched copy
to its GDS, takes about three minutes.

The cone
--------

Synthesis of the patched copy with the release's script gave 4,767 cells
against 4,735. ``scripts/eco_cone.py`` compares every register's next state
in both netlists on 8,192 patterns, drawn by start point and biased from
1/64 to 63/64 so that long carries occur. Exactly the sixteen registers
``u_collect.word[31:16]`` changed. With unbiased patterns only twelve of them
did, because the rounding reaches bits 28 to 31 only through carries of
twenty bits or more.

=====================================  ======================================
cone                                   figure
=====================================  ======================================
changed registers                      ``u_collect.word[31:16]``, their D pins
start points                           40 (``product_high[23:0]``, ``product_low[15:0]``)
old cone, removed                      48 cells
new cone, synthesized                  76 cells, 81 nets
cone repair, global route              15 cells resized
cone repair, extraction                8 cells resized
=====================================  ======================================

Timing of the new paths
-----------------------

The first form of the patch, ``product_high + product_low + 128``, was
synthesized as a ripple of full adders. Its path from ``product_low`` to
``word[31]`` read -0.80 ns at the slow corner on the global route, with the
other nets on their extraction, and the cone repair reached only +0.055 ns.
The word registers' clock arrives 0.6 ns before the product registers', a
skew that the release's clock rounds set and that the ECO may not change. Two
other forms were tried. One with a carry select gave +0.16 ns after repair
and 98 cells. The form that stands adds bit 7 of the low bytes' sum as a
second carry into bit 8, and the repair took it to +0.34 ns. The routed wires
read 0.57 ns slower than the global route's estimate (-0.226 ns on the
stage's own extraction), so the cone is repaired once more on that
extraction.

=============================  =========  ==========  ===========  =====================
worst new path (flow, ns)      release    placed      routed       after second repair
=============================  =========  ==========  ===========  =====================
setup, slow corner             +0.983     -1.243      -0.226       +0.345
hold, fast corner              +0.193     +0.204      +0.207       +0.207
=============================  =========  ==========  ===========  =====================

The release column is the old cone on the release's extraction. No hold
repair ran, and none was needed.

Routing and the frozen figures
------------------------------

Both incremental routes ended with no router marker and no antenna
violation (``function_eco_drc.rpt`` and ``function_eco_timing_drc.rpt``
empty, 0 nets in both antenna reports), and the hole finder found no gap.
Sign-off's frozen check, from the release's routed DEF, kept ports, pins,
pin order, outline, clock tree and placement::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 48 changes
  figures: cells_added=76 cells_removed=48 cells_resized=0 cells_moved=0 nets_rerouted=247

The frozen check does not count filler cells. The goals (no cell moved, at
most 250 added, at most 517 nets rerouted) passed.

Sign-off
--------

``signoff run signoff/itof_top_eco1.toml`` passed every check but record,
which wanted the ECO's first row in ``runs/signoff.csv``. The record run
(``--record``) followed::

  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  frozen       7 of 7 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
  figures: power_mw=202.73 setup_slack_ns=0.33774 hold_slack_ns=0.050854 synth_cells=4767 cell_area_um2=1.3128e+05

Setup at sign-off is +0.338 ns against the release's +0.348 ns, 10 ps less,
and hold +0.051 ns as before. The worst path is now the new cone's
(``product_low[0]`` to ``word[31]``), just ahead of the release's worst
(``result_ready`` to ``credits[2]``, +0.348 ns, unchanged). The cone repair
reached +0.345 ns in the flow's own timing and stopped there, since further
sizes gained less than they cost. The bench, gatesim on the patched netlist and
the ECO's final netlist, coverage and mutants ran on the patched RTL and
bench. Mutants caught 28 of 30 and 18 of 20 in control, and coverage reached
99.1% of lines and 98.7% of branches, all as in release 1.4.

Own checks
----------

- ``+test=rounding`` passes on the patched RTL and fails on the release's
  (``make eco1-bench-bad``: 200 of 432 results wrong, every low half of
  0x8000 or more).
- The ECO's final netlist is equivalent to the patched RTL, and not to the
  release's (``make equiv-eco1``, ``make equiv-eco1-bad``).
- The cone search fails on an unchanged netlist (``make eco1-cone-bad``).
- The release's checks after layout on the ECO's top (``make eco1-checks``)
  all passed: scan shift through the lane's 4 chains and the top's 20,
  the four-state reset check of both levels, 12 hold cells in the top's
  netlist (the release's 12, none added), the hand-off views written from the
  ECO's database and their check, flat timing in both modes at ss, tt and ff
  (setup +0.144 ns at ss, hold +0.051 ns at ff, ``clk`` insertion 5.081 ns
  and skew 0.307 ns), and the budget table, every budget covering its flat
  figure in all four lanes.
- Static IR drop passed at sign-off on the ECO's GDS.

The picture (``runs/images/eco1_cells.png``, from ``make eco1-picture``)
shows the ECO's 76 cells in red and the 48 removed in blue, among the
collector's other cells, at the south edge of the die. The old cone sat in
about 60 um beside the word registers; the new cells spread over about 250
um, toward their start registers, because each is placed at the mean of its
pins and legalized into the nearest free sites. That spread is why the
routed cone needed the second repair. Placing the new cells into the old
cone's sites first was not tried.

.. image:: images/eco1_cells.png

What was not done
-----------------
- Release 1.5 from a clean clone (``make signoff`` with ``--release``) was
  not run in this record. A clean clone's ``make ci`` at 784bc73
  passed its 35 steps in 24 minutes, and its lane, top and ECO GDS are equal
  byte for byte to those of this record's build.

Power at the top against the lane's own figure
----------------------------------------------

The top's power table had counted the four lanes at 143.3 mW, 35.8 mW a
lane, against the lane's own 25.8 mW. Sign-off gives each lane the power of
its own run, and each SRAM what its Liberty gives (5.5 mW, its clock pins'
energy) plus the configuration's 5.0 mW, which it adds after the timer's
instance table. ``scripts/power_table.py`` took the SRAMs from that table
alone, so their added 40.0 mW fell to the lanes. It now adds them, takes the
lanes as four times the lane's own figure, and fails unless both add up to
the macros' power. The block's 202.7 mW was right; its split is lanes 103.3
and SRAMs 84.3 mW. Releases 1.0 to 1.3 carry the same error (lanes 126.1,
not 166.1 mW).
