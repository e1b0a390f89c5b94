.. ============================================================================
.. meco_patch_timing.rst : cost of the revision 2 clip on release 1.2
.. ============================================================================

==========================================================
Run record: timing of the revision 2 clip on release 1.2
==========================================================

1 Setup
=======

Revision 2 clips every 8-bit field of ``eq_data`` from -128 to -127, so the
D pin of each field's bit 0 takes ``b0 | (b7 & ~(b6 | ... | b1))`` of the
field's D nets. The patch was timed on the routed, kit-updated slice of
release 1.2 (``/var/cache/nle-rel12c-build/nle_slice_eco/final``, the
release run of ``9e93036``) with the updated kit of that build folder, at
SS only, by the command below on commit ``f9c4e4d`` with this record's
script added.

.. code-block:: sh

   make LEVEL=nle_slice meco-patch-timing \
       PATCH_DATABASE=/var/cache/nle-rel12c-build/nle_slice_eco/final/nle_slice.odb \
       PATCH_KIT=/var/cache/nle-rel12c-build/kit_update PATCH_DISTANCE=25

``eco/meco_patch_timing.tcl`` extracts the start with the updated rules,
estimates it again from placement, then builds the detect and OR of every
field from seven two-input gates (three NOR2, two NAND2, a NOR2 and an
OR2x2, RVT by default), places them 25 um east of the mean location of the
field's eight registers and connects them to the D nets. The new and
loaded nets are estimated from placement with the updated wire values, not
routed. Each patched figure is the extracted start moved by the change
between the estimated start and the estimated patch. Every field was
patched at once, and each field's nets are its own.

2 Results
=========

The D nets of bits 1 to 7 are not private to the ``eq_data`` registers.
They carry ``corrected`` of stage 11, which also forms the error, so each
of them lies on a path into ``err_data`` as well. The
patch sits on the D side alone, but its input pins and wires slow the
error path too. The table below gives field 0, the worst at 25 um, in ps.

===== ========== ====== ========= ========= =========== ===========
Bit   D net      Loads  D pin,    Through   D pin,      Through
                        start     net,      patched     net,
                                  start                 patched
===== ========== ====== ========= ========= =========== ===========
0     _03226_    2      +226.1    +186.1    -68.1       +76.2
1     _03197_    2      +254.3    +13.2     +218.0      -19.2
2     _03195_    2      +245.3    +49.2     +213.8      +21.3
3     _03208_    4      +245.3    +35.1     +210.5      -2.7
4     _03213_    5      +237.7    +34.8     +205.7      +5.7
5     _30064_    1      +162.0    +162.0    +47.0       -67.4
6     _03192_    3      +265.9    +19.3     +233.9      -2.6
7     _03175_    4      +280.5    +59.9     +232.2      +15.2
===== ========== ====== ========= ========= =========== ===========

The worst patched path of bit 0 enters through bit 5, whose D net an
``INVxp33`` drives alone. With the detect's input and 25 um of wire it
carries 5.3 fF, and the inverter's slew rises to 242 ps and its delay to
119 ps. The worst of the other nets is the error path at bit 1
(``u_output.err_data[0]``, +13.2 ps at the start). Field 1 loses more
there: bit 12's net goes from +18.9 to -23.5 ps.

The distance and the gates were varied with the same script. The table
below gives the worst bit-0 D pin and the worst path through a loaded net
over the four fields, in ps.

========== ========================== ============ ======================
Distance   Gates (NOR2, NAND2, OR2)   Bit 0 D pin  Loaded net (start)
========== ========================== ============ ======================
25 um      x1, x1, x2 RVT             -68.1        -23.5 (+18.9)
25 um      xp33, xp33, x2 RVT         -69.5        -18.5 (+18.9)
25 um      x1, x1, x2 LVT             -25.1        -23.9 (+18.9)
15 um      x1, x1, x2 RVT             -24.8        -10.2 (+13.2)
10 um      x1, x1, x2 RVT             -2.1         -5.0 (+13.2)
10 um      xp33, xp33, x2 RVT         +0.2         -0.8 (+13.2)
5 um       x1, x1, x2 RVT             +25.1        -1.0 (+13.2)
========== ========================== ============ ======================

At 25 um the patch misses setup by 68 ps at bit 0 and takes the
error path 42 ps below its start. No placement of the gates gives the
error path back its 10 ps flow margin, because any tap on these nets adds
load to a driver that cannot be resized in metal. Spares at 25 um can
carry this patch only where the base leaves the error path and the weak
D-net drivers more slack than here, or with a cluster within about 10 um
of the ``eq_data`` registers, and with the smallest-input gates.

3 Not measured
==============

The wires of the patch were estimated from placement and never routed,
and the gates overlap the cells already at their location. Hold at FF,
the TT and FF corners, slew and capacitance limits and the sign-off
command's own extraction were not run. This session reads the start's
worst setup slack as +1.3 ps, where the ECO's finish stage read +5.8 ps,
so the figures compare the start and the patch with each other. The base
of release 1.3, with its spares and their real locations, was not timed.
