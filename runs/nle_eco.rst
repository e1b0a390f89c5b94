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
