.. ============================================================================
.. slice_back_end.rst : slice clock tree, memory clock and routing
.. ============================================================================

=====================================
Run record: slice back end
=====================================

The slice was taken from placement through the clock tree (25 ps skew
bound), global and detailed routing and fill three times, and each routed
database was judged by the sign-off command's timing checks
(``--only slack,electrical,clocks``).

In the first run the memory's clock pin shared a register leaf buffer and
the clock wires were estimated with the kit's default resistance. The memory
then loaded that leaf, whose registers saw a slow edge: the clock slew was
54.9 ps against the limit of 60 ps, and the skew 26.3 ps. Estimating the
clock wires on M5 in the second run changed little. In the third run the
memory's clock pin is cut off before the tree is built and gets a buffer of
its own, fed from the net of the nearest register leaf buffer. Skew fell to
7.5 ps and the clock slew to 25.5 ps, at a cost of 13.5 ps of setup slack.

The table below compares the three runs (functional mode).

========================== ========== ========== ==========
Figure                     Run 1      Run 2      Run 3
========================== ========== ========== ==========
setup slack at SS (ps)     +49.0      +58.1      +44.6
hold slack at FF (ps)      +12.6      +12.4      +12.1
clock skew (ps)            26.3       26.7       7.5
clock slew (ps)            54.9       55.4       25.5
port skew (ps)             21.1       21.9       3.9
========================== ========== ========== ==========

The third run is the signed-off slice. Its insertion delay, the mean clock
arrival at its registers, is 148.9 ps at SS, 110.6 ps at TT and 89.0 ps at
FF. Global routing had no overflow, detailed routing left no violation, and
the kit has no antenna rules. The whole slice flow, from the RTL to the
views, takes 48 s at 8 threads and repeats exactly at that count.
