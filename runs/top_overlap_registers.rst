.. ============================================================================
.. top_overlap_registers.rst : overlap output registers and facing pins
.. ============================================================================

=========================================
Run record: top overlap output registers
=========================================

In release 1.0 the overlap outputs came from the soft-symbol input register
at the inner corner and reached the south pins through slew buffers across
the arm, up to 436 ps after the mean clock arrival at SS. The north and
south pins also stood 100 um apart in x, so no two blocks could be linked
pin to pin. The change gives each overlap output a stage-1 register of its
own, moves the overlap pins to M7 within 41 um of the west edge with each
north pin at the x of its south partner, and holds the outputs to 230 ps
and no earlier than 25 ps (specification, section 9.5).

The first placement left the new registers between the soft-symbol pins and
the overlap pins, and the inverter behind each register's scan output where
the register had first been placed. The south outputs then took 349 ps
through six cells:

.. code-block:: text

   Endpoint: ovl_s_out_data[14] (output port clocked by clk)
      61.4 v u_window.ovl_s_out_data[14]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     190.9 ^ _16222_/Y (CKINVDCx20_ASAP7_75t_L)
     255.8 ^ max_length39976/Y (HB1xp67_ASAP7_75t_L)
     348.8 ^ ovl_s_out_data[14] (out)
     -78.8   slack (VIOLATED)

The placement script now fixes each register and its inverter under its
pin before the rest is placed and legalizes them with it. The route then
left three markers of the router at two south pins (a corner spacing and an
end-of-line spacing on M6, a cut spacing on V6, at y = 0.1 um). Both pins
stood within 0.03 um of a border of the global router's 0.57 um cells, and
the router reached them from the next cell through a step on M6 in the
strip below S0. The pin tracks now keep 0.08 um from every cell border, and
M1 to M6 are blocked in the strip. The next route had only the 134 notch
markers of ``runs/top_notch_pins.rst``.

A run of the sign-off command on that top (``--only sdc,slack,clocks,
electrical``) passed slack (+53.8 ps setup at SS, +6.1 ps hold at FF),
clocks and constraints, and failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 81 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_req_valid

The script that moves the buffers of pins beyond a slice had been widened
to the south edge and took the configuration pins above the hub for pins
above S0, whose x span they share, so it sent their buffers below S0. It
now moves only the buffers of pins beyond a slice that stands against that
edge.

The table below gives the flow's own figures at each stage of the builds.
The first column is release 1.0's top, the second the build with the
registers at their pins and the wrong buffer move, the third the build with
the move mended.

================= ============== ================== ==================
Stage             Release 1.0    First build        Mended build
================= ============== ================== ==================
placement, setup  -0.8 ps        -148.8 ps          n/a
global route      n/a            -27.0 ps           n/a
final, setup      +58.3 ps       +35.2 ps           +44.4 ps
final, hold       +10.0 ps       +8.7 ps            +6.2 ps
cells of the top  20,629         21,597             20,601
ECO final, setup  +43.5 ps       +7.7 ps            -28.0 ps
ECO final, hold   +10.9 ps       +9.9 ps            +6.4 ps
================= ============== ================== ==================

The placement figure is ideal-clock timing before the repair of the later
stages. Before the ECO the worst path of the first build is the south
overlap output through a hold buffer on the M7 wire over S0, at about
195 ps after the mean arrival against the budget of 230 ps. After the ECO
of the mended build 20 endpoints miss setup at SS, on paths from the LMS
engine's group registers into the coefficient store. The worst passes two
cells that replacement rule 3 added (``*_eco2``) and eight cells that the
ECO's timing repair rebuilt from cones of logic (``remap*``). This record
first called nine ``remap*`` cells rule 3's; their names show that the
``remap*`` cells are the repair's. ``runs/top_eco_slvt.rst`` gives the path and the fix:

.. code-block:: text

   Startpoint: u_lms.stage_group[7][0]$_SDFF_PP0_
   Endpoint: u_coef_store.coefficient[1][8]$_SDFFE_PP0P_
     1261.1   data arrival time
     1233.1   data required time
      -28.0   slack (VIOLATED)

That miss is open. The release 1.0 trials of ``runs/top_overlap_budget.rst``
met the same mechanism on the LMS paths. The overlap outputs are not on
these paths.

The link check on the hand-off views of the mended build found all 98 pin
pairs facing and passed every link. The table below gives its worst
slacks.

======== ============= ========== =========
View     Link          Setup (ps) Hold (ps)
======== ============= ========== =========
nle      column north  +414.8     +41.3
nle      column south  +375.9     +73.0
nle      fold north    +389.3     +64.8
nle      fold south    +306.1     +115.9
nle_eco  column north  +329.8     +56.3
nle_eco  column south  +269.4     +91.1
nle_eco  fold north    +304.0     +77.8
nle_eco  fold south    +197.7     +125.8
======== ============= ========== =========

Not run on these builds: a whole sign-off run of any level and the release
run. The link check reads the timing views, which the check's first runs on
release 1.0 found 26 to 34 ps earlier at the overlap outputs than flat
timing of the same netlist, so its setup slacks may be that much high.
