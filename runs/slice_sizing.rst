.. ============================================================================
.. slice_sizing.rst : kernel term count of the slice
.. ============================================================================

=====================================
Run record: kernel term count
=====================================

The first synthesis of the slice at 16 terms gave 34,082 cells (3,853
registers, 4,617 um2) against the estimate of 26,000. The eight complex
coefficient multiplies took 48% of the cells and the four product columns
another 46%. The term table of that time also left coefficient group 3
empty below 14 terms, so the count jumped by about 5,600 cells at 14 terms
where the group's multiplies appeared.

Two changes followed. The term table was reordered so that every group has
at least two terms from 10 terms on. The columns now sum the pair products
of the terms of one group that share *n* before the triple product, which
is exact and removes most of the triple multipliers. The widths of the
specification were also cut to the exact ranges (10-bit scaled group sum).

The table below gives the quick synthesis of the slice with the new table
(slow corner, all three threshold sets, registers kept).

========= ========== ======= ======= ====================
Terms     Cells      SLVT    Flops   Window-copy flops
========= ========== ======= ======= ====================
10        25,454     20.2%   2,881   208
11        25,792     21.8%   2,903   224
12        25,921     21.1%   2,920   240
13        25,712     21.6%   2,940   256
14        26,894     20.6%   3,040   272
16        28,961     19.6%   3,240   304
22        31,872     20.5%   3,396   352
========= ========== ======= ======= ====================

``NLE_TERMS`` is 12, nearest the estimate. The counts of 12 and 13 terms lie
within the run-to-run spread of synthesis (about 200 cells). The flow's own
synthesis of the 12-term slice, with its leakage price, gave 26,322 cells.
