.. ============================================================================
.. top_checker_markers.rst : OpenROAD's checker markers on the routed top
.. ============================================================================

=====================================
Run record: top checker markers
=====================================

The markers come from OpenROAD's own DRC checker (``drt::check_drc``), run
in ``openroad`` at 4 threads on the routed DEF of the top. The DEF is read
with the kit's technology and cell LEFs, the two memory LEFs of the top and
the slice's abstract, and the checker uses the DEF's GCell grid of 0.57 um.
The commands are the ones below, with the kit update's LEFs for the ECO.

.. code-block:: tcl

   read_lef $kit/lef/asap7_tech_1x_201209.lef
   foreach vt {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
   foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram7_64x28} { read_lef $kit/lef/$macro.lef }
   read_lef build/nle_slice/views/nle_slice.lef
   read_def build/nle/route/nle.def
   drt::check_drc -output_file nle_route.rpt

Release 1.0 gives 189 markers on the route stage's DEF and the same 189 on
the final DEF, and its ECO gives 204 on both. The figure of 143 in
``top_notch_pins.rst`` could not be reproduced. No kept report of the checker gives it,
and the top was routed again after that record, when the placer's repair
buffers were dropped. The router's own check of the same DEF reports the 134
markers at the notch pins and none of these. Three of the 189 records are
given below.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_06225_
           bbox = (125.4830, 89.7480) - (125.4910, 89.7660) on Layer M2
   violation type: Corner Spacing
           srcs: net:_06847_ net:net31155
           bbox = (124.4750, 89.7660) - (124.4830, 89.7840) on Layer M2
   violation type: Min Width
           srcs: net:net34226
           bbox = (119.8560, 101.7270) - (119.8800, 101.7400) on Layer M5

``flow/nle/checker_markers.py`` lists the markers of such a report by rule,
layer, sources and place in the die, and with ``--against`` it marks the
markers that another report of the same layout also holds. It ends with
status 1 on a report that it cannot read whole, as on
``tests/cases/checker_markers_unreadable.rpt``, whose second record has a
box with one corner.

.. code-block:: text

   $ python3 flow/nle/checker_markers.py tests/cases/checker_markers_unreadable.rpt \
         --def build/nle/route/nle.def --lef build/nle_slice/views/nle_slice.lef \
         --lef $kit/lef/fakeram7_64x256.lef --lef $kit/lef/fakeram7_64x28.lef
   checker_markers: tests/cases/checker_markers_unreadable.rpt: 1 of 3 markers cannot be read
   $ echo $?
   1

Where the markers lie
=====================

No marker lies at a top pin, on the notch edges, at a memory edge or in a
channel. On the top, 130 lie in the spine, 45 in the short arm and 14 from 0.7
to 1.1 um below the slice row, where the north overlap wires run on M5 and M6.
Two lie within 50 nm of a supply rail. The ECO's 204 lie alike (144, 46 and
14).

Classes and cause
=================

Each marker was judged on the merged metal of the final GDS, with the
shapes of its nets taken from the DEF. The table below gives the classes
that this shows, with their counts on the release top, on its ECO and on the
stock ``gcd`` design of the installed flow, routed with its own settings and
checked the same way.

===== ========================================================== ======= ====== =====
Class Geometry at the marker                                     Top     ECO    gcd
===== ========================================================== ======= ====== =====
A     One net. The marker lies inside the net's own merged        164     164    4
      metal, between two via enclosures or a via and a patch
      that the net's wire or patch joins. Metal Spacing,
      end-of-line and keep-out, Min Width, M2 to M6.
B     Two nets on neighbouring tracks whose facing edges run       22      38     1
      parallel at exactly the layer's minimum spacing (18, 24
      or 32 nm). Corner Spacing and end-of-line keep-out, M2
      to M6.
C     A wire end beside the M2 obstruction of a scan flop          2       2      0
      (``SDFHx1``, ``SDFHx2``), 18 nm to the side and 13 nm
      ahead. End-of-line keep-out, M2.
D     The M1 pins of one cell (``A2O1A1Ixp33``, B and Y) with a     1       0      0
      via landing on B, corners 21.9 nm apart. Corner Spacing,
      M1.
===== ========================================================== ======= ====== =====

In class A the checker reports a gap or a line end that the metal does not
have. The Metal Spacing record above lies between two ``VIA23`` enclosures
of ``_06225_`` at x = 125.469 and 125.505 um, and the net's own M2 segment
from 125.469 to 125.505 um covers that gap, so the merged shape is one
rectangle. The Min Width record lies on a patch of ``net34226`` that the
``VIA56`` enclosure below it overlaps. In class B the "corner" lies along an
edge that runs parallel to the other net, so the pair meets the layer's
spacing and no corner faces the other shape. Classes C and D meet the LEF's
rules by their own figures (the keep-out reaches 12.5 nm to the side on M2,
and the M1 corner spacing is 18 nm).

None of the markers stays put when the checker's tiles move. The checker
cuts the die into tiles of 7 x 7 GCells, and the table below gives the
counts with the GCell grid resized or moved by half a tile.

===================================== ====== ====== =======================
GCell grid                            Top    ECO    gcd
===================================== ====== ====== =======================
0.57 um from 0 (the DEF's)            189    204    5
0.60 um from 0                        95     111    0
0.57 um from 5.985 um                 457    430    0
markers in all three reports          0      0      0
31 further grids on gcd               n/a    n/a    5 in total
===================================== ====== ====== =======================

Judged the same way, the markers of the other two grids on the top fall in
classes A and B, apart from 18 same-net markers on M1 inside the kit's own
pin shapes (such as a jog of the clock pin of ``SDFHx1``) and nine that were
not judged.

The flow's KLayout deck was run at 4 threads on 3 x 3 um clips of the final
GDS, flattened, around ten markers that cover every class. It reports no rule at any
marker. Inside the clips, 0.3 um clear of the cut, it reports only the via
alignment items (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``), ``M4.S.3``,
``M4.S.4``, ``M4.S.5``, ``M5.S.5``, ``M1.S.2`` and ``LIG.S.4-5``, which
sign-off also lists for the whole top, and ``ACTIVE.LUP.1``, whose taps the
clip cuts away. The nearest to a marker is an ``M5.S.5`` pair 11 nm from the
M6 Corner Spacing at (344.53, 113.71) um, on another layer.

Classes A and B appear on the stock block as they do on the top, on a route
that the stock flow reports free of violations. Classes C and D did not appear there,
because ``gcd`` has no scan flop and few cells, but their geometry meets the
LEF and the deck. No class was traced to a pin shape, strap, via setting,
blockage or routing setting of the flow, so no change to the layout scripts
is proposed. The checker's count on a DEF is not a measure of the layout,
and the stage checks keep the router's own report.

What was not checked
====================

The deck was run on ten clips, not on the whole die, and not on the ECO's
GDS. The ECO's markers were judged on its merged metal but not clipped. The
nine markers of the moved grids that were not judged were not examined.
Classes C and D have no stock counterpart, since the flow ships no larger
ASAP7 design. The slice was not checked this way.
