..
   ----------------------------------------------------------------------
   failover-bench.rst    Failover bench against its mutant survivors
   ----------------------------------------------------------------------

=========================================
Run record: failover bench and survivors
=========================================

1 Failure
=========

The failover partition's whole sign-off run (run 3) failed mutants alone,
with 25 of 30 caught over all modules (83.3%, bar 85%) and 18 of 20 in control
logic. The survivors of that run are given in the table below. The mutants are
drawn in ``dut.u_part0``, so a link number is one of links 0 to 15.

====== ======= ========================== =====================================================
Mutant Draw    Place                      Change
====== ======= ========================== =====================================================
1      all     ``mcr_part.sv`` 229        link 2's self and down-backup terms of ``refused``
                                          stuck at 1
9      all     ``mcr_clock_gate.sv`` 12   link 6's slice clock-gate enable stuck at 1
13     all     ``mcr_part.sv`` 239        bit 1 of link 14's ``link_backup`` stuck at 0
14     all     ``mcr_link_slice.sv`` 71   reset value of link 7's ``write_addr``, bit 4 inverted
22     all     ``mcr_part.sv`` 270        bit 1 of link 0's ``remap_backup`` stuck at 0
91     control ``mcr_link_dequeue.sv`` 60 link 8's ``held_syndrome`` load enable stuck at 1
92     control ``mcr_part.sv`` 229        bit 3 of the backup number stuck at 0 where link 5's
                                          refusal looks up ``link_down``
====== ======= ========================== =====================================================

2 Cause
=======

The failover runs used few backup numbers (4 to 11, 40 and 47), took no link
down to a backup with bit 1 set at links 0 and 14, never wrote link 2 down,
and tested the down-backup refusal only with backups below 8. The mutants'
netlist gives every link its own copy of the refusal terms and of the
``link_down`` lookup, so each link needs its own cases.

Mutants 9, 14 and 91 change no port and no ring register. Their reasons are
written in the bench's own documentation (``tb/README.rst``). The base
partition's run also left mutant 108 (``queued`` stuck at 1), which only holds
the slice clock gate open.

3 Fix
=====

A new run, ``+test=backups +ring_ns=2``, takes link n of every partition down
to two backups that differ in one bit, for each bit, with one cell each. It
then writes each refusal condition alone for every link, with two down links
that differ in every bit of the backup number, and two conditions in one
write. Before the design was touched, the four mutants of the failover
refusal and remap were made by hand in a copy of the RTL in
``build/h1/rtl-mut`` and run in the simulator. Each failed the new run, and
the old failover runs still missed mutant 92 there as at sign-off::

   test=backups,ring_ns=2,h1_mutant=92        10.71 s  BENCH FAIL
   test=failover,ring_ns=2,h1_mutant=92       3.48 s  BENCH PASS
   BENCH ERROR 10116000: ring hop 1 addr 0058 data 000000d1 answered done 1 error 1

A second run, ``+test=refusal_reset``, writes a link down to itself (refused
in any state) and cuts the write with a core reset at every ``clk`` offset of
the transfer. It was run first on the RTL of the failover patch at commit
8b3ace5 (copy in ``build/h1/rev2-rtl-before``, bench built in
``build/h1/bench-before``). It failed at both ring clocks. The answer carried
no error flag and echoed the write::

   BENCH ERROR 637000: offset 9: refused FAILOVER write for link 1 cut by a core reset answered without the error flag
   BENCH ERROR 637000: offset 9: refused FAILOVER write for link 1 answered with data 00000011
   refused FAILOVER writes cut by a core reset: 32 answered with the error flag
   BENCH ERROR 4611000: offset 38: refused FAILOVER write for link 12 cut by a core reset answered without the error flag
   refused FAILOVER writes cut by a core reset: 81 answered with the error flag

The patch was then changed at commit 575e43a so that the ring node keeps its
refusal flag through a core reset. On that RTL both runs pass::

   refused FAILOVER writes cut by a core reset: 41 answered with the error flag
   BENCH PASS
   refused FAILOVER writes cut by a core reset: 89 answered with the error flag
   BENCH PASS

4 Result
========

The narrowed sign-off run ``--only design,bench,mutants`` of the failover
partition in ``build/h1/part-fo`` (RTL of commit 575e43a) passed design and
bench (16 of 16 runs) and caught 28 of 30 mutants over all modules and 19 of
20 in control logic. The figures before and after are given in the table
below.

=============================== ====================== ======================
Figure                          Run 3                  ``build/h1/part-fo``
=============================== ====================== ======================
mutants caught, all modules     25 of 30 (83.3%)       28 of 30 (93.3%)
mutants caught, control logic   18 of 20 (90%)         19 of 20 (95%)
own bench alone, all / control  80.0% / not reported   80.0% / 85.0%
survivors                       1, 9, 13, 14, 22, 91,  9, 14, 91
                                92
reset-cut refusals answered     not run                41 and 89, all with
                                                       the error flag
=============================== ====================== ======================

Mutant 1 was caught by ``test=refusal_reset,ring_ns=2`` (its closing
redirect of link 2), and mutants 13, 22 and 92 by ``test=backups``. The
mutants check still reports a failure, because the open row
``mcr_part-failover:mutants`` in the list of open items no longer fails and
must be removed. The bench and mutants steps took 5 min 44 s together at four
jobs. The whole landing check was not run with the new step, because its
other steps take more jobs than were free. The failover top's bench with the
new runs (``--only design,bench`` in ``build/h1/top-fo``) passed 16 of 16
runs. The base bench is unchanged, so its runs were not repeated.

5 Own bench within twelve runs
==============================

