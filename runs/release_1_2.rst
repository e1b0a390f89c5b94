.. ============================================================================
.. release_1_2.rst : release runs of release 1.2, commits e16bfae, de1099c and 9e93036
.. ============================================================================

=====================================================
Run record: release runs of release 1.2
=====================================================

1 The run
=========

Commit ``e16bfae`` was cloned afresh into an empty build folder
(``/var/cache/nle-rel12-build``) and judged by ``make signoff
SIGNOFF_FLAGS=--release`` from 07:10:55 to 08:32:34 UTC. make rebuilt both
levels to GDS at the pinned thread counts, and the sign-off command passed
the slice and the top. The slice's ECO was then rebuilt, and its run failed
only the ``record`` check, which stopped the target before the top's ECO
and the own checks. Release 1.2 was therefore not declared on that commit.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   FAIL  record       11 of 16 items passed, 0 s
           fail cell_area_um2: 4138.7, recorded as 4420.8 (within 88.4)
           fail power_mw: 18.499, recorded as 19.434 (within 0.389)
           fail setup_slack_ns: 0.013229, recorded as 0.041706 (within 0.0195)
           fail synth_cells: 28602, recorded as 30182 (within 604)
           fail wire_length_um: 1.2667e+05, recorded as 1.3614e+05 (within 2.72e+03)
   SIGNOFF FAIL nle_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The cause is the project's: ``runs/signoff.csv`` still held release 1.1's
figures of the ECO'd slice, which the new ECO changes by design (smaller
area and power, less setup slack), and no run with ``--record`` had been
made of the new ECOs before the release run. The top before the ECO
passed its record within 2% of release 1.1's figures.

2 Whole runs of the ECOs on the working build
=============================================

The working build of the same files (``/var/cache/nle-build``) was then
judged by whole runs with ``--record`` of both ECOs, side by side. The
slice's ECO gave SIGNOFF PASS (29 passed, record not compared). The top's
ECO passed 29 checks and failed ``levels``, because the slice ECO's run of
the same GDS stood in another folder than the one that the top's
configuration reads, so that the slices' power was not counted either
(30.9 mW against 96.9 mW before the ECO). The figures that both runs wrote
to ``runs/signoff.csv`` were not committed: the slice ECO's rows were lost
from the working tree, and the top ECO's power is wrong for that reason.

The table below gives the sign-off figures of the release run (slice, top
and slice ECO) and of the whole run of the top's ECO.

========================= ============ ============ ============== ============
Figure                    nle_slice    nle          nle_slice_eco  nle_eco
========================= ============ ============ ============== ============
verdict                   PASS         PASS         FAIL (record)  FAIL (levels)
setup slack, SS           +44.6 ps     +39.9 ps     +13.2 ps       +20.7 ps
hold slack, FF            +12.1 ps     +8.6 ps      +13.1 ps       +7.8 ps
overlap output setup      n/a          +76.8 ps     n/a            +75.1 ps
overlap output hold, FF   n/a          +32.7 ps     n/a            +33.6 ps
static IR drop            0.42%        1.11%        0.42%          1.10%
power                     16.6 mW      96.9 mW      18.5 mW        n/a
placed cells              27,983       20,767       32,156         21,689
cell area                 3,569.6 um2  2,932.1 um2  4,138.7 um2    3,169.4 um2
========================= ============ ============ ============== ============

The overlap outputs leave 153.2 ps after the mean clock arrival before the
ECO and 154.9 ps after it (limit 230 ps), and no earlier than 57.7 and
58.6 ps (limit 25 ps). The slice ECO's power of 18.499 mW meets the target
of 18.5 mW by 0.001 mW. The own checks of the same files (flat timing
before and after the ECO, clock balance, hand-off views and links) passed
on the working build (``runs/top_tree_skew.rst``, section 5), and CI
(``.ci/run``) passed in a fresh clone of ``e16bfae`` with an empty
environment in 544 s.

