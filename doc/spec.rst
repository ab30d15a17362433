..
   ----------------------------------------------------------------------
   spec.rst    Design, floorplan and clocking of Sambar-MCR
   ----------------------------------------------------------------------

============================
Sambar-MCR specification
============================

1 Design
========

Sambar-MCR is the multicast cell replication engine of a VOQ fabric element.
It feeds 64 output links, and the fabric element uses three of them for its
192 links. A cell descriptor of 57 bits arrives on one of two ingress feeds,
its group names a 64-bit link bitmap in a table of 4,096 groups, and one copy
of the descriptor is written into the queue of every link that the bitmap
names and whose queue has room. Each link sends its copies in strict class
priority on its own valid/ready output. The block takes one cell a cycle, with
up to 64 copy writes in that cycle, and each link sends one copy a cycle.

The block is built on two levels. The top level (``mcr_top``) holds the
ingress, the group table and the merge in a spine that runs east to west
through the middle of the die. The partition (``mcr_part``) serves 16 links,
is hardened once and is placed four times (``u_part0`` to ``u_part3`` for
links 0-15, 16-31, 32-47 and 48-63). Ports, registers and the rules seen at
them are given in the Sambar-MCR interface, and are not repeated here. This
document gives the structure behind them, the floorplan, the clocking and the
budgets.

1.1 Ingress and arbitration
---------------------------

Each feed enters a two-entry skid buffer whose ready comes from a register.
A round-robin arbiter grants one of the two skid heads a cycle. A grant needs
a merge credit and a free table, because a table read or a half-1 write from
the ring takes the table for one cycle and wins over a lookup. A half-0 write
is only staged and leaves the table free. Each skid head is encoded into a
(64,57) SEC-DED codeword ahead of the grant, so the grant select and the
parity trees work side by side, and the granted codeword is registered with
the table address. This codeword is what the merge, the partitions and the
link queues carry and store.

A credit is taken at the grant and returned when the cell leaves the merge
queue, and the arbiter can use it again one cycle later. The loop from a grant
to the reuse of its credit is four cycles, so four credits keep one grant a
cycle. The block has five credits and a merge queue of five entries, which
leaves one spare. The credit counter is a register, and a hold reaches the
skid buffers only through it, never combinationally.

1.2 Group table
---------------

The table is kept in four 2048x39 macros. Group bit 11 selects the bank, and
each bank holds the low 32 links in one macro and the high 32 links in the
other, each half with a (39,32) SEC-DED code. A lookup reads both macros of a
bank. The raw words are registered before the decode. A single-bit error is
corrected and counted, and a double-bit error is counted and reads as 32 bits
of zero, so the cell sends no copy to that half's links.

A ring write to half 0 is only staged. A ring write to half 1 encodes the
staged half and the new half and writes both macros of the bank at the same
clock edge, under one registered enable, so a lookup sees the old bitmap or
the new one and never a mixture.

1.3 Merge, hold and drop
------------------------

Cells leave the table into the merge queue. The cell at its head is judged
against the full bits of its own class for all 64 links. A lossless cell
(class 0 or 1) that names a full link is held at the head and judged again in
the next cycle, and cells behind it wait. A lossy cell (class 2 or 3) is never
held. Its copies to full links are dropped, and the drop mask goes to the
partitions with the copy mask so that each link counts its own drops. A cell
with no surviving copy still sends its drop mask.

The 256 full bits are registered at the spine. The judgement does not select
the class on its merge path. Instead, a head status register is loaded every
cycle with the 64 full bits of the class of the cell that will head the queue
in the next cycle, whether the present head stays or leaves. The hold then
comes from a 64-bit AND and OR reduction of the head status and the head
bitmap. The merge drives one issue register per partition (valid, class,
codeword, copy mask and drop mask), placed at the spine centre beside the
merge so that the wire to the partitions is carried by the next stage.

1.4 Partitions and link queues
------------------------------

Each partition registers its issue at its inner edge and hands it to 16 link
slices. A slice holds the queue manager of one link, its queue macro, its
dequeue and its copy output. The queue manager keeps the four class regions
of 16 entries each in the link's 64x64 macro, counts each region's occupancy
at enqueue, compares it with the region's threshold and counts the drops of
classes 2 and 3. Both ports of the macro run on the core clock. A copy becomes
readable in the cycle after its write, so a read never meets a write to the
same address.

1.5 Dequeue and order
---------------------

