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

``ring_clk`` runs at 100 MHz or slower, and at most at half the frequency of
``clk``. Both clocks must run during every reset, and ``ring_clk`` may stop
between frames, outside a reset.

The block's insertion delay from the ``clk`` port to its registers must stay
at most 595 ps at the slow corner, with at most 100 ps of skew, so that it
balances with the link egress blocks beside it. The measured flat insertion
and skew of both revisions are given in the targets table of the Sambar-MCR
README (section Targets). The chip's tree should deliver ``clk`` to the port
with the flat insertion in mind. The parts of the tree inside each level are
given in the table below, at the slow corner, from the closing run of
release 1.1.

=================================== ================ ================ =============================
Figure (SS, ``clk``)                Base             Failover         Run
=================================== ================ ================ =============================
partition, pin to its registers     212.7 ps mean,   216.8 ps mean,   partition finish stage
                                    25.9 ps spread   25.4 ps spread
top registers, mean insertion and   390.3 ps,        383.8 ps,        sign-off run of the top
skew                                50.0 ps          39.3 ps
=================================== ================ ================ =============================

The port budgets of section 4 count from the mean arrival at the block's
registers, so a chip tree that balances the port against the egress blocks'
clock pins must allow for the flat insertion. ``ring_clk`` is not balanced
against anything outside the block.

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
A ring frame that reaches a node less than four ``ring_clk`` cycles plus
eight ``clk`` cycles after ``rst_n`` rises may be answered with the error
flag, and is then not performed.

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

The budgets are those of the Sambar-MCR specification. At the top they are
taken as given, since the block owns no path outside itself. The
partition's budgets are derived from the top's: the top drives the issue
bus from its registers at the spine centre over about 240 um of wire
(400 ps), and each copy port runs straight to the top's port through a
BUFx4 port buffer and the 4 um strip (380 ps plus 60 ps, 440 ps).

The block's pins lie on the edges given in the table below.

======== ===================================== ====== ========== ==============================
Edge     Ports                                 Layer  Pitch      Placement
======== ===================================== ====== ========== ==============================
north    ``copy_*`` of links 0 to 31, ``clk``  M5     0.288 um   each copy pin straight above
                                                                 its partition pin, ``clk`` at
                                                                 the centre line
south    ``copy_*`` of links 32 to 63          M5     0.288 um   each below its partition pin
west     ``ing0_*``, ``ing1_*``, ``ring_*``,   M4     0.144 um   within the spine's west end,
         resets, ``ring_clk``, ``scan_*``,            or more    grouped by bus
         ``test_mode``
======== ===================================== ====== ========== ==============================

Pins are 0.024 um wide and 0.2 um deep on M5. The copy pins of a link lie
together, in the order ``copy_valid``, ``copy_ready`` and the 57 bits of
``copy_desc``, so that the egress block beside each link can route to them
without crossing.

4.1 Scan
--------

The block has 41 scan chains, shifted with ``scan_en`` and ``test_mode`` at 1
and both clocks at 10 ns. Bits 0 to 3 of ``scan_in`` and ``scan_out`` are the
top's core chains and bit 4 its ring chain. Bits 5 + 9p to 13 + 9p are the
chains of partition ``p`` (``u_part0`` to ``u_part3``), eight on ``clk`` and
the last on ``ring_clk``. The ring chains are bits 4, 13, 22, 31 and 40.
There is no timed capture mode.

5 Hand-off views
================

The hand-off consists of the views below, for each revision and each level
(``mcr_top`` and ``mcr_part``), built by ``make handoff`` into
``build/handoff/base`` and ``build/handoff/failover``. Both revisions have the
same outline and pins, and each has its own timing views. The files, how
they were written and how they were read back are described in
Sambar-MCR hand-off views.

================ ==============================================================
View             Contents
================ ==============================================================
GDS              the whole block, partitions merged; the macros are empty cells
LEF              outline, pins and blockages, for the chip's placement
Liberty          timing model at SS (0.63 V, 100 C), TT and FF, one corner a
                 session
netlist          the routed Verilog netlist of the top with the partitions
SPEF             one extraction per level under each corner's name, since the
                 kit has one set of extraction rules
SDC              each mode's constraints (func and shift) as written on the
                 final layout
================ ==============================================================

The timing models' clock-to-output arcs carry no derate, so the chip must
apply its own on-chip variation to them. Every figure that rests on the
macros' typical-only views is an estimate. The partition's views are used
inside the block only.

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

