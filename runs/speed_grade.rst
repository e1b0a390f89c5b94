.. ============================================================================
.. speed_grade.rst : first layout of the 1.1 GHz speed grade
.. ============================================================================

===================================================
Run record: first layout of the 1.1 GHz speed grade
===================================================

1 What was run
==============

The speed grade (specification, section 14) was built once from synthesis
to GDS at both levels with revision 2's RTL unchanged, on the updated kit,
with ``make LEVEL=nle_slice GRADE=fast views`` and ``make LEVEL=nle
GRADE=fast gds``, in the working build folder
(``/var/cache/nle-trim-build``, linked as ``build``). The flow is release
1.3's, with the speed grade's constraint sets, the slice core of release
1.3 and the threshold-voltage rules of the flow as they stand (SLVT held
back in each first repair and allowed for the paths still late). The
worst paths of each class were read at placement, global route and the
final stage with ``make path-classes``. Both levels then got a whole run
of the sign-off command with ``--record`` on that build, the slice first.
The project's flat timing then failed on the first top's clock balance
and hold (section 7), and the top was built again with two settings of
its own, judged first in a scratch build folder and then in the working
build, whose top got a second whole sign-off run with ``--record``.

2 Worst paths by class
======================

The overlap chain and the LMS engine's read-modify-write of the
coefficient store cannot take a stage, so their slack was read first. The
table below gives the worst setup slack at SS of each class, from the
flow's own timing (``build/*_fast/path_classes/STAGE.txt``), on estimated
wires at placement and global route and on the flow's extraction at the
final stage. A class whose worst endpoint lies more than 60 ps from
failing is shown as >60. The top's figures are those of its second
build, whose placement is the first's.

=================================== =========== ============ ===========
Class                               Placement   Global route Final
=================================== =========== ============ ===========
slice, kernel array                 +15.3 ps    +28.9 ps     +34.4 ps
slice, coefficient multiply         +12.6 ps    +17.8 ps     +29.4 ps
slice, output stage with the clip   +24.1 ps    +34.3 ps     +41.2 ps
slice, sample delay                 >60         >60          >60
top, overlap chain                  +57.6 ps    +21.2 ps     +48.6 ps
top, LMS engine and store           -1.1 ps     +17.4 ps     +25.3 ps
top, spine into the slices          >60         >60          >60
top, spine from the slices          >60         >60          >60
top, output retiming and the rest   >60         >60          >60
=================================== =========== ============ ===========

Both gate classes close by layout with the RTL unchanged. The LMS
engine's worst path at placement runs from ``u_lms.u_regressor.scaled`` to
``u_lms.delta[1][16]``, 1.1 ps late before the tree, and the repairs
take the class to +25.3 ps. The overlap chain's worst endpoints are the
``ovl_*_out_data`` ports at the west-end registers, whose slack at global
route holds the tightened budget of the flow (45 ps below the
constraints', ``flow/nle/setup.tcl``). No class called for an RTL change, so none was
made, and ``rtl/fast`` holds no file.

The slice's worst paths are the coefficient multiply's partial products
from the column's scaled sums and the kernel array's complex products.
The slice's setup at 909.1 ps is 9.0 ps below release 1.3's base at 975.6
ps in the flow's final timing (+29.4 against +38.4 ps), where the period
is 66.5 ps shorter. Synthesis at the shorter period on the updated views
(27,554 cells, 3,876 um2, against 26,322 and 3,527 um2) and a larger SLVT
share (6.3% against 2.9%) made up the rest.

3 Cells by threshold voltage
============================

The table below gives each level's own cells by threshold voltage, from
the same reports.

=================== ========= ========= ========= ========= =========
Level and stage     Cells     RVT       LVT       SLVT      SLVT share
=================== ========= ========= ========= ========= =========
slice, placement    29,355    12,489    14,834    2,032     6.9%
slice, final        30,222    12,845    15,479    1,898     6.3%
top, placement      21,500    15,300    6,040     160       0.7%
top, final, first   19,945    12,757    7,092     96        0.5%
top, final, second  23,052    13,756    9,213     83        0.4%
=================== ========= ========= ========= ========= =========

4 Slice floorplan and routing
=============================

The frozen core (101.250 x 76.140 um) starts at 50.5% with 3,893.6 um2 of
cells and memory, against 46.0% for release 1.3's base. Placement, with
the scan swap and repair, reached 56%, and global routing ended without
overflow after 50 tracks of first-route overflow on 35 edges, with its
tightest area at 75% of what detailed routing can fill. Detailed routing
ended with no violation and no antenna fault. The top's global routing
ended without overflow from 58,857 tracks of first-route overflow, as in
release 1.3.

The grade drops into release 1.3's place. The final DEFs of both levels
were compared with those of release 1.3's base in the same build folder:
the die outlines, the ``PINS`` sections (every pin's layer, place and
order) and the places and orientations of the memories and of the four
slice instances are equal.

5 Flow and sign-off on the same paths
=====================================

The table below gives the worst setup path of each level in the sign-off
run beside the flow's final figure on the same path.

=========== ========================================================== ========= =========
Level       Path                                                       Flow      Sign-off
=========== ========================================================== ========= =========
slice       ``u_coefficient.g_group[0].g_polarization[1].shadow[6]``   +29.4 ps  +39.5 ps
            to ``u_multiply.product_ii[17]`` of the same group
top, first  ``u_lms.u_regressor.scaled[13]`` to ``u_lms.delta[1][17]`` +26.7 ps  +35.6 ps
top, second ``u_lms.error[22]`` to ``u_lms.delta[3][13]``                  +25.3 ps  +38.8 ps
=========== ========================================================== ========= =========

The slice has one layout. The top's first row is of its first build and
the second row of its second build (section 7). The first top's figure
in the flow was read on its final database with ``report_checks`` between
the two registers, the second's is the worst of its LMS class (``make
path-classes``). The sign-off command reads 9 to 14 ps more slack than the
flow on both levels, as it did on the metal ECO's slice, where the flow's
extraction held 11% more wire capacitance (``runs/release_1_3.rst``, section 3.1).

