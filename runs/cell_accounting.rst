.. ============================================================================
.. cell_accounting.rst : cells of each stage by class
.. ============================================================================

=====================================
Run record: cell accounting
=====================================

The requirements estimate 26,000 cells a slice, 15,000 of the top's own and
about 119,000 placed cells in all. At commit ``1b4270e`` synthesis met them
(26,321 and 14,110), but the top's own cells grew to 23,895 at the final
stage and the total to 135,827, and the target checks failed on both.
``make cell-classes`` now sorts each stage's instances by the step that added
them, from the names that each step gives. The table below gives the top of
``1b4270e``.

===================== ========= ======= ======= ======= ======= ======= =======
Class                 Synthesis Scan    Place   Tree    Global  Final   ECO
===================== ========= ======= ======= ======= ======= ======= =======
logic                 14,106    10,897  10,541  10,357  10,344  10,344  9,289
scan flops            0         3,209   3,209   3,209   3,209   3,209   3,209
port buffers          0         0       408     408     408     408     408
slew and load repair  0         0       7,734   7,315   7,313   7,313   7,313
setup repair          0         0       757     920     936     936     3,866
hold buffers          0         0       0       365     947     947     1,025
clock and scan enable 0         0       0       539     539     539     539
tie copies and gates  4         4       199     199     199     199     199
ECO replacements      0         0       0       0       0       0       2,101
**cells**             14,110    14,110  22,848  23,312  23,895  23,895  27,949
===================== ========= ======= ======= ======= ======= ======= =======

Most of the growth was buffers that the timing-driven placer keeps from its
own repair passes (7,734). Each buffer tree was taken out alone on the placed
top and the design timed again at SS: 3,719 of those buffers mend a slew or
capacitance limit, on long nets into the slices (1,712 loads) and memories
(1,157), 12 are needed only for setup, and 4,003 mend nothing on their own,
2,234 of them in the south arm and 1,227 in the spine. Of the 365 hold
buffers of the tree stage, 35 mended nothing. The slice was read the same way
(276 of its 848 placement buffers mend nothing alone), and its hold margin
fell from 12.5 to 10.6 ps when they were dropped, so the slice is unchanged.

The top's placer now leaves the netlist alone, and the repair after it
buffers what breaks a limit or misses setup. The table below gives the top
built by ``make`` from commit ``0335054``, with the balanced clock tree of
``top_clock_balance``.

===================== ========= ======= ======= ======= ======= ======= =======
Class                 Synthesis Scan    Place   Tree    Global  Final   ECO
===================== ========= ======= ======= ======= ======= ======= =======
logic                 14,106    10,897  10,784  10,777  10,777  10,777  9,359
scan flops            0         3,209   3,209   3,209   3,209   3,209   3,209
port buffers          0         0       631     629     629     629     629
slew and load repair  0         0       3,025   2,435   2,435   2,435   2,435
setup repair          0         0       3,546   1,977   1,977   1,977   3,129
hold buffers          0         0       0       384     992     992     1,126
clock and scan enable 0         0       0       410     410     410     410
tie copies and gates  4         4       200     200     200     200     200
ECO replacements      0         0       0       0       0       0       2,064
**cells**             14,110    14,110  21,395  20,021  20,629  20,629  22,561
===================== ========= ======= ======= ======= ======= ======= =======

The slice is the same at both commits: 26,321 cells at synthesis, 27,457
after placement, 27,983 at the final stage and 34,807 after the ECO, whose
setup repair under the raised capacitance adds 6,349 buffers beside the
3,599 replacements.

===================== ============== ============= ============ ============
Count                 Estimate       After place   Final        After ECO
===================== ============== ============= ============ ============
slice                 26,000         27,457        27,983       34,807
top's own             15,000         21,395        20,629       22,561
in all                about 119,000  131,223       132,561      161,789
===================== ============== ============= ============ ============

The top's remaining growth is its 629 port buffers at 636 pins, the slew and
load repair of its long nets, setup repair along the spine, hold buffers,
most of which the global-route repair adds for 80 endpoints (553 buffers),
and its two trees. None of these can be taken out without a limit or a
margin failing, so the specification's planned size now follows this table
(28,000, 20,600 and 132,600 cells), and the target checks pass on it. The
hold buffers of the global-route repair were not cut further: the repair
takes 80 endpoints from +0.1 ps to its margin of 10 ps, and no run has shown
which of them can go without losing that margin after routing.

