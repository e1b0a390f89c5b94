.. ============================================================================
.. release.rst : contents and judgement of each release
.. ============================================================================

=====================
NLE releases
=====================

1 Release 1.1
=============

1.1 Contents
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

1.2 Build and judgement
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

1.3 Open items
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

2 Release 1.0
=============

2.1 Contents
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

2.2 Build and judgement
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

2.3 Open items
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
