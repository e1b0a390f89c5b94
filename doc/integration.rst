.. ============================================================================
.. integration.rst : NLE integration notes for the chip
.. ============================================================================

===========================
NLE integration notes
===========================

1 Block
=======

NLE corrects four consecutive positions of the 128-wide symbol stream, both
polarizations, in every cycle of ``clk``, and the chip holds 32 blocks. Each
block takes equalized samples and the first-pass decoder's soft symbols,
exchanges three soft symbols with each neighbor block, and sends corrected
samples to the second-pass decoder. Its outline is an L whose south-east
notch is left for the first-pass decoder's memory array.

The soft symbols transferred at ``clk`` edge *n* give the corrected samples
transferred at edge *n* + 13. The samples of the same positions are
transferred at edge *n* - ``L``, where ``L`` is the ``DELAY`` register
(0 to 240) and equals the first-pass decoder's latency.

2 Ports
=======

The ports are listed by group in the table below, with the edge on which
they are placed and the budget that the block allows outside itself. The
budgets count from the mean clock arrival at the block's registers. Every
input is modeled as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 5 fF.

===================== ============================================= ========================= ================
Group                 Ports                                         Edge                      Outside budget
===================== ============================================= ========================= ================
Core clock            ``clk``                                       notch, inner corner       none
Soft symbols in       ``sym_in_valid``, ``sym_in_data[63:0]``       notch inner edges, near   390 ps
                                                                    the inner corner
Samples in            ``smp_in_valid``, ``smp_in_data[127:0]``      west                      490 ps
Corrected samples out ``eq_out_valid``, ``eq_out_data[127:0]``      east                      440 ps
North overlap         ``ovl_n_in_valid``, ``ovl_n_in_data[47:0]``,  north, above the hub, M7  350 ps in, 745.6 ps
                      ``ovl_n_out_valid``, ``ovl_n_out_data[47:0]``                            out (230 ps inside)
South overlap         ``ovl_s_in_valid``, ``ovl_s_in_data[47:0]``,  south, below S0, M7       350 ps in, 745.6 ps
                      ``ovl_s_out_valid``, ``ovl_s_out_data[47:0]``                            out (230 ps inside)
Configuration         ``cfg_clk``, ``cfg_rst_n``, ``cfg_req_*``,    north, above the hub      1.8 ns each way
                      ``cfg_rsp_*``
Core reset            ``rst_n``                                     notch, inner corner       asynchronous
Scan                  ``scan_en``, ``scan_in[21:0]``,               north, above the hub      3.0 ns each way,
                      ``scan_out[21:0]``                                                      shift mode
===================== ============================================= ========================= ================

3 Tiling and overlap chaining
=============================

Block *b* (0 to 31) handles positions 4\ *b* to 4\ *b* + 3 of the stream.
All 32 blocks receive the samples and soft symbols of one stream cycle at
the same ``clk`` edge. The north neighbor of block *b* is block *b* + 1, and
that of block 31 is block 0, so the overlap chain closes into a ring. The
connections are given in the table below. Each valid travels with its data.

=============================== =================================================
Output of block *b*             Input it drives
=============================== =================================================
``ovl_n_out_valid``, ``_data``  ``ovl_s_in_valid``, ``_data`` of block *b* + 1
                                (block 0 when *b* is 31)
``ovl_s_out_valid``, ``_data``  ``ovl_n_in_valid``, ``_data`` of block *b* - 1
                                (block 31 when *b* is 0)
=============================== =================================================

The blocks stand in two columns of 16 (specification, section 9.5). Column
A holds blocks 0 to 15 unrotated, block *b* + 1 north of block *b*, and
column B holds blocks 16 to 31 rotated by 180 degrees, west of column A,
block *b* + 1 south of block *b*. The blocks of a column stand 8.03 um
apart, at a pitch of 200 um, and the channel between them carries the
configuration and scan wires. The sample edges of the two columns face a
channel of 90 um for the sample buses. Each north overlap pin stands at the
same x as its south partner on M7, so every link inside a column crosses
the 8.03 um channel straight. The two turns (blocks 15 and 16, blocks 31
and 0) are fold links of up to 176 um on M6, each driven by one
``BUFx12f_ASAP7_75t_R`` beside the sending pin. The chip keeps the ``clk``
pins of neighbor blocks within 25 ps of each other.