Release 1.2 reworked both ECOs (``runs/slice_eco_cost.rst``,
``runs/top_tree_skew.rst``). The table below gives the classes of both
levels at the route stage before and after the ECO, from ``make
cell-classes`` on the build of commit ``54a7474``, which the release run of
release 1.2 rebuilt from the same files. The ECO's replacements count every
cell that the replacement made, twins and swapped XOR loads included, and
the setup repair class counts the cones that the repair rebuilt
(``remap*``) beside its buffers, so that logic falls by as many cells as
those two classes took over.

===================== ========= ========= ========= =========
Class                 Slice     Slice ECO Top       Top ECO
===================== ========= ========= ========= =========
logic                 23,087    18,857    10,651    9,338
scan flops            2,920     2,920     3,307     3,307
port buffers          267       267       587       587
slew and load repair  731       732       2,791     2,791
setup repair          472       3,691     2,143     2,097
hold buffers          352       360       630       662
clock tree and gates  152       152       460       460
tie cells             2         2         198       198
ECO replacements      0         5,175     0         2,249
**cells**             27,983    32,156    20,767    21,689
===================== ========= ========= ========= =========

Against release 1.1 (34,807 and 22,289 cells after the ECO) the slice's ECO
keeps 569 of the 2,920 buffers that its repair added, after the trials of
the hook ``after_eco_route`` took the others out, and the top's setup
repairs keep the logic's form. The top before the ECO holds 110 cells more
than release 1.1: the five leaves copied for the register file's read path
and 54 more hold buffers of the global-route repair.

The base of release 1.3 adds spare cells at both levels (specification,
section 9.6), which ``make cell-classes`` counts as a class of their own.
The table below gives the route stage before and after the ECO from the
build of commit ``59ca5d2`` (``runs/spare_cells.rst``). The revision tie
cells of ``ID`` are not in that build.

===================== ========= ========= ========= =========
Class                 Slice     Slice ECO Top       Top ECO
===================== ========= ========= ========= =========
logic                 23,162    18,532    10,488    9,142
scan flops            2,920     2,920     3,307     3,307
port buffers          267       267       602       602
slew and load repair  647       648       2,603     2,603
setup repair          674       4,455     2,568     2,470
hold buffers          382       382       241       255
clock tree and gates  153       153       346       346
tie cells             2         2         198       198
ECO replacements      0         5,618     0         2,398
spare cells           440       440       366       366
**cells**             28,647    33,417    20,719    21,687
===================== ========= ========= ========= =========

The spares add 440 cells, 39.9 um2 and 35.4 nW of leakage at TT to a slice,
and 366 cells, 32.6 um2 and 28.4 nW to the top's own, so the planned size
is raised by these counts to 28,440, 20,966 and 134,726 cells. The slice's
other classes hold 224 more cells than release 1.2, most of them setup
repair behind the clock tree.

The 1.1 GHz speed grade is synthesized on the updated kit at 909.1 ps and
has no ECO. The table below gives its final stage by class from ``make
LEVEL=... GRADE=fast cell-classes`` on the working build of commit
``0022f43`` (``runs/speed_grade.rst``), the top's second build.

===================== ========= =========
Class                 Slice     Top
===================== ========= =========
logic                 24,280    10,801
scan flops            2,920     3,307
port buffers          267       612
slew and load repair  891       2,641
setup repair          601       4,296
hold buffers          636       495
clock tree and gates  108       394
tie cells             2         206
spare cells           517       300
**cells**             30,222    23,052
===================== ========= =========

Synthesis gave 27,553 cells for a slice and 14,526 for the top's own (the
memories and slice boxes left out), and layout added 2,669 and 8,526.
Against release 1.3's base the slice holds 1,118 more logic cells and 254
more hold buffers, and the top 1,728 more setup repair cells, most of them
from the global-route repair of the second build (section 7 of the
record). Each level stays within its bound (34,100 and 25,150) and within
20% of its planned size (29,660 and 21,420).
