.. ============================================================================
.. spec.rst : NLE specification, function, timing and floorplan
.. ============================================================================

====================================================
NLE decoder-aided Volterra nonlinear equalizer
====================================================

1 Design
========

NLE removes the intrachannel nonlinear distortion from the equalized,
phase-recovered samples of an 800G coherent receiver. One block handles four
consecutive positions of the 128-wide symbol stream, both polarizations, in
every cycle of a 1.025 GHz clock, and 32 blocks tile the stream. For each
position a slice rebuilds the distortion from a window of first-pass soft
symbols (three either side), scales each coefficient group by a complex
kernel coefficient and subtracts the result from the sample, which is delayed
to meet its soft symbol. The corrected samples go to the second-pass decoder.
The top level keeps the shared coefficients and adapts them with an LMS
engine that works on decimated snapshots of windows and errors.

The design has two levels. ``nle_slice`` handles one position and is hardened
once and placed four times (``u_slice0`` to ``u_slice3``, position 0 lowest).
``nle`` is the top level with its own logic flat: input registers, window
assembly and overlap exchange with the neighbor blocks, the sample and output
pipelines, the coefficient store and write bus, snapshot capture, the LMS
engine and the configuration handler.

The ports, packets and registers are specified in the NLE interface.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are listed in the table below.

=========== ========== ======================================================
Clock       Period     Use
=========== ========== ======================================================
``clk``     975.6 ps   core clock (131.2 GBd over 128 positions), the only
                       clock of ``nle_slice``
``cfg_clk`` 4.0 ns     configuration handler, asynchronous to ``clk``
=========== ========== ======================================================

2.2 Resets
----------

``rst_n`` resets the core (``clk`` domain) and ``cfg_rst_n`` the
configuration handler (``cfg_clk`` domain). Each is asserted asynchronously
and released through a reset synchronizer of two flip-flops, followed by two
retiming flip-flops without reset. The output of the second retiming
flip-flop is distributed as a synchronous reset. The synchronizer's output
is never used directly, because its asynchronous edge could reach registers
in different cycles. In the configuration domain ``cfg_req_ready`` is cleared
from the first retiming flip-flop, one cycle before the handler is reset, so
no word is accepted at an edge where the handler is already in reset. Only
the synchronizers have asynchronous resets, because no ASAP7 scan flip-flop
has one. ``nle_slice`` receives the core reset as ``rst`` (active high,
synchronous) from a top register.

Datapath registers have no reset. Valid bits, state machines, counters, the
register file, the coefficient store and the slices' coefficient shadow
registers are reset. The shadow registers' clock gates are open during the
reset, so a reset always leaves the store and every slice with the same
coefficients (zero).

Both clocks must run while a reset is asserted. The minimum assertion time is
20 ns for either reset (five ``cfg_clk`` periods and more than 20 ``clk``
periods), which covers the synchronizers of both domains and the handshake of
the clock crossing.

The effect of each reset alone is given in the table below.

============== ================================================================
Reset          Effect
============== ================================================================
``rst_n``      Clears every valid bit of the core pipelines, the sample valid
               delay line, the status bits and the snapshot count, the
               coefficient store and shadow registers (to zero), snapshot
               capture and the LMS engine. The configuration registers
               (``CTRL``, ``DELAY``, ``ERRSCALE`` and ``LMS``) keep their
               values, so the streams can resume at once with the same
               pairing and alignment. Stream inputs are ignored while the
               core is in reset. The sample delay memory is not cleared.
               The configuration handler keeps running and holds
               ``cfg_req_ready`` low while it sees the core in reset, which
               it does within 16 ns after ``rst_n`` falls. An access that
               has not received its response by then is issued again after
               the core reset ends, so a write takes effect after the reset
               values are loaded and a read returns the value after the
               reset. An access whose response was sent earlier had
               completed, and the reset clears its effect.
``cfg_rst_n``  Clears the configuration handler and, through a reset
               synchronizer of the ``clk`` domain, the configuration
               registers (to their reset values). A partly received packet
               and an unsent response are dropped. A register access that
               had already crossed to the core may or may not take effect
               (NLE interface, section 5).
               The core pipelines and the coefficients are not affected.
============== ================================================================

Each reset acts from the third edge of its clock after it is asserted, so
the core's output valids can stay high for two cycles after ``rst_n`` falls,
and ``cfg_req_ready`` is low from the second ``cfg_clk`` edge after
``cfg_rst_n`` falls. A request word taken at the first or second edge
belongs to a packet that the configuration reset drops, so the management
fabric treats a configuration reset as the end of every packet in progress.

After ``rst_n`` rises, the retimed core reset falls at the fourth or fifth
``clk`` edge, depending on where ``rst_n`` rises relative to the clock. A
stream transfer at the sixth edge after the rise, or later, is taken.
Transfers at the first four edges are ignored, and one at the fifth edge may
be ignored. The configuration handler behaves alike on ``cfg_clk``, and
raises ``cfg_req_ready`` once it is idle and sees the core out of reset.

2.3 Modes
---------

The two modes are given in the table below.

=========== ============ ===================================================
Mode        ``scan_en``  Clocks
=========== ============ ===================================================
``func``    0            ``clk`` 975.6 ps, ``cfg_clk`` 4.0 ns
``shift``   1            both clocks 10 ns from the tester
=========== ============ ===================================================

Scan chains run per clock domain and never mix slice and top flip-flops.
Each slice has four chains, brought out to the top's scan ports. The top has
five ``clk`` chains and one ``cfg_clk`` chain (22 chains in all, numbered as
in the NLE interface, section 1). No chain ends on the first stage of a
synchronizer. The clock gates take their test enable from ``scan_en``.

3 Data formats
==============

All numbers are two's complement. A sample has 8-bit I and Q for each
polarization, and a soft symbol 4-bit I and Q. In both, the order within a
word is XI, XQ, YI, YQ from the least significant bits up. Position *k* of a
block occupies bits [32k+31:32k] of a sample bus and [16k+15:16k] of a
soft-symbol bus.

