..
   ----------------------------------------------------------------------
   partition-depth.rst    Trial synthesis that set PREFETCH_DEPTH
   ----------------------------------------------------------------------

=====================================
Run record: choice of PREFETCH_DEPTH
=====================================

The partition was synthesized at each PREFETCH_DEPTH with the SS LVT
libraries and the queue macro's view, at 943 ps with 30 ps uncertainty and a
5% late derate, from a scratch constraint file. The cell counts below are
those of that trial synthesis, before scan and before the flow's register
keeping, and they include no wire delay.

=============== =============== ========= =========== ========================
PREFETCH_DEPTH  Partition cells Registers Slice cells Timing (area goal)
=============== =============== ========= =========== ========================
1               27,859          6,171     1,590       met by 0 ps
2               29,938          7,116     1,716       met by 1 ps
3               31,608          8,027     1,825       missed by 29 ps
=============== =============== ========= =========== ========================

Depth 1 comes nearest the specification's estimate of 25,000 cells, so the
package sets PREFETCH_DEPTH to 1. The committed limit stays at three copies,
because one copy a cycle needs three places between the read and the output.
The depth-1 and depth-3 rows were synthesized before a local reset register
was added to each slice, so they are a few dozen cells low. About 250 cells a
slice are inverters on the QN outputs of the kit's flops.

A smoke simulation of one partition at depths 1 and 2 sent 1,000 copies in
1,000 cycles on every link. The chip testbench repeats that figure at the
chosen depth.
