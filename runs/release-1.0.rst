..
   ----------------------------------------------------------------------
   release-1.0.rst    Closing run and release runs of release 1.0
   ----------------------------------------------------------------------

==========================================
Release 1.0 closing run and release runs
==========================================

1 Run
=====

The closing run started from a clean clone of commit cd29273 at 14:50 UTC,
with ``build`` linked to an empty folder, and ran ``make signoff``. Every
level of both revisions was rebuilt from its RTL to GDS, and each sign-off
run was made whole, one at a time, with ``--record``. Every sign-off run
below was made by the command's version 1.6d.

The base own scripts failed in the run for a reason of the build, not of the
design. The phase that ran them passed make's job slots on, so the idle power
check's bad case ran ahead of its good run and found no dump to read. Commit
37d926c runs the own scripts one at a time. The clone was brought to that
commit between phases (it changes only ``flow/signoff.mk`` and documents),
and the base own scripts were run again on the same layouts, where all of
them passed. The failover own scripts and every later phase ran on 37d926c.

The session that ran it ended while the failover top's whole run was in its
drc check. In the next session that run was made again from its start on the
same layouts (78 minutes), followed by the last phase (the failover top's
own drop and well checks), the hand-off views (``make handoff-views``, with
the failover top's ``abstract-top`` run first, since only its LEF and
Liberty were missing) and their read-back (``make handoff-check``, and
``make handoff-check-fails``, which failed as it must).

Since cd29273, no file that a layout stage reads has changed: the later
commits change ``flow/signoff.mk`` (the order of the closing run's steps),
the failover bench, its bench lists and sign-off variants (section 4), the
pending list and documents. The layouts of the closing run are therefore
those of the release commit.

2 Verdicts
==========

The verdict of each step is given in the table below.

============================= ============================================
Step                          Result
============================= ============================================
layouts, both revisions       all four levels routed to GDS
mcr_part                      SIGNOFF PASS, 29 checks
mcr_part-failover             SIGNOFF PASS, 29 checks
mcr_top                       SIGNOFF OPEN, 27 checks pass, open: ir, lvs
mcr_top-failover              SIGNOFF OPEN, 27 checks pass, open: ir, lvs
own scripts, base             pass (run again on 37d926c, see above)
own scripts, failover         pass
own simulation checks         pass
channels                      pass
own top drop, both tops       pass (pin-strap feed and bump plan)
own well count, both tops     pass, every n-well tapped
hand-off views and read-back  pass, 132 items, 0 failed
============================= ============================================

The tops' two open items stand in ``signoff/pending`` as faults of the
command. Its ir check read 3.97% on VDD and 4.48% on VSS at the base top,
and 4.00% and 4.52% at the failover top, against 2.0%, with the worst node
at the point where it feeds a partition's current (``u_part1 (448.146,
264.687)``). Its lvs check reported 1,964 n-wells without a tap at the base
top and 2,032 at the failover top, every place listed on u_part1's centre
line, while the own count found every one of each merged GDS's 4,394
n-wells tapped. Both items were tried again with the failover top's run in
the second session, and read as before.

3 Figures
=========

The main figures of both revisions are given in the table below, in ps
unless a unit is named.

================================== =============== ===============
Figure                             Base            Failover
================================== =============== ===============
partition setup at SS              +43.3           +79.1
partition hold                     +9.0            +6.5
partition drop VDD / VSS           0.39% / 0.35%   0.48% / 0.55%
partition mutants, all / control   28/30, 18/20    28/30, 19/20
top setup at SS                    +19.0           +54.9
top hold                           +6.5            +8.3
top mutants, all / control         30/30, 19/20    28/30, 19/20
top drop (own, pin straps)         0.735% / 0.982% 1.131% / 1.115%
top drop (own, bumps at 43.2 um)   0.802% / 1.075% 1.273% / 1.210%
top and partition drop, worst sum  1.428%          1.762%
flat setup at SS, clk              +31.6           +74.9
flat hold at FF                    +7.3            +7.0
clk insertion / skew (flat)        431.8 / 46.9    441.1 / 52.9
ring_clk insertion / skew (flat)   331.4 / 40.8    308.2 / 36.0
idle over full load, SS / TT       12.49% / 9.72%  14.12% / 10.86%
SLVT share, all cells              0.76%           1.63%
scan chains, order and capture     41 of 41        41 of 41
================================== =============== ===============

The flat figures come from the own flat timing, whose timer reads setup
about 8 ps below OpenSTA's. The failover revision's idle power fell from
16.49% to 14.12% at SS with its flag delay line gated. The failover top's
own drop is higher than the base's on the same grid (the M7, M8 and M9
straps of both DEFs are equal in number), with its worst nodes at clock
buffers of its own tree near u_part0's south edge; both are within 2.0%.

