.. ============================================================================
.. release_1_4.rst : release run of release 1.4, commit 70821d2
.. ============================================================================

=====================================================
Run record: release run of release 1.4
=====================================================

1 The run
=========

Commit ``70821d2`` was cloned afresh beside the project's other
checkouts, with ``build`` linked to an empty folder
(``/var/cache/nle-rel14-build``), and judged by ``make signoff
SIGNOFF_FLAGS=--release`` from 07:26:03 UTC on 2026-12-25. make rebuilt
both levels of both grades to GDS at the pinned thread counts, took the
1.025 GHz grade through the kit-update ECO and revision 2's metal ECO, and
ran one whole sign-off run with the release bars at each of the eight
configurations, all of which gave SIGNOFF PASS.

The own checks then started, and the machine's disk filled while the drop
at column B's offsets ran on four tops beside the other checks: the scan
shift check of the top stopped with ``OSError: [Errno 28] No space left on
device``, and the run's processes ended with the session's shell. Old
scratch build folders of earlier work were deleted, which left 58 GB free,
and the own checks alone were run again in the same clone and build folder
with ``make -o signoff-levels signoff-checks`` from 09:32:35 to 10:21:09
UTC, so that the eight sign-off runs were not made again. The sign-off
runs' lines are below.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nle_slice_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nle_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed. The figures of the six configurations of
the 1.025 GHz grade equal those of release 1.3's release run, and those
of the speed grade equal those of its whole ``--record`` runs on the
working build (``runs/speed_grade.rst``), figure for figure in each
``report.json``.

2 Figures
=========

The table below gives the sign-off command's figures of each
configuration. Setup is at SS and hold at FF. Power is at TT, and the
top's holds the slices and memories.

================== ======= =========== ========= ============= ============= ========
Configuration      Cells   Cell area   Power     Setup         Hold          IR drop
================== ======= =========== ========= ============= ============= ========
``nle_slice``      28,772  3,618.2 um2 16.584 mW +44.6 ps      +11.6 ps      0.42%
``nle``            20,107  2,808.9 um2 95.712 mW +46.6 ps      +7.2 ps       1.11%
``nle_slice_eco``  32,809  4,178.9 um2 18.449 mW +18.0 ps      +11.8 ps      0.42%
``nle_eco``        21,045  3,047.7 um2 103.76 mW +24.9 ps      +6.6 ps       1.13%
``nle_slice_meco`` 32,809  4,178.9 um2 18.455 mW +16.4 ps      +11.8 ps      0.42%
``nle_meco``       21,045  3,047.7 um2 103.78 mW +24.9 ps      +6.6 ps       1.13%
``nle_slice_fast`` 30,222  3,977.9 um2 18.961 mW +39.5 ps      +11.6 ps      0.45%
``nle_fast``       23,052  3,090.2 um2 107.75 mW +38.8 ps      +3.7 ps       1.19%
================== ======= =========== ========= ============= ============= ========

The speed grade's overlap outputs leave 138.9 ps after the mean clock
arrival at SS (budget 214 ps) and no earlier than 54.8 ps at FF (at least
25 ps), from the slack of ``output_setup`` and ``output_hold``. ``rtl``
passed in every configuration, with 1,185 of the slice's 8,896 compare
points (1,186 after the metal ECO) and 336 of the top's 11,740 on its
20,000 random cycles, as the check allows. ``equiv`` proved every
register in all eight.

3 Own checks
============

Every own check of both grades passed in the second start, each written
to its log (``/var/cache/nle-rel14-checks.log`` on the machine, not kept
in the project). The table below gives their figures.

======================================= =====================================================
Check                                   Result
======================================= =====================================================
Floorplan, stage, scan, four-state,     both levels of both grades; scan shift 4 chains of
power-up, assertion and bench cases     2,920 flops (slice) and 22 of 14,987 (hierarchy);
                                        every self-test failed as it must
Targets, 1.025 GHz                      as release 1.3: slice 28,772, top 20,107; after the
                                        kit and metal ECOs slice 32,809 of 33,355, top
                                        21,045 of 22,052
Targets, 1.1 GHz                        slice 30,222 cells (+1.9% of 29,660), 3,977.9 um2,
                                        6.3% SLVT; top 23,052 (+7.6% of 21,420), 0.4% SLVT;
                                        in all 143,940 (+2.8%); channels 9.99 um; power
                                        18.961 and 107.753 mW
Starting utilization, 1.1 GHz slice     50.51% on the frozen outline, at most 52%
Banned cells, 1.1 GHz                   0 in every netlist; the self-test failed as it must
Spare maps                              slice 528 cells (1.025 GHz) and 517 (1.1 GHz),
                                        worst register 21.7 and 21.4 um
Flat timing, SS setup and FF hold       +23.7 and +2.0 ps before the ECO, +5.4 and +4.5 ps
                                        after it, +3.3 and +5.9 ps after the metal ECO,
                                        +20.0 and +2.8 ps at 1.1 GHz
Clock balance                           -3.9 to -2.4 ps at 1.025 GHz, -1.1 to +0.0 ps at
                                        1.1 GHz
Hand-off views                          both grades, 12 files a level
Links                                   15 of 15 at 1.025 GHz, 5 of 5 at 1.1 GHz (worst
                                        +321.0 ps setup, +59.3 ps hold)
Drop at column B's offsets, worst       1.194%, 1.196%, 1.196% at 1.025 GHz, 1.282% at
                                        1.1 GHz, all on VDD at ``shift_40_10``
======================================= =====================================================

4 CI
====

CI of commit ``003327f``, whose flow and checks ``70821d2`` keeps but for
the cell-class report, passed all 16 steps in 805 s from a fresh clone
with an empty HOME (``runs/speed_grade.rst``, section 10).
