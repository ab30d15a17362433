..
   ----------------------------------------------------------------------
   release-1.0.rst    Closing run of release 1.0
   ----------------------------------------------------------------------

=========================
Release 1.0 closing run
=========================

1 Run
=====

The closing run started from a clean clone of commit cd29273 at 14:50 UTC,
with ``build`` linked to an empty folder, and ran ``make signoff`` and then
``make handoff``. Every level of both revisions was rebuilt from its RTL to
GDS, and each sign-off run was made whole, one at a time, with ``--record``.

The base own scripts failed in the run for a reason of the build, not of the
design. The phase that ran them passed make's job slots on, so the idle power
check's bad case ran ahead of its good run and found no dump to read. Commit
37d926c runs the own scripts one at a time. The clone was brought to that
commit between phases (it changes only ``flow/signoff.mk`` and documents),
and the base own scripts were run again on the same layouts, where all of
them passed. The failover own scripts and every later phase ran on 37d926c.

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
mcr_top-failover              run not ended at writing; lvs, ir open
own scripts, base             pass (run again on 37d926c, see above)
own scripts, failover         pass
own simulation checks         pass
channels                      pass
============================= ============================================

The top's two open items stand in ``signoff/pending`` as faults of the
command. Its ir check read 3.97% on VDD and 4.48% on VSS against 2.0%, with
the worst node at the point where it feeds a partition's current
(``u_part1 (448.146, 264.687)``). Its lvs check reported 1,964 n-wells
without a tap at u_part1's centre line, while the own count found every one
of the merged GDS's 4,394 n-wells tapped.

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
top setup at SS                    +19.0           not ended
top hold                           +6.5            FO_TOP_HOLD
top mutants, all / control         30/30, 19/20    not ended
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
16.49% to 14.12% at SS with its flag delay line gated.

4 Not run
=========

``signoff run --release`` was not run on any level, because the closing run
ended too late in the session for four more whole runs. Its result is not
known and release 1.0 is not released under the release bars.