A link picks the highest-priority class with a readable copy and reads it from
its macro. The syndrome of the (64,57) code is registered with the read data,
and the correction is applied on the way into the output register. A copy with
a double-bit error is not sent and is counted. A copy is committed once it is
read, and leaves after the copies already committed.

The pick and the pointers work from registered state, and a read updates
its region's pointer and count one cycle late, from the registered read
enable. Only the read enable, the output register enable and the head register
enables take the current pop (``copy_valid`` and ``copy_ready``)
combinationally, so a link can read a copy in the same cycle in which one
leaves.

A copy spends three cycles between its read and the output register: the
macro read, the read data and syndrome register, and the correction into the
output register or a head register. One copy a cycle therefore needs three
committed copies even at a prefetch depth of one. Behind the read data
register a link has PREFETCH_DEPTH + 1 places (the output register and the
heads). A read is issued only while a copy leaves in the same cycle or the
committed copies (in the read, in the read data register and in the places)
are fewer than

    COMMIT_LIMIT = max(3, PREFETCH_DEPTH + 1)

which is 3 at the built depth of 1. At this depth the read data register
also holds its copy under a stall, because the two places behind it are fewer
than the three committed copies. A copy that becomes readable while the link
is stalled can see at most COMMIT_LIMIT copies of lower priority leave ahead
of it.

1.6 Copy outputs
----------------

Each link drives ``copy_valid`` and ``copy_desc`` from its output register
and takes ``copy_ready`` straight into the short cone named above. Links 0 to
31 leave on the north edge and links 32 to 63 on the south edge, each at the
outer edge of its partition above its own slice.

2 Core pipeline
===============

A descriptor accepted at edge E0 is written into its link queues at edge E7,
as the table below shows. The limit from acceptance to the last copy write is
9 cycles without contention, because the ingress side sizes its credits on it.
Two cycles are spare, and the failover revision uses at most one of them.

===== ================== ========================= ==============================================
Edge  Stage              Place                     Registered at the edge
===== ================== ========================= ==============================================
E0    accept             spine, west end           skid buffer entry
E1    grant, table read  west end to spine centre  table address (in the macros), codeword
E2    table data         spine centre              raw 2 x 39 table bits, class and codeword
E3    correct            spine centre              64-bit bitmap and codeword, into the merge queue
E4    merge              spine centre              issue register of each partition
E5    partition input    partition inner edge      the issue, inside the partition
E6    enqueue            link slices               write address and enable, occupancy
E7    write              queue macros              the queue entry
===== ================== ========================= ==============================================

A cell that is held at E4 adds one cycle for each cycle of hold. A table read
or half-1 write from the ring in the cycle of the grant adds one cycle, and so
does a grant to the other feed.

3 Status headroom
=================

A region reports full while its occupancy is at or above its threshold. The
merge acts on status that is several copies old, so a region can receive
copies beyond its threshold before the merge sees the first of them. The loop
from one issue to the first judgement that sees it is given in the table
below.

===== ================================================ ========
Edge  Event                                            Cycle
===== ================================================ ========
E4    copy issued at the spine                         0
E5    issue registered at the partition input          1
E6    occupancy counted at enqueue                     2
E7    full bit registered in the partition             3
E8    full bit registered at the spine                 4
E9    head status register loaded                      5
E10   first issue judged on the new occupancy          6
===== ================================================ ========

A judgement therefore sees every copy issued six or more cycles earlier and
none of the copies issued one to five cycles earlier. In the worst case a
judgement reads occupancy T - 1 for threshold T, admits its own copy, and the
five cells issued in the blind cycles before it were admitted as well, so the
peak occupancy is T + 5. A region has 16 entries, so T can be at most 11 in
the base pipeline.

The plan allowed the failover revision one more stage in this loop, which
would give T + 6 and a largest threshold of 10. The failover revision as built
adds no stage (section 13), but thresholds are clamped in hardware to 1 to 10
in both revisions, so the same software runs on both and one entry is left
spare. The lower clamp of
1 keeps a threshold of 0 from holding a lossless class for good. With the
clamp, lossless regions never overflow, and lossy copies are dropped only at
the merge.

4 Register ring
===============

4.1 Frame and hops
------------------

The ring carries one access at a time as a parallel frame of 55 bits in the
``ring_clk`` domain. The frame's fields are given in the table below.

