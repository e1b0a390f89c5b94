.. ============================================================================
.. top_flat_overlap_hold.rst : flat timing miss on the overlap outputs
.. ============================================================================

=====================================================
Run record: flat timing of the overlap outputs (1.1)
=====================================================

1 The miss
==========

``make signoff SIGNOFF_FLAGS=--record`` on commit ``c1dca4e`` passed the
sign-off command at all four configurations (``runs/top_eco_slvt.rst``),
but the own flat timing check of the top (``make check-flat-timing``)
failed at TT and FF on the hold of the overlap outputs. The table below
gives its figures for functional mode with the slices flat, next to the
figures with the slices as their timing views.

====== ======= =============== =============== ======
Corner Check   Slices flat     Slice views     Result
====== ======= =============== =============== ======
SS     setup   +27.1 ps        +44.4 ps        PASS
SS     hold    +4.7 ps         +27.7 ps        PASS
TT     hold    -3.1 ps         n/a             FAIL
FF     hold    -7.7 ps         +6.5 ps         FAIL
====== ======= =============== =============== ======

At FF the misses are the hold checks of 21 overlap output ports, north
and south (TNS -237.4 ps), and at TT the one of ``ovl_n_out_data[47]``.
Shift mode passes at every corner. The sign-off command times the top
with the slice's Liberty views and passed the same ports at +20.8 ps
(``output_hold/func/FF``).

2 Cause
=======

