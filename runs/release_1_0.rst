.. ============================================================================
.. release_1_0.rst : release run of commit e542bb1
.. ============================================================================

=====================================
Run record: release 1.0
=====================================

Commit ``e542bb1`` was cloned afresh into an empty folder with an empty
build folder and judged by ``make signoff SIGNOFF_FLAGS=--release``,
followed by ``make handoff``. The run started at 06:40:44 and ended at
07:43:17 UTC (62.5 minutes), and ``make handoff`` took 38 s more. make
rebuilt both levels from synthesis to GDS at the pinned thread counts (8 for
the slice, 4 for the top), took both through the kit update and the ECO,
ran the sign-off command once on each of the four configurations with the
release bars, and ran the own checks of both levels. Every stage and every
figure equals those of the build of the same files in the working checkout,
whose whole sign-off runs recorded ``runs/signoff.csv``, and the record
check compared all of them.

The verdicts of the four runs are below.

.. code-block:: text

   SIGNOFF PASS nle_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nle: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS nle_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nle_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lines below are the last checks of the ``nle_eco`` run, without their
notes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 157 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 329 s
   PASS  ir           2 of 2 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 840 s
   PASS  drc          3 of 3 items passed, 1074 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

The main figures of the four runs are given in the table below.

======================== ============ ============ ============== ============
Figure                   nle_slice    nle          nle_slice_eco  nle_eco
======================== ============ ============ ============== ============
setup slack, SS          +44.6 ps     +58.3 ps     +41.7 ps       +43.5 ps
hold slack, FF           +12.1 ps     +10.0 ps     +12.6 ps       +10.9 ps
static IR drop           0.42%        1.12%        0.42%          1.19%
power                    16.6 mW      95.7 mW      19.4 mW        107.4 mW
placed cells             27,983       20,629       34,807         22,561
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
   four state: PASS                       (RTL and final netlist)
   assertions: PASS
   targets of nle_slice at final: 3 passed, 0 failed
   floorplan: 28 passed, 0 failed         (top)
   place: 37 passed, 0 failed             (top)
   scan shift: PASS, 22 chains of 14889 flops in all
   targets of nle at final: 6 passed, 0 failed
   PASS  balance SS: slices' registers -3.8 ps against the top's (tolerance 10 ps)
   PASS  balance FF: slices' registers +2.4 ps against the top's (tolerance 10 ps)
   flat timing: 12 passed, 0 failed
   PASS  balance SS: slices' registers -2.2 ps against the top's (tolerance 10 ps)
   PASS  balance FF: slices' registers +3.3 ps against the top's (tolerance 10 ps)
   flat timing: 12 passed, 0 failed       (ECO'd levels)

The banned-cell check ran inside each ECO and found 0 banned instances in
the synthesized and final netlists and the DEF of both levels. Each check
that has a self-test failed its spoiled inputs as it must.
``make handoff`` wrote four folders of 12 files each, every list naming
commit ``e542bb1`` with a clean tree.

Not checked by this run: the sign-off DRC read 36 of the slice's 88 windows
and 180 of the top's 900, as the command does for ASAP7. Every memory
figure rests on the kit's typical-only memory views. The overlap outputs
were judged against the specification's 350 ps budget, not against the
review's 250 ps (``top_overlap_budget``).
