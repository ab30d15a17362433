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
rebuilds unchanged. The patch touches ``mcr_part.sv``, ``mcr_link_slice.sv``,
``mcr_link_regs.sv`` and ``mcr_ring_node.sv``. The top level, the partition's ports and its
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
registers are in the partition's shared logic, outside every slice clock
gate, behind a gate of their own. That gate is open while the partition
reset is asserted and for five cycles after each applied FAILOVER write,
which are the only events that change the line's input, so the line
settles before it stops. With the 400 delay registers of a partition on
the free clock, the whole block's idle power read 16.49% of full load at
SS against the limit of 15%.

3 Refused writes
================

A FAILOVER write with the down flag set is refused when its backup is the
link itself, when its backup is down, or when the link is the backup of a
down link. A refused write is answered with the ring error flag and is not
applied. A write with the down flag clear is always applied, so writing 0
brings any link up.

The ring node's refusal flag has no core reset, as its read data has none.
It is written at the done pulse together with the read data, and the ring
side takes it only on the synchronised acknowledge or answers with the error
flag once it sees the core reset. A refused write that is pending when the
core reset strikes is therefore answered with the error flag in every case.
The FAILOVER register itself is cleared by that reset. The patch holds this
change in the generate branch that only the failover partition selects
(``REFUSALS`` set), so the base ring nodes are unchanged.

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
``rev2-reports-part``           census, queue macro clock lead and scan
                                crossings of the routed layout
``rev2-floorplan-compare``      floorplan compared with the base's
``rev2-part``                   every partition target above
``rev2-final-top``              top laid out again against the failover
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

The top keeps its RTL, floorplan and scripts. ``rev2-final-top`` lays it
out again in ``build/mcr_top-failover`` against the failover partition's
views, so that its clock balance and repair see the new partition's arcs,
and merges its GDS with the failover partition's.

6 Copy port balance
===================

The top clocks its registers a fixed partition insertion (218 ps at the slow
corner) after the partitions' ``clk`` pins. The failover partition has 6,830
registers against the base's 6,086, the extra ones in the remap delay
registers and in the REDIRECTS counters behind each slice clock gate, and its
clock tree is deeper. Its registers are clocked about 4 ps later on average,
counted from the partition's ``clk`` pin (Sambar-MCR integration notes,
section 2), and the copy_ready capture registers (the dequeue head places) are
among the late ones, so the copy_ready setup arcs of the failover views are
the smaller and their hold arcs the larger.

Both tops are laid out with the same balance and no copy port lead, since a
lead of 20 ps at the failover top cost its copy_ready setup paths that margin.
The failover top's worst setup path runs from ``copy_ready``, and its slack is
the lower of the two tops' (Sambar-MCR README, section Targets). The deeper
slice trees themselves are not changed, because the partition's clock tree is
built by the base's own scripts and settings, which the revision keeps.

7 Base revision unchanged
=========================

The failover revision changes neither the frozen RTL nor the base's scripts.
``git diff 844ef92 -- rtl`` is empty. The base changes to ``flow/`` since
then serve both revisions alike: the closing run and the hand-off rules
(``flow/signoff.mk``, ``flow/handoff.mk``), and the top grid with M8 and M9
straps every 10.8 um (``flow/mcr_top/pdn.tcl``). The top's copy port lead,
which the failover top once set to 20 ps, is back to a plain setting of 0 for
both. Building the failover
partition and top (``make rev2-part`` and ``make rev2-final-top``) left every
stage stamp in ``build/mcr_part/stamps`` unchanged, so the base's layout
stays current for make. Only the base floorplan DEFs that the frozen
comparison reads were written again, with the same contents.

Both revisions are judged by the same sign-off configurations, selected by
``-D variant=failover``. They include the same locked limits, and the
partition's holds a ``[frozen]`` table that starts from the base floorplan
and keeps pins, pin order, outline and placement. The failover variant has
its own name (``mcr_part-failover``, ``mcr_top-failover``), design file,
build folders and bench runs. The floorplan check holds its netlist to the
final utilisation of 55%.
