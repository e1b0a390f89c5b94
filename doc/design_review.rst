.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

====================
NLE design review
====================

1 Review of the plan
====================

The plan was reviewed twice, first with findings R1 to R10 and then with
cases A to C. The table below gives each finding with its failing case, its
severity, the fix now in the specification or the reason for none, and the
check that covers it. A name of the form ``test=NAME`` is a run of the
testbench, and the make targets are the project's own checks, both
described in the NLE verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - S0 stood directly below S1 across an 18 um spine. That made a channel
       between two slices wider than the 12 um limit, and a 12 um channel
       could not have carried the 370 or so wires that pass there.
     - high
     - The hub stands across the spine from S0, and S1 to S3 stand in a row
       with channels of at most 12 um (specification, section 9.1).
     - ``check-floorplan`` of the top, which fails when a slice leaves its
       place (S0 mirrored in the short arm, S1 to S3 north of the spine and
       east of the hub) or a channel between facing slices is wider than 12 um.
   * - R2
     - The spine's capacity counted M2, which holds the rails and the pins of
       the spine's cells. On M4 and M6 alone an 18 um spine offered about 460
       to 610 usable tracks for 570 to 700 wires, so global routing would
       overflow.
     - high
     - The spine is about 30 um wide and is sized on M4 and M6 only, for at
       most 70% of their tracks. The window leaves the alignment in two
       halves, stage 12 stands beside each slice and the error select is
       distributed (section 9.1, count corrected by S9).
     - The top's global route, which stops on overflow and ended with none (run
       record ``top_back_end``). ``make LEVEL=nle congestion`` draws the spine
       map (``doc/images/nle_spine_congestion.png``) and prints the busiest
       cut, 428 wires or 39% of the M4 and M6 tracks in that record. It gives
       the figure but does not fail above 70%.
   * - R3
     - The LMS engine writes one group for both polarizations in each cycle,
       but the slice port took one coefficient. A buffer of 64 snapshots then
       produced 512 writes for 256 bus cycles, and the store and the shadow
       registers would drift apart.
     - medium
     - The bus carries one group for both polarizations per cycle
       (``coef_group[1:0]``, ``coef_wen[1:0]``, ``coef_data[63:0]``).
     - ``test=decimation``, which reads the coefficients back after every
       buffer at ``DECIMATION`` 1, 2, 4 and 13, compares them bit-exactly with
       the model and then checks them through the slices' outputs with the
       correction on. ``test=coefficients``, which writes and reads
       coefficients while the engine runs and checks the read-back values
       through the outputs.
   * - R4
     - At ``DECIMATION`` 1 up to 9 errors of a full buffer were still on their
       way at the ping-pong swap. Late errors landed in the wrong buffer or
       met the engine's reads on the single memory port.
     - medium
     - Only one snapshot is in flight, and ``fill`` advances only when its
       error is accepted. A buffer is full when its 64th error is written.
       Filling takes at least 704 cycles against the engine's 256 plus its
       pipeline, and an RTL assertion checks this (section 7.1).
     - ``test=decimation`` with ``CORR_EN`` clear at ``DECIMATION`` 1, 2, 4 and
       13, with valid gaps and neighbor drops, and the coefficients bit-exact
       after each buffer. The RTL assertion ``swap_with_engine_idle`` of
       ``nle_snapshot`` is checked in every bench run.
   * - R5
     - After a core reset or at power-up the sample memory returns stale or
       unknown words for up to 247 cycles, while snapshots were qualified by
       the window valid alone. Up to 64 wrong errors (512 updates) reached the
       coefficients, and one unknown error made every coefficient unknown in
       a four-state simulation.
     - high
     - The delayed sample valid is tapped at stage 11, and a snapshot is
       accepted only while it is set. ``eq_out_data`` is zero while
       ``eq_out_valid`` is low (sections 5.2 and 7.1).
     - ``test=review``, which resets the core in mid-traffic with the LMS at
       ``DECIMATION`` 4 and ``DELAY`` 240 and compares the coefficients of the
       next buffer bit-exactly with the model. Every bench run checks that
       ``eq_out_data`` is zero while ``eq_out_valid`` is low.
       ``check-power-up`` runs the top in four states from power-up with the
       sample memory unknown, the LMS on at ``DECIMATION`` 1 and both streams
       started at once, reads the coefficients back all through the run, and
       fails on an unknown one or one that differs from the model after the
       delay line is written through. It failed on the case that accepts
       snapshots without the delayed sample valid. It runs on the RTL only.
   * - R6
     - The configuration side sees a core reset one or two ``cfg_clk`` cycles
       late, so ``cfg_req_ready`` could not be low for the whole reset. A
       request accepted in that time went to a core in reset and had no
       defined response. An asynchronous ready would instead have slipped the
       packet framing.
     - medium
     - ``cfg_req_ready`` is a ``cfg_clk`` register, low during the
       configuration reset and while the handler sees the core in reset,
       which it does within 16 ns of ``rst_n`` falling. An access without a
       response by then is issued again after the core reset, against the
       reset values (section 2.2).
     - ``test=resets``, which asserts ``rst_n`` at 45 points 1.37 ns apart
       across a request, fails on ``cfg_req_ready`` high or a response taken
       while the handler sees the core in reset, checks which writes survive
       and reads the registers right after each reset.
   * - R7
     - The overlap input valids were ignored. A neighbor in reset for 100
       cycles left its last symbols in positions 4 to 6 (or -3 to -1), and
       valid corrected samples and LMS errors were formed from them.
     - medium
     - Each neighbor valid passes through the alignment with its symbols.
       Invalid neighbor symbols enter the window as zero, the window is not
       taken as a snapshot and ``STATUS.OVL_N_LOST`` or ``OVL_S_LOST`` is set
       (section 5.3).
     - ``test=neighbors``, which drops each overlap valid in mid-traffic, reads
       ``OVL_N_LOST`` and ``OVL_S_LOST``, and fills LMS buffers with 8%
       neighbor drops at the ordinary, block 0 and block 31 settings, with
       outputs and coefficients compared with the model.
   * - R8
     - "The two smallest SLVT buffers and inverters" has ties in this kit.
       INVx1, INVxp33 and INVxp67 share the smallest inverter area, and BUFx2
       and HB2xp67 the second buffer area. Matching AOI and OAI by name also
       misses the compound inverting gates, so the banned set depended on
       sort order.
     - medium
     - The specification names every banned cell under the stricter reading,
       and the kit-update script stops if a named cell is missing
       (section 11, list extended by S3).
     - ``eco-banned``, which holds the ECO's synthesized and final netlists and
       its DEF to zero banned instances. It runs ``eco-cases`` first, where the
       count must find exactly the 3 and 2 banned instances of two written
       cases and the kit update must refuse a kit without
       ``MAJIxp5_ASAP7_75t_L``.
   * - R9
     - The notch took about 21% of the bounding box rather than a quarter,
       and the arrangement left no room to enlarge it.
     - medium
     - In the new arrangement the notch is about a quarter of the bounding
       box (section 9.1).
     - ``check-floorplan`` of the top, which wants an outline of six corners
       with the south-east corner notched, and a notch within 2.0 points of
       24.5% of the bounding box.
   * - R10
     - The duplicated window registers have equal inputs, so synthesis would
       merge them and bring back the fanout of the kernel array.
     - medium
     - The slice window input register has one copy for each product column
       (section 5.1), which synthesis is told to keep. A column copies only
       the symbols that its terms read, so the count follows the term table
       (304 bits at 16 terms instead of 448).
     - ``check-floorplan`` of the placed slice, which counts the window copy
       flops of all columns against the total that the term table of
       ``nle_pkg`` gives (240 at 12 terms).
   * - A
     - ``DECIMATION`` 4, ``DELAY`` 240, ``rst_n`` pulsed in mid-traffic and
       the soft symbols resumed at once, so the delayed sample valid stays
       low for about 247 cycles. Snapshots rejected at stage 11 were thought
       to leave holes that stop the engine or pair windows with the wrong
       errors.
     - medium, handled
     - No change. One snapshot is in flight at a time, a rejected snapshot
       leaves ``fill`` unchanged and the next capture overwrites its window,
       so no hole forms and every window keeps its own error. The engine
       receives only buffers whose 64th error has been written. The
       configuration registers keep their values through the core reset
       (finding S1), so capture resumes at once and simply rejects windows
       until the delayed sample valid returns.
     - ``test=review``, which resets the core in mid-traffic at ``DECIMATION``
       4 and ``DELAY`` 240 with both streams resumed at once, and compares the
       next buffer's coefficients bit-exactly with the model.
   * - B
     - A configuration write is launched on the pipelined coefficient bus,
       then ``rst_n`` clears the bus valid before the write reaches the
       slices. The store and the shadow registers were thought to disagree
       until the next write.
     - medium, handled
     - No change. A core reset clears the store, the bus valids and every
       shadow register to zero, and the shadow clock gates are open during
       the reset. The slice reset comes one register after the top's, so a
       write that has already entered a slice is cleared there too
       (section 2.2).
     - ``test=review``, which resets the core at 64 points of a coefficient
       write with the correction on, then reads every coefficient back and
       compares the outputs with the model, so a slice whose shadow registers
       differ from the store fails.
   * - C
     - ``cfg_rst_n`` falls 1 ns before a ``cfg_clk`` edge while a write
       header is offered. Ready is cleared only from the first retiming flop,
       so it is still high at that edge and the next. The header and the data
       word are accepted, and the handler reset at the third edge drops them
       without a response. The second half of the case no longer holds,
       because two retiming flops now follow the synchronizer.
     - medium
     - Two retiming flops follow the synchronizer. ``cfg_req_ready`` is
       cleared from the first, so it is low from the second ``cfg_clk`` edge
       after ``cfg_rst_n`` falls, and the handler's reset acts from the third.
       No word is accepted at an edge where the handler is in reset. Words
       accepted at the first two edges belong to a packet that the reset
       drops, and the specification tells the management fabric to treat a
       configuration reset as the end of every packet in progress.
     - ``test=resets``, which asserts ``cfg_rst_n`` at random phases before
       each edge of a packet, with responses held back at random, fails on a
       word accepted or a response taken from a handler in reset, and makes
       accesses right after each reset.

