# ----------------------------------------------------------------------
# signoff.mk    Closing run of both revisions
# ----------------------------------------------------------------------

# Every level of both revisions from its RTL to GDS, then one whole
# sign-off run at a time, partitions first since each top reads its
# partition's run. Layouts and own scripts go alongside where the cores
# allow. Each failure is the next work, so every step runs and the count
# closes the log.
SIGNOFF_LOG  := $(BUILD)/signoff-steps.txt
SIGNOFF_LOGS := $(BUILD)/signoff-logs

# $(call signoff_step,NAME,COMMAND)
signoff_step = if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo "PASS $(1)" >> $(SIGNOFF_LOG); \
               else echo "FAIL $(1)" >> $(SIGNOFF_LOG); fi; \
               grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log || true

SIGNOFF_MAKE := $(MAKE) --no-print-directory

.PHONY: signoff $(addprefix signoff-phase,$(SIGNOFF_PHASES))

# Each phase runs its steps side by side, with one job slot a step
signoff:
	@rm -rf $(SIGNOFF_LOG) $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(foreach phase,$(SIGNOFF_PHASES),$(SIGNOFF_MAKE) -j $(words $(SIGNOFF_PHASE_$(phase))) signoff-phase$(phase);)
	@cat $(SIGNOFF_LOG)
	@echo "$$(grep -c '^PASS' $(SIGNOFF_LOG)) passed, $$(grep -c '^FAIL' $(SIGNOFF_LOG)) failed"
	@! grep -q '^FAIL' $(SIGNOFF_LOG)

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

.PHONY: so-floorplan-part so-layout-part so-layout-top so-layout-part-failover so-layout-top-failover
.PHONY: so-bench-failover so-handoff
.PHONY: so-signoff-part so-signoff-part-failover so-signoff-top so-signoff-top-failover
.PHONY: so-own-base so-own-failover so-own-checks so-top-checks so-top-checks-failover

# The failover partition's layout reads the base floorplan, so that comes
# first
so-floorplan-part:
	@$(call signoff_step,floorplan-part,$(SIGNOFF_MAKE) floorplan-part \
	  $(BUILD)/mcr_part/1_floorplan.def $(BUILD)/mcr_part/1_floorplan_fixed.def)

so-layout-part:
	@$(call signoff_step,layout-part,$(SIGNOFF_MAKE) finish-part abstract-part reports-part)

so-layout-top:
	@$(call signoff_step,layout-top,$(SIGNOFF_MAKE) final-top abstract-top)

so-layout-part-failover:
	@$(call signoff_step,layout-part-failover,$(SIGNOFF_MAKE) rev2-part)

so-layout-top-failover:
	@$(call signoff_step,layout-top-failover,$(SIGNOFF_MAKE) rev2-final-top rev2-abstract-top)

so-bench-failover:
	@$(call signoff_step,bench-failover,$(SIGNOFF_MAKE) rev2-bench)

so-signoff-part:
	@$(call signoff_step,signoff-part,signoff run signoff/mcr_part.toml -j 8 --record)

so-signoff-part-failover:
	@$(call signoff_step,signoff-part-failover,signoff run signoff/mcr_part.toml -D variant=failover -j 8 --record)

so-signoff-top:
	@$(call signoff_step,signoff-top,signoff run signoff/mcr_top.toml -j 4 --record)

so-signoff-top-failover:
	@$(call signoff_step,signoff-top-failover,signoff run signoff/mcr_top.toml -D variant=failover -j 4 --record)

# The own scripts run one at a time, since each bad case reads the run of
# its good one and make's job slots would otherwise reach them from the
# phase above
so-own-base:
	@$(call signoff_step,own-scripts,$(SIGNOFF_MAKE) -j 1 own-signoff own-fails)

# The failover own scripts run on the finished layouts directly, since a
# layout target here could write the failover GDS again between its
# partition's run and its top's
so-own-failover:
	@$(call signoff_step,own-scripts-failover,$(REV2_PART_MAKE) -j 1 TOP_BUILD=$(REV2_TOP_BUILD) \
	  OWN_BUILD=$(REV2_OWN_BUILD) own-signoff)

# The hand-off views and their read-back, on the finished layouts
# directly, as the failover own scripts run
so-handoff:
	@$(call signoff_step,handoff,$(SIGNOFF_MAKE) handoff-views handoff-check)
	@$(call signoff_step,handoff-fails,$(SIGNOFF_MAKE) handoff-check-fails)

so-own-checks:
	@$(call signoff_step,own-checks,$(SIGNOFF_MAKE) -f tests/checks.mk checks checks-fail)
	@$(call signoff_step,survivor-proofs,$(SIGNOFF_MAKE) -f tests/checks.mk -j 6 survivors survivors-fail)

# These read the top's own sign-off run (its workload power and its lvs
# report), so they follow it
so-top-checks:
	@$(call signoff_step,channels,$(SIGNOFF_MAKE) check-channels-top check-channels-fails)
	@$(call signoff_step,ir-top,$(SIGNOFF_MAKE) ir-top ir-top-bumps ir-top-fails)
	@$(call signoff_step,wells-top,$(SIGNOFF_MAKE) count-wells)

REV2_TOP_RUN  := $(BUILD)/signoff/mcr_top-failover
REV2_PART_RUN := $(BUILD)/signoff/mcr_part-failover

so-top-checks-failover:
	@$(call signoff_step,ir-top-failover,$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) \
	  IR_TOP_POWER=$(REV2_TOP_RUN)/power/instances.tsv IR_TOP_PART=$(REV2_PART_RUN) ir-top ir-top-bumps)
	@$(call signoff_step,wells-top-failover,$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) \
	  WELLS_REPORT=$(REV2_TOP_RUN)/report.json count-wells)

# ----------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------

# Every failover step patches its RTL copy again, which would pull the
# files from under a failover bench or sign-off run, so no two of them
# share a phase. The failover bench therefore runs first, and the failover
# layouts end before the failover partition's sign-off run. A top's run
# reads its partition's run, so the partitions' runs come first, and only
# one whole sign-off run is made at a time. The hand-off read-back goes
# beside the partition's run rather than a top's, for memory.
SIGNOFF_PHASES := 1 2 3 4 5 6 7

SIGNOFF_PHASE_1 := so-floorplan-part so-bench-failover so-own-checks
SIGNOFF_PHASE_2 := so-layout-part so-layout-part-failover
SIGNOFF_PHASE_3 := so-layout-top so-layout-top-failover so-signoff-part
SIGNOFF_PHASE_4 := so-signoff-part-failover so-own-base so-handoff
SIGNOFF_PHASE_5 := so-signoff-top so-own-failover
SIGNOFF_PHASE_6 := so-signoff-top-failover so-top-checks
SIGNOFF_PHASE_7 := so-top-checks-failover

$(foreach phase,$(SIGNOFF_PHASES),$(eval signoff-phase$(phase): $(SIGNOFF_PHASE_$(phase))))
