..
   ----------------------------------------------------------------------
   interface.rst    Ports, registers and ordering rules of Sambar-MCR
   ----------------------------------------------------------------------

============================
Sambar-MCR interface
============================

1 Overview
==========

Sambar-MCR takes multicast cell descriptors from two ingress feeds, looks up
each cell's 64-bit link bitmap in a 4,096-group table and writes one copy of
the descriptor into the queue of every link that the bitmap names. Each of the
64 links sends its queued copies on its own valid/ready output in strict class
priority. Software programs the block over a register ring that runs on its
own clock.

This document gives what is seen at the ports and in the registers, fully
enough to verify the block from. The block is built as a top level
(``mcr_top``) and four instances of one hardened partition (``mcr_part``,
instances ``u_part0`` to ``u_part3``). Sections 2 to 8 describe ``mcr_top`` as
the chip sees it. Section 9 gives the partition's own ports.

The parameter ``PREFETCH_DEPTH`` (1 to 3, built as 1) is set in the design
package. The committed limit of a link is
``COMMIT_LIMIT = max(3, PREFETCH_DEPTH + 1)``, which is 3 as built.

2 Descriptor
============

A descriptor has 57 bits. The fields are given in the table below.

======== ======= =========================================================
Bits     Field   Use
======== ======= =========================================================
11:0     group   index into the group table (0 to 4,095)
13:12    class   0 and 1 are lossless, 2 and 3 are lossy; 0 has the
                 highest priority
56:14    payload carried unchanged to every copy
======== ======= =========================================================

Every copy that leaves the block carries the accepted descriptor unchanged.

3 Ports of mcr_top
==================

All ports are listed in the table below. Inputs and outputs on ``clk`` are
timed against the core clock and those of the ring against ``ring_clk``.
``ring_clk`` runs at 100 MHz or slower, and at most at half the frequency of
``clk``.

==================== ===== ====== ======== ===========================================
Port                 Dir   Width  Clock    Function
==================== ===== ====== ======== ===========================================
clk                  in    1               core clock, 1.06 GHz
ring_clk             in    1               register ring clock, 100 MHz, asynchronous
rst_n                in    1      async    core reset, active low
ring_rst_n           in    1      async    ring reset, active low
ing0_valid           in    1      clk      feed 0 descriptor valid
ing0_ready           out   1      clk      feed 0 ready (registered)
ing0_desc            in    57     clk      feed 0 descriptor
ing1_valid           in    1      clk      feed 1 descriptor valid
ing1_ready           out   1      clk      feed 1 ready (registered)
ing1_desc            in    57     clk      feed 1 descriptor
copy_valid           out   64     clk      copy valid, bit n for link n (registered)
copy_ready           in    64     clk      copy ready, bit n for link n
copy_desc            out   3648   clk      copy descriptor, link n at bits 57n+56 to 57n
ring_in_valid        in    1      ring_clk frame valid
ring_in_write        in    1      ring_clk 1 for a write, 0 for a read
ring_in_hop          in    3      ring_clk node number (hop count)
ring_in_addr         in    16     ring_clk register address within the node
ring_in_data         in    32     ring_clk write data
ring_in_done         in    1      ring_clk frame carries a response (0 from software)
ring_in_error        in    1      ring_clk response error flag (0 from software)
ring_out_valid       out   1      ring_clk frame valid
ring_out_write       out   1      ring_clk as sent
ring_out_hop         out   3      ring_clk remaining hop count
ring_out_addr        out   16     ring_clk as sent
ring_out_data        out   32     ring_clk read data, or the write data as sent
ring_out_done        out   1      ring_clk 1 when a node has answered the frame
ring_out_error       out   1      ring_clk 1 when the node answered with an error
scan_en              in    1               scan shift enable, 0 in functional mode
test_mode            in    1               test mode, 0 in functional mode
scan_in              in    41              scan chain inputs
scan_out             out   41              scan chain outputs
==================== ===== ====== ======== ===========================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and the values
on ``scan_out`` have no meaning. Scan is described in the specification.

4 Ingress feeds
===============

4.1 Handshake
-------------

A descriptor is transferred at a rising edge of ``clk`` at which
``ingN_valid`` and ``ingN_ready`` are both high. ``ingN_ready`` comes from a
register. A feed may lower ``valid`` without a transfer, and may change the
descriptor while ``ready`` is low. Each feed has a two-entry skid buffer, so
``ready`` falls one cycle after the buffer fills and up to two descriptors are
taken after the block stops granting that feed.

4.2 Arbitration and order
-------------------------

One descriptor is granted a cycle, by round robin between the two feeds. The
descriptors of one feed are granted in the order in which they were
transferred. The order between the feeds is free. A grant needs a free merge
queue entry. A table read or a table write to half 1 takes the table for one
cycle, in which no descriptor is granted, and a table write to half 0 does
not. The ring access wins when both meet.