Each overlap output reaches its pin within 230 ps of the mean clock
arrival at SS and no earlier than 25 ps at FF, so a link of either kind
meets the receiving block's input budget of 350 ps with the skew allowed
above. The project's ``make check-links`` times both link kinds from the
hand-off views.

Position 0 of the stream needs positions 125 to 127 of the previous cycle,
and position 127 needs positions 0 to 2 of the next, so the two end blocks
use their own alignment settings. The table below gives the ``CTRL`` values
for each place, first with the correction and the LMS off and then with both
on.

============ =========== =========== ================== ==================
Block        ``ALIGN_S`` ``ALIGN_N`` ``CTRL``, both off ``CTRL``, both on
============ =========== =========== ================== ==================
0            2           1           0x18               0x1B
1 to 30      1           1           0x14 (reset)       0x17
31           1           0           0x04               0x07
============ =========== =========== ================== ==================

Every overlap link, the wrap between blocks 31 and 0 included, must be a
direct connection without a register, because the alignment settings assume
that a neighbor's symbols arrive one edge after they leave the sending
block's overlap output register. Block 31 therefore stands beside block 0.

Block 0 sets ``STATUS.OVL_S_LOST`` in the first cycle of every stream, and
block 31 sets ``STATUS.OVL_N_LOST`` in its last, because the neighbor cycle
that they need does not exist. The windows at the ends of the stream then
use zeros, and the corrected samples stay valid.

4 Clocks
========

The two clocks are listed in the table below. In the shift mode the tester
drives both at 10 ns.

=========== ========== ============================= =================================
Clock       Period     Pin                           Relation
=========== ========== ============================= =================================
``clk``     975.6 ps   notch, inner corner           core clock of every block
``cfg_clk`` 4.0 ns     north, above the hub          asynchronous to ``clk``
=========== ========== ============================= =================================

The block's own tree reaches the four slices earlier than the top's
registers by the slice's insertion delay, so all registers of the block see
one mean arrival. In the release run of 1.1 the slices' registers lie within 1.8 ps
of the top's at SS, TT and FF, against a tolerance of 10 ps. The block's Liberty view gives that arrival from the
``clk`` pin. The chip balances the ``clk`` pins of neighbor blocks so that
their registers see the same mean arrival, because each overlap link is a
single-cycle path between two blocks. ``cfg_clk`` has a small tree of its
own in the hub.

5 Resets
========

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip adds no synchronization of its own. Both
clocks must run while either reset is asserted. The table below gives the
minimum assertion time and the first transfer after release.

============= =========== ======= ===========================================
Reset         Domain      Minimum After release
============= =========== ======= ===========================================
``rst_n``     ``clk``     20 ns   A stream transfer at the sixth ``clk`` edge
                                  after ``rst_n`` rises, or later, is taken.
                                  One at the fifth edge may be ignored.
``cfg_rst_n`` ``cfg_clk`` 20 ns   ``cfg_req_ready`` rises once the handler is
                                  idle and sees the core out of reset.
============= =========== ======= ===========================================

The core enters reset at the third ``clk`` edge after ``rst_n`` falls, and
its output valids fall there. A core reset alone clears the pipelines, the
status bits, the coefficients and the LMS state, and keeps the configuration
registers, so the streams can run on through it. The configuration handler
keeps running, holds ``cfg_req_ready`` low while it sees the core in reset,
which it does within 16 ns of ``rst_n`` falling, and issues an unanswered
access again after the reset. Coefficients that were written rather than
adapted are written again after a core reset.

A configuration reset alone returns the configuration registers to their
reset values and leaves the core pipelines and the coefficients as they are.
It drops a packet in progress together with its response, so the management
fabric treats it as the end of every packet in progress.

6 Configuration after reset
===========================

A write is a packet of a header word (bit 31 set, address in bits 7:0) and
a data word, and a read is a header alone. Every packet returns one response
word. After both resets the registers are written in the order below.
Steps 1 to 7 are written with both streams idle.

==== ============== ============= ====================================================
Step Address        Register      Value
==== ============== ============= ====================================================
1    0x00           ``ID``        read, expecting 0x4E4C4502 (0x4E4C4501 in
                                  revision 1)
2    0x02           ``DELAY``     first-pass decoder latency ``L`` (0 to 240)
3    0x01           ``CTRL``      alignment of the block's place (section 3),
                                  correction and LMS off