The ring enters and leaves on the west edge and passes the top (hop 0) and
then ``u_part0`` to ``u_part3`` (hops 1 to 4). A frame that comes back with the error flag was not performed, and a table
write that comes back with it must be read back or written again, both
halves. A core reset also discards a staged half 0, so a pair of table writes
that a core reset falls between must be written again from half 0. A frame that comes back with ``done`` at 0 named
no node.

6.1 Failover revision
---------------------

The failover revision changes only the partition's logic. Outline, pins,
macro placement, clocks and resets are those of the base revision, and the
partition's revision register reads 0x4D50_0002 in place of 0x4D50_0001.
Each link has a FAILOVER register (down flag and backup link) and a
REDIRECTS counter. Software must keep to the rules below.

* A FAILOVER write that would make a link its own backup, name a down link
  as a backup, or set the down flag of a link that a down link uses as its
  backup comes back with the error flag and is not applied. A write that
  clears a down flag is never refused.
* A refused FAILOVER write that is cut by a core reset comes back with the
  error flag in every case, and the register is cleared by the reset.
* A table write that comes back with the error flag after a core reset has
  left the group with either its old bitmap or its new one, wholly. Software
  must read the group back or write both halves again.

7 Power
=======

The block's supply mesh lies on M8 and M9, with its supply pins (``VDD`` and
``VSS``) on the M9 straps at a pitch of 10.8 um for each rail, and the chip's
grid joins it there.
The static drop limit of 3% per rail is shared as 2.0% in the top level and
1.0% in each partition, so the chip's own drop to the block's mesh is outside
that figure. The macro powers assumed are 1.2 mW for each of the 64 queue
macros and 2.5 mW for each of the 4 table macros, 86.8 mW in all, before the
standard cells. Idle power (clock running, no traffic, ring quiet) is at
most 15% of full load. The measured share of each revision, for the whole
block at the slow and typical corners, is given in the targets table of the
Sambar-MCR README (section Targets).

8 Known limits
==============

* The ring carries one frame at a time. An access takes one ``ring_clk``
  cycle at each node that passes it and about six at the node that owns it.
* The macro timing rests on typical-only views with a 10% derate, so the
  block's timing figures are estimates until the macros are characterised.
* The kit gives M8 and M9 no resistance, so the drop figures take the sign-off
  command's sheet resistances for them.
* Only the shift mode of scan is constrained and signed off. The block has no
  timed capture mode.
* The failover policy is not approved yet. Both revisions ship, and the chip
  must take the one that matches the software it runs.

9 Power bumps and static drop
=============================

The block's supply mesh is fed from the chip's bumps on its M9 straps. The
top grid has M7 straps of 0.544 um and M8 and M9 straps of 1.6 um, each
repeating every 10.8 um for each rail, and every M9 strap is a supply pin.
Both revisions share this grid, because their tops are laid out from the same
grid script. The drop estimate of the block assumes the bump plan in the
table below.

============================== ===============================================
Item                           Assumed
============================== ===============================================
pitch                          43.2 um in both directions, for each rail
VDD array                      14 columns by 7 rows (98 bumps), centred on the
                               die, first bump at (16.26, 19.30) um
VSS array                      13 columns by 7 rows (91 bumps), 21.6 um east of
                               the VDD array
pad                            16 um, on the M9 strap nearest its column
supply                         0.7 V
============================== ===============================================

The top's figure against its share of the limit (section 7) is judged with
each partition's current spread along its M6 supply straps, since a partition
draws its current through its own grid. Its own drop is then added. The
figures measured with that plan are given in the table below for both
revisions, from the closing run of release 1.1. They rest on the estimated
macro powers and on the sign-off command's sheet resistances. The figures with
the chip's supply ideal on every M9 strap are given in the Sambar-MCR README
(sections Targets and Status).

================ ===== ========== ============== ========== ==============
Feed             Rail  Base top   With partition Failover   With partition
================ ===== ========== ============== ========== ==============
bumps as assumed VDD   1.104%     1.471%         0.734%     1.384%
bumps as assumed VSS   0.991%     1.316%         0.996%     1.559%
================ ===== ========== ============== ========== ==============

A bump plan with a wider pitch, or with a rail's outer bump column further
than about 40 um from the die's edge, must be checked again with
``make ir-top-bumps`` and its settings.
