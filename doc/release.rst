.. ============================================================================
.. release.rst : contents and judgement of each release
.. ============================================================================

=====================
NLE releases
=====================

1 Release 1.3
=============

1.1 Contents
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

1.2 Build and judgement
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
README's tables give them.

The rows of ``runs/signoff.csv`` that the run compared were written by
whole ``--record`` runs of each configuration on a working build of the
same layout inputs (``runs/release_1_3_base.rst``, sections 5 and 7), and
the release run gave the same figures.

1.3 Open items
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


2 Release 1.2
=============

2.1 Contents
------------

Release 1.2 is commit ``9e93036``. It reworks the kit-update ECO of
both levels for power and area, changes neither the RTL nor the bench, and
rebuilds the top with the register file's read path clocked from one
branch of its tree.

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
  repair out of the top (``runs/top_tree_skew.rst``, sections 6 and 7).
* The link check pairs pins by name as well as by position, and shows the
  miss of release 1.0's south overlap outputs
  (``runs/links_release_1_0.rst``); ``make release-pictures`` draws the
  README's pictures from the build folder; ``make column-b-drop-eco`` runs
  the drop at column B's offsets on the ECO'd top; ``make eco-cost`` and
  ``make hold-groups`` give the figures of the ECO's cost and of the top's
  hold buffers.

2.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone of ``9e93036`` with
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``, from
14:50:49 to 16:06:36 UTC (75.8 minutes). All four sign-off runs gave
SIGNOFF PASS with the release bars, their ``record`` checks included, and
every own check passed: floorplan and stage checks, scan shift, four-state,
power-up, assertion and bench-case runs, the flat timing of the top before
and after the ECO with the clock balance, the hand-off views and the link
check. The verdicts and figures are in ``runs/release_1_2.rst``, and the
README's tables give them.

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

2.3 Open items
--------------

``signoff/pending`` holds two rows of the project's own, which the
sign-off command does not judge:

* ``eco_repair_share``: the slice ECO's repair adds 1,074 cells against a
  third of release 1.1's repair (979), after the three attempts of
  ``runs/slice_eco_cost.rst``; the best figure, 929 at commit
  ``3035623``, left the top 8 cells over its own target.
* ``top_lms_skew``: the LMS engine's paths into the coefficient store
  still see the launch clock later than the capture clock. The targets
  that it set for the top's ECO are met without fixing it.

Thin margins: the flat hold at FF is +3.5 ps before the ECO and +4.0 ps
after it, and the slice ECO's flow ends at +5.9 ps of setup after the
buffer trials (sign-off +13.2 ps), which the slices' minimum period check
at the top's ECO repeats (+5.8 ps). The open items of
release 1.1 below still apply. Its top ECO's SLVT share of 6.7% is 0.8%
in this release.

3 Release 1.1
=============

3.1 Contents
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

3.2 Build and judgement
-----------------------

The release was judged by one run from a fresh clone with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release``, which also builds the
hand-off views and runs the link check. All four sign-off runs gave
SIGNOFF PASS, and every own check passed, the flat timing of the top
before and after the ECO included, in 113.4 minutes. The verdicts and
figures are in ``runs/release_1_1.rst``, and the README's table gives
them.

A first release run of 1.1, of commit ``1e2c369``, gave SIGNOFF PASS at
all four configurations but failed the flat timing check of the top (hold
of the overlap outputs at FF before the ECO, setup of the south ones at SS
after it); its record is ``runs/release_1_1_1e2c369.rst``. Release 1.1 is
the later commit.

3.3 Open items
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

4 Release 1.0
=============

4.1 Contents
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

4.2 Build and judgement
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
are in ``runs/release_1_0.rst``, and the README's table gives them.

4.3 Open items
--------------

The sign-off pending list is empty. The items below are not failures of a
check, and each is written down where it is measured.

* The overlap outputs keep the specification's 350 ps budget. A link
  between two blocks closes only if the chip times it across both blocks,
  because the plan's 250 ps budget made the top's ECO miss setup
  (``runs/top_overlap_budget.rst``).
* Every figure that touches a memory rests on the kit's typical-only
  memory views with a 10% derate, and power and IR drop are estimates.
* The sign-off DRC reads a fifth of each die's 10 um windows.
* The router's 134 markers at the pins on the notch's inner edges break no
  rule of the kit (``runs/top_notch_pins.rst``).
* Three mutants of the sign-off command's draw survive. Bound assertions
  check the arguments that they change nothing at the ports, and they run
  in the simulator only, because the sign-off bench must not reach inside
  the design.
