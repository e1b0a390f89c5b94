.. ============================================================================
.. slice_place.rst : slice placement and timing repair
.. ============================================================================

=====================================
Run record: slice placement
=====================================

The first placement of the slice ran without timing repair and missed the
clock by 172.9 ps at the slow corner. The worst path ran from the group
total to the error register, through the subtraction, saturation, second
subtraction and saturation of stage 11 (25 cells deep):

.. code-block:: text

   PATH  -171.4 depth 25  u_output.g_component[2].correction -> u_output.err_data
   PATH   -92.0 depth 27  u_output.g_component[3].correction -> u_output.err_data
   PATH   -51.7 depth 22  g_column[0].u_column.scaled -> u_coefficient...product_qq

Timing repair was added after global placement. A single repair pass met
the clock on one netlist and missed by 58.7 ps on the next, and with SLVT
free it raised the SLVT share to 23.7%. The repair now runs twice: first with
SLVT barred, then with SLVT allowed for what is left. Synthesis was given a
leakage price that brought its SLVT share from 22.8% to 11.5% for 0.4% more
area.

The table below compares the runs.

=============================== ========== ========= ========= ==========
Run                             WNS (ps)   TNS (ps)  SLVT      Cells
=============================== ========== ========= ========= ==========
no repair, 16 terms             -172.9     n/a       22.8%     34,082
one repair pass                 +9.6       0         23.7%     n/a
one repair pass, next netlist   -58.7      n/a       n/a       n/a
two repair passes               +7.2       0         10%       n/a
12 terms, current flow          +16.5      0         5.7%      26,322
=============================== ========== ========= ========= ==========

The figures are at placement with ideal clocks, 5% derates and 30 ps setup
uncertainty. Hold was not judged at this stage, and the clock tree, routing
and the fast corner were not run. Cells marked n/a were not recorded.
