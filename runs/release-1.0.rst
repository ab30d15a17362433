..
   ----------------------------------------------------------------------
   release-1.0.rst    Closing run and release runs of release 1.0
   ----------------------------------------------------------------------

==========================================
Release 1.0 closing run and release runs
==========================================

1 Run
=====

The closing run started from a clean clone of commit cb48c28 at 00:28 UTC,
with ``build`` linked to an empty folder on a newly built machine, and ran
``make signoff``. Every level of both revisions was rebuilt from its RTL to
GDS, each sign-off run was made whole with ``--record``, the own scripts
were run, and the hand-off views of both revisions were built and read back
(``make signoff`` now runs the steps of ``make handoff`` on the finished
layouts). Every sign-off run below was made by the command's version 1.6d.
The steps ran in the phases below, each step of a phase beside the others.

===== ============================================== ===============
Phase Steps                                          Ended (UTC)
===== ============================================== ===============
1     base floorplan, failover bench, simulation     00:59
      checks
2     both partitions' layouts                       01:00
3     both tops' layouts, base partition's sign-off  01:11
4     failover partition's sign-off, base own        01:31
      scripts, hand-off views and read-back
5     base top's sign-off, failover own scripts      02:33
6     failover top's sign-off, base top's own drop,  03:47
      well and channel checks
7     failover top's own drop and well checks        04:04
===== ============================================== ===============

The run ended at 04:05 with 20 steps passed and none failed. After the
release runs (section 4), ``make handoff`` was run in the same clone: it
found every layout stage up to date, built the views of both revisions
again and read them back, 132 items passed and none failed (exit 0). The layouts
took minutes; the sign-off runs and the failover bench's compilation took
the rest. The tops' runs took 62 minutes (base) and 74 minutes (failover),
most of it in their drc checks.

An earlier clean run on commit e9ea516 was stopped after its base top's
sign-off run, since commit cb48c28 changed the failover bench. That base
top's run (SIGNOFF OPEN on ir and lvs, with the same figures as below) was
still in its drc check during the first 16 minutes of the closing run's
base partition run, so two whole runs overlapped once; memory in use read
12 GB when it was read in that time. The landing checks
(``bash .ci/run``, from a clean clone of commit ff4a01e with an empty HOME)
ran beside the base top's sign-off run and passed, 10 steps in 718 s.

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
own scripts, base             pass
own scripts, failover         pass
own simulation checks         pass
failover bench                pass, nine runs
channels                      pass, 10.044 um against 12 um
own top drop, both tops       pass (pin-strap feed and bump plan)
own well count, both tops     pass, every n-well tapped
hand-off views and read-back  pass, 132 items, 0 failed; the bad case
                              (one pin renamed) failed as it must
============================= ============================================

The tops' two open items stand in ``signoff/pending`` as faults of the
command, and were tried again in this run. Its ir check read 3.97% on VDD
and 4.48% on VSS at the base top, and 4.00% and 4.52% at the failover top,
against 2.0%, with the worst node at the point where it feeds a
partition's current (``u_part1 (448.146, 264.687)`` on VDD, ``u_part2
(147.474, 33.507)`` on VSS). Its lvs check reported 1,964 n-wells without a
tap at the base top and 2,032 at the failover top, every place listed on
u_part1's centre line, while the own count found every one of each merged
GDS's 4,394 n-wells tapped. The verdict lines of the four runs, and the open
items of the tops (cut at 100 characters), are given below.

