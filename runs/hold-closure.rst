..
   ----------------------------------------------------------------------
   hold-closure.rst    Hold buffers at their causes, both revisions
   ----------------------------------------------------------------------

==========================================
Run record: hold buffers at their causes
==========================================

1 Starting point
================

Each routed partition of release 1.0 held about 2,100 hold buffers on 6,200
flops, and its area of cells, taps and macros grew from 7,702 um2 in the
synthesized netlist to 8,795 um2 routed (9,428 um2 in the failover revision).
The census of the routed partition (``make reports-part``, script
``scripts/layout_census.tcl``) classes every cell by the step that made it.
It was run on the layouts of release 1.0 as rebuilt from a clean checkout of
commit fe1eaad on the current build host, which give the figures of release
1.0's closing run. The hold buffers at the end of each run of buffers were
then read by the pin that the run drives, and the stage logs by the
endpoints that each hold repair found.

==================== ============= =============================================
Stage                Hold buffers  Endpoints below the 5 ps margin at the stage
==================== ============= =============================================
placement            56            30
clock tree           1,383         639
global route         591           40
routed (extracted)   66            1
==================== ============= =============================================

The table above is the base partition of release 1.0. Four causes came out
of it, one for each section below.

2 Causes and fixes
==================

2.1 Scan links between clock branches
-------------------------------------

The chains were stitched by location alone. A chain took a strip of the
partition and zigzagged through the flops of two or three slices and of
the ungated branch, so consecutive flops often sat on different clock
branches. 813 buffers ended on scan inputs. The chains now take the flops
branch by branch, the 16 slice gates and the ungated branch from west to
east, each in bands over its own area, and are cut into the same eight
balanced core chains. A chain crosses between branches only where a branch
ends, 16 times in the base partition and 17 in the failover one. At those
crossings the capture clock is at most 7.2 ps later than the launch clock
at the fast corner and the hold slack is 7.6 ps or more
(the crossings report of ``make reports-part``), so no crossing needed a
lock-up latch. In
a trial from release 1.0's placement, the buffers at the end of scan runs
fell from 427 to 29 at the clock tree stage.

The own scan check passes on the new chains of both revisions (9 of 9
chains in each partition). In the failover partition its capture cycle now
finds 64 flops of chains 5 and 6 with an unknown D, which it leaves out of
the comparison, where release 1.0's order left none. The check's random
loads differ with the order, and these flops' D then depends on an unknown
source in that cycle. This was not traced further.

2.2 Queue macro clock lead
--------------------------

The queue macros led their slice's registers by 12 ps at the fast corner
(mean over 16 macros, 9 ps at the slow corner), where their 50 ps hold asks
for about 25 ps (Sambar-MCR specification, section 9.1). The one clock gate copy per
macro drove both clock pins, 50 fF, and came out almost as late as the
registers' branch. Each clock pin now has its own gate copy. The lead is
now 27 ps at the fast corner and 42 ps at the slow corner in the base
partition (25 and 39 ps in the failover one), setup into the macros is
+147.6 ps and setup out of the read port +124.8 ps. Feeding the copies
higher in the tree was tried and dropped (Sambar-MCR specification, section 9.1).

2.3 Padding of ends that met the margin
---------------------------------------

Hold repair in the layout tool pads, by default, ends that already meet the
hold margin. In a trial on the base partition after the first two fixes,
the repair after global routing found one end under the 5 ps margin and
inserted 442 buffers. The partition's hold repairs now take only the ends
that miss the margin (a hook in ``tools/``, see ``tools/README.rst``). The
margin of 5 ps, the 8 ps uncertainty and the derates are those of release
1.0. The same trial then inserted one buffer at that stage.

The failover partition's 157 buffers on output ports (149 on
``copy_desc``, against 1 in the base) were such padding. In the new failover
layout, with no hold buffer on any output port, the copy_desc ports meet hold
by 23.7 ps, copy_valid by 36.8 ps and status_full by 24.1 ps at the fast
corner, and those of the base partition by 25.3, 32.6 and 37.6 ps, all
with no hold buffer.

2.4 Buffers kept by timing-driven placement
-------------------------------------------