======= ====== ==============================================
Field   Bits   Use
======= ====== ==============================================
valid   1      frame present, one ``ring_clk`` cycle
write   1      1 for a write
hop     3      node number, lowered by one at every node
addr    16     register address within the node
data    32     write data, or read data in the answer
done    1      set by the node that answered
error   1      set when that node answered with an error
======= ====== ==============================================

The frame enters and leaves on the west edge and passes the top node (hop 0)
and then ``u_part0`` to ``u_part3`` (hops 1 to 4). A node owns the frame when
its hop field is 0 and done is clear. Addressing by hop count means that the
four partitions, built from one netlist, need no identity pins. Every node
lowers the hop count as it sends the frame on, the owner too, so the field
counts the same way whether or not the frame has been answered. A node that
passes a frame adds one ``ring_clk`` cycle.

4.2 Crossing to the core clock
------------------------------

A node that owns a frame holds its write flag, address and data in ring
registers and hands the access to its core side by a four-phase request and
acknowledge handshake. Each direction crosses through a two-flop synchroniser.
The held fields stay stable from before the request rises until after the
acknowledgement is seen, and the core side holds its read data in the same
way, so both cross as buses under the handshake. The ring side then sends the
frame on with done set. An access takes about six ``ring_clk`` cycles at its
node.

The crossing paths are bounded to one core period in both directions, so that
no bit of a bus arrives a cycle behind the others. Hold between the two clocks
is not checked, because the handshake guarantees that the data is stable when
it is sampled.

4.3 Core reset and the error answer
-----------------------------------

The ring side of every node also samples its core domain's reset through a
two-flop synchroniser. While that copy shows the core in reset, the ring side
answers any access that it starts or holds with the error flag and read data
0, and lowers its request.

The core side takes an access only on a rising edge of the synchronised
request. Its copy of the previous request value leaves reset at 1, and this
serves as the core side's reset flag. After a core reset a request that was
already high is never seen as a new edge, and the ring side must lower its
request, which clears the flag, before it can start another access. An access
that was pending across a core reset is therefore never executed. The ring
side, which sees the reset through its synchroniser, answers it with the error
flag instead. For this the core reset must be long enough to be seen on the
ring side (section 6).

A reset can also fall after the core side has performed an access and before
the acknowledgement reaches the ring side. The access is then answered with
the error flag although it was performed. Every register that the core reset
clears loses such a write anyway. The group table is the one exception, since
a reset does not clear it. A table write that is answered with an error has
either written both halves of its group at one edge or written nothing, so the
group holds wholly the old bitmap or wholly the new one. Software must read
the group back or write it again. The reference model accepts both outcomes.

5 Clocks and clock gating
=========================

5.1 Clocks
----------

The clocks and their periods in each mode are given in the table below. The
two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for hold
in every mode.

=========== =========== ==================== ========
Clock       Port        func                 shift
=========== =========== ==================== ========
clk         clk         0.943 ns (1.06 GHz)  10 ns
ring_clk    ring_clk    10 ns                10 ns
=========== =========== ==================== ========

5.2 Clock gating
----------------

Clock gating has two layers. Root gates stop whole branches when they have no
work, and synthesis adds gates on register enables below them. The idle power
target of 15% of full load rests on the root gates, so they are part of the
RTL from the first revision. Every gate is the kit's integrated clock gate
behind the clock gate wrapper, with its test enable on ``scan_en``.

The root gates and the conditions that open them are given in the table below.

======================= ======= ==========================================================
Gate                    Count   Open while
======================= ======= ==========================================================
spine pipeline          1       a skid head is valid, a cell is in the table stages, the
                                merge queue or an issue register, or a ring access to the
                                top's core registers is staged or pending
link slice              64      the link has copies queued or committed, a copy or a drop
                                for it is in the partition input register, a write to its
                                macro is due, an error is being counted, or a ring access
                                has selected its registers
======================= ======= ==========================================================

Every gate enable, root and inserted, includes the synchronised reset of its
domain, so the reset reaches every register however idle the branch is. A
slice that came up with nothing queued would otherwise keep its pointers from
power-up.

The skid buffers, the ready registers and the core side of the top's ring
node are on ungated branches, and so are the partition's input, status and
ring access registers. An ingress valid arrives 470 ps into the cycle,
about 900 ps after the clock leaves its source, and a root gate near the
source would have about 16 ps left for its enable. The spine gate therefore
opens from the registered skid head, one cycle later. The spine gate also
opens for a ring access to the table while the block is idle, or the access
would never be acknowledged and the ring would hang.

