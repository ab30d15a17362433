# ----------------------------------------------------------------------
# checks.mk    Own simulation checks
# ----------------------------------------------------------------------

include tools/sim.mk

CHECK_CASES := tests/cases

.PHONY: checks check-latency check-xprop check-depth check-counters check-reset-access
.PHONY: checks-fail check-latency-fails check-xprop-fails check-depth-fails check-counters-fails
.PHONY: check-reset-access-fails

checks: check-latency check-xprop check-depth check-counters check-reset-access checks-fail

check-latency:
	scripts/check_latency.sh

check-xprop:
	scripts/check_xprop.sh

check-depth:
	scripts/check_depth.sh

# Both revisions: the failover revision's link registers add REDIRECTS
check-counters:
	scripts/check_counters.sh
	scripts/check_counters.sh -f

# Both revisions: the failover revision changes the ring node
check-reset-access:
	scripts/check_reset_access.sh
	scripts/check_reset_access.sh -f

# ----------------------------------------------------------------------
# Each check on a bad input, passing only when the check fails
# ----------------------------------------------------------------------

# $(call expect_fail,NAME,COMMAND)
expect_fail = status=0; $(2) || status=$$?; \
  if [ $$status -eq 1 ]; then echo "$(1) PASS: the check failed as it must"; \
  else echo "$(1) FAIL: the check gave exit $$status on a bad input, not 1"; exit 1; fi

checks-fail: check-latency-fails check-xprop-fails check-depth-fails check-counters-fails \
  check-reset-access-fails

check-latency-fails:
	@$(call expect_fail,$@ (limit_below_design),scripts/check_latency.sh -l $$(sed -n 's/^limit //p' $(CHECK_CASES)/latency/limit_below_design))

check-xprop-fails:
	@$(call expect_fail,$@ (no_copy_valid_reset),scripts/check_xprop.sh -f -c $(CHECK_CASES)/xprop/no_copy_valid_reset.sed)
	@$(call expect_fail,$@ (gate_blocks_reset),scripts/check_xprop.sh -f -c $(CHECK_CASES)/xprop/gate_blocks_reset.sed)

check-depth-fails:
	@$(call expect_fail,$@ (read_waits_for_room),scripts/check_depth.sh -d 1 -c $(CHECK_CASES)/depth/read_waits_for_room.sed)
	@$(call expect_fail,$@ (commits_one_more),scripts/check_depth.sh -d 3 -c $(CHECK_CASES)/depth/commits_one_more.sed)
	@$(call expect_fail,$@ (commits_one_more depth 1),scripts/check_depth.sh -d 1 -c $(CHECK_CASES)/depth/commits_one_more.sed)
	@grep -Eq '^held register: [0-9]+ stalled cycles over 16 links, [1-9][0-9]* with' \
	  build/checks/depth1_commits_one_more/sim.log \
	  || { echo "$@ (commits_one_more depth 1) FAIL: the held register check saw no read at a stalled register"; exit 1; }

check-counters-fails:
	@$(call expect_fail,$@ (link_wraps),scripts/check_counters.sh -c $(CHECK_CASES)/counters/link_wraps.sed)
	@$(call expect_fail,$@ (table_sec_wraps),scripts/check_counters.sh -c $(CHECK_CASES)/counters/table_sec_wraps.sed)
	@$(call expect_fail,$@ (link_wraps failover),scripts/check_counters.sh -f -c $(CHECK_CASES)/counters/link_wraps.sed)

check-reset-access-fails:
	@$(call expect_fail,$@ (request_kept),scripts/check_reset_access.sh -c $(CHECK_CASES)/reset_access/request_kept.sed)
	@$(call expect_fail,$@ (request_kept failover),scripts/check_reset_access.sh -f -c $(CHECK_CASES)/reset_access/request_kept.sed)

# ----------------------------------------------------------------------
# Proofs of the mutants that no test can catch
# ----------------------------------------------------------------------

# Separate targets, so that make -j runs the proofs side by side. The
# proofs named _lemmas model the slice clock gate as a register enable
# and try k-induction with tests/survivors/lemmas.svh first
# (tests/README.rst, section 7).
SURVIVOR_CASES := $(CHECK_CASES)/survivors
SURVIVORS      := top_90_held_code part_14_write_addr_reset
SURVIVORS_K    := part_9_gate_open_lemmas part_91_held_syndrome_lemmas
SURVIVORS_K_B  := part_108_queued_lemmas

.PHONY: survivors survivors-fail
survivors: $(addprefix survivor-base-,$(SURVIVORS) $(SURVIVORS_K) $(SURVIVORS_K_B)) \
  $(addprefix survivor-failover-,$(SURVIVORS) $(SURVIVORS_K))

survivor-base-%_lemmas:
	scripts/prove_survivor.sh -e -k $(SURVIVOR_CASES)/$*.sed

survivor-failover-%_lemmas:
	scripts/prove_survivor.sh -f -e -k $(SURVIVOR_CASES)/$*.sed

survivor-base-%:
	scripts/prove_survivor.sh $(SURVIVOR_CASES)/$*.sed

survivor-failover-%:
	scripts/prove_survivor.sh -f $(SURVIVOR_CASES)/$*.sed

survivors-fail:
	@$(call expect_fail,$@ (pop_inverted),scripts/prove_survivor.sh $(SURVIVOR_CASES)/pop_inverted.sed)
	@$(call expect_fail,$@ (pop_inverted lemmas),scripts/prove_survivor.sh -e -k $(SURVIVOR_CASES)/pop_inverted.sed)
	@$(call expect_fail,$@ (gate_shut lemmas),scripts/prove_survivor.sh -e -k $(SURVIVOR_CASES)/gate_shut.sed)
