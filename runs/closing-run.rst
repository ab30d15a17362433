..
   ----------------------------------------------------------------------
   closing-run.rst    Closing run on commit dff91bb
   ----------------------------------------------------------------------

=============================
Closing run on commit dff91bb
=============================

1 Run
=====

``make signoff`` ran from a clean clone of commit dff91bb, with ``build``
linked to an empty folder, from 17:33 to 21:23 UTC. It rebuilt every level
of both revisions from its RTL to GDS, signed each off with the command's
version 1.6d, one whole run at a time (``--record``), ran the own scripts
and the own simulation checks, proved the surviving mutants, and built and
read back the hand-off views of both revisions. The run ended with 21
steps passed and none failed (exit 0).

Commit dff91bb holds every change since release 1.0: the own checks of
``runs/after-1.0.rst``, the per-test error counts of the failover bench
(``runs/failover-bench.rst``, section 7) and the proofs of all five
surviving mutants (``runs/survivor-proofs.rst``). It changes no RTL,
constraint, layout script or sign-off configuration since release 1.0.
Two earlier starts of this run, on commits cf13c2b and e62e2b1, were
stopped after 36 and 8 minutes, to take in the proofs of mutants 9, 91 and
108. The commits after dff91bb change tool notes, records,
the README and the order of the landing checks (section 5), none of which
a layout or sign-off run reads.

The landing checks (``bash .ci/run``, from a clean clone of commit c79472f
with an empty HOME) ran beside this run's first phase and passed, 11
steps in 735 s.

The phases ended at the times below (UTC).

===== ============================================== ===============
Phase Steps                                          Ended
===== ============================================== ===============
1     base floorplan, failover bench, simulation     18:07
      checks, survivor proofs
2     both partitions' layouts                       18:09
3     both tops' layouts, base partition's sign-off  18:21
4     failover partition's sign-off, base own        18:41
      scripts, hand-off views and read-back
5     base top's sign-off, failover own scripts      19:44
6     failover top's sign-off, base top's own drop,  21:07
      well and channel checks
7     failover top's own drop and well checks        21:23
===== ============================================== ===============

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
mcr_top-failover              SIGNOFF OPEN, 27 checks pass, open: ir, lvs;
                              levels passes
own scripts, base             pass
own scripts, failover         pass
own simulation checks         pass, each bad case failing as it must
survivor proofs               pass: 90 and 14 at two clocks, 9, 91 and 108
                              at one clock with lemmas, both revisions
                              where drawn; three bad cases fail as they must
failover bench                pass, nine runs
channels                      pass, 10.044 um against 12 um
own top drop, both tops       pass (pin-strap feed and bump plan)
own well count, both tops     pass, every n-well tapped
hand-off views and read-back  pass, 144 items, 0 failed; both bad cases
                              (a renamed pin, a fast view beside the slow
                              corner) failed as they must
============================= ============================================

The tops' two open items stand in ``signoff/pending`` as faults of the
command, and were tried again in this run with the figures of release 1.0.
Its ir check read 3.97% on VDD and 4.48% on VSS at the base top, and 4.00%
and 4.52% at the failover top, against 2.0%, with the worst node at the
point where it feeds a partition's current. Its lvs check reported 1,964
n-wells without a tap at the base top and 2,032 at the failover top, every
place listed on u_part1's centre line, while the own count found every one
of each merged GDS's 4,394 n-wells tapped. The verdict lines of the four
runs, and the open items of the tops (cut at 100 characters), are given
below.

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

