..
   ----------------------------------------------------------------------
   README.rst    Failover revision of the partition
   ----------------------------------------------------------------------

==========================
Failover revision (rev2)
==========================

1 Design
========

The failover revision changes only the partition RTL. It is kept as a patch,
``failover.patch``, on the frozen ``rtl/``, so that the base revision still
rebuilds unchanged. The patch touches ``mcr_part.sv``, ``mcr_link_slice.sv``
and ``mcr_link_regs.sv``. The top level, the partition's ports and its
outline are not changed.

Each link has a FAILOVER register (offset 0x8, down flag in bit 0, backup
link in bits 7:4) in the partition's shared logic, and a REDIRECTS counter
(offset 0x9, 16 bits, saturating, cleared by a write) in its slice. The
partition's REVISION register reads 0x4D50_0002.

2 Operation
===========

A down link reports its backup's four full bits through a mux ahead of the
partition's status register. The issued copy mask is remapped ahead of the
enqueue registers (E6), so no pipeline stage is added and the accept-to-write
count stays at 7 cycles. A down link's copy is written into its backup's
queue, once where the cell named both, and counts one in the down link's
REDIRECTS in either case. Drops stay counted at the link that the merge
named. The group write data enable follows the remapped mask, and a slice's
clock gate opens for remapped copies and for its own redirect count.

The remap uses the flag and the backup number delayed by exactly five cycles.
The table below gives the registers between the status mux and the remap.

===== ========================================== ================
Step  Register                                   Level
===== ========================================== ================
1     partition status register                  mcr_part
2     spine status register                      mcr_top (merge)
3     head status register                       mcr_top (merge)
4     issue register                             mcr_top (merge)
5     partition input register (E5)              mcr_part
===== ========================================== ================

The E6 enqueue registers lie after the remap and are not counted. The delay
registers are in the partition's shared logic on the ungated clock, outside
every slice clock gate.

3 Refused writes
================

A FAILOVER write with the down flag set is refused when its backup is the
link itself, when its backup is down, or when the link is the backup of a
down link. A refused write is answered with the ring error flag and is not
applied. A write with the down flag clear is always applied, so writing 0
brings any link up.

4 Build
=======

``make rev2-rtl`` copies ``rtl/`` to ``build/rev2/rtl`` and applies the patch
there. It fails when a hunk is rejected or applies only with an offset or
fuzz. ``make rev2-synth`` runs the partition's synthesis on that copy into
``build/rev2/synth``. The patch is made with ``diff -ruN a/rtl b/rtl`` from
an edited copy of the frozen RTL and is applied with ``patch -p1``.

5 Layout
========

The failover partition is laid out by the partition's own rules and
scripts. ``make REV=failover TARGET`` points them at the patched copy and
at ``build/mcr_part-failover``, and the base targets and folders are not
touched. The targets in the table below run it that way.

=============================== ==========================================
Target                          Result
=============================== ==========================================
``rev2-synth-part``             netlist of the patched RTL
``rev2-floorplan-part``         outline, queue macros, pins and taps
``rev2-place-part``             scan swap, power grid, placement, chains
``rev2-cts-part``               clock tree
``rev2-route-part``             routed layout
``rev2-finish-part``            SPEF, DEF, netlist, GDS, floorplan check
``rev2-abstract-part``          LEF and one Liberty view a corner
``rev2-check-floorplan-part``   floorplan check of the placed layout
``rev2-floorplan-compare``      floorplan compared with the base's
``rev2-part``                   every partition target above
``rev2-final-top``              base top timed and merged with the failover
                                partition, in ``build/mcr_top-failover``
``rev2-own-signoff``            own sign-off scripts on both failover levels,
                                in ``build/rev2/own``
=============================== ==========================================

The floorplan comparison writes both floorplans as DEF and compares the
die, rows, tracks, every pin shape and every fixed cell (queue macros,
taps and end caps). Both revisions are signed off with a frozen table
whose start is the base floorplan without its unplaced standard cells
(``build/mcr_part/1_floorplan_fixed.def``), holding pins, pin order,
outline and the placement of those cells.

The top keeps its RTL, floorplan and routed layout. ``rev2-final-top``
copies the base's routed checkpoint, redoes the last stage against the
failover partition's views, which times the top again, and merges its
GDS with the failover partition's.
