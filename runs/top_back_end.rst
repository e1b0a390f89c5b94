.. ============================================================================
.. top_back_end.rst : top clock tree balance and routing faults
.. ============================================================================

=====================================
Run record: top back end
=====================================

The top's clock tree must reach the four slice clock pins earlier than its
own registers by the slice's insertion delay (149.3 ps at SS, measured on
the routed slice). The tree builder gives the top's registers one tree, and
the slice pins a branch of their own from the ``clk`` pin. Delay buffers are
then added at the root of the register tree until the slices lead by their
own delay at SS, three in this run. The arrivals on extracted wires are
given in the table below.

======= ============== =============== ===================== ===================
Corner  Register mean  Slice clk pins  Lead (wanted)         SRAM clock vs mean
======= ============== =============== ===================== ===================
SS      331.6 ps       166.3-168.4 ps  163.2-165.3 (149.3)   11 to 28 ps later
FF      179.9 ps       93.8-96.4 ps    83.5-86.1 (89.0)      2 to 9 ps later
======= ============== =============== ===================== ===================

The lead is within 16 ps of the slice's delay at both corners. The two trees
do not scale alike between SS and FF, so one buffer step cannot balance both.

The first detailed routes left 142 to 204 markers after 4.5 minutes, all on
the north edge and in the channels. The north overlap pins sat on M7 tracks
that the straps blocked just below the edge, port buffers of pins above a
slice were placed in the channels, and the channels held rows. The pins now
sit on M7 tracks free down to the spine, those port buffers go into the
spine, and the channels hold no rows or taps. Detailed routing then ended in
5 s. The router still reports 134 markers at the pins on the notch's inner
edges, where it treats the area cut out of the die as an obstruction, and
OpenROAD's checker marks none of them.

Global routing first overflowed by 18,190 tracks and cleared in five more
iterations. Design repair at the global-route stage added 7,466 buffers that
mended no limit and took the top to 30,243 cells, so it is skipped there.

The table below gives the end of the top flow at 4 threads.

============================= ============================
Figure                        Value
============================= ============================
setup slack at SS, clk        +51.6 ps
hold slack at FF, clk         +10.7 ps
global-route overflow         0
busiest spine cut             428 wires, 39% of M4 and M6
cells of the top              24,620 (0.5% SLVT)
============================= ============================

The first whole sign-off run of the top failed its drop check alone, with the
worst point at a 64x28 error memory in both rails:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
     fail drop/VDD: 1.7951 % (at most 1.5), 12.6 mV at u_snapshot.g_buffer[1].u_error.u_macro
     fail drop/VSS: 2.1273 % (at most 1.5), 14.9 mV at u_snapshot.g_buffer[1].u_error.u_macro

The cells around that memory sat at about 7 mV, so the drop built up between
the grid and the memory's M4 pins. The core's M5 straps, 5.4 um apart, cross
the 14.6 um memory only two or three times. The memories' macro grid now has
its own M5 straps at a 1.08 um pitch, connected to the memories' M4 pins and
to the M6 straps. The worst drop fell to 1.12% (7.8 mV), now in the slices'
region. The rebuilt top's hold slack at FF fell from +10.6 ps to +2.1 ps,
and setup at SS from +66.4 ps to +59.1 ps.
