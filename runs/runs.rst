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
last column. Area is the design area of cells, macros and partitions, and
overflow counts gcell edges over the physical tracks.

===================================== ======== ========= ====== ======== ===== ======== === ========== ===================
Run                                   Level    Stage     WNS    TNS      Hold  Overflow DRC Area (um2) Record
===================================== ======== ========= ====== ======== ===== ======== === ========== ===================
top place, no regions, stand-in       mcr_top  placement -628.7 -153,629 --    0.077    --  --         mcr_top-place-trunk
top place, 166 um region, stand-in    mcr_top  placement -408.1 -137,183 --    --       --  --         mcr_top-place-trunk
top place, 72 um region, stand-in     mcr_top  placement -53.2  -81,060  --    0.077    --  --         mcr_top-place-trunk
partition first layout                mcr_part placement +90.7  0        -13.7 --       --  8,560      mcr_part-layout
partition first layout                mcr_part route     +62.0  0        +8.0  0        0   8,839      mcr_part-layout
top tree as left, stand-in            mcr_top  tree      -772   -439,267 -701  --       --  --         mcr_top-cts-route
top branches balanced, stand-in       mcr_top  tree      -127   -468,184 -54   --       --  --         mcr_top-cts-route
top macro clock buf., stand-in        mcr_top  glob. rt. -24    -57,979  -8    0        --  --         mcr_top-cts-route
top GR repair_design                  mcr_top  glob. rt. -59    -61      +5    0        --  --         mcr_top-cts-route
top no GR repair_design               mcr_top  glob. rt. +30    0        +10   0        --  80,856     mcr_top-cts-route
top table macros on tracks            mcr_top  det. rt.  +49    0        +9    0        271 80,815     mcr_top-cts-route
top rows off the port edges           mcr_top  final     +25.9  0        +9.1  0        0   80,747     mcr_top-cts-route
top shift hold stage                  mcr_top  final     +33.8  0        +2.6  0        0   81,132     mcr_top-cts-route
top scan ports 400 ps in func         mcr_top  final     -101.8 -438     +6.8  0        0   80,851     mcr_top-cts-route
top scan ports 200 ps in func         mcr_top  final     +14.6  0        +7.8  0        0   80,763     mcr_top-cts-route
top second partition abstract         mcr_top  final     +59.5  0        +5.6  0        0   80,712     mcr_top-cts-route
failover partition                    mcr_part placement +66.2  0        -13.4 --       --  9,275      mcr_part-failover
failover partition                    mcr_part final     +91.5  0        +6.8  10       0   9,534      mcr_part-failover
top on the failover partition         mcr_top  final     +10.9  0        +5.6  --       0   80,712     mcr_part-failover
top GDS merged over shared cells      mcr_top  final     --     --       --    --       --  80,712     mcr_top-ir-wells
partition after ring node fix         mcr_part final     +31.0  0        +10.4 0        0   8,795      gatesim-ring-reset
partition sign-off run 4              mcr_part sign-off  +43.3  0        +9.0  --       0   8,717      gatesim-ring-reset
top after ring node fix               mcr_top  final     +14.5  0        +7.8  0        0   80,712     gatesim-ring-reset
top sign-off run 2                    mcr_top  sign-off  +20.5  0        +7.1  --       0   80,712     gatesim-ring-reset
failover partition sign-off run 3     mcr_part sign-off  +49.6  0        +9.8  --       0   9,365      mcr_part-failover
failover top laid out again, lead +20 mcr_top  sign-off  +2.3   0        +3.9  --       0   80,712     mcr_part-failover
failover partition, refusal fix       mcr_part sign-off  +70.8  0        +7.0  --       0   9,407      failover-fixes
failover top at base balance, lead 0  mcr_top  sign-off  +35.6  0        +8.4  --       0   80,778     failover-fixes
top M8 and M9 every 10.8 um           mcr_top  sign-off  +19.0  0        +6.5  --       0   --         mcr_top-ir
top n-wells counted in merged GDS     mcr_top  lvs       --     --       --    --       --  --         mcr_top-nwells
failover partition, gated delay line  mcr_part final     +75.8  0        +7.0  --       0   9,428      failover-fixes
flat timing, both modes and clocks    mcr_top  final     +31.6  0        +7.3  --       --  --         flat-timing
flat timing, failover                 mcr_top  final     +38.8  0        +7.3  --       --  --         flat-timing
release 1.0 partition                 mcr_part sign-off  +43.3  0        +9.0  --       0   --         release-1.0
release 1.0 failover partition        mcr_part sign-off  +79.1  0        +6.5  --       0   --         release-1.0
release 1.0 top                       mcr_top  sign-off  +19.0  0        +6.5  --       0   --         release-1.0
release 1.0 failover top              mcr_top  sign-off  +54.9  0        +8.3  --       0   --         release-1.0
after 1.0 partition                   mcr_part sign-off  +43.3  0        +9.0  --       0   --         after-1.0
after 1.0 failover partition          mcr_part sign-off  +79.1  0        +6.5  --       0   --         after-1.0
after 1.0 top                         mcr_top  sign-off  +19.0  0        +6.5  --       0   --         after-1.0
after 1.0 failover top                mcr_top  sign-off  +54.9  0        +8.3  --       0   --         after-1.0
closing dff91bb partition             mcr_part sign-off  +43.3  0        +9.0  --       0   --         closing-run
closing dff91bb failover partition    mcr_part sign-off  +79.1  0        +6.5  --       0   --         closing-run
closing dff91bb top                   mcr_top  sign-off  +19.0  0        +6.5  --       0   --         closing-run
closing dff91bb failover top          mcr_top  sign-off  +54.9  0        +8.3  --       0   --         closing-run
repeat fe1eaad partition              mcr_part sign-off  +43.3  0        +9.0  --       0   --         closing-run
repeat fe1eaad failover partition     mcr_part sign-off  +79.1  0        +6.5  --       0   --         closing-run
repeat fe1eaad top                    mcr_top  sign-off  +19.0  0        +6.5  --       0   --         closing-run
repeat fe1eaad failover top           mcr_top  sign-off  +54.9  0        +8.3  --       0   --         closing-run
hold causes, partition                mcr_part final     +63.6  0        +5.8  --       0   8,649      hold-closure
hold causes, failover partition       mcr_part final     +32.5  0        +5.2  --       0   9,267      hold-closure
hold causes, partition sign-off       mcr_part sign-off  +58.5  0        +4.0  --       0   --         hold-closure
hold causes, failover part. sign-off  mcr_part sign-off  +44.7  0        +3.0  --       0   --         hold-closure
failover top, shift hold padded       mcr_top  final     -21.3  -106     +9.3  --       0   --         hold-closure
hold causes, top                      mcr_top  final     +22.8  0        +6.8  --       0   80,656     hold-closure
hold causes, failover top             mcr_top  final     +22.1  0        +8.2  --       0   80,572     hold-closure
hold causes, top sign-off             mcr_top  sign-off  +25.9  0        +5.8  --       0   --         hold-closure
hold causes, failover top sign-off    mcr_top  sign-off  +17.0  0        +9.3  --       --  --         hold-closure
release 1.1 partition                 mcr_part sign-off  +58.5  0        +4.0  --       0   --         release-1.1
release 1.1 failover partition        mcr_part sign-off  +44.7  0        +3.0  --       0   --         release-1.1
release 1.1 top                       mcr_top  sign-off  +25.9  0        +5.8  --       0   --         release-1.1
release 1.1 failover top              mcr_top  sign-off  +17.0  0        +9.3  --       0   --         release-1.1
===================================== ======== ========= ====== ======== ===== ======== === ========== ===================

Runs that judged no layout stage have records of their own: the failover
bench and its mutants (``failover-bench``), the whole block's idle power
(``idle-power``), the scan order and capture check (``scan-check``), the
hand-off read-back (``handoff``) and the proofs of the surviving mutants
(``survivor-proofs``).

The release runs of every level, which judged no layout stage either, are
recorded in ``release-1.0``. The layouts of release 1.1, with the hold
buffers taken back to their causes, are recorded in ``hold-closure``, and
its closing run from a clean checkout of commit b0a82c3 in
``release-1.1``. The closing run of the current design, on
commit dff91bb, is recorded in ``closing-run``, with its repeat on commit
fe1eaad on a replaced build host (section 4 there).
