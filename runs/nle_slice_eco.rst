.. ============================================================================
.. nle_slice_eco.rst : kit-update ECO of the routed slice
.. ============================================================================

=====================================
Run record: slice ECO
=====================================

The kit update bans 39 cells in every threshold set and 10 more in SLVT, and
raises the coupling and fringe capacitance of M2 to M5 by 12% (126 tables of
the extraction rules, 1,240 rows). On the routed slice the extracted net
capacitance rose 11.4% in total, and setup slack at SS fell from +44.6 ps to
+23.7 ps before any cell was changed. The signed-off slice held 7,751 banned
instances.

The ECO swapped 4,940 gates to their unit-drive twins (AOI21, AOI211, AOI22,
AOI221, OAI21 and OAI22) and 212 SLVT inverters and buffers to their LVT
twins, which have the same layout. 2,599 gates whose function exists only
below unit drive were rebuilt from allowed cells, most as the non-inverting
cell and an inverter. OAI322xp33 (1,289 of them) became an OR2, an OA22 and
an OAI21x1. Right after the replacement setup at SS was -222 ps. The repair
under the raised capacitance closed it, but changed far more cells than the
replacement did.

The table below compares the start and the ECO'd slice, as judged by the
sign-off command.

=========================== =================== ===================
Figure                      Before the ECO      After the ECO
=========================== =================== ===================
banned instances            7,751               0
cells                       27,983              34,807
cell area                   3,570 um2           4,421 um2
utilization                 51.4%               62.4%
SLVT share                  3.4%                13.0%
setup slack at SS           +23.7 ps (raised)   +41.7 ps
hold slack at FF            +13.1 ps (raised)   +12.6 ps
clock latency at SS         148.9 ps            152.0 ps
router violations           0                   0
power, IR drop              16.6 mW, 0.42%      19.4 mW, 0.42%
=========================== =================== ===================

Against the pre-ECO database the frozen check counted 10,012 cells added,
3,188 removed, 4,563 resized and 23,152 nets rerouted. Ports, pins, pin
order, outline, clock tree and the placement of every register, the memory
and the taps are unchanged. The ECO netlist was proved equal to the RTL.
The first detailed route of the changed nets left 2,900 violations, which
later router passes cleared. One DRC marker of a rule that stock blocks also
break (GATE.ACTIVE.S.4) appeared, which the sign-off command does not judge.
