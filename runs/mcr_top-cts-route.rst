..
   ----------------------------------------------------------------------
   mcr_top-cts-route.rst    Top scan, clock tree, routing and finishing
   ----------------------------------------------------------------------

==============================================
mcr_top clock tree, routing and finishing
==============================================

1 Setup
=======

The top was taken from the placed trunk to a routed, filled layout by the
make targets ``place-top``, ``cts-top``, ``route-top`` and ``final-top``
(``eq-top`` for equivalence). The first runs used the stand-in partition
abstract. The routed partition's abstract (LEF, SS, TT and FF Liberty) then
appeared, and every figure not marked as a stand-in run comes from a run with
it, rebuilt from the floorplan. The table macros have a typical view only, so all timing
through them is an estimate. Timing is setup at SS and hold at FF, on the
router's wires extracted with the kit's rules, in the functional mode unless
the shift mode is named.

The die is 595.728 x 297.810 um with the real partition outline (290.628 x
54.810 um), with channels of 10.044 um and a spine of 180.09 um. The scan swap replaced 2,543 flops and kept the four asynchronous
reset synchroniser flops. The chains were stitched by location after global
placement: four core chains of 593, 593, 593 and 592 flops on scan bits 0 to 3
and one ring_clk chain of 172 flops on bit 4.

2 Clock tree
============

The first tree stage stopped in detailed placement with DPL-0033. The trunk
buffers had been put in by insert_buffer at coordinates off the site grid and
fixed before legalisation, and check_placement found them unaligned. They are
now legalised first and fixed after that. The buffers at the spine centre also
had to join the merge region, whose inclusive box keeps every other cell out:
without that the legaliser moved them 36 um to the region's edge.

The gated registers ended about 180 ps after the ungated ones because the spine
gate was a sink of the tap's tree. The gate now has its own feed from the trunk
centre, and after the tree is built each branch (tap, gate and table macros)
gets BUFx4 delay stages ahead of its root until its registers' mean lies within
half a stage of the target. The target is the partitions' clk pin arrival plus
the routed partition's internal insertion of 218 ps, and the table macros aim
40 ps earlier. The table macros first went back onto the gate's output net
directly. Their four clock pins (25 fF each) made the ICGx1 output take about
400 ps, so each macro now has a BUFx12f at its pin and one BUFx12f root beside
the gate.

The table below gives the clock arrivals at SS on the final extracted layout
of run 11 (mean of early and late).

============================= ========= ========= ========= =========
Point                         min (ps)  mean (ps) max (ps)  count
============================= ========= ========= ========= =========
partition clk pins            156.4     157.5     158.7     4
top registers (clk)           349.2     382.8     401.1     2,377
table macro clock pins        349.2     351.8     354.4     4
============================= ========= ========= ========= =========

The top's registers lie 225 ps after the partitions' clk pins. The second
partition layout reports its own registers at 202.6 to 219.2 ps (mean 210.9)
behind its pin, 7 ps less than the 218 ps of the first, to which the top was
balanced. The flat clk spread is then about 349 to 401 ps, inside the
specification's 595 ps insertion and 100 ps skew. This is the sum of two
reports, not a flat timing run. The table macros lead the registers by 31 ps,
not the 40 ps aimed at, because a BUFx4 stage is 20 to 25 ps at SS.

3 Repair and routing
====================

Repair on the tree reads the constraints with the tree built, so that the
port budgets count from the registers' mean arrival. Re-reading the SDC in one
session left the pre-tree set_clock_latency on the partitions' pins in force,
which read -428 ps on copy_ready at global route. A stage after the tree now
sets clock_tree_built before its only read of the constraints.

At global route, repair_design buffered some 6,000 nets for edges over the
partitions that no limit asks for, and setup fell from +45 to -385 ps before
setup repair won most of it back. Electrical repair now stays at placement.
A hold margin of 10 ps there also padded thousands of scan paths, so hold on
global routes is repaired at a margin of 0. The functional constraints leave
the scan ports' hold in shift to a stage of its own, which repairs hold against
the shift constraints on the global routes.

Detailed routing first stopped with DRT-0073, because the table macros had been
placed with place_macro -exact, which left their M4 pins off the tracks. They are now
snapped to the routing grid. The next route left 271 M5 violations (225
spacing, 46 end-of-line) between the copy ports' M5 pins and the M5 pads of the
grid's via stacks on the second rail, 0.043 um from the pins' ends where the
kit asks 0.072 um. The rows and the grid now stop 0.54 um short of the north
and south edges, and the route closes with no marker, as the design rule check of the routed
layout confirms:

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 470995 um.

Global routing ends with 1,964 gcell edges over the adjusted capacity (the
reserve left by the layer adjustments) and none over the physical tracks.

4 Results
=========