6 Sign-off runs
===============

Each level got whole runs of the sign-off command with ``--record``
(``signoff run signoff/NAME.toml -j 8 --record``), one at a time. The
first runs, on the first build, both gave SIGNOFF PASS (slice +39.5 ps
and +11.6 ps, top +35.6 ps and +1.0 ps, 107.84 mW). The top was then built
again (section 7). A scratch build of that top, made in another build
folder whose slice folder was a link to the working one, streamed the
slice's GDS again with equal content, so the next run of the top failed
only its ``levels`` check, no run of the slice having judged that GDS,
and took the slice's power as zero (31.9 mW). The slice and the top were
then run again, and the table below gives these last runs, both SIGNOFF
PASS, whose rows stand in ``runs/signoff.csv``.

=============================== ================== ==================
Figure                          ``nle_slice_fast`` ``nle_fast``
=============================== ================== ==================
verdict                         SIGNOFF PASS       SIGNOFF PASS
run time                        8.2 min            20.2 min
setup, SS                       +39.5 ps           +38.8 ps
hold, FF                        +11.6 ps           +3.7 ps
cells, placed                   30,222             23,052
cell area                       3,977.9 um2        3,090.2 um2
power, TT                       18.96 mW           107.75 mW
static IR drop                  0.453%             1.192%
synthesized cells               27,553             14,526
overlap outputs after clock     n/a                138.9 ps at SS,
                                                   54.8 ps at FF
throughput, latency             4, 13 cycles       4, 13 cycles
=============================== ================== ==================

The overlap outputs are counted from the mean clock arrival, as the budget
of 214 ps less the slack of ``output_setup`` at SS (75.1 ps) and as 25 ps
plus the slack of ``output_hold`` at FF (29.8 ps). Both levels meet the
cost bounds (slice 34,100 cells, 4,400 um2 and 20.8 mW, top 25,150 cells
and 117 mW).

7 Top clock balance and flat hold
=================================

The flat timing of the first build (``make check-flat-timing-fast``)
failed on two counts. The slices' registers were clocked 14.4, 13.4 and
12.4 ps after the top's at SS, TT and FF, against 10 ps, and the hold of
the overlap outputs missed at FF by 7.5 ps (TNS -157.8 ps). The tree
stage's log gave the cause of both.

::

    clock: delay chain BUFx2_ASAP7_75t_R
    clock: 1 delay buffers ahead of the register tree, lead errors SS -10.9, FF -11.5 ps
    clock: warning, a lead error exceeds the tolerance of 10 ps

