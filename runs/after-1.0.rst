..
   ----------------------------------------------------------------------
   after-1.0.rst    Checks added after release 1.0 and their clean run
   ----------------------------------------------------------------------

==============================================
Checks added after release 1.0, and clean run
==============================================

1 Changes
=========

The commits from release 1.0 (cb48c28) to 6d09c5a change no RTL, bench,
constraint, layout script or sign-off configuration. They add three own checks, each
seen to fail on a bad input:

* ``check-counters`` (commit 05ccd45): every 16-bit counter of a link and
  of the table counted past 65,535 on both revisions' RTL
  (``tests/README.rst``, section 6).
* A minimum-period comparison of the three Liberty views in the hand-off
  read-back, with a fast view written beside the slow corner as its bad
  case (commit 7678a47, ``handoff``, section 6).
* An assertion in the own depth check on the held read register, the
  condition under which both tops' survivor 90 changes no port (commit
  6d09c5a, ``tests/README.rst``, section 5).

2 Run
=====

``make signoff`` ran from a clean clone of commit 6d09c5a, with ``build``
linked to an empty folder, from 06:59 to 10:33 UTC. It rebuilt every level
of both revisions to GDS and signed each off, one whole run at a time
(``--record``), ran the own scripts and the own simulation checks, and
built and read back the hand-off views. 20 steps passed and none failed.
The command's version was 1.6d. A first start on commit 7678a47 was
stopped after one minute, in its failover bench's compilation, to include
commit 6d09c5a.

The base top's release run on cb48c28 (``release-1.0``, section 4) ended at
07:20, before this run's first sign-off run began, so no two whole runs
overlapped.

3 Results
=========

Every sign-off figure equals the closing run of release 1.0, and
``runs/signoff.csv`` was written again unchanged by ``--record``.

================== ================================= ========= ========= ==========
Level              Verdict                           Setup     Hold      Mutants
================== ================================= ========= ========= ==========
mcr_part           SIGNOFF PASS, 29 checks           +43.3 ps  +9.0 ps   28/30, 18/20
mcr_part-failover  SIGNOFF PASS, 29 checks           +79.1 ps  +6.5 ps   28/30, 19/20
mcr_top            SIGNOFF OPEN, 27 pass, open:      +19.0 ps  +6.5 ps   30/30, 19/20
                   ir, lvs
mcr_top-failover   SIGNOFF OPEN, 27 pass, open:      +54.9 ps  +8.3 ps   30/30, 19/20
                   ir, lvs
================== ================================= ========= ========= ==========

The tops' two open items were so tried again, with the figures of release
1.0: 3.97% and 4.48% of drop at the base top, 4.00% and 4.52% at the failover
top, and 1,964 and 2,032 wells without a tap that lie in the partitions.
The own stand-ins passed as before: 0.735% and 0.982% at the base top over
the pin straps (1.123% and 1.334% with the partition's own), 0.802% and
1.075% over the bump plan, and 0 of 4,394 n-wells without a tap at both
tops. The own scripts read the same idle power (12.49% at SS and 9.72% at
TT in the base revision, 14.12% and 10.86% in the failover revision), SLVT
shares (0.76% and 1.63%), flat setup (+31.57 ps and +74.86 ps) and
channels (10.044 um).

The own simulation checks passed, the new ones included (every counter at
65,535 in both revisions; 2,993 stalled cycles of the held register with
no read), and each bad case failed as it must. The hand-off read-back
passed 144 items and failed none, and its two bad cases (a renamed pin, and
a fast view written beside the slow corner) failed with exit status 1.

The landing checks (``bash .ci/run``, from a clean clone with an empty
HOME) passed on commit 7678a47 in 782 s, on commit b92184e in 737 s and on
commit ebfcccd in 802 s, 10
steps each.
