..
   ----------------------------------------------------------------------
   gatesim-ring-reset.rst    Ring node fault found from random starts
   ----------------------------------------------------------------------

=========================================
Run record: ring node fault from gatesim
=========================================

1 Failure
=========

The second whole sign-off run of the partition and the first of the top
passed the bench on the RTL but failed one run of the gate-level check, at
both levels and from every start (three random and all ones)::

   fail synth/test=crossing,ring_ns=2: fails from seed1, seed2, seed3, ones:
     BENCH ERROR 31096000: ring read hop 0 addr 2002 gave 00000002, expected 00000000

Address 0x2002 is TBL_SEC. The partition's run read TBL_DED as 2 instead.

2 Cause
=======

The RTL was run again in Verilator with unknown values set at random
(``--x-initial unique``) and prints at the top node and the table. The two
errors came from a single ring-port read of group 0, which the bench never
wrote, so its random contents failed both checks::

   DBG 24339000 NODE ring_rst_n falls, state 2 request 1 held write 1 addr 007b
   DBG 24342000 NODE core takes request: write 0 addr 0000 data 00000000
   DBG 24347000 TERR group 0 ring 1 single 00 double 11

The bench had cut a table write (group 61, half 1) with a ring reset. The
ring reset cleared the node's held address, data and write flag while the
request edge was still in the synchroniser, and the core side then took the
request with the cleared fields, which is a read of address 0. In the plain
bench the table starts at zero, which is a valid codeword, so the stray read
left no trace.

3 Fix
=====

The held fields have no ring reset and are loaded only when the node takes a
frame. A cut access is now lost or performed as sent, never as another
access, as the interface now states. The same fields in the partitions' nodes
had turned cut THRESH writes into reads of link 0, which changed nothing
visible.

With the fix, all 48 gate-level runs of the check's list passed on the RTL
with random starts. Both levels were synthesized and laid out again, and their
whole sign-off runs were repeated on the new layouts.

================================= =============== ===============
Figure                            Before          After
================================= =============== ===============
partition setup at SS (flow)      +61.1 ps        +31.0 ps
partition hold at FF (flow)       +6.8 ps         +10.4 ps
top setup at SS (flow)            +59.5 ps        +14.5 ps
gate-level runs passed, top       22 of 24        see runs.rst
================================= =============== ===============
