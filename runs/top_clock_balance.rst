.. ============================================================================
.. top_clock_balance.rst : clock balance between the slices and the top
.. ============================================================================

=====================================
Run record: top clock balance
=====================================

The flat timing run on the databases of commit ``1b4270e`` missed hold at
SS on the sample inputs, while the top's own sign-off passed:

.. code-block:: text

   u_sample.input_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  381.50  373.96   -7.54 (VIOLATED)
   u_sample.input_data[52]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  383.30  376.23   -7.07 (VIOLATED)
   FAIL  func SS hold       flat WNS -7.5 ps, TNS -31.8 ps

The port budgets count from the mean clock arrival at the registers, which
the flat run takes over the slices' and the top's registers together. The
arrival table, now written by the flat check (``tests/clock_arrivals.tcl``),
showed the slices' registers well ahead of the top's:

======= ============== ================= ================ ==================
Corner  Top registers  Slice registers   Slice clk pins   Slices against top
======= ============== ================= ================ ==================
SS      342.3 ps       305.0-309.4 ps    163.0-167.3 ps   -35.0 ps
TT      241.7 ps       224.0-228.3 ps    117.2-121.5 ps   -15.4 ps
FF      184.5 ps       178.1-182.1 ps    91.2-95.0 ps     -4.2 ps
======= ============== ================= ================ ==================

Three causes stood behind it. The top balanced its tree to 149.3 ps, the
slice's insertion delay behind the BUFx2 driver that the slice's own
constraints model, while in place the slice's registers come 142.0 ps after
its pin. The top's tree used regular threshold voltage buffers, which slow
more from FF to SS than the slice's low threshold voltage tree, so no
setting could balance both corners. And the delay buffers ahead of the
register tree, BUFx4 of about 30 ps each at SS, overshot the tolerance of
10 ps by 10 ps.

The slice's timing view step now writes the insertion delay at each corner
with the pin given the top branch's slew (139.8, 104.8 and 84.7 ps at SS, TT
and FF, within 2.2 ps of the flat figures). The register tree uses the
slice's buffers, and the chain ahead of it is picked by count, size and
threshold voltage for the smaller of the SS and FF errors. The trials below
were built from the placed top of ``1b4270e`` or, from run E on, from the
placement without the placer's kept buffers.

===== ========================================= ============ ============ ============ ===========
Trial Change                                    SS           TT           FF           Top hold FF
===== ========================================= ============ ============ ============ ===========
A     LVT register tree, in-place insertion     -10.6 ps     -2.2 ps      +3.3 ps      +8.2 ps
B     A, chain sizes and voltages swapped       -5.1 ps      +1.3 ps      +5.4 ps      +5.3 ps
C     B, skew bound 30 to 20 ps                 -1.6 ps      +5.5 ps      +10.1 ps     +10.6 ps
D     C, RVT slice branch, trim after route     -6.2 ps      -1.6 ps      +1.1 ps      +7.4 ps
E     D, new placement                          -16.0 ps     n/a          -5.8 ps      +10.1 ps
F     E, RVT chain trimmed both ways            -3.8 ps      -0.2 ps      +2.4 ps      +10.9 ps
===== ========================================= ============ ============ ============ ===========

The worst hold paths of trial B were scan shifts inside the top, a flop's QN
straight to its neighbour's SI, with 19 ps between the two flops' clock
arrivals (``u_window.own_data[39]`` at 155.0 ps to ``own_data[32]`` at
174.4 ps). The skew bound of 20 ps in place of 30 ps took the top's hold
margin from +5.3 to +10.6 ps without a further delay cell. The remaining
spread between SS and FF comes from the slice branch, whose long wires do
not scale with the corner, so its buffers became regular threshold voltage
ones (trial D). A routing allowance of 4.7 ps at SS, measured in trial B,
was tried at the tree stage and dropped, because the next placement moved
the routed register tree by 10.7 ps instead (trial E). The finish stage now
swaps chain buffers between regular and low threshold voltage on the route
stage's parasitics, which keeps their footprint and wires, and the chain
starts from regular buffers so that the swap can go either way.

After the change, on the databases that ``make`` built from commit
``0335054``, flat timing passes in both modes at every corner. The 20 worst
hold paths at FF are scan shifts and sample inputs from +11.1 to +13.8 ps,
and the slices' own paths among them (``scaled[14]``, +13.6 ps) are the same
in all four instances.

================================== ================ ==================
Figure                             1b4270e          0335054
================================== ================ ==================
balance at SS, TT, FF              -35.0/-15.4/-4.2 -3.8/-0.2/+2.4 ps
flat hold at SS                    -7.5 ps          +26.4 ps
flat hold at TT                    not run          +16.9 ps
flat hold at FF                    +1.4 ps          +11.1 ps
flat setup at SS                   +33.8 ps         +33.8 ps
top's own hold at FF (flow)        +10.7 ps         +10.9 ps
flat, ECO'd levels, hold SS/TT/FF  not run          +33.6/+20.6/+11.2 ps
================================== ================ ==================

Flat setup at SS is bound inside the slice (+33.8 ps against +44.6 ps in the
slice's own run), unchanged. The balance check's self-test passes a
tolerance of 0.1 ps and must fail, and does.