6 Resets
========

6.1 Structure
-------------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronised
once at the top by a reset synchroniser, with asynchronous assertion and a
two-flop release, and is sent on to the partitions as a registered,
synchronous reset. Every other register uses a synchronous reset and is a scan
flop. Each level therefore leaves reset on a known cycle. In shift mode the
synchronisers pass the reset pin straight through.

A reset of one domain alone clears that domain and leaves the other running. A
core reset clears the ingress, the merge, every link queue, the thresholds,
the flip registers, all counters and the staged table half, and keeps the
group table. A ring reset clears every node's ring side, and cell traffic goes
on unchanged. When both are low together, both apply, and they may end in
either order. The visible rules are those of the Sambar-MCR interface,
section 8.

6.2 Minimum lengths
-------------------

The minimum lengths are 16 ``clk`` cycles and 4 ``ring_clk`` cycles for
``rst_n``, and 4 ``ring_clk`` cycles for ``ring_rst_n``, with both clocks
running. The table below lists what each must cover, counted in edges of the
clock named.

============== ======================================================== ===========
Reset          Covers                                                   Edges
============== ======================================================== ===========
rst_n          the registered stage at the top, after the synchroniser  1 clk
rst_n          the partition's own stage, one for its shared logic and  1 clk
               one in each slice
rst_n          the clearing edge of every core register, gated or not   1 clk
rst_n          the ring side of each node seeing the core reset         3 ring_clk
               through its two-flop synchroniser
ring_rst_n     the registered stage after the synchroniser              1 ring_clk
ring_rst_n     the clearing edge of every ring register                 1 ring_clk
============== ======================================================== ===========

The assertion is asynchronous at the synchroniser, so the clearing starts in
the cycle in which a reset falls. A root gate adds no edge, because its enable
includes the staged reset and the gate's latch passes it in the low phase of
the same cycle. Three ``clk`` edges therefore clear every core register, and
16 leave a wide margin. The partition registers the reset again so that the
reset net of each slice stays inside the slice and off the port budget.

The four ``ring_clk`` cycles make a core reset visible to every ring side.
After a core reset the core side of a node ignores a request that is already
high (section 4.3), so an access pending across the reset is ended only by its
ring side, which must see the reset through its synchroniser. A reset level
held for four periods is sampled cleanly by at least three ``ring_clk``
edges, whatever its phase, and the ring side then answers the access with the
error flag. A reset shorter than one ring period could be missed, and the
access would then wait for good. At the functional clocks the four
``ring_clk`` cycles, 40 ns or 42 ``clk`` cycles, are the longer limit. The
16 ``clk`` cycles bind only where ``clk`` runs at between two and four times
the ring clock's frequency, two being the least ratio that the Sambar-MCR
interface allows (section 3).

For ``ring_rst_n``, two edges clear every ring register, and four cycles
leave margin for a metastable first sample. An acknowledgement left high by a
core side that finished an access during the ring reset is harmless, because
a ring side raises a new request only while its synchronised acknowledgement
is low. The write of such an access may have been performed.

The release takes two synchroniser edges and the registered stage. Every ring
side leaves reset at the third or fourth ``ring_clk`` edge after
``ring_rst_n`` rises, so software sends frames from the fifth cycle. After
``rst_n`` rises, the top leaves reset at the third or fourth ``clk`` edge and
the partitions one edge later. The ingress ready registers rise together with
the partitions' release, well within the 10 cycles allowed, and the first
descriptor that they let in reaches a partition five cycles after that. The ring sides see
the release through their synchronisers, at most five ``clk`` edges and three
``ring_clk`` edges after ``rst_n`` rises. At 100 MHz that is within the first
four ``ring_clk`` cycles, and an access that reaches a node in that window can
still be answered with the error flag, and is then not performed. With
``clk`` slower against the ring clock the window is longer in ``ring_clk``
cycles, up to five and a half at half the frequency of ``clk``, and stays
inside the four ``ring_clk`` cycles plus eight ``clk`` cycles that the
Sambar-MCR interface gives (section 8.1).

7 Scan
======

The block has full scan with separate chains for each clock domain. The
chains are given in the table below, each on its own bit of ``scan_in`` and
``scan_out``.

=============== ============ ============ ==========
Level           Core chains  Ring chains  Count
=============== ============ ============ ==========
mcr_top         4            1            5
mcr_part (x4)   8            1            36
Total                                     41
=============== ============ ============ ==========