The failover designs listed the seventeen runs of the patched bench as their
own bench, which the design check refuses (at most twelve runs). With the five
failover runs as an extra bench, the release run counts only the twelve base
runs for mutants and read 24 of 30 caught (80%, bar 85%).

The patched bench now takes a comma list in ``+test`` and runs the tests in
order in one simulation. Before each test after the first it stops traffic,
restores its stimulus settings of time zero, applies both resets as at
power-up and seeds its random sequence again. Only tests that share ring
clock, seed and step may share a run, and the base and failover tests run
apart, which gives the nine runs of the bench's documentation (``tb/README.rst``). Both failover designs list them as their
own bench, and the variant files hold no extra bench.

The narrowed run ``--only design,bench,coverage,mutants`` of the failover
partition in ``build/check-bench12`` gave the lines below::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 844 s

The figures before and after are given in the table below.

=============================== ====================== ======================
Figure                          Extra bench            Own bench of nine runs
=============================== ====================== ======================
runs of the design's own bench  12                     9 (at most 12)
mutants, own bench alone        24 of 30 (80%)         28 of 30 (93.3%)
mutants, control logic          not reported           19 of 20 (95%)
lines and branches covered      not run                99.7% and 98.3%
simulation time of all runs     not run                19.4 s (under 40 s)
=============================== ====================== ======================

The survivors are mutants 9, 14 and 91, which change no port and no ring
register. The failover top's run ``--only design,bench`` in
``build/check-bench12-top`` passed design (9 runs) and all nine bench runs in
17.0 s of simulation. The failover partition's release run on commit ee39b0d
ran the nine runs on its netlist too (gatesim, 18 of 18 items), and ended
SIGNOFF PASS (``release-1.0``, section 5). No gate-level run of the new list
was made at the top.

6 Drop counter read slices
==========================

On commit ee39b0d, one mutant of the failover top's draw survived the read
of every offset of every link. The command's mutants check described it as
below (run ``--only design,bench,mutants`` on commit 29b86ee, in
``build/so-top-failover-mut``)::

   note: survivor 30 (all): .../mcr_link_regs.sv:122: bit 1 of a constant
   inverted in 'OFFSET_DROP2: reg_rdata[15:0] = drop2_count;', in the logic
   of u_part3.g_link[4].u_slice.u_regs.reg_rdata (Yosys's $eq, pin B, bit 1
   of 2)

The mutated netlist in that folder shows that the constant belongs to the
select of DROP2's bits 7 to 5 alone, since synthesis builds the read word's
multiplexer in slices. Inverting its bit 1 moves that slice's select from
offset 2 to offset 0. The bench read DROP2 at 2 and 1 only, where bits 7 to
5 are 0, and the model holds no exact drop count, so the reads of every
offset could not see the moved slice.

Commit 29b86ee first added writes to every offset near DROP2 and DROP3 and
each counter's clear, read back directly. A hand-made mutant with DROP2's
clear decoded at offset 0 in that one slice failed the new bench
(``link 52: DROP2 0 after writes to the other offsets, 2 before``) and passed
the old one, but survivor 30 still survived. Commit cb48c28 then counts both
drop counters of every link to 255, with every link stalled, and checks every
offset of every link again (``tb/README.rst``, section 2). The figures of the
two narrowed runs of the failover top are given in the table below.

============================== ===================== =====================
Figure                         29b86ee               cb48c28
============================== ===================== =====================
design, bench                  pass, pass            pass, pass
mutants, all                   29 of 30 (96.7%)      30 of 30 (100%)
mutants, control logic         19 of 20 (95%)        19 of 20 (95%)
simulation time of all runs    16.3 s                20.8 s
============================== ===================== =====================

The second run is in ``build/so-top-failover-mut2``. The control draw's
survivor in both is mutant 90, a held register's load condition stuck at 1
(``tb/README.rst``, section 3). The high eight bits of both counters are seen
at 0 only.

7 Results for each test
=======================

Commit bd60ddb gives each test of a run its own error count and its own
first 30 errors, and names the tests that a watchdog stop leaves unrun.
The pass or fail of a run is unchanged. Two short runs of the patched
bench, built at ``-O0``, printed the lines below; the second has a watchdog
of 2,000 cycles as its bad input::

   test failover: 0 errors
   test backups: 0 errors
   test refusal_reset: 0 errors
   BENCH PASS

   BENCH ERROR 1935000: watchdog: test hold did not finish
   test refusal_reset: not run, the watchdog ended the run
   test backups: not run, the watchdog ended the run
   BENCH FAIL

The landing checks on that commit (11 steps, 752 s, from a clean clone
with an empty HOME) ran the failover partition's design,
bench and mutants with the sign-off command: all nine runs passed, and the
mutants gave 28 of 30 (93.3%) and 19 of 20 in control logic (95%), with
the same survivors 9, 14 and 91 as release 1.0.

A whole sign-off run of the failover partition then ran on commit 0437fb0
with the patched bench, on the layout of the closing run of release 1.0
(whose layout inputs that commit leaves unchanged), with ``-j 8`` and its
own output folder. It ended as below, in 21 minutes, with every figure
equal to release 1.0's (setup +79.1 ps, hold +6.5 ps, mutants 93.3% and
95%)::

   PASS  bench        13 of 13 items passed, 906 s
   PASS  gatesim      18 of 18 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1270 s
   SIGNOFF PASS mcr_part-failover: 30 passed; not applicable: antenna, rebuilt, levels, faults

The failover top's design, bench and mutants then ran with the same bench
on commit b6087c5 (``--only design,bench,mutants``, 16 minutes): all three
passed, with mutants at 30 of 30 (100%) and 19 of 20 in control logic
(95%), the survivor being mutant 90 as in release 1.0. The failover top's
other checks were not run again here (the closing run ran them,
``runs/closing-run.rst``).
