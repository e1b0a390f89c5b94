.. ============================================================================
.. README.rst : kit update and ECO of the slice
.. ============================================================================

==========================
Kit update and slice ECO
==========================

1 Kit update
============

The kit update bans the cells that the specification lists in its kit update
section and raises the wire capacitance of M2 to M5 by 12%. ``kit_update.py``
holds the list of banned cells, reads the installed ASAP7 platform and writes
the updated views under ``build/kit_update``. That folder is laid out like
the platform, so every flow script runs on the updated kit when
``PLATFORM_DIR`` points to it. The script stops if a banned cell is missing
from the LEF or the Liberty of any Vt that the platform has (R, L, SL and
SRAM). The SRAM Vt is checked but not written, because the flow never reads
it.

The files that the update writes are listed below.

=========================================== ==================================================
File                                        Change
=========================================== ==================================================
``lib/NLDM``, 45 Liberty files              Banned cells removed, for the AO, INVBUF, OA,
                                            SIMPLE and SEQ groups of RVT, LVT and SLVT at SS,
                                            TT and FF (39 cells in RVT and LVT, 49 in SLVT)
``lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a``  Banned cells removed
``rcx_patterns.rules``                      M2 to M5 capacitance times 1.12
``setRC.tcl``                               M2 to M5 capacitance times 1.12, and both
                                            ``set_wire_rc`` lines
``banned.txt``                              Full name of every banned cell, read by the ECO
Technology LEF, memory LEF and Liberty      Copied unchanged
GDS, KLayout, tracks, cell models           Linked to the platform
=========================================== ==================================================

In the extraction rules, every ``DIST`` table under a header ``Metal N OVER``,
``UNDER``, ``OVERUNDER`` or ``DIAGUNDER`` with N from 2 to 5 is changed, which
makes 126 tables with 1,240 rows. Each row holds spacing, coupling
capacitance, fringe capacitance and resistance, and only the second and
third numbers are multiplied by 1.12. The ``RESOVER`` tables, which hold
resistance alone, and the tables of M1 and of M6 and above stay as they are.
On the routed slice the extracted net capacitance rose by 11.4% in total,
since wire on M6 and pin access on M1 keep their values.

The placer's layer values change as shown in the table below (fF/um). The
``set_wire_rc`` lines stand for an average wire, which runs almost wholly on
M2 to M5 in a block routed to M6, so they are raised as well.

=================== ========== ==========
Layer or estimate   Kit        Update
=================== ========== ==========
M2                  0.184542   0.206687
M3                  0.153955   0.172430
M4                  0.189434   0.212166
M5                  0.171593   0.192184
Signal wires        0.173323   0.194122
Clock wires         0.144549   0.161895
=================== ========== ==========

2 Slice ECO
===========

The ECO starts from the routed slice (``build/nle_slice/final``), which make
still builds from the frozen RTL and scripts, and writes every result under
``build/nle_slice_eco``. ``nle_slice_eco.tcl`` reads the updated views,
removes the fillers and locks every placed cell, so that only the cells that
the ECO adds or changes can move. The outline, pins, memory, taps and clock
tree are left as they are.

Each banned instance is then replaced by the rules of ``common.tcl``. The
form of a replacement follows the start's setup slack under the raised
capacitance, which ``eco-start-timing`` writes for each banned cell at its
output and at the drivers of its inputs (``start/banned_slack.txt``). The
rules are taken in the order below.

1. A banned gate whose only load is a synthesized inverter becomes its
   non-inverting form (``OAI22xp33`` and ``INVxp33`` become ``OA22x2``),
   and the inverter is removed. A gate that the rules below would rebuild
   in two cells or more, and whose loads are all XOR2 or XNOR2 with one
   input on its net, becomes its non-inverting form alone, and each load
   takes its twin of the other polarity (``XOR2xp5`` becomes
   ``XNOR2xp5``).
2. A gate whose function the kit also has at unit drive takes that cell in
   place (``AOI21xp33`` becomes ``AOI21x1``) where both slacks are at least
   45 ps. The twin's input pins hold two and a half times the capacitance,
   so below 45 ps the gate takes its non-inverting form and an ``INVx1``,
   whose input pins are as small as the banned gate's.
3. A banned SLVT inverter or buffer takes its LVT twin, which has the same
   layout, so its wires stay.