4    0x03           ``ERRSCALE``  reference scale *k* (0 to 15)
5    0x04           ``LMS``       ``STEP`` in bits 4:0, ``DECIMATION`` in bits 15:8
6    0x10 to 0x17   ``COEF``      starting coefficients, I in bits 15:0 and Q in
                                  bits 31:16, where they are not zero
7    0x01           ``CTRL``      correction and LMS on, alignment as in step 3
8    0x05           ``STATUS``    0x7 once both streams run, which clears the
                                  sticky bits set at the start
==== ============== ============= ====================================================

``ERRSCALE`` is written before ``LMS_EN`` is set, because with *k* at 0 the
error is the corrected sample itself and the LMS would adapt towards
cancelling the signal. The sample stream starts first, and the soft symbols
follow ``L`` cycles later. The soft-symbol stream starts no earlier than 256
``clk`` cycles after the response to the ``DELAY`` write, because outputs
within 256 cycles of a change of ``DELAY`` may pair samples with the wrong
soft symbols. A later change of ``DELAY`` follows the same rule.

7 Floorplan and power
=====================

The notch at the south-east corner, about a quarter of the bounding box, is
left for the first-pass decoder's memory array. The block has no cell or pin
inside it, and its LEF gives the exact outline. The soft-symbol pins and
``clk`` sit on the notch's inner edges near the inner corner, close to the
array. The block uses M1 to M7 for signals and M8 and M9 for power only, so
no chip signal crosses it.

The supplies come from the chip's bump array, with one bump per rail every
50 um in each direction and the VDD and VSS bumps interleaved, over the
whole block. The block's M8 and M9 straps take the supply from those bumps.
The static drop limit of 2% per rail is split as 0.5% inside each slice and
1.5% in the top, because the drops of the two levels add. The block's
analysis feeds the supply at the bumps, so any drop ahead of them is outside
these figures. The memory power taken in that analysis is given in the
table below.

===================== ====== ============ ==========
Macro                 Count  Power each   Total
===================== ====== ============ ==========
``fakeram7_128x64``   4      1.5 mW       6.0 mW
``fakeram7_64x256``   2      2.5 mW       5.0 mW
``fakeram7_64x28``    2      0.6 mW       1.2 mW
All                   8                   12.2 mW
===================== ====== ============ ==========

8 Scan
======

In the shift mode ``scan_en`` is 1 and the tester drives both clocks at
10 ns (100 MHz). The clock gates take their test enable from ``scan_en``.
The chains follow the clock domains and never mix slice and top flip-flops.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain *i*, numbered as in
the table below.

========= ============================================ ===========
Chains    Flip-flops                                   Clock
========= ============================================ ===========
0 to 15   slice *k* holds chains 4\ *k* to 4\ *k* + 3  ``clk``
16 to 20  top                                          ``clk``
21        top                                          ``cfg_clk``
========= ============================================ ===========

9 Hand-off views
================

``make handoff`` writes the views of every level into ``build/handoff``,
one folder per level, and none of them is kept in the repository. The chip
takes the views after the kit-update ECO, which are ``build/handoff/nle_eco``
for the block and ``build/handoff/nle_slice_eco`` for the slice that it
holds four times. The folders ``nle`` and ``nle_slice`` hold the signed-off levels
before the ECO and are handed over with them. The target depends on the
final database of each level, so on a clean checkout make builds all four
levels first, which takes about six minutes at the pinned thread counts.

Each folder holds the files listed below, named after the design (``nle``
or ``nle_slice``).

========================================= ==============================================
File                                      Content
========================================= ==============================================
``NAME.odb``, ``NAME.def``                Routed and filled database
``NAME.gds``                              Layout merged with the kit's cells, and for
                                          the top with the slice's layout. The
                                          memories stay as their LEF shapes.
``NAME.lef``                              Abstract with pins and blockages, for the
                                          top with its L outline (section 10.3)
``NAME.v``                                Netlist without taps and fill
``NAME.spef``                             Parasitics of the level's own nets, after the
                                          ECO extracted with the updated rules (M2 to M5
                                          capacitance raised 12%)
``NAME.func.sdc``, ``NAME.shift.sdc``     Constraints of each mode as read on the routed
                                          database, with propagated clocks
``NAME.SS.lib``, ``.TT.lib``, ``.FF.lib`` Timing view of each corner
``NAME.pins.csv``                         Pin table as placed (section 10)
``files.txt``                             Size and SHA-256 of every file, the commit
                                          and whether the tree held changes
