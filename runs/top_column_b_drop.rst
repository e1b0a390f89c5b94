.. ============================================================================
.. top_column_b_drop.rst : the top's static drop at other bump offsets
.. ============================================================================

==========================================================
Run record: the top's drop at the bump offsets of column B
==========================================================

1 Why
=====

The sign-off drop check of the top feeds the supply at the bump pads of the
chip's array at one offset: the first VDD pad at 12.5 um and the first VSS
pad at 37.5 um from the die's lower left corner in x and y
(``flow/nle/bumps.tcl``). The blocks of column A stand at a pitch of 200 um,
four bump pitches, so all of them see that offset (specification, section
9.5). The blocks of column B are turned by 180 degrees, so they see the
array from their own corner at another offset, and where the chip puts the
column in x decides which. Review finding C3 had no run for any other
offset.

2 What was run
==============

``make column-b-drop`` (``tests/column_b.mk``) takes the routed top of the
working build of commit ``02e6798`` plus the files of this record
(``build/nle/final/nle.odb``, before the ECO; the design files equal those
of that commit) and writes the bump feed points at each offset below with
``flow/nle/feed_points_offset.tcl``. That script places the pads as
``flow/nle/feed_points.tcl`` does, at a given origin of each rail, also
where pads hang over the west and south edges. For each offset it runs the
sign-off command's drop check alone on a copy of ``signoff/nle.toml`` that
includes the offset's feed points in place of ``signoff/nle.power.toml``:
``signoff run ... --only ir -j 4``, one run at a time. Each run took about
15 minutes.

Before the offsets, the target's self-test writes the feed points at the
chip's own origins, which must equal ``signoff/nle.power.toml``, and feeds
the script a die whose rails have no M9 strap
(``tests/cases/feed_points_no_m9.def``), on which it must stop without
writing a file. Both passed.

The offsets are:

* ``column_a``: the chip's origins, as in the sign-off runs.
* ``column_b``: the block turned by 180 degrees with its die's corner on a
  whole bump pitch of the chip, so that a pad at (x, y) of the array stands
  at the die's width less x and height less y. With the die of 291.5 by
  291.5 um that puts the first VDD pad at (29.0, 29.5) and the first VSS
  pad at (4.0, 4.5).
* Four shifts of both rails from column A's origins, by 40 and 10 um,
  20 and 40 um, 20 and 10 um, and 40 and 30 um in x and y (modulo the
  50 um pitch), which stand for other places of column B in x and y.

3 Result
========

Every offset passes the top's limit of 1.5% on both rails. The figures are
the drop check's own, with the point of the worst drop.

============= ================ ======== ======== ===============================
Offset        First VDD pad    VDD      VSS      Worst place
============= ================ ======== ======== ===============================
column_a      12.5, 12.5       1.046%   1.099%   snapshot memories, VSS
column_b      29.0, 29.5       1.073%   1.061%   snapshot memories, VDD
shift_40_10   2.5, 22.5        1.194%   0.987%   snapshot memories, VDD
shift_20_40   32.5, 2.5        1.070%   1.159%   snapshot memories, VSS
shift_20_10   32.5, 22.5       1.083%   1.062%   snapshot memories, VDD
shift_40_30   2.5, 42.5        1.149%   1.056%   snapshot memories, VDD
============= ================ ======== ======== ===============================

The worst drop lies at the snapshot error memories
(``u_snapshot.g_buffer[*].u_error.u_macro``) at every offset but one rail
of ``shift_40_10`` and of ``shift_20_40``, where it lies in a slice. The
worst figure, 1.194% on VDD at ``shift_40_10``, leaves 0.31 points to the
limit, and column B's own offset (1.073%) differs from column A's by
less than 0.03 points.

4 What this does not cover
==========================

* The runs read the top before the ECO. In release 1.0 the ECO raised the
  top's drop from 1.12% to 1.19% at column A's offset, and no offset run
  was made on the ECO'd top. Section 6 adds the ECO'd top of release 1.1.