4. Every other banned function is rebuilt from allowed cells next to the old
   place, most often as its non-inverting form and an inverter
   (``AOI322xp5`` becomes ``AO322x2`` and ``INVx1``). ``OAI322xp33`` with at
   least 45 ps at its output becomes ``OA332x1`` with B3 tied to B2 and an
   inverter. Below that it becomes ``OR2x2``, ``OA22x2`` and ``OAI21x1``, so
   that no input passes more than two stages. The new cells take the Vt of
   the cell they replace, and LVT where that cell would be banned.

The new and widened cells are legalized and globally routed incrementally.
Timing is repaired with the flow's own margins (10 ps setup, 15 ps hold),
first without SLVT and then with SLVT for the paths that are still late.
Hold aims at the flow's margin or at the start's own worst hold, whichever
is lower, so that the ECO pads no path that it left alone. Every net whose
pins changed or moved loses its wires, and the detailed router wires those
nets again. Three recoveries then run on the extracted routed slice, each
against the setup margin. The buffers that the repair added come out one
at a time where the paths through their drivers keep the margin and the
hold floor (hook ``after_eco_route``), cells that the frozen placement lets
change take the next smaller cell of their function at the same origin,
and every SLVT data cell goes back to LVT. The changed nets are routed
again after the first two. The flow's own fill, view and GDS scripts then
finish the slice from the ECO's folder with the updated views.

The same replacement is applied to the synthesized netlist by
``netlist.tcl``, which gives sign-off a reference without banned cells.

3 Top ECO
=========

