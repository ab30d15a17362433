..
   ----------------------------------------------------------------------
   design_review.rst    Review findings on the plan and their outcome
   ----------------------------------------------------------------------

============================
Sambar-MCR design review
============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundary and the corners, the clock and power plans, and the design's own
hazards. A second review did the same after the first fixes. Every finding
that could be shown with a failing case is listed in the table below, with the
fix taken into the Sambar-MCR specification and the test or run that covers
it. Bench runs are named by their test argument.

Severity is serious where the case loses or corrupts cells, hangs the block
or misses a target, and moderate where it costs margin or breaks a rule that
software relies on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - DR-1
     - Link 3 is set down with backup 4 while link 4's class-0 region is at 16
       with its output stalled. The remap switches about two cycles after the
       flag, but the merge sees link 3 report link 4's status about three
       cycles later. Four class-0 cells judged on link 3's empty status reach
       link 4, which holds 20 of 16. Clearing the flag does the same in
       reverse.
     - serious
     - The remap uses the flag delayed by exactly the status-to-enqueue
       distance, so every copy is remapped by the flag value that its status
       used (specification, section 13). Built in the failover revision
       with a delay of five cycles.
     - failover bench run test=failover (down flags toggled under full-rate
       class-0 traffic with the backup stalled one below its threshold);
       copies of the revision with delays of 2, 4 and 6 fail it
   * - DR-2
     - Link 3 is down with backup 4 while link 4 is down with backup 5, or 3
       and 4 back each other up. Copies land in a queue that never drains, its
       status holds the merge head for good and all 64 links stop.
     - serious
     - A backup must be up and not the link itself. A ring write that breaks
       this is answered with the error flag and not applied. Built in the
       failover revision.
     - failover bench run test=failover (refused writes: a link as its own
       backup, a down backup, a down flag on a backup); a copy without the
       refusal fails it
   * - DR-3
     - At power-up slice 9 has nothing queued, so its root gate stays closed
       and the synchronous reset never reaches it. Its read and write pointers
       keep their power-up values, stale entries are sent and lossless copies
       overwritten.
     - serious
     - Every gate enable, root and inserted, includes the synchronised reset.
       The reset lengths cover the gate latency and the registered reset
       stages.
     - bench run test=resets (each reset alone, at its shortest, and both
       together), and the own four-state simulation after reset
   * - DR-4
     - With no traffic, a ring write to group 5 needs a table macro clock
       edge, but the spine root gate is closed. The access is never
       acknowledged and the ring hangs.
     - serious
     - The spine root gate opens while a ring access to the top's core
       registers is staged or pending.
     - bench run test=table (programming and read-back while idle)
   * - DR-5
     - The block is idle and ``ing0_valid`` rises with ready high. The
       valid arrives about 900 ps after the clock source, and a root gate
       has about 16 ps for its enable, so the descriptor is lost.
     - serious
     - Skid buffers, ready registers and the top ring node's core side are
       on ungated branches. The spine gate opens from the registered skid
       head.
     - bench run test=first (one descriptor after a long idle), and placed
       timing of the gate enables
   * - DR-6
     - A headroom of T + 4 left no margin at a threshold of 12, the failover
       stage or a count at the write made it 17, and a threshold of 0 holds a
       lossless class for good.
     - serious
     - Occupancy counted at enqueue and a head status register, peak T + 5.
       Thresholds clamped to 1 to 10 in both revisions. The bound is derived
       from the RTL's stages.
     - bench run test=thresholds (lossless regions at thresholds 1 and 10
       with outputs stalled, no region above its threshold plus 5 or above
       15, and writes outside 1 to 10 read back clamped)
   * - DR-7
     - With the issue registers at the partition pins, 238 um of wire was
       added to a hold path of about 14 gate stages, about 840 to 960 ps
       against 943.
     - serious
     - Issue registers at the spine centre, the wire carried by E4 to E5, and
       the class's status selected a cycle early into the head status
       register.
     - placed timing at the slow corner, recorded in the run table
   * - DR-8
     - ``copy_ready`` arrives 380 ps into the cycle. Its window, less derate,
       setup and the port buffer, is about 433 ps, against 450 ps planned for
       the whole pop.
     - serious
     - The cone of ``copy_ready`` is limited to the output and head register
       enables and the read enable. Pick and pointers use registered state.
     - signoff timing of the ``copy_ready`` paths at both levels
   * - DR-9
     - With registered credits, a prefetch depth of 1 sends 2 copies in 3
       cycles. Choosing the depth after the outline can also give 53.7% at
       freeze and 55.9% with failover.
     - serious
     - One copy a cycle at every depth (read enable from the current pop).
       The outline is derived at RTL freeze at the chosen depth, after a trial
       synthesis of the failover logic.
     - bench figure link_copies_per_kcycle (test=workload), an own
       simulation at depths 1 and 3, and the own floorplan check of
       utilisation
   * - DR-10
     - The SEC-DED paths were estimated without the macro's 218 ps, its 10%
       derate and the XOR depth. The queue read through syndrome and
       correction came to about 730 ps in LVT.
     - moderate
     - Syndrome registered with the read data and correction on the way into
       the output register. Budgets re-derived from the kit's figures.
     - placed timing at the slow corner and the own SLVT count
   * - DR-11
     - ``rst_n`` pulses while a ring access is pending. The ring side answers
       with the error flag while the core side, released just before the
       request drops, still performs the write.
     - moderate
     - The core side leaves reset with its reset flag set and takes no
       request until the ring side has lowered it, so a pending access is
       never executed. ``rst_n`` lasts at least 4 ``ring_clk`` cycles. An
       acknowledge that crossed before the reset is answered normally with
       its data, because the read data register has no reset.
     - bench run test=crossing (core reset in each cycle of a transfer);
       own check check-reset-access (a core reset of minimum length in each
       ``clk`` cycle of a register read at the top, TBL_DED read after each
       reset while group 0 holds a double error, both revisions), which
       fails on a core side whose request pulse outlives the reset
   * - DR-12
     - Link 9 is stalled with two class-3 copies prefetched when a class-0
       copy arrives. The class-3 copies leave first when ready returns.
     - moderate
     - No change to the design. Priority is decided at the read, and the
       specification states the bound of COMMIT_LIMIT copies of lower
       priority that can leave ahead.
     - bench run test=order (scoreboard of class order at every link)
   * - DR-13
     - Link 3 is down with backup 4, and software changes the backup to 5
       under class-0 traffic. Only the down flag was delayed, so copies judged
       on link 4's status are written to link 5, whose region overflows.
     - serious
     - The backup number is delayed with the down flag, in the same
       registers, outside the slice clock gates. Built in the failover
       revision.
     - failover bench run test=failover (a backup changed under full-rate
       class-0 traffic with the new backup stalled near its threshold); a
       copy with the backup delayed four cycles fails it
   * - DR-14
     - The top's IR run loads no current at the four partitions, because
       their abstracts carry no power, so the top's figure is far too low.
     - serious
     - Each partition is loaded with its own run's measured power (cells
       and 16 queue macros). The sign-off command does so, but takes that
       current in at one node at the partition's centre and reads over the
       top's 2.0%, which stands open as a fault of the command. An own drop
       check spreads the current along the partition's M6 straps and passes
       at both tops, over the M9 pin straps and over the bump plan, with M8
       and M9 every 10.8 um. The figures are given in the Sambar-MCR README
       (section Targets) and the integration notes (section 9).
     - signoff IR check of mcr_top (open, fault of the command) and the own
       drop check (make ir-top and make ir-top-bumps), passing
   * - DR-15
     - The clock insertion estimate contradicted the plan's own wire delays:
       from the port to the farthest partition pin is 385 to 530 um, more
       than the 60 ps allowed for it.
     - serious
     - ``clk`` enters on the north edge at the centre line, with a buffered
       trunk on upper metal. The flat timing's insertion and skew of both
       tops stay within 595 ps and 100 ps, as the targets table of the
       Sambar-MCR README gives (section Targets).
     - timing of the top's trunk after its clock tree, and the own flat
       timing script
   * - DR-16
     - At a prefetch depth of 1 the order bound of depth + 1 = 2 and one copy
       a cycle cannot both hold, since three copies are in flight between the
       read and the output.
     - serious
     - COMMIT_LIMIT = max(3, PREFETCH_DEPTH + 1), with three committed places
       at every depth.
     - bench run test=order and an own simulation at depths 1 and 3
   * - DR-17
     - A ring write to the table answered with an error across a core reset
       may already have changed the group.
     - moderate
     - Specified as wholly old or wholly new. Software reads the group back
       or writes it again, and the reference model accepts both.
     - bench run test=crossing (table write cut by a core reset, read back
       as wholly old or wholly new)
