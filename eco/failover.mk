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
