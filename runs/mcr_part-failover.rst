..
   ----------------------------------------------------------------------
   mcr_part-failover.rst    Failover partition layout and sign-off
   ----------------------------------------------------------------------

=======================================
mcr_part-failover: layout and sign-off
=======================================

1 Result
========

The failover partition was built from the patched RTL with the base's
scripts and settings (``make rev2-part``), and the base top was timed again
against its views and merged with its GDS (``make rev2-final-top``). The
flow's own figures of both revisions are given in the table below. Timing is
setup at the slow corner and hold at the fast corner on the extracted SPEF.

============================== ====================== ======================
Figure                         Base                   Failover
============================== ====================== ======================
Synthesized netlist            28,322 cells,          33,555 cells,
                               6,197 registers        6,938 registers
Utilisation, netlist           49.5% (7,710 um2)      53.5% (8,323 um2)
Utilisation, routed layout     57%                    60.7%
Setup WNS / TNS, routed        +61.1 ps / 0           +91.5 ps / 0
Hold WNS, routed               +6.8 ps                +6.8 ps
Hold buffers (tree, route)     1,421 + 529            1,723 + 720
Insertion, registers           202.6 to 219.2 ps      199.0 to 234.9 ps
Insertion, queue macros        mean 201.4 ps          mean 208.6 ps
Gcells over capacity           3                      10
Detailed route violations      0                      0
Scan chains                    8 x 759 to 761, 111    8 x 849 to 854, 111
Top setup / hold (own views)   +59.5 ps / +5.6 ps     +10.9 ps / +5.6 ps
Top sign-off setup / hold      not run here           +12.4 ps / +5.8 ps
============================== ====================== ======================

The floorplan of the failover partition equals the base's. The comparison
of both floorplan DEFs (``make rev2-floorplan-compare``) found the die, the
1,103 rows, the tracks, all 1,241 pin shapes and all 2,716 fixed cells
(queue macros, taps and end caps) equal, and the abstract LEFs of both
revisions are identical. The floorplan check passes every item on the placed
and on the finished layout, with the netlist at 53.5% against the 55% limit.
The placed netlist was proved equivalent to the patched RTL with scan_en
held at 0.

The top kept its routed base layout, since its slack against the failover
views stayed positive. Its worst setup path moved from
``u_part1/copy_ready[10]`` (+59.5 ps) to ``u_part1/scan_in[3]`` in the
functional mode (+10.9 ps), which is timed against the failover view's
arcs at that pin. Why that arc grew was not analysed.

2 Own sign-off scripts
======================

The own scripts were run on both failover levels with
``make rev2-own-signoff``. Their results are given in the table below.

============================== ==================================== ======
Check                          Figure                               Result
============================== ==================================== ======
Scan shift, partition          9 of 9 chains                        pass
Scan shift, top                41 of 41 chains                      pass
SLVT share                     0% partition, 7.67% top, 1.01% all   pass
Idle power, u_part0, slow      14.95% of full load (limit 15%)      pass
Idle power, u_part0, typical   12.17%                               pass
Flat timing, partition         setup +91.5 ps, hold +6.9 ps         pass
Flat timing, top               setup +31.5 ps, hold +6.9 ps         pass
Flat clock, top                insertion 430.8 ps, skew 51.3 ps     pass
============================== ==================================== ======

Note that the idle power run takes the base testbench (``tb/mcr_tb.sv``),
which leaves every down flag clear, so the failover muxes see no activity
of their own in it. The margin to the idle limit is 0.05 points.

3 Sign-off
==========

The first whole sign-off run (``signoff run signoff/mcr_part.toml -D
variant=failover -j 4``) stopped in every function check because the failover
bench had not landed::

   error run: the design's bench: there is no file build/tb-rev2/tb/mcr_tb.sv

Two more runs followed the ring node fix of RTL commit 844ef92, on a layout
rebuilt from it, with the patched bench (``make rev2-bench``) and its two
failover runs as an extra bench. In the first, coverage and mutants could not
build the extra bench, whose file list lacked the rest of the RTL that the
main bench carries. With that list mended, the last run (``-j 14 --record``)
ended as follows::

   SIGNOFF FAIL mcr_part-failover (not signed off): 27 passed; failed: mutants

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   survivor 1: mcr_part.sv:229: 'write_backup == 4'(i) || link_down[write_backup]' stuck at 1
   survivor 13: mcr_part.sv:239: bit 1 of link_backup stuck at 0
   survivor 22: mcr_part.sv:270: remap_backup[1] stuck at 0

The failover survivors sit in the refusal condition and in single bits of the
backup number, which the failover run drives with few backup values. The
mutant score stands in ``signoff/pending``, and a sharper failover run is the
next work (done later, ``runs/failover-bench.rst``). The main figures of that run are given in the table below.

============== ============================================== ==========
Check          Figure                                         Result
============== ============================================== ==========
slack          setup +49.6 ps (SS), hold +9.8 ps (FF)         pass
clocks         latency 219.8 ps, skew 33.5 ps                 pass
ir             0.53% of the 1.0% share                        pass
power          48.83 mW on the workload                       pass
frozen         pins, pin order, outline and placement kept    pass
bench          16 of 16, the two failover runs included       pass
gatesim        24 of 24                                       pass
coverage       99.7% of lines, 98.3% of branches              pass
mutants        25 of 30 (bar 26), 18 of 20 in control         fail
drc            0 violations on the sampled windows            pass
placement      utilisation 60.7% of the core (layout)         pass
============== ============================================== ==========

3.1 Failover top
----------------

Re-timing the base top's routed layout against the failover partition's
views left a hold miss of 1.1 ps on ``copy_ready[2]`` into ``u_part0``. The top
was then laid out again from its own scripts against those views. At the
base's balance its sign-off setup missed by 8.3 ps on ``copy_ready[50]`` into
``u_part3``. A lead of -20 ps on the top's registers lost the flow 15 ps more,
and +20 ps passed. The whole run of that layout ended as follows::

   SIGNOFF FAIL mcr_top-failover (not signed off): 26 passed; failed: levels; open: ir, lvs

Setup is +2.3 ps at SS and hold +3.9 ps at FF. The levels check fails because
the failover partition's run fails on its mutant score alone, and ir and the
n-wells stand open as at the base top.

4 Open
======

* The failover bench has not landed. (It landed later, and the whole runs of
  both failover levels followed, ``runs/failover-bench.rst`` and
  ``runs/closing-run.rst``.) The design JSONs name its copy
  (``build/tb-rev2/tb/mcr_tb.sv``), and bench, coverage, mutants, gatesim,
  power and ir wait for it. The model and run list must then be taken from
  the bench's copy.
* The base partition's own run shows two gatesim misses in
  test=crossing and 80% of mutants caught, which the failover run can be
  expected to repeat.
* The top was checked with ``--only`` for slack, clocks, electrical,
  corners and parasitics on the failover views, and passed. Its levels
  check needs a passing failover partition run. No whole top run was made.
* Idle power rests on the base bench and passes by 0.05 points.
* Figures that touch the queue macros rest on their typical-only view with a
  10% derate and are estimates.
