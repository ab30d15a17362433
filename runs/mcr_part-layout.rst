..
   ----------------------------------------------------------------------
   mcr_part-layout.rst    First layouts of the partition, RTL to abstract
   ----------------------------------------------------------------------

==================================
mcr_part: first layouts to routing
==================================

1 Result
========

The partition was taken from RTL (PREFETCH_DEPTH 1) through synthesis,
floorplan, scan, power grid, placement, clock tree, routing and extraction
to a GDS and an abstract, with ``make finish-part abstract-part``. The
figures of the last run are given in the table below. Timing is the flow's
own, setup at the slow corner and hold at the fast corner, with the SPEF of
the routed design read back. It is not the sign-off timing, which was not
run on this layout.

============================== ===================================
Figure                         Value
============================== ===================================
Synthesized netlist            28,108 cells, 6,197 registers, 7,698 um2
Outline, core                  290.628 x 54.81 um, 15,569 um2
Utilisation, netlist           50.0%
Utilisation, placed            54.5% (limit 55%)
Utilisation, routed            56.0%, over the 55% limit
Setup WNS / TNS, placed        +90.7 ps / 0 (ideal clocks)
Setup WNS / TNS, routed        +62.0 ps / 0
Hold WNS, routed               +8.0 ps
Insertion, registers           201.7 to 225.5 ps, spread 23.8 ps
Insertion, queue macros        mean 206.0 ps, 7.8 ps ahead of the registers
Global route overflow          0 edges after repair
Detailed route violations      0
Scan chains                    8 x 759 to 761 flops on clk, 111 on ring_clk
Equivalence, placed netlist    equivalent (scan_en held at 0)
============================== ===================================

2 Runs that decided something
=============================

2.1 Queue macros back to back
-----------------------------

The macros of a pair stood 0.01 um apart. Their obstructions cover M1 to
M3 whole, and the router left 24 violations after six rounds, all of this
kind::

   violation type: Metal Spacing
     srcs: inst:g_link\[0\].u_slice.u_queue.u_macro inst:g_link\[1\].u_slice.u_queue.u_macro
     bbox = (18.5120, 13.4480) - (18.5220, 41.4480) on Layer M1

The pair now stands 0.108 um apart, and the route closes with none.

2.2 Clock of the queue macros
-----------------------------

The macros' clock pins are taken off before the tree is built, because the
tree builder balances them apart from the registers. Hanging the two pins
(25 fF each) straight back on the slice's ICGx1 gave a slew of 779 ps at
the gate, so the whole gated branch came late and repair added 7,059 hold
buffers. An ICGx4 in its place led the macros by 53 ps but spread the
registers over 87 ps. A BUFx12f beside the gate's branch gave the registers
24 ps of spread, with the macros 10 ps ahead. A copy of the slice's clock gate
(ICGx4) beside each macro, fed from the same trunk net, is what the flow
now does.

========================== ============ ============ ================ ============
Macro clock                Reg. spread  Macro lead   Hold buffers CTS WNS after CTS
========================== ============ ============ ================ ============
On the ICGx1, no buffer    307.4 ps     not measured 7,059            -182.6 ps
On an ICGx4, no buffer     87.4 ps      52.7 ps      1,853            +14.9 ps
Buffer beside the gate     23.9 ps      9.9 ps       1,920            +29.6 ps
Own clock gate per macro   18.0 ps      10.1 ps      1,523            +22.7 ps
========================== ============ ============ ================ ============

2.3 Tie cells of the write masks
--------------------------------

The 1,024 write mask pins shared one tie cell, and repair put 1,023
buffers behind it. A tie cell is now made for each pin before global
placement.

3 Open
======

* The routed partition is at 56.0% and fails the floorplan check's 55%
  limit. It holds 2,138 hold buffers. In the run before (2,490 of them),
  754 padded scan links and 755 the macros' inputs, whose 50 ps hold the
  short macro lead leaves to buffers.
* The queue macros lead the registers by 8 ps, not the planned 40 ps.
* The early sign-off run on the placed DEF passes lock, placement,
  exceptions and constrained, and fails sdc: the scan ports have delays in
  the functional mode and the functional ports in the shift mode, which the
  sign-off configuration gives no port budget for.
* The figures rest on the queue macro's typical-only view with a 10%
  derate, so the macro paths are estimates.
* No full sign-off run, IR drop analysis or DRC deck run has been made on
  this layout. (They were made on later layouts, ``runs/closing-run.rst``.)
