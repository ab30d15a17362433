..
   ----------------------------------------------------------------------
   release-1.1.rst    Closing run of release 1.1
   ----------------------------------------------------------------------

============================
Release 1.1 closing run
============================

1 Run
=====

The closing run started from a clean clone of commit b0a82c3 at 23:25 UTC,
with ``build`` linked to an empty folder on a newly built machine, and ran
``make signoff`` and then ``make handoff``. Every level of both revisions
was rebuilt from its RTL to GDS, each sign-off run was made whole with
``--record``, the own scripts were run, and the hand-off views of both
revisions were built and read back. Every sign-off run below was made by
the command's version 1.6d. The steps ran in the phases below, each step of
a phase beside the others, and the end of each phase is the time of its
last step's log.

===== ============================================== ===============
Phase Steps                                          Ended (UTC)
===== ============================================== ===============
1     base floorplan, failover bench, simulation     23:59
      checks, survivor proofs
2     both partitions' layouts                       00:00
3     both tops' layouts, base partition's sign-off  00:12
4     failover partition's sign-off, base own        00:35
      scripts, hand-off views and read-back
5     base top's sign-off, failover own scripts      01:40
6     failover top's sign-off, base top's own drop,  02:56
      well and channel checks
7     failover top's own drop and well checks        03:14
===== ============================================== ===============

The run ended at 03:14 with 21 steps passed and none failed, 3 h 49 min
after its start. ``make handoff`` then found every layout stage up to date,
built the views of both revisions again and read them back: 155 items
passed and none failed (exit 0). Each level's layout took one to two
minutes on this machine. The failover bench's compilation took 34 minutes,
and the tops' sign-off runs 65 minutes (base) and 76 minutes (failover),
most of it in their drc checks (3,878 s and 4,606 s, on 360 of the die's
1,800 windows) and mutants (2,642 s and 3,484 s).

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
own scripts, both revisions   pass
own simulation checks and     pass
survivor proofs
failover bench                pass, nine runs
channels                      pass, 10.044 um against 12 um
own top drop, both tops       pass (pin-strap feed and bump plan)
own well count, both tops     pass, every n-well tapped
hand-off views and read-back  pass, 155 items, 0 failed; the three bad
                              cases failed as they must
============================= ============================================

The tops' two open items stand in ``signoff/pending`` as faults of the
command, and were tried again in this run. Its ir check read 3.97% on VDD
and 4.48% on VSS at the base top, and 3.99% and 4.50% at the failover top, against
2.0%, with the worst node at the point where it feeds a partition's
current. Its lvs check reported 1,900 n-wells without a tap at the base top
and 1,992 at the failover top, while the own count found every one of
each merged GDS's 4,394 n-wells tapped. The verdict lines of the four runs
are given below.

.. code-block:: text

   SIGNOFF PASS mcr_part: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcr_part-failover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna,
     rebuilt, faults, record
   SIGNOFF OPEN mcr_top-failover (not signed off): 27 passed; open: ir, lvs; not applicable: frozen,
     antenna, rebuilt, faults, record

3 Figures
=========

The main figures of both revisions are given in the table below, in ps
unless a unit is named. Every figure of the partitions, of the base top and
of the own scripts equals that of the runs on commit 579141c recorded in
``hold-closure``, whose layouts came from the same layout inputs, and the
sign-off runs' ``--record`` wrote the partitions' and the base top's rows of
``runs/signoff.csv`` again with the content that they already had. The
failover top's DRC deck, bench and mutants ran here for the first time on
the layouts of release 1.1.

================================== =============== ===============
Figure                             Base            Failover
================================== =============== ===============
partition setup at SS              +58.5           +44.7
partition hold                     +4.0            +3.0
partition drop VDD / VSS           0.37% / 0.33%   0.65% / 0.56%
partition mutants, all / control   28/30, 18/20    28/30, 19/20
top setup at SS                    +25.9           +17.0
top hold                           +5.8            +9.3
top mutants, all / control         30/30, 19/20    30/30, 19/20
top drop (own, pin straps)         1.044% / 0.596% 0.664% / 0.609%
top drop (own, bumps at 43.2 um)   1.104% / 0.991% 0.734% / 0.996%
top and partition drop, worst sum  1.471%          1.559%
flat setup at SS, clk              +38.1           +21.6
flat hold at FF                    +5.8            +5.2
clk insertion / skew (flat)        442.6 / 52.4    429.5 / 39.8
top registers, clk insertion /     390.3 / 50.0    383.8 / 39.3
skew (sign-off)
idle over full load, SS / TT       13.19% / 10.32% 13.41% / 10.53%
scan chains, order and capture     41 of 41        41 of 41
================================== =============== ===============

The flat figures come from the own flat timing, whose timer reads setup
about 8 ps below OpenSTA's.

The hand-off read-back compared every port's slack with the timing model
against flat timing of the level's own netlist and SPEF at each corner. The
worst difference, model minus flat, over the three corners is given in the
table below, in ps, against a tolerance of 5 ps.

============== ============= ============= ============= =============
Level          Base setup    Base hold     Failover      Failover hold
                                           setup
============== ============= ============= ============= =============
mcr_part       -0.57         -0.23         -0.62         -0.27
mcr_top        -1.67         -0.82         -1.51         -1.00
============== ============= ============= ============= =============

4 Release runs
==============

After the closing run, ``signoff run --release`` was run on both
partitions' layouts in the same clone, one whole run at a time, with
``--out`` under ``build/signoff-release`` so that the recorded runs stayed
in place. Both passed, with the lines below.

.. code-block:: text

   SIGNOFF PASS mcr_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcr_part-failover: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base partition's run took 03:16 to 03:29 UTC and the failover
partition's 03:29 to 03:52, each with the same slack and mutant figures as
its recorded run.

5 Not run
=========

``signoff run --release`` was not run on the tops. A release run fails
every open item, so neither top can pass it while the command's two faults
stand. The bump-plan variant's bad cases ran only at the base top, as
``make signoff`` orders them.
