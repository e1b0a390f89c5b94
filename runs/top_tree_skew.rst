.. ============================================================================
.. top_tree_skew.rst : launch-late skew of the top's tree before the ECO
.. ============================================================================

=========================================================
Run record: skew on the top's register file and LMS paths
=========================================================

1 Release 1.1
=============

The release run of release 1.1 (commit ``82335cd``) gave the top 20,657
cells before its kit-update ECO and 22,289 after it, 6.7% of them SLVT.
``make LEVEL=nle cell-classes`` on that build gives the ECO's own cells by
class in the table below.

===================== ============= ============= ===========
Class                 Final         ECO           Change
===================== ============= ============= ===========
logic                 10,547        9,344         -1,203
setup repair          2,298         3,108         +810
hold buffers          576           602           +26
ECO replacements      0             1,999         +1,999
**cells**             20,657        22,289        +1,632
===================== ============= ============= ===========

The ECO's replacement took the top from +18.2 ps (start, raised
capacitance) to -120.9 ps at SS. Its 207 failing endpoints are LMS paths
into ``u_lms.delta`` (24), the LMS group registers into the coefficient
store (156), the register file's read path from ``coef_index`` to
``access_read_data`` (21) and six others. The repair without SLVT stopped
at -34.4 ps on the register file's read path, and SLVT took the rest.

The figures of 49 to 63 ps between launch and capture clock, as the path
reports show them, hold the 5% derates of the whole clock path. The
reconvergence credit gives back those of the shared part (28.2 ps), so the
skew that the paths pay is about half. The routed top of release 1.1
reads as below at SS, on the route stage's parasitics.

============================ =============== =============== ======= =========
Path                         Launch clock    Capture clock   Credit  Paid
============================ =============== =============== ======= =========
register file read path      340.4 ps        283.8 ps        28.2 ps 28.4 ps
LMS group into the store     341.2 ps        289.0 ps        28.2 ps 24.0 ps
LMS regressor into ``delta`` 361.2 ps        309.9 ps        41.8 ps 9.5 ps
============================ =============== =============== ======= =========

Both launch and capture split at ``clkbuf_leaf_0_clk`` (185 ps at SS).
The register file's index registers (``coef_index``, 3 flops) are placed
by the coefficient store, which they select, and the tree builder clocks
them from ``clkbuf_3_3_0_clk`` and ``clkbuf_4_5__f_clk``, the latest
branch of the tree (leaves at 312 to 315 ps), while the read data
registers hang on ``clkbuf_3_2_0_clk`` and ``clkbuf_4_2__f_clk`` (leaves
at 299 to 304 ps). Within the tree's skew bound of 20 ps that is 10 to
14 ps launch-late, and each side has about 130 ps of buffers of its own
whose derates add 12 ps more. The LMS registers sit behind the clock gate
``u_lms.u_gate.u_cell`` (ICGx3, 48 ps at SS) and a subtree of three
levels, which the tree builder balances against the free branches only
coarsely: the LMS registers came 4.6 ps after the coefficient store's
mean at the tree stage. The gate's branch cannot share more with the
store than the gate's input net. The delay chain, the slice branch and
long wires play no part, since all of them lie ahead of the split.

2 Change
========

The tree stage (``flow/nle/cts.tcl``) now does two things after the
register tree is built.

* Each leaf that clocks an index or read data register of the register
  file is copied, with those registers on it, onto the net of the leaf
  nearest the read data (``clknet_4_2__f_clk``). The five copies
  (``clock_register_file_*``) keep the builder's clusters and masters, so
  the path shares its clock down to the leaves.
* The LMS clock gate is sized, among the ICG cells listed in
  ``flow/nle/setup.tcl``, for the least difference between the mean
  arrivals of the LMS group and delta registers and of the coefficient
  store at SS, without letting the LMS registers come later. ICGx4DC was
  picked (LMS registers 1.3 ps before the store, against 4.6 ps after).

