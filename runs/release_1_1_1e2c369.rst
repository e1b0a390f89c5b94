.. ============================================================================
.. release_1_1_1e2c369.rst : first release run of release 1.1, commit 1e2c369
.. ============================================================================

==================================================
Run record: first release run of 1.1 (1e2c369)
==================================================

This run was the first release run of release 1.1. It passed the sign-off
command at all four configurations but not the own flat timing check, so
release 1.1 was declared again on a later commit (``runs/release_1_1.rst``).

Commit ``1e2c369`` was cloned afresh into an empty folder with an empty
build folder and judged by ``make signoff SIGNOFF_FLAGS=--release``. The
run started at 20:29:52 and ended at 22:40:52 UTC (131.0 minutes).
make rebuilt both levels from synthesis to GDS at the pinned thread counts
(8 for the slice, 4 for the top), took both through the kit update and the
ECO, ran the sign-off command once on each of the four configurations with
the release bars, and then ran the own checks of both levels, the hand-off
views and the link check. The record check of each sign-off run compared
its figures with ``runs/signoff.csv``, which the whole runs of the working
checkout on the same layout files recorded (``runs/top_eco_slvt.rst``).
While the run was under way, a check of ``.ci/run`` in another fresh clone
of the same commit, with an empty HOME, passed in 8.6 minutes.

The verdicts of the four runs are below.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lines below are the last checks of the ``nle_eco`` run, without their
notes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 268 s
   PASS  slack        42 of 42 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 685 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 2125 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

The main figures of the four runs are given in the table below.

======================== ============ ============ ============== ============
Figure                   nle_slice    nle          nle_slice_eco  nle_eco
======================== ============ ============ ============== ============
setup slack, SS          +44.6 ps     +53.1 ps     +41.7 ps       +30.0 ps
hold slack, FF           +12.1 ps     +6.7 ps      +12.6 ps       +6.8 ps
overlap output setup     n/a          +81.2 ps     n/a            +38.4 ps
overlap output hold      n/a          +20.8 ps     n/a            +35.7 ps
static IR drop           0.42%        1.11%        0.42%          1.19%
power                    16.6 mW      96.6 mW      19.4 mW        108.5 mW
placed cells             27,983       20,601       34,807         22,564
die area                 7,902 um2    84,756 um2   7,902 um2      84,756 um2
lines, branches covered  100%, 100%   100%, 100%   100%, 100%     100%, 100%
mutants caught           30/30, 18/20 30/30, 19/20 30/30, 18/20   30/30, 19/20
DRC violations           0            0            0              0
======================== ============ ============ ============== ============

The own checks that followed gave the lines below.

.. code-block:: text

   floorplan: 9 passed, 0 failed          (slice)
   place: 16 passed, 0 failed             (slice)
   scan shift: PASS, 4 chains of 2920 flops in all
   four state: PASS                       (RTL, final netlist, power-up run)
   assertions: PASS
   bench cases: PASS
   banned cells: PASS
   targets of nle_slice at final: 3 passed, 0 failed
   floorplan: 29 passed, 0 failed         (top)
   place: 38 passed, 0 failed             (top)
   scan shift: PASS, 22 chains of 14987 flops in all
   targets of nle at final: 6 passed, 0 failed
   PASS  balance SS: slices' registers -0.3 ps against the top's (tolerance 10 ps)
   PASS  balance FF: slices' registers +1.3 ps against the top's (tolerance 10 ps)
   FAIL  func TT hold       flat WNS -3.1 ps, TNS -3.1 ps
   FAIL  func FF hold       flat WNS -7.7 ps, TNS -237.4 ps
   flat timing: 10 passed, 2 failed
   PASS  balance SS: slices' registers +0.6 ps against the top's (tolerance 10 ps)
   PASS  balance FF: slices' registers +1.8 ps against the top's (tolerance 10 ps)
   FAIL  func SS setup      flat WNS -13.8 ps, TNS -169.8 ps
   PASS  func FF hold       flat WNS 7.2 ps, +0.6 ps against the slice models
   flat timing: 11 passed, 1 failed       (after the ECO)
   PASS  nle_eco fold south    setup +208.9 ps, hold +143.2 ps, 0 slew or load violations
   links: 10 passed, 0 failed
   own checks failed: check-flat-timing check-flat-timing-eco

The link check passed every link in both directions, before and after the
ECO, with the slacks below (ps).

======== ============= ========== =========
View     Link          Setup      Hold
======== ============= ========== =========
nle      column north  +414.8     +41.3
nle      column south  +375.9     +73.0
nle      fold north    +389.3     +64.8
nle      fold south    +306.1     +115.9
nle_eco  column north  +329.3     +56.2
nle_eco  column south  +280.6     +98.9
nle_eco  fold north    +303.5     +77.8
nle_eco  fold south    +208.9     +143.2
======== ============= ========== =========

The flat timing check failed before the ECO on the overlap outputs' hold
at TT and FF, with the figures of the working build
(``runs/top_flat_overlap_hold.rst``), and after the ECO on the setup of
the south overlap outputs at SS (``ovl_s_out_data[21]`` at -13.8 ps, the
same cause), while the sign-off command passed both at +20.8 ps of output
hold and +38.4 ps of output setup. Every other own check passed. The
self-tests' expected failures (the spoiled inputs of each check) are left
out of the lines above.
