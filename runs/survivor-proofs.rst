..
   ----------------------------------------------------------------------
   survivor-proofs.rst    Proofs of the surviving mutants
   ----------------------------------------------------------------------

============================
Proofs of surviving mutants
============================

1 Cause
=======

Both tops' control draws leave mutant 90 (``held_code`` loaded in every
cycle), and the partitions leave mutants 9, 14, 91 and 108. Each was
explained in the bench's documentation by reasoning, and mutant 90 also by
an assertion in the own depth check over that bench's stimulus, which is
not a proof. The check ``scripts/prove_survivor.sh`` now compares one link
slice with a mutated copy under the same inputs, from the end of reset,
for every input sequence and every content of the queue
(``tests/README.rst``, section 7).

2 Runs
======

The equivalence tool was tried first on mutant 90. It found no relation
between the registers within its budget (361 s, exit 2) unless it was let
pick the power-up values of registers without a reset, which the claim
can't allow (``tools/README.rst``, section 4). The model checker stands in.

``make -f tests/checks.mk -j 5 survivors survivors-fail`` ran on the
working tree of this record's commit, with other proofs beside it, in
5 min 26 s. Each proof's time is given in the table below.

================================== ========== ======================== =========
Proof                              Revision   Result                   Time
================================== ========== ======================== =========
``top_90_held_code``               base       PASS                     300 s
``top_90_held_code``               failover   PASS                     302 s
``part_14_write_addr_reset``       base       PASS                     225 s
``part_14_write_addr_reset``       failover   PASS                     325 s
``pop_inverted`` (bad input)       base       FAIL as it must, step 19  87 s
================================== ========== ======================== =========

Alone, the base proof of mutant 90 took 193 s.

3 Open proofs
=============

The proofs of mutants 91, 9 and 108 were run to their limit of 1,200 s
with the targets of ``make survivors-open``, three side by side and then
two, and did not end. Each printed a line such as the one below, and the table gives the
last frame that ABC's PDR reached::

   prove_survivor FAIL: part_91_held_syndrome, the proof did not complete, log in
   build/checks/survivors/part_91_held_syndrome/proof.log

=============================== ========== ===========
Proof                           Revision   Last frame
=============================== ========== ===========
``part_91_held_syndrome``       base       25
``part_91_held_syndrome``       failover   25
``part_9_gate_open``            base       17
``part_9_gate_open``            failover   18
``part_108_queued``             base       24
=============================== ========== ===========

Three further attempts were made, none of which is committed.
Assertions that the copies' registers agree wherever they are read
(occupancy, pointers, counters, the held and head registers under their
valid bits), proved with the ports, did not let ABC's PDR end within seven
minutes (frames 49 to 55 reached). k-induction to depth 8 with the same
assertions failed on states that can't be reached, in which the sampled
clock and the clock gate's latch disagree, because the clocks are modelled
as signals. For mutant 91, the proof was also split through the slice with
both held registers loaded in every cycle, proving the reference against
it and mutant 91 against it (the second with mutant 91 in both copies).
Neither proof ended within 1,200 s (frame 25 in both). These three mutants
keep the reasoning in ``tb/README.rst``, and the README lists them as a
weakness. (Every case was proved later at one clock with lemmas, section 5.)

4 Landing checks
================

``bash .ci/run`` passed on commit 208a149 from a clean clone with an empty
HOME, 11 steps in 727 s, against 737 to 802 s for the landing checks of
the three commits recorded in ``after-1.0``. The survivor proofs ran
beside the function checks.

5 One-clock model and lemmas
============================

The open proofs' logs showed ABC's PDR working through the sampled clocks
and the clock gate's latch in every frame, and the k-induction attempt of
section 3 failed on the latch's states alone. The proofs were therefore
run with the slice clock gate modelled as a register enable
(``prove_survivor.sh -e``, ``tests/README.rst``, section 7), which takes
the two clocks and the latch out of the model. The converter
``scripts/gate_to_enable.py`` made 54 registers of the two slices enabled
registers behind their two gates (56 in the failover revision) and left 3
on the clock (the proof's reset counter and each slice's reset register).
Given the flattened harness with the latch model of the gate instead, it
stopped with ``$18 is a $dlatch, which is not handled`` (exit 1).

Without lemmas, ABC's PDR proved the base partition's 108 in 666 s and the
failover partition's 9 in 196 s, four to six proofs side by side. The base
partition's 9 was past frame 35 after 25 minutes, and both proofs of 91
stayed at frame 12, each retrying its outputs; these were stopped. Mutants
9 and 108 hold the gate's enable at 1 alike in this model, yet the engine
ended the one and not the other.

k-induction to depth 4 (``-k``) with the lemmas of
``tests/survivors/lemmas.svh`` then closed every case. The lemmas were
found from the induction's counterexamples: first the pairing of the two
copies' registers, then the condition that a read never meets a stalled
held register, which needed the heads' fill order and the committed limit,
and for mutant 9 the occupancy of each class as its readable count plus
the write in flight. The runs below were made with
``prove_survivor.sh [-f] -e -k``, fourteen side by side, each on one
thread, beside the closing run's first phase.

================================== ========== =============================== =========
Proof (one clock, lemmas)          Revision   Result                          Time
================================== ========== =============================== =========
``part_9_gate_open``               base       PASS, k-induction                16.8 s
``part_9_gate_open``               failover   PASS, k-induction                16.3 s
``part_91_held_syndrome``          base       PASS, k-induction                90.1 s
``part_91_held_syndrome``          failover   PASS, k-induction                11.2 s
``part_108_queued``                base       PASS, k-induction                18.2 s
``part_108_queued`` (not drawn)    failover   PASS, k-induction                15.5 s
``part_14_write_addr_reset``       base       PASS, k-induction               100.8 s
``part_14_write_addr_reset``       failover   PASS, k-induction                22.5 s
``top_90_held_code``               base       PASS, k-induction                12.4 s
``top_90_held_code``               failover   PASS, k-induction               106.7 s
``pop_inverted`` (bad input)       base       induction fails; FAIL at step    22.2 s
                                              10 without lemmas, as it must
``pop_inverted`` (bad input)       failover   the same                         21.4 s
``gate_shut`` (bad input)          base       induction fails; FAIL without    14.4 s
                                              lemmas, as it must
``gate_shut`` (bad input)          failover   the same                         13.5 s
================================== ========== =============================== =========

``gate_shut`` ties the gate's functional enable low and shows that the
enable reaches the registers in this model. The failover partition's draw
numbers another change 108, so the change ``queued`` stuck at 1 is not a
survivor there; its proof passes as at the base partition.

``make survivors`` now runs the two-clock proofs of 90 and 14 in both
revisions and the one-clock proofs with lemmas of 9 and 91 in both
revisions and of 108 at the base partition; ``make survivors-fail`` runs
``pop_inverted`` at two clocks and ``pop_inverted`` and ``gate_shut`` with
lemmas. The target ``survivors-open`` is gone, since no proof is open.

The landing checks (``bash .ci/run``) passed on commit c79472f, which holds
these proofs, from a clean clone with an empty HOME, 11 steps in 735 s,
beside the first phase of the closing run of ``runs/closing-run.rst``.