Below, :math:`X_j` and :math:`Y_j` are the complex soft symbols of the X and
Y polarizations at position *p* + *j* of the stream, where *p* is the
position being corrected, and :math:`x` and :math:`y` are its samples.
``conj`` is the complex conjugate. Products of complex numbers are formed in
full precision. ``floor(v / 2^s)`` is an arithmetic shift right by *s*.
``sat_n`` clamps to the range of an *n*-bit signed number, I and Q apart.

4 Function
==========

4.1 Kernel terms
----------------

The distortion model is the first-order perturbation form with a window of
three symbols either side. Term *t* has the index pair (*m*, *n*), with
*m*, *n* and *m* + *n* in -3 to 3, and belongs to one of four coefficient
groups. Its pair product and its triple products are

.. math::

   S_t = X_m \, \mathrm{conj}(X_{m+n}) + Y_m \, \mathrm{conj}(Y_{m+n})

   T_{t,X} = S_t \, X_n \qquad T_{t,Y} = S_t \, Y_n

The pair product is shared by both polarizations, so each triple product
contains a product within its polarization and one across polarizations.

The design uses the first ``NLE_TERMS`` terms of the table below
(``nle_pkg``, 10 to 22). The order puts the strongest kernel terms first,
those with small offsets, and fills every group with at least two terms from
10 terms on.

==== ====== ====== ======= ==== ====== ====== =======
t    m      n      group   t    m      n      group
==== ====== ====== ======= ==== ====== ====== =======
0    0      0      0       11   2      0      0
1    1      0      0       12   -2     0      0
2    -1     0      0       13   0      2      1
3    0      1      1       14   0      -2     1
4    0      -1     1       15   -1     2      3
5    1      -1     2       16   2      -1     3
6    -1     1      2       17   1      2      3
7    1      -2     3       18   2      1      3
8    -2     1      3       19   -1     -2     3
9    1      1      2       20   -2     -1     3
10   -1     -1     2       21   3      0      0
==== ====== ====== ======= ==== ====== ====== =======

With 16 terms the groups hold 5, 4, 4 and 3 terms.

4.2 Arithmetic of one position
------------------------------

The widths below hold every result exactly, so no stage before the
coefficient multiply rounds or saturates.