2 Review of the specification
=============================

The findings of the review of the specification, S1 to S10, are given in
the table below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - ``rst_n`` is pulsed in mid-traffic with ``DELAY`` at 240 and both
       streams continue. The core reset returns ``DELAY`` to 0, ``CTRL`` to
       its reset value and the coefficients to zero. Valid corrected samples
       then leave paired with samples 240 cycles too early, blocks 0 and 31
       use the wrong neighbor cycle, and ``DELAY`` may not be rewritten while
       the streams run.
     - high
     - The configuration registers (``CTRL``, ``DELAY``, ``ERRSCALE`` and
       ``LMS``) are reset by the configuration reset, through a synchronizer
       of the ``clk`` domain, and keep their values through a core reset
       (section 2.2). The streams can therefore resume at once.
     - ``test=review``, which resets the core in mid-traffic at ``DELAY`` 240
       with the streams running on and compares every output, so a lost
       ``DELAY`` fails. ``test=resets`` and ``test=registers`` read the
       configuration registers after a core reset and expect their values kept.
   * - S2
     - ``rst_n`` falls 0.2 ns before a ``clk`` edge while both streams are
       valid. The retimed reset reaches the registers at the third edge, so
       ``eq_out_valid``, ``ovl_n_out_valid`` and ``ovl_s_out_valid`` stay high
       for two cycles with ``rst_n`` low, against the interface's rule that
       they are low while the core is in reset.
     - medium
     - The specification defines the core reset from the third ``clk`` edge
       after ``rst_n`` falls. The core runs normally at the first two edges,
       and the transfers taken there are cleared before they give an output.
     - ``test=resets``, which asserts ``rst_n`` at many phases of ``clk`` and
       checks the output valids at every edge from the third after ``rst_n``
       falls, so a transfer taken at the first two edges must not give a valid
       output. The outputs at those two edges are not judged.
   * - S3
     - Under the stricter readings the ban list misses cells of the installed
       kit. HB3xp67 and HB4xp67 drive like HB1xp67 and HB2xp67 (about 6.5
       ps/fF in the SLVT slow view), so they tie for the smallest buffer
       drive. INVx2 (0.05832 um2) has the second smallest inverter area.
       MAJIxp5 computes !(AB + BC + CA), a three-input AND-OR-INVERT gate
       below unit drive. The kit also holds a fourth threshold set (suffix
       ``_SRAM``).
     - medium
     - The SLVT list adds INVx2, HB3xp67 and HB4xp67, and the list for every
       threshold adds MAJIxp5. The ``_SRAM`` cells are never linked, which
       the kit-update script checks. The 38 cells of the first list were
       found in the R, L and SL libraries, and the seven SLVT names in SL.
     - ``eco-banned``, which holds the ECO's netlists and DEF to zero instances
       of every listed cell, the added ones included, in every threshold
       voltage. ``check-banned-cells`` derives the set from the installed
       kit's Liberty and LEF by the rules of section 11 and fails where the
       specification's list or the ECO's list differs. It failed on a list
       without HB3xp67. It notes that under a reading by measured drive,
       AOI211x1, AOI221x1 and FAx1 drive more weakly than INVx1, which the
       list does not take.
   * - S4
     - Block 31 takes positions 0 to 2 of the next cycle from block 0 with
       ``ALIGN_N`` at 0. This works only if block 0's ``ovl_s_out`` reaches
       block 31 at the next edge, as on any neighbor link. In a straight
       column of 32 blocks that link spans 31 block heights, and a pipeline
       register on it would need a setting of -1.
     - medium
     - Every overlap link, the wrap included, is a direct connection without
       a register, so the chip places block 31 beside block 0 in the folded
       arrangement of section 9.5.
     - ``test=neighbors``, which runs all 16 alignment pairs and LMS buffers at
       the block 0 and block 31 settings against the model, with the neighbor
       streams driven as direct links. ``check-links`` times the wrap as a
       fold link from the hand-off views.
   * - S5
     - Both ends of a link between two blocks have an overlap budget of
       350 ps outside the block. Each block then passes its own check with up
       to about 595 ps inside, and two such blocks need 1,190 ps within one
       975.6 ps cycle.
     - medium
     - Each overlap output has a stage-1 register of its own beside its pins,
       the pins of the two edges face each other, and the outputs are held to
       230 ps from the mean clock arrival and no earlier than 25 ps, derived
       in section 9.5 from the chip arrangement. The first attempt, 250 ps on
       the unchanged RTL, made the top's ECO miss setup
       (``runs/top_overlap_budget.rst``).
     - ``check-links``, which times both link kinds between two blocks in both
       directions from the hand-off views before and after the ECO, and
       failed on the views of release 1.0, whose pins do not face. Paired
       by name, those views miss setup on the south column link by
       195.0 ps (``runs/links_release_1_0.rst``). Until a
       whole sign-off run of one commit passes with it, the item stays in
       ``signoff/pending``.
   * - S6
     - ``DELAY`` must be written while the streams are idle, but no interval
       is given. Soft symbols resumed ten cycles after the write's response
       still fall within the 256 cycles in which outputs may be mispaired,
       and those outputs leave as valid.
     - low
     - The soft-symbol stream is idle from before the ``DELAY`` request is
       accepted until 256 ``clk`` cycles after its response (section 5.2).
     - ``test=latency``, which writes ``DELAY`` (0, 240, 255 and 97, then ten
       values from 5 to 200) with the streams idle from 280 cycles before the
       request to 260 after the response, and compares every output after they
       resume. No run breaks the rule to show the mispairing.
   * - S7
     - ``CTRL`` and ``ERRSCALE`` may be written while the streams run, but the
       slice port calls its ``ctl_*`` inputs static during traffic, and no
       document says which output first uses the new value. The testbench
       cannot check the outputs around such a write.
     - low
     - A change of ``CORR_EN`` or ``ERRSCALE`` during traffic reaches every
       position within 16 cycles after the response, and outputs in between
       may mix the old and the new setting (section 5.2). ``ALIGN_N``,
       ``ALIGN_S`` and ``DELAY`` are written while the streams are idle.
     - The testbench skips the data of outputs whose soft symbols enter during
       a ``CTRL`` write or within 16 cycles of its response, and compares every
       later one. ``test=review`` and ``test=decimation`` set ``CORR_EN``
       during traffic. ``test=errscale`` changes ``ERRSCALE`` while snapshots
       are captured, lets a snapshot inside the 16 cycles take either value,
       and checks every buffer's coefficients against the model. It failed on
       a case that takes the new scale late.
   * - S8
     - Recomputed from symbols of -8 to 7, the triple product lies in -2,048
       to 2,032 (12 bits), a group sum of at most 8 terms in -16,384 to
       16,256 (15 bits), the scaled sum in -512 to 508 (10 bits), the
       correction in -32,768 to 32,768 (17 bits) and the LMS product in
       -65,280 to 65,536 (18 bits). Section 4.2 gives 14, 16, 12, 19 and 20 bits.
       Nothing overflows, but the kernel array and the multipliers carry bits
       that only repeat the sign.
     - low
     - The widths become 12, 15, 10, 17 and 18 bits, and section 4.2 gives
       the ranges.
     - ``test=saturation``, which drives the widest products (all symbols at
       -8) and extreme coefficients through the slices and the engine, compares
       bit-exactly with the model and fails unless the corrected sample, the
       error and the coefficient add each saturate both ways.
   * - S9
     - At the worst point east of the window alignment the spine also
       carries ``ovl_n_in`` and ``ovl_n_out`` (98 wires) from the pins above
       S2 and the scan chains of S2 and S3 (16). The coefficient bus has 69
       wires, and the slices take no sample valid. The total is about 490
       wires, and 1,093 is the M4 and M6 track count of 30 um before the
       straps.
     - low
     - Section 9.1 counts about 490 wires, about 52% of the roughly 950
       tracks left after the straps, so the 30 um spine stays within the 70%
       limit.
     - ``make LEVEL=nle congestion``, which prints the busiest spine cut from
       the global router's segments, 428 wires or 39% of the M4 and M6 tracks
       in run record ``top_back_end``. It gives the figure but does not fail
       above 70%.
   * - S10
     - Section 9.2 places no ``rst_n``, ``cfg_clk`` or ``cfg_rst_n`` pin, so
       the pin order and CI's pin-side check have no rule for them.
     - low
     - ``cfg_clk`` and ``cfg_rst_n`` enter on the north edge above the hub,
       with the configuration ports, and ``rst_n`` enters beside ``clk`` at
       the notch's inner corner, where the core reset synchronizer stands.
     - ``check-floorplan`` of the top, which wants ``clk`` and ``rst_n`` with
       the soft symbols on the notch's inner edges within 20 um of the inner
       corner, ``cfg_*`` and ``scan_*`` on the north edge above the hub, and no
       port outside a group.