The table below gives the decisive runs. Runs 1 to 3 used the stand-in
partition, whose FF view was at first its SS view (run 2 reads its copy arcs at
FF for that reason) and then that view scaled by 0.64, the trunk's FF to SS
ratio. Runs 4 to 10 used the partition's first routed abstract and run 11
its second.

=== ========================================== ============ ======== ======== ==============
Run Change                                     Stage        WNS (ps) Hold(ps) Result
=== ========================================== ============ ======== ======== ==============
1   tree as left, gate on the tap              tree         -772     -701     DPL-0033
2   own gate feed, branches balanced           tree         -127     -54      macros 400 ps
3   macro clock buffers, FF stand-in view      global route -24      -8       budget edge
4   real abstract, GR repair_design, 10 ps     global route -59      +5       8,106 buffers
5   no repair_design at GR, hold margin 0      detail route +30      +10      DRT-0073
6   table macros on tracks                     detail route +49      +9       271 markers
7   rows 0.54 um off the port edges            final        +25.9    +9.1     0 markers
8   shift hold stage, scan buffers kept        final        +33.8    +2.6     0 markers
9   scan ports given 400 ps in func            final        -101.8   +6.8     scan_out[39]
10  scan ports given 200 ps in func            final        +14.6    +7.8     0 markers
11  second partition abstract, same flow       final        +59.5    +5.6     0 markers
=== ========================================== ============ ======== ======== ==============

Runs 5 and 6 give the timing at global route. In run 9 the path from
u_part3's scan_out pin to the west edge took 975 ps against 873 ps, so the
functional scan budget was set to 200 ps, as the comment in the functional
constraints derives.

Run 11 rebuilt the top from the floorplan on the partition's second routed
abstract, with no change to the top's files. Its final
layout gives the figures in the table below.

============================== =================================
Item                           Final
============================== =================================
setup, func, SS                +59.5 ps, TNS 0
hold, func and shift, FF       +5.6 ps
setup, shift, SS               +4,450 ps
router markers                 0 (check_drc on the final layout)
design area                    80,712 um2 (46% of the core)
logic cells                    24,343, of which 1,866 SLVT (7.7%)
equivalence with the RTL       EQUIVALENT (exit 0), scan_en = 0
sign-off slack, both modes     PASS, setup +63.7, hold +7.5 ps
sign-off electrical            PASS 13 of 13
sign-off clocks                PASS 16 of 16
sign-off placement, grid       PASS 4 of 4, 7 of 7
sign-off macros, routing       PASS 11 of 11, 6 of 6
sign-off antenna               N/A, the kit has no antenna rules
============================== =================================

The sign-off figures come from ``signoff run --only`` with those groups on the
final DEF, which extracts the layout afresh and times the partitions by their
Liberty views, not flat. Slack and electrical were run on run 11. The clocks,
placement, grid, macros and routing groups were run on run 10 only, where
they read 3,062.5 um2 of standard cells and 471,000 um of signal wire.

In run 11 the worst setup path is copy_ready[10] into u_part1 at +59.5 ps.
The copy outputs have +259 ps at SS, ingress inputs +104 ps, the partitions'
status into the merge +326 ps and the spine gate's enable +147 ps. In run 10
copy_ready bound at +14.6 ps. Of the logic cells, about 9,400 are repeaters that repair put on the 240 um issue and
status buses and on the scan and ring wires, and 4,059 are port buffers.

5 Copy port margin
==================

With the stand-in, whose copy arcs lay exactly on the partition's 440 ps
budget, the top failed both copy directions at SS at global route: copy
outputs by 30.6 ps and copy_ready by 10.4 ps. The 5% late derate on a 723 ps
arc is 36 ps, and the port buffer and the 4 um strip take another 20 to 30 ps
of the 60 ps between the partition's 440 ps and the top's 380 ps. A partition
at its budget therefore needs about 30 ps of copy-output slack and 15 ps of
copy_ready slack to close at the top. The top's only lever is the offset of
its registers from the partitions' pins (copy_lead in the settings), which
moves slack from copy_ready to the copy outputs one for one. The real
abstract's copy arcs are about 300 ps, so the copy outputs have +236 ps, and
copy_ready, at +14.6 ps, is the top's worst path.

6 Not checked or open
=====================

- The early sign-off run on the final DEF passed lock, placement, constrained
  and exceptions, and failed sdc, because the sign-off configuration gives no
  port budget for the scan ports in the functional mode nor for the functional
  ports in shift, although the constraints set both.
- Static IR drop, power, DRC, LVS and the rest of the full sign-off were not
  run, so the 2.0% drop limit of the top is unchecked. The kit has no metal
  fill, so fill here means filler and decap cells.
- Flat timing across both levels was not run; the clock figures of section 2
  add the top's reports to the partition's own.
- The scan chains were not flushed in simulation.
- (Each of these was run later, ``runs/closing-run.rst``.)
- Both corners read the same extracted parasitics, since the kit has one set
  of extraction rules.