========================================= ==============================================

The top's netlist and SPEF stop at the four slice instances (``u_slice0``
to ``u_slice3``). Flat timing of the block reads the slice folder's netlist
and SPEF under each of them. Each timing view is written in a session of
its own from the functional constraints without input drivers, and the
top's view times the slices through the slice's view of the same corner,
so that the scan chains 0 to 15 keep their arcs. The model writer leaves
out exceptions given with ``-through`` or ``-to``, so the views can be
slightly tighter than the block.

The chip's technology LEF must define the ``OVERLAP`` layer to read the
top's outline. The kit's technology LEF has it commented out. A reader
without it drops the ``OVERLAP`` shapes, and keeps the other blockages
because that layer is written last.

The table below compares the levels before and after the ECO, from the
release run of release 1.1 (``runs/release_1_1.rst``). The chip takes the ECO'd views. Every memory figure rests on
the memories' typical-only views, so the memories' timing, power and drop
are estimates.

========================================== ============= ================= ========= ===========
Figure                                     ``nle_slice`` ``nle_slice_eco`` ``nle``   ``nle_eco``
========================================== ============= ================= ========= ===========
Cells (no taps or fill)                    27,983        34,807            20,657    22,289
Setup slack, SS (ps)                       +44.6         +41.7             +45.2     +38.8
Hold slack, FF (ps)                        +12.1         +12.6             +7.1      +7.4
Power (mW)                                 16.6          19.4              96.7      108.6
Slice insertion delay, SS (ps)             139.8         142.7             n/a       n/a
Clock arrival at the slice pins, SS (ps)   n/a           n/a               169-170   170-171
========================================== ============= ================= ========= ===========

The routed netlists of release 1.0 hold 7,751 instances of a banned cell
in the slice and 3,290 in the top, counted against the ECO's list, and the
ECO replaces every one (``runs/nle_slice_eco.rst`` gives the slice's by
rule). An earlier count of 3,599 and 2,064 in these notes did not match
those netlists and was taken out. The ECO's setup repair under the raised wire capacitance adds 6,349 buffers
in the slice and 1,152 in the top (counted on the build of commit
``1e2c369``; the top's count was not taken again on release 1.1's). The slice's insertion delay rises by
2.9 ps, and the top keeps its delay chain as routed, so the slices'
registers stay within 2.8 ps of the top's at every corner after the ECO.
The top's power counts each slice at its own run's figure.

10 Pin order
============

10.1 Top
--------

The pins of the top follow the data flow through the L. The table below
lists them edge by edge, each group in the order in which it is placed.
Order runs west to east along the north and south edges and south to north
along the east and west edges. ``build/handoff/nle_eco/nle.pins.csv`` gives
every pin with its layer and position. It is generated from the routed
database by ``flow/lib/pin_order.tcl``, and the source of the order is the
pin script ``flow/nle/pins.tcl``. The ECO left every pin in place.

====================== ===== ================================================== ==================
Edge                   Layer Pins in order                                      Span (um)
====================== ===== ================================================== ==================
West                   M4    ``smp_in_valid``, ``smp_in_data[0]`` to ``[127]``  y 78.49 to 113.44
Notch, west edge       M4    ``sym_in_data[0]`` to ``[31]``                     y 67.26 to 83.20
Notch, north edge      M5    ``clk``, ``rst_n``, ``sym_in_valid``,              x 193.69 to 209.63
                             ``sym_in_data[32]`` to ``[63]``
East                   M4    ``eq_out_valid``, ``eq_out_data[0]`` to            y 85.26 to 190.96
                             ``[127]``
North, above the hub   M5    ``cfg_clk``, ``cfg_rst_n``, ``cfg_req_valid``,     x 1.02 to 103.50
                             ``cfg_req_data[0]`` to ``[31]``,
                             ``cfg_req_ready``, ``cfg_rsp_ready``,
                             ``cfg_rsp_valid``, ``cfg_rsp_data[0]`` to
                             ``[31]``, ``scan_en``, then ``scan_in[i]``
                             and ``scan_out[i]`` for *i* = 0 to 21
North, above the hub   M7    ``ovl_n_out_valid``, ``ovl_n_out_data[0]`` to      x 1.04 to 40.91
                             ``[47]``, ``ovl_n_in_valid``,
                             ``ovl_n_in_data[0]`` to ``[47]``
