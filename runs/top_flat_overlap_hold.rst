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

4 What stays open
=================

The release run of commit ``1e2c369`` gave the same figures before the ECO,
and after the ECO the flat check passed hold (+7.2 ps at FF) but missed
setup at SS on the south overlap outputs (-13.8 ps on
``ovl_s_out_data[21]``, TNS -169.8 ps), where the sign-off command gave
+38.4 ps. The flat check of the top fails in release 1.1, and is a
listed miss. With the slices flat, the window between the south overlap
outputs' hold at FF and their setup at SS is about 6 ps wide for the
buffers that the repair adds (attempt 3 is 1.0 ps short of it). Not
tried: a clock tap of their own for the south overlap
registers, nearer the mean arrival at SS, and a strong final driver on
the south link wires with the hold delay ahead of it. The chip-level link
check (``make check-links``), which times each link from the hand-off
views with the skew allowed between blocks, passes in both directions.
