..
   ----------------------------------------------------------------------
   idle-power.rst    Idle power of the whole block, both revisions
   ----------------------------------------------------------------------

===================================
Run record: idle power of the block
===================================

1 Measurement
=============

The idle power check now takes the whole block: the top's final netlist with
the four partition instances, each revision on its own layouts and bench. The
base uses ``build/mcr_top/final.v`` (the top as laid out again at 11:54)
and ``build/mcr_part/final.v`` with the base bench. The failover revision uses ``build/mcr_top-failover/final.v`` and
``build/mcr_part-failover/final.v`` with the failover bench from
``make rev2-bench``. The workload test runs on the netlists in the simulator,
two-state from a random start (seed 1), so no signal is unknown in either
window. Power is read with each level's final SPEF, the partitions' under
u_part0 to u_part3, and the top's functional constraints. The limit is judged
on the standard cells alone at each corner, and the check fails when any
corner is above 15%, as before.

The two windows are the bench's own (``full_start_ns`` to ``full_end_ns``
and ``idle_start_ns`` to ``idle_end_ns``, 1,000 cycles each). Every run
annotated all pins from the dump (627,097 in the base, 704,319 in the
failover revision) and left none unannotated.

2 Results
=========

The results of ``make idle-power`` (build/own/power/base-rerun) and
``make rev2-idle-power`` (build/own/power/failover and failover-rerun, which
agree to the last digit) are given in the table below.

========== ======== ============= ============ ======== ======
Revision   Corner   Full load     Idle         Ratio    Result
========== ======== ============= ============ ======== ======
base       SS       67.396 mW     8.421 mW     12.49%   pass
base       TT       80.346 mW     7.812 mW     9.72%    pass
failover   SS       71.725 mW     11.824 mW    16.49%   fail
failover   TT       85.046 mW     11.469 mW    13.49%   pass
========== ======== ============= ============ ======== ======

The partition-only figures of the earlier check were 11.0% (base) and 14.95%
(failover, on the base bench) at SS. In the first base run, on the top's
earlier layout (12.50% at SS), the four partitions
together read 6.462 mW over 58.506 mW (11.04%), and the top's own cells 1.953
mW over 8.788 mW (22.2%), so the whole block reads higher than a partition.

The idle power by group at SS is given in the table below, in mW. Cells are
classed by instance name and by the clock pin's toggle rate in the idle
window. A register whose clock pin toggles at the core rate there is
free-running.

========================================== ======= ======== =========
Group                                      Base    Failover Change
========================================== ======= ======== =========
failover delay registers                   --      1.798    +1.798
clock root, trunk, ungated leaves, gates   2.452   3.128    +0.676
free-running registers                     2.639   2.991    +0.352
ring nodes and ring clock                  0.577   0.591    +0.014
gated clock branches                       0.066   0.066    0.000
other cells (mostly leakage)               2.686   3.250    +0.564
total                                      8.421   11.824   +3.403
========================================== ======= ======== =========

The same groups at TT and in the full-load window are written to
``groups.txt`` in each build folder.

3 Cause
=======

The failover partition adds 400 flag delay registers (five stages of 16 down
flags and 16 four-bit backup numbers), 1,600 over the block. They were placed
on the ungated clock, so that a slice gate could never hold back a flag. The
workload never writes FAILOVER, so their data is static, and all of their
1.80 mW is clock pin power, the same in both windows. The clock group grew
by 0.68 mW, which was not split between the leaves that feed these registers
and the others. The down and backup registers themselves (320 over the block)
add to the free-running group.

4 Fix proposal
==============

The failover RTL is owned by the patch in ``eco/``, so the fix is kept as a
diff against the patched RTL and has not been applied to it here. The delay line
gets its own clock gate, with the clock gate wrapper, and a 3-bit settle count
beside it on the ungated clock. The count is loaded with REMAP_DELAY by the
partition reset and by every accepted FAILOVER write, and counts down to 0.
The gate is open while the count is not 0 or the reset is asserted. These are
the only events that change the line's input, and a line that has shifted for
REMAP_DELAY cycles since then holds the same value in every stage, so a stopped
clock changes no register. The remap still sees every flag exactly REMAP_DELAY
cycles after it was written.

With the diff applied to a copy of the patched RTL, the failover bench passed
all 14 runs of its list (the base runs and both failover runs). Synthesis of
the changed partition gave 31,959 cells and 8,231.3 um2, against 31,836 cells
and 8,220.7 um2 without it (+0.13% of area).

The changed partition was not laid out, so its power was not measured. The
estimate below removes the delay registers' clock pin power from both windows
and keeps their leakage (0.034 mW at SS). It gives no credit for the clock
leaves that would move below the new gate.

========== ======== ============= ============ ========
Revision   Corner   Full load     Idle         Ratio
========== ======== ============= ============ ========
failover   SS       69.961 mW     10.060 mW    14.38%
failover   TT       82.914 mW     9.337 mW     11.26%
========== ======== ============= ============ ========

5 Not checked
=============

* The fix has no layout, sign-off run or equivalence proof, and its figures
  are estimates. (It was applied in the patch and laid out later, and the
  closing run measured 14.12% at SS, ``runs/failover-fixes.rst``, section 5,
  and ``runs/closing-run.rst``.) The gate's enable comes from registers only, but its timing
  at the gate was not seen.
* The free-running registers are the largest idle group in the base
  revision. They were not broken down further.
* The workload's idle window has no ring traffic, and its full-load window
  writes no FAILOVER register. Both revisions ran from one random start only.
* The table macros have typical-only views, so the macro power (not counted
  in the ratio) is an estimate.

6 Bad input
===========

``make idle-power-fails`` swaps the two windows in the bench log of the last
run and measures the same dump again. On the failover run
(``make rev2-idle-power-fails``) it read 741.54% at TT and exited 1, as it
must. On the base run it first exited 2, because the top had been laid out
again after its dump was made and 1,228 pins had no activity. The base case
was not run again on the new dump.
