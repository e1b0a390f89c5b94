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
North overlap         ``ovl_n_in_valid``, ``ovl_n_in_data[47:0]``,  north, above S2           350 ps each way
                      ``ovl_n_out_valid``, ``ovl_n_out_data[47:0]``
South overlap         ``ovl_s_in_valid``, ``ovl_s_in_data[47:0]``,  south, below the LMS area 350 ps each way
                      ``ovl_s_out_valid``, ``ovl_s_out_data[47:0]``
Configuration         ``cfg_clk``, ``cfg_rst_n``, ``cfg_req_*``,    north, above the hub      1.8 ns each way
                      ``cfg_rsp_*``
Core reset            ``rst_n``                                     north, above the hub      asynchronous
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
that a neighbor's symbols arrive one edge after they leave its stage-1
register. Block 31 is therefore placed within reach of block 0. Each end of
a link allows 350 ps outside the block, so the chip times every link flat,
from the sending block's stage-1 register to the receiving block's neighbor
input register.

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
one mean arrival. The block's Liberty view gives that arrival from the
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
1    0x00           ``ID``        read, expecting 0x4E4C4501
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
