.. ============================================================================
.. release_1_3_base.rst : base of release 1.3 and revision 2 by metal
.. ============================================================================

==============================================================
Run record: base of release 1.3 and revision 2's metal ECO
==============================================================

1 What was run
==============

The base of release 1.3 adds the spare clusters (specification, section
9.6) and the revision byte's tie cells (section 13) to both levels. It was
built in one build folder (``/var/cache/nle-trim-build``, linked as
``build``) from the merged work, first at commit ``8a318b5`` with the
spares of ``59ca5d2``, and last at commit ``de28737`` for the levels and
``3192ae5`` for the top's metal ECO. Both levels went through the
kit-update ECO (``make LEVEL=... eco``) and revision 2's metal ECO (``make
LEVEL=... meco``), and each configuration got a whole run of the sign-off
command with ``--record`` on that build, one at a time. This record gives
the builds in the order they were made and the sign-off runs of the last
one. It is not the release run: the release run from a fresh clone is
still to be made. CI of commit ``de28737``, from a fresh clone with an
empty HOME, passed all 11 steps in 698 s, the patched benches, coverage
and mutants of revision 2 among them.

2 Top cell count
================

The first build of the merged base gave the top 23,489 cells of its own
where release 1.2 had 20,443, and its ECO 24,581 cells at 4.0% SLVT,
against the targets of 21,700 plus the spares and 2%. Its placement had
missed setup by 350.4 ps at ``eq_out_data[125]``, whose register the placer
had left 280 um inside the east pins, with a chain of five ``HB1xp67``
buffers on the way out:

.. code-block:: text

   u_output.eq_out_data[125]$_SDFF_PP0_ ... load_slew53420/Y (HB1xp67_ASAP7_75t_R)
   eq_out_data[125] (out)                    856.0   data arrival time
   -350.4   slack (VIOLATED)

The corrected-sample output registers now stand under their east pins
before global placement, as the overlap output registers do (commit
``f84049d``). That took the placement to +38.3 ps, but the top then had
24,610 cells. In the builds of release 1.2 and of the spares branch, the
repair behind the tree had taken out 2,662 of the placement's buffers,
because a late output path made it rebuild the logic. With the outputs in
place nothing was late enough, and the placement's 6,860 repair buffers
(``load_slew``, ``rebuffer``, ``max_length``) stayed. The tree stage now
takes them out before its repairs (commit ``de28737``).

The table below gives the top at each stage, from the flow's own stage
summaries, in ps.

===================== ============== ============== ============== ==============
Stage                 Release 1.2    Spares only    Merged base    ``de28737``
                      (``9e93036``)  (``59ca5d2``)  (``8a318b5``)
===================== ============== ============== ============== ==============
Placement, setup      -79.4          -184.7         -350.4         +38.3
Tree, cells           20,291         20,563         22,812         19,860
Global route, cells   20,443         20,719         23,489         20,107
Final setup / hold    +23.9 / +5.3   +23.3 / +1.7   +14.3 / +10.3  +31.7 / +0.9
ECO cells, SLVT       21,383, 0.8%   21,687, 1.5%   24,581, 4.0%   21,042, 1.5%
===================== ============== ============== ============== ==============

The final hold of +0.9 ps is the flow's own reading at FF. The sign-off
command read +7.2 ps on the same top (section 5).

3 Output clusters of the slice
==============================

The grid of the spares branch put every slice register within 21.7 um of
a cluster. Timed on release 1.2's kit-updated slice, revision 2's clip
misses setup by 68 ps at 25 um (``runs/meco_patch_timing.rst``), and the
metal ECO on stand-in spares 10 um away still missed by 45.6 ps through
bit 5, whose D net an ``INVxp33`` drives alone (``runs/meco_stage.rst``).
The slice's 61 output registers therefore get 8 small clusters of their
own at a 6 um pitch, with ``NAND2xp33`` and ``NOR2xp33`` (commit
``63758ef``), which puts each within 3.5 um of one. The slice then has
528 spare cells in 28 clusters, and the top 344 in 15.

The first metal ECO on this base took one field's NOR2 gates from a grid
cluster 9 um away and missed by 8.8 ps. Its last stage is now a NAND2 of
``~b0`` and the OR of the two NAND2 halves, so that each field takes three
NOR2 from the output clusters next to it (commit ``de28737``).

4 Metal ECO
===========

The table below gives the metal ECO of each level, from the stage's own
records in ``build/LEVEL_meco``.