The own stand-ins read, at the base top, 0.735% on VDD and 0.982% on VSS
over the pin straps (1.123% and 1.334% with the partition's own drop) and
0.802% and 1.075% over the bump plan, and both bad cases (one M7 strap in
four, a limit of 0.1%) failed as they must. At the failover top they read 1.131% and 1.115% over
the pin straps (1.613% and 1.668% with the partition's own) and 1.273% and
1.210% over the bump plan. The own count found 0 of 4,394 n-wells without
a tap at each top.

3 Figures
=========

The main figures of both revisions are given in the table below, in ps
unless a unit is named. Every figure equals that of the closing run of release 1.0
(``runs/release-1.0.rst``, section 3), and the sign-off runs' ``--record``
wrote ``runs/signoff.csv`` again with the content it already had.

================================== =============== ===============
Figure                             Base            Failover
================================== =============== ===============
partition setup at SS              +43.3           +79.1
partition hold                     +9.0            +6.5
partition mutants, all / control   28/30, 18/20    28/30, 19/20
top setup at SS                    +19.0           +54.9
top hold                           +6.5            +8.3
top mutants, all / control         30/30, 19/20    30/30, 19/20
top drop (own, pin straps)         0.735% / 0.982% 1.131% / 1.115%
flat setup at SS, clk              +31.6           +74.9
flat hold at FF                    +7.3            +7.0
clk insertion / skew (flat)        431.8 / 46.9    441.1 / 52.9
ring_clk insertion / skew (flat)   331.4 / 40.8    308.2 / 36.0
idle over full load, SS / TT       12.49% / 9.72%  14.12% / 10.86%
SLVT share, all cells              0.76%           1.63%
scan chains, order and capture     41 of 41        41 of 41
================================== =============== ===============

The flat figures come from the own flat timing, whose timer reads setup
8 to 10 ps below OpenSTA's. The partitions' mutant runs each named one
further mutant proved equivalent by the command itself.

4 Repeat on a replaced build host
=================================

The build host was replaced after this run, and the new one is slower:
the failover partition's mutants check took 2,406 s there against 1,342 s
in the release run, and the whole run's first phase 64 minutes against
34. To show that the committed files rebuild every result on it, ``make
signoff`` was run again from a clean clone of commit fe1eaad, which
changes only records, tool notes and the README since dff91bb, with ``build`` linked
to an empty folder, from 22:00 UTC. Its phases ended at the times below.

===== ============================================== ===============
Phase Steps                                          Ended
===== ============================================== ===============
1     base floorplan, failover bench, simulation     23:04
      checks, survivor proofs
2     both partitions' layouts                       23:06
3     both tops' layouts, base partition's sign-off  23:27
4     failover partition's sign-off, base own        00:08
      scripts, hand-off views and read-back
5     base top's sign-off, failover own scripts      02:11
6     failover top's sign-off, base top's own drop,  stopped 03:36,
      well and channel checks                        06:40 (rerun)
7     failover top's own drop and well checks        06:56
===== ============================================== ===============

Phase 6 began at 02:11. The four runs of the landing checks in section 5
ran beside phases 1 and 5, which took longer for it.

Most of the first phase went to one compile: the failover bench's main
process becomes a single C++ function of 26 MB (every task call inlined),
which took 62 minutes at ``-O1`` on the new host.

The steps of phases 1 to 5 and the base top's channel check passed (16
steps), and every figure that they give equals the figure of section 3:

.. code-block:: text

   SIGNOFF PASS mcr_part: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcr_part-failover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir, lvs; not applicable: frozen, antenna,
     rebuilt, faults, record
           fail wells: 1964 n-wells reach no tap (fill every row): 448.146,246.78 um, 448.146,241.38 um
           fail drop/VDD: 3.9704 % (at most 2), 27.8 mV at u_part1 (448.146, 264.687) [open: tool: ...
           fail drop/VSS: 4.4813 % (at most 2), 31.4 mV at u_part2 (147.474, 33.507) [open: tool: ...

The sign-off figures read back from the runs' reports: partition setup
+43.3 ps and hold +9.0 ps, 93.3% of mutants and 90% of control mutants
caught; failover partition +79.1 ps and +6.5 ps, 93.3% and 95%; base top
+19.0 ps and +6.5 ps, 100% and 95%. The partitions' drop read 0.389%
on VDD and 0.353% on VSS (0.481% and 0.553% in the failover revision),
the layouts' floorplan check gave 49.5% and 52.9% utilisation on the
synthesized netlists (7,702 and 8,231 um2 with macros, core 15,569 um2),
and the routed partitions' area reports gave 8,795 and 9,428 um2, 56.5%
and 60.6% of the core. The own scripts gave flat setup
+31.57 ps and +74.86 ps, flat hold +7.30 ps and +7.05 ps, clk insertion
431.8 ps and 441.1 ps with skew 46.9 ps and 52.9 ps, idle power 12.49% and
14.12% at SS (9.72% and 10.86% at TT), SLVT 0.76% and 1.63%, and 41 of 41
chains in order with their capture cycles, base and failover in turn. The
hand-off read-back passed 144 items with none failed, and both of its bad
cases failed as they must; the survivor proofs passed nine proofs and
their three bad cases failed as they must. The sign-off runs' ``--record``
left ``runs/signoff.csv`` as it was.

In phase 6 the base top's own checks passed with the figures of section
3: 0.735% on VDD and 0.982% on VSS over the pin straps (1.123% and 1.334%
with the partition's own drop), 0.802% and 1.075% over the bump plan
(1.191% and 1.428%), both
bad cases failing as they must, and 0 of 4,394 n-wells without a tap.

The failover top's sign-off run was stopped at 03:36 UTC, unfinished, so
that the build host's work could stop between runs. It had passed 23
checks and left ir and lvs open, with mutants and drc not yet ended.

That step was made again from its start on 25 December, in the same clone
and build folder, with the layouts, the failover partition's run and the
logs of phases 1 to 5 as they were: ``make so-signoff-top-failover`` from
04:07 to 06:40 UTC with nothing else running, then ``make
so-top-checks-failover`` (phase 7) until 06:56. Both steps passed, which
makes 21 steps passed and none failed, as in the closing run. The
failover top ended as in section 3:

.. code-block:: text

   SIGNOFF OPEN mcr_top-failover (not signed off): 27 passed; open: ir, lvs; not applicable: frozen,
     antenna, rebuilt, faults, record
       wells fail 2032 n-wells reach no tap (fill every row): 448.146,246.78 um, 448.146,241.38 um, ...
       drop/VDD fail 4.0003 % (at most 2), 28 mV at u_part1 (448.146, 264.687)
       drop/VSS fail 4.5151 % (at most 2), 31.6 mV at u_part2 (147.474, 33.507)

Its report gave setup +54.9 ps at SS and hold +8.3 ps at FF, 100% of
mutants and 95% of control mutants caught, and no DRC violation (the drc
check took 8,398 s, the mutants 6,363 s). The own drop check read 1.131%
on VDD and 1.115% on VSS over the pin straps (1.613% and 1.668% with the
partition's own) and 1.273% and 1.210% over the bump plan (1.754% and
1.762%), and the own count found 0 of 4,394 n-wells without a tap. So
every verdict and figure of the closing run was made again on this host
from committed files, the failover top's included.

5 Landing checks on the replaced host
=====================================

The landing checks (``bash .ci/run``, clean clone, empty HOME) passed on
the new host each time, 11 steps of 11, but the old order of two stages
(the function checks and proofs side by side, then layout, early checks
and own checks) took longer than the 20 minutes allowed. The failover
partition's function check was the longest chain: two builds of the
bench above, each one large compile (7.7 and 12.4 minutes side by side
with the rest), then the mutant runs on four threads. The Makefile now
starts every step at once, runs the failover partition's check on eight
threads, and gives the other steps lower priorities (see the ``ci``
target's comment). The times were as below, each beside part of the
repeat run of section 4.

=========== ======================================== =========== ======
Commit      Order                                    Beside      Time
=========== ======================================== =========== ======
d0e8a94     two stages                               its phase 1 1,637 s
f989d6a     two stages                               base top's  1,592 s
                                                     sign-off
b63f007     all at once; failover on 8 threads;      base top's  1,088 s
            top at nice 5, rest at nice 10           sign-off
b770433     all at once; failover and top at normal  base top's  942 s
            priority, proofs at nice 5, rest at 10   sign-off
b271ed1     as b770433                               nothing     842 s
1155057     as b770433                               nothing     732 s
=========== ======================================== =========== ======

The base top's sign-off ran on four threads of the fifteen. At nice 10 the
longest survivor proof (mutant 90 at the failover top, two clocks) took
18 minutes of its 20-minute limit, which is why the proofs now run at
nice 5; there the longest (mutant 90 at the base top) took 881 s, 485 s
of processor time. On commit b271ed1, which changes only records since
b770433, the landing checks were then timed alone on this host, from a
clean clone with an empty HOME and nothing else running: 11 steps of 11
passed in 842 s (14 minutes 2 seconds), with 10,438 s of processor time.
On commit 1155057, which changes only documents and records since, they
passed alone again in 732 s, with 9,176 s of processor time.