* The column A figures of these runs (1.046% and 1.099%) are lower than
  those of the whole sign-off run of the same layout (1.050% and 1.110%),
  whose power check counts each slice at the 16.65 mW of the slice's own
  run. The cause of the difference was not examined; the offsets are
  compared with each other at the same settings.
* Six offsets were run, not every offset of the 50 um pitch. The slices'
  own drop (0.5% at most) comes on top, as for column A.

5 Release 1.1
=============

``make column-b-drop`` was run again on the routed top before the ECO of
commit ``115d7f7``'s files (the build of the record run of
``runs/signoff.csv``, whose files equal release 1.1's), whose overlap
output repairs and finish-stage swaps changed some cells but not the grid.
Every offset passes again, within 0.011 points of the figures above.

============= ======== ========
Offset        VDD      VSS
============= ======== ========
column_a      1.051%   1.110%
column_b      1.073%   1.061%
shift_40_10   1.195%   0.987%
shift_20_40   1.070%   1.159%
shift_20_10   1.084%   1.063%
shift_40_30   1.150%   1.057%
============= ======== ========

6 Release 1.1 after the ECO
===========================

``make column-b-drop`` now runs on both tops. ``column-b-drop-top`` judges
the top before the ECO as before, and ``column-b-drop-eco`` judges the
ECO'd top (``build/nle_eco/final/nle.odb``) on copies of
``signoff/nle_eco.toml``. That configuration includes the same feed points
(``signoff/nle.power.toml``), so the self-test and the offsets are the same,
but it reads the ECO's DEF, the updated kit's Liberty and extraction rules
and the ECO'd slice's views. The feed points written from the ECO'd top
equal those of the top before it at every offset, since the ECO keeps the
grid.

Both targets were run side by side on a copy of release 1.1's release build
(``/var/cache/nle-review-build``, copied from the release run of commit
``82335cd``), each one offset at a time with ``-j 4``. Each offset took 11
to 13 minutes, and each top about 70 minutes. Both self-tests passed. The
top before the ECO gave the figures of section 5 to the last digit, and
its ``column_a`` figures equal those of the release run's whole sign-off
of the top (1.0509% and 1.1103%). The ECO'd top's ``column_a`` figures also
equal those of the release run's sign-off of ``nle_eco``. The lines below
are from ``build/column_b_eco/shift_20_40.log``.

.. code-block:: text

   column B: drop at shift_20_40
   PASS  ir           2 of 2 items passed, 678 s
           pass drop/VDD: 1.247 % (at most 1.5), 8.73 mV at u_slice1 (155.709, 151.017)
           pass drop/VSS: 1.163 % (at most 1.5), 8.14 mV at u_snapshot.g_buffer[1].u_error.u_macro (165.967, 51.888)

Every offset passes the limit of 1.5% after the ECO too. The table below
gives the drop of each rail before and after the ECO, with the place of the
worst drop after it.

============= ======== ======== ======== ======== =============================
Offset        VDD      VDD      VSS      VSS      Worst place after the ECO
              before   after    before   after
============= ======== ======== ======== ======== =============================
column_a      1.051%   1.187%   1.110%   1.115%   u_slice3, VDD
column_b      1.073%   1.146%   1.061%   1.113%   u_slice1, VDD
shift_40_10   1.195%   1.198%   0.987%   1.150%   snapshot memories, VDD
shift_20_40   1.070%   1.247%   1.159%   1.163%   u_slice1, VDD
shift_20_10   1.084%   1.172%   1.063%   1.069%   u_slice1, VDD
shift_40_30   1.150%   1.216%   1.057%   1.109%   u_slice3, VDD
============= ======== ======== ======== ======== =============================