A skew bound of 10 ps in place of 20 ps was tried at the tree stage and
dropped: the spread of the coefficient store and LMS registers stayed the
same, and the tree came 4 ps later.

3 Result
========

The figures below are from ``make LEVEL=nle gds``, ``make LEVEL=nle eco``
and the flat checks in the branch's build of commit ``3509175`` with the
change (the slice and its ECO as released). The release column is the
release run's build.

================================== ============ ============
Figure                             Release 1.1  This change
================================== ============ ============
register file path, skew paid      28.4 ps      -5.5 ps
LMS group into store, skew paid    24.0 ps      33.3 ps
LMS registers, mean at SS          314.5 ps     311.0 ps
coefficient store, mean at SS      312.9 ps     316.3 ps
top's final setup, SS (flow)       +29.5 ps     +20.0 ps
top's final hold, FF (flow)        +6.4 ps      +9.2 ps
top's cells before the ECO         20,657       20,852
hold buffers of global route       391          441
ECO, after replacement, SS         -120.9 ps    -81.6 ps
ECO, repair without SLVT, SS       -34.4 ps     -5.5 ps
ECO, final setup SS (flow)         +21.5 ps     +14.1 ps
ECO, final hold FF (flow)          +6.7 ps      +6.8 ps
top's cells after the ECO          22,289       22,691
SLVT share after the ECO           6.7%         2.3%
flat setup SS / hold FF, before    +16.4/+7.3   +18.7/+4.5 ps
flat setup SS / hold FF, after     +15.2/+7.9   +14.1/+1.1 ps
clock balance SS, TT, FF, before   n/a          +0.0/+3.4/+5.1 ps
================================== ============ ============

The register file's read path now shares its clock to the leaves, and its
capture comes 5.5 ps after its launch. After the ECO's repair without
SLVT the worst path is inside the LMS engine
(``u_lms.u_regressor.first[0][8]`` to ``pair_i[0][8]``, -5.5 ps), where
the release build stopped at -34.4 ps on the register file. The SLVT share
fell from 6.7% to 2.3%.

The gate's sizing balanced the means but not the worst path: the
coefficient store's own leaves spread from 305.9 to 318.8 ps on the routed
wires, and the worst LMS path now ends on an early one
(``coefficient[5][30]``), with 33.3 ps paid. The derates on the gate's
branch (about 13 ps) stay, since the store cannot share it.

4 What failed or went unchecked
===============================

Three targets are missed: the top's cells after the ECO (22,691 against
21,700), the SLVT share after the ECO (2.3% against 2%), and the skew on
the LMS group paths into the store, which grew. The ECO's growth is its
replacements (2,009 cells) and setup repair (+1,214); neither depends on
the tree. The hold buffers of the global-route repair rose from 391 to 441
for 123 endpoints. In release 1.1, 97 of its 126 endpoints are overlap
outputs under the budgets tightened for flat timing
(``runs/top_flat_overlap_hold.rst``), and most of the rest are scan shifts
between neighbouring flops whose capture leaf is 10 ps later at FF
(``u_sample.line``, ``g_lane[1].u_lane.coef_data``). No narrower hold
repair was tried. Both flat checks pass, but the flat hold at FF after
the ECO fell from +7.9 to +1.1 ps. The hook ``before_eco_repair`` was kept and not tried
without. The sign-off command, the link check and the hand-off views were
not run on this build.

5 What release 1.2 keeps
========================

The LMS gate's sizing is not kept, since it made the LMS paths into the
store pay more, not less. The register file's copies of leaves are kept
(``flow/nle/cts.tcl``, commit ``bdcd375``). The top's ECO was then judged
again with the reworked slice ECO (``runs/slice_eco_cost.rst``) and with
the SLVT recovery on its routed database, in the attempts below. Each is a
top ECO on the same start, from the flow's own reports, 4 threads. The
cells are the top's own, tie cells included, and the finish stage adds
none.

