.. ============================================================================
.. release.rst : contents and judgement of each release
.. ============================================================================

=====================
NLE releases
=====================

1 Release 1.4
=============

1.1 Contents
------------

Release 1.4 is commit ``70821d2``. It adds a 1.1 GHz speed grade of
revision 2 as the levels ``nle_slice_fast`` and ``nle_fast``
(specification, section 14), and keeps the six configurations of release
1.3, which rebuild to equal DEFs and netlists on the same scripts.

* ``make LEVEL=... GRADE=fast`` builds a level of the speed grade in
  ``build/LEVEL_fast`` from revision 2's patched copies, on the updated kit
  from synthesis on, with the constraint sets ``constraints/*_fast*``, the
  grade's settings in ``flow/fast`` and the slice core of release 1.3.
  The RTL is revision 2's unchanged, so ``rtl/fast`` holds no file.
* The top's tree takes a BUFx4 (LVT) delay buffer and its hold repair a
  margin of 15 ps in the speed grade, which the flat timing called for
  (``runs/speed_grade.rst``, section 7).
* ``make path-classes`` gives the worst setup path of each class of
  endpoints at a stage, and ``tests/fast.mk`` holds the grade's own
  checks: targets and cost bounds, banned cells, flat timing, hand-off,
  links, the drop at column B's offsets, floorplan, scan and four-state
  runs.
* CI adds the grade's benches, coverage and mutants of both levels, its
  slice through placement with the floorplan check and equivalence, and
  the early checks of both levels.

1.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone of ``70821d2`` with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``, from
07:26:03 UTC on 2026-12-25. All eight sign-off runs gave SIGNOFF PASS
with the release bars, their ``lock`` and ``record`` checks included:
``nle_slice``, ``nle``, ``nle_slice_eco``, ``nle_eco``,
``nle_slice_meco``, ``nle_meco``, ``nle_slice_fast`` and ``nle_fast``. The
six configurations of the 1.025 GHz grade gave release 1.3's figures, and
the speed grade those of its working build, figure for figure. The own
checks stopped when the disk filled, and were run again in the same clone
and build folder without the sign-off runs (``make -o signoff-levels
signoff-checks``, 09:32:35 to 10:21:09 UTC), where every own check of both
grades passed. The verdicts and figures are in ``runs/release_1_4.rst``,
and the README's tables give them against every target.

The pictures below were drawn by ``make release-pictures`` from the same
run's databases: the speed grade's routed slice and top, with the spare
clusters in magenta.

.. image:: images/nle_slice_fast.png
   :alt: routed slice of the 1.1 GHz speed grade

.. image:: images/nle_fast.png
   :alt: routed top of the 1.1 GHz speed grade, an L outline with three
         slices along the north edge and one in the short arm

1.3 Open items
--------------

``signoff/pending`` holds the two rows of release 1.3's grade,
``eco_repair_share`` and ``top_lms_skew``, each a listed miss after three
attempts. The speed grade adds no row. Its thin margins are the flat hold
at FF (+2.8 ps) and the top's hold (+3.7 ps), and the LMS engine's paths
pay 24.1 ps of launch-late skew at 909.1 ps because the copy of its clock
gate stays out.


2 Release 1.3
=============

2.1 Contents
------------

Release 1.3 is commit ``de0049e``. It rebuilds the base of both levels
with spare cells and a metal-programmable revision, takes the new base
through the kit-update ECO, and makes revision 2 of the function as a
metal-only ECO on the routed, kit-updated slice and top.

* Spare clusters at both levels after global placement (specification,
  section 9.6; ``flow/lib/spares.tcl``): the slice has 528 spare cells in
  28 clusters, 20 on a 25 um grid and 8 at a 6 um pitch beside the output
  registers, and every slice register lies within 21.7 um of one; the top
  has 344 in 15 clusters along the spine, the arm, the hub, the east output
  registers and at the register file. The flow writes a spare map, the
  pictures mark the clusters, and the kit ECO keeps every spare.
* The revision byte of ``ID`` comes from eight tie cells that synthesis
  and layout keep (``rtl/nle_revision.sv``; specification, section 13).
* The top places its corrected-sample output registers under their east
  pins before global placement, and its tree stage takes the placement's
  repair buffers out before the repair behind the tree
  (``runs/release_1_3_base.rst``, section 2).
* The top's ECO buffers the few nets whose extracted slew the raised
  capacitance takes above 90% of the limit (``eco/README.rst``, section 3).
* Revision 2 (every ``eq_data`` field clipped to -127 to +127, ``ID``
  0x4E4C4502) as patches in ``eco/revision_2`` that ``make revision-2``
  applies to copies, and ``make LEVEL=... meco``, the metal-only ECO of
  each level on spare cells and the revision tie cells, with routing of
  the changed nets on M1 to M4 alone (``eco/README.rst``, section 7).
  Configurations ``nle_slice_meco`` and ``nle_meco`` freeze the base
  layers, ports, pins, pin order, outline, clock tree and every layer from
  M5 up against the kit ECO's routed database.
* ``make signoff`` judges all six configurations and runs the drop at
  column B's offsets on the three tops as an own check.

2.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone of ``de0049e`` with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``, from
00:42:23 to 03:25:21 UTC on 2026-12-25 (163.0 minutes). All six sign-off
runs gave SIGNOFF PASS with the release bars, their ``lock`` and
``record`` checks included: ``nle_slice``, ``nle``, ``nle_slice_eco``,
``nle_eco``, ``nle_slice_meco`` and ``nle_meco``. Every own check passed:
floorplan and stage checks of both levels, scan shift, four-state,
power-up, assertion and bench-case runs, the targets before and after
each ECO, the flat timing of the top with the clock balance before and
after the kit ECO and after the metal ECO, the hand-off views, the link
check on all three tops, and the drop at column B's offsets on all three
tops. The verdicts and figures are in ``runs/release_1_3.rst``, and the
README's table of the 1.025 GHz grade gives them against every target.

The rows of ``runs/signoff.csv`` that the run compared were written by
whole ``--record`` runs of each configuration on a working build of the
same layout inputs (``runs/release_1_3_base.rst``, sections 5 and 7), and
the release run gave the same figures.

2.3 Metal ECO
-------------

The metal ECO of the slice used 32 spare cells of the output clusters,
left 324 spare logic cells and changed 73 nets, whose new shapes lie on M1
to M4 and V1 to V3 alone. The worst of the changed nets has +2.4 ps of
setup at SS in the flow's own timing, and the sign-off command reads
+16.4 ps for the whole slice. The top's metal ECO set the revision byte to
0x02 by moving the loads of two revision nets onto each other's tie cells,
and used no spare (225 spare logic cells left).

The picture below is the metal-ECO'd slice of the release run, drawn by
``make LEVEL=nle_slice meco`` (``eco/meco_picture.tcl``), with the used
spares and the rerouted nets in yellow.

.. image:: images/nle_slice_meco.png
   :alt: routed slice after revision 2's metal ECO, the used spares and the
         rerouted nets marked yellow near the output registers

The pictures below were drawn by ``make release-pictures`` from the same
run's databases. They show the routed slice before the kit ECO and after
it at the same scale, with the cells that the ECO added in green and those
that it put on another master in yellow.

.. image:: images/nle_slice_before_eco.png
   :alt: routed slice before the kit-update ECO

.. image:: images/nle_slice_eco.png
   :alt: routed slice after the ECO, added cells marked green and changed
         cells yellow

2.4 Open items
--------------

``signoff/pending`` holds two rows of the project's own, which the
sign-off command does not judge:

* ``eco_repair_share``: release 1.2's target for the slice ECO's repair,
  missed after three attempts and not measured again on this base.
* ``top_lms_skew``: the LMS engine's paths into the coefficient store
  still see the launch clock later than the capture clock, after the three
  attempts of ``runs/top_tree_skew.rst`` (sections 8 to 10); the best, a
  copy of the LMS clock gate on the store's branch, paid 4.7 ps but is not
  kept, because the ECO's own equivalence job cannot pair a copied clock
  gate.

Thin margins: the flat setup at SS after the metal ECO is +3.3 ps and
after the kit ECO +5.4 ps; the flat hold at FF is +2.0 ps before the ECO;
the metal ECO's worst changed net has +2.4 ps of setup at SS in the flow's
own timing. The slice ECO's power meets its raised target by 51 uW. In
every configuration the sign-off command's ``rtl`` check rests some
compare points on random cycles rather than a proof (the kernel array's
products in the slice, the LMS engine's ``delta`` in the top), as it
allows for that check; ``equiv`` proves every register.


3 Release 1.2
=============

3.1 Contents
------------

Release 1.2 is commit ``9e93036``. It reworks the kit-update ECO of
both levels for power and area, changes neither the RTL nor the bench, and
rebuilds the top with the register file's read path clocked from one
branch of its tree. The RTL is that of release 1.1, frozen at commit
``c71b9e0`` (specification, section 12), and the bench is frozen at commit
``3509175``.

* The slice ECO takes each banned gate's form from the start's slack
  (absorbed lone inverters, unit-drive twins only with 45 ps at both ends,
  ``OA332x1`` with an inverter for an ``OAI322xp33``, parity absorption
  into XOR and XNOR loads), repairs to the flow's margins with hold capped
  at the start's own, and then recovers on the routed slice: trial removal
  of the repair's buffers, the next smaller cell where the slack allows,
  and SLVT back to LVT (``eco/README.rst``, ``runs/slice_eco_cost.rst``).
* The top's tree copies the register file's read-path leaves onto the leaf
  net nearest the read data (``flow/nle/cts.tcl``), the top's ECO keeps
  the logic's form in its setup repair, recovers SLVT on the routed top,
  and no longer needs the hook ``before_eco_repair``, which is gone
  (``runs/top_tree_skew.rst``).
* The top's hold repairs, in its flow and its ECO, pad only the ends that
  miss their margin, which takes 293 hold buffers of the global-route
  repair out of the top, so that it adds 152 where it added 445
  (``runs/top_tree_skew.rst``, sections 6 and 7).
* The link check pairs pins by name as well as by position, and shows the
  miss of release 1.0's south overlap outputs
  (``runs/links_release_1_0.rst``); ``make release-pictures`` draws the
  README's pictures from the build folder; ``make column-b-drop-eco`` runs
  the drop at column B's offsets on the ECO'd top; ``make eco-cost`` and
  ``make hold-groups`` give the figures of the ECO's cost and of the top's
  hold buffers.

3.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone of ``9e93036`` with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``, from
14:50:49 to 16:06:36 UTC (75.8 minutes). All four sign-off runs gave
SIGNOFF PASS with the release bars, their ``record`` checks included, and
every own check passed: floorplan and stage checks, scan shift, four-state,
power-up, assertion and bench-case runs, the flat timing of the top before
and after the ECO with the clock balance, the hand-off views and the link
check. The verdicts and figures are in ``runs/release_1_2.rst``, and
section 3.3 gives them against the targets.

The rows of ``runs/signoff.csv`` that the release run compared are
release 1.1's for the slice and the top, and for the ECOs those of whole
runs with ``--record`` on a working build of commit ``7a3d174`` (commits
``7a3d174`` and ``fb7f0a1``). The slice's and the slice ECO's figures
equal theirs; the top's and its ECO's lie within the 2% that the check
allows (the top ECO's
cell area 3,108.0 against 3,169.4 um2, 1.9% under). An earlier release
run of ``de1099c``, before that change, passed as well, and a first one of
``e16bfae`` stopped at the slice ECO's ``record`` check
(``runs/release_1_2.rst``).

3.3 Figures
-----------

The table below gives the cells, area, power and SLVT share of each level
of the release run before and after the ECO, with release 1.1's ECO and the
floor that the ECO's replacement alone sets (``runs/slice_eco_cost.rst``,
``runs/top_tree_skew.rst``). Power is the sign-off command's at TT, and the
top's figure holds the slices and memories.

============== ======== =========== ========= ======= ================= ==============================
Level          Cells    Cell area   Power     SLVT    Release 1.1       Floor: replacement alone
============== ======== =========== ========= ======= ================= ==============================
slice          27,983   3,570 um2   16.6 mW   3.4%    same              n/a
slice, ECO     32,156   4,139 um2   18.5 mW   2.3%    34,807, 19.4 mW   31,082 cells, 4,095 um2, 2.5%
top            20,443   2,868 um2   96.7 mW   0.1%    20,657, 96.7 mW   n/a
top, ECO       21,383   3,108 um2   104.7 mW  0.8%    22,289, 108.6 mW  n/a
============== ======== =========== ========= ======= ================= ==============================

Against release 1.1's ECO, the slice ECO has 7.6% fewer cells, 6.4% less
cell area and 4.8% less power, and its SLVT share fell from 13.0% to 2.3%.
The top ECO has 4.1% fewer cells and 3.6% less power, and its SLVT share
fell from 6.7% to 0.8%. The top ECO's replacement alone was measured only
on the build of release 1.2's first top (21,657 cells, 0.1% SLVT), not for
area or power. Synthesis of release 1.1's RTL, which this release keeps,
gave 26,321 cells for a slice and 14,184 for the top's own, within the
requirements' estimates of 26,000 and 15,000.

The table below gives the targets of the specification and of the release
against the figures of the release run, unless a row names another run.

======================================= ================ ================== ===========================
Target                                  Limit            Measured           Check
======================================= ================ ================== ===========================
Throughput (positions per cycle)        at least 4       4.0                sign-off bench
Latency, soft symbol to output          at most 14       13                 sign-off bench
Slice setup slack, SS                   at least 0       +44.6 ps           ``nle_slice``
Slice hold slack, FF                    at least 0       +12.1 ps           ``nle_slice``
Slice static IR drop, each rail         0.5%             0.42%              ``nle_slice``
Top setup slack, SS                     at least 0       +34.0 ps           ``nle``
Top hold slack, FF                      at least 0       +6.0 ps            ``nle``
Top static IR drop, each rail           1.5%             1.11%              ``nle``
Overlap output time after the clock, SS at most 230 ps   151.8 ps           ``nle`` (output setup)
Overlap output time after the clock, FF at least 25 ps   57.4 ps            ``nle`` (output hold)
Overlap output time after the ECO       230, 25 ps       151.4, 58.8 ps     ``nle_eco``
Links in a column, setup and hold       at least 0       +351.2, +52.8 ps   ``check-links``
Links at the fold, setup and hold       at least 0       +280.6, +78.8 ps   ``check-links``
Links after the ECO, worst              at least 0       +233.2, +51.9 ps   ``check-links``
Flat setup and hold, SS                 at least 0       +23.9, +15.6 ps    ``check-flat-timing``
Flat hold, TT and FF                    at least 0       +11.2, +3.5 ps     ``check-flat-timing``
Clock balance, slices against top       within 10 ps     -2.4 to +3.2 ps    ``check-flat-timing``
Slice cells, final                      28,000 planned   27,983             ``check-targets``
Top cells of its own, final             20,600 planned   20,443             ``check-targets``
Cells in all, final                     132,600 planned  132,375            ``check-targets``
Slice starting utilization              46%              45.98%             ``check-targets``
SLVT share of cells, slice and top      at most 25%      3.4%, 0.1%         ``check-targets``
Slice and top outline (die area)        7,905, 84,760    7,902, 84,756 um2  sign-off goals
Channels between slices                 at most 12 um    9.99 um            ``check-floorplan``
Notch share of the bounding box         about 25%        24.7%              ``check-floorplan``
Top IR drop at column B's bump offsets  1.5%             1.19%, ECO 1.19%   ``column-b-drop`` (2)
Banned cells after the ECO              0                0, 0               ``eco-banned``
Slice setup and hold after the ECO      at least 0       +13.2, +13.1 ps    ``nle_slice_eco``
Top setup and hold after the ECO        at least 0       +28.3, +8.6 ps     ``nle_eco``
Flat setup SS, hold FF, after the ECO   at least 0       +5.8, +4.0 ps      ``check-flat-timing-eco``
Clock balance after the ECO             within 10 ps     -1.9 to +3.7 ps    ``check-flat-timing-eco``
Slice ECO: cells                        32,827 (1)       32,156             ``nle_slice_eco``
Slice ECO: cell area                    4,150 um2        4,138.7 um2        ``nle_slice_eco``
Slice ECO: power                        18.5 mW          18.499 mW          ``nle_slice_eco``
Slice ECO: SLVT share                   at most 5%       2.3%               ECO report
Slice ECO: repair's share of cells      979              1,074 (missed)     ``runs/slice_eco_cost.rst``
Top ECO: own cells                      21,700           21,383             ``nle_eco``
Top ECO: SLVT share                     at most 2%       0.8%               ECO report
======================================= ================ ================== ===========================

(1) 31,500 in the release's targets. Release 1.1's replacement alone
already had 31,871 cells, so the target is that figure plus 3%
(``runs/slice_eco_cost.rst``).

(2) Run on a working build of the same layout inputs, not in the release
run (``runs/top_column_b_drop.rst``, section 9).

The overlap output times count from the sign-off's reference register at
the mean clock arrival, with OCV, and equal the budget less the slack of
``output_setup`` and the hold requirement plus the slack of
``output_hold``. The drop at column B's offsets gives the worst offset of
each top (``runs/top_column_b_drop.rst``, section 9).

3.4 Open items
--------------

``signoff/pending`` holds two rows of the project's own, which the
sign-off command does not judge:

* ``eco_repair_share``: the slice ECO's repair adds 1,074 cells against a
  third of release 1.1's repair (979), after the three attempts of
  ``runs/slice_eco_cost.rst``; the best figure, 929 at commit
  ``3035623``, left the top 8 cells over its own target.
* ``top_lms_skew``: the LMS engine's paths into the coefficient store
  still see the launch clock later than the capture clock (24.0 ps paid on
  release 1.1's top, ``runs/top_tree_skew.rst``). The targets that it set
  for the top's ECO are met without fixing it. The register file's read
  path from ``coef_index`` now takes its clock from the same branch as its
  capture, which comes 5.5 ps after the launch.

Thin margins: the flat hold at FF is +3.5 ps before the ECO and +4.0 ps
after it, and the flat setup at SS after the ECO is +5.8 ps, 9.6 ps under
the reading with the slice models. The slice ECO's flow ends at +5.9 ps of
setup after the buffer trials (sign-off +13.2 ps), which the slices'
minimum period check at the top's ECO repeats (+5.8 ps). The drop at
column B's offsets was not part of the release run, and was run on a
working build of the same layout inputs (``runs/top_column_b_drop.rst``,
section 9). The open items of release 1.1 below still apply. Its top ECO's
SLVT share of 6.7% is 0.8% in this release.

4 Release 1.1
=============

4.1 Contents
------------

Release 1.1 is commit ``82335cd``. It changes the top for the overlap
links between neighbor blocks (review S5): each overlap output has a
register of its own beside its pins, the south overlap pins face the north
ones of the block below at the same x and layer, and the outputs are held
to 230 ps from the mean clock arrival, derived in the specification
(section 9.5) from the neighbor's input budget, the longest link and the
skew between blocks. The slice is unchanged. The RTL is frozen at commit
``c71b9e0``. The top's ECO repairs the paths still late without SLVT with
SLVT allowed (``runs/top_eco_slvt.rst``). The top's repairs and its ECO
hold the overlap outputs to budgets 45 ps tighter on setup and 16 ps
tighter on hold than the constraints, so that they also pass with the
slices flat, and the finish stage of the top and of its ECO swaps the
cells of routed paths still under 10 ps to a faster threshold voltage
(``runs/top_flat_overlap_hold.rst``). The release adds the link check
(``make check-links``), the power-up run, the banned-cell derivation, the
``ERRSCALE`` change run and the drop check at column B's bump offsets.

The picture below shows the routed top's own wiring along the spine and
the arm, without the supply nets, drawn from the build of the top with the
overlap output registers.

.. image:: images/nle_top_wires.png
   :alt: routed wires of the top in the spine between the slice row and S0,
         in the arm down to the snapshot memories, and the M7 overlap wires
         across S0

4.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release``, which also builds the
hand-off views and runs the link check. All four sign-off runs gave
SIGNOFF PASS, and every own check passed, the flat timing of the top
before and after the ECO included, in 113.4 minutes. The link check timed
every link between two blocks from the hand-off views in both directions,
before and after the ECO, and passed them all. The verdicts and figures are
in ``runs/release_1_1.rst``.

A first release run of 1.1, of commit ``1e2c369``, gave SIGNOFF PASS at
all four configurations but failed the flat timing check of the top (hold
of the overlap outputs at FF before the ECO, setup of the south ones at SS
after it); its record is ``runs/release_1_1_1e2c369.rst``. Release 1.1 is
the later commit.

4.3 Open items
--------------

The sign-off pending list is empty.

* The overlap outputs pass the flat timing check with 15.2 ps of setup at
  SS and 8.1 ps of hold at FF. Which register is nearest the mean clock
  arrival, from which their budgets count, changes between builds, and
  moved them by 10 to 28 ps in the attempts
  (``runs/top_flat_overlap_hold.rst``).
* The drop at column B's bump offsets was judged on the top before the
  ECO only (``runs/top_column_b_drop.rst``).
* The items of release 1.0 below still apply, except the first, which
  this release closes.

5 Release 1.0
=============

5.1 Contents
------------

Release 1.0 is commit ``e542bb1`` of this repository. It holds the
RTL of both levels with its testbench and reference model, the constraints
of each mode, the flow library and the layout scripts of the slice and the
top, the pin scripts, the kit-update ECO scripts, the sign-off
configurations with the locked limits, and the specification, interface,
review, integration and verification documents. The routed databases, GDS,
LEF, Liberty, netlists, SPEF, mode constraints and pin tables of every level
before and after the ECO are not kept in the repository. ``make handoff``
builds them into ``build/handoff`` from the release's files alone.

5.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release``, followed by
``make handoff``. The run synthesized and laid out the slice and the top to
GDS, took both through the kit-update ECO, ran the sign-off command once on
each of ``nle_slice``, ``nle``, ``nle_slice_eco`` and ``nle_eco`` with the
release bars, and ran the own checks of both levels (floorplan, scan shift,
four-state, bound assertions, targets, banned cells, and flat timing with
the clock balance before and after the ECO). All four runs gave SIGNOFF
PASS and every own check passed, in 62.5 minutes. The verdicts and figures
are in ``runs/release_1_0.rst``.

5.3 Open items
--------------

The sign-off pending list is empty. The items below are not failures of a
check, and each is written down where it is measured.

* The overlap outputs keep the specification's 350 ps budget. A link
  between two blocks closes only if the chip times it across both blocks,
  because the plan's 250 ps budget made the top's ECO miss setup
  (``runs/top_overlap_budget.rst``). Timed later from the release's
  hand-off views, the south column link misses setup by 195.0 ps
  (``runs/links_release_1_0.rst``).
* Every figure that touches a memory rests on the kit's typical-only
  memory views with a 10% derate, and power and IR drop are estimates.
* The sign-off DRC reads a fifth of each die's 10 um windows.
* The router's 134 markers at the pins on the notch's inner edges break no
  rule of the kit (``runs/top_notch_pins.rst``).
* Three mutants of the sign-off command's draw survive. Bound assertions
  check the arguments that they change nothing at the ports, and they run
  in the simulator only, because the sign-off bench must not reach inside
  the design.
