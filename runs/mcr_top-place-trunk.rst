..
   ----------------------------------------------------------------------
   mcr_top-place-trunk.rst    Top placement and clock trunk, first runs
   ----------------------------------------------------------------------

=====================================
mcr_top placement and clock trunk
=====================================

1 Setup
=======

The runs took the top RTL as synthesized by the team's script (9,020 cells,
2,547 registers) with the partition as a black box. No partition abstract
existed yet, so the partition was a stand-in of the planned outline
(286.2 x 52.65 um, 1,241 pins) made in the build folder. Its Liberty view has
arcs that sit exactly on the partition's budgets, assuming 200 ps of trunk and
250 ps of internal insertion. All figures below rest on that stand-in and on
the typical-only table macro view, so they are estimates. Placement timing is
at the slow corner with estimated wires and ideal clocks, and the partitions'
clock pins are taken 250 ps early (the constraints' pre-tree latency).

The die came out at 587.088 x 293.490 um, with channels of 10.152 um and a
spine of 180.09 um.

2 Merge spread over the spine
=============================

The first placement had no regions. The hold decision's cells spread between
the four partitions' input pins, and the worst path ran from one head status
register to another over 1,334 um of wire for 223 um of distance.

::

  u_merge.head_status[48]$_DFF_P_/D   slack -628.7 ps
  register_cost 58.2  logic 381.6  buffer 544.5  wire 372.8  detour 5.99

A region for the merge registers between the inner table macros, and one for
the table registers in the two decode channels, pulled the logic in. With the
full macro height (166 um) the path still crossed the region from north to
south three times. A region 72 um tall at the spine centre cured most of it.

The table below gives the placement timing of the three runs.

============================== ========== ============ ===================
Run                            WNS (ps)   TNS (ps)     worst endpoint
============================== ========== ============ ===================
no regions                     -628.7     -153,629     u_merge.head_status
merge region 166 um tall       -408.1     -137,183     u_merge.head_status
merge region 72 um tall        -53.2      -81,060      u_table.ring_read_data
============================== ========== ============ ===================

About -79,000 ps of the last TNS comes from the 3,712 copy outputs at -22 ps
each. The stand-in's arc of 723 ps is derated by 5% at the top (759 ps), which
leaves the port buffer 22 ps short of the 60 ps between the partition's 440 ps
output budget and the top's 380 ps. A real partition must meet its copy budget
with that derate in hand, or the copy outputs fail at the top.

3 Clock trunk
=============

The trunk runs from the clk port on the north edge (x = 293.544 um) to a
BUFx12f in the channel, a BUFx12f at the spine centre, one BUFx12f each way
along the H on M6 and M7, and one BUFx12f under each pair of partition clock
pins. The trunk nets are held to M6 and M7 and timed on those layers.

The table below gives the arrivals at the slow corner after placement, with
estimated wires.

============================== ============ ==========
Point                          At (um)      Arrival
============================== ============ ==========
clk_trunk_north                293.5, 263.1 35.6 ps
clk_trunk_centre               293.5, 146.8 69.9 ps
clk_trunk_centre_west / east   291.5, 295.5 94.0 / 92.7 ps
clk_trunk_west / east          145.3, 441.6 146.0 / 140.3 ps
partition clk pins             inner edges  153.6, 147.8, 153.1, 147.8 ps
top tap root (6 delay stages)  293.5, 144.8 285.0 ps
============================== ============ ==========

The trunk insertion to the partitions' clk pins is 148 to 154 ps (mean
150.6 ps), below the plan's 200 ps and far below the 360 to 440 ps estimated
for unbuffered wires. With 595 ps of flat insertion this leaves the partition
about 440 ps, or 250 ps with 190 ps to spare for its root gates. The top's tap
is delayed to 285 ps so that its own tree (taken as 120 ps) ends near the
partitions' 400 ps. The chain length is set by the script from the measured
trunk.

4 First tree below the tap
==========================

A first tree was built from the tap root, the spine gate's output and the
ring_clk port, with the table macros taken off their net while it was built.
Its figures are given in the table below.

============================== =================== ========== =========
Tree                           Sinks               Latency    Skew
============================== =================== ========== =========
tap root (ungated)             365                 172 ps     2.8 ps
spine gate output              2,009               133-153 ps 20.3 ps
ring_clk                       178                 225-259 ps 33.7 ps
============================== =================== ========== =========

The gated tree hangs below the gate, which is itself one of the tap's sinks,
so the gated registers end about 180 ps after the ungated ones (the timer
reports the clk registers 464 ps apart, the partitions' pins included). The
gate must be fed from the delay chain, early enough that the gated tree ends
with the ungated one. The run then stopped in detailed placement after hold
repair (DPL-0033), which was not diagnosed.

5 Not checked
=============

Routing, hold at the fast corner and the shift mode were not run.
Scan swap and stitching of the top's registers were not run. The trunk figure
rests on estimated wires, not on extraction, and on the stand-in's clock pin
load. Power grid drop was not analysed.
