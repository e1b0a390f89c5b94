.. ============================================================================
.. top_eco_slvt.rst : the top's ECO with SLVT for the paths still late
.. ============================================================================

=====================================================
Run record: the top's ECO repair with SLVT (1.1)
=====================================================

1 The miss
==========

With the overlap output registers of release 1.1 the top routed with
+44.4 ps of setup, but its kit-update ECO ended at -28.0 ps at SS (TNS
-173.9 ps, 20 endpoints, flow's final report;
``runs/top_overlap_registers.rst``). The ECO's log of that build
(``build/nle_eco/route/eco.log``) gives the course of the slack:

============================================ ==========
Step of the ECO                              Setup, SS
============================================ ==========
after the replacement, raised capacitance    -116.4 ps
after the repair without SLVT, global route  -19.1 ps
routed                                       -28.0 ps
============================================ ==========

The repair stopped with 46 endpoints short of its 20 ps margin. Its own
message says that further steps gained less than the area they cost, and
that the clock tree stays as it is. Every failing endpoint is a register
of the coefficient store fed from the LMS engine's group registers. The
worst path runs from ``u_lms.stage_group[7][0]`` through the group decode
(a fanout of 41), two carry chains and the coefficient update. It holds two
cells that replacement rule 3 added (``_17764__eco2``, ``_17842__eco2``),
eight cells that the repair itself rebuilt (``remap*``), and a weak
``INVxp33`` with a fanout of 4 that the repair did not size up. The start
register's clock arrives 49 ps after the end register's, as the top's tree
was built before the ECO. The top's own flow uses no SLVT (0.2% of the
top's cells are SLVT, in the clock tree's delay chain), and so did its ECO.

2 The change
============

The slice's ECO already repairs first without SLVT and then with SLVT for
the paths that are still late (specification, section 11). The top's ECO
(``eco/nle_eco.tcl``) now does the same: setup without SLVT, hold, setup
with SLVT allowed, and hold again without SLVT, so that no hold buffer is of
SLVT. Nothing else changed: the replacement rules, the margins (20 ps setup,
10 ps hold), the locked start cells and the route are as before.

3 Result
========

``make eco LEVEL=nle`` on the same start database (commit ``d73c378``,
2 minutes 37 seconds with the GDS) gave the flow figures below.

================================== ========== ==========
Step of the ECO                    Before     After
================================== ========== ==========
after the replacement              -116.4 ps  -116.4 ps
after the repair, global route     -19.1 ps   +12.0 ps
routed, setup at SS                -28.0 ps   +4.5 ps
routed, hold at FF                 +6.4 ps    +10.9 ps
cells of the top                   26,307     26,404
SLVT share of the top's cells      0.2%       4.2%
================================== ========== ==========

The second setup repair started from -24.5 ps on 47 endpoints and ended
with none below its margin. It swapped 1,363 cells to a lower threshold
voltage and sized 143 more. Its own message notes that before detailed
routing it sizes all cells together, so most of those swaps are on paths
that already met: the rule "SLVT only for the paths still late" holds for
the repair that allows it, not cell by cell. The share stays far under the
limit of 25%. The last hold repair added 29 buffers for margin. The router
lost 7.5 ps against global route, as the first build lost 8.9 ps.

The worst routed path is the same path to another bit of the coefficient
store:

.. code-block:: text

   Startpoint: u_lms.stage_group[7][0]$_SDFF_PP0_
   Endpoint: u_coef_store.coefficient[3][8]$_SDFFE_PP0P_
     1240.2   data arrival time
     1244.7   data required time
        4.5   slack (MET)

``make handoff`` and ``make check-links`` on this build found all 98 pin
pairs facing and passed every link (``build/check_links3.log``):

======== ============= ========== =========
View     Link          Setup (ps) Hold (ps)
======== ============= ========== =========
nle_eco  column north  +329.3     +56.2
nle_eco  column south  +280.6     +98.9
nle_eco  fold north    +303.5     +77.8
nle_eco  fold south    +208.9     +143.2
======== ============= ========== =========

The whole sign-off runs of this build are in section 4.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout of commit
``c1dca4e`` (build folder emptied first, so both levels and both ECOs were
rebuilt) gave SIGNOFF PASS at all four configurations, and rewrote
``runs/signoff.csv``. The ``nle`` and ``nle_slice`` figures equal those of
earlier runs on the same files. The lines below are the verdicts.

.. code-block:: text

   SIGNOFF PASS nle_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nle: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS nle_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nle_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off figures of the top's ECO are given in the table below. Its
setup slack is better than the flow's +4.5 ps, since the sign-off command
extracts and times the routed layout on its own.

=========================== ==========
Figure of ``nle_eco``       Sign-off
=========================== ==========
setup slack, SS             +30.0 ps
hold slack, FF              +6.8 ps
static IR drop, VDD, VSS    1.19%, 1.11%
power                       108.5 mW
cell area of the top        3,169 um2
=========================== ==========

The own checks that followed in the same run stopped at the flat timing
check, which failed on the overlap outputs' hold at TT and FF
(``runs/top_flat_overlap_hold.rst``).
