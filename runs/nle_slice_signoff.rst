.. ============================================================================
.. nle_slice_signoff.rst : whole sign-off run of the slice
.. ============================================================================

=====================================
Run record: slice sign-off
=====================================

The slice was judged by a whole run of the sign-off command on the routed
database of the flow at commit ``6e975b4`` (the RTL and flow of commit
``319345a``). Every check passed, and the run record matched the figures
of ``runs/signoff.csv``. The lines below are the verdicts of the run, in
the order the checks ended, without their notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  crossings    2 of 2 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  corners      11 of 11 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 122 s
   PASS  macros       7 of 7 items passed, 124 s
   PASS  routing      6 of 6 items passed, 181 s
   PASS  exceptions   3 of 3 items passed, 269 s
   PASS  clocks       10 of 10 items passed, 269 s
   PASS  constrained  19 of 19 items passed, 269 s
   PASS  sdc          20 of 20 items passed, 269 s
   PASS  bench        13 of 13 items passed, 286 s
   PASS  power        3 of 3 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 396 s
   PASS  gatesim      20 of 20 items passed, 411 s
   PASS  ir           2 of 2 items passed, 434 s
   PASS  rtl          7 of 7 items passed, 461 s
   PASS  drc          3 of 3 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 493 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_positions_per_cycle=4 bench_latency_cycles=13 synth_cells=26321 die_area_um2=7901.9 core_area_um2=7709.2 cell_area_um2=3569.6 wire_length_um=1.1043e+05 power_mw=16.646 period_ns=0.9756 setup_slack_ns=0.04459 hold_slack_ns=0.012063 timed_endpoints=14898 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS nle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Notes of the run that qualify these results: paths that touch the memory
are estimates, because its timing views are typical only; the DRC deck ran on
36 of the die's 88 windows, and 12,109 markers in 11 rules that stock blocks
also break were not judged; the LVS check traced metal and vias to the cells'
pins and extracted no device; 1,185 of 8,896 compare points of the RTL
comparison rest on 20,000 random cycles rather than a proof; the IR drop was
judged with the supplies fed over the slice's M6 pins.