============================================ ======== ========= ======== ========
Attempt                                      Cells    SLVT      WNS, SS  Hold, FF
============================================ ======== ========= ======== ========
Tree of 1.1, area price hook, rebuilt cones  23,029   0.2%      +11.4 ps +6.7 ps
Tree of 1.1, no hook, rebuilt cones          23,040   0.3%      +7.4 ps  +10.6 ps
Tree of 1.1, no hook, logic's form kept      21,625   1.1%      -49.9 ps +10.5 ps
Tree of 1.1, hook, logic's form kept         21,625   1.2%      -50.2 ps +10.5 ps
Register file branch, no hook, rebuilt cones 22,028   0.0%      +21.4 ps +9.4 ps
Register file branch, no hook, form kept     21,708   1.0%      +13.0 ps +8.0 ps
Same, unit-drive twins for every gate        21,671   0.6%      -28.4 ps +7.3 ps
Same as row six, XOR loads absorb inversions 21,689   0.8%      +12.0 ps +8.0 ps
============================================ ======== ========= ======== ========

Rows one, five, six and eight are after the finish stage, whose swap to a faster
Vt closes the last late routed paths, and the others at the ECO's route
stage.
Without the register file's branch, the repair that keeps the logic's form
could not close the read path. With it, the ECO closes without the area
price of the hook ``before_eco_repair``, which is taken out, and with 1.0%
SLVT. With row six the cells after the ECO (21,708) stayed 8 over the
target of 21,700: the replacement added 909 cells (2,268 new, 1,359 gone)
and the hold repair of the overlap outputs under their tightened budgets
32, while the top before the ECO has 110 cells more than release 1.1 (the
five copied leaves and 54 hold buffers of the global-route repair). Taking
unit-drive twins for every gate met the cell count but left the ECO
28.4 ps late. The last row, which release 1.2 keeps (commit ``54a7474``),
gives the 19 gates that would take two cells and drive only XOR2 or XNOR2
their non-inverting form alone, and meets the target with 21,689 cells.

The flat checks and the link check of the build of commit ``54a7474``
pass, with thin hold at FF on the overlap outputs (below). The worst flat
hold is ``ovl_s_out_data[18]``, whose margin depends on the register that
the budgets refer to (``runs/top_flat_overlap_hold.rst``).

============================= ============ ============
Check                         Before ECO   After ECO
============================= ============ ============
flat setup, SS                +31.8 ps     +5.8 ps
flat hold, FF                 +2.2 ps      +2.2 ps
clock balance SS, TT, FF      +0.7, +3.9,  +1.4, +4.5,
                              +5.6 ps      +6.1 ps
links, worst setup and hold   +288.8,      +243.4,
                              +49.8 ps     +51.1 ps
============================= ============ ============

The hold buffers of the global-route repair (630 in this build, for the
endpoints that section 4 names) were not cut, and no run took any group of
them out to see which margin it holds.

6 Hold buffers of the global-route repair
=========================================

``make LEVEL=nle hold-groups`` (``flow/nle/hold_groups.tcl``) was run on
the top of the working build of commit ``7a3d174``, whose top equals
release 1.2's (commit ``de1099c``). It takes the hold buffers of the
global-route database that the tree stage's database does not hold (445,
against 185 from the tree stage), groups each by the endpoint of the
worst hold path through it, and then removes each group in a run of its
own, routes the wires again and reads the group's endpoints. All figures
are on the global route's parasitics, as the repair read them, hold at FF
and setup at SS, worst over the group's endpoints; "tight" reads the
overlap outputs at the budgets that the repair holds them to for the flat
reading (16 ps tighter on hold, ``flow/nle/setup.tcl``). The repair's hold
margin is 10 ps.