============================== =========================== =======================
Figure                         ``nle_slice_meco``          ``nle_meco``
============================== =========================== =======================
Spares used                    32 (c22 to c28), 324 left   none, two tie cells
                                                           swap their nets
Nets changed and routed        73                          2
Layers with new shapes         M1 to M4, V1 to V3          M1 to M4, V1 to V3
Worst setup, SS (flow)         +2.4 ps                     +9.2 ps
Worst hold, FF (flow)          +11.3 ps                    +4.5 ps
Equivalence with revision 2    EQUIVALENT                  EQUIVALENT
============================== =========================== =======================

The clusters used and their spares are: c22, c24, c27 and c28 six each,
c25 four, c23 and c26 two each. The top's revision byte went from 0x01 to
0x02 by moving the loads of ``u_config.revision[0]`` onto the tie-low cell
of bit 1 and those of ``u_config.revision[1]`` onto the tie-high cell of
bit 0, so no spare tie was needed.

Two faults of the metal ECO's scripts showed on the real base and were
mended: the spares' ``dont_touch`` barred the netlist edit (ODB-0370), so
the edit lifts it around each connection and puts it back, and the
routing list and the picture missed the revision nets, whose bus bits the
database keeps with escaped brackets.

5 Sign-off runs
===============

Each configuration had a whole run of the sign-off command with
``--record`` on this build, one at a time. The table below gives the
verdicts and the command's figures.

================== ============================== =========== ========= ================
Configuration      Verdict                        Cell area   Power     Setup / hold (ps)
================== ============================== =========== ========= ================
``nle_slice``      SIGNOFF PASS                   3,618.2 um2 16.584 mW +44.6 / +11.6
``nle``            FAIL: drc, lvs (stale GDS)     2,808.9 um2 95.712 mW +46.6 / +7.2
``nle_slice_eco``  SIGNOFF PASS                   4,178.9 um2 18.449 mW +18.0 / +11.8
``nle_eco``        FAIL: electrical (section 5.2) 3,047.2 um2 103.76 mW +24.9 / +6.6
``nle_slice_meco`` FAIL: equiv (section 5.3)      4,178.9 um2 18.455 mW +16.4 / +11.8
``nle_meco``       FAIL: electrical, equiv        n/a         n/a       n/a
================== ============================== =========== ========= ================

5.1 Top
-------

The top's GDS in the build folder was older than its database, because the
top had been rebuilt from the tree stage by ``make LEVEL=nle eco``, which
does not stream the level's own GDS. DRC and LVS therefore failed on it.
After ``make LEVEL=nle gds``, ``signoff run signoff/nle.toml --only
drc,lvs`` passed both (``build/so_nle_decks``). The other 28 checks of the
whole run passed.

5.2 Slew after the top's ECO
----------------------------

The first run of ``nle_eco`` failed its electrical check and was stopped
there:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst load_slew51769/A 0.3498 ns (at most 0.32),
        load_slew51634/A 0.3405 ns (at most 0.32)

The pins are buffers of the window nets into ``u_slice2``, which the tree
stage's repair now buffers anew after taking out the placement's buffers.
The top's ECO repairs timing alone. A ``repair_design`` ahead of its
timing repairs added some 11,800 cells and left setup at -105 ps, so it
was taken out again, and the miss stands in ``signoff/pending``. A second
whole run of the ECO rebuilt unchanged failed the same three pins and
passed the other 29 checks.

5.3 Equivalence of the metal ECO
--------------------------------

``nle_slice_meco`` passed 28 checks, ``frozen`` among them (``base_layers``,
ports, pins, pin order, outline, clock tree, and every layer from M5 up),
setup at SS under the raised capacitance (+16.4 ps) and DRC. Its
``equiv`` left 722 of 2,920 registers undecided:

.. code-block:: text

   error registers: 722 of 2920 registers' next states are undecided:
         g_column[0].u_column.g_shared[0].g_real.sum_i[10], ...