.. code-block:: text

   SIGNOFF PASS mcr_part: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcr_part-failover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna,
     rebuilt, faults, record
           fail wells: 1964 n-wells reach no tap (fill every row): 448.146,246.78 um, 448.146,241.38 um
           fail drop/VDD: 3.9704 % (at most 2), 27.8 mV at u_part1 (448.146, 264.687) [open: tool: ...
           fail drop/VSS: 4.4813 % (at most 2), 31.4 mV at u_part2 (147.474, 33.507) [open: tool: ...
   SIGNOFF OPEN mcr_top-failover (not signed off): 27 passed; open: ir, lvs; not applicable: frozen,
     antenna, rebuilt, faults, record
           fail wells: 2032 n-wells reach no tap (fill every row): 448.146,246.78 um, 448.146,241.38 um
           fail drop/VDD: 4.0003 % (at most 2), 28 mV at u_part1 (448.146, 264.687) [open: tool: ...
           fail drop/VSS: 4.5151 % (at most 2), 31.6 mV at u_part2 (147.474, 33.507) [open: tool: ...

3 Figures
=========

The main figures of both revisions are given in the table below, in ps
unless a unit is named. Every figure equals that of the previous closing
run (section 5), whose layouts were built on commit cd29273 from the same
layout inputs, but for the failover top's mutants, which that run read as
28 of 30 with the failover runs as an extra bench. The sign-off runs'
``--record`` wrote ``runs/signoff.csv`` again with the content it already
had.

================================== =============== ===============
Figure                             Base            Failover
================================== =============== ===============
partition setup at SS              +43.3           +79.1
partition hold                     +9.0            +6.5
partition drop VDD / VSS           0.39% / 0.35%   0.48% / 0.55%
partition mutants, all / control   28/30, 18/20    28/30, 19/20
top setup at SS                    +19.0           +54.9
top hold                           +6.5            +8.3
top mutants, all / control         30/30, 19/20    30/30, 19/20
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
about 8 ps below OpenSTA's.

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

After the closing run, ``signoff run --release`` was run on its layouts in
the same clone, one whole run at a time, with ``--out`` under
``build/signoff-release`` so that the recorded runs stayed in place. The
failover revision's levels went first, since neither had a release run on
the current failover bench. The verdicts are given
in the table below.

================== ========== =========================================
Level              Commit     Verdict
================== ========== =========================================
mcr_part-failover  cb48c28    SIGNOFF PASS, 30 checks (04:05 to 04:28)
mcr_top-failover   cb48c28    SIGNOFF FAIL, 28 passed, failed: ir, lvs
                              (04:28 to 05:49)
mcr_part           cb48c28    SIGNOFF PASS, 30 checks (06:08 to 06:20,
                              after a stop)
mcr_top            cb48c28    SIGNOFF FAIL, 28 passed, failed: ir, lvs
                              (06:20 to 07:20, after a stop)
================== ========== =========================================

The failover partition's release run read 28 of 30 mutants (93.3%) and 19
of 20 in control logic (95%), setup +79.1 ps and hold +6.5 ps, with the
lines below.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mcr_part-failover: 30 passed; not applicable: antenna, rebuilt, levels, faults

The failover top's release run failed only on the two items that the
pending list holds as faults of the command, with the same figures as its
recorded run (4.00% and 4.52% of drop, 2,032 wells), since a release run
fails every open item. Its levels check read the failover partition's
passing release run above. It read 30 of 30 mutants and 19 of 20 in control
logic, setup +54.9 ps and hold +8.3 ps. The command printed 3,844 s for
its mutants check and 4,906 s for its drc check.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4906 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL mcr_top-failover (not signed off): 28 passed; failed: ir, lvs; not applicable:
     frozen, antenna, rebuilt, faults

The base levels' release runs were made after the build host's work had
stopped and started again, in the same clone of cb48c28 and on the same layouts, one whole run at a
time, by the same version of the command (1.6d). The base partition's read
28 of 30 mutants (93.3%) and 18 of 20 in control logic (90%), setup +43.3
ps and hold +9.0 ps, lines 99.7% and branches 98.0%. The base top's failed
only on the two items that the pending list holds as faults of the command,
which were so tried again, with the figures of the closing run: 3.97% of
drop on VDD and 4.48% on VSS, 1,964 wells. It read 30 of 30 mutants and 19
of 20 in control logic, setup +19.0 ps and hold +6.5 ps, and its levels
check read the base partition's passing release run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 697 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mcr_part: 30 passed; not applicable: antenna, rebuilt, levels, faults

   FAIL  lvs          6 of 7 items passed, 479 s
           fail wells: 1964 n-wells reach no tap (fill every row): 448.146,246.78 um, ...
   FAIL  ir           0 of 2 items passed, 1424 s
           fail drop/VDD: 3.9704 % (at most 2), 27.8 mV at u_part1 (448.146, 264.687) [open: tool: ...
           fail drop/VSS: 4.4813 % (at most 2), 31.4 mV at u_part2 (147.474, 33.507) [open: tool: ...
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: ir, lvs; not applicable: frozen,
     antenna, rebuilt, faults

Every level of both revisions has so had its release run on commit cb48c28.
A release run fails every open item, so neither top can pass it while the
command's two faults stand.

5 Earlier runs
==============

The previous closing run started from a clean clone of commit cd29273 on
the machine that was replaced since. Its base own scripts failed for a
reason of the build (make's job slots let the idle power check's bad case
run ahead of its good run); commit 37d926c runs the own scripts one at a
time, and they passed on the same layouts. The build host's work stopped
while the run was in the failover top's drc check, and that run was made
again from its start afterwards. Its figures are those of section 3, but for the
failover top's mutants (28 of 30), read with the failover runs as an extra
bench.

Release runs were made on those layouts, one whole run at a time, with the
verdicts below.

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

The failover partition's first release run counted only the base's twelve
runs for mutants, with the failover runs as an extra bench, and read 24 of
30 caught (bar 26). Listed as the design's own bench, the seventeen runs
failed the design check, which allows twelve (commit adf7334). The bench now
runs several tests in one run, in nine runs (``failover-bench``, section 5).
The failover top's release run on d2f7a6b failed levels because it read the
failing partition release run of that commit.