3 Records of the ECOs
=====================

On a new machine, the working build (``/var/cache/nle-build``) of commit
``7a3d174`` was built with ``make -j 2 LEVEL=nle eco`` from 11:36 to
11:44 UTC, then judged by whole runs with ``--record``, one at a time.
The slice ECO's first run failed ``gatesim``, ``size`` and ``equiv``,
because the target had built the slice ECO's views but not its
synthesized netlist (``make LEVEL=nle_slice eco`` builds it, and
``make signoff`` calls that target); after it, the run from 11:59 to
12:08 gave SIGNOFF PASS with the figures already in ``runs/signoff.csv``.
The top ECO's run from 12:08 to 12:28, with the slice ECO's run in
``build/nle_slice_eco/signoff``, gave SIGNOFF PASS (30 passed, record not
compared) with 104.93 mW, +20.7 ps setup at SS, +7.8 ps hold at FF and
3,169.4 um2 of cells; its rows are commit ``fb7f0a1``.

A whole run of ``signoff/nle_slice.toml --release -j 4`` in a copy of the
same files with a row of the project's own in ``signoff/pending`` gave
SIGNOFF PASS (11:44 to 12:00), which showed that such rows do not stop a
release run before the open items were written there.

4 Release run of de1099c
========================

This run passed, and ``de1099c`` was declared in commit ``ba16956``. The
top was then changed (section 5), so that release 1.2 is the commit of
section 5.


Commit ``de1099c`` was cloned afresh into an empty build folder
(``/var/cache/nle-rel12b-build``) and judged by ``make signoff
SIGNOFF_FLAGS=--release`` from 12:32:50 to 13:34:50 UTC (62.0 minutes,
``rc=0``). All four sign-off runs passed with the release bars, each
``record`` check included, and every own check passed.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing: 12 passed, 0 failed      (before the ECO)
   flat timing: 12 passed, 0 failed      (after the ECO)
   links: 10 passed, 0 failed
   own checks: all passed

========================= ============ ============ ============== ============
Figure                    nle_slice    nle          nle_slice_eco  nle_eco
========================= ============ ============ ============== ============
verdict                   PASS         PASS         PASS           PASS
setup slack, SS           +44.6 ps     +39.9 ps     +13.2 ps       +20.7 ps
hold slack, FF            +12.1 ps     +8.6 ps      +13.1 ps       +7.8 ps
overlap output setup      n/a          +76.8 ps     n/a            +75.1 ps
overlap output hold, FF   n/a          +32.7 ps     n/a            +33.6 ps
slices' minimum period    n/a          +33.8 ps     n/a            +5.8 ps
static IR drop            0.42%        1.11%        0.42%          1.13%
power                     16.6 mW      96.9 mW      18.5 mW        104.9 mW
placed cells              27,983       20,767       32,156         21,689
cell area                 3,569.6 um2  2,932.1 um2  4,138.7 um2    3,169.4 um2
========================= ============ ============ ============== ============

The own checks gave the figures below.

================================= ====================== ======================
Check                             Before the ECO         After the ECO
================================= ====================== ======================
flat setup SS, hold SS            +31.8, +27.4 ps        +5.8, +21.9 ps
flat hold TT, FF                  +13.0, +2.2 ps         +12.0, +2.2 ps
clock balance SS, TT, FF          +0.7, +3.9, +5.6 ps    +1.4, +4.5, +6.1 ps
links in a column, setup / hold   +359.4 / +49.8 ps      +314.0 / +51.1 ps
links at the fold, setup / hold   +288.8 / +85.6 ps      +243.4 / +84.9 ps
cells in all (check-targets)      132,699 (plan 132,600) n/a
================================= ====================== ======================