========================================= ======= ========= ============ ============
Group (endpoint)                          Buffers Endpoints Hold with    Hold without
========================================= ======= ========= ============ ============
lanes' output registers, from slice       158     97        +35.1 ps     +13.4 ps
outputs (``g_lane[*].u_lane.out_data``)
sample input registers, from input ports  58      51        +19.5 ps     +1.5 ps
(``u_sample.input_data``)
window registers (``u_window``)           47      38        +12.5 ps     +2.2 ps
overlap outputs, tight budgets            78      78        -1.8 ps      -15.1 ps
overlap outputs, constraints' budgets     78      78        +14.2 ps     +16.5 ps
scan shift into a flop's SI pin           103     91        +18.9 ps     -2.3 ps
a slice input pin                         1       1         +39.5 ps     +25.6 ps
========================================= ======= ========= ============ ============

What each group is for, from these figures:

* Scan shift (103): without them a shift path misses hold at FF
  (-2.3 ps); they hold sign-off's own hold.
* Sample input and window registers (105): without them their endpoints
  keep +1.5 and +2.2 ps, under the repair's 10 ps margin but above zero.
  Which of their cells the margin needs, and which only the repair's
  overshoot, was not read.
* Overlap outputs (78): they hold the tightened hold budget of the flat
  reading (-15.1 ps without them, -1.8 ps with them on this wire model;
  the routed top reads +32.7 ps of output hold at sign-off and +2.2 ps in
  the flat check). At the constraints' own budgets they change nothing.