Global placement ran timing-driven with its default, which keeps the
buffers of its trial repairs. It left 1,114 buffers in the base partition
(1,687 in the failover one) before the placement stage's own repair, which
then found one slew violation. Placement now keeps none of them. The
placement stage's repair then finds 367 slew and 4 capacitance violations
on 304 nets and buffers them (615 buffers), and setup repair adds 390 and
removes 115 (failover: 440 slew and 16 capacitance violations on 355 nets,
734 buffers, then 384 added and 88 removed). The design-repair buffers of
the routed partition fell from 1,105 to 887 in the base and from 1,894 to
1,129 in the failover revision. The largest group
in both revisions, before and after, is the tree of ``scan_en`` (258 and
498 buffers before, 238 and 259 after), which reaches every scan flop and
clock gate and is timed at the functional clock in the layout flow. The
rest are split among high-fanout nets of the enqueue logic, the slices'
reset and the ring inputs.

3 Figures before and after
==========================

3.1 Cells by class
------------------

The routed partitions' cells by class are given in the table below, from
the census, in um2 of cell area, without fill and decap cells. Before is
release 1.0, after is this run.

========================================= ============= ============= ============= =============
Class                                     Base before   Base after    Failover      Failover
                                                                      before        after
========================================= ============= ============= ============= =============
synthesized netlist with macros           7,702.2       7,702.2       8,231.3       8,231.3
scan flops, growth over plain flops       451.8         451.8         506.0         506.0
hold buffers                              2,096 / 170.8 265 / 20.7    2,270 / 181.9 486 / 42.0
design-repair buffers                     1,105 / 102.6 887 / 90.7    1,894 / 134.6 1,129 / 104.2
port buffers                              1,237 / 91.5  1,238 / 92.1  1,237 / 92.9  1,238 / 91.6
taps                                      2,700 / 78.7  2,700 / 78.7  2,700 / 78.7  2,700 / 78.7
clock tree buffers and macro clock gates  251 / 61.9    267 / 67.0    260 / 64.9    261 / 66.1
tie cells                                 1,033 / 45.2  1,033 / 45.2  1,033 / 45.2  1,033 / 45.2
routed total (cells, taps, macros)        8,795.1       8,649.0       9,428.3       9,266.8
routed utilisation (core 15,569 um2)      56.5%         55.6%         60.6%         59.5%
netlist utilisation                       49.5%         49.5%         52.9%         52.9%
========================================= ============= ============= ============= =============

The growth from the netlist to the routed layout is now 947 um2 in the base
(1,093 um2 before) and 1,036 um2 in the failover revision (1,197 um2
before). The largest share is the scan flops' growth over plain flops
(452 and 506 um2), which the scan swap after the floorplan adds. Then come
the design-repair buffers, the port buffers, the taps, the clock tree and
the tie cells of the write masks. The hold buffers, the largest class that
the layout added before, are now the smallest but one.

3.2 Hold buffers by endpoint
----------------------------

The hold buffers by the pin that ends their run are given in the table
below.

=================== ============= ============= ============= =============
Run ends at         Base before   Base after    Failover      Failover
                                                before        after
=================== ============= ============= ============= =============
scan input          813           30            776           38
queue macro input   587           56            623           108
flop D input        243           154           325           274
other logic         452           25            388           66
output port         1             0             157           0
scan enable         0             0             1             0
total               2,096         265           2,270         486
=================== ============= ============= ============= =============

Both partitions meet the target of at most 600 hold buffers. The remaining
buffers are needed for the reasons below, with the groups of the census.

* Input registers (base 142, failover 262). The runs end at the D pins of
  ``issue_code``, ``issue_copy``, ``issue_drop`` and ``issue_class``, the
  registers behind the ``in_*`` ports. The partition's budget gives these
  inputs a minimum delay of 0 ps from the registers' mean clock (Sambar-MCR
  specification, section 10.2), and only a port buffer lies between port and
  register.
* Queue macro inputs (base 56, failover 108), at the write data but for
  two write address pins in the base. The write data comes from the input and table registers outside
  the slices, and the macros lead these registers' mean clock by 14 to
  33 ps at the fast corner, less than the 25 ps asked for at some macros
  and less again where a register's clock comes early (Sambar-MCR
  specification, section 9.1).
* Scan links (base 30, failover 38). The runs end at scan inputs inside
  the branches (the slices' ``readable`` and error counter registers among
  them) and at the ring node's registers. They were not traced further.
* Other logic and flops (base 37, failover 78). The runs end at the
  ``place_valid`` and ``held_valid`` registers of the dequeue, behind
  ``copy_ready``, and at inverters and gates before registers.

3.3 Timing, power and targets
-----------------------------

