.. ============================================================================
.. verification.rst : testbench runs and the project's own checks
.. ============================================================================

=======================
NLE verification plan
=======================

1 Testbench
===========

The self-checking testbench ``nle_tb`` drives both clocks, the sample,
soft-symbol and overlap streams and the configuration packets, and compares
every output in every cycle with the reference model ``nle_model``. The
model is written from the specification alone. It keeps its own copy of the
kernel term table and takes only ``NLE_TERMS`` from the package. The bench
reads no internal signal of the design and writes no file. The slice is
tested where it stands, inside the top. The checkers of section 1.1 are
bound to modules inside the design, so they run only in
``check-assertions`` (section 2).

The runs are listed in the table below. Each is one plusargs entry of
``designs/nle.json``.

============================== ==============================================
Run                            Checks
============================== ==============================================
``+test=workload +seed=1``     Continuous traffic through a nonlinear channel
                               with the LMS adapting at decimation 1 and the
                               correction applied. Outputs are bit-exact
                               whenever the coefficients are static, and the
                               mean squared error must fall. Gives the
                               throughput and latency figures and the
                               activity for power.
``+test=resets +seed=2``       Core reset at each ``cfg_clk`` phase of a
                               request (45 steps of 1.37 ns), configuration
                               reset before each edge of a packet with
                               response backpressure, each reset alone in
                               mid-traffic and both together, at the
                               minimum length. Checks which writes survive,
                               the ``cfg_req_ready`` rules, that a transfer at
                               the sixth edge after release is taken, and an
                               access right after each reset.
``+test=latency +seed=3``      ``DELAY`` 0, 240 (also written as 255 and read
                               back as 240) and 97 with the latency measured,
                               valid gaps on both streams, valid mismatches
                               and ``STATUS.VALID_MISMATCH``. Sample and
                               soft-symbol valid patterns held for L + 160
                               cycles at ten values of L (one in each span of
                               16 below 128, and 128 and 200).
``+test=neighbors +seed=4``    All 16 alignment pairs including 3, north and
                               south valids dropped in mid-traffic, LMS
                               buffers with drops at the ordinary, block 0
                               and block 31 settings.
``+test=saturation +seed=5``   The corrected sample, the error and the
                               coefficient add saturated both ways, and the
                               widest products (all symbols at -8).
``+test=rounding +seed=6``     Every LMS update an exact tie at step 1, three
                               buffers bit-exact with the correction off. The
                               steps sum to 56 with ties to even and would sum
                               to 141 with ties rounded up.
``+test=decimation +seed=7``   Decimation 1, 2, 4 and 13 over several buffers
                               with gaps and drops, coefficients bit-exact
                               after each buffer, ``LMS_EN`` cleared while the
                               engine works, read-back coefficients checked
                               through the outputs.
``+test=coefficients +seed=8`` Coefficient writes and reads while the engine
                               runs, then the read-back values checked
                               against the outputs with the correction on. A
                               configuration reset while a coefficient write
                               waits for the engine, followed at once by a
                               read or write of another register.
``+test=review +seed=9``       Core reset in mid-traffic with the LMS at
                               decimation 4 and ``DELAY`` 240 (the buffer
                               fills without holes, coefficients bit-exact),
                               and a core reset at 64 points of a coefficient
                               write (store and slices agree afterwards).
``+test=registers +seed=10``   Reset values, read and write, reserved bits,
                               clamps, unmapped addresses, write-1-to-clear
                               while events continue, and the effect of each
                               reset alone on every register.
``+test=errscale +seed=11``    ``ERRSCALE`` written while snapshots are
                               captured, with the correction off and on: in
                               mid-buffer, at a buffer's last snapshot and
                               twice in one buffer. Buffers without a
                               snapshot near a write must give coefficients
                               bit-exact against the model, and the others
                               coefficients within the outcomes that the rule
                               of specification section 5.2 allows (review
                               S7).
============================== ==============================================

The bench does not drive scan and does not check ``scan_out``, which the
scan shift check below covers. With the correction on, outputs are not
compared while the engine may be updating, because their exact coefficients
depend on the update timing. Their valids are still checked. The rule that an
event in the cycle of a clearing write leaves the sticky bit set cannot be
isolated from outside the block, so the bench shows only that the bit stays
set while events continue through the clear.

1.1 Mutants that no test can show
---------------------------------