The bit assignment is given in the Sambar-MCR interface, section 9. In shift
mode ``test_mode`` and ``scan_en`` are held at 1, both clocks run at 10 ns
(100 MHz), every clock gate is open through its test enable and the reset
synchronisers pass the reset pins straight through. A chain never crosses a
clock domain. Chains of one domain at one level are balanced in length, and
they are stitched after the first placement.

In a partition the core chains take the flops clock branch by clock branch
(the 16 slice gates and the ungated branch), so that a scan link joins two
flops behind the same gate and meets hold without buffers. The branches
follow each other from west to east, each is taken in bands that climb its
west half and come down its east half, and the chains cut that order into
equal lengths. A chain then crosses from one branch to the next only where a
branch ends, 16 times in the base partition and 17 in the failover one. At
every crossing of both revisions the two clocks differ by at most 7 ps at
the fast corner and the link's hold slack is 7.6 ps or more, so no crossing
asks for a lock-up latch. The top's core chains are stitched the same way,
over its two branches (the spine gate and the ungated registers).

8 Floorplan
===========

8.1 Outline
-----------

The die is a rectangle of about 2:1. Partitions 0 and 1 sit north, west and
east, and partitions 2 and 3 sit south, mirrored about the x axis. The spine
lies between the two rows. Each partition is held at 50% utilisation
(standard cells and macros over the core area) with the netlist at RTL
freeze. This figure and the failover revision's limit of 55% are both counted
on the synthesized netlist before scan, so that the two revisions are measured
alike. The layout's own figure, after scan flops, repair buffers and the clock
tree, is higher and is reported beside them. The outline follows from that area and from the sizes across the die,
as the table below shows. The first column is the plan's outline, from the
estimates, and the second the outline sized from the synthesized netlist at
PREFETCH_DEPTH 1.

====================================== ==================== ====================
Quantity                               Estimates            Netlist
====================================== ==================== ====================
standard cells a partition             25,000 x 0.15 um2    4,040 um2
                                       = 3,750 um2
queue macros a partition               16 x 234.1 um2       3,746 um2
                                       = 3,746 um2
partition core at 50%                  15,000 um2           15,570 um2
partition die, core 0.43 um inside     285.9 x 52.5 um      290.6 x 54.8 um
in x and 0.54 um in y
top die                                about 587 x 293 um   about 596 x 298 um
====================================== ==================== ====================

The sizes across the die are given in the table below. They hold for both
columns.

====================================== =================================================
Quantity                               Value
====================================== =================================================
spine height S                         180 um (upright 166.6 um table macros)
port buffer strip, north and south     4 um each
channel between partitions             10 um (limit 12)
clearance at the west and east ends    about 2 um each
die height                             2H + 180 + 2 x 4 = 2H + 188
die width                              2W + 10 + 2 x 2 = 2W + 14
2:1 outline                            2W + 14 = 2 (2H + 188), so W = 2H + 181
====================================== =================================================

The partition's W and H solve W = 2H + 181 with its core area, and are then
set on the placement grid of 0.054 x 0.27 um. The top places the partitions
on a 0.432 um grid, which keeps their M5 pins on the top's tracks, so its
channel and margins come out a little above the values in the table.

A trial synthesis, before scan, gave 27,859 cells a partition at a
PREFETCH_DEPTH of 1, 29,938 at 2 and 31,608 at 3. Depth 1 comes nearest the
estimate and is the built depth. Its count is 11% above the estimate, but its
mean cell is smaller than assumed, so the core grew by only 4%.

The failover revision keeps the outline. Its logic is about 8% of the whole
block, about 2,240 cells a partition if all of it falls there, or about
325 um2 at the netlist's mean cell of 0.145 um2. That brings a partition to
(7,786 + 325) / 15,570 = 52% against the limit of 55%. A trial synthesis of
the failover logic checks the figure before the outline is frozen.

8.2 Partition
-------------

A partition is built as 16 link slices of 289.8 / 16 = 18.1 um, in link order
from west to east. A slice holds its queue macro in the middle row, its
enqueue logic on the inner side and its dequeue logic and copy output on the
outer side, so every link's data flows straight across the partition. The
macros are placed unrotated or mirrored (R0, MX, MY or R180), because their
pins and supply stripes lie on M4 along one long edge.

The pins of a partition are given in the table below. All of them are on
M5.

