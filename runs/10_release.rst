Release 1.0
===========

Release 1.0 is commit aa4c3e7. From a clean clone of it, with its build
folder empty, one command rebuilt both levels to their GDS, ran the sign-off
of each level with the release bars, and ran the project's own checks::

  make signoff        (SIGNOFF_FLAGS = --release, 8 layout threads, sign-off -j 10)
  real 47m33s

The figures of ``runs/signoff.csv`` had been recorded by a whole run of each
level on the builds of record 09. Before the release, a clean clone of
ada502a ran ``make signoff SIGNOFF_FLAGS=--record`` (50m41s): both levels
gave SIGNOFF PASS and wrote the same figures, so the file did not change. The
release run compares with it. Both GDS files of the release build equal those
of record 09 and of the CI run of e6156bd byte for byte.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fit_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS itof_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's figures: setup +0.243 ns, hold +0.070 ns, 31.5 mW, 32,861
synthesized cells, 633,298 um2. The top's: setup +0.389 ns, hold +0.113 ns,
225.4 mW with the lanes, 4,757 synthesized cells, 6,980,600 um2. Power and
static drop rest on 5 mW a SRAM, an estimate.

Own checks
----------

All passed in the same run:

- Scan shift through all 20 chains of the top (194, 781, 781 and 780 flops,
  and 16 lane chains of 1,902) and the lane's own four, no mismatch.
- Four-state reset check of both levels.
- Equivalence of each level's last netlist with the RTL (lane in 99 s,
  with two settle ticks; top in 2 s).
- Floorplan check of both levels.
- Lane probes: ``+test=burst,commit_one`` and ``+test=drain,restart``, both
  BENCH PASS.
- Hand-off views built (33 files, 513 MB, each with the commit aa4c3e7 in
  the manifest) and ``handoff check PASSED``.
- Flat timing in both modes at ss, tt and ff, and the budget table.

Flat timing, function mode::

  flat func ss_100C_1v60: setup WNS                  0.243 ns  limit    >= 0  PASS
  flat func ss_100C_1v60: clk insertion              5.140 ns  limit  <= 6.0  PASS
  flat func ss_100C_1v60: clk skew                   0.381 ns  limit  <= 0.6  PASS
  flat func ss_100C_1v60: pclk reaches 194 flops, 1.439 to 1.535 ns
  flat func tt_025C_1v80: setup WNS                  2.324 ns  limit    >= 0  PASS
  flat func tt_025C_1v80: hold WNS                   0.219 ns  limit    >= 0  PASS
  flat func tt_025C_1v80: clk insertion              2.891 ns  limit  <= 6.0  PASS
  flat func tt_025C_1v80: clk skew                   0.256 ns  limit  <= 0.6  PASS
  flat func tt_025C_1v80: pclk reaches 194 flops, 0.780 to 0.846 ns
  flat func ff_n40C_1v95: hold WNS                   0.114 ns  limit    >= 0  PASS
  flat func ff_n40C_1v95: clk insertion              1.917 ns  limit  <= 6.0  PASS
  flat func ff_n40C_1v95: clk skew                   0.188 ns  limit  <= 0.6  PASS
  flat func ff_n40C_1v95: pclk reaches 194 flops, 0.518 to 0.571 ns
  budget table: every budget covers its flat figure

Shift mode reads the same clocks, setup +2.268 ns at ss and hold +0.114 ns at
ff. The whole reports stand in ``build/flat/`` of the run, and the worst paths
are excerpted in record 09.

Open at the release
-------------------

One item, listed in ``signoff/pending`` and the README: the lane's registers
spread 0.170 ns at ss against a 0.15 ns target. Nothing that the sign-off or
the own checks judge fails on it. Not run at the release: the ``-bad``
variants of the own checks, which CI runs.