Three mutants of the sign-off command's draw survive, and no stimulus at the
ports can show them. They stay listed by the check, and the bars of 26 of 30
and 14 of 20 are met at both levels. Each argument below rests on
assertions of a checker that is bound into the module (``tb/*_check.sv``).
Every assertion passes in every bench run of the design and has been seen
to fail on the deliberate bug of a case in ``tests/cases/``, which
``check-assertions`` repeats.

The clock gate of the LMS engine is open at the start of a buffer, while the
engine works and during the core reset. A mutant that holds it open gives the
engine clock edges while it is idle, and these are the only edges that it
adds (``nle_lms_check.gate_closed_when_idle``, which fails on the mutant
itself in case ``assertion_lms_gate`` while the bench still passes). The
engine's place in a buffer is back at its start value when it stops, and an
idle edge leaves it there (``nle_lms_check.stopped_at_start``, case
``assertion_lms_stop``). Every update is formed from the buffer, the
coefficient and the step of its own pass, because each of its seven stages
is clocked in that pass (``nle_lms_check.update_in_own_pass``, case
``assertion_lms_last_stage``). The extra edges therefore change only power
(top, ``rtl/nle_lms.sv``).

The sample delay memory is read at a fixed distance behind its write
address. Each word is read 2 * floor(L / 2) + 3 cycles after its write, and
the fine alignment adds four cycles for an even L and five for an odd one,
so every sample leaves exactly L + 7 cycles after it entered, whatever the
start address (``nle_sample_delay_check.read_distance``, case
``assertion_delay_older``). Within that distance after a reset, at most 243
cycles, only places that have not been written since the reset are read
(``nle_sample_delay_check.early_read_stale``, case
``assertion_delay_newer``). A different start address changes only which of
these stale places are read. Their samples leave while the delayed sample
valid is low, which the bench checks at ``eq_out`` in every cycle (slice,
``rtl/nle_sample_delay.sv``).

The top holds ``win_valid`` low while the slice is in reset
(``nle_slice_output_check.window_low_in_reset``, case
``assertion_output_window``), and the shortest legal reset holds the
slice's ``rst`` for more than 20 ``clk`` cycles
(``nle_slice_output_check.reset_length``, case ``assertion_output_reset``).
A slice output valid pipeline that loses its reset is therefore filled with
zeros from its input within 8 cycles, before the reset ends
(``nle_slice_output_check.valid_clear_in_reset``, case
``assertion_output_valid``). Only a shorter reset could show it (slice,
``rtl/nle_slice_output.sv``).

The cases are listed in the table below. Each is a patch that
``check-assertions`` applies to a copy of the RTL and the bench.

============================ ==============================================
Case                         Deliberate bug
============================ ==============================================
``assertion_lms_gate``       the surviving mutant, gate enable held high
``assertion_lms_stop``       the engine stops one group early
``assertion_lms_last_stage`` ``busy`` without the last stage
``assertion_delay_older``    read address one word further back
``assertion_delay_newer``    read address one word nearer its write
``assertion_output_window``  window valid without its reset
``assertion_output_reset``   bench resets of 12 ns
``assertion_output_valid``   output valid stages held during the reset
============================ ==============================================

The checkers are not part of the sign-off bench, which must not reach inside
the design, so they do not count in its mutant check. In the first release
run of 1.1 (commit ``1e2c369``) and in the release run of commit ``82335cd``,
30 of 30 and 19 of 20 mutants are
caught at the top and 30 of 30 and 18 of 20 at the slice, the three mutants
above survive, and the bench covers every line and branch of the RTL at both
levels (545 lines and 166 branches at the top, 126 and 23 at the slice).

1.2 Revision 2
--------------

Revision 2 is tested by the bench above with ``eco/revision_2/bench.patch``
applied, on the RTL with ``eco/revision_2/rtl.patch`` (specification,
section 13.1). ``make revision-2`` writes both copies to
``build/revision_2``, and ``designs/nle_slice_meco.json`` and
``designs/nle_meco.json`` name them, with every run of the table above and
one more, ``+test=revision``. The bench of revision 1 stays as it is and
still passes on revision 1.

The patch changes only what depends on the revision: the ``ID`` value, the
model's output, whose lowest component is -127, and the model self-test that
expected -128 at the output. The model keeps the sample before the clip and
forms every snapshot error from it. A snapshot is taken from the output, so
a component that reads -127 there came from -128 or -127. With the
correction off the input sample tells which. With the correction on while
the engine adapts, the coefficients in use are not known exactly, so the
model forms both errors, and where their steps differ the buffer is
undecided and its coefficients are taken as read. Each run prints the count
of undecided buffers, and the run ``+test=revision`` fails on any. Of the
twelve runs on the patches of commit ``5ccd8fe``, only ``+test=errscale``
had one.

The run ``+test=revision`` reads ``ID``, drives extreme samples through the
widest products with the correction on and then off, and captures a buffer
of clipped samples with the correction off. It counts each case of the
specification, section 13.1, and fails on a case that it never reached.

The figures of CI on commit ``04d8f58`` (``build/ci``, run from an empty
build folder) are given in the table below, beside those of revision 1 from
the same run. The three surviving mutants are those of section 1.1.

============== ============== ============== ============== ==============
Level          Lines          Branches       Mutants, all   Control
============== ============== ============== ============== ==============
slice          126 of 126     23 of 23       30 of 30       18 of 20
slice, rev. 2  127 of 127     25 of 25       30 of 30       18 of 20
top            545 of 545     166 of 166     30 of 30       19 of 20
top, rev. 2    546 of 546     168 of 168     30 of 30       19 of 20
============== ============== ============== ============== ==============

No mutant of that draw falls on the clip itself, which
``check-revision-2-cases`` covers instead (section 2).

2 Own checks
============

The checks below cover what the sign-off command does not measure. Each is
a make target of ``tests/checks.mk``, ``tests/flat.mk``, ``eco/eco.mk`` or
``eco/revision.mk`` and has a self-test that must fail on a spoiled input.

============================ ======================================================
Target                       Check
============================ ======================================================
``check-scan``               Traces every chain of a stitched netlist and shifts a
                             pattern through it at 10 ns with the kit's cell
                             models. Each chain must return the pattern after
                             exactly its traced length, with its polarity.
``check-four-state``         Starts every register unknown, asserts both resets
                             for 20 ns and checks that ``eq_out_valid``,
                             ``ovl_n_out_valid``, ``ovl_s_out_valid``,
                             ``cfg_req_ready`` and ``cfg_rsp_valid`` are known from
                             the third edge after the reset is asserted, with and
                             without traffic.
``check-assertions``         Runs every bench run with the checkers of section 1.1
                             bound into the design, then one run of each
                             ``tests/cases/assertion_*.patch`` on a copy of the
                             RTL. The runs of the design must pass, and each
                             patched run must fail with the message of the
                             assertion that its header names.
``check-targets``            SLVT share of cells, cells per level and in all
                             against the estimates of the specification and the
                             slice's starting utilization.
``check-flat-timing``        Times the top with the four slices flat, in both
                             modes at SS, TT and FF, beside the same run with the
                             slices' timing views. Setup and hold must not be
                             negative. Writes the clock arrival table by register
                             group and fails where the slices' and the top's mean
                             arrivals differ by more than 10 ps.
``check-flat-timing-eco``    The same on the ECO'd slices in the ECO'd top, with
                             the updated kit's Liberty and extraction rules.
``eco-banned``               No banned cell in the ECO'd netlists and DEF.
``check-floorplan``          Outline, notch share, channels between slices, pin
                             sides, macro orientation, keep-outs, routing layers,
                             scan chains and window register copies, and at the
                             top that every south overlap pin faces its north
                             partner at the same x and layer (review S5).
``check-power-up``           A four-state run of the RTL from power-up with the
                             memories' contents unknown, the LMS on at
                             ``DECIMATION`` 1 and both streams started at once, in
                             three runs. No coefficient may become unknown, and
                             the coefficients must be bit-exact against the model
                             once the delay line has been written through (review
                             R5). Fails on ``tests/cases/power_up_*.patch``.
``check-bench-cases``        Each ``tests/cases/bench_*.patch`` is a deliberate
                             bug that the bench run named in its header must
                             catch, while the same run passes on the design.
``check-revision-2-cases``   Each ``tests/cases/revision_2_*.patch`` is a wrong
                             revision 2 in a copy of the patched RTL (the clip
                             only with the correction on, the error formed from
                             the clipped sample), which the patched bench's run
                             ``+test=revision`` must catch while it passes on
                             revision 2.
``check-banned-cells``       Derives the banned cells from the installed kit by
                             the specification's rules (function, input count,
                             drive, area, threshold voltage) and fails where that
                             set differs from the specification's list or from
                             the update script's (review S3). Fails on the lists
                             ``tests/cases/banned_cells_*`` with one cell taken
                             out.
``check-links``              Times the overlap links between two blocks that
                             stand as specification section 9.5 says, in both
                             directions and for both link kinds (in a column and
                             at the fold), from the hand-off views of the top
                             before and after the ECO: setup at SS and hold at FF
                             on every data bit and valid, with the arrangement's
                             link wire. Fails on a negative slack or a pin
                             without its partner. With ``LINK_PAIRING=name`` it
                             pairs the pins by name and runs each column wire
                             along the channel by the pins' offset, which times
                             the views of a layout whose pins do not face. Its
                             self-tests fail on resistive wires and, by name, on
                             a view whose south overlap pins stand 300 um east
                             of their partners
                             (``tests/cases/link_check_apart.awk``, review S5).
``column-b-drop``            Writes the bump feed points at column B's offset and
                             four other shifts of the array, and runs the sign-off
                             command's drop check alone on each (review C3), on
                             the top before the ECO with its sign-off
                             configuration and on the ECO'd top with the ECO's.
                             ``column-b-drop-top`` and ``column-b-drop-eco`` run
                             one top each. Its self-test must give the committed
                             feed points at the chip's origins and must stop on
                             ``tests/cases/feed_points_no_m9.def``. Not part of
                             ``make signoff``, since it takes about 70 minutes
                             for each top.
============================ ======================================================
