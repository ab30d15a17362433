..
   ----------------------------------------------------------------------
   scan-check.rst    Scan check with chain order and capture
   ----------------------------------------------------------------------

===============================================
Run record: scan check with order and capture
===============================================

1 Change
========

The own scan simulation used to shift a pattern through every chain and
check that it came out after the chain's length. A chain is a shift
register whatever the order of its flops, so that check could not see two
flops swapped against the stitched list, and it never left the shift mode.
The check now also compares the chain lists with the scan flops of the
netlist, reads every flop's QN, D and clock pin by hierarchical reference
after each of 14 loads, and runs two capture cycles with ``scan_en`` low
and ``test_mode`` at 1. Each captured value is predicted from the flop's
own D before the edge, read back from the flop and then unloaded and
compared by position. The bench and its steps are described in "Own
sign-off scripts", section 2.

2 Runs
======

Each level and revision was run with ``make scan-shift-part
scan-shift-top OWN_BUILD=build/h7/own`` and ``make rev2-scan-shift-part
rev2-scan-shift-top REV2_OWN_BUILD=build/h7/rev2``, one simulator thread
each. The last runs were made on the layouts present at 12:00: the base
partition finished at 07:05, both tops at 11:54 and the failover
partition at 11:33. The figures did not change from the earlier runs on
the tops finished at 07:11 and 08:36. The results are given in the table below. Time is the whole make
target, compile included.

=============== ====== ====== ============ ================= ========= ======= ======
Level           Chains Flops  Flop reads   Captures checked  Unknown   Misses  Time
=============== ====== ====== ============ ================= ========= ======= ======
mcr_part        9      6,197  86,758       12,394            0         0       2.3 s
mcr_top         41     27,331 382,634      54,442            220       0       9.8 s
mcr_part, rev2  9      6,938  97,132       13,876            0         0       2.4 s
mcr_top, rev2   41     30,295 424,130      60,462            128       0       7.5 s
=============== ====== ====== ============ ================= ========= ======= ======

The unknown captures at the base top are 156 bits of the table's
``raw_word`` and 64 bits of ``u_part1``'s dequeue ``held_code`` and
``held_syndrome``, all fed by macro words that were never written. About
half of all captures differ from the bit that a shift would have brought
in (27,186 of 54,662 at the base top), so a capture taken as a shift is
seen. No flop was held by a closed clock gate in either cycle.

3 Bad cases
===========

``make scan-shift-fails OWN_BUILD=build/h7/own`` ran all three partition
cases in 6.3 s, and each failed with exit 1 as it must. The lines below
are taken from its output.

A flop of chain 3 left out of the list::

   FAIL scan_shift mcr_part: u_ring_node.reg_addr[14]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) is on no chain
   FAIL scan_order mcr_part chain 3: 760 flops read at their positions after 14 loads, 3794 mismatches, ...
   scan-shift-fails (one_flop_short) PASS: the check failed as it must

Flops 100 and 101 of chain 3 swapped in the list, which the plain shift
check passes::

   FAIL scan_order mcr_part chain 3: 761 flops read at their positions after 14 loads, 8 mismatches, ...
     order at position 100 (g_link[6].u_slice.u_regs.sec_count[4]$_DFFE_PP_), load 0: expected QN 1, read 0
     order at position 101 (g_link[6].u_slice.u_regs.sec_count[1]$_DFFE_PP_), load 0: expected QN 0, read 1
   scan-shift-fails (two_flops_swapped) PASS: the check failed as it must

The scan enable of link 5's 346 scan flops tied to 1 in a copy of the
netlist, which shifts and reads in order as before::

   FAIL scan_capture mcr_part chain 2: 2 cycles, ... 341 mismatches; 1522 bits unloaded, 341 mismatches, ...
     capture at position 41 (g_link[5].u_slice.u_regs.drop3_count[5]$_DFFE_PP_), load 0: expected QN 1, read 0
   scan-shift-fails (enable_tied_high) PASS: the check failed as it must

4 Before and after
==================

The two forms of the check are compared in the table below on the base
partition.

============================== ====================== ======================
Figure                         Before                 After
============================== ====================== ======================
Chain list against netlist     not compared           6,197 of 6,197 flops
Flops read at their position   none                   6,197, 14 loads each
Capture cycles                 none                   2
Swapped flops in the list      passes                 fails
Scan enable tied high          passes                 fails
Time, partition / top          1.1 s / 1.4 s          2.3 s / 9.8 s
============================== ====================== ======================

5 Not checked
=============

The simulation has no delays, so the shift mode's timing is not covered.
A capture is predicted from the D pin that the simulation shows, so a D
wired to the wrong logic is left to equivalence. Capture through a closed
clock gate was not exercised, because every gate was open in both cycles.
Flops fed by unwritten macro words capture unknown values and are counted
but not judged. Both clocks pulse together in the capture cycle, so a
capture of one clock domain alone was not run.
