.. ============================================================================
.. nle_eco.rst : kit-update ECO of the routed top
.. ============================================================================

=====================================
Run record: top ECO
=====================================

The top ECO starts from the signed-off routed top, removes its fill and
locks every placed cell. It replaces the top's own 3,355 banned instances by
the rules of the slice ECO, puts the ECO'd slice's views in place of the
signed-off slice's, repairs timing under the raised capacitance as the top's
flow does (no SLVT, no design repair on routes), unroutes the changed nets
and routes them again. The slice ECO serves all four slice instances.

The table below compares the start and the ECO'd top. The start figures
under the update leave out the paths at the slice pins, because that timing
run reads no slice view.

=========================== ================== ================== ===================
Figure                      Start, kit         Start, update      After the ECO
=========================== ================== ================== ===================
banned instances            3,355              3,355              0
cells of the top            23,895             23,895             27,949
setup slack at SS           +47.7 ps (flow)    +39.3 ps           +43.3 ps
hold slack at FF            +3.0 ps (flow)     +4.4 ps            +5.0 ps
SLVT share                  0.6%               0.6%               0.3%
=========================== ================== ================== ===================

The ECO added 2,374 cells and moved 1,847 start cells, all of them
combinational (names ``_N_`` or ``remapN``), which the frozen check allows;
ports, pins, pin order, outline, clock tree and the placement of every
register, memory and slice are held. The router left the same 134 markers at
the notch pins as the start has, and the ECO netlist was proved equal to the
RTL with the slice as a black box. The slice clock pins were not balanced
again: at SS they lead the top's registers by 22 to 27 ps more than the
slice's own latency, as they did before the ECO, and the clock and timing
checks pass.

A whole run of the sign-off command on the ECO'd top gave SIGNOFF PASS, with the
levels check finding the ECO'd slice's own passing run on the same GDS. The
lines below are its verdicts, without their notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  bench        14 of 14 items passed, 125 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 129 s
   PASS  crossings    8 of 8 items passed, 133 s
   PASS  frozen       7 of 7 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  corners      17 of 17 items passed, 198 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 325 s
   PASS  sdc          23 of 23 items passed, 327 s
   PASS  rtl          7 of 7 items passed, 374 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  power        4 of 4 items passed, 389 s
   PASS  gatesim      20 of 20 items passed, 398 s
   PASS  macros       15 of 15 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  ir           2 of 2 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 1119 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nle_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run gave setup +43.3 ps at SS and hold +5.0 ps at FF, and 107.4 mW.
