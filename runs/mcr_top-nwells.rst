..
   ----------------------------------------------------------------------
   mcr_top-nwells.rst    N-wells of the merged top and their taps
   ----------------------------------------------------------------------

====================================
mcr_top n-wells and their taps
====================================

1 Starting point
================

The lvs check of the top's sign-off run fails its wells item, while the
partition's own run passes the same item on the GDS that the top merges.
The line below is from a run of lvs alone on the current base layouts
(``signoff run signoff/mcr_top.toml --only lvs -j 2 -v``, out folder
build/h4/lvs-base, 258 s). It gives the same figure as the second whole
run of the top.

.. code-block:: text

   fail wells: 1964 n-wells reach no tap (fill every row): 448.146,246.78 um,
        448.146,241.38 um, 448.146,249.48 um, 448.146,250.56 um, 448.146,247.32 um
        and 1959 more
   note: traced to their pins, and not checked inside: mcr_part

The first whole run of the top reported 1972 wells, on a GDS that has since
been merged again and was not kept. The failover top's layout of this record
reports 2024 (2,032 on the final layout, ``runs/closing-run.rst``), with
448.092,253.26 um as its fifth place. The check prints five places only.

2 Count in the merged GDS
=========================

``make count-wells`` (scripts/count_wells.py) merges the n-well layer (1/0
in the platform's layer properties) of the flattened top GDS and assigns
each instance of TAPCELL_ASAP7_75t_L to the well that holds the centre of
the tap's own n-well shape. A well belongs to a partition copy when it lies
inside that copy's outline. Each copy is then held well for well, by outline
and tap count, to the partition's own GDS (build/mcr_part/final.gds). The
results on build/mcr_top/final.gds are given in the table below.

.. code-block:: text

   level        origin (um)        orient   wells  untapped   taps  taps a well  own GDS
   u_part0      2.160,238.950      r0         548         0   2700         4-31  same
   u_part1      302.832,238.950    r0         548         0   2700         4-31  same
   u_part2      2.160,58.860       m0         548         0   2700         4-31  same
   u_part3      302.832,58.860     m0         548         0   2700         4-31  same
   top                                       2202         0  14932         4-44
   mcr_part own                               548         0   2700         4-31
   PASS wells mcr_top: 0 of 4394 n-wells hold no tap, 25732 taps

Every well of the merged GDS holds at least four taps, and no tap lies
outside a well. The 548 wells of a partition copy are of the kinds in the
table below. The short wells lie in the columns between the queue macros
and beside the outer macros, and each has a tap pair at both ends.

=============================== ====== ============
Well (width x height, um)       Count  Taps a well
=============================== ====== ============
17.226 x 0.27, between macros   336    4
17.172 x 0.27, centre column    56     4
8.640 x 0.27, east edge         56     4
8.532 x 0.27, west edge         56     4
289.764 x 0.27, full width      40     15
289.764 x 0.27, full width      2      20
289.764 x 0.27, full width      1      31
289.764 x 0.135, top row        1      13
=============================== ====== ============

The failover top (build/mcr_top-failover/final.gds against
build/mcr_part-failover/final.gds) gives the same table. Its partition has
the same wells and taps as the base partition.

3 Comparison with the check's list
==================================

Every place that the check prints is the centre of a well inside u_part1.
The places of the base run are listed below, from the same script with the
run's report.

.. code-block:: text

   448.146,246.780 um  u_part1 at 145.314,7.830     well 289.764 x 0.270 um, 15 taps
   448.146,241.380 um  u_part1 at 145.314,2.430     well 289.764 x 0.270 um, 15 taps
   448.146,249.480 um  u_part1 at 145.314,10.530    well 289.764 x 0.270 um, 15 taps
   448.146,250.560 um  u_part1 at 145.314,11.610    well 289.764 x 0.270 um, 15 taps
   448.146,247.320 um  u_part1 at 145.314,8.370     well 289.764 x 0.270 um, 15 taps

The fifth place of the failover run (448.092,253.26 um) is a 17.172 um well
of the centre column with 4 taps. The counts are multiples of the four
copies (1964 = 4 x 491, 1972 = 4 x 493, 2024 = 4 x 506) but fall short of
the 4 x 548 = 2192 wells of the copies. The check therefore treats the four
copies alike and passes 57, 55 and 42 wells of each, although the partition's
wells and taps are the same in all three GDS files. Which wells it passes
could not be found from five places. They are not the wells nearest the
top's own wells or taps: no partition well lies within 1 um of a top-level
well, and 156 of each copy lie within 2 um of a top-level tap.

4 Cause
=======

The finding is a fault of the sign-off command, not of the layout. Every
well that it reports and could be located holds 4 to 31 taps in the merged
GDS, each partition copy matches the partition's own GDS well for well, and
the partition's own lvs run passes wells on that GDS (0 n-wells reach no
tap, build/signoff/mcr_part). The top's note says that the check does not
look inside mcr_part, yet its wells item counts wells of the partition, so
its tap search does not take the taps placed inside a hardened block. The
layout was not changed, and no taps were added.

The open item becomes a fault of the command, with the partition's own run
and ``make count-wells`` standing in for the top.

5 Own check on a bad input
==========================

``make count-wells-fails`` writes a copy of the merged GDS in which the 15
taps of the full-width well at y = 7.83 um are taken out of the partition
cell (tests/cases/wells/untap_row.py), so that each of the four copies has
one well without a tap. The script must then exit 1 with the line below,
and did.

.. code-block:: text

   removed 15 taps of mcr_part at y = 7.83 um, wrote build/h4/own/bad/wells/final.gds
   count-wells-fails (untap_row) PASS: the check failed as it must
   FAIL wells mcr_top: 4 of 4394 n-wells hold no tap, 25672 taps

6 Not checked
=============

The script counts a tap by its n-well shape and does not trace the tap's
supply pin. The tie of each partition tap to VDD is covered by the
partition's own lvs run, and the tie of the top's own taps by the top's
opens item, which passes. Since the check prints only five places, its
1964 wells were not all located, and some of them could lie at the top
level, although the count finds no top-level well without a tap. The
first run's GDS (1972 wells) was not kept and was not counted. No sign-off
run was made on a changed layout, because no layout change was needed.