The port budgets count from the register nearest the mean clock arrival
(the constraints' ``-reference_pin``). With the slice views that register
is one of the top's, whose clock path shares most of the top's tree with
the overlap output registers. With the slices flat the mean includes the
11,684 slice registers, and the register nearest it lies in a slice
(``u_slice1/g_column[1].u_column.g_shared[0].g_complex.product[3][7]``),
whose clock path shares only the ``clk`` port with the overlap registers,
so that the check gets no reconvergence credit. The worst path at FF reads
as below (``build/flat/func/FF/flat.hold.rpt``).

.. code-block:: text

   166.9 ^ u_window.ovl_n_out_data[47]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   212.0 ^ ovl_n_out_data[47] (out)
   194.7 ^ u_slice1/g_column[1].u_column.g_shared[0].g_complex.product[3][7]$_DFF_P_/CLK
     0.0   clock reconvergence pessimism
   219.7   data required time
    -7.7   slack (VIOLATED)

With the slice views the same port's required time is 203.2 ps, so the
flat check is 16.5 ps tighter at FF. At SS the flat check is about 40 ps
tighter on the overlap outputs' setup. The north overlap registers are
clocked early (166.9 ps at FF against a mean of 179.7 ps at the top's
registers), and the south ones late at SS (331.7 ps), where their outputs
drive the M7 wire over S0 (14 fF).

3 Attempts
==========

Each attempt repaired the overlap outputs' hold in the top's flow
against a budget tighter than the constraints', in the clock tree and
global route stages and in the ECO, and restored the budget after the
repair. Each was built with ``make LEVEL=nle gds``, ``make LEVEL=nle eco``
and ``make LEVEL=nle check-flat-timing`` in the working checkout.

============================== ============ ============ ============ ============
Figure                         As released  Attempt 1    Attempt 2    Attempt 3
============================== ============ ============ ============ ============
extra hold budget, overlap     none         20 ps        10 ps        4 ps
cells of the hold repair       all          all          plain        plain
flow's final setup, SS         +44.4 ps     +8.7 ps      +34.9 ps     +40.2 ps
flat setup, SS                 +27.1 ps     -32.6 ps     -7.1 ps      -1.0 ps
flat hold, TT                  -3.1 ps      +17.4 ps     +17.6 ps     +18.2 ps
flat hold, FF                  -7.7 ps      +7.3 ps      +7.1 ps      +6.9 ps
ECO route setup, SS (flow)     +4.5 ps      +0.5 ps      -13.3 ps     +2.4 ps
============================== ============ ============ ============ ============

Attempts 2 and 3 replaced each hold repair of ``flow/nle/cts.tcl``,
``flow/nle/global_route.tcl`` and ``eco/nle_eco.tcl`` by the procedure
below, with ``overlap_hold_extra`` at 10 and 4 ps.

.. code-block:: tcl

   proc repair_hold {} {
       global hold_margin overlap_hold_extra sdc_overlap_out_min
       repair_timing -hold -hold_margin $hold_margin
       set overlap_ports [get_ports {ovl_n_out_* ovl_s_out_*}]
       set delay_cells [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
       set_output_delay {*}[at_mean_arrival clk] -min [expr {$sdc_overlap_out_min - $overlap_hold_extra}] $overlap_ports
       set_dont_use $delay_cells
       repair_timing -hold -hold_margin $hold_margin
       unset_dont_use $delay_cells
       set_output_delay {*}[at_mean_arrival clk] -min $sdc_overlap_out_min $overlap_ports
   }

Attempt 1 let the repair use the kit's hold buffers (HB cells), whose
delay at SS is three to four times that at FF, and the south outputs
then missed setup flat by 32.6 ps. Attempt 2 repaired the overlap outputs
in a second pass with plain buffers only. Flat hold then passed at every
corner, but the south outputs still missed setup flat by 7.1 ps, and
after the ECO the flow's own view missed by 13.3 ps on
``ovl_s_out_data[24]``, whose path ends in a BUFx2 hold buffer driving the
M7 wire at a slew of 117 ps. Attempt 3 took the second pass of attempt 2
with a budget 4 ps tighter, sized so that the flat hold at FF keeps a few
picoseconds. Flat hold then passed with +6.9 ps at FF, and flat setup
missed by 1.0 ps on ``ovl_s_out_data[24]`` and ``[19]`` (TNS -1.2 ps).
Attempt 3 was run while the release run of commit ``1e2c369`` was under
way, after that commit had been fixed, so it is not in the release. The
flat check of its ECO'd top was not run. None of the attempts was kept,
and the release is built from the flow without them.

4 What stayed open in the release run of 1e2c369
================================================

The release run of commit ``1e2c369`` gave the same figures before the ECO,
and after the ECO the flat check passed hold (+7.2 ps at FF) but missed
setup at SS on the south overlap outputs (-13.8 ps on
``ovl_s_out_data[21]``, TNS -169.8 ps), where the sign-off command gave
+38.4 ps. The flat check of the top fails in release 1.1, and is a
listed miss. With the slices flat, the window between the south overlap
outputs' hold at FF and their setup at SS looked about 6 ps wide for the
buffers that the repair adds (attempt 3 is 1.0 ps short of it); section 5
shows that the window is wider, port by port, and what closed it. Not
tried then: a clock tap of their own for the south overlap
registers, nearer the mean arrival at SS, and a strong final driver on
the south link wires with the hold delay ahead of it. The chip-level link
check (``make check-links``), which times each link from the hand-off
views with the skew allowed between blocks, passes in both directions.

5 Attempts on commit 60bb78d
============================

5.1 The window port by port
---------------------------

The top was built again from commit ``60bb78d`` (the flow of release 1.1)
in a new build folder, and ``make LEVEL=nle check-flat-timing`` gave the
figures of section 1 again to the tenth of a picosecond. A diagnostic
session of sta, run from ``/tmp`` and not kept, loaded the same netlists,
parasitics and constraints as the check and listed each overlap output's
worst setup slack at SS and hold slack at FF, flat and with the slice
views. Its findings:

* Flat minus model is the same on every overlap output: 16.5 ps on hold at
  FF and 23.4 ps on setup at SS. The offset is the reference register's,
  not the ports'.
* The 63 overlap outputs that miss hold flat at FF (47 north, 16 south)
  have 58 to 92 ps of setup slack flat at SS. The window is therefore
  wide port by port; attempts 1 to 3 closed it from one side only.
* In those attempts the tightened hold budget let the hold repair take
  an overlap output's setup slack down to zero under the constraints'
  setup budget, that is 23 ps under zero flat. The setup side of the
  overlap budget has to be tightened as well while hold is repaired.
* Which register is nearest the mean arrival changes between builds. In
  attempt 7 below the reference was a register of the top before the ECO
  (28.2 ps of reconvergence credit) and a slice register after it (none),
  so a margin measured on one build does not carry over.

5.2 Attempts
------------

Each attempt was built with ``make LEVEL=nle gds``, ``make LEVEL=nle eco``,
``make LEVEL=nle check-flat-timing`` and ``check-flat-timing-eco`` in a
worktree of its own with its own build folder. "Setup" and "hold" are the
flat check's worst SS setup and FF hold in functional mode; "ECO model" is
the same check's figure with the slice views after the ECO, which equals
the ECO's own final report.

===== ============================================= ============ ============ ============ ============ ==========
No.   Repair                                        Setup before Hold before  Setup after  Hold after   ECO model
===== ============================================= ============ ============ ============ ============ ==========
4     overlap budgets 20/16 ps tighter in every     -4.0         +7.7         -8.6         +9.2         +8.9
      repair (setup/hold)
5     35/16 ps in every repair                      +4.3         +6.7         -3.9         +7.5         -3.9
6     as 5, hold of the overlap outputs in a        -3.1         +5.8         not run      not run      not run
      second pass with plain buffers
7     45/16 ps in every repair                      +28.6        +8.2         -12.7        +7.5         -12.7
7a    top of 7, ECO with 20/16 ps                   n/a          n/a          not run      not run      -16.7
7b    top of 7, ECO of release 1.1                  n/a          n/a          not run      not run      -11.7
8     35/16 ps in passes of their own, after the    +5.0         +8.2         -3.3         +6.9         -3.3
      repair to the constraints
9     as 8 with 45/16 ps                            +12.1        +7.3         -13.1        +7.5         -13.1
10    as 8, second hold pass with plain buffers     -1.3         +7.6         -1.4         +9.9         +8.3
11    as 8, ECO repairs at a price of 30            +5.0         +8.2         +2.6         +8.8         +2.6
12    as 9, ECO repairs at a price of 30            +12.1        +7.3         -10.9        +7.9         -10.9
13    as 11, threshold swaps on the routed wires    +5.0         +8.2         +5.0         +8.8         +17.8
      in the finish stage
14    as 13 with 45/16 ps (kept)                    +16.4        +7.3         +15.2        +7.9         +21.5
===== ============================================= ============ ============ ============ ============ ==========

What each one showed:

* Attempt 4: the hold repair kept setup at or above zero against the
  tightened setup budget only, so flat setup ended at the allowance less
  the offset (20 - 23.4 ps).
* Attempts 5, 7 and 9: with larger setup allowances the overlap outputs
  passed before the ECO, but the ECO ended under zero on paths that have
  nothing to do with the overlap outputs: from
  ``u_config.u_regfile.coef_index[0]`` to ``access_read_data`` (launch
  clock 343.9 ps, capture 281.2 ps at SS, -12.7 ps in attempt 7) and from
  ``u_lms.error[1]`` to ``u_lms.delta[1][16]``. With the overlap outputs
  the worst ends of the whole repair, its price of area against period
  stopped it before it reached those paths. In attempt 7 the ECO also
  added a second kit hold buffer (HB1xp67, 35 ps at SS) to
  ``ovl_s_out_data[12]``, which then missed setup flat by 10.0 ps.
* Attempts 6 and 10: hold buffers of the plain kind in a pass of their
  own cost more setup than the kit's hold buffers here, and left the
  south overlap outputs 1 to 3 ps short flat.
* Attempt 8 repairs the design to the constraints' budgets first, then
  tightens the overlap budgets for a setup pass and the hold repair of
  their own. Both flat checks then passed on the overlap outputs; the
  ECO's repair stopped at +1.6 ps on global routes for its price, and
  routing took it to -3.3 ps.
* Attempt 11 lets the ECO's repairs pay up to 30% of area for 1% of
  period (the tools' hook ``before_eco_repair``): +3.6 ps on global
  routes, +2.6 ps routed, and both flat checks passed.
* Attempt 13 adds, in the finish stage of the top and of its ECO, a swap
  of every data cell on each path still under 10 ps at SS to the next
  faster threshold voltage, with the overlap outputs under the tightened
  budgets, as long as FF hold stays at 5 ps or its start; SLVT only in
  the ECO. A cell keeps its footprint and pins in each flavour, so no wire
  moves. Before the ECO no path was under 10 ps and nothing was swapped;
  after it 26 cells were swapped, and the ECO's own figure went from
  +2.6 ps to +17.8 ps.
* Attempt 14 is attempt 13 with the setup allowance at 45 ps, as in
  attempts 7 and 9, whose ECOs had missed on the register file and LMS
  paths. With the ECO's higher price and the swaps, the finish stage
  swapped 26 cells before the ECO (overlap output paths under the
  tightened budget) and 22 after it, and both flat checks passed with
  15 ps or more of setup.

5.3 The repair kept
-------------------

Attempt 14 is commit ``115d7f7`` (flow ``2482825`` with the allowance of
``115d7f7``, and the hook of ``c6d260a``). Its flat check before the ECO,
from ``make LEVEL=nle check-flat-timing`` on that build:

.. code-block:: text

   PASS  func SS setup      flat WNS 16.4 ps, -13.1 ps against the slice models
   PASS  func FF hold       flat WNS 7.3 ps, +0.9 ps against the slice models
   flat timing: 12 passed, 0 failed

and after it, from ``make LEVEL=nle check-flat-timing-eco``:

.. code-block:: text

   PASS  func SS setup      flat WNS 15.2 ps, -6.3 ps against the slice models
   PASS  func FF hold       flat WNS 7.9 ps, +1.3 ps against the slice models
   flat timing: 12 passed, 0 failed

The worst flat setup path before and after the ECO is a south overlap
output (``ovl_s_out_data[27]``), and the worst flat hold path at FF ends
inside the top (``u_window.u_south.input_data[0]``); the overlap outputs'
worst flat hold is +8.1 ps (``ovl_s_out_data[7]``) before and after the
ECO, near the 9.5 ps that the hold margin and allowance leave after the
16.5 ps offset. A different reference register can move either side by
the 10 to 28 ps seen between the builds above. The whole sign-off runs and the release
run of these files are in ``runs/release_1_1.rst``.