The failover top's setup came from +2.3 ps (laid out with its registers
clocked 20 ps later for copy_ready) to +35.6 ps at the base's balance, and
reads +54.9 ps in this run; hold from +3.9 ps to +8.4 ps and +8.3 ps.

The hand-off read-back compared every port's slack with the timing model
against flat timing of the level's own netlist and SPEF at each corner. The
worst difference, model minus flat, is given in the table below, in ps,
against a tolerance of 5 ps.

============== ============= ============= ============= =============
Level          Base setup    Base hold     Failover      Failover hold
                                           setup
============== ============= ============= ============= =============
mcr_part       -0.59         -0.23         -0.64         -0.22
mcr_top        -1.60         -0.93         -1.67         -1.46
============== ============= ============= ============= =============

The partition's models were written one corner a session. Their latest
clock-to-output reads 447.1 ps at SS, 318.9 ps at TT and 249.0 ps at FF in
the base revision, and 510.7, 355.3 and 266.2 ps in the failover revision.

4 Release runs
==============

Each level and revision was run with ``signoff run --release``, one whole
run at a time, on the closing run's layouts, with ``--out`` under
``build/signoff-release`` so that the recorded runs stayed in place. The
verdicts are given in the table below.

================== ========== =========================================
Level              Commit     Verdict
================== ========== =========================================
mcr_part           37d926c    SIGNOFF PASS, 30 checks
mcr_part-failover  37d926c    SIGNOFF FAIL, 29 passed, failed: mutants
mcr_part-failover  adf7334    SIGNOFF FAIL, 29 passed, failed: design
mcr_top            37d926c    SIGNOFF FAIL, 28 passed, failed: ir, lvs
mcr_top-failover   d2f7a6b    SIGNOFF FAIL, 27 passed, failed: ir, lvs,
                              levels
mcr_part-failover  ee39b0d    SIGNOFF PASS, 30 checks
================== ========== =========================================

The base top fails only on the two items that the pending list holds as
faults of the command, since a release run fails an open item. The failover
top fails on the same two, and on levels, which reads its partition's
release run in the same folder, then the failing run of commit adf7334.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail mcr_part: .../signoff-release/mcr_part-failover/report.json says FAIL
   SIGNOFF FAIL mcr_top-failover (not signed off): 27 passed; failed: ir, lvs, levels

The failover partition's first release run missed the mutant bar. Its
lines are given below. The log and report of that run were overwritten by
the second run, which used the same folder, so these lines are all that
remains of it.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1125 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL mcr_part-failover (not signed off): 29 passed; failed: mutants

The closing run's whole run had read 28 of 30 with the failover bench's five
runs, which stood as an ``[[extra_bench]]``, and had noted 80.0% by the
design's own bench alone, which is what binds at a release. The four
mutants that only the five runs catch survived there: the refusal condition
stuck at 1, bit 1 of the backup register and of the remap table stuck at 0,
and a full flag reported through the backup stuck at 1. Commit adf7334
listed the five runs in the failover designs' own bench, and its release
run failed the design check instead.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 76 s
           fail bench/runs: 17 runs (at most 12)
   SIGNOFF FAIL mcr_part-failover (not signed off): 29 passed; failed: design

Commit d2f7a6b took the five runs back to the extra bench, and the failover
top's release run was made on it. Commit ab6f819 lets one run of the
failover bench execute several tests in turn, with both resets between
them, and lists the seventeen test configurations in nine runs of the
failover designs' own bench (``runs/failover-bench.rst``, section 5).
Commit ee39b0d adds link 0 as the backup of every other link to the
backups test, free and with full lossy regions, and a read of every offset
of every link. Runs ``--only`` on ee39b0d gave the figures below.

=============================== ================== ==================
Figure                          mcr_part-failover  mcr_top-failover
=============================== ================== ==================
own bench runs                  9 (at most 12)     9 (at most 12)
mutants, all                    28 of 30           29 of 30
mutants, control logic          19 of 20           19 of 20
simulation time of all runs     19.6 s             21.6 s
=============================== ================== ==================

At the top the full flag reported through backup 0 (mutant 5) is now
caught. The DROP2 offset's case constant with bit 1 inverted (mutant 30)
survives the read of every offset, and is listed as a weakness. The failover
partition's release run on ee39b0d passed, with the lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mcr_part-failover: 30 passed; not applicable: antenna, rebuilt, levels, faults

It read 28 of 30 mutants and 19 of 20 in control logic, setup +79.1 ps and
hold +6.5 ps. The failover top's release run was not made again on ee39b0d,
since a whole run of the top takes over an hour, and its last release run
(d2f7a6b) read the failing partition run of that commit.

