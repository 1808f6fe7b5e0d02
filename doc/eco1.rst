ECO 1: distance rounded to nearest
==================================

This note describes ECO 1 as it was made for release 1.5 (commit 612cbd3),
on release 1.4's routed top. From revision B the change stands in the
sources, and the ECO's patches, make include and sign-off configuration are
gone from the main branch. The make targets named below exist only at
release 1.5's commit, which rebuilds the ECO as released.

Release 1.4 truncates the distance, ``distance = (phase * scale) >> 16``, so
every distance reads half an LSB short on average. ECO 1 rounds to nearest,
half up::

    distance = (phase * scale + 2^15) >> 16

Both operands are unsigned 16-bit, so the largest result is 0xFFFE and nothing
saturates. The phase, amplitude, flags, the result word's layout, the lanes,
the registers and every port stay as they are.

Release 1.4 is the frozen base. Its RTL, testbench, model, vectors,
constraints and scripts are not edited, and ``make`` still rebuilds its
databases. The change is made as a patch and a scripted stage on the base's
routed top.

The change in the RTL
---------------------

The collector forms the product in two stages. The first registers
``product_high = phase * scale[15:8]`` and ``product_low = (phase *
scale[7:0]) >> 8``. The second adds them, so ``product`` counts from bit 8 of
the full product, and registers bits 23 to 8 of that sum as the distance in
``word[31:16]``. Bit 7 of ``product`` is bit 15 of the full product, so the rounding half
is 128 there. Let ``t`` be the sum of the low bytes, ``product_high[7:0] +
product_low[7:0]`` (nine bits). Adding 128 to it carries ``t[8] + t[7]``
into bit 8, so the patch writes the distance as::

    distance = product_high[23:8] + product_low[15:8] + t[8] + t[7];

The low byte of the first partial product is still dropped, since 2^15 is a
multiple of 2^8. The largest distance is 0xFFFE, so no bit is lost.

The plain form, ``product_high + product_low + 128``, was built first. Its
synthesis gives a ripple of full adders whose path from ``product_low`` to
``word[31]`` missed setup by 0.80 ns at the slow corner in the routed top,
where the word registers' clock arrives 0.6 ns before the product
registers'. The form above, with the cone repair below, meets it.

Only the sixteen registers ``u_collect.word[31:16]`` get a new next state.
Their clock gate (``u_word_gate``, enabled by ``product_valid``), their reset
(none), their scan data and scan enable pins and the chain order are
unchanged. The new cone starts at the ``product_high`` and ``product_low``
registers' outputs and ends at the sixteen D pins. In release 1.4's routed
top the old cone holds 48 cells, and the new one 76.

Patch and copy
--------------

``eco/eco1/`` holds the change as patches for ``patch -p1``: the RTL, the
model (``model/engine.py``), the testbench and a generator of the rounding
vectors. ``make`` copies ``rtl/``, ``model/``, ``tb/`` and ``tests/`` into
``build/eco1/src/`` and applies the patches there. ``tb/itof_tb.sv`` in the
repository stays equal to the locked one. The rounding vectors are committed
in ``eco/eco1/`` with their generator, and ``make`` regenerates them in the
copy and fails if they differ.

Synthesis
---------

The patched RTL is synthesized with the same script and settings as the
base's top (the lane as a box timed through its slow view) into
``build/eco1/itof_top/results/synth.v``. Registers keep their RTL names
through synthesis (``u_collect.word[20]$_DFF_P_``), so the changed registers
and the cone's start registers are found by name in both netlists.

A script compares every register's fan-in cone in the base's and the
patched synthesized netlists, with cones read back to register outputs,
ports and macro pins. It fails unless the registers whose cones differ are
exactly ``u_collect.word[31:16]``, and writes the new cone (cells, pins, and
the start registers each input comes from) for the layout stage.

The layout stage
----------------

The stage starts from release 1.4's routed top, ``build/itof_top/results/final.odb``,
with its extraction at the slow and fast corners, and writes
``build/eco1/itof_top/results/final.odb``:

1. The old cone is the set of cells in the fan-in of the sixteen D pins, back
   to registers, ports and macros. The D pins are taken off its nets.
2. The new cells are created under names of their own and connected to the
   start registers' output nets and to the D pins.
3. Cells of the old cone that then drive nothing are removed, over and over
   until none is left. Cells outside the old cone are never removed.
4. Each new cell is put at the mean of its pins' places and legalized with
   every other cell locked. Filler cells under the new cells give way.
5. Global route runs incrementally. Wires of nets whose pins changed are
   destroyed and routed again. The router's markers and antennas are checked,
   and antennas on the new nets are repaired and routed again, up to three
   rounds. Holes under the least hole area are patched as in the base's eco
   stage. Filler and density fill follow, then the supply connection.
6. Setup and hold of the new paths are reported at the slow and fast corners,
   before placement, on the global route and on the routed extraction. The
   new cells and their nets alone are then resized or buffered, to a setup
   margin of 0.4 ns, with every other cell and net held: once on the global
   route and once more on the stage's own extraction, each followed by an
   incremental route.

Nothing is placed, clocked or hold-repaired again. The hand-off views, the
extraction at three corners and the GDS come from the stage's database with
the base's scripts.

Sign-off configuration
----------------------

``signoff/itof_top_eco1.toml`` includes the same locked limits as the base's
top. It differs from the base's configuration in these entries:

- ``design`` names the patched RTL and bench (``designs/itof_top_eco1.json``).
- ``files.synth`` is the patched RTL's synthesized netlist, so equivalence
  proves the ECO's netlist against the new function. ``def`` and ``gds`` are
  the stage's.
- ``[frozen]`` starts from the base's routed top and keeps ports, pins,
  pin_order, outline, clock_tree and placement. The old cone's removed cells
  are listed under ``except``, with the reason.
- Its own goals: no start cell moved, at most 250 cells added, and at most 517
  nets rerouted (5% of the base's 10,359 signal nets). Filler cells are not
  counted by the frozen check.

The lanes are the release's, and the top's levels check reads the lane's own
sign-off run.

Tests
-----

- ``+test=rounding`` in the patched bench runs pixels whose product has a low
  half of 0x7FFF, 0x8000 and 0xFFFF, with scales 0 and 0xFFFF and phases 0
  and 0xFFFF, on both frequencies. It must fail on release 1.4's RTL and
  pass on the patched RTL and on the ECO's final netlist.
- The patched bench's whole suite runs in sign-off on the patched RTL, its
  synthesized netlist and the ECO's final netlist. Mutants and coverage on the
  patched RTL must be no lower than release 1.4's.
- The project's own equivalence proves the ECO's final netlist equal to the
  patched RTL.