4.3 Throughput and latency
--------------------------

The block takes one descriptor a cycle with up to 64 copies each, as long as
no lossless cell is held and the copy outputs drain. A descriptor transferred
at edge E0 that meets no contention is written into its links' queues at edge
E7, seven cycles later. Contention is another feed's descriptor granted first,
a ring access that takes the table (section 4.2), or a held cell ahead of it.
The specification's limit for this time is 9 cycles. On an idle link with
``copy_ready`` high the copy is transferred at E11.

5 Replication
=============

5.1 Group table
---------------

Entry ``g`` of the group table holds a 64-bit link bitmap, in which bit ``n``
names link ``n``. The table is not cleared by a reset, and its contents after
power-up are unknown, so software writes every group that cells will use before
sending them. Each 32-bit half is stored with a (39,32) SEC-DED code. On every
read of the table a single-bit error in a half is corrected and counted, and a
double-bit error in a half is counted and reads as 32 bits of zero, so the
cell sends no copy to that half's links.

5.2 Hold and drop
-----------------

Each class region of each link is full while its occupancy is at or above its
threshold (section 7.3). The occupancy is the number of copies that have been
enqueued for that link and class and not yet read from its queue. A cell with
bitmap ``B`` and class ``c`` is judged against the full bits of class ``c`` of
all 64 links, as follows.

* Class 0 or 1: when any link in ``B`` is full, the whole cell is held and
  judged again in the next cycle. Cells behind a held cell wait, whatever their
  class. When no link in ``B`` is full, every link in ``B`` gets a copy.
* Class 2 or 3: every link in ``B`` that is not full gets a copy, and each
  full link counts one drop in its counter for that class. The cell is never
  held.

A cell whose bitmap is zero sends no copy and is never held.

The full bits that a judgement uses show every copy issued at least six cycles
earlier, and none of those issued one to five cycles earlier. A region can
therefore hold up to its threshold plus five copies. Thresholds are clamped to
1 to 10, so a region never holds more than 15 of its 16 entries, and no
lossless copy is ever lost. The failover revision adds no stage, so the same
figures hold there. A lossy copy is lost only by a counted drop, or by
a double-bit error (section 6.3).

6 Copy outputs
==============

6.1 Handshake
-------------

A copy is transferred on link ``n`` at a rising edge of ``clk`` at which
``copy_valid[n]`` and ``copy_ready[n]`` are both high. ``copy_valid[n]`` and
``copy_desc`` come from registers. Once ``copy_valid[n]`` is high it stays high,
with the same descriptor, until the copy is transferred. ``copy_ready[n]`` may
change in any cycle. A link with queued copies sends one a cycle while
``copy_ready[n]`` is high, except that each copy dropped for a double-bit
error (section 6.3) leaves one cycle empty.

6.2 Order on a link
-------------------

Copies of one class leave a link in the order in which the arbiter granted
their cells. Between classes a link sends in strict priority, class 0 first,
as follows. A copy becomes readable in the cycle after it is written into the
queue. The link reads its next copy from the highest-priority class that has a
readable copy, and a copy once read is committed and will be the next to leave
after those already committed. A link commits at most ``COMMIT_LIMIT`` copies
ahead of its output. So, once a copy is readable, at most ``COMMIT_LIMIT``
copies of lower priority leave the link ahead of it.

6.3 Errors in the queue
-----------------------

The descriptor is stored in the queue with a (64,57) SEC-DED code. A copy read
with a single-bit error is corrected, sent and counted. A copy read with a
double-bit error is not sent, and is counted.

7 Register ring
===============

7.1 Frames
----------

The ring carries one access at a time as a parallel frame. Software drives one
frame on ``ring_in_*`` with ``ring_in_valid`` high for one ``ring_clk`` cycle,
with ``done`` and ``error`` at 0, and waits for the frame to come back on
``ring_out_*`` before it sends the next. The frame passes the nodes in the
order of the table below, and the node whose number equals the hop count owns
the access. Every node lowers the hop count by one as it sends a frame on,
the owning node too, so every frame comes back with its hop count lowered by
five (modulo 8).

===== ==========================================
Hop   Node
===== ==========================================
0     mcr_top
1     u_part0 (links 0 to 15)
2     u_part1 (links 16 to 31)
3     u_part2 (links 32 to 47)
4     u_part3 (links 48 to 63)
===== ==========================================

The owning node performs the access in the core clock domain, then sends the
frame on with ``done`` at 1, the ``error`` flag, and in ``data`` the read data
(for a read) or the write data as sent (for a write). A frame that comes back
with ``done`` at 0 named no node. An answer with ``error`` at 1 carries data 0,
for a write too. A read of an address that holds no register returns 0, and a
write to it does nothing, without an error. A write to a read-only register
also does nothing, without an error.