The ECO raises the VDD drop by up to 0.18 points (``shift_20_40``), and
the worst drop moves from the snapshot memories into the slices at five
of the six offsets, since the ECO'd slice draws more power (19.4 mW
against 16.6 mW in the release run's sign-off). The worst
figure, 1.247% on VDD at ``shift_20_40``, leaves 0.25 points to the limit.
Column B's own offset gives 1.146% after the ECO, below column A's
1.187%. The slices' own drop (0.42% at most after the ECO) comes on top,
as for column A, and, as in section 4, only six offsets were run.

7 Release 1.2 after the ECO
===========================

``make column-b-drop-eco COLUMN_B_CORES=2`` was run on the ECO'd top of
the build of commit ``54a7474`` (``/var/cache/nle-build``), whose files the
release run of release 1.2 rebuilt alike. The self-test passed and every
offset passes 1.5%, as the table below gives, with the worst place of each.

============= ======== ======== =======================================
Offset        VDD      VSS      Worst place
============= ======== ======== =======================================
column_a      1.049%   1.103%   snapshot error memories, VSS
column_b      1.069%   1.059%   snapshot error memories, VDD
shift_40_10   1.193%   0.930%   snapshot error memory 1, VDD
shift_20_40   1.009%   1.157%   snapshot error memory 1, VSS
shift_20_10   1.079%   1.058%   snapshot error memory 1, VDD
shift_40_30   1.146%   1.054%   snapshot error memory 1, VDD
============= ======== ======== =======================================

The worst figure is 1.193% on VDD at ``shift_40_10``, 0.054 points under
release 1.1's ECO'd top (1.247%), and the worst place went back from the
slices to the snapshot memories at every offset, since the ECO'd slice now
draws 18.5 mW in place of 19.4 mW in its sign-off. The top before the ECO
was not run again for release 1.2.

8 Release 1.2 before the ECO
============================

``make column-b-drop-top COLUMN_B_CORES=2`` was run from 12:47 to 13:29
UTC on the top of the working build of commit ``7a3d174``
(``/var/cache/nle-build``), whose layout inputs are those of release 1.2
(commit ``de1099c``) and whose top gave the same sign-off figures as that
release run. The self-test passed and every offset passes 1.5%, as the
table below gives, with the worst place of each.

============= ======== ======== =======================================
Offset        VDD      VSS      Worst place
============= ======== ======== =======================================
column_a      1.047%   1.101%   snapshot error memory 1, VSS
column_b      1.066%   1.057%   snapshot error memory 1, VDD
shift_40_10   1.191%   0.928%   snapshot error memory 1, VDD
shift_20_40   1.007%   1.155%   snapshot error memory 1, VSS
shift_20_10   1.076%   1.055%   snapshot error memory 1, VDD
shift_40_30   1.144%   1.052%   snapshot error memory 1, VDD
============= ======== ======== =======================================

The worst figure is 1.191% on VDD at ``shift_40_10``, 0.002 points under
the ECO'd top of section 7, and the snapshot error memories hold the worst
place at every offset before the ECO as after it.

9 Release 1.2
=============

``make column-b-drop COLUMN_B_CORES=2`` was run from 14:51 to 16:33 UTC
on the working build of the layout inputs of release 1.2 (commit
``9e93036``: the top whose hold repair pads only missed ends), beside the
release run, on the top before the ECO and then on the ECO'd top. The
self-test passed and every offset passes 1.5% on both, as the table below
gives. The worst place is one of the two snapshot error memories at
every offset.

============= ================= =================
Offset        Before the ECO    After the ECO
              VDD, VSS          VDD, VSS
============= ================= =================
column_a      1.046%, 1.100%    1.049%, 1.103%
column_b      1.066%, 1.057%    1.069%, 1.059%
shift_40_10   1.191%, 0.928%    1.193%, 0.930%
shift_20_40   1.007%, 1.154%    1.009%, 1.157%
shift_20_10   1.076%, 1.055%    1.078%, 1.058%
shift_40_30   1.144%, 1.051%    1.146%, 1.054%
============= ================= =================

The worst figure is 1.191% before the ECO and 1.193% after it, both on VDD
at ``shift_40_10``, as on the tops of sections 7 and 8.
