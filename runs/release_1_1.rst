.. ============================================================================
.. release_1_1.rst : release run of release 1.1, commit 82335cd
.. ============================================================================

=====================================
Run record: release 1.1
=====================================

Commit ``82335cd`` was cloned afresh into an empty folder with an empty
build folder and judged by ``make signoff SIGNOFF_FLAGS=--release``. The
run started at 02:46:13 and ended at 04:39:38 UTC (113.4 minutes).
make rebuilt both levels from synthesis to GDS at the pinned thread counts
(8 for the slice, 4 for the top), took both through the kit update and the
ECO, ran the sign-off command once on each of the four configurations with
the release bars, and then ran the own checks of both levels, the hand-off
views and the link check. The record check of each sign-off run compared
its figures with ``runs/signoff.csv``, which whole runs with ``--record``
of the same files in a working build had written
(``runs/top_flat_overlap_hold.rst``, section 5.3). While the run was under
way, ``.ci/run`` in another fresh clone of the same commit, with an empty
HOME and environment, passed in 9.6 minutes (7 steps passed, 0 failed).

The first release run of 1.1, of commit ``1e2c369``, is recorded in
``runs/release_1_1_1e2c369.rst``.

The verdicts of the four runs are below.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lines below are the last checks of the ``nle_eco`` run, without their
notes.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 643 s
   PASS  routing      6 of 6 items passed, 683 s
   PASS  lvs          7 of 7 items passed, 696 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

The main figures of the four runs are given in the table below, from
each run's ``report.json``.

======================== ============ ============ ============== ============
Figure                   nle_slice    nle          nle_slice_eco  nle_eco
======================== ============ ============ ============== ============
setup slack, SS          +44.6 ps     +45.2 ps     +41.7 ps       +38.8 ps
hold slack, FF           +12.1 ps     +7.1 ps      +12.6 ps       +7.4 ps
overlap output setup     n/a          +68.9 ps     n/a            +67.6 ps
overlap output hold      n/a          +35.0 ps     n/a            +35.1 ps
static IR drop           0.42%        1.11%        0.42%          1.19%
power                    16.6 mW      96.7 mW      19.4 mW        108.6 mW
placed cells             27,983       20,657       34,807         22,289
die area                 7,902 um2    84,756 um2   7,902 um2      84,756 um2
lines, branches covered  100%, 100%   100%, 100%   100%, 100%     100%, 100%
mutants caught           30/30, 18/20 30/30, 19/20 30/30, 18/20   30/30, 19/20
DRC violations           0            0            0              0
======================== ============ ============ ============== ============

The overlap output times are the budget of 230 ps less the output setup
slack at SS (161.1 ps before the ECO, 162.4 ps after it) and the hold
requirement of 25 ps plus the output hold slack at FF (60.0 and 60.1 ps).
The slice figures equal those of the first release run.

The own checks that followed gave the lines below (the self-tests'
expected failures on spoiled inputs left out).

.. code-block:: text

   floorplan: 9 passed, 0 failed          (slice)
   place: 16 passed, 0 failed             (slice)
   scan shift: PASS, 4 chains of 2920 flops in all
   four state: PASS                       (RTL, final netlist, power-up run)
   assertions: PASS
   bench cases: PASS
   banned cells: doc/spec.rst: matches the kit
   banned cells: eco/kit_update.py: matches the kit
   targets of nle at final: 6 passed, 0 failed
   PASS  balance SS: slices' registers +0.3 ps against the top's (tolerance 10 ps)
   PASS  balance FF: slices' registers +1.7 ps against the top's (tolerance 10 ps)
   PASS  func SS setup      flat WNS 16.4 ps, -13.1 ps against the slice models
   PASS  func FF hold       flat WNS 7.3 ps, +0.9 ps against the slice models
   flat timing: 12 passed, 0 failed
   PASS  balance SS: slices' registers +1.6 ps against the top's (tolerance 10 ps)
   PASS  balance FF: slices' registers +2.3 ps against the top's (tolerance 10 ps)
   PASS  func SS setup      flat WNS 15.2 ps, -6.3 ps against the slice models
   PASS  func FF hold       flat WNS 7.9 ps, +1.3 ps against the slice models
   flat timing: 12 passed, 0 failed       (after the ECO)
   links: 10 passed, 0 failed
   own checks: all passed

The flat timing of the top passed before and after the ECO, with the
figures of the working build (``runs/top_flat_overlap_hold.rst``,
section 5.3). The link check passed every link in both directions,
before and after the ECO, with the slacks below (ps).

======== ============= ========== =========
View     Link          Setup      Hold
======== ============= ========== =========
nle      column north  +388.8     +60.5
nle      column south  +367.0     +85.5
nle      fold north    +363.1     +82.0
nle      fold south    +293.6     +128.4
nle_eco  column north  +352.8     +60.4
nle_eco  column south  +330.1     +88.6
nle_eco  fold north    +327.1     +81.9
nle_eco  fold south    +259.6     +128.4
======== ============= ========== =========
