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

A whole run of the sign-off command on the ECO'd slice, with its record, gave
SIGNOFF PASS. The lines below are its verdicts, without their notes.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  macros       7 of 7 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 71 s
   PASS  slack        36 of 36 items passed, 74 s
   PASS  corners      17 of 17 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 86 s
   PASS  frozen       7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  routing      6 of 6 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 217 s
   PASS  clocks       10 of 10 items passed, 217 s
   PASS  constrained  19 of 19 items passed, 217 s
   PASS  sdc          20 of 20 items passed, 217 s
   PASS  bench        13 of 13 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  rtl          7 of 7 items passed, 325 s
   PASS  power        3 of 3 items passed, 335 s
   PASS  gatesim      20 of 20 items passed, 374 s
   PASS  ir           2 of 2 items passed, 376 s
   PASS  drc          3 of 3 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 455 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_positions_per_cycle=4 bench_latency_cycles=13 synth_cells=30182 die_area_um2=7901.9 core_area_um2=7709.2 cell_area_um2=4420.8 wire_length_um=1.3614e+05 power_mw=19.434 period_ns=0.9756 setup_slack_ns=0.041706 hold_slack_ns=0.012618 timed_endpoints=14898 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS nle_slice_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