The figures of both revisions are given in the table below, release 1.0
against this run. The partitions' slack comes from their whole sign-off
runs (SIGNOFF PASS, 29 checks each), the base top's from its whole run and
the failover top's from its run without the DRC deck, the bench and the
mutants (section 4), flat timing, power and the SLVT share from the own
scripts (``make own-signoff``, ``make rev2-own-signoff``) on the final
netlists and SPEF of every level.

================================== =============== =============== =============== ===============
Figure                             Base 1.0        Base now        Failover 1.0    Failover now
================================== =============== =============== =============== ===============
partition setup / hold (ps)        +43.3 / +9.0    +58.5 / +4.0    +79.1 / +6.5    +44.7 / +3.0
top setup / hold (ps)              +19.0 / +6.5    +25.9 / +5.8    +54.9 / +8.3    +17.0 / +9.3
flat setup / hold at SS / FF (ps)  +31.6 / +7.3    +38.1 / +5.8    +74.9 / +7.0    +21.6 / +5.2
flat insertion / skew, clk (ps)    431.8 / 46.9    442.6 / 52.4    441.1 / 52.9    429.5 / 39.8
full-load power, SS / TT (mW)      67.40 / 80.35   65.84 / 78.32   69.88 / 82.68   68.02 / 80.88
idle power, SS / TT (mW)           8.42 / 7.81     8.68 / 8.08     9.87 / 8.98     9.12 / 8.52
idle over full load, SS / TT       12.49% / 9.72%  13.19% / 10.32% 14.12% / 10.86% 13.41% / 10.53%
partition cell area, sign-off      4,971 um2       4,825 um2       5,604 um2       5,443 um2
partition drop, VDD / VSS          0.39% / 0.35%   0.37% / 0.33%   0.48% / 0.55%   0.65% / 0.56%
SLVT share, whole block            0.76%           1.29%           1.63%           0.92%
================================== =============== =============== =============== ===============

Every target stays met. The failover partition's setup slack fell from
+79.1 to +44.7 ps and its top's from +54.9 to +17.0 ps, both on copy_ready
as in release 1.0 (``copy_ready[6]`` to a dequeue place register in the
partition), and the partition view's copy_ready setup arc grew from 156 to
175 ps (slow corner, first table entry). Which of the changes of the flow
cost that cone its slack was not traced. Hold slack at sign-off is lower in
both partitions (section 2.3), and the worst hold end of each is a queue
macro's write address. The base revision's idle power rose by
0.26 mW at the slow corner, half of it in the clock root, trunk and gates,
where the 64 added macro clock gates see the running clock. Idle stays
within 15% of full load in both revisions.

4 Tops
======

Both tops were laid out again against the new partition views, in the
same grid, outline and pins. The top's scripts are unchanged but for the
shift-mode hold stage and the scan stitch, which the top shares with the
partition and which now orders its core chains over its two clock
branches. The first failover top missed functional setup by
21.3 ps on copy_ready::

   Startpoint: copy_ready[23] (input port clocked by clk)
   Endpoint: u_part1 (rising edge-triggered flip-flop clocked by clk)
     40.7  867.5 v hold24251/Y (BUFx4_ASAP7_75t_R)
     30.4  898.0 v hold24790/Y (BUFx2_ASAP7_75t_R)
   -184.1  876.8   library setup time
            -21.3   slack (VIOLATED)

The top's shift-mode hold stage, which times the shift constraints alone,
had found 4 ends under its margin, the worst at a reset synchroniser, and
inserted 171 buffers, padding copy_ready among others, whose hold arcs in
the partition view had grown without the padding inside the partition.
That stage now takes only the ends that miss its margin (a hook in
``tools/``). It then inserted 4 buffers at the failover top and none at the
base top, and the layouts' own reports gave the figures below.

========= ================= ======== =================== ===============
Top       Setup, functional Hold     Shift-stage buffers Setup, 1.0 run
========= ================= ======== =================== ===============
base      +22.8 ps          +6.8 ps  0 (1,217 before)    +16.5 ps
failover  +22.1 ps          +8.2 ps  4 (7 before)        +36.0 ps
========= ================= ======== =================== ===============

The tops' sign-off runs left out the DRC deck (two hours a top on this
host), the mutants, and the bench and coverage, whose RTL is unchanged
(``--only lock,design,gatesim,logic,layout,lvs,timing,levels``, and
``goals`` at the base top, each in a folder of its own). The base top ended
SIGNOFF FAIL with 22 checks passed. Its two open items are the pending
rows. The command read 3.97% and 4.48% of drop, as in release 1.0, and
reported 1,900 n-wells without a tap (1,964 in release 1.0). ``goals``
failed because its workload figures come from the bench, which the run left
out, so it was not judged. The failover top's run left ``goals`` out.

