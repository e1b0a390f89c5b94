.. ============================================================================
.. meco_stage.rst : first runs of the metal-change stage
.. ============================================================================

===============================================
Run record: metal-change stage on stand-in spares
===============================================

1 What was run
==============

The stage was developed on the kit ECO of commit ``f9c4e4d``, built in this
build folder (``make LEVEL=nle_slice views``, ``LEVEL=nle gds``, then
``eco`` at both levels). That base holds no spare cells and no revision tie
cells, so a scratch copy of each level's kit-ECO database stood in for
them, and was never committed: two clusters of spare gates with a TIELO
net each, about 10 um from the slice's ``eq_data`` registers, and on the
top eight tie cells named and wired as the revision byte, each with a
buffer as load, beside the register file. Revision 2's RTL was a scratch
copy with the clip written in by hand. The commands were
``make LEVEL=nle_slice meco`` and ``make LEVEL=nle meco-views meco-picture``
with ``MECO_START_nle_slice`` and ``MECO_START_nle`` on those copies, and
``signoff run --only frozen`` on scratch configurations whose start was the
stand-in DEF and whose ``layers`` held V4 to M9.

2 Results
=========

The table below gives the figures of the two levels.

============================== ================== ==================
Figure                         nle_slice          nle
============================== ================== ==================
Spares used                    28 (16 NOR2,       none, bits 0 and 1
                               8 NAND2, 4 OR2)    swap tie cells
Nets changed and rerouted      62                 2
Layers changed                 M1 to M4, V1 to V3 M1 to M3, V1, V2
Router markers, final check    0                  0
Wiring faults                  0                  0
``frozen``                     PASS, 16 of 16     PASS, 16 of 16
Worst setup through the patch  -45.6 ps (SS)      untimed (ties)
Worst hold through the patch   +53.6 ps           untimed (ties)
============================== ================== ==================

The slice's worst path enters field 0 through bit 5, whose D net an
``INVxp33`` drives alone. It misses setup by 45.6 ps with the stand-in
spares 10 um away, as the what-if timing of release 1.2 foretold
(``meco_patch_timing``). Bits 1 and 12 also carry the error path, which
falls to -7.2 and -6.6 ps. The top's worst setup and hold at its own paths
stayed at +14.0 and +8.1 ps.

3 Fixes on the way
==================

The first routing of the D nets again whole was refused by the stage,
because the error-path nets of fields 2 and 3 run on M5 and M6. The stage
since keeps every old wire and routes only branches. A kept pin that the
router could not reach under its own old wire (DRT-0073) led to the pins
of the block on the old wire. A branch that ran along the old wire gave
31 wiring faults (overlap), so plain branch segments inside the old wire
are dropped at the splice. The trim at first removed the patches that pad
via stacks, which gave two minimum-area markers at the final check.

The proof against revision 2's RTL ended undecided after 30 minutes twice,
with the hints of either synthesis run. The same job without hints gave
EQUIVALENT in 12 minutes, so the stage gives none.

4 Not checked
=============

``make LEVEL=nle_slice meco-equivalence`` without hints then gave
EQUIVALENT against the scratch revision 2 RTL. The top's equivalence, its bench and
all timing, drop and DRC sign-off of both levels were not run, because
the stand-ins are not in the RTL and no spares are in the base. The
patched bench was not run. The real spare clusters hold two NOR2 each, so
one field will take spares from more than one cluster.