The register tree must come later than the slice branch by the slice's
insertion delay. One BUFx2 delay buffer left it 11 ps early, and a second
of about 22 ps would have made it as late, so the chain stopped at one.
With the slices flat, the overlap outputs' budgets count from a register
nearer the slices' later clock, so the early top tree also cost the
outputs' hold. The speed grade's own settings (``flow/fast/nle.tcl``)
now take a BUFx4 (LVT) delay buffer, about half the step. The tree stage
then ended with two buffers and lead errors of +2.6 ps at SS and +0.4 ps
at FF, and balance passed, but flat hold missed by 1.4 ps at SS on
``sym_in_data[32]`` into ``u_window.input_data[32]``, which had 0.2 ps in
the top's own run. The top's hold repair therefore aims at 15 ps in
place of 10 ps. The table below gives the flat figures of the three
builds.

=============================== ============ ============ ============
Figure                          First build  Delay buffer Hold 15 ps
=============================== ============ ============ ============
balance, SS                     +14.4 ps     -1.4 ps      -1.1 ps
balance, FF                     +12.4 ps     -0.4 ps      +0.0 ps
flat setup, SS                  +26.3 ps     +21.4 ps     +20.0 ps
flat hold, SS                   +18.8 ps     -1.4 ps      +7.7 ps
flat hold, FF                   -7.5 ps      +0.6 ps      +2.8 ps
top's own cells                 19,945       21,921       23,052
=============================== ============ ============ ============

The second build's global-route repair resized 4,490 cells and rebuilt
571 cones of logic for the scan enable's path into ``u_slice3/scan_en``,
which the later register tree tightened, and the hold margin added 1,131
cells. The top stays below its bound of 25,150 cells and within 8% of its
planned size.

8 The LMS engine's launch-late skew at 909.1 ps
===============================================

The skew of ``top_lms_skew`` (``runs/top_tree_skew.rst``) was read on the
speed grade's final top of the second build, at SS on the flow's
extraction, with ``report_checks -format full_clock_expanded`` from the
LMS engine's registers to the coefficient store's. The worst path, from
``u_lms.stage_group[7][0]`` to ``u_coef_store.coefficient[2][8]``, has its
launch clock at 352.0 ps and its capture clock at 297.6 ps, with 30.3 ps
of reconvergence credit, so it pays 24.1 ps of skew, and has +107.5 ps of
slack. The first build read 23.5 ps on the same kind of path. The copy of
the LMS clock gate is left out of the speed grade, so the skew stays, as in
release 1.3's base (25.9 ps at global route), and ``top_lms_skew`` remains
a row of the 1.025 GHz grade.

9 Release 1.3 rebuilt on the same scripts
=========================================

The speed grade names its constraint set and settings through the
Makefile, so the shared stage scripts changed without changing what they
do for the 1.025 GHz grade. The working build then rebuilt release 1.3's
six configurations from synthesis on (``make LEVEL=... views``, ``gds``,
``eco`` and ``meco`` at both levels). Each final DEF, without its header
lines, and each final netlist was compared with those of release 1.3's
release run (build folder ``/var/cache/nle-rel13-build``): all twelve
files are equal.

10 Own checks and CI
====================

On the top's second build the flat timing (``make
check-flat-timing-fast``), the link check of the hand-off views (``make
handoff-fast check-links-fast``), the targets (``make check-targets-fast``)
and the drop at column B's offsets (``make column-b-drop-fast``, 48
minutes) were run, and all passed. The table below gives their figures.

=============================== ==========================================
Check                           Figure
=============================== ==========================================
flat timing                     setup +20.0 ps at SS, hold +2.8 ps at FF
clock balance                   -1.1 to +0.0 ps
links, worst                    setup +321.0 ps (fold south), hold +59.3
                                ps (column south)
column B's offsets, worst       1.282% on VDD at ``shift_40_10``
column B's own offset           1.152% on VDD, 1.140% on VSS
targets                         slice 30,222 cells (+1.9% of plan), top
                                23,052 (+7.6%), in all 143,940 (+2.8%)
power against the bounds        18.961 and 107.753 mW at TT
=============================== ==========================================

The banned-cell check passed on the first build's netlists. The scan,
four-state and floorplan checks of the grade (``make fast-checks``) ran on
the first build while they were written, and run on the second build in
the release run. The sign-off runs' mutant checks passed with the same
three survivors as release 1.3 (91 and 98 in the slice, 101 in the top).

CI of commit ``003327f`` from a fresh clone with an empty HOME (``.ci/run``)
passed all 16 steps in 805 s, the speed grade's lock, design, bench,
coverage and mutant checks of both levels, its slice through placement
with the floorplan check and equivalence, and the early checks of both
levels among them. The drop at column B's offsets ran beside it.