The sign-off figures equal those of the first release run and of the
working build's whole runs. ``make release-pictures`` in the release run's
clone drew the four pictures of the README byte for byte as committed.
CI (``.ci/run``) passed in a fresh clone of ``de1099c`` with an empty
HOME from 12:32:59 to 12:40:24 UTC (445 s), beside the release run.

5 Release run of 9e93036
========================

Commit ``9e93036`` has the top's hold repairs, in its flow and its ECO,
pad only the ends that miss their margin (``runs/top_tree_skew.rst``,
section 7). The slice and its ECO are unchanged. It was cloned afresh into
an empty build folder (``/var/cache/nle-rel12c-build``) and judged by
``make signoff SIGNOFF_FLAGS=--release`` from 14:50:49 to 16:06:36 UTC
(75.8 minutes, ``rc=0``), beside the drop check at column B's offsets on a
working build (2 cores). All four sign-off runs passed with the release
bars, each ``record`` check included, and every own check passed.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing: 12 passed, 0 failed      (before the ECO)
   flat timing: 12 passed, 0 failed      (after the ECO)
   links: 10 passed, 0 failed
   own checks: all passed

========================= ============ ============ ============== ============
Figure                    nle_slice    nle          nle_slice_eco  nle_eco
========================= ============ ============ ============== ============
verdict                   PASS         PASS         PASS           PASS
setup slack, SS           +44.6 ps     +34.0 ps     +13.2 ps       +28.3 ps
hold slack, FF            +12.1 ps     +6.0 ps      +13.1 ps       +8.6 ps
overlap output setup      n/a          +78.2 ps     n/a            +78.6 ps
overlap output hold, FF   n/a          +32.4 ps     n/a            +33.8 ps
slices' minimum period    n/a          +33.8 ps     n/a            +5.8 ps
static IR drop            0.42%        1.11%        0.42%          1.13%
power                     16.6 mW      96.7 mW      18.5 mW        104.7 mW
placed cells              27,983       20,443       32,156         21,383
cell area                 3,569.6 um2  2,868.5 um2  4,138.7 um2    3,108.0 um2
========================= ============ ============ ============== ============

The own checks gave the figures below.

================================= ====================== ======================
Check                             Before the ECO         After the ECO
================================= ====================== ======================
flat setup SS, hold SS            +23.9, +15.6 ps        +5.8, +20.7 ps
flat hold TT, FF                  +11.2, +3.5 ps         +14.7, +4.0 ps
clock balance SS, TT, FF          -2.4, +1.3, +3.2 ps    -1.9, +1.8, +3.7 ps
links in a column, setup / hold   +351.2 / +52.8 ps      +303.8 / +51.9 ps
links at the fold, setup / hold   +280.6 / +78.8 ps      +233.2 / +77.9 ps
cells in all (check-targets)      132,375 (plan 132,600) n/a
================================= ====================== ======================

The ``record`` checks compared the top with release 1.1's rows and its
ECO with those of the top before this change (commit ``fb7f0a1``); the
top ECO's cell area,
3,108.0 um2 against 3,169.4 um2, is 1.9% under, inside the check's 2%.
``make release-pictures`` in the release run's clone drew the README's
pictures; the top's changed and the slice's three are byte for byte as
before.

6 What was not run
==================

CI (``.ci/run``) was run on the commit that declares the release, not on
``9e93036`` itself; the commits between them change records, documents,
pictures and ``tools/README.rst`` only. Its result is in section 7.

The drop at column B's offsets is not part of the release run; it was
run on a working build with the layout inputs of ``9e93036``
(``runs/top_column_b_drop.rst``, section 9). The top ECO's replacement alone was not measured for
area or power. The open items are in ``signoff/pending`` and
``doc/release.rst``.

7 CI on the declaring commit
============================

``.ci/run`` in a fresh clone of commit ``dc8c130``, which declares the
release, with an empty HOME, ran from 16:33:52 to 16:41:41 UTC (469 s)
and ended ``ci: 7 passed, 0 failed``.