=========================== ============== ====================================
Quantity                    Width (I, Q)   Definition
=========================== ============== ====================================
pair product S_t            10 bits        as in 4.1
triple product T_t,P        12 bits        as in 4.1, P = X or Y
group sum R_g,P             15 bits        sum of T_t,P over the terms of group g
scaled group sum R'_g,P     10 bits        floor(R_g,P / 2^5)
coefficient C_g,P           16 bits        from the store (section 6)
correction D_P              17 bits        floor(sum over g of C_g,P * R'_g,P / 2^12)
corrected sample z_P        8 bits         sat_8(x_P - D_P), or x_P when correction is off
error e_P                   7 bits         sat_7(z_P - k * d_P)
=========================== ============== ====================================

The widths follow from the exact ranges over all inputs. S_I lies in -224
to 256 and S_Q in -240 to 240, each triple product in -2,048 to 2,032, and a
group sum of eight terms (group 3 at 22 terms) in -16,384 to 16,256.

The complex product C * R' has the real part C_I R'_I - C_Q R'_Q and the
imaginary part C_I R'_Q + C_Q R'_I. In the error, *d* is the soft symbol of
position *p* itself (:math:`X_0` or :math:`Y_0`) and *k* is the unsigned
reference scale ``ERRSCALE`` (0 to 15), so the error compares the corrected
sample with the decoder's estimate scaled to sample units. The
``CTRL.CORR_EN`` bit selects whether the correction is applied. The error is
formed in both cases.

A soft symbol of a neighbor block whose overlap valid is low enters the
window as zero (section 5.3), so it adds nothing to any product.

5 Pipeline and timing
=====================

5.1 Latency
-----------

The latency from ``sym_in`` to ``eq_out`` is fixed at 13 cycles, against a
limit of 14. The soft symbols transferred at ``clk`` edge *n* give the
corrected samples transferred at edge *n* + 13. The register stages are
counted in the table below. The spare stage is spent only where a timing
report shows the need.

======= ============================================================ ==========
Stage   Register                                                     Place
======= ============================================================ ==========
1       soft-symbol input register, and the overlap output registers top, pins
        beside the overlap pins
2       own window, first alignment stage, and neighbor input        top, spine
        registers
3       own window, second alignment stage, and neighbor alignment   top, spine
4       slice window input register, four copies                     slice
5       pair products, summed in a group over terms of one *n*       slice
6       triple products                                              slice
7       scaled group sums                                            slice
8       coefficient multiply, partial products                       slice
9       coefficient multiply, complex sums                           slice
10      group total (correction) and aligned sample                  slice
11      subtract, saturate and form the error                        slice
12      output retiming, beside each slice                           top, spine
13      ``eq_out`` register                                          top, east
======= ============================================================ ==========

5.2 Sample alignment
--------------------

A sample reaches the block ``L`` cycles before its soft symbol, where ``L``
is the decoder latency held in the ``DELAY`` register (0 to 240). The soft
symbols transferred at edge *n* are combined with the samples transferred at
edge *n* - ``L``. The sample path from the west edge to the slice has three
stages. The slice then delays the sample by ``L`` + 7 cycles in its 128x64
memory, which holds two samples a word and alternates read and write cycles,
so at most 247 of its 256 sample places are used.

The top delays ``smp_in_valid`` by the same amount. ``eq_out_valid`` is the
AND of the delayed sample valid and the soft-symbol valid at stage 13. When
exactly one of the two is set, the sticky status bit ``STATUS.VALID_MISMATCH``
is set. ``eq_out_data`` is zero while ``eq_out_valid`` is low.

After a core reset or at power-up the memory returns stale or unknown data
for up to 247 cycles. The delayed sample valid is low for that time, so such
data never reaches a valid output or a snapshot.

A change of ``DELAY`` takes effect at once. The outputs of the next 256
cycles may pair samples with the wrong soft symbols, so ``DELAY`` is written
while the streams are idle, from before the request until 256 cycles after
the response. After a write that changes ``CTRL.CORR_EN`` or ``ERRSCALE``
during traffic, outputs whose soft symbols are transferred 16 or more
``clk`` cycles after the response use the new setting, in the sample and in
the error. Before that each position switches once, at a cycle of its own.

5.3 Neighbor windows and the stream wrap
----------------------------------------

The block window has ten symbols, positions -3 to 6. Three come from the
south neighbor (its positions 1 to 3), four are the block's own and three
come from the north neighbor (its positions 0 to 2). Each block sends its
positions 1 to 3 north on ``ovl_n_out`` and its positions 0 to 2 south on
``ovl_s_out``, one cycle after the soft symbols arrive. Each overlap output
has a stage-1 register of its own, which takes the soft symbols from the
pins in the same cycle as the soft-symbol input register and stands beside
the overlap pins (sections 5.1 and 9.5).

Each side has an alignment setting *a* (``CTRL.ALIGN_N``, ``CTRL.ALIGN_S``)
of 0, 1 or 2 further register stages after the neighbor input register. For
the own soft symbols transferred at edge *n*, the neighbor symbols are those
transferred on that side's ``ovl_*_in`` at edge *n* + 2 - *a*. An ordinary
neighbor, whose soft symbols arrive in the same cycle as the block's own,
uses *a* = 1. Position 127 of the stream needs positions 0 to 2 of the next
cycle, so the block that holds it (block 31) sets ``ALIGN_N`` to 0, and
position 0 needs positions 125 to 127 of the previous cycle, so block 0 sets
``ALIGN_S`` to 2. Every block then keeps the same latency. A setting of 3
acts as 2.

Each neighbor valid travels with its symbols. While it is low, that
neighbor's three symbols enter the window as zero, the window is not taken as
a snapshot, and the sticky status bit ``STATUS.OVL_N_LOST`` or
``STATUS.OVL_S_LOST`` is set (only while the own soft-symbol valid is set).
The corrected samples stay valid.

6 Coefficients
==============

The store holds eight complex coefficients, one for each group and
polarization, as 16-bit I and Q. Each slice keeps a shadow copy in clock-gated
registers. A write reaches the store and, in the same cycle, the coefficient
write bus, which carries one group for both polarizations with a write enable
for each. The bus reaches all four slices after the same number of register
stages, so every position switches to a new coefficient on the same output
cycle. Outputs whose soft symbols are transferred 16 or more ``clk`` cycles
after a write has reached the store use the new value.

The LMS engine and configuration writes share the store and the bus. The LMS
engine has priority. A configuration write waits for a cycle in which the
engine writes nothing, so it is delayed by at most 256 cycles. Each LMS update
reads, modifies and writes the store in one cycle, so a configuration write is
never lost between the engine's read and its write. After a write the store
holds the written value, and any later update starts from it. Which of the
updates of a running buffer come before the write is free.

A core reset clears the store and every shadow register to zero.

7 Snapshots and LMS adaptation
==============================

7.1 Capture
-----------

The snapshot unit works only while ``CTRL.LMS_EN`` is set. A window at
stage 3 is valid when the own soft-symbol valid is set, and qualified when
both neighbor valids are set too. The decimation counter ``gap`` starts at
zero. In each cycle with a valid window at stage 3:

* If ``gap`` is not zero, it counts down by one and nothing is captured.
* Otherwise, if the unit is idle and the window is qualified, the window is
  captured and ``gap`` is loaded with N - 1, where N is ``LMS.DECIMATION``
  (1 to 255).

A captured window is written at once to the filling buffer, at address
``fill``, and the unit is then busy. Its matching error leaves the slice of
position ``fill`` mod 4 eight cycles later (stage 11), is selected and
registered beside that slice (stage 12) and reaches the snapshot unit one
cycle later (stage 13). The unit is idle again in the next cycle. In terms of
the soft-symbol stream, after the window of the soft symbols transferred at
edge *n* is captured, none of edges *n* + 1 to *n* + 10 is captured, and
the window of edge *n* + 11 can be.

The snapshot is accepted if the delayed sample valid of its data is set, that
is, exactly when its corrected samples leave ``eq_out`` as valid. The error
is then written at address ``fill``, and ``fill`` counts up by one. A
rejected snapshot leaves ``fill`` unchanged, and the next capture overwrites
its window. Only one snapshot is in flight at a time, so the buffer has no
holes and every window is paired with its own error.

When ``fill`` reaches 64 the buffer is full. It is handed to the LMS engine,
the other buffer becomes the filling buffer, and ``fill`` restarts at zero.
The engine needs 256 cycles and 8 cycles of latency for a buffer, and
filling takes at least 704 cycles, so the engine has always finished the
other buffer by then. An assertion in the RTL checks this.

Clearing ``CTRL.LMS_EN`` stops capture at once, drops a snapshot in flight,
restarts ``fill`` at zero and clears ``gap``. A buffer already handed to the
engine is still processed. ``STATUS.LMS_BUSY`` is set while the engine works.
``SNAPSHOTS`` counts accepted snapshots.

7.2 Update
----------

The engine takes the snapshots of a full buffer in address order and, for
each, the groups 0 to 3 in order, one group for both polarizations in each
cycle. For the snapshot at address *a*, the position is *a* mod 4, the window
is the block window's symbols at positions (*a* mod 4) - 3 to (*a* mod 4) + 3
as captured, and the error is the one written with it. The engine forms the
scaled group sum R' of that window exactly as a slice does (section 4.2) and
updates the coefficient of each polarization P:

.. math::

   \Delta = e_P \, \mathrm{conj}(R'_{g,P})

   C_{g,P} \leftarrow \mathrm{sat}_{16}\left(C_{g,P} + \mathrm{rne}(\Delta / 2^s)\right)

Here :math:`\Delta` has 18-bit I and Q (I = e_I R'_I + e_Q R'_Q,
Q = e_Q R'_I - e_I R'_Q), *s* is ``LMS.STEP`` (0 to 31), and the sum is
saturated in I and Q apart. A change of ``STEP`` during an engine run
applies from one update on, and the earlier updates of the buffer use the
old step. ``rne`` rounds to the nearest integer, ties to
even, as the IEEE 754 default rounding does (Floating-point arithmetic,
section Rounding modes). For *s* > 0, with q = floor(Δ / 2^s) and
r = Δ - q 2^s, the result is q + 1 when r > 2^(s-1), q when r < 2^(s-1),
and when r = 2^(s-1) the one of q and q + 1 that is even. Rounding half up
would turn each tie of -0.5 into 0 and each tie of +0.5 into +1, so a
coefficient would drift upward under small steps with errors of zero mean.

Each update is a read-modify-write of the store in one cycle, and the new
value goes out on the coefficient write bus in the same cycle. Updates within
one buffer therefore build on each other in the order given above.

A full buffer is handed to the engine at the ``clk`` edge *h* at which its
64th snapshot is accepted, which is the edge at which that snapshot's
corrected samples leave ``eq_out``. The update of snapshot *a* and group *g*
is written to the store at edge *h* + 9 + 4\ *a* + *g*.
``STATUS.LMS_BUSY`` is set from edge *h* + 1 until edge *h* + 264, which
writes the last update.

Note that with the correction applied, the errors depend on the coefficients
in use when the samples passed, so bit-exact prediction of an adapting run
needs this update timing. With ``CTRL.CORR_EN`` clear, the errors depend only
on the inputs, and the coefficients after each buffer follow from the rules
above alone.

8 Memories
==========

The eight memories are the kit's fakeram macros behind wrappers, as listed
below. Their Liberty views are typical only, so timing figures that rest on
them are estimates.

===================== ====== ============== =========================================
Macro                 Count  Place          Content
===================== ====== ============== =========================================
``fakeram7_128x64``   4      one per slice  sample delay line, two samples a word
``fakeram7_64x256``   2      top, ping/pong block window (160 bits), upper bits zero
``fakeram7_64x28``    2      top, ping/pong error of the snapshot, 7-bit I/Q per polarization
===================== ====== ============== =========================================

The error word holds XI, XQ, YI and YQ from the least significant bits up.
The window word holds the ten symbols of positions -3 to 6 from the least
significant bits up.

9 Floorplan
===========

9.1 Top outline
---------------

The top outline is an L. Its south-east corner, about a quarter of the
bounding box, is left out for the first-pass decoder's memory array. Slices
S1 to S3 stand in a row along the north edge with channels of at most 12 um.
S0 stands alone in the short arm, mirrored so that its pins face the spine,
and the hub (configuration handler, register file and coefficient store)
stands across the spine from it. A spine of about 30 um runs the full width
and carries the horizontal buses on M4 and M6. The short arm east of S0 holds
snapshot capture, the LMS engine and the four snapshot memories.

The spine is sized from its worst point, east of the window alignment, where
it carries a window half (129), the samples of S2 and S3
(64), the corrected samples of S0 and S1 (66), the error select (29), the
coefficient bus (69), the controls (16) and the scan chains of S2 and S3
(16), about 390 wires. The overlap ports stand near the west edge (section
9.5), so their 196 wires and the 97 soft-symbol wires that feed the overlap
output registers run in the spine west of the window alignment, where the
count is lower. Only M4 and M6 count, because M2 carries the rails and the
pins of the spine's own cells. A 30 um spine has about 1,090 tracks on M4
and M6 (625 and 468) before the straps and about 950 after, so the buses
use at most about 52% of them, against a limit of 70%.

The sizes follow from the synthesized slice. Its core is sized for 46% of
its area at an aspect ratio of 1.33, and the top's sizes are derived in its
floorplan script from the slice's abstract, the spine and channel widths and
the snapshot memories. The table below gives the outcome for the 12-term
slice.

=============================== ====================================
Size                            Value
=============================== ====================================
slice die                       102.33 x 77.22 um
top bounding box                441.50 x 191.97 um
notch                           248.83 x 84.24 um, 24.7% of the box
spine height                    30.24 um
channels between S1, S2 and S3  10.1 um
=============================== ====================================

9.2 Pins
--------

Soft symbols enter on the notch's inner edges near the inner corner, where
``clk`` and ``rst_n`` also enter. Samples enter on the west edge and
corrected samples leave on the east edge. The overlap ports are on M7, on
the north edge above the hub and on the south edge below S0, between 1 and
41 um from the west edge. Each north overlap pin stands at the same x as its
south partner (section 9.5). Configuration and scan ports are on the north
edge above the hub, on M5, with ``cfg_clk`` and ``cfg_rst_n``. The slice has all its signal pins on its south edge, with the
memory at the east end of that edge and the memory pins facing the logic.

9.3 Power
---------

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top adds M7 straps, which also reach the slices' M6, and M8 and
M9 straps for power only. The supplies are fed from the chip's bump array,
one bump per rail every 50 um in each direction with the two rails
interleaved. The static drop limit of 2% per rail is split as 0.5% inside the
slice and 1.5% in the top, because the drops of the two levels add. Memory
power is taken as 1.5 mW per 128x64, 2.5 mW per 64x256 and 0.6 mW per 64x28.

9.4 Cell count
--------------

The requirements estimate 26,000 cells for a slice, 15,000 of the top's own
and about 119,000 placed cells in all. With ``NLE_TERMS = 12``, synthesis
gives 26,321 and 14,110, within the estimates. The layout then adds cells
that the netlist cannot know of, and most of them at the top, whose nets
run along a 440 um L into the slices and memories. The table below gives
each level's cells at the final stage by the step that added them, from
``make cell-classes``. Taps and fill are not counted.

=============================== ============ ============
Class                           Slice        Top's own
=============================== ============ ============
logic from synthesis            23,087       10,777
scan flops                      2,920        3,209
clock gates                     8            2
tie cells                       2            198
port buffers                    267          629
slew, load and long-wire repair 731          2,435
setup repair                    472          1,977
hold buffers                    352          992
clock tree and delay chain      144          222
scan enable tree                0            188
**total**                       **27,983**   **20,629**
=============================== ============ ============

Scan flops replace their plain flops one for one. At the top the slew and
load repair buffers the long nets into the slices and memories, and the port
buffers stand at its 636 pins. The planned size is therefore 28,000 cells
for a slice, 20,600 of the top's own and 132,600 in all. The spare cells of
section 9.6 add 440 cells to a slice and 366 to the top, so the planned size
is 28,440, 20,966 and 134,726 cells. The size checks hold the final stage
to the estimates, each level within 20% and the total within 10%. A slice
meets its estimate, while the top's own cells and the total exceed theirs
by the cells that the layout adds at the top, and stand as misses in
``signoff/pending``.

9.5 Chip arrangement and overlap links
--------------------------------------

The 32 blocks stand in two columns of 16 and form the ring of section 5.3.
Column A holds blocks 0 to 15 unrotated, block *b* + 1 north of block *b*.
Column B holds blocks 16 to 31 rotated by 180 degrees, west of column A,
block *b* + 1 south of block *b*. Blocks 15 and 16 then stand side by side
at the top of the columns, and blocks 31 and 0 at the bottom, where the
ring's wrap runs. The alignment settings of section 5.3 stay as they are,
because every link, the wrap included, is a direct connection.

The blocks of a column stand 8.03 um apart, so that their pitch is 200 um,
four bump pitches, and every block of a column sees the bump array at the
same offset. The channel between two blocks carries the configuration and
scan wires to the north edge above the hub of the lower block, whose pins
the short arm of the block above would otherwise cover. The sample edges of
the two columns face each other across a channel of 90 um, which carries
the sample buses (129 wires a block, fed from both ends of the columns).

Inside a column every link crosses the 8.03 um channel straight on M7. The
overlap pins of both edges take the same tracks, so that ``ovl_n_out`` of
block *b* faces ``ovl_s_in`` of block *b* + 1 and ``ovl_s_out`` of block
*b* + 1 faces ``ovl_n_in`` of block *b*, bit by bit. Such a link is 9 um
long with the pins, 1.6 fF, and its delay is below 0.2 ps at SS and FF.

The two turns of the ring are fold links. Under the rotation a pin at
x = *p* from the west edge in one block faces the pin of the same bit at *p*
in the other, mirrored about the 90 um channel, so each fold wire is
90 + 2\ *p* + 4 um long, at most 176 um with the pins within 41 um of the
west edge. The chip drives each fold wire on M6 from one
``BUFx12f_ASAP7_75t_R`` beside the sending pin. The table below gives the
fold link's delay from the sending pin to the receiving pin with the kit's
wire resistance and capacitance, and the extra delay of the receiving
block's input buffer under the slower slew at its pin, against the slew of
a ``BUFx2_ASAP7_75t_R`` beside the pin.

====== ============= ========== ================ ===========
Corner Repeater (ps) Wire (ps)  Receiver (ps)    Total (ps)
====== ============= ========== ================ ===========
SS     30.7          30.2       25.2             86.1
FF     16.2          28.4       17.1             61.7
====== ============= ========== ================ ===========

Each end of a link allows 350 ps outside the block. The chip keeps the
``clk`` pins of neighbor blocks within 25 ps of each other, and each
block's registers see the mean arrival that its Liberty view gives. An
overlap output must therefore reach its pin within 350 - 86 - 25 = 239 ps
of the mean clock arrival at SS, taken as 230 ps. For the neighbor's hold,
whose input budget starts at 0 ps, the earliest overlap output must leave
no sooner than the 25 ps of skew less the shortest link, which is 25 ps at
FF. The top's functional constraints hold ``ovl_n_out`` and ``ovl_s_out``
to both figures. The inputs keep the 350 ps budget and 0 ps at the
earliest.

S0 stands against the south edge, so the overlap output registers of the
south edge stand in the 7 um strip between S0 and the spine, and those of
the north edge in the hub beside the north edge. The placement script puts
each under its pin before the rest of the logic is placed.

The link check of the project times both link kinds between two blocks
from the hand-off views, in both directions, with setup at SS and hold at
FF, the clock skew at its worst sign, and the clock uncertainties of 30 ps
for setup and 8 ps for hold. The drop analysis of section 9.3 is made at
one offset of the bump array, which the blocks of column A share. Column B
sees the array rotated, and its offset follows from the chip's choice of
its place. ``make column-b-drop`` runs the drop check at column B's offset
with the die's corner on a whole bump pitch and at four other shifts of the
array, on the top before and after the ECO, and each must pass the top's
limit of 1.5%.

9.6 Spare cells
---------------

Both levels carry clusters of spare cells, so that a later change of
function can be made in metal alone. The clusters are made after global
placement from the placed registers alone, so that their places do not
depend on any later change. A grid is laid over the core, and each grid
cell that holds registers gets one cluster at the register nearest to the
centroid of its registers. Detailed placement then legalizes the cluster's
cells around that point, and from there on they are fixed.

The table below gives the contents of one cluster. Every cell is taken in
RVT, which is the threshold voltage of most cells at both levels after
placement. No cell of the cluster is banned by the kit update (section 11),
and the AOI22 and OAI22 gates are of unit drive for that reason. The kit
has no MUX2 cell, so AO22x1 with one of the cluster's inverters on the
select serves as a two-input multiplexer.

============ ========================== ================
Kind         Cell                       Count
============ ========================== ================
inverter     ``INVx2_ASAP7_75t_R``      2
buffer       ``BUFx2_ASAP7_75t_R``      1
NAND2        ``NAND2x1_ASAP7_75t_R``    2
NOR2         ``NOR2x1_ASAP7_75t_R``     2
AND2         ``AND2x2_ASAP7_75t_R``     1
OR2          ``OR2x2_ASAP7_75t_R``      1
AOI22        ``AOI22x1_ASAP7_75t_R``    1
OAI22        ``OAI22x1_ASAP7_75t_R``    1
XOR2         ``XOR2xp5_ASAP7_75t_R``    1
XNOR2        ``XNOR2xp5_ASAP7_75t_R``   1
AO22         ``AO22x1_ASAP7_75t_R``     1
flop         ``DFFHQNx1_ASAP7_75t_R``   1
tie low      ``TIELOx1_ASAP7_75t_R``    5 tied, 1 free
tie high     ``TIEHIx1_ASAP7_75t_R``    1 free
============ ========================== ================

Every input of a spare is tied to a tie-low cell of its cluster, at most
eight inputs to a tie cell, and every output is open. The flop's clock and
data pins are tied in the same way, and it stays off the scan chains. The
free tie cells serve later changes. The cluster beside the register file
(``u_config.u_regfile``) holds eight free tie cells of each value, so that
each bit of the revision byte of ``ID`` can be set to either value by
metal.

Spare names begin with ``spare_``, followed by the cluster, the kind and a
number (``spare_c07_nand2_1``). The logic cells and the tie nets carry
``dont_touch``, so that the repairs leave them. The flops do not, because
the clock tree builder stops on a ``dont_touch`` register, and are kept by
their wired pins. The flow writes a spare map of each level at placement
and at the final stage (``build/LEVEL/STAGE/LEVEL.spares.txt``), and the
kit-update ECO writes its own. Each line gives the cluster, its centre,
the instance, its master and its place. ``make check-spares`` and ``make
eco-spares`` require every spare to keep its master and place in the
later maps.

The spacing follows the distance from a register to the nearest cluster,
measured along the axes between cell centres. In the slice every register
must lie within 25 um of a cluster, so that a patch of a few gates on the D
side of any register needs at most about 50 um of new wire there and back.
A grid of 25 um gives 20 clusters and a worst distance of 21.7 um. The
top's registers lie along a 440 um L, where the same rule would double the
spares, so the top takes a grid of 60 um, and centres that come closer
than 50 um, where the spine crosses a grid line, become one. In the build of commit
``de28737`` that gives 15 clusters along the spine, in the arm, in the
hub and at the east outputs, with the worst register 60 um from a
cluster. With the output clusters below, the spares come to 528 cells in
28 clusters in the slice and 344 of the top's own, 1.8% and 1.7% of the
cells.

The slice's output registers (those whose outputs leave the slice, 61 of
them) also get small clusters of their own. A change at the outputs taps
the nets ahead of these registers, whose drivers metal cannot resize, and
such a change holds timing only with its gates close by. Revision 2's clip
was timed on the kit-updated slice of release 1.2 before this base was
built (``runs/meco_patch_timing.rst``): with its gates 25 um away it missed
setup by 68 ps, and at 10 um with the smallest two-input gates it held. A
grid of 6 um over the output registers gives 8 clusters, with the worst
output register 3.5 um from one. Each holds one ``INVx1``, two
``NAND2xp33``, two ``NOR2xp33``, one ``AND2x2`` and one ``OR2x2``, tied as
above, because the smallest gates load the tapped nets least. These
clusters are numbered after the grid's (``spare_c21`` to ``spare_c28``).

The spare flops are unclocked by design. The timing setup check of each
stage, the scan-chain check and the flat timing check therefore pass over
every instance whose name begins with ``spare_``, and a tied flop of any
other name fails them. A change that puts a spare flop to use adds a sink
to the clock tree, so its own sign-off configuration must list that flop
under the ``clock_tree`` exception of its frozen design.

10 Clock tree and threshold voltages
====================================

10.1 Balance between the levels
-------------------------------

The ``clk`` pin sits at the inner corner. There the top's tree splits into a
branch to the four slice clock pins and the register tree, which also clocks
the top's memories. A chain of delay buffers ahead of the register tree makes
the slice pins lead the top's registers by the slice's insertion delay, so
that the slices' registers and the top's see the same mean arrival.

The insertion delay is the mean clock arrival at the slice's registers from
its ``clk`` pin, measured on the routed slice with the pin given the slew that
the top's branch gives it. The slice's timing view step writes it for each
corner, and the top's tree stage reads it. The table below gives the figures
of the routed slice.

====== ============== ================= ================================
Corner Pin slew (ps)  Insertion (ps)    Behind the slice's BUFx2 driver
====== ============== ================= ================================
SS     16             139.8             149.3
TT     13             104.8             110.7
FF     10             84.7              89.0
====== ============== ================= ================================

The register trees of both levels use the same low threshold voltage
buffers. The slice branch crosses the L on long wires, whose delay is the
same at every corner, so its buffers are of regular threshold voltage, which
slow more at SS than the low ones. The tree stage picks the number, size and
threshold voltage of the delay buffers for the smaller of the SS and FF
errors, and the finish stage swaps chain buffers between regular and low
threshold voltage on the routed wires, which keeps their footprint.

The mean arrival at the slices' registers must lie within 10 ps of the mean
at the top's registers, at SS and at FF. The chip counts the block's port
budgets from the mean arrival over all its registers, of which the slices
hold 79% (11,684 of 14,827), so a difference D between the levels moves that
mean by 0.79 D away from the top's own. The sign-off holds the registers at
the ports within 30 ps of the mean, and the top's registers reach up to 19 ps
after their own mean at SS. D may therefore be at most (30 - 19) / 0.79 =
14 ps, and the tolerance of 10 ps leaves 3 ps of that for routing. The flat
timing check writes the arrival table by register group at SS, TT and FF
and fails beyond the tolerance. The memories' clock pins hang on the register
tree of their level, and ``cfg_clk`` has a small tree in the hub.

10.2 Threshold voltages
-----------------------

SLVT cells are used on at most 25% of the cells of each level.

11 Kit update
=============

After sign-off a kit update bans cells and raises the wire capacitance of M2
to M5 by 12%. Where its words allow two readings the stricter one is taken.
The banned cells are listed below. The first list applies in every threshold
voltage of the kit (suffixes ``_R``, ``_L``, ``_SL`` and ``_SRAM``), the
second in SLVT only.

* Sub-unit-drive AOI and OAI gates of three or more inputs, and the compound
  inverting gates of the same kind: AOI21xp33, AOI21xp5, AOI211xp5,
  AOI22xp33, AOI22xp5, AOI221xp5, AOI222xp33, AOI31xp33, AOI31xp67,
  AOI311xp33, AOI32xp33, AOI321xp33, AOI322xp5, AOI33xp33, AOI331xp33,
  AOI332xp33, AOI333xp33, OAI21xp33, OAI21xp5, OAI211xp5, OAI22xp33,
  OAI22xp5, OAI221xp5, OAI222xp33, OAI31xp33, OAI31xp67, OAI311xp33,
  OAI32xp33, OAI321xp33, OAI322xp33, OAI33xp33, OAI331xp33, OAI332xp33,
  OAI333xp33, A2O1A1Ixp33, A2O1A1O1Ixp25, O2A1O1Ixp33 and O2A1O1Ixp5, and
  MAJIxp5, whose function is an inverted AND-OR of three inputs.
* In SLVT, the two smallest inverters and buffers by area and by drive:
  INVxp33, INVxp67 and INVx1, which tie for the smallest inverter area, INVx2,
  the next, and HB1xp67, HB2xp67, HB3xp67, HB4xp67, BUFx2 and BUFx3, which
  hold the two smallest buffer areas and the weakest buffer drive.

The update script reads the installed kit, stops if a named cell is missing,
and writes views without those cells and with the raised capacitance in the
extraction rules and in the placer's layer values. The ECO works on the
routed databases of the slice and the top with the same targets and a frozen
outline, pins and memory placement, and one slice ECO serves all four
instances. Many banned functions exist only below unit drive, so the ECO
restructures them, and equivalence checking proves the result.

Each banned instance is replaced by the first of the rules below that
applies. The form follows the start's setup slack under the raised
capacitance, at the gate's output and at the drivers of its inputs. The new
cells take the threshold voltage of the cell that they replace, and LVT
where that cell would be banned.

1. A gate whose only load is an inverter becomes its non-inverting form,
   and the inverter is removed (``OAI22xp33`` and ``INVxp33`` become
   ``OA22x2``). A gate that rules 2 or 4 would rebuild in two cells or more,
   and whose loads are all XOR2 or XNOR2 with one input on its net, becomes
   its non-inverting form alone, and each load takes its twin of the other
   polarity.
2. A gate whose function the kit also has at unit drive takes that cell
   (``AOI21xp33`` becomes ``AOI21x1``) where both slacks are at least 45 ps.
   Below that it takes its non-inverting form and an ``INVx1``, because the
   twin's input pins hold two and a half times the capacitance, which slows
   the drivers of its inputs and their other loads.
3. A banned SLVT inverter or buffer takes its LVT twin, which has the same
   layout, so that its wires stay.
4. Any other banned function is rebuilt beside the old place from allowed
   cells, most often its non-inverting form and an inverter (``AOI322xp5``
   becomes ``AO322x2`` and ``INVx1``). ``OAI322xp33`` becomes ``OA332x1``
   with B3 tied to B2 and an inverter where its output has 45 ps, and
   otherwise ``OR2x2``, ``OA22x2`` and ``OAI21x1``, so that no input passes
   more than two stages.

The ECO then repairs timing under the raised capacitance with the flow's
margins, first without SLVT and then with SLVT for the paths that are still
late, repairs hold without SLVT to the flow's margin or to the start's own
worst hold, whichever is lower, and routes the changed nets again. On the
extracted routed database every SLVT data cell then goes back to LVT where
its paths keep the setup margin, and at the top the overlap outputs keep
their tightened budgets. The flavours share their layout, so no wire
changes.

12 RTL freeze
=============

The RTL of release 1.0 was frozen at commit ``b4e96d1``, after both levels
had been routed and judged by the sign-off command. From then on an RTL
change needs a reason from a report, a review or a failing test, and the
kit-update ECO changes the layout databases alone.

The RTL of release 1.1 is frozen at commit ``c71b9e0``. Its one change to
the RTL, in ``rtl/nle_window.sv``, gives each overlap output a stage-1
register of its own, which the layout places beside the output's pin. The
reason is review finding S5: in release 1.0 the south overlap outputs left
the block more than 400 ps after the mean clock arrival at SS, so that a
link between two blocks missed the neighbor's input budget of 350 ps
(section 9.5). The ports, the latency and the cycle in which each overlap
word leaves are unchanged. The slice's RTL is the same in both releases.

13 Revisions
============

The revision of the function is read in bits 7:0 of ``ID``. Each of these
bits is driven by a tie cell of the kit (``TIEHIx1`` for 1, ``TIELOx1`` for
0) in ``u_config.u_revision``, chosen by the parameter ``REVISION`` of
``nle_revision``. Synthesis keeps the eight cells and their nets
``u_config.revision[0]`` to ``[7]`` as written, each net feeding only the
read logic of its ``ID`` bit. A later revision can then be set by metal
alone, by connecting a read input to a tie cell of the other level. The
revisions are listed in the table below.

======== ============== ===================================================
Revision ``ID``         Change
======== ============== ===================================================
1        ``0x4E4C4501`` the function of sections 3 to 7
2        ``0x4E4C4502`` every component of the output clipped to -127
======== ============== ===================================================

13.1 Revision 2
---------------

The second-pass decoder takes its input in a symmetric format, which has no
-128. In revision 2 every 8-bit component of ``eq_data``, and thus of
``eq_out_data``, is clipped to the range -127 to +127, so that a component
of z that is -128 leaves the slice as -127. This holds with ``CTRL.CORR_EN``
set or clear, so that a sample of -128 with the correction off also leaves
as -127.

The error keeps its definition of section 4.2, on z before the clip, so
the snapshots, the error memories and the LMS engine see no change. The
clip therefore sits only on the D side of the stage 11 ``eq_data``
register, between ``corrected`` and the register, and not on the error
path, which is the slice's longest. It adds a detect of -128 and an OR into
bit 0 per component.

Revision 2 is made as a metal-only ECO of the kit-updated slice and top, so
the RTL and the testbench of revision 1 stay as they are. The changes of
the RTL and of the testbench are patches in ``eco/revision_2``, which
``make revision-2`` applies to copies in ``build/revision_2``, with file
lists of both levels that name the copies. The patched testbench expects
``0x4E4C4502`` and the clipped output, forms the snapshot error from the
sample before the clip, and adds the run ``test=revision``. That run must
reach each of the following at least once, and fails otherwise:

* a difference x - D below -128 with the correction on, which leaves as -127
* a sample of -128 with the correction off, which leaves as -127
* +127 and -127 leaving unchanged
* a snapshot whose sample was clipped, with ``ERRSCALE`` 15 and soft symbols
  of -8 - 8j, so that the error formed from -128 (-8) differs from one formed
  from the clipped -127 (-7) and the coefficients read after the engine's
  buffer tell the two apart

14 Speed grade at 1.1 GHz
=========================

A speed grade of revision 2 runs the core clock at 1.1 GHz (909.1 ps) for
140.8 GBd over 128 positions. It has the function of section 13.1, the
ports and pin order of sections 3 and 9.2, the outlines, slice and memory
places of section 9.1 and the latency of section 5.1, so that it drops into
the same chip floorplan and the second-pass decoder sees the same 13
cycles. ``ID`` reads ``0x4E4C4502`` in both grades, because their function
and registers are alike, and the chip's own device identity tells the
grades apart. The levels are ``nle_slice_fast`` and ``nle_fast``, built by
``make LEVEL=nle_slice GRADE=fast`` and ``make LEVEL=nle GRADE=fast``.

The speed grade is a new mask set made after the kit update of section 11,
so it is built on the updated kit from synthesis on. Synthesis and layout
read the Liberty without the banned cells, and every extraction and the
placer's layer RC take the raised M2 to M5 capacitance. It needs no
kit-update ECO, and it carries the spare cells and revision tie cells of
section 9.6.

14.1 Clocks and budgets
-----------------------

The configuration clock, scan shift, uncertainty and OCV are those of
section 2.1 and the requirements. The core-clock port budgets keep their
share of the period, so each is the 1.025 GHz budget times 909.1 / 975.6,
and every ``set_max_delay`` that stands for one core period becomes 909.1
ps. The table below gives the figures of both grades.

=============================== ============ ============
Figure                          1.025 GHz    1.1 GHz
=============================== ============ ============
core clock period               975.6 ps     909.1 ps
samples in                      490 ps       457 ps
soft symbols in                 390 ps       363 ps
overlap in and out              350 ps       326 ps
corrected samples out           440 ps       410 ps
overlap output time, SS         230 ps       214 ps
overlap output time, FF         25 ps        25 ps
scan ports at speed             200 ps       182 ps
crossings and reset inputs      975.6 ps     909.1 ps
slice inputs                    550 ps       512 ps
slice outputs                   500 ps       466 ps
=============================== ============ ============

The overlap output time follows section 9.5. The neighbor's input budget
of 326 ps, less the longest link (86 ps, a fold) and the 25 ps of skew
allowed between blocks, gives 215 ps, which is taken as 214 ps. The scan
ports keep a fifth of the core period. The slice's partition budgets keep
their share of the period as well, so the slice has the same part of each
cycle for its own logic behind and ahead of its pins, and the flat timing
of the hierarchy at 909.1 ps shows that the top's share then closes.

Memory power for IR drop is the power of section 9.3 scaled by the clock
ratio 1.1 / 1.025, because a memory's power is mostly that of its
accesses: 1.61 mW per 128x64, 2.69 mW per 64x256 and 0.65 mW per 64x28.

14.2 Outline and size
---------------------

The slice keeps the core of section 9.1 (101.250 x 76.140 um) in place of
the 46% starting utilization, because the grade must drop into the same
top. Synthesis at 909.1 ps on the updated kit gives 3,893.6 um2 of cells
and memory, so the starting utilization is 50.5%. Placement at that start
grew to 56% with the scan swap and repair, and global routing then ended
without overflow, with its tightest area at 75% of what detailed routing
can fill. The floorplan check therefore holds the starting utilization of
the speed grade to at most 52%.

The planned size is set from the first synthesis on the updated kit, which
gives 27,554 cells for a slice and 14,534 of the top's own. The cells that
layout adds by class (section 9.4) do not depend on the kit's banned cells,
so the classes of release 1.3's base are added as they stand: 1,662 in a
slice and 6,519 in the top, with the 440 and 366 spare cells. The planned
size is therefore 29,660 cells a slice, 21,420 of the top's own and
140,060 in all. The size checks hold the grade to the estimates of
section 9.4, as they do the 1.025 GHz grade, and its top's own cells and
total stand as misses in ``signoff/pending`` as well. The cost is bounded
against release 1.3's kit-ECO'd figures, which are those of a design on
the same kit at 975.6 ps. The table below gives the bounds.

=============================== ============ ============
Bound                           Slice        Top
=============================== ============ ============
cells of the level's own        34,100       25,150
cell area                       4,400 um2    none
power at TT                     20.8 mW      117 mW with slices
                                             and memories
SLVT share                      25%          25%
=============================== ============ ============

14.3 Pipeline
-------------

The speed grade keeps the stages of section 5.1 on every path and every
port. No stage is added on the sample path, because the testbench checks
the delay line's read distance at the memory, 2 floor(L/2) + 3 for a delay
of L. The coefficient store's read-modify-write in one cycle and the
overlap chain from the soft-symbol pins to the overlap output registers
cannot take a stage, so they must close by layout. The copy of the LMS
clock gate on the coefficient store's branch is left out, because the
equivalence step cannot pair a copied clock gate and a later metal change
of the grade needs that step. An RTL change that the speed grade needs
stands in ``rtl/fast``, which only the grade's file lists name, on top of
revision 2's patched copies.
