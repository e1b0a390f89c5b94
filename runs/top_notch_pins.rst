.. ============================================================================
.. top_notch_pins.rst : router markers at the top's notch pins
.. ============================================================================

=====================================
Run record: top notch pins
=====================================

Sixty-seven pins of the top end on the notch's inner edges. On the west
edge, ``sym_in_data[31:0]`` are on M4, and on the north edge ``clk``,
``rst_n``, ``sym_in_valid`` and ``sym_in_data[63:32]`` are on M5. Each pin
is 0.024 um wide (the layer's width) and 0.4 um deep, is centred on a
track, and ends on the notch edge. The nearest pin is 1.008 um from the
inner corner, and every pin is reached by its wire from inside the die. The
router ends with 134 markers, two at the end of each of these pins, and
reports no other. The lines below are from the router's report, for the
lowest pin of the west edge.

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:sym_in_data[0] obstruction:
           bbox = (192.6720, 67.2080) - (192.6720, 67.3120) on Layer M4
   violation type: Short
           srcs: net:sym_in_data[0] obstruction:
           bbox = (192.6710, 67.2480) - (192.6730, 67.2720) on Layer M4

The pin spans y = 67.248 to 67.272 um and ends at x = 192.672 um, on the
notch edge. The end-of-line marker is that end widened by 0.040 um to
either side, with no depth, and the short is a 0.002 um sliver across the
edge. The rule of M4 and M5 in the technology LEF is ``SPACING 0.024
ENDOFLINE 0.025 WITHIN 0.04 ENDTOEND 0.04``. A line end narrower than
0.025 um needs 0.024 um of space to other metal ahead of it, within 0.04 um
to either side. That region lies wholly in the notch, outside the die, and
the top's GDS holds no shape of any layer there. No rule of the kit is
broken, and the same pin end on the outer edges (``eq_out_data`` on M4 at
x = 441.504 um) carries no marker. The picture
``doc/images/nle_notch_pin.png`` (``make LEVEL=nle notch-pin``) shows the
pin, its wire and the two markers on the edge.

The router takes the notch for metal of another net wider than 0.025 um,
which needs 0.072 um of space (the LEF's spacing table). In trial routes of
the same global route with the notch pins pulled into the die, every pin
was still marked at 0.024 and 0.048 um, and the notch markers were gone only
at 0.072 um, where three M5 pins then met supply shapes. A pin that stops
short of the die edge cannot be reached from the decoder's side and fails
the pin-side check, so no pin was moved. The router's setting for wires at
the die edge changed none of the markers. Other checks found nothing at
these pins: the nearest marker of OpenROAD's own checker on the routed DEF
is 17 um away, and the flow's KLayout deck on a 24 x 24 um clip of the final
GDS around the inner corner finds only one M5 parallel-run pair (``M5.S.5``)
of two internal nets, 0.5 um inside the die at (192.18, 81.83) um.

The route and finish stages pass over these markers. Until now any marker
with an obstruction on the notch's edge lines was passed over. Now only
a short or an end-of-line marker between a pin's own net and the
obstruction, on the pin's layer and on the edge within a pitch of the pin,
is passed over, and a marker that cannot be read counts as a fault. On six
copies of the report, each with one marker altered (another net, layer or
type, a place along the edge away from the pin, a box reaching into the
die, an unreadable box), the
old rule passed over five and the new one counted all six. The ECO's route
and final reports also give 134 markers and no fault under the new rule.

The top was routed again from the floorplan with the new rule at 4 threads.
The routed DEF and every report of the route stage are the same as before,
byte for byte. The table below gives the markers and the route stage's
timing before and after.

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Short, M4                      32           32
Short, M5                      35           35
Lef58SpacingEndOfLine, M4      32           32
Lef58SpacingEndOfLine, M5      35           35
markers counted as faults      0            0
global-route overflow          0            0
setup slack at SS, clk         +47.69 ps    +47.69 ps
hold slack at FF, clk          +2.99 ps     +2.99 ps
setup slack at SS, cfg_clk     +1377.12 ps  +1377.12 ps
cells of the top               23,895       23,895
============================== ============ ============

The deck was run on that one clip and on a 4 x 20 um clip of the east edge
for comparison, not on the whole die. Its markers along the cut sides of
the clips were taken as artifacts of the cut. The ``M5.S.5`` pair, and
OpenROAD's 143 markers elsewhere in the die, were not examined. The
decoder's side of the notch edge, whose metal must keep its spacing to
these pin ends, was not checked. The ECO and the sign-off command were not
run again.