==================================== ======= ==============================================
Pins                                 Count   Place
==================================== ======= ==============================================
copy_valid, copy_ready, copy_desc    944     outer edge, the 59 of each link above its slice
in_*, status_full, rst_n, clk        165     inner edge, centre
ring_in_*, ring_rst_n, ring_clk,     58      inner edge, west end
scan_in[8]
ring_out_*, scan_out[8]              56      inner edge, east end
scan_in[0:7], scan_out[0:7]          16      inner edge, at the ends of each slice pair
scan_en, test_mode                   2       inner edge, west of the centre
==================================== ======= ==============================================

The copy pins are set at a pitch of 0.288 um (six M5 tracks), so the 59 pins
of a link span 16.7 um of its 18.1 um slice, and the 944 pins fill the outer
edge with room to spare.

8.3 Spine
---------

The four table macros stand upright in two mirrored pairs at the spine centre,
with their pins facing the decode and merge logic. Their height of 166.6 um
sets the spine at 180 um. The ingress, the arbiter, the top ring node and
every west-edge port sit at the spine's west end. The merge queue, the status
registers and the issue registers sit at the spine centre, between the inner
edge pins of the four partitions.

8.4 Layers
----------

Partitions route on M1 to M6 and carry their supply straps and pins up to M6.
The top routes on M1 to M7, carries its supply mesh on M8 and M9, and joins
the partitions' M6 straps through M7. At the top, ``clk`` enters on the north
edge in the channel between ``u_part0`` and ``u_part1``, the copy ports leave
above and below their partitions, and every other port enters at the spine's
west end.

9 Clock distribution
====================

The ``clk`` port lies on the north edge at the die's centre line. A buffered
trunk on M6 and M7 runs south along the centre line to the spine centre and
splits into an H, with one buffer west and one east at the x of the
partitions' clock pins, each driving the north and the south partition's
``clk`` pin at the centre of its inner edge. Every partition pin is then the
same distance from the port, about 150 um down to the spine centre, 150 um
east or west and 90 um north or south, or about 390 um in all. The top's own
registers hang on a tap at the spine centre whose root is delayed by buffers
to meet the partitions' mean arrival. The queue macros' clock pins are taken
early, to meet the macros' 50 ps hold with few buffers (section 9.1).

