..
   ----------------------------------------------------------------------
   mcr_top-ir.rst    Top static drop and supply grid
   ----------------------------------------------------------------------

======================================
mcr_top static drop and supply grid
======================================

1 Starting point
================

The ir check of the sign-off command was run again on the routed base top
(build/h3/ir-before) and still fails as before, with slightly changed
figures. The report gave these lines.

.. code-block:: text

   fail drop/VDD: 6.0681 % (at most 2), 42.5 mV at u_part1 (448.146, 264.687)
   fail drop/VSS: 6.2464 % (at most 2), 43.7 mV at u_part2 (147.474, 33.507)
   note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin shapes on M9

The earlier run read 6.075% and 6.252%. The partition's power in its own
sign-off run is now 47.76 mW, against 47.81 mW then. The cause of the
failure is unchanged: each partition's current enters one node that is tied
to the middle of every M6 pin strap.

2 Own check
===========

``make ir-top`` now keeps every convention of the command but one. The grid
is fed over the whole of the top's M9 pin straps, the layers take the
command's sheet resistances (M8 and M9 at 0.401 ohm a square, V8 at 6.3 ohm),
the cells take the workload's power and each table macro takes the workload's
figure plus 2.5 mW. The one change is that each partition's current is
shared by loads every 2.16 um along its M6 straps. The partition's own drop,
read from its own sign-off run (0.389% on VDD, 0.353% on VSS), is added and
the sum is held to 3%.

``make ir-top-bumps`` runs the same analysis fed from the bump plan of the
integration notes (43.2 um pitch, VSS half a pitch east of VDD, 16 um pads)
instead of the pin straps. Under the command's sheet resistances the old grid
read 2.213% on VSS there, above the 2.016% of the earlier estimate, which took
the extraction rules' lower M8 and M9 figures.

The bad case with one M7 strap in four had stopped on PSM-0069, because
removing whole M7 straps left cell rails in the spine unconnected. It now
removes only the M6 to M7 cuts onto the partitions' straps under three M7
straps in four (840 cuts a rail), so that every shape stays connected, and it
fails on its drop.

3 Grid change
=============

The worst point of the bump-fed analysis was the partition strap at the
south-west corner (8.14, 14.61 um). The outer VSS bump column lies 38 um from
the west edge and 39 um from the east edge, and the current of that band can
only reach it along the M8 straps. A trial that widened the M8 and M9 straps
to 3.2 um inside the analysis read 1.449% on VSS. The grid script cannot
draw them so wide, because the kit limits M8 and M9 to 2 um (PDN-0107). So
the M8 and M9 straps keep their 1.6 um width and now repeat every 10.8 um for
each rail, where they repeated every 21.6 um. The cuts keep their pitches
(0.114 um between M8 and M9). Both revisions of the top take this grid,
since they are laid out from the same grid script.

The base top was laid out again from the grid stage (build/mcr_top), and the
grid, ir, slack, electrical and routing checks were run on it
(build/h3/after). The own analyses of that layout gave these lines.

.. code-block:: text

   net    top %     mV  at                          x um    y um  partition %   sum %  verdict
   VDD    0.799   5.59  clkbuf_leaf_101__03180_   318.33  184.95        0.389   1.188  PASS
   VSS    1.051   7.36  clkbuf_1_1_0_clk_tap_roo  277.99  185.22        0.353   1.404  PASS

The worst points are now clock buffers in the spine, and the corner no longer
sets the figure. The results before and after the change are given in the
table below.

============================== =========== =========== =========== ===========
Figure                         Before VDD  Before VSS  After VDD   After VSS
============================== =========== =========== =========== ===========
own check, pin feed            0.916%      1.023%      0.731%      0.958%
own check, pin feed, with      1.305%      1.376%      1.120%      1.311%
partition (at most 3%)
bump estimate                  1.293%      2.213%      0.799%      1.051%
bump estimate, with partition  1.682%      2.566%      1.188%      1.404%
sparse case (must fail)        --          --          4.054%      4.381%
sign-off ir                    6.068%      6.246%      0.74%       0.98%
============================== =========== =========== =========== ===========

The top's timing changed little, as the table below shows (sign-off slack
check, worst over modes and corners).

=================== ========== ==========
Figure              Before     After
=================== ========== ==========
setup slack         +20.5 ps   +19.0 ps
hold slack          +7.1 ps    +6.5 ps
router violations   0          0
=================== ========== ==========

4 Not checked
=============

The sign-off ir check passed on the new layout, but that pass is not
evidence. In that run the partitions took no power (``u_part0`` to
``u_part3`` at 0.0 W, 17.2 mW in all against 208 mW before), so its figures
are those of the top's own cells alone. The cause was not found. The pending
row therefore stays, and the command must be run again with the power check
to show whether the partitions' load is back.

The own analyses of the new layout took the cell powers of the workload on
the old layout, so cells added by the new layout take no power. The bump plan
is an assumption, since the chip's plan is not known. Current density was
not judged. The top's drc check was started at the end of this work, and its
result is not part of this record. The failover top was not laid out again
on the new grid. (Later runs loaded the partitions again, read 3.97% and
4.48% in the command, and laid out both tops on this grid,
``runs/release-1.0.rst`` and ``runs/closing-run.rst``.)