3 Review of the overlap change
==============================

The change that gives the overlap outputs registers of their own, moves the
overlap pins and states the chip arrangement (specification, sections 5.1,
5.3, 9.2 and 9.5) was reviewed by a reviewer who had no part in it and got
only the requirements and the changed specification. The reviewer found
the timing derivation, the pin pairing under the rotation and the
alignment settings of blocks 0, 15, 16 and 31 correct, and reported the
faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - With the blocks of a column abutted, the short arm of block *b* + 1
       (x = 0 to 192.67 um) covers the north edge of block *b* above the
       hub, so 30 of the 32 blocks could not be configured or scanned.
     - high
     - The blocks of a column stand 8.03 um apart, and the channel carries
       the configuration and scan wires. The overlap links cross it
       straight on M7 (section 9.5).
     - ``check-links``, whose in-column link is 9 um long. The chip's routing
       of the channel is not checked here.
   * - C2
     - Both columns present their sample edges to the channel between them,
       which at 20 um could not carry the 4,128 sample wires of 32 blocks.
     - high
     - The channel is 90 um, sized for the sample buses fed from both ends.
       The fold wire grows to 176 um, its delay to 86.1 ps at SS, and the
       output budget from 270 to 230 ps.
     - ``check-links`` with the fold wire of the 90 um channel.
   * - C3
     - The block pitch of 191.97 um against the 50 um bump pitch puts the
       bumps at a different offset in every block, while the drop was
       analyzed at one offset.
     - medium
     - The blocks of a column stand at a pitch of 200 um, so column A shares
       the analyzed offset. Column B's offset follows from its place, which
       the chip chooses.
     - ``make column-b-drop``: the sign-off drop check at column B's
       offset and four other shifts of the array, on the top before and
       after the ECO (``runs/top_column_b_drop.rst``). Every one passes,
       at 1.195% and 1.247% at the worst.
   * - C4
     - Only a 7 um strip lies between S0 and the spine for the south overlap
       output registers and their soft-symbol feed, and the plan did not say
       where S0 stands.
     - low
     - S0 stands against the south edge, and the placement script puts each
       overlap output register under its pin before the rest is placed.
     - ``check-floorplan``, which holds S0's place and the facing pins. The
       registers' place is read from the placed database, not checked.
   * - C5
     - The spine count of section 9.1 still held the north overlap ports,
       and section 5.3 cited 9.5 for the registers' place.
     - low
     - Section 9.1 counts the overlap wires west of the window alignment,
       and section 5.3 cites sections 5.1 and 9.5.
     - ``make LEVEL=nle congestion`` gives the spine figure. On the global
       route of the changed top (RTL freeze ``c71b9e0``) the busiest spine
       cut is at x = 137.9 um with 581 wires, 53% of the M4 and M6 tracks
       against the limit of 70%, and the fullest spine gcell edge uses 87%
       of its tracks (``doc/images/nle_spine_congestion.png``).