The reference is revision 2's RTL synthesized anew under the updated kit,
whose adder trees differ from those of the kit-updated netlist. The
``rtl`` check of the same run passed, and ``make LEVEL=nle_slice meco``
proved the netlist EQUIVALENT to revision 2's RTL. The kit ECO's reference
is the base's synthesized netlist with the same replacement, and a
reference made the same way (that netlist with the metal patch applied)
is the next attempt. The run of ``nle_meco`` left 59 of 3,313 registers
(the LMS engine's ``delta``) undecided for the same cause, failed the same
three slew pins as ``nle_eco``, and passed ``frozen``, ``slack``, ``rtl``,
the patched bench and LVS. Its DRC had not ended when this record was
written, so its record figures are not in ``runs/signoff.csv``.

6 Not run
=========

The release run from a fresh clone was not made. The drop at column B's
offsets was started on all three tops and stopped before any offset ended,
to leave the cores to the sign-off runs. The flat timing checks after the
ECO and after the metal ECO passed (12 of 12 each) on the build made
before the slew trial of section 5.2. The top's ECO and metal ECO were
then rebuilt from the same scripts and came out with the same 21,042
cells and flow figures, and the checks were not run again. The link check
and the other own checks of ``make signoff`` were not run.

7 Slew buffers and the metal ECO's reference
============================================

Two changes closed the misses of section 5 on the same build folder
(commits ``c0a0c00`` and ``aec142a``).

7.1 Slew after the top's ECO
----------------------------

The three pins of section 5.2 sit on window nets that run about 120 um
along the channel under ``u_slice1`` to ``u_slice3``, from a buffer near
x = 150 to 190 um to a buffer near x = 280 to 300 um, with a slice pin
between (read on the ECO'd top with sign-off's SS parasitics):

.. code-block:: text

   net51556: load_slew51773/Y (BUFx3, 188, 112) -> u_slice2/win_data[93] (245, 115),
             load_slew51769/A (304, 112); 32.7 fF of wire; 188.6 ps at the driver,
             350.0 ps at load_slew51769/A, path slack +114.9 ps

The slack on these paths is large, so timing repair never touches them,
and only the raised capacitance pushes their far ends over the limit. The
top's ECO now reads the slew of every net's input pins on the extracted
wires after routing, and a net whose slowest pin is above 90% of the
kit's 320 ps gets one ``BUFx6f`` halfway between its driver and its
farthest load (``eco_slew_nets`` and ``eco_buffer_net`` in
``eco/common.tcl``). The other cells stay locked, the new ones are
legalized, and only the changed nets are routed again. On this build the
flow's extraction found three nets (401, 349 and 410 ps, its extraction
reading higher than sign-off's) and none after the buffers; the top's ECO
has 21,045 cells (+3) and 3,047.7 um2 of cell area.

A whole run of ``signoff/nle_eco.toml`` with ``--record`` then passed
every check but one: ``electrical`` passed all its limits and failed only
because the row ``nle_eco:electrical`` still stood in ``signoff/pending``
when the run started ("nothing fails under the pending row"). The row was
taken out. Setup at SS +24.9 ps and hold at FF +6.6 ps were unchanged,
and DRC passed.

7.2 Reference of the metal ECO
------------------------------

The kit ECO's reference is the base's synthesized netlist with the banned
cells replaced by the same script as the layout (``eco/netlist.tcl``), and
its equivalence passes in minutes. The metal ECO's reference is now made
the same way: revision 2's RTL synthesized as the base was, with the
kit's own views, and the banned cells then replaced (``eco/meco.mk``).
It holds no banned cell of the updated kit. ``signoff run --only equiv``
against it passed 6 of 6 items on the slice (168 s) and on the top
(33 s). The ``rtl`` check, which compares the layout with revision 2's
RTL itself, is not affected by the choice.

7.3 Sign-off runs
-----------------

================== ================================ =========== ========= ================
Configuration      Verdict                          Cell area   Power     Setup / hold (ps)
================== ================================ =========== ========= ================
``nle_eco``        FAIL: stale pending row only     3,047.7 um2 103.76 mW +24.9 / +6.6
``nle_slice_meco`` SIGNOFF PASS                     4,178.9 um2 18.455 mW +16.4 / +11.8
``nle_meco``       SIGNOFF PASS                     3,047.7 um2 103.78 mW +24.9 / +6.6
================== ================================ =========== ========= ================

``nle_slice_meco``'s run took 651 s. Its ``synth_cells`` figure moved
from 26,710 to 28,570 with the new reference. ``nle_meco``'s run passed
30 checks, ``frozen`` (M5 and up), ``equiv``, ``rtl``, the patched bench,
``levels`` and DRC among them; its figures had not been recorded before.
The figures of the three runs were written to ``runs/signoff.csv``. With
the runs of section 5, every configuration of release 1.3 now has a
recorded whole run on this build, and the release run from a fresh clone
follows.

The release run of commit ``de0049e`` from a fresh clone followed and
gave SIGNOFF PASS at all six configurations with every own check passed
(``runs/release_1_3.rst``).