The first placement of the top, with estimated wires and a stand-in of the
first partition outline, put the partition pins at 148 to 154 ps at the slow
corner (the run record of the top's placement and clock trunk). That is an
estimate, and the budget below keeps the planned 200 ps.

The insertion budget at the slow corner is given in the table below. The
trunk figure is measured at the top's placement, and the partition's share is
set from it.

=================================== ==========
Part                                Budget
=================================== ==========
trunk and H, port to partition pin  200 ps
inside a partition                  250 ps
root gates and margin               145 ps
insertion delay, flat               595 ps
skew, flat                          100 ps
=================================== ==========

Skew and insertion are measured flat, across every register of the top and
all four partitions, by the flat timing script.

9.1 Queue macro clock
---------------------

Each clock pin of a queue macro (``wclk`` and ``rclk``) has its own copy of
its slice's root clock gate, an ICGx4 placed at the pin and fed from the
net that feeds the slice's gate. The slice's registers sit one gate and at
least two tree buffers below that net, so the macro's clock leads them. A gate per
pin, rather than one per macro, halves each gate's load (25 fF a pin).

The lead that the macro's input hold asks for follows from the shortest
path into a macro input at the fast corner. A scan flop's clock-to-output
(about 35 ps) and the inverter behind it (about 10 ps) give 45 ps, against
the macro's 50 ps hold, 8 ps of hold uncertainty, the layout flow's 5 ps
hold margin and about 5 ps of derate on the branches below the shared net,
68 ps in all. The macro's clock must therefore lead the registers that
drive its inputs by about 25 ps at the fast corner. At the slow corner the
same path takes about 90 ps and meets hold with no lead. A lead costs setup
into the macro (50 ps setup) as much as it gains, and gives the same to
paths out of the read port.

The measured lead is given in the table below, from the routed partitions
and their extracted parasitics (``make reports-part``, ``make
rev2-reports-part``). The lead over the registers outside the slices
counts the input and table registers that drive the macros' write data.

============================================ ============= =============
Figure                                       Base          Failover
============================================ ============= =============
lead over the slice's registers, SS          34 to 52 ps   30 to 57 ps
lead over the slice's registers, FF          23 to 32 ps   17 to 36 ps
lead over registers outside the slices, FF   14 to 33 ps   18 to 41 ps
setup into the macros, SS                    +147.6 ps     +159.5 ps
setup out of the read port, SS               +124.8 ps     +159.8 ps
hold into the macros, FF                     +5.8 ps       +5.2 ps
============================================ ============= =============

The lead is what the shared feed net gives. Feeding the gate copies one
level higher in the tree led the macros by 44 ps at the fast corner in a
trial on the base partition, but the longer feed wires loaded the upper
tree, which brought the registers 40 ps later, spread them over 30 ps and
raised the hold buffers on flop inputs from 161 to 421. Where a register
that drives a macro input has an early clock, the lead over it falls below
25 ps and the input takes hold buffers (56 in the base partition and 108 in
the failover one, from the census of the routed partition). The figures
rest on the macro's typical-only view and are estimates.

9.2 Partition views at the top
------------------------------

The top times a partition through its Liberty view and derates those arcs by
5% again. A partition must therefore meet its copy output budget with about
30 ps in hand, or the 60 ps between its budget and the top's port is not
enough for the port buffer.

10 Timing budget
================

10.1 Top-level ports
--------------------

The top-level port budgets are given in the table below. Each counts from the
mean clock arrival at the registers, and every port is driven from or taken
into a register, apart from the short cone of ``copy_ready``.

========================== ========== =========== ============
Ports                      Clock      Input       Output
========================== ========== =========== ============
ing0_*, ing1_*             clk        470 ps      470 ps
copy_*                     clk        380 ps      380 ps
ring_in_*, ring_out_*      ring_clk   4 ns        4 ns
scan_in, scan_out (shift)  clk,       4 ns        4 ns
                           ring_clk
========================== ========== =========== ============

10.2 Partition boundary
-----------------------

The partition's own port budgets are given in the table below, with the
time that each leaves to either side of the boundary.

==================== ========== ============ ============================== ===============================
Ports                Clock      Budget       Top side                       Partition side
==================== ========== ============ ============================== ===============================
in_*, rst_n          clk        400 ps in    80 ps clock-to-output and      513 ps to the input register
                                             320 ps over 240 um of wire
status_full          clk        450 ps out   350 ps of wire, 20 ps setup,   463 ps from the status register
                                             80 ps margin
copy_valid,          clk        440 ps out   50 ps port buffer, 10 ps       473 ps from the output register
copy_desc                                    strip, then the port's 380 ps
copy_ready           clk        440 ps in    the port's 380 ps, then 60 ps  433 ps for the 240 ps cone
                                             of buffer and strip
ring_*, ring_rst_n   ring_clk   4 ns         register to pin                register to pin
==================== ========== ============ ============================== ===============================

The clock budgets split the period (943 ps less 30 ps of uncertainty). The
ring budgets do not. Each partition's ring paths run from a register to a pin
and meet 4 ns with several nanoseconds to spare, and the wires of up to about
600 um between nodes are proven by the flat timing run.

10.3 Internal paths
-------------------

The estimates below are for the slow corner in LVT, with 5% derate and 30 ps
of uncertainty, from the kit's figures: scan flop clock-to-output 76 ps, XOR2
41 ps, NOR4 55 ps, BUFx4 43 ps, macro clock-to-output 218 ps with a 10% derate
(typical view only) and 50 ps setup and hold. The macro figures are estimates
for that reason.

================================================ ==========
Path                                             Estimate
================================================ ==========
arbiter to table address, 300 um                 560 ps
table macro to raw register                      300 ps
raw table word through the (39,32) decode        600 ps
merge head through hold to the issue enables     550 ps
issue register to partition input, 240 um        350 ps
partition input to enqueue registers, 143 um     450 ps
queue macro through the (64,57) syndrome         570 ps
copy_ready to the output, head and read enables  240 ps
================================================ ==========

Paths within 25% of the period are the first candidates for SLVT cells. The
enqueue and status paths keep at least 150 ps of slack in the base revision
for the failover muxes.

11 Power grid and IR drop
=========================

The supply grid of each level is given in the table below. Both levels have
M1 and M2 rails on every row.

=========== ============ ========================================= ==============
Level       Layer        Straps                                    Pins
=========== ============ ========================================= ==============
mcr_part    M5, M6       every 5.4 um                              M6 straps
mcr_top     M7           every 10.8 um, landing on the partitions'
                         M6 straps and the table macros' M4
mcr_top     M8, M9       every 10.8 um a rail, 1.6 um wide         M9 straps
=========== ============ ========================================= ==============

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the macro powers are given in the table below.

==================== ============ ================================
Level                Share        Macro power
==================== ============ ================================
mcr_part             1.0%         16 x 1.2 mW (64x64 queue)
mcr_top              2.0%         4 x 2.5 mW (2048x39 table)
==================== ============ ================================

A partition's figure is taken from its own run at full load (the workload's
activity). The partitions' abstracts carry no power, so at the top each
partition's supply pins are loaded with that partition's own measured
full-load power, cells and macros together. The top's figure takes M8 and
M9 at 0.401 ohm a square, as the sign-off command does, and the M8 and M9
pitch was halved from 21.6 um to 10.8 um so that the bump-fed estimate of
the integration notes meets the top's share with margin.

