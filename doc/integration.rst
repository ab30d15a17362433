..
   ----------------------------------------------------------------------
   integration.rst    Notes for placing Sambar-MCR in the chip
   ----------------------------------------------------------------------

==============================
Sambar-MCR integration notes
==============================

1 Block
=======

Sambar-MCR is delivered as one hard block of about 596 x 298 um, built from
the top level ``mcr_top`` and four instances of the hardened partition
``mcr_part``. The fabric element places three of them, each feeding 64 output
links. The block is delivered in two revisions with the same outline, pins and
views: the base revision and the failover revision, which adds link failover
inside the partition. The ports and registers are given in the Sambar-MCR
interface, and the design, floorplan and budgets in the Sambar-MCR
specification.

2 Clocks
========

The chip must provide the clocks given in the table below.

=========== ==================== ========== =====================================
Clock       func                 shift      Notes
=========== ==================== ========== =====================================
clk         0.943 ns (1.06 GHz)  10 ns      enters on the north edge at the
                                            centre line
ring_clk    10 ns (100 MHz)      10 ns      asynchronous to ``clk``
=========== ==================== ========== =====================================

The block's insertion delay from the ``clk`` port to its registers is at most
595 ps at the slow corner, with at most 100 ps of skew, so that it balances
with the link egress blocks beside it. The chip's tree should deliver ``clk``
to the port with that balance in mind. Both clocks must run during every
reset.

3 Resets
========

Both resets are asynchronous, active low and synchronised inside the block.
Their minimum lengths are given in the table below, with both clocks running.

=============== ===================================== ====================================
Reset           Minimum low time                      First access after it rises
=============== ===================================== ====================================
rst_n           16 ``clk`` and 4 ``ring_clk`` cycles  descriptors once ``ingN_ready`` is
                                                      high, ring frames from the fifth
                                                      ``ring_clk`` cycle
ring_rst_n      4 ``ring_clk`` cycles                 ring frames from the fifth
                                                      ``ring_clk`` cycle
=============== ===================================== ====================================

Either reset may be applied alone, in traffic, and the two may be released in
either order. A core reset loses the cells in flight and keeps the group
table. A ring reset loses the frame in flight and leaves cell traffic running.
A ring frame that reaches a node in the first four ``ring_clk`` cycles after
``rst_n`` rises may be answered with the error flag.

4 Port timing
=============

The port budgets that the chip must meet are given in the table below. Each
counts from the mean clock arrival at the block's registers. The block drives
every output from a register and takes every input into a register, apart
from ``copy_ready``, which reaches a short cone of enables.

========================== ========== =========== ============ ============
Ports                      Clock      Input       Output       Edge
========================== ========== =========== ============ ============
ing0_*, ing1_*             clk        470 ps      470 ps       west
copy_* (links 0-31)        clk        380 ps      380 ps       north
copy_* (links 32-63)       clk        380 ps      380 ps       south
ring_in_*, ring_out_*      ring_clk   4 ns        4 ns         west
scan_in, scan_out (shift)  clk,       4 ns        4 ns         west
                           ring_clk
========================== ========== =========== ============ ============

The resets, ``ring_clk``, ``scan_en`` and ``test_mode`` also enter on the west
edge, at the spine's west end, and ``clk`` enters on the north edge at the
centre line. Inputs are characterised for a BUFx4 driver and outputs for a
4 fF load. In
functional mode ``scan_en`` and ``test_mode`` must be held at 0. In shift mode
both are held at 1 and both clocks run at 10 ns.

5 Hand-off views
================

The hand-off consists of the views below, for each revision, built by
``make handoff`` from a clean checkout into ``build/handoff/base`` and
``build/handoff/failover``. The top's own LEF and Liberty views are built for
the base revision. The failover revision keeps the same outline and pins, so
the base LEF serves it, but its timing views have not been written yet.

================ ==============================================================
View             Contents
================ ==============================================================
GDS              the whole block, partitions merged
LEF              outline, pins and blockages, for the chip's placement
Liberty          timing model at the slow (SS, 0.63 V, 100 C) and fast corners
netlist          the routed Verilog netlist of the top with the partitions
SPEF             parasitics of the top and of the partition
SDC              the block's constraints by mode (func and shift)
================ ==============================================================

The partition's own abstract and timing views are built in the same run and
are used inside the block only.

6 Programming
=============

Software reaches the block over the register ring and sends one frame at a
time, waiting for each to come back. The sequence after power-up is as
follows.

#. Hold both resets for their minimum lengths, release them, and wait until
   the fifth ``ring_clk`` cycle after the later release.
#. Read the revision registers: 0x4D43_0001 at hop 0, address 0x2000, and
   0x4D50_0001 at hops 1 to 4, address 0x0100.
#. Write every group that cells will use. Write half 0 and then half 1 of
   the same group, with no other table write between them, because half 0 is
   only staged until the write to half 1. The table is not cleared by a reset
   and is unknown after power-up.
#. Set the thresholds where the reset value of 10 does not suit. Values are
   clamped to 1 to 10.
#. Clear the counters by writing them, then start cell traffic.

A frame that comes back with the error flag was not performed, and a table
write that comes back with it must be read back or written again, both
halves. A core reset also discards a staged half 0, so a pair of table writes
that a core reset falls between must be written again from half 0. A frame that comes back with ``done`` at 0 named
no node.

7 Power
=======

The block's supply mesh lies on M8 and M9, with its supply pins (``VDD`` and
``VSS``) on the M9 straps at a pitch of 21.6 um, and the chip's grid joins it
there.
The static drop limit of 3% per rail is shared as 2.0% in the top level and
1.0% in each partition, so the chip's own drop to the block's mesh is outside
that figure. The macro powers assumed are 1.2 mW for each of the 64 queue
macros and 2.5 mW for each of the 4 table macros, 86.8 mW in all, before the
standard cells. The measured full-load and idle powers are recorded in the
run table. Idle power (clock running, no traffic, ring quiet) is at most 15%
of full load.

8 Known limits
==============

* The ring carries one frame at a time. An access takes one ``ring_clk``
  cycle at each node that passes it and about six at the node that owns it.
* The macro timing rests on typical-only views with a 10% derate, so the
  block's timing figures are estimates until the macros are characterised.
* The kit gives M8 and M9 no resistance, so the block's drop figure covers M7
  and below.
* Only the shift mode of scan is constrained and signed off. The block has no
  timed capture mode.
* The failover policy is not approved yet. Both revisions ship, and the chip
  must take the one that matches the software it runs.