A frame that reaches the block while its ring domain is in reset, or in the
first three ``ring_clk`` cycles after ``ring_rst_n`` rises, is discarded and
no frame comes back. One that arrives in the fourth cycle may be discarded or
taken, because ``ring_rst_n`` is asynchronous to ``ring_clk``, and one that
arrives later is taken. A frame that is sent before the previous one came back
is not supported.

7.2 Registers of mcr_top (hop 0)
--------------------------------

The top node's registers are given in the table below. All are 32 bits wide
and unused bits read as 0. A counter write clears it, whatever the data.

=============== ========= ====== =================================================
Address         Name      Access Function
=============== ========= ====== =================================================
0x0000-0x1FFF   TABLE     rw     group table: address bits 12:1 are the group and
                                 bit 0 the half (0 for links 31:0, 1 for 63:32)
0x2000          REVISION  ro     0x4D43_0001
0x2001          CELLS     rw     cells granted, 32 bits, wraps; a write clears it
0x2002          TBL_SEC   rw     table single-bit errors corrected, 16 bits,
                                 saturating
0x2003          TBL_DED   rw     table double-bit errors, 16 bits, saturating
0x2004          TBL_FLIP0 rw     data bits flipped in half 0 at the next table write
0x2005          TBL_FLIP1 rw     data bits flipped in half 1 at the next table write
0x2006          CW_FLIP0  rw     codeword bits 31:0 flipped in the next granted cell
0x2007          CW_FLIP1  rw     codeword bits 63:32 flipped in the next granted cell
=============== ========= ====== =================================================

A table write to half 0 of any group only stages the 32 bits. A table write to
half 1 of group ``g`` writes the staged half 0 and the new half 1 into group
``g`` in one cycle, so a lookup sees the old bitmap or the new one and never
half of each. The staged half stays until the next write to half 0 or a core
reset. A table read of either half of group ``g`` reads both halves, corrects
them as a lookup does (and counts as a lookup does), and returns the half
named.

The flip registers serve error tests. TBL_FLIP0 and TBL_FLIP1 are applied to
the data bits after encoding at the next table write to half 1 and then cleared.
CW_FLIP0 and CW_FLIP1 are applied to the descriptor's codeword after encoding
for the next cell granted and then cleared, so every copy of that cell carries
the error. Each reads back as written until it is applied.

7.3 Registers of mcr_part (hops 1 to 4)
---------------------------------------

Each partition has the registers given in the table below, one set for each of
its 16 links. Address bits 7:4 select the link within the partition, so link
``16p + i`` of partition ``p`` is at ``i * 16`` plus the offset. All are 32
bits wide and unused bits read as 0. A counter write clears it, whatever the
data.

======== ========== ====== ====================================================
Offset   Name       Access Function
======== ========== ====== ====================================================
0x0      THRESH     rw     thresholds, class 0 in bits 4:0, class 1 in 12:8,
                           class 2 in 20:16, class 3 in 28:24; reset 10 each
0x1      OCCUPANCY  ro     occupancy, class 0 in bits 4:0, class 1 in 12:8,
                           class 2 in 20:16, class 3 in 28:24
0x2      DROP2      rw     class 2 copies dropped, 16 bits, saturating
0x3      DROP3      rw     class 3 copies dropped, 16 bits, saturating
0x4      ECC_SEC    rw     queue single-bit errors corrected, 16 bits, saturating
0x5      ECC_DED    rw     queue double-bit errors (copies not sent), 16 bits,
                           saturating
0x8      FAILOVER   rw     reserved for the failover revision: down flag in
                           bit 0, backup link in bits 7:4; reads 0 in the base
                           revision. The backup field reads back as written,
                           also while the down flag is clear, where it has no
                           effect. Bits other than 0 and 7:4 read as 0
0x9      REDIRECTS  rw     reserved for the failover revision: redirected
                           copies, 16 bits, saturating; reads 0 in the base
                           revision
======== ========== ====== ====================================================

The partition's revision register is at address 0x0100 and reads 0x4D50_0001.

A threshold field that is written with a value below 1 is stored as 1, and one
above 10 is stored as 10. Reads return the stored value.

In the failover revision a link whose down flag is set reports its backup's
full bits, and its copies are written into the backup's queue, once where the
cell named both links. Each such copy counts in the down link's REDIRECTS
counter, also when the backup was named too. Copies queued for a link before
its down flag is set stay in its queue and leave on its own output. Drops stay
counted at the link that the cell named. A FAILOVER write that would make a
link its own backup, name a down link as a backup, or set the down flag of a
link that a down link uses as its backup is answered with ``error`` at 1 and
not applied. A write that clears the down flag is never refused. The
partition's revision register then reads 0x4D50_0002.

