.. ============================================================================
.. top_overlap_budget.rst : overlap output budget of 250 ps at the top
.. ============================================================================

=====================================
Run record: top overlap budget
=====================================

Both ends of an overlap link allow 350 ps outside the block, so two blocks
could together use more than the cycle on one link. The plan's fix holds the
path from the stage-1 register to ``ovl_n_out`` and ``ovl_s_out`` to 250 ps
from the mean clock arrival. On the top of commit ``0335054`` the south
overlap outputs take 436 ps, through two slew buffers along the arm:

.. code-block:: text

   Endpoint: ovl_s_out_data[25] (output port clocked by clk)
     333.12 ^ u_window.input_data[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     523.06 ^ load_slew33287/Y (BUFx3_ASAP7_75t_R)
     598.24 ^ load_slew33288/Y (BUFx4_ASAP7_75t_R)
     745.61 ^ output30742/Y (BUFx2_ASAP7_75t_R)
     747.12 ^ ovl_s_out_data[25] (out)

The output delay of the overlap outputs was set to the cycle less 250 ps and
the setup uncertainty (695.6 ps). The top then closed before the ECO, and
its overlap outputs met the budget with 44 ps to spare. Its ECO missed
setup at SS in each of three builds, on paths of the LMS engine and of the
north window, which the tighter outputs had left with less slack. The table
below gives the three attempts, each a whole rebuild of the top and its ECO
at 4 threads.

===== ============================================= ============ ============ ===============
Build Change beside the 250 ps budget               Top setup    Top hold     ECO setup, SS
===== ============================================= ============ ============ ===============
1     none (sign-off of the top: +33.2, +7.2 ps)    +22.4 ps     +8.5 ps      -80.7 ps
1a    ECO repair allowed SLVT for paths still late  same         same         -36.1 ps
2     delay cells kept out of setup repair          +16.2 ps     +9.5 ps      -12.9 ps
3     2, and a setup margin of 50 ps                +1.8 ps      +8.9 ps      -15.8 ps
===== ============================================= ============ ============ ===============

The top figures are the flow's own at the final stage, and the ECO figures
the ECO's at its route stage. The ECO's gate replacements took the worst
path of build 1 from +22.4 ps to -164.9 ps under the update, against
-75.9 ps from +49.0 ps at ``0335054``. The constraint and the trial changes
were taken back, so the overlap outputs keep the specification's 350 ps, the
review finding stays open, and the chip must time each overlap link across
both blocks. The sign-off command was run on build 1 before the ECO only.
