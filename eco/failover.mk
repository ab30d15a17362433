# ----------------------------------------------------------------------
# failover.mk    Failover revision of the partition RTL
# ----------------------------------------------------------------------

REV2_BUILD := $(BUILD)/rev2
REV2_RTL   := $(REV2_BUILD)/rtl
REV2_PATCH := eco/failover.patch

REV2_PART_RTL := $(patsubst rtl/%,$(REV2_RTL)/%,$(PART_RTL))

.PHONY: rev2-rtl rev2-synth

# ----------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------

# The patch must apply exactly, so an offset or a fuzzy match fails as
# a rejected hunk does
rev2-rtl:
	rm -rf $(REV2_RTL)
	mkdir -p $(REV2_BUILD)
	cp -r rtl $(REV2_RTL)
	patch -p1 -d $(REV2_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  --reject-file=- < $(REV2_PATCH) > $(REV2_BUILD)/patch.log
	! grep -Ei 'offset|fuzz|fail|reject' $(REV2_BUILD)/patch.log
	cat $(REV2_BUILD)/patch.log

# ----------------------------------------------------------------------
# Trial synthesis
# ----------------------------------------------------------------------

rev2-synth: rev2-rtl
	rm -rf $(REV2_BUILD)/synth && mkdir -p $(REV2_BUILD)/synth
	env DESIGN=mcr_part SYNTH_DIR=$(REV2_BUILD)/synth RTL_FILES="$(REV2_PART_RTL)" \
	  SYNTH_LIB_FILES="$(PART_SYNTH_LIBS)" SYNTH_SDC=$(PART_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(call synthesize,$(REV2_BUILD)/synth/synth.log)

# ----------------------------------------------------------------------
# Failover partition layout
# ----------------------------------------------------------------------

# Each target runs the partition's own rules with REV=failover, which
# points them at the patched RTL and build/mcr_part-failover
REV2_PART_BUILD := $(BUILD)/mcr_part-failover
BASE_PART_BUILD := $(BUILD)/mcr_part
REV2_PART_MAKE  := $(MAKE) --no-print-directory REV=failover

REV2_PART_TARGETS := synth-part floorplan-part pdn-part place-part cts-part route-part finish-part \
                     abstract-part check-floorplan-part reports-part

.PHONY: $(addprefix rev2-,$(REV2_PART_TARGETS)) rev2-part rev2-floorplan-compare

$(addprefix rev2-,$(REV2_PART_TARGETS)): rev2-%: rev2-rtl
	@$(REV2_PART_MAKE) $*

rev2-part: rev2-rtl
	@$(REV2_PART_MAKE) finish-part abstract-part check-floorplan-part reports-part $(REV2_BUILD)/floorplan_compare.rpt

# ----------------------------------------------------------------------
# Floorplan against the base
# ----------------------------------------------------------------------

# The stages write no DEF of the floorplan. The frozen comparison of
# sign-off starts from one without the unplaced standard cells, since
# only the macros, taps, pins and outline are held.
$(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.odb eco/write_def.tcl
	@mkdir -p $(dir $@)logs
	@env INPUT_DB=$< OUTPUT_DEF=$@ $(call layout,eco/write_def.tcl,$(dir $@)logs/1_floorplan_def.log)

$(BUILD)/%/1_floorplan_fixed.def: $(BUILD)/%/1_floorplan.odb eco/write_def.tcl
	@mkdir -p $(dir $@)logs
	@env INPUT_DB=$< OUTPUT_DEF=$@ UNPLACED_OUT=1 $(call layout,eco/write_def.tcl,$(dir $@)logs/1_floorplan_fixed_def.log)

# Both revisions are signed off against the base floorplan
finish-part: $(BASE_PART_BUILD)/1_floorplan_fixed.def

$(REV2_BUILD)/floorplan_compare.rpt: $(BASE_PART_BUILD)/1_floorplan.def $(REV2_PART_BUILD)/1_floorplan.def \
                                     eco/compare_floorplan.sh
	@eco/compare_floorplan.sh $(BASE_PART_BUILD)/1_floorplan.def $(REV2_PART_BUILD)/1_floorplan.def $@

rev2-floorplan-compare: rev2-rtl
	@$(REV2_PART_MAKE) $(REV2_BUILD)/floorplan_compare.rpt

# ----------------------------------------------------------------------
# Failover top
# ----------------------------------------------------------------------

# The top is laid out again in a folder of its own, from the same RTL,
# floorplan and scripts, against the failover partition's views, so that
# its repair sees the new partition's arcs. The GDS merge takes the
# failover partition's GDS.
REV2_TOP_BUILD := $(BUILD)/mcr_top-failover

# The top keeps the base's balance between its registers and the
# partitions' clk pins (no copy port lead)
BASE_TOP_BUILD := $(BUILD)/mcr_top

.PHONY: rev2-final-top
rev2-final-top: rev2-part
	@mkdir -p $(REV2_TOP_BUILD)
	@$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) final-top

# ----------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------

# The own scripts on the failover netlists, in a folder of their own
REV2_OWN_BUILD := $(REV2_BUILD)/own

.PHONY: rev2-own-signoff
rev2-own-signoff: rev2-final-top
	@$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) OWN_BUILD=$(REV2_OWN_BUILD) own-signoff
