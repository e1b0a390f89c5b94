.. ============================================================================
.. release_1_3.rst : release run of release 1.3, commit de0049e
.. ============================================================================

=====================================================
Run record: release run of release 1.3
=====================================================

1 The run
=========

Commit ``de0049e`` was cloned afresh beside the project's other
checkouts, with ``build`` linked to an empty folder
(``/var/cache/nle-rel13-build``), and judged by ``make signoff
SIGNOFF_FLAGS=--release`` from 00:42:23 to 03:25:21 UTC on 2026-12-25
(163.0 minutes, ``rc=0``). make rebuilt both levels to GDS at the
pinned thread counts, took both through the kit-update ECO and revision
2's metal ECO, and ran one whole sign-off run with the release bars at
each of the six configurations, then the own checks. A first start of the
same commit eight minutes earlier, in a clone without the locked files
beside it, read the ``lock`` check as not applicable and was stopped
during the slice's sign-off run; the run recorded here compared the lock
in every configuration.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nle_slice_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL column_a (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL column_b (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_40_10 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_20_40 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_20_10 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_40_30 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL column_a (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL column_b (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_40_10 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_20_40 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_20_10 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_40_30 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL column_a (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL column_b (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_40_10 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_20_40 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_20_10 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL shift_40_30 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Every ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed. The figures of every configuration equal
those of the whole ``--record`` runs on the working build
(``runs/release_1_3_base.rst``, sections 5 and 7), figure for figure.

2 Figures
=========

The table below gives the sign-off command's figures of each
configuration. Setup is at SS and hold at FF; power is at TT, and the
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
================== ======= =========== ========= ============= ============= ========

The overlap outputs leave 150.5 ps after the mean clock arrival at SS
before the ECO and 164.0 ps after it and after the metal ECO (budget
230 ps), and no earlier than 52.9 and 57.1 ps at FF (at least 25 ps),
from the slack of ``output_setup`` and ``output_hold``.

``rtl`` passed in every configuration, and in each the command notes that
some compare points rest on its 20,000 random cycles rather than a proof,
as its documentation allows for that check: 1,185 of 8,896 in the slice
and its kit ECO (1,186 in its metal ECO, the kernel array's products),
336 of 11,740 in the top and its ECOs (the LMS engine's ``delta``).
``equiv`` proved every register in all six.

3 Metal ECO
===========

The metal ECO of the slice used 32 spare cells of the output clusters
(c22, c24, c27 and c28 six each, c25 four, c23 and c26 two each) and left
324 spare logic cells; it changed 73 nets, with new shapes on M1 to M4 and
V1 to V3 alone. The flow timed every changed net: worst setup at SS +2.4
ps (``_03197_``, a D net of an ``eq_data`` register) and worst hold at FF
+43.2 ps, under the updated kit and its raised capacitance; the sign-off
command read +16.4 ps of setup for the whole slice. The top's metal ECO
used no spare: its revision byte went from 0x01 to 0x02 by moving the
loads of ``u_config.revision[0]`` onto the tie-low cell of bit 1 and those
of ``u_config.revision[1]`` onto the tie-high cell of bit 0, on M1 to M4
and V1 to V3; its 225 spare logic cells are all left. ``frozen`` passed
in both metal-ECO configurations with base layers, ports, pins, pin
order, outline, clock tree and every layer from M5 up unchanged against
the kit ECO's routed database.

3.1 Setup of the metal ECO in the flow and in sign-off
------------------------------------------------------

The flow's +2.4 ps and the sign-off command's +16.4 ps are one path at SS
in the functional mode, from ``u_delay.sample_out[0]`` to
``u_output.err_data[5]``. ``_03197_`` is the D net of
``u_output.eq_data[1]`` but also feeds the adder ``_30487_``, and the
worst path through it ends at ``err_data[5]``. The command's
``timing/func/SS/setup.rpt`` lists this path first, at 0.0164 ns (16.436
ps in ``sta.tsv``), so it is the slice's worst setup path in both.

The table below gives the path's slack in each, and the difference by
cause.

============================================================== ==========
Path ``sample_out[0]`` to ``err_data[5]``, SS                  Slack (ps)
============================================================== ==========
Flow, ``eco/meco_finish.tcl``                                  +2.43
Sign-off command                                               +16.44
Difference from extraction                                     13.78
Difference from the timer, on the same parasitics              0.23
Difference from corner, derate, uncertainty, clock and margin  0.00
============================================================== ==========

Both read the same SDC, so the uncertainty (30 ps), the derates (1.05
late and 0.95 early on cells and nets) and the propagated clock are
alike, and both time SS with the updated kit's Liberty. The finish step
reports the bare slack, without the 10 ps margin that the kit ECO's
repair aims at. The difference lies in the parasitics. The finish step
uses the layout tool's own extraction (``extract_kit_parasitics``), which
guesses wire and via resistance from the layer sizes because the
technology LEF gives none. The command extracts with OpenROAD's extractor
from the same rules, with its own via resistances (17.2 ohm on V1 to
V3). The flow's extraction holds 11.2% more capacitance over the slice
(23.47 against 21.11 pF) and 9.5% more on the 27 nets of this data path
(17.70 against 16.17 fF). Both extractions take the raised capacitance
alike, since each reads 10% less with the kit's own rules. In the flow
the data arrives 14.1 ps later, 11.3 ps of it in the cells that drive the
larger loads and 2.8 ps in the wires. Its largest stage, the ``INVx1``
``_30380_`` on 6.83 against 6.54 fF, adds 1.3 ps. The clock arrives 2.8
ps later at launch and 2.3 ps later at capture, and the library setup
time is 0.5 ps shorter.

A later metal change should trust the sign-off figure, which is the one
the release is judged by. The finish step's figure is an estimate that
runs low by some 1.3% of the path's delay on this slice, so it serves
only to screen the changed nets, and ``signoff run
signoff/nle_slice_meco.toml --only slack`` decides.

The split comes from the sessions below, run on the release build
without writing to it. The layout tool repeated the timing steps of
``eco/meco_finish.tcl`` on ``patch/final.def``, with three corners and
with SS alone, and once more with the command's SPEF in place of its own
extraction. ``openroad`` repeated the steps of the command's
``timing/func/SS/sta.tcl`` with SS alone, on its ``layout/final.odb``,
with its own ``parasitics/SS.spef`` and with the flow's extraction
written as SPEF. Both extractions, the command's as its
``parasitics/SS.tcl`` makes it, were run once more with the kit's own
rules. The sessions ran at 4 threads at most, and their scripts were
written for this comparison alone and are not kept. The files read were
``nle_slice_meco/record/setup_SS.rpt``, ``record/timing.txt`` and
``final/finish.log``, and the command's ``setup.rpt``, ``sta.tsv``,
``sta.tcl`` and ``parasitics/SS.tcl``. No sign-off run was needed.

The table below gives the slack of the path in each session. In
``openroad`` the extraction accounts for 13.76 ps and the timer for 0.25
ps.

============ ================================== ====== ==========
Timer        Parasitics                         Corner Slack (ps)
============ ================================== ====== ==========
Layout tool  own extraction                     SS, TT +2.43
             (``record/setup_SS.rpt``)          and FF
Layout tool  own extraction                     SS     +2.43
openroad     the layout tool's, as SPEF         SS     +2.68
Layout tool  the command's ``SS.spef``          SS     +16.21
openroad     the command's ``SS.spef``          SS     +16.44
             (its ``setup.rpt``)
============ ================================== ====== ==========

4 Own checks
============

Every own check of ``make signoff`` passed, each written to the run's log:

======================================= =====================================================
Check                                   Result
======================================= =====================================================
Floorplan, stage and scan checks        both levels; scan shift 4 chains of 2,920 flops
                                        (slice) and 22 of 14,987 (hierarchy)
Assertions, four-state, power-up, cases both levels; every self-test failed as it must
Targets before the ECO                  slice 28,772 cells (2.9% SLVT), top 20,107 (0.2%)
Targets after the kit ECO               slice 32,809 of 33,355, 2.0% SLVT of 5%; top 21,045
                                        of 22,052, 1.5% SLVT of 2%
Targets after the metal ECO             the same figures as after the kit ECO
Spare maps                              slice 528 cells in 28 clusters, worst register
                                        21.7 um; top 344 in 15, 60.0 um; alike before and
                                        after the kit ECO
Flat timing, before the ECO             12 of 12; setup SS +23.7, hold FF +2.0 ps; balance
                                        -3.9, -3.4, -2.9 ps at SS, TT, FF
Flat timing, after the kit ECO          12 of 12; setup SS +5.4, hold FF +4.5 ps; balance
                                        -3.1, -2.6, -2.4 ps
Flat timing, after the metal ECO        12 of 12; setup SS +3.3, hold FF +5.9 ps; balance
                                        -3.1, -2.6, -2.4 ps
Hand-off views                          every level, before and after both ECOs
Links                                   15 of 15; worst setup +269.1 ps (ECO, fold south),
                                        worst hold +51.4 ps (base, column north)
Drop at column B's offsets              6 offsets on each of the three tops, all PASS
                                        against 1.5%; worst 1.194% (top), 1.196% (kit
                                        ECO and metal ECO), VDD at shift_40_10; at column
                                        B itself 1.074%, 1.088%, 1.088%
======================================= =====================================================

5 What was not run
==================

CI (``.ci/run``) ran on commit ``aec142a``, whose files differ from
``de0049e`` only in ``runs/signoff.csv``, ``signoff/pending`` and a run
record: 11 of 11 steps passed in 691 s in a fresh clone with an empty
HOME. The CI of the commit that declares the release is in section 6.
The release run's pictures were drawn after it ended, by ``make
release-pictures`` in the same clone and build folder, and the README
takes them with the metal-ECO'd slice's picture that the run drew.

6 CI on the declaring commit
============================

``.ci/run`` in a fresh clone of commit ``54db2e8``, which declares the
release, with an empty HOME, ran from 03:29:46 to 03:39:42 UTC (596 s)
and ended ``ci: 11 passed, 0 failed``. The commits after ``de0049e``
change documents, run records, pictures and ``signoff/pending`` only.
