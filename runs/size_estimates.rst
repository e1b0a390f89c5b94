.. ============================================================================
.. size_estimates.rst : sign-off with the size estimates and V4 frozen
.. ============================================================================

=====================================================
Run record: size estimates and the metal ECO's V4
=====================================================

1 Cause
=======

Three checks were weaker than their targets. The final-stage size check
(``tests/targets.tcl``) held the levels to planned sizes taken from the
layout's own cell classes (28,440 cells a slice, 20,966 of the top's own
and 134,726 in all), and the speed grade's to 29,660, 21,420 and
140,060, where the specification estimates 26,000, 15,000 and about
119,000. The limits files in ``signoff/`` set ``cells`` to twice the
estimates, so the sign-off command's ``size`` check allowed three times
them. The frozen tables of ``nle_slice_meco`` and ``nle_meco`` began at
M5 and left out V4, the cut between M4 and M5, whose mask lies above the
metal ECO's target of M4 and below.

2 Fix
=====

The size checks of both grades hold the final stage to the estimates,
each level within 20% and the total within 10%, as before the planned
sizes replaced them. The four limits files were copied from the lock,
which now sets ``cells`` to the estimates (26,000 and 15,000), so the
``size`` check allows 39,000 and 22,500 synthesized cells. Both metal-ECO
configurations freeze V4 and every layer above it. No RTL, script or
setting of the layout changed, so every level rebuilt to the same
databases.

3 The run
=========

Commit ``4a17b85`` was cloned afresh with ``build`` linked to an empty
folder and judged by ``make signoff SIGNOFF_FLAGS=--release`` from
19:42:47 UTC on 2026-12-25. All eight sign-off runs passed with the
release bars, their ``lock`` and ``record`` checks included.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nle_slice_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_meco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nle_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` checks found every figure equal to ``runs/signoff.csv``,
so the figures of release 1.4's run stand. The ``size`` and ``frozen``
items below come from the runs' ``report.json``.

.. code-block:: text

   nle_slice       cells  26314 cells (at most 39000), buffers and ties aside; 26000 planned
   nle             cells  14222 cells (at most 22500), buffers and ties aside; 15000 planned
   nle_slice_eco   cells  28595 cells (at most 39000), buffers and ties aside; 26000 planned
   nle_meco        cells  15030 cells (at most 22500), buffers and ties aside; 15000 planned
   nle_slice_fast  cells  27546 cells (at most 39000), buffers and ties aside; 26000 planned
   nle_slice_meco  layer/V4  0 changes (18 of 18 items, 77 nets rerouted)
   nle_meco        layer/V4  0 changes (18 of 18 items, 2 nets rerouted)

4 Own checks
============

The own checks ran in the same clone after the sign-off runs. The size
checks of the top failed at both grades on the misses below, as they
must, and every other own check passed with release 1.4's figures: flat
timing +23.7 and +2.0 ps before the ECO, +5.4 and +4.5 ps after it, +3.3
and +5.9 ps after the metal ECO and +20.0 and +2.8 ps at 1.1 GHz, scan,
four-state, power-up, assertion and bench cases, banned cells, spare maps,
hand-off views, links, and the drop at column B's offsets (worst 1.282%
at 1.1 GHz, on VDD at ``shift_40_10``). The run ended at 00:50:19 UTC
with ``own checks failed: top-checks fast-checks``.

.. code-block:: text

   FAIL  nle own cells              20107 against 15000 +- 20% (+34.0%)
   FAIL  cells in all               135195 against 119000 +- 10% (+13.6%)
   FAIL  nle own cells              23052 against 15000 +- 20% (+53.7%)
   FAIL  cells in all               143940 against 119000 +- 10% (+21.0%)

The same runs found a fault of the size checks' own self-test, which
takes 40% of a level's cells out and expects the check to fail. A top
34% over its estimate came back inside the margin, so the spoiled copy
passed and the self-test failed:

.. code-block:: text

   PASS  nle own cells              12064 against 15000 +- 20% (-19.6%)
         spoiled top cells: passed on a bad input
   PASS  cells in all               113718 against 119000 +- 10% (-4.4%)
         spoiled cells in all: passed on a bad input

Commit ``e05eebe`` moves each spoiled count past the margin on the side
of the estimate where the level stands, and changes nothing else. The
target checks of the slice and the top, ``check-targets-eco``,
``check-targets-meco`` and ``check-targets-fast`` were then run again on
the same build from 00:11 UTC on 2026-12-26. Every self-test failed as it
must, and only the four misses above failed.

The table below gives the size checks before and after the change, on
the same layouts.

======================== ================== ================== ==================
Count, final stage       Measured           Before: plan       After: estimate
======================== ================== ================== ==================
Slice, 1.025 GHz         28,772             28,440, +1.2%      26,000, +10.7%
Top's own, 1.025 GHz     20,107             20,966, -4.1%      15,000, +34.0%
                                                               (missed)
In all, 1.025 GHz        135,195            134,726, +0.3%     119,000, +13.6%
                                                               (missed)
Slice, 1.1 GHz           30,222             29,660, +1.9%      26,000, +16.2%
Top's own, 1.1 GHz       23,052             21,420, +7.6%      15,000, +53.7%
                                                               (missed)
In all, 1.1 GHz          143,940            140,060, +2.8%     119,000, +21.0%
                                                               (missed)
======================== ================== ================== ==================

The four misses stand in ``signoff/pending``. No layout was built to
meet them, and none of the other own checks changed its result.

5 CI
====

CI of commit ``45b7da3``, which holds the same checks and scripts, passed
all 16 steps in 1,175 s from a fresh clone with an empty HOME, while the
sign-off run above was in progress on the same machine. CI of commit
``cfffef6``, with the corrected self-test, passed all 16 steps in 1,037 s
in the same way, with the machine otherwise idle.
