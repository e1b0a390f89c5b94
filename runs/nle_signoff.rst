.. ============================================================================
.. nle_signoff.rst : whole sign-off run of the top level
.. ============================================================================

=====================================
Run record: top sign-off
=====================================

The top was judged by a whole run of the sign-off command on its routed
database, built from commit ``1b4270e`` with the signed-off slice's views
and GDS. Every check passed, and the levels check found the slice's own
passing run on the same GDS. The lines below are the verdicts of the run,
without their notes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  crossings    8 of 8 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  slack        42 of 42 items passed, 210 s
   PASS  corners      11 of 11 items passed, 214 s
   PASS  bench        14 of 14 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  gatesim      20 of 20 items passed, 221 s
   PASS  power        4 of 4 items passed, 264 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  rtl          7 of 7 items passed, 292 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  clocks       16 of 16 items passed, 334 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  sdc          23 of 23 items passed, 334 s
   PASS  routing      6 of 6 items passed, 453 s
   PASS  macros       15 of 15 items passed, 528 s
   PASS  ir           2 of 2 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 802 s
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_positions_per_cycle=4 bench_latency_cycles=13 synth_cells=14110 die_area_um2=84756 core_area_um2=84414 cell_area_um2=3004.9 wire_length_um=2.8906e+05 power_mw=95.452 period_ns=0.9756 setup_slack_ns=0.059109 hold_slack_ns=0.002131 timed_endpoints=19055 exceptions=7 excepted_endpoints=724 max_delays_ns=0.9756
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults

Notes of the run that qualify these results: paths that touch a memory are
estimates, because the memories' timing views are typical only; the top is
timed with the slice's Liberty views, so paths inside the slices are covered
by the slice's own run and by the project's flat timing check; the LVS check
traced metal and vias to the pins of the cells and of the slices; the drop
was judged with the bump feed points of ``signoff/nle.power.toml`` and the
slices' own drop (0.42%) comes on top of the top's 1.12%.