The top ECO (``nle_eco.tcl``) starts from the routed top with every placed
cell locked, puts the ECO'd slice's views in place of the signed-off slice's
for all four instances, and replaces the top's own banned instances by the
rules above. It then repairs timing as the slice's ECO does: first
without SLVT, then with SLVT for the paths that are still late, and hold
again without it, with the overlap outputs held to the budgets tightened
for flat timing, and, as in the top's flow, pads only the ends that miss
the hold margin (``runs/top_tree_skew.rst``, section 7). Its setup repairs
keep the logic's form and pins, because
cones that they rebuilt cost more cells than the slack they bought. It then
unroutes the changed nets and routes them again. The raised capacitance
slows the far ends of long nets whose slack is large, which timing repair
leaves alone, so the ECO then reads every net's input pins on the
extracted wires, gives each net whose slowest pin is above 90% of the
kit's 320 ps slew limit one buffer halfway between its driver and its
farthest load, and routes only the changed nets again (``eco_slew_nets``
and ``eco_buffer_net`` in ``common.tcl``; three nets of the spine on
release 1.3's base, ``runs/release_1_3_base.rst``, section 7). A repair of
the whole design's electrical rules at that point had added some 11,800
cells. Last, it takes SLVT cells back to
LVT where the routed slack allows, with the overlap outputs at their
tightened budgets. ``nle_netlist.tcl`` applies the same replacement to the
top's synthesized netlist, which needs the slice's abstract to link.
``signoff/nle_eco.toml`` judges the result against the top's limits, with
the updated views and a frozen table against the pre-ECO top.

4 Make targets
==============

The include ``eco/eco.mk`` adds the targets below. ``LEVEL`` selects the
level, as for the flow. The ECO and its fill rerun only when the content of
one of their inputs changes, so that views of the slice written again alike
leave the top's ECO as it is.

======================= =========================================================
Target                  Result
======================= =========================================================
``kit-update``          Updated views in ``build/kit_update``
``eco``                 Routed, filled and checked ECO with its GDS and views
                        (LEF, Liberty per corner, netlist, SPEF, SDC)
``eco-start-timing``    Timing of the start database under the raised
                        capacitance, in ``build/LEVEL_eco/start``
``eco-banned``          Count of banned instances in the ECO's netlists and DEF,
                        which must be zero
``eco-equivalence``     The ECO's netlist proved equal to the RTL
``eco-cases``           The count and the update run on written bad inputs
``eco-signoff``         A whole sign-off run of ``signoff/LEVEL_eco.toml``
``eco-cost``            Cells, area, SLVT share, timing and power of the start,
                        of the replacement alone by the present rules and by
                        release 1.1's, and of the finished ECO, in
                        ``build/LEVEL_eco/cost``
======================= =========================================================

5 Results
=========

The slice ECO of release 1.2 gave the figures below. Slack is at the slow
corner for setup and at the fast corner for hold. The start figures with
the kit come from the slice's own sign-off run, those under the raised
capacitance from ``eco-start-timing``, and those after the ECO from the
whole sign-off run of ``signoff/nle_slice_eco.toml`` on the working build
of commit ``7a3d174`` (recorded in ``runs/signoff.csv``), which the
release run of release 1.2 repeats (``runs/release_1_2.rst``). Release
1.1's ECO is in the last column. The start could not be signed off under
the update, because the updated Liberty has no timing for its banned
cells.

=============================== ============ ============ ============ ============
Figure                          Start, kit   Start,       After the    Release 1.1
                                             update       ECO          ECO
=============================== ============ ============ ============ ============
Banned instances                7,751        7,751        0            0
Cells (no taps or fill)         27,983       27,983       32,156       34,807
Cell area                       3,570 um2    3,570 um2    4,139 um2    4,421 um2
Utilization                     51.4%        51.4%        58.8%        62.4%
SLVT share of cells             3.4%         3.4%         2.3%         13.0%
Setup slack, SS                 +44.6 ps     +23.7 ps     +13.2 ps     +41.7 ps
Hold slack, FF                  +12.1 ps     +13.1 ps     +13.1 ps     +12.6 ps
Clock latency, SS               148.9 ps     --           151.7 ps     152.0 ps
Power                           16.6 mW      --           18.5 mW      19.4 mW
Static IR drop                  0.42%        --           0.42%        0.42%
Router violations               0            --           0            0
=============================== ============ ============ ============ ============

The ECO's log (``build/nle_slice_eco/route/eco.log``) counts the forms
that the replacement took: 4,079 unit-drive twins, 749 split gates
(non-inverting form and ``INVx1``), 270 gates that absorbed their lone
inverter, 81 parity absorptions into XOR and XNOR loads, 1,239 small
forms and 1,331 rebuilt gates, 7,749 of the 7,751 banned instances; the
log has no line for the other two. The repair and the routing took the
slice to 33,246 cells; the recoveries then took out 2,351 of the repair's
buffers, made 941 cells smaller and put 746 SLVT cells back on LVT
(``build/nle_slice_eco/route/eco.rpt``). Against the start, sign-off
counts 8,453 cells added, 4,280 removed, 4,335 resized, 3,032 moved and
21,400 nets routed anew. Registers, the memory, the taps and the clock tree
did not move.

Against the targets of release 1.2 (``doc/spec.rst``, section 11) the ECO
meets the cells (32,156 against 32,827, release 1.1's replacement alone
plus 3%, since that already lay above 31,500; ``runs/slice_eco_cost.rst``), the
cell area (4,139 against 4,150 um2), the power (18.499 against 18.5 mW),
the SLVT share (2.3% against 5%) and the slack, and misses the repair's
share: 1,074 cells against 979 (``signoff/pending``, ``eco_repair_share``).

The whole ECO takes a few minutes on eight threads (``make eco``). The
clock latency that the top balances against rose by 2.8 ps at SS with the
wire capacitance, so the top must take the ECO's views.

6 Sign-off
==========

``signoff/nle_slice_eco.toml`` includes the slice's limits and has the
slice's modes, port budgets, memories and allowed structure. Its corners
read the updated Liberty and extraction rules, and its ``[frozen]`` table
holds the ports, pins, pin order, outline, clock tree and the placement of
every register, the memory and the taps against the routed slice. Its
rows in ``runs/signoff.csv`` come from the whole run with ``--record`` of
the working build of commit ``7a3d174`` (SIGNOFF PASS).

7 Metal change
==============

A metal change (``make meco LEVEL=nle_slice``, then ``LEVEL=nle``) edits the
routed database of the kit ECO onto cells that are already placed and routes
the edit on M2 to M4, with M1 for pin access. Every cell keeps its master
and place, and no via from V4 up and no wire from M5 up changes, so the
change needs masks of M4 and below alone. Revision 2 is the first such
change.

7.1 Finding spares
------------------

The spare gates of a level are the instances named ``spare_*``. The
cluster of each comes from the spare map of the kit ECO's final stage
where it exists, else from the name (``spare_c01_nor2_1`` belongs to
``c01``). A spare is free while its inputs are driven only by tie cells
and its output drives nothing. Spare tie cells are taken the same way,
for a bit that must change level.

7.2 Mapping
-----------

No tool computes the patch, and the kit ECO renamed most gates, so each
level's script anchors the edit on names that survive both ECOs and takes
the nearest free spare of each kind. The table below gives the two edits.

=========== ====================================== =============================
Level       Anchor                                 Edit
=========== ====================================== =============================
nle_slice   D pins and D nets of                   bit 0 takes b0 | (b7 & ~(b6 |
            ``u_output.eq_data[N]$_DFF_P_``        ... | b1)) from four NOR2, two
                                                   NAND2 and one OR2 per field
nle         nets ``u_config.revision[N]`` and      tie cells of two bits that
            their tie cells                        want each other's level swap;
                                                   a bit left over takes a spare
                                                   tie of its level
=========== ====================================== =============================

7.3 Routing
-----------

The router moves neighbouring wires and clock trunks on a routed database
whatever their wire type, and lowering its top layer there stops at the
old guides, so the patch is routed in a session of its own. The steps are
as follows.

1. ``eco/LEVEL_meco.tcl`` makes the edit and writes the patched DEF with the
   pins that each changed net lost, kept and gained (``patch/changed.txt``).
2. ``eco/meco_trim.py`` cuts each changed net's old wire back to the pins
   that it keeps. A net that lost a pin and has no wire above M4 loses its
   wire and is routed again whole. Above M4 nothing is cut, so a cut there
   can leave a short stub.
3. ``eco/meco_route.tcl`` reads that DEF and makes every other routed net
   special, with its shapes as special wires. A changed net hands its old
   wire and old pins to a special stand-in of its own, and each piece of
   old wire gets a pin of the block on one of its segments, so the router
   adds only the branches that join the new pins to the old wire.
4. ``eco/meco_splice.py`` appends those branches to the changed nets of the
   patched DEF and checks that no net gained a pin that it should not have.

7.4 Checking
------------

``eco/meco_finish.tcl`` reads the spliced DEF, saves the final database,
DEF and netlist, and stops on any fault of the layout tool's wiring check
(hook ``after_meco_splice``) or any marker of the router's rule check in
the area of the changed nets. The router's markers in the routing session
are only reported, because each net and its stand-in are one net in the
layout. The changed nets are then timed at SS and FF under the updated
kit. These slacks rest on the layout tool's own extraction, which reads
about 11% more wire capacitance than the sign-off command's, so they run
low and only screen the change. Revision 2's worst setup, +2.4 ps, is
+16.4 ps on the same path in sign-off (``runs/release_1_3.rst``, section
3.1), and the sign-off command's slack check decides.
``meco-equivalence`` proves the final netlist against revision 2's RTL
(``build/revision_2/rtl/LEVEL.f``, from ``make revision-2``). Hints
of a synthesis run mislead this proof, so it runs without them. The
sign-off configuration's reference (``synthesis/LEVEL.v``) is revision 2's
RTL synthesized as the base was, with the kit's own views, and then put
through the kit ECO's banned-cell replacement (``netlist.tcl``), as the
kit ECO's own reference is. It holds no banned cell, and descends from the
same synthesis and replacement as the layout. Synthesized under the
updated views at once, it had left 722 of the slice's and 59 of the top's
registers undecided in the sign-off command's equivalence check. ``signoff run signoff/LEVEL_meco.toml --only logic``
then judges ``frozen`` against the kit ECO's DEF.

7.5 Hand-off
------------

Each level writes its results to ``build/LEVEL_meco``. The table below
lists the files.

=============================== ============================================
File                            Content
=============================== ============================================
``final/LEVEL.def``, ``.odb``,  Final layout, netlist and GDS. The top's GDS
``.v``, ``.gds``                merges the slice's metal-change GDS.
``views/nle_slice.*``           Abstract, netlist, SPEF, SDC and one timing
                                view with its insertion delay per corner, as
                                for the kit ECO. The top's metal change reads
                                them.
``patch/spares_used.txt``,      Spares used with their role, and spares used
``patch/spares.txt``            and left per cluster and kind
``patch/nets.txt``,             Changed nets with their old layers, and the
``patch/masks.txt``,            layers that the branches added and the trim
``patch/trimmed.txt``           removed
``record/timing.txt``,          Setup and hold through every changed net and
``record/setup_SS.rpt``,        the worst paths through them
``record/hold_FF.rpt``
``record/LEVEL.png``            Picture with the used spares and rerouted
                                nets marked
=============================== ============================================