7.4 Access latency
------------------

An access takes one ``ring_clk`` cycle at each node that passes it, and about
six ``ring_clk`` cycles at the owning node for the two handshakes between the
clocks. The block's output register adds one more cycle, so a frame that no
node owns comes back 6 ``ring_clk`` cycles after it is sent. Software needs no
other wait between accesses.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` must stay low for at least 16 ``clk`` cycles and at least four
``ring_clk`` cycles, with both clocks running. While the core domain is in
reset, and until it leaves reset, the following holds.

* ``ing0_ready``, ``ing1_ready`` and every ``copy_valid`` bit are low.
* Skid buffers, the merge queue, every link queue, occupancies, thresholds
  (back to 10), the flip registers and all counters are cleared. Cells in
  flight are lost.
* The group table keeps its contents.
* A ring access that arrives at a node while its core domain is in reset is
  answered with ``error`` at 1 and read data 0, and is not performed.
* An access that is pending at a node when ``rst_n`` falls is answered in one
  of two ways, because the acknowledge and the reset cross into the ring domain
  independently. Either the core side had completed it before the reset, and
  it is answered normally with its read data, or it is answered with
  ``error`` at 1 and read data 0 and was not performed. The one exception is a
  table write answered with the error flag whose core side had already written
  the table: the group then holds either the old bitmap or the new one,
  wholly, and software must read or rewrite it. A write answered normally was
  performed, and the reset then clears the register unless it is the table.
* In the failover revision a refused FAILOVER write that is pending when
  ``rst_n`` falls is always answered with ``error`` at 1 and read data 0,
  whether the core side had turned it down before the reset or not. The
  FAILOVER register is cleared by the reset in either case.
* The ring domain keeps running and passes other frames.
* An access that reaches a node less than four ``ring_clk`` cycles plus
  eight ``clk`` cycles after ``rst_n`` rises may still be answered with
  ``error`` at 1, and is then not performed.
* A staged half 0 of a table write is discarded, so software writes both
  halves again.

``ing0_ready`` and ``ing1_ready`` rise at most 10 ``clk`` cycles after
``rst_n`` rises. A descriptor presented in the first cycle after the reset
ends is taken once ``ready`` is high, and is not lost.

8.2 Ring reset
--------------

``ring_rst_n`` must stay low for at least four ``ring_clk`` cycles, with both
clocks running. The ring domain of every node is cleared and a frame in flight
is lost. ``ring_out_valid`` is low while the ring domain is in reset. Cell
traffic goes on unchanged. An access that the ring reset cuts is either lost
or performed as it was sent, never as another access, and its answer is
lost. After the reset, software sends frames only from the fifth
``ring_clk`` cycle after ``ring_rst_n`` rises (section 7.1).

8.3 Both resets
---------------

When both resets are low together, both sections above apply, and the block
may leave reset in either order.

9 Ports of mcr_part
===================

The partition's ports are given in the table below. The top level drives
every input from a register and takes every output into a register, apart from
the copy outputs and the scan ports, which go straight to the top level's
ports. ``in_*`` carries the merge's issue for the partition's 16 links, with
bit ``i`` for link ``16p + i``.

=============== ===== ===== ======== ==============================================
Port            Dir   Width Clock    Function
=============== ===== ===== ======== ==============================================
clk             in    1              core clock
ring_clk        in    1              ring clock
rst_n           in    1     clk      core reset, active low, synchronous
ring_rst_n      in    1     ring_clk ring reset, active low, synchronous
in_valid        in    1     clk      an issue for this partition
in_class        in    2     clk      class of the cell
in_code         in    64    clk      the descriptor's (64,57) codeword
in_copy         in    16    clk      copy mask, one bit a link
in_drop         in    16    clk      drop mask, one bit a link
status_full     out   64    clk      full bits, link i class c at bit 4i + c
                                     (registered)
copy_valid      out   16    clk      as at the top, link i in bit i
copy_ready      in    16    clk      as at the top
copy_desc       out   912   clk      as at the top, link i at bits 57i+56 to 57i
ring_in_*       in    55    ring_clk ring frame from the previous node
ring_out_*      out   55    ring_clk ring frame to the next node
scan_en         in    1              scan shift enable
test_mode       in    1              test mode
scan_in         in    9              scan chain inputs, 0 to 7 core, 8 ring
scan_out        out   9              scan chain outputs
=============== ===== ===== ======== ==============================================

The top level's ``scan_in`` and ``scan_out`` bits are assigned as follows.
Bits 0 to 3 are the top's core chains and bit 4 its ring chain. Bits 5 + 9p
to 13 + 9p are partition ``p``'s chains, in the order of its own ports.