* Lanes' output registers (158): no margin needs them. Without them the
  97 endpoints keep +13.4 ps, above the 10 ps margin; with them +35.1 ps.
  The path read at FF goes from ``u_slice2/eq_data[16]`` (slice view,
  138.5 ps after the slice's clock pin at 109.0 ps) through three
  ``HB1xp67`` cells (38 ps) to a lane register clocked at 222.2 ps. The
  repair started from 133 endpoints at worst 4.5 ps under its margin and
  inserted 360 buffers; why it gave these paths three cells each was not
  read further.

Section 7 reads the cause and takes them out. Each group was removed
whole. Runs that remove single buffers were not
made, so a group whose endpoints miss the margin without it may still hold
cells that no endpoint needs.

7 Hold repair of the ends that miss
===================================

A test on the same global-route database removed all 445 buffers of the
stage and ran the hold repair again with the tightened overlap budgets, as
the flow does. The layout tool's repair inserted 440 buffers, and the path
from ``u_slice2/eq_data[16]`` again took three ``HB1xp67`` cells although
it stood at +13.4 ps against the 10 ps margin. The repair keeps slack in
hand at ends that already meet its margin unless it is told to pad only
the ends that miss. With that option (``-hold_missed_only``) the same test
inserted 151 buffers, left the path at +13.4 ps, and ended with the same
worst hold (+10.0 ps) and setup (+18.3 ps) on the global routes.

The option is set in the hook ``before_clocked_repair``
(``tools/hooks``), which the top's flow and the top's ECO run; their hold
repairs read it through ``hold_repair_options`` of ``flow/nle/setup.tcl``
(commits ``971704c`` and ``503a646``). The slice's flow and ECO do not
take it. ``make -j 2 LEVEL=nle eco`` on a copy of the working build gave
the figures below, from the flow's final reports and the own flat checks
(4 threads for the top).

================================== ============= =============
Figure                             Before        With option
================================== ============= =============
top's cells, final                 20,767        20,443
hold buffers, tree stage           185           183
hold buffers, global route         445           152
flow's final setup SS / hold FF    +31.8/+9.1 ps +23.9/+5.3 ps
flat setup SS / hold FF            +31.8/+2.2 ps +23.9/+3.5 ps
clock balance SS, TT, FF           +0.7, +3.9,   -2.4, +1.3,
                                   +5.6 ps       +3.2 ps
top ECO's cells                    21,689        21,383
top ECO's SLVT share               0.8%          0.8%
ECO flow's final setup / hold      +12.0/+8.0 ps +15.4/+8.5 ps
ECO flat setup SS / hold FF        +5.8/+2.2 ps  +5.8/+4.0 ps
================================== ============= =============

``make LEVEL=nle hold-groups`` on that build gives four groups, each of
which a margin needs:

=============================== ======= ========= ============ ============
Group (endpoint)                Buffers Endpoints Hold with    Hold without
=============================== ======= ========= ============ ============
sample input registers          12      12        +13.5 ps     -1.2 ps
window registers                22      22        +12.8 ps     +2.5 ps
overlap outputs, tight budgets  78      78        -2.2 ps      -15.1 ps
scan shift into SI              40      40        +10.9 ps     -4.4 ps
=============================== ======= ========= ============ ============

The lanes' output registers take no buffer. The sample input and scan
shift groups hold sign-off's own hold (they miss without them), the window
registers the repair's 10 ps margin, and the overlap outputs the tightened
budget of the flat reading. The flat hold at FF rose from +2.2 to +3.5 ps
before the ECO and to +4.0 ps after it; why it rose was not read. The
sign-off runs of this top
are in ``runs/release_1_2.rst``.

8 LMS update stage on a copy of the gate
========================================

The base for this attempt and the next is the top of commit ``f9c4e4d``
(release 1.2's scripts), built with ``make LEVEL=nle_slice views`` and
``make LEVEL=nle global_route`` in an empty build folder. It gives the
same 183 tree-stage and 152 global-route hold buffers and 20,443 cells as
the release run. Its tree reads as follows at SS. The register tree
splits at ``clkbuf_leaf_0_clk`` (the first level below the root, 201 ps),
which drives both the LMS gate ``u_lms.u_gate.u_cell`` and
``clkbuf_3_3_0_clk``, the branch of 255 of the 256 coefficient registers.
Below the split the store has three buffer levels (128 ps) and the LMS
registers the gate (47 ps) and three more levels (86 ps). The split
cannot move lower: the 776 LMS registers span 90 um, and a trial that
took out the gated subtree's first buffer made the gate 24 ps slower and
the LMS registers later. With the split where it is, the path pays the
5 ps by which the LMS registers come later and the 5% derates on about
130 ps of buffers on each side.

Only 79 of the LMS registers launch into the store (``stage_group[7]``,
``stage_valid[7]``, ``quotient``, ``round_up``, found as the startpoints
of the store's D pins). The tree stage (``flow/nle/cts.tcl``, commit
``4ef31a6``) now gives them a copy of the engine's clock gate
(``u_lms.u_gate.u_cell_update``, same master, same enable and test
enable) clocked from the net above the store's leaf drivers
(``clknet_3_3_0_clk``), and a tree of their own (two levels). The gated
clock of the copy is the gate's clock, so the function does not change.
The path then shares its clock down to ``clkbuf_3_3_0_clk`` (267 ps late,
against 222 ps), and the copy with its two levels matches the store's two.

The figures below are read at SS on the tree stage's placement
parasitics and on global routes made again from the stage's database,
as ``make hold-groups`` does. Launch and capture are the clock arrivals
at the two registers of the worst setup path from an LMS register to a
coefficient register, and "paid" is launch less capture less the
reconvergence credit, as in section 1. WNS, hold and cells are the
stage's own summary.

==================================== ========== ========== ========== ==========
Figure                               Base, tree Copy, tree Base, GR   Copy, GR
==================================== ========== ========== ========== ==========
worst LMS path, launch clock         363.5 ps   350.3 ps   373.1 ps   353.8 ps
worst LMS path, capture clock        302.3 ps   304.9 ps   314.2 ps   311.3 ps
reconvergence credit                 32.3 ps    37.8 ps    33.0 ps    37.8 ps
skew paid, worst LMS path            28.9 ps    7.6 ps     25.9 ps    4.7 ps
skew paid, most over the store       41.1 ps    30.5 ps    33.5 ps    10.9 ps
worst LMS path slack                 +139.5 ps  +144.4 ps  +130.6 ps  +134.1 ps
LMS registers, mean at SS            334.0 ps   330.6 ps   341.7 ps   331.6 ps
coefficient store, mean at SS        329.2 ps   331.8 ps   339.6 ps   338.1 ps
setup WNS, SS                        +23.1 ps   +17.4 ps   +22.3 ps   +39.3 ps
hold WNS, FF                         +10.0 ps   +10.2 ps   +10.1 ps   +10.0 ps
hold buffers, stage's own            183        177        152        125
cells                                20,291     20,248     20,443     20,373
==================================== ========== ========== ========== ==========

The worst path at global route before and after, from the path report
(``report_checks -path_delay min_max -format full_clock_expanded``):

.. code-block:: text

   base   51.6  222.2 ^ clkbuf_leaf_0_clk/Y        (split)
          53.0  275.2 ^ u_lms.u_gate.u_cell/GCLK
          38.1  371.5 ^ clkbuf_leaf_8__04130_/Y
          33.0 1292.8   clock reconvergence pessimism
   copy   53.0  266.9 ^ clkbuf_3_3_0_clk/Y         (split)
          27.4  294.3 ^ u_lms.u_gate.u_cell_update/GCLK
          30.0  347.8 ^ clkbuf_leaf_1_clock_lms_update/Y
          37.8 1294.8   clock reconvergence pessimism

The copy pays 4.7 ps at global route, under the 24.0 ps of release 1.1,
and is kept. The most paid path at the tree stage still ends on the one
coefficient register that the builder hung on another branch
(``coefficient[5][30]``, ``clkbuf_leaf_68_clk``), whose clock shares only
the root with the LMS registers. The setup WNS of the tree stage (a reset
synchronizer's input, not an LMS path) fell by 5.7 ps and is 17 ps better
than the base at global route. The worst hold of the re-made global
routes differs from the stage's own (by 3.1 ps on the base and 7.6 ps
with the copy, on scan shifts outside the LMS engine), so hold is taken
from the stage.

9 Gated subtree built before the register tree
===============================================

The tree builder balances a gated branch against the free ones from the
gate's input, and left the LMS registers 5 ps after the store (section
8). In this attempt the tree stage (commit ``c474c43``, on the base
without the gate copy) builds the gated subtree under
``u_lms.u_gate.u_cell`` first, with the register tree's settings, and the
register tree after it, so that the builder sees the gate and its subtree
as they stand when it balances.

The builder then sized the gate to ``ICGx8DC`` (from ``ICGx3``), built a
gated subtree of two levels in place of three, and a register tree one
level deeper, which split the LMS and store clocks at
``clkbuf_1_0__f_clk``. The store hangs four levels below that split and
the LMS registers three plus the gate. The figures below are read as in
section 8.

==================================== =========== =========== =========== ===========
Figure                               Base, tree  Trial, tree Base, GR    Trial, GR
==================================== =========== =========== =========== ===========
worst LMS path, launch clock         363.5 ps    359.7 ps    373.1 ps    375.1 ps
worst LMS path, capture clock        302.3 ps    300.0 ps    314.2 ps    311.1 ps
reconvergence credit                 32.3 ps     30.8 ps     33.0 ps     31.7 ps
skew paid, worst LMS path            28.9 ps     28.9 ps     25.9 ps     32.3 ps
skew paid, most over the store       41.1 ps     30.5 ps     33.5 ps     34.1 ps
worst LMS path slack                 +139.5 ps   +129.8 ps   +130.6 ps   +100.0 ps
LMS registers, mean at SS            334.0 ps    330.2 ps    341.7 ps    342.7 ps
coefficient store, mean at SS        329.2 ps    326.3 ps    339.6 ps    337.9 ps
setup WNS, SS                        +23.1 ps    +33.0 ps    +22.3 ps    +29.3 ps
hold WNS, FF                         +10.0 ps    +10.1 ps    +10.1 ps    +10.0 ps
hold buffers, stage's own            183         190         152         99
cells                                20,291      20,204      20,443      20,372
==================================== =========== =========== =========== ===========

The worst path at global route, from the path report:

.. code-block:: text

   59.5  213.6 ^ clkbuf_1_0__f_clk/Y          (split)
   59.1  272.7 ^ clkbuf_leaf_0_clk/Y
   25.7  298.4 ^ u_lms.u_gate.u_cell/GCLK     (ICGx8DC)
   39.1  370.1 ^ clkbuf_leaf_3__04130_/Y
   31.7 1288.4   clock reconvergence pessimism

The means still leave the LMS registers 4 to 5 ps after the store, and
the split moved up by one level, so the path pays more at global route
(32.3 ps) than the base. The attempt is not      kept. The   sizing of   the gate
is the builder's own and was not held back. The global-route repair added
99 hold buffers, against 152 on the base, which this attempt does not
explain.

10 Gate copy to GDS, sign-off timing and the ECO
================================================

The gate copy of section 8 (commit ``4ef31a6``, restored by commit
``608418d``) was taken on from the same build folder with
``make LEVEL=nle gds``,
``signoff run signoff/nle.toml --only timing -j 4``,
``signoff run signoff/nle.toml --only equiv,rtl -j 2`` and
``make LEVEL=nle eco``. The table below sets its figures against the
release run of release 1.2 (``runs/release_1_2.rst``). The skew is read on
the finish stage's extracted wires as in section 8.

==================================== ============== ==============
Figure                               Release 1.2    Gate copy
==================================== ============== ==============
skew paid, worst LMS path (final)    n/a            4.8 ps
skew paid, most over the store       n/a            30.0 ps
top's final setup / hold (flow)      +23.9/+5.3 ps  +37.3/+6.8 ps
sign-off setup SS / hold FF          +34.0/+6.0 ps  +48.5/+7.8 ps
top's cells, final                   20,443         20,373
top ECO's cells                      21,383         21,288
top ECO's SLVT share                 0.8%           0.8%
ECO flow's final setup / hold        +15.4/+8.5 ps  +20.1/+6.4 ps
==================================== ============== ==============

The eight timing checks of the sign-off command pass, and so do its
``equiv`` and ``rtl`` checks, which prove the final netlist against the
synthesized one and the RTL with the copy in it (336 of 11,740 compare
points of ``rtl`` rest on random cycles, ``u_lms.delta`` among them; this
was not read on the base). The most paid path ends on
``coefficient[5][30]``, the one store register that the builder hangs on
another branch, and has 149.7 ps of slack.

The ECO's own equivalence check (``make LEVEL=nle eco``, step
``eco-equivalence``) fails. It gave no answer after 8 minutes
(exit 2), and its diagnosis names the copy:

.. code-block:: text

   diagnosis: registers without partner (clock gates): candidate u_lms.u_gate.u_cell_update
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same ECO netlist with the copy taken out and its 79 registers clocked
from the gate's own output, which is the same clock, was proved equal by
the same script (exit 0). The check pairs each clock gate of the netlist
with one of the reference and cannot pair a copy, so the ECO cannot pass
its own checks with the copy in the tree. The copy is therefore not kept,
and the tree stage goes back to that of release 1.2. It can come back
once the equivalence job is told that the copy and the gate are one, a
change of the equivalence step that was not made here. The slice ECO,
the flat checks, the link check and the hand-off views were not judged
on this build, and no whole sign-off run was made.

With the base of section 8 the path pays 25.9 ps at global route, the
copy 4.7 ps, and the gated subtree built first 32.3 ps, so the launch-late
skew stays on the pending list after three attempts.
