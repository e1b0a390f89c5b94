.. ============================================================================
.. spare_cells.rst : spare cells in the base of both levels
.. ============================================================================

=====================================
Run record: spare cells
=====================================

1 Build
=======

Both levels were built with the spare clusters of the specification
(section 9.6) from an empty build folder, by ``make LEVEL=nle_slice views``,
``make LEVEL=nle gds``, ``make LEVEL=nle_slice eco`` and ``make LEVEL=nle
eco``, on commit ``59ca5d2`` (build folder ``/var/cache/nle-spares-build``).
Release 1.2 is the release run's build of commit ``9e93036``
(``/var/cache/nle-rel12c-build``), read as it stands. The revision tie
cells of ``ID`` are not in this build.

The placement logs report the clusters as follows.

.. code-block:: text

   slice: spares: 20 clusters, 440 cells in Vt R (cells by Vt R 14140 L 9264 SL 3769), pitch 25.0 um, merged under 0.0 um
   slice: spares: register to nearest cluster 21.7 um at worst, 9.2 um mean
   top:   spares: 16 clusters, 366 cells in Vt R (cells by Vt R 10844 L 2644 SL 696), pitch 60.0 um, merged under 50.0 um
   top:   spares: register to nearest cluster 67.8 um at worst (u_output.eq_out_data[114]), 20.2 um mean

The top's worst distance is read on the global placement. On the final
database, with the registers legalized, it is 48.1 um (18.6 um mean), and
the slice's is 21.7 um.

2 Cost
======

The table below gives each stage's figures from the flow's own reports,
with release 1.2 beside them. Setup is the worst slack at SS and hold the
worst over the stage's corners.

============= ================= =============== ================ ===============
Stage         Slice setup/hold  Release 1.2     Top setup/hold   Release 1.2
============= ================= =============== ================ ===============
place         +21.1 / +35.2     +17.9 / +34.1   -184.7 / +21.8   -79.4 / +21.6
clock tree    +23.0 / +14.3     +29.2 / +14.3   +22.2 / +10.0    +23.1 / +10.0
global route  +22.7 / +15.0     +22.4 / +15.0   +23.2 / +10.2    +22.3 / +10.1
final         +31.5 / +13.2     +33.8 / +12.5   +23.3 / +1.7     +23.9 / +5.3
ECO final     +5.8 / +13.9      +5.8 / +13.3    +12.2 / +2.5     +15.4 / +8.5
============= ================= =============== ================ ===============

The top's setup at placement is the reset input into its synchronizer
before the clock tree, as in release 1.2. The top's final hold of +1.7 ps
is an input register's hold at FF (``smp_in_data[61]`` into
``u_sample.input_data[61]``), 43 um from the nearest cluster, and its ECO
hold of +2.5 ps the worst at FF after the finish stage's threshold swaps.
These follow the changed placement and tree rather than the spares' own
sites. A first top with 17 clusters, one pair of them 1 um apart, gave
-1.4 ps at SS on ``u_window.input_data[47]``, 23 um from a cluster, and
failed flat hold by -7.8 ps at SS.

The table below gives cells, area and SLVT share at the final stage and
after the ECO, and the spares' own share, from ``make spare-figures``.
Leakage is at TT, the sign-off power corner, and at SS.

================== ========= =========== ======= ========= ============== ===============
Level              Cells     Cell area   SLVT    Spares    Spare area     Spare leakage
================== ========= =========== ======= ========= ============== ===============
slice              28,647    3,628.8 um2 2.9%    440       39.9 um2       35.4 nW, 393 nW
slice, 1.2         27,983    3,569.6 um2 3.4%    0         n/a            n/a
slice ECO          33,417    4,218.8 um2 1.7%    440       39.9 um2       35.4 nW, 393 nW
slice ECO, 1.2     32,156    4,138.7 um2 2.3%    0         n/a            n/a
top's own          20,719    2,873.6 um2 0.1%    366       32.6 um2       28.4 nW, 315 nW
top's own, 1.2     20,443    2,868.5 um2 0.1%    0         n/a            n/a
top ECO            21,687    3,115.9 um2 1.5%    366       32.6 um2       28.4 nW, 315 nW
top ECO, 1.2       21,383    3,108.0 um2 0.8%    0         n/a            n/a
================== ========= =========== ======= ========= ============== ===============

Besides its spares the slice holds 224 more cells than release 1.2 at the
final stage, most of them in the setup repair behind the clock tree (674
against 472). Its kit-update ECO starts with 3.9 ps less setup slack under
the raised capacitance (+19.8 against +23.7 ps), so 289 more banned gates
take the split form of two cells, and the ECO ends 821 cells and 40.2 um2
above release 1.2 without the spares. The targets raised by the spares
(33,267 cells and 4,189.9 um2) are therefore missed by 150 cells and
28.9 um2. The top's ECO meets its own raised target (22,066 cells).

3 Checks
========

The spares are all present with the same master and place at the final
stage and after both ECOs:

.. code-block:: text

   PASS  440 spare cells in 20 clusters, worst register distance 21.7 um, alike in 2 maps
   PASS  366 spare cells in 16 clusters, worst register distance 48.1 um, alike in 2 maps

The first slice ECO had lost the 20 spare buffers, which its buffer
recovery took for its own, and ``make eco-spares`` failed on them; the
recovery now passes over the spares. Equivalence of both ECOs with the RTL
and the banned-cell count (0 at both levels) passed. ``make
check-floorplan checks CHECK_STAGE=final`` passed at both levels, with the
self-test that renames a spare flop failing the chain check as it must.
``make LEVEL=nle check-flat-timing`` passed 12 checks on the top before
the ECO: setup +22.1 ps at SS, hold +11.6, +7.7 and +2.6 ps at SS, TT and
FF (release 1.2: +23.9, +15.6, +11.2 and +3.5 ps).

``signoff run signoff/nle_slice.toml --only logic,layout`` on the finished
slice gave SIGNOFF PARTIAL with placement, grid, size, structure, macros,
crossings, routing, equivalence, rtl, power and ir passed, at 16.84 mW and
0.42% drop. Its first run had failed the netlist checks, because a tie
cell and its net bore one name; the nets are now named apart.

4 Not run
=========

No whole sign-off run was made at any level, the top's and the ECOs'
groups were not run, and the flat timing after the ECO was not run. The
slice ECO's power against its target of 18.5 mW was not measured; the
slice's own sign-off power is 0.24 mW above release 1.2's.
