..
   ----------------------------------------------------------------------
   failover-fixes.rst    Failover refusal under reset and copy port balance
   ----------------------------------------------------------------------

==========================================================
Run record: failover refusal under reset and copy balance
==========================================================

1 Refusal flag under a core reset
=================================

The failover ring node cleared its refusal flag ``core_refused`` with the
core reset, while the read data ``core_rdata`` kept its value. A refused
FAILOVER write whose acknowledge had already crossed when the core reset
struck was then answered from the cleared flag, without the error flag,
because the ring side sees the reset two ``ring_clk`` cycles late.

The patch now drops the core reset from the flag, as for the read data. The
flag is written at the done pulse and taken only on the synchronised
acknowledge, which matches the qualified crossing that the failover sign-off
configuration lists for ``u_ring_node.core_refused``. The base ring nodes
keep their reset, since the change sits in the branch that only the failover
partition selects. The patched RTL passed all 14 runs of the failover bench
(``make rev2-bench``), the two failover runs included. The current failover
bench has no run that cuts a refused write with a core reset, so the new
rule is covered by the crossing check and by reading, not yet by a test.
(The directed test came later, ``test=refusal_reset``: it failed on the
patch before the fix and passes after it, ``runs/failover-bench.rst``,
section 3.)

2 Copy port balance at the failover top
=======================================

The first failover top was laid out with its registers clocked 20 ps later
than the base's balance, and its worst setup path was copy_ready::

   Startpoint: copy_ready[34] (input port clocked by clk)
   Endpoint: u_part2 (rising edge-triggered flip-flop clocked by clk)
                             0.3800    0.8246 v input external delay
                            -0.1668    0.8999   library setup time
                                       0.0023   slack (MET)

The external delay counts from the top's registers (0.4446 ns there, against
0.4098 ns at the base top), so the lead of 20 ps came straight off every
copy_ready path. The failover partition's registers sit later than the
base's (mean 218.6 ps against 211.3 ps, latest 230.8 ps against 217.6 ps,
final insertion reports), because 741 more registers (remap delay registers
and REDIRECTS counters) hang on its tree. The copy_ready capture registers
are the dequeue head places, late in each slice's gated tree. A timing run on
both routed partitions showed ``copy_ready[5]`` captured at 226.4 ps in the
failover layout against 216.2 ps in the base, and its copy_ready arcs moved
as the table below gives (slow corner, clock slew 50 ps, data slew 12 ps,
worst of rise and fall over the 16 pins).

=========================== ========= ========== ======== =========
Partition views             setup max setup mean hold max hold mean
=========================== ========= ========== ======== =========
base                        212.8 ps  175.2 ps   142.2 ps 122.8 ps
failover, first layout      188.2 ps  169.8 ps   152.5 ps 133.5 ps
failover, after the fix     177.7 ps  163.4 ps   150.2 ps 134.1 ps
=========================== ========= ========== ======== =========

At the fast corner the hold arcs reached 91.8 ps (base), 100.2 ps (first
layout) and 94.6 ps (after the fix). The larger hold arcs and smaller setup
arcs leave the top more setup room on copy_ready, not less, so the lead was
not needed. The lead was removed from the failover top's rules, the failover
partition was laid out again with the ring node fix, and the top was laid
out again at the base's balance against its views::

   cts: partition clk pins 192.8 ps, top registers wanted at 410.8 ps
   Startpoint: copy_ready[21] (input port clocked by clk)
   Endpoint: u_part1 (rising edge-triggered flip-flop clocked by clk)
                             0.3800    0.7923 v input external delay
                            -0.1655    0.9004   library setup time
                                       0.0356   slack (MET)

3 Results
=========

The figures below come from the narrowed sign-off runs in
``build/h2/part`` (slack, electrical, corners, frozen, equiv, crossings, all
passed) and ``build/h2/top`` (slack, electrical, corners, all passed). The
first-layout figures are those of the earlier whole runs.

=============================== ============ ============ ============
Figure                          Base         Failover     Failover
                                             before       after
=============================== ============ ============ ============
copy port lead at the top       0 ps         +20 ps       0 ps
partition setup at SS           +43.3 ps     +49.6 ps     +70.8 ps
partition hold at FF            +9.0 ps      +9.8 ps      +7.0 ps
top setup at SS                 +20.5 ps     +2.3 ps      +35.6 ps
top hold at FF                  +7.1 ps      +3.9 ps      +8.4 ps
partition area (routed)         8,717 um2    9,365 um2    9,407 um2
top area (routed)               80,712 um2   80,712 um2   80,778 um2
=============================== ============ ============ ============

Both layouts routed with no violations. The partition netlist fills 52.8% of
the core (limit 55%).

4 Open
======

* The deeper slice trees of the failover partition were not changed. The
  partition's clock tree comes from the base's scripts and settings, which
  the revision keeps, and the top meets without it.
* The failover top was laid out from the committed grid script. The
  stronger edge grid that was being written in the work tree at the time
  stopped the grid stage (a strap width over the layer's limit), so the top
  must be laid out again once that grid lands.
* Only the narrowed sign-off runs above were made. The whole runs of both
  failover levels, and the bench, gate-level, mutant and drop checks on the
  new layouts, were not run.
* The earlier record of an 8.3 ps setup miss at the base's balance was made
  against the first failover views and was not repeated.

(The top was laid out again on the new grid, and every check above was run
later on the final layouts, ``runs/mcr_top-ir.rst`` and
``runs/closing-run.rst``.)

5 Gated flag delay line
=======================

The whole block's idle power read 16.49% of full load at SS in the failover
revision against 15%, and its largest part over the base was the 400 flag
delay registers of each partition on the free clock (1.80 mW in the idle
window, ``runs/idle-power.rst``). The delay line now has a clock gate of its
own, open through the partition reset and for five cycles after each applied
FAILOVER write, which are the only events that change its input. The
patched bench passed all 17 runs on the new RTL. The partition was laid out
again at 8 threads, and the flow's final report gave the figures below.

========================== ============== ==============
Figure                     Refusal fix    Gated line
========================== ============== ==============
setup at SS (flow)         +70.8 ps       +75.8 ps
hold at FF (flow)          +7.0 ps        +7.0 ps
netlist utilisation        52.8%          52.9%
routed cell area           9,407 um2      9,428 um2
========================== ============== ==============

The idle power, the mutants and the sign-off runs of the gated line are
those of the closing run.
