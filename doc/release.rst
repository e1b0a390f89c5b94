.. ============================================================================
.. release.rst : contents and judgement of release 1.0
.. ============================================================================

=====================
NLE release 1.0
=====================

1 Contents
==========

Release 1.0 is commit ``e542bb1`` of this repository. It holds the
RTL of both levels with its testbench and reference model, the constraints
of each mode, the flow library and the layout scripts of the slice and the
top, the pin scripts, the kit-update ECO scripts, the sign-off
configurations with the locked limits, and the specification, interface,
review, integration and verification documents. The routed databases, GDS,
LEF, Liberty, netlists, SPEF, mode constraints and pin tables of every level
before and after the ECO are not kept in the repository. ``make handoff``
builds them into ``build/handoff`` from the release's files alone.

2 Build and judgement
=====================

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

3 Open items
============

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
