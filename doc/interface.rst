.. ============================================================================
.. interface.rst : NLE ports, streams, packets and registers
.. ============================================================================

=========================
NLE interface
=========================

1 Ports of ``nle``
==================

Every data stream is valid-qualified and has no backpressure. One valid bit
covers all four positions of a bus. A transfer takes place at a rising edge
of ``clk`` where the valid is high. The configuration streams use a valid and
ready handshake on ``cfg_clk``. The ports are listed in the table below.

========================= ===== ====== ==========================================
Port                      Dir   Width  Function
========================= ===== ====== ==========================================
``clk``                   in    1      core clock
``rst_n``                 in    1      core reset, active low
``cfg_clk``               in    1      configuration clock
``cfg_rst_n``             in    1      configuration reset, active low
``smp_in_valid``          in    1      samples valid
``smp_in_data``           in    128    samples of positions 0 to 3
``sym_in_valid``          in    1      soft symbols valid
``sym_in_data``           in    64     soft symbols of positions 0 to 3
``ovl_n_in_valid``        in    1      north neighbor symbols valid
``ovl_n_in_data``         in    48     positions 4 to 6 (north neighbor's 0 to 2)
``ovl_n_out_valid``       out   1      symbols to the north neighbor valid
``ovl_n_out_data``        out   48     own positions 1 to 3
``ovl_s_in_valid``        in    1      south neighbor symbols valid
``ovl_s_in_data``         in    48     positions -3 to -1 (south neighbor's 1 to 3)
``ovl_s_out_valid``       out   1      symbols to the south neighbor valid
``ovl_s_out_data``        out   48     own positions 0 to 2
``eq_out_valid``          out   1      corrected samples valid
``eq_out_data``           out   128    corrected samples of positions 0 to 3
``cfg_req_valid``         in    1      request word valid
``cfg_req_ready``         out   1      request word accepted
``cfg_req_data``          in    32     request word
``cfg_rsp_valid``         out   1      response word valid
``cfg_rsp_ready``         in    1      response word accepted
``cfg_rsp_data``          out   32     response word
``scan_en``               in    1      scan shift enable
``scan_in``               in    22     scan chain inputs
``scan_out``              out   22     scan chain outputs
========================= ===== ====== ==========================================

A sample word holds XI, XQ, YI and YQ of 8 bits each and a soft symbol XI,
XQ, YI and YQ of 4 bits each, from the least significant bits up. Position
*k* of a bus occupies bits [32k+31:32k] of a sample bus and [16k+15:16k] of a
soft-symbol bus. An overlap bus holds three soft symbols, the lowest position
in bits [15:0]. In revision 2 no component of ``eq_out_data`` is -128
(specification, section 13.1).

The scan chains are numbered as follows. Chains 0 to 15 belong to the slices
(slice *k* has chains 4k to 4k+3), chains 16 to 20 to the top's ``clk``
domain and chain 21 to its ``cfg_clk`` domain.

2 Stream timing
===============

The relations between the streams are given in the table below for the soft
symbols transferred at ``clk`` edge *n*. ``L`` is the ``DELAY`` register and
*a* the alignment setting of the side (``CTRL.ALIGN_N`` or
``CTRL.ALIGN_S``, where 3 acts as 2).

=============================== ===============================================
Stream                          Relation
=============================== ===============================================
samples                         those transferred at edge *n* - ``L``
north and south neighbor        ``ovl_*_in`` transferred at edge *n* + 2 - *a*
``ovl_n_out``, ``ovl_s_out``    driven after edge *n*, valid equal to
                                ``sym_in_valid`` at edge *n*
``eq_out``                      transferred at edge *n* + 13
=============================== ===============================================

``eq_out_valid`` is set when both the soft symbols at edge *n* and the
samples at edge *n* - ``L`` were valid. ``eq_out_data`` is zero while
``eq_out_valid`` is low. The data of ``ovl_*_out`` and ``cfg_rsp`` is not
specified while its valid is low.

While the core is in reset every stream input is ignored and
``eq_out_valid``, ``ovl_n_out_valid`` and ``ovl_s_out_valid`` are low. The
first edge at which a transfer is taken after ``rst_n`` rises is given in the
specification, section 2.2.

3 Configuration packets
=======================

A request packet has one header word and, for a write, one data word. The
header is laid out as in the table below.

======== ============ ==========================================
Bits     Field        Meaning
======== ============ ==========================================
31       ``WRITE``    1 for a write, 0 for a read
30:8     reserved     ignored
7:0      ``ADDRESS``  register address
======== ============ ==========================================

Every packet gives exactly one response word, in the order of the packets. A
read returns the register value, and a write returns its header word. An
address that holds no register reads as zero, and a write to it has no
effect but still gives a response.

The handler takes one packet at a time. After the last word of a packet,
``cfg_req_ready`` stays low until the packet's response word has been
transferred. It is also low while the configuration handler is in reset and
while the handler sees the core in reset (specification, section 2.2). An
access that has no response when the handler sees the core reset is issued
again after the core reset ends, so a write then takes effect after the reset
values are loaded and a read returns the value after the reset. The response
stream keeps ``cfg_rsp_valid`` and ``cfg_rsp_data`` stable until
``cfg_rsp_ready`` is high at a ``cfg_clk`` edge.

Every register is in the core domain, so each access crosses between the
clocks. A read returns the value at one ``clk`` edge during the access. A
write has taken effect in the core by the time its response word is sent.
The response word is valid within 6 ``cfg_clk`` cycles after the last word
of its packet, unless a core reset holds the access. A ``COEF`` write's
response, and that of the first access after a configuration reset that
dropped a ``COEF`` write, can take up to 256 ``clk`` cycles longer, while the
LMS engine writes the store.

4 Registers
===========

The registers are listed in the table below. Unlisted bits read as zero and
ignore writes.

======= ============= ====== ========= ========== =====================================
Address Name          Bits   Access    Reset      Function
======= ============= ====== ========= ========== =====================================
0x00    ``ID``        31:8   RO        0x4E4C45   block identifier
\                     7:0    RO        revision   revision of the function, tied
0x01    ``CTRL``      0      RW        0          ``CORR_EN``, apply the correction
\                     1      RW        0          ``LMS_EN``, capture snapshots and adapt
\                     3:2    RW        1          ``ALIGN_S``, south neighbor alignment.
                                                  A written 3 is kept, reads back as
                                                  3 and acts as 2.
\                     5:4    RW        1          ``ALIGN_N``, north neighbor alignment,
                                                  3 as for ``ALIGN_S``.
0x02    ``DELAY``     7:0    RW        0          decoder latency ``L`` in cycles.
                                                  A written value above 240 is
                                                  stored as 240.
0x03    ``ERRSCALE``  3:0    RW        0          reference scale *k* of the error
0x04    ``LMS``       4:0    RW        16         ``STEP``, update shift *s*
\                     15:8   RW        1          ``DECIMATION``, N. A written 0 is
                                                  stored as 1.
0x05    ``STATUS``    0      RW1C      0          ``OVL_N_LOST``, sticky
\                     1      RW1C      0          ``OVL_S_LOST``, sticky
\                     2      RW1C      0          ``VALID_MISMATCH``, sticky
\                     8      RO        0          ``LMS_BUSY``, engine working
0x06    ``SNAPSHOTS`` 15:0   RO        0          accepted snapshots, counting modulo
                                                  65536
0x10    ``COEF``      31:0   RW        0          coefficients, address
to 0x17                                           0x10 + 2g + P for group g and
                                                  polarization P (0 = X, 1 = Y),
                                                  with I in bits 15:0 and Q in
                                                  bits 31:16
======= ============= ====== ========= ========== =====================================

The revision byte of ``ID`` is tied, so it holds its value through every
reset. The value that ``ID`` reads in each revision is given in the table
below.

======== ==============
Revision ``ID``
======== ==============
1        ``0x4E4C4501``
2        ``0x4E4C4502``
======== ==============

``CTRL``, ``DELAY``, ``ERRSCALE`` and ``LMS`` take their reset values at a
configuration reset and keep them through a core reset. ``STATUS``,
``SNAPSHOTS`` and the coefficients are cleared by a core reset.

A sticky bit is set by the event named in the specification and cleared by a
write of 1 to it. When an event and a clearing write fall in the same cycle,
the bit stays set. For the soft symbols transferred at ``clk`` edge *n*, a
sticky bit is set, and ``SNAPSHOTS`` counts the snapshot, by edge *n* + 14.

5 Requests that meet
====================

The outcome where two requests reach one register, memory or bus is given in
the table below.

================================= ==================================================
Case                              Outcome
================================= ==================================================
configuration write and LMS       The LMS update goes first and the write waits for
update of the same coefficient    a cycle without an update. The store then holds
                                  the written value, and later updates start from
                                  it. Which updates of a running buffer come before
                                  the write is free.
coefficient readback during       The value of the store at one cycle of the access,
adaptation                        before or after any given update (free).
configuration write and the       Both write the same value in the same cycle, so
slices' shadow registers          the store and every slice always agree.
buffer swap and LMS reads         The engine has finished the other buffer before
                                  the swap, so they never meet.
request during a core reset       ``cfg_req_ready`` is low once the reset is seen,
                                  at most 16 ns after ``rst_n`` falls. An access
                                  without a response by then is issued again
                                  after the reset, against the reset values. One
                                  whose response came earlier is cleared by the
                                  reset.
request during a configuration    The packet and its response are dropped. An access
reset                             that had crossed to the core, or whose last word
                                  was taken at the first or second ``cfg_clk`` edge
                                  after ``cfg_rst_n`` falls, may or may not take
                                  effect. If it takes effect, it does so before any
                                  access made after the reset.
sample and soft-symbol valids     ``eq_out_valid`` is their AND, and
differ                            ``STATUS.VALID_MISMATCH`` is set.
neighbor valid low                The neighbor's symbols enter as zero, the window
                                  is not taken as a snapshot and
                                  ``STATUS.OVL_N_LOST`` or ``OVL_S_LOST`` is set.
sticky event and clearing write   The bit stays set.
``LMS_EN`` cleared while the      Capture stops at once, and the engine finishes
engine works                      the buffer it holds.
================================= ==================================================

6 Ports of ``nle_slice``
========================

Every input of the slice comes from a register in the top, and every output
goes to one. The ports are listed in the table below.

======================= ===== ====== ================================================
Port                    Dir   Width  Function
======================= ===== ====== ================================================
``clk``                 in    1      core clock
``rst``                 in    1      synchronous reset, active high
``win_valid``           in    1      window valid
``win_data``            in    112    soft symbols of positions p-3 to p+3, p-3 in
                                     bits [15:0]
``smp_data``            in    32     sample of position p
``coef_valid``          in    1      coefficient write
``coef_group``          in    2      group g of the write
``coef_wen``            in    2      write enable of X (bit 0) and Y (bit 1)
``coef_data``           in    64     X coefficient in bits [31:0], Y in [63:32],
                                     each with I in the low half
``ctl_corr_en``         in    1      ``CTRL.CORR_EN``
``ctl_err_scale``       in    4      ``ERRSCALE``
``ctl_delay``           in    8      ``DELAY``
``eq_valid``            out   1      corrected sample valid
``eq_data``             out   32     corrected sample *z*
``err_valid``           out   1      error valid
``err_data``            out   28     error *e*, XI, XQ, YI, YQ of 7 bits each
``scan_en``             in    1      scan shift enable
``scan_in``             in    4      scan chain inputs
``scan_out``            out   4      scan chain outputs
======================= ===== ====== ================================================

A window taken at slice edge *k* gives ``eq_data`` and ``err_data`` after
edge *k* + 7, combined with the sample taken at edge *k* - ``ctl_delay``.
``eq_valid`` and ``err_valid`` equal ``win_valid`` of edge *k*. A write on
the coefficient bus at edge *k* is used by every window taken from edge
*k* + 1 on, and by none taken before edge *k* - 6. The ``ctl_*`` inputs are
static during traffic. In revision 2 ``eq_data`` carries z clipped to -127
to +127, while ``err_data`` is still formed from z before the clip.