South, below S0        M7    ``ovl_s_in_valid``, ``ovl_s_in_data[0]`` to        x 1.04 to 40.91
                             ``[47]``, ``ovl_s_out_valid``,
                             ``ovl_s_out_data[0]`` to ``[47]``
====================== ===== ================================================== ==================

The samples enter on the west edge beside the spine. Position 0 feeds S0
below the spine and positions 1 to 3 the row above, so the bits rise from
south to north. The soft symbols enter on the notch's two inner edges near
the inner corner, close to the first-pass decoder's memory array in the
notch. Positions 0 and 1 go west to S0 and S1 and positions 2 and 3 east to
S2 and S3, so the bus is split at the corner. The low half rises towards
the corner on the notch's west edge, and the high half runs east from it on
the notch's north edge, after ``clk``, ``rst_n`` and ``sym_in_valid``. The
notch holds no other pin. The corrected samples leave on the east edge,
between the notch and the north-east corner, towards the second-pass
decoder.

Configuration enters on the north edge above the hub, which holds the
configuration handler, and the scan ports follow towards S1 with the input
and output of each chain side by side. The overlap ports of both edges
take the same M7 tracks within 41 um of the west edge, so that each north
pin faces its south partner in the block above (section 3). The north ones
stand above the hub, beside their registers, and the south ones below S0,
reached over S0 on M7. The block's own positions 1 to 3 go out north, west
of the neighbor's positions 4 to 6 that come in, and on the south edge the
neighbor's positions -3 to -1 come in west of the own positions 0 to 2 that
go out.

10.2 Slice
----------

The slice has all 300 signal pins on M3 along its south edge, from the west
corner to the halo of the memory at the east end. The table below gives the
groups from west to east. The window feeds the kernel array in the middle,
the coefficients its multipliers, and the sample goes to the memory at the
east end, beside the outputs of the output unit. In the top, S0 is mirrored
in the short arm and S1 to S3 stand unmirrored along the north edge, so the
pin edge of every slice faces the spine. The order is set in
``flow/nle_slice/setup.tcl`` and is listed in
``build/handoff/nle_slice_eco/nle_slice.pins.csv``.

====================== ==================================================== ===============
Group                  Pins in order                                        Span, x (um)
====================== ==================================================== ===============
Scan in                ``scan_in[0]`` to ``[3]``, ``scan_en``               1.56 to 2.60
Window                 ``win_valid``, ``win_data[0]`` to ``[111]``          2.89 to 33.06
Clock and reset        ``clk``, ``rst``                                     33.31 to 33.60
Coefficient bus        ``coef_valid``, ``coef_group[1:0]``,                 33.85 to 52.17
                       ``coef_wen[1:0]``, ``coef_data[0]`` to ``[63]``
Controls               ``ctl_corr_en``, ``ctl_err_scale[0]`` to ``[3]``     52.43 to 53.51
Error and output       ``err_valid``, ``err_data[0]`` to ``[27]``,          53.79 to 70.21
                       ``eq_valid``, ``eq_data[0]`` to ``[31]``
Scan out               ``scan_out[0]`` to ``[3]``                           70.46 to 71.29
Delay and sample       ``ctl_delay[0]`` to ``[7]``, ``smp_data[0]`` to      71.54 to 82.05
                       ``[31]``
====================== ==================================================== ===============

10.3 Outline in the top's LEF
-----------------------------

The top's LEF gives the bounding box as its size and states the L in its
blockages. Every layer is blocked over the two rectangles of the L alone,
and the ``OVERLAP`` layer gives the outline as a polygon, so the chip sees
the notch (248.83 x 84.24 um at the south-east corner) as free. The lines
below are taken from ``nle.lef``.

.. code-block:: text

   MACRO nle
     FOREIGN nle 0 0 ;
     CLASS BLOCK ;
     SIZE 441.504 BY 191.97 ;
     ...
     OBS
       LAYER LVTN ;
        RECT  0 0 192.672 84.24 ;
        RECT  0 84.24 441.504 191.97 ;
     ...
       LAYER M9 ;
        RECT  0 0 192.672 84.24 ;
        RECT  0 84.24 441.504 191.97 ;
     ...
       LAYER OVERLAP ;
        POLYGON  0 0 0 191.97 441.504 191.97 441.504 84.24 192.672 84.24 192.672 0 ;
     END
   END nle