4 Review of the spare cells and the metal-only change
=====================================================

The plan of release 1.3, which puts spare cells into the base of both
levels and makes revision 2 by metal alone, was read against the
requirements, the project and the sign-off command's rules before any of
it was built. The reading gave the five cases below, each worked through
the plan with the figures of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A patch taken from a diff of the two revisions' synthesized
       netlists comes to hundreds of gates on nets that no longer exist,
       because synthesis reshapes stage 11 and the kit-update ECO added
       8,453 and removed 4,280 cells of the slice.
     - high
     - The patch is a small edit of the kit-updated netlist, anchored on
       names that survive both ECOs (the ``eq_data`` registers, their D
       pins and the revision byte's nets ``u_config.revision[7:0]``), and
       is proved against revision 2's RTL synthesized under the updated
       kit.
     - ``make meco`` proves the patched netlist of each level against that
       synthesis, and the ``equiv`` and ``frozen`` checks of
       ``nle_slice_meco`` and ``nle_meco`` judge it. The stage's record
       lists each patch cell and net.
   * - M2
     - Rerouting the patch on the routed database moves neighbours and
       clock trunks, so a hold on V4 and above (or on any other wire)
       fails ``frozen``, and lowering the top layer on a routed database
       stops at the old guides.
     - high
     - The patch's nets are routed on M2 to M4 in a session of their own,
       read from the DEF with every other net held as special wiring, and
       their wires are spliced into the patched DEF.
     - ``frozen`` of both metal-ECO configurations with ``base_layers``
       and V4 and every layer above it. The stage counts the rerouted
       nets and the layers whose shapes changed.
   * - M3
     - A bench patch that only adds cases fails on revision 2, because the
       bench expects ``ID`` to read 0x4E4C4501, the model clamps the output
       at -128 and a self-check expects -128, and CI had no patched copy
       to run.
     - high
     - The bench patch changes exactly the expectations that depend on
       the revision and adds revision 2's cases. CI makes the patched
       copies first.
     - CI runs the patched bench, coverage and mutants at
       ``nle_slice_meco`` and ``nle_meco``, and ``make
       check-revision-2-cases``, in which two wrong revision 2 RTLs must
       fail. The locked bench runs unchanged on revision 1.
   * - M4
     - Spare flops with tied clocks fail the flow's own setup and
       scan-chain checks, and a used one would add a clock-tree sink that
       the frozen ``clock_tree`` check rejects.
     - medium
     - Spare flops have clock and data tied and no ``dont_touch``. The
       timing setup check of every stage, the scan-chain check and the
       flat timing check pass over ``spare_*`` by name, with the reason
       beside the exemption. A change that uses a spare flop lists it
       under the ``clock_tree`` exception of its own configuration.
     - The placement and final checks of both levels pass with the spares
       in. Each level's ``check-floorplan`` renames a spare flop and sees
       the chain check fail, and ``make check-spare-cases`` shows a tied
       flop of another name failing the timing setup check.
   * - M5
     - Clipping the sample before the error puts the detect and the OR on
       stage 11's error path, the slice's longest, where the kit-updated
       slice holds +13.2 ps and no cell can be resized.
     - high
     - Revision 2 clips only the sample that leaves the slice, and the
       error keeps its definition before the clip, so the patch sits on
       the ``eq_data`` D side alone. The patch was timed on release 1.2's
       kit-updated slice before the base was rebuilt. It still loads the
       D nets, which also carry the error, and at 25 um it missed setup
       by 68 ps, so the slice's output registers got spare clusters of
       their own within about 4 um.
     - ``runs/meco_patch_timing.rst``, and setup at SS under the raised
       capacitance in the ``nle_slice_meco`` sign-off run.

5 Review of the 1.1 GHz speed grade
===================================

Release 1.4 adds a 1.1 GHz speed grade (909.1 ps) of revision 2 as the
levels ``nle_slice_fast`` and ``nle_fast``, built on the updated kit from
synthesis on, with the ports, pin order, outlines and slice and memory
places of release 1.3's base. The five cases below are the review of the
speed grade's plan, each with the fix that the plan then took.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - On the updated kit the slice, the top and the flat timing start 50
       to 63 ps short at 909.1 ps. The first RTL changes that the plan
       allowed, a moved stage boundary and a stage added off the latency
       path, shorten none of the three long paths: the kernel array's
       wires, the coefficient store's read-modify-write in one cycle
       (section 6), and the overlap chain from the inner corner to the
       output registers at the west end, which has no stage to spare at the
       wrap (section 5.3).
     - high
     - Logic may be duplicated or restructured within a stage, and every
       path keeps its stage count. The store loop and the overlap chain
       must close by layout, so their slack after placement is read first
       and decides whether the grade goes on.
     - The speed grade's placement run record, which gives the worst paths
       of each class. Setup at SS in the ``nle_slice_fast`` and ``nle_fast``
       sign-off runs, and the flat timing check at 909.1 ps.
   * - G2
     - A stage added ahead of the sample delay line needs the memory to be
       read at a distance of L + 6. The locked bench asserts a read
       distance of 2 floor(L/2) + 3 at the memory, so
       ``nle_sample_delay_check.read_distance`` fires at every ``DELAY``,
       or else the samples pair with their soft symbols one cycle late.
     - high
     - No stage is added on the sample path, which keeps its three stages
       to the slice and its delay of L + 7 cycles (section 5.2).
     - The locked bench at ``nle_slice_fast`` and ``nle_fast``, with runs at
       ``DELAY`` 0, 97 and 240.
   * - G3
     - Cost bounds scaled from the kit-ECO'd slice (36,100 cells) break the
       specification's size check (section 9.4), which holds the final size
       within 20% of the estimate of 26,000 cells a slice and within 10% of
       119,000 in all. A slice at that bound is 39% over.
     - high
     - The bounds are 34,100 cells and 4,400 um2 of cell area for a slice,
       and 25,150 cells for the top's own. The size check holds the grade
       to the estimates, and its misses on the top's own cells and the
       total are listed in ``signoff/pending``.
     - ``check-targets`` of the speed grade, which must be seen to fail on
       a count over its bound.
   * - G4
     - The frozen outline (7,709 um2 of slice core) cannot keep the
       starting utilization of 46%. Synthesis at 909.1 ps without the
       banned gates gives a larger netlist (in release 1.2 the banned
       cells' replacement alone added 15% of area), and 4,600 um2 of cells
       with the memory would fill 64% of a core whose kernel array is
       wire-bound.
     - high
     - The frozen outline replaces 46% as the speed grade's floorplan
       target, so that the grade drops into the same chip floorplan. The
       starting utilization is measured and bounded at a density that
       placement has shown to route, and the slice's cell area is bounded
       at 4,400 um2.
     - ``check-floorplan`` of ``nle_slice_fast`` with its measured bound,
       and the placement's congestion and global-route overflow in the
       speed grade's run record.
   * - G5
     - The copy of the LMS clock gate paid 4.7 ps of the launch-late skew
       (``runs/top_tree_skew.rst``, sections 8 and 10), but with it the project's
       equivalence step ends without an answer (exit 2), because it finds
       no partner for the copy's registers. A later metal change of the
       speed grade needs that step, so its spare cells could not be used.
     - medium
     - The copy stays out of the speed grade.
     - Equivalence of the speed grade's final netlists at both levels in
       its release run.