.. code-block:: text

   setup/func/SS pass 0.025944 ns (at least 0), copy_ready[43] to u_part2/copy_ready[11]
   hold/func/FF pass 0.005793 ns (at least 0), u_table.staged_code[0][24]$_DFFE_PP_/QN to
     u_table.g_macro[0].u_ram.u_macro/wd_in[24]
   SIGNOFF FAIL mcr_top (not signed off): 22 passed; failed: goals; open: ir, lvs; not applicable:
     frozen, antenna; not run: bench, coverage, mutants, drc, rebuilt, faults, record

The failover top ended SIGNOFF PARTIAL with 22 checks passed and the same
two items open (3.99% and 4.50% of drop, 1,992 n-wells reported, against
4.00%, 4.52% and 2,032 in release 1.0). Its setup slack is +17.0 ps, against +54.9 ps in release 1.0, on
copy_ready, whose partition arc grew (section 3.3).

.. code-block:: text

   setup/func/SS pass 0.016986 ns (at least 0), copy_ready[58] to u_part3/copy_ready[10]
   hold/func/FF pass 0.009327 ns (at least 0), u_regs.flip_code[35]$_SDFFE_PP0P_/QN to
     u_regs.flip_code[3]$_SDFFE_PP0P_/SI
   SIGNOFF PARTIAL mcr_top-failover (not signed off): 22 passed; open: ir, lvs; not applicable:
     frozen, antenna; not run: bench, coverage, mutants, drc, rebuilt, goals, faults, record


The base top's whole sign-off run was then made (``--record``), with the
DRC deck, the bench and the mutants. It ended SIGNOFF OPEN with 27 checks
passed, as in release 1.0, on the same two items. Its DRC deck found no
violation on 360 of the die's 1,800 windows, and the mutants were caught at
100% and 95% (control). The own checks of the base top then read a static
drop of 1.044% on VDD and 0.596% on VSS over the pin straps (1.411% and
0.922% with the partition's own drop, ``make ir-top``), against 0.735% and
0.982% in release 1.0, channels of 10.044 um, and every one of the 4,394
n-wells of the merged GDS tapped. At the failover top the same checks, fed
with the power of its run without the DRC deck, read 0.664% and 0.609%
(1.314% and 1.172% with the partition's own), channels of 10.044 um and
every n-well tapped. The bump-plan variant of the drop check and the
checks' bad cases were not run again.

.. code-block:: text

   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen,
     antenna, rebuilt, faults, record
   ir-top PASS: VDD drop 1.044 % against 2.0 %, 1.411 % with the partition's own against 3.0 %
   ir-top PASS: VSS drop 0.596 % against 2.0 %, 0.922 % with the partition's own against 3.0 %
   PASS wells mcr_top: 0 of 4394 n-wells hold no tap, 25732 taps

5 Hand-off read-back
====================

``make handoff`` built the views of both revisions from the new layouts and
read them back. The base and the failover partition failed at one port::

   FAIL handoff mcr_part: slow setup: 1238 port slacks compared, model minus flat worst
     +28.15 ps at scan_en, 1 beyond 5 ps, 0 timed on one side only, 1 untimed in both (scan_en)

The flat worst setup path from ``scan_en`` now runs to the ring node's
registers, under the partition's ``set_max_delay -ignore_clock_latency``
from ``clk`` to ``ring_clk`` (slack +313.8 ps at the slow corner). A
timing model's check arcs carry the capture clock's latency, so they cannot
hold that bound, and the model's figure (+341.9 ps) is that of the next
path, to the input registers' scan enables. In release 1.0 that path was
the port's worst. The read-back already left out the top's ports whose
bound is written on the port. It now compares a port whose worst path is
so bounded over its other paths, and requires the bounded path to meet its
own delay. A new bad case cuts the bound to 400 ps and must see the
read-back fail on that path. All 155 items then passed in both revisions,
and the three bad cases failed as they must.

6 Not run
=========

The closing run of the current design from a clean checkout (``make
signoff`` and ``make handoff``) was not made here, and neither were the
failover top's DRC deck and mutants, nor the release bars (``--release``)
of any level. The landing checks ran on commit 579141c, 11 steps passed in
937 s. The figures of the lead and of the crossings come from the reports
of ``make reports-part`` and ``make rev2-reports-part``. The trials of
sections 2.1 to 2.4 were made in a separate build folder from release 1.0's
placement and are not repeated by make.
