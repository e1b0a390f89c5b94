.. ============================================================================
.. revision_tie_cells.rst : revision byte tie cells through synthesis
.. ============================================================================

=============================================
Run record: revision byte tie cells
=============================================

The revision byte of ``ID`` comes from eight kit tie cells in
``u_config.u_revision`` (specification, section 13), so that a metal change
can set any revision. Synthesis of the top was run on commit ``654ab7a``
first with the script unchanged and then with the eight cells and their
nets kept by name (commit ``b01a1c9``), in ``build/nle/synthesis``.

Without the keep, synthesis left all eight cells, each on a net of its own,
but under generated net names (``_04995_`` and so on), which a metal change
cannot find again after the kit-update ECO. With the keep, each net carries
the name of the RTL and feeds only the read logic of its ``ID`` bit. The
table below lists the cells, nets and the register that each net reaches
in the synthesized top.

=== ==================================================== ============== =========================== ==========================================
Bit Instance                                             Master         Net                         Register reached
=== ==================================================== ============== =========================== ==========================================
0   ``u_config.u_revision.g_bit[0].g_tie.u_cell``        TIEHIx1, RVT   ``u_config.revision[0]``    ``u_config.u_regfile.access_read_data[0]``
1   ``u_config.u_revision.g_bit[1].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[1]``    ``u_config.u_regfile.access_read_data[1]``
2   ``u_config.u_revision.g_bit[2].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[2]``    ``u_config.u_regfile.access_read_data[2]``
3   ``u_config.u_revision.g_bit[3].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[3]``    ``u_config.u_regfile.access_read_data[3]``
4   ``u_config.u_revision.g_bit[4].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[4]``    ``u_config.u_regfile.access_read_data[4]``
5   ``u_config.u_revision.g_bit[5].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[5]``    ``u_config.u_regfile.access_read_data[5]``
6   ``u_config.u_revision.g_bit[6].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[6]``    ``u_config.u_regfile.access_read_data[6]``
7   ``u_config.u_revision.g_bit[7].g_tie.u_cell``        TIELOx1, RVT   ``u_config.revision[7]``    ``u_config.u_regfile.access_read_data[7]``
=== ==================================================== ============== =========================== ==========================================

Each net feeds a single gate of the read multiplexer. Those gates take
generated names, and most are of masters that the kit update bans, so a
metal change should anchor on the nets and the registers above.

The table below compares the two syntheses of the top.

=============================== ========== ============ ============================
Synthesis                       Cells      Area         Revision nets
=============================== ========== ============ ============================
script unchanged                14,205     5,118.5 um2  8, generated names
revision cells and nets kept    14,246     5,122.0 um2  8, ``u_config.revision[7:0]``
=============================== ========== ============ ============================

The 41 cells between them are not the revision byte's: the kept nets change
the optimisation of the read logic, and the rest is the spread of two builds
of a changed text. The slice holds no register file, and its synthesized
netlist with the new script is the same file, byte for byte, as with the
script of commit ``f9c4e4d`` (26,322 cells).

The locked bench passed on this RTL (``signoff run signoff/nle.toml --only
lock,design,bench``, ``build/so_top_bench``: lock 3 of 3, design 14 of 14,
bench 15 of 15), and CI on commit ``04d8f58`` passed all 11 steps.

The keep holds only in synthesis. In the placed top of that CI run
(``build/nle/place/nle.v``) the first design repair of the placement stage
removed the cell of bit 6 as one whose load a neighbouring tie cell of the
same level could serve, and moved that load onto the net of bit 7. So the
placed top holds seven of the eight cells, and bits 6 and 7 share
``u_config.revision[7]``. The layout flow must hold the eight cells and
their nets from the floorplan on, before any repair. No check of the flow
counts them yet, and no layout stage was run for this record beyond the
placement that CI runs.