12 Targets and their measurement
================================

The targets and how each is measured are given in the table below.

==================================================== ==================================================
Target                                               Measured by
==================================================== ==================================================
setup at 1.06 GHz (30 ps) and hold (8 ps), SS and    the sign-off command, at each level
FF, 5% OCV, port budgets, slew, capacitance, DRC,
LVS, static drop
one cell a cycle, one copy a cycle a link            bench figures cells_per_kcycle and
                                                     link_copies_per_kcycle, 1,000 in a 1,000-cycle
                                                     window of the workload
accepted to last copy written at most 9 cycles       own simulation check on the queue write enables
SLVT at most 32% of cells                            own script on the final netlists
skew 100 ps, insertion 595 ps, flat timing           own flat timing script over both levels
idle power at most 15% of full load                  own power script on an idle window of the workload
                                                     (clock running, no traffic, ring quiet)
channels at most 12 um, utilisation 50% (55% with    own floorplan check
failover)
scan                                                 own shift simulation through every chain
no control output unknown after reset                own four-state simulation
==================================================== ==================================================

13 Failover revision
====================

The failover revision changes only the partition. Its outline, pins and macro
placement stay as in the base revision, and so do the top's RTL and
floorplan. Each link gets a down flag and a 4-bit backup link in its
partition, in the FAILOVER register, and a 16-bit saturating count of
redirected copies in the REDIRECTS register. Both addresses are reserved in
the base revision.

The rules are as follows.

* A down link's copies are remapped at enqueue to its backup's queue. A cell
  that names both links writes one copy there, so the backup still receives
  at most one copy a cycle and the headroom bound of section 3 holds
  unchanged (T + 5 at most 15).
* A down link's full bits report its backup's, through a mux ahead of the
  partition's status register.
* A flag change reaches the status mux some cycles before the copies judged on
  the new status reach the remap. The remap therefore uses the flag delayed by
  exactly that distance, so every copy is remapped by the same flag value that
  its status used.
* The backup number is delayed together with the down flag, in the same
  registers. A copy that was judged on the old backup's status is then still
  written to the old backup. These registers are outside the slice clock
  gates, which could otherwise stop them while the slice is idle and break
  the alignment.
* A backup must be up and must not be the link itself. A ring write that would
  break this, by naming such a backup or by setting the down flag of a link
  that is another link's backup, is answered with the error flag and is not
  applied. Backups therefore never chain.
* A down link's drops are counted in its own counters, and each copy that the
  remap sends to the backup counts one in the down link's REDIRECTS.

The status mux and the remap fit into the existing stages, so the
accept-to-write count stays at 7 cycles. The delay between the status mux and
the remap is five cycles (the partition's status register, the top's status
and head status registers, the issue register and the partition's input
register). The final partition must stay at or below 55% utilisation, counted
as in section 8.1 on the synthesized netlist, and meet every target of
section 12.

13.1 Failover test plan
-----------------------

The failover revision's bench runs add the cases given in the table below to
those of the base revision, which it must pass unchanged.

=========================== ===================================================================
Case                        Check
=========================== ===================================================================
redirect                    a down link's copies reach its backup, one copy where both are
                            named, and REDIRECTS counts them
status                      a down link's full bits follow its backup's
flag toggle                 down flags set and cleared under full-rate class-0 traffic with the
                            backup stalled, no region above its threshold plus 5
backup change               a down link's backup changed under full-rate class-0 traffic, no
                            region above its threshold plus 5
rejected writes             a backup that is down or the link itself, and a down flag on a
                            link that is a backup, each answered with the error flag and not
                            applied
idle slice                  a flag change while the slices are gated, then traffic at once
=========================== ===================================================================
