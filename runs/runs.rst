..
   ----------------------------------------------------------------------
   runs.rst    Table of layout runs of both levels
   ----------------------------------------------------------------------

==============
Layout runs
==============

Each row below is one run that reached the stage named, with the figures that
its own reports gave. Timing is setup at the slow corner (SS, 0.63 V, 100 C)
and hold at the fast corner, in ps. A dash marks a figure that the stage does
not produce. Rows marked "stand-in" were timed against a stand-in partition
abstract and are estimates. The record of each decisive run is named in the
last column.

================================== ======== ========= ====== ======== ===== ======== === ========== ===================
Run                                Level    Stage     WNS    TNS      Hold  Overflow DRC Area (um2) Record
================================== ======== ========= ====== ======== ===== ======== === ========== ===================
top place, no regions, stand-in    mcr_top  placement -628.7 -153,629 --    0.077    --  --         mcr_top-place-trunk
top place, 166 um region, stand-in mcr_top  placement -408.1 -137,183 --    --       --  --         mcr_top-place-trunk
top place, 72 um region, stand-in  mcr_top  placement -53.2  -81,060  --    0.077    --  --         mcr_top-place-trunk
partition first layout             mcr_part placement +90.7  0        -13.7 --       --  8,560      mcr_part-layout
partition first layout             mcr_part route     +62.0  0        +8.0  0        0   8,839      mcr_part-layout
================================== ======== ========= ====== ======== ===== ======== === ========== ===================
