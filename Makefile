# ----------------------------------------------------------------------
# Makefile    Build of Sambar-MCR
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        := build

export THREADS PLATFORM_DIR
export TMPDIR ?= /tmp

.PHONY: all ci FORCE
all: place-part

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call cell_libs,FLAVOUR,CORNER)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

# LVT is the main flavour. SLVT and RVT are loaded so that repair may
# use SLVT on late paths and the port driver (an RVT BUFx4) resolves.
LAYOUT_FLAVOURS := LVT SLVT RVT
SLOW_CELL_LIBS  := $(foreach vt,$(LAYOUT_FLAVOURS),$(call cell_libs,$(vt),SS))
FAST_CELL_LIBS  := $(foreach vt,$(LAYOUT_FLAVOURS),$(call cell_libs,$(vt),FF))
TYP_CELL_LIBS   := $(foreach vt,$(LAYOUT_FLAVOURS),$(call cell_libs,$(vt),TT))

# Cells kept out of synthesis and repair: the kit's weakest sizes, which
# crowd the pins, scan flops (swapped in after the floorplan), the Q flop
# with no scan twin and, for now, the other flavours
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG* *_ASAP7_75t_SL *_ASAP7_75t_R
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

export TECH_LEF CELL_LEFS DONT_USE_CELLS

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

STAMP := flow/common/stamp.sh

include tools/tools.mk
-include tools/sim.mk
include flow/mcr_part.mk
-include flow/mcr_top.mk
-include eco/failover.mk
-include eco/failover-tb.mk
-include scripts/own.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Each step of the landing checks records its verdict, and the last line
# counts them. The sign-off runs each get their own folder, because a run
# empties the folder that it writes to.

CI_LOG   := $(BUILD)/ci/steps.txt
CI_CHECK := -j 7 --out $(BUILD)/ci

# $(call ci_step,NAME,COMMAND)
ci_step = if $(2); then echo "PASS $(1)" >> $(CI_LOG); else echo "FAIL $(1)" >> $(CI_LOG); fi

# Every step starts at once. The function checks of the top and of the
# failover partition are the longest chains (a build of the bench, then one
# large compile of the mutant bench and the mutant runs), so they run at
# normal priority, the survivor proofs a step lower (each has a time limit),
# and the rest, which have time to spare, at the lowest. The priorities
# change only which check the cores serve first, not what any check runs.
CI_NICE_PROOFS := nice -n 5
CI_NICE_REST   := nice -n 10

.PHONY: ci ci-layout ci-early ci-own ci-rest
ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	-@$(MAKE) --no-print-directory -j 5 ci-function-failover ci-function-top ci-function-part ci-survivors ci-rest
	@cat $(CI_LOG)
	@echo "$$(grep -c '^PASS' $(CI_LOG)) passed, $$(grep -c '^FAIL' $(CI_LOG)) failed"
	@! grep -q '^FAIL' $(CI_LOG)

# Lock, design, bench, coverage and mutants of both levels. The lists sit
# in variables, since a comma would split the arguments of a call.
TOP_FUNCTION  := lock,design,bench,coverage,mutants
PART_FUNCTION := lock,design,coverage,mutants

# The function checks of both levels, each on seven threads
.PHONY: ci-function-top ci-function-part
ci-function-top:
	@$(call ci_step,signoff-top-function,signoff run signoff/mcr_top.toml --only $(TOP_FUNCTION) $(CI_CHECK)/top)

ci-function-part:
	@$(call ci_step,signoff-part-function,$(CI_NICE_REST) signoff run signoff/mcr_part.toml --only $(PART_FUNCTION) $(CI_CHECK)/part)

# The failover partition's patch, design, bench and mutants
FAILOVER_FUNCTION := design,bench,mutants

.PHONY: ci-function-failover
ci-function-failover:
	@$(call ci_step,failover-patch,$(MAKE) --no-print-directory rev2-bench-copy > $(BUILD)/ci/failover-patch.log)
	@$(call ci_step,signoff-failover-function,signoff run signoff/mcr_part.toml -D variant=failover \
	  --only $(FAILOVER_FUNCTION) -j 8 --out $(BUILD)/ci/part-failover)

# Layout, early checks and own simulation checks, one after another, beside
# the function checks
ci-rest:
	-@$(CI_NICE_REST) $(MAKE) --no-print-directory -j 1 ci-layout ci-early ci-own

# The partition through global placement, its gates and the equivalence run
ci-layout:
	@$(call ci_step,layout-part,$(MAKE) --no-print-directory ci-part)

# Constraints and taps of every level before routing. The top is
# synthesized against views of the placed partition, because CI does not
# route the partition.
CI_VIEWS := $(BUILD)/ci/views

$(CI_VIEWS)/mcr_part_%.lib: $(PART_BUILD)/6_placed.odb $(PART_BUILD)/abstract/mcr_part_views.sdc flow/common/abstract.tcl
	@$(call part_stage,flow/common/abstract.tcl,$(PART_BUILD)/6_placed.odb,ci_views_$*,CORNERS=$* PLACED_VIEWS=1 \
	  VIEW_DIR=$(CI_VIEWS) SDC_FILE=$(PART_BUILD)/abstract/mcr_part_views.sdc $(if $(filter slow,$*),WRITE_LEF=1))

ci_views = $(foreach corner,slow typical fast,$(CI_VIEWS)/mcr_part_$(corner).lib)
ci_top_views = PART_LEF=$(CI_VIEWS)/mcr_part.lef PART_LIB_SLOW=$(CI_VIEWS)/mcr_part_slow.lib \
               PART_LIB_FAST=$(CI_VIEWS)/mcr_part_fast.lib

ci-early:
	@$(call ci_step,early-part,signoff run signoff/mcr_part.toml --early $(PART_BUILD)/placed.def $(CI_CHECK)/early-part)
	@$(call ci_step,views-part,$(MAKE) --no-print-directory $(ci_views))
	@$(call ci_step,synth-top,$(MAKE) --no-print-directory synth-top $(ci_top_views))
	@$(call ci_step,early-top,signoff run signoff/mcr_top.toml --early $(TOP_BUILD)/synth/mcr_top.v \
	  -D part_views=$(CI_VIEWS) $(CI_CHECK)/early-top)

# Proofs of the surviving mutants, beside the function checks
.PHONY: ci-survivors
ci-survivors:
	@$(call ci_step,survivor-proofs,$(CI_NICE_PROOFS) $(MAKE) --no-print-directory -f tests/checks.mk -j 6 survivors survivors-fail)

# Own simulation checks, each with its failing case
ci-own:
	@$(call ci_step,own-checks,$(MAKE) --no-print-directory -f tests/checks.mk checks checks-fail)

# ----------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------

include flow/signoff.mk

include flow/handoff.mk

# The top's channels between partitions (limit 12 um) and their
# orientation, on the final layout, and the same check made to fail on a
# limit below the channel that the floorplan leaves
channel_check = env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_TABLE_LEF) $(PART_LEF)" \
                  CHECK_DEF=$(TOP_BUILD)/final.def CHANNEL_MAX_UM=$(1) \
                  openroad -no_init -no_splash -exit scripts/check_channels.tcl > $(2) 2>&1

.PHONY: check-channels-top check-channels-fails
check-channels-top: $(TOP_BUILD)/final.def
	@$(call channel_check,12,$(TOP_BUILD)/reports/channels.rpt) || { cat $(TOP_BUILD)/reports/channels.rpt; exit 1; }
	@grep -E '^(PASS|FAIL)' $(TOP_BUILD)/reports/channels.rpt

check-channels-fails: $(TOP_BUILD)/final.def
	@if $(call channel_check,9,$(TOP_BUILD)/reports/channels_bad.rpt); then \
	  echo "channel check passed a 9 um limit"; exit 1; fi
	@grep -q '^FAIL channel north' $(TOP_BUILD)/reports/channels_bad.rpt
	@echo "check-channels-fails PASS: the check failed as it must"

# The README's picture, made from the merged top GDS
.PHONY: readme-picture
readme-picture: $(TOP_BUILD)/final.gds scripts/gds_picture.py
	$(PYTHON_EXE) scripts/gds_picture.py $< doc/images/mcr_top.png 960

FORCE:

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# $(call picture,DEF,PNG,MACRO_LEFS)
picture = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) MACRO_LEFS="$(3)" \
            PICTURE_RESOLUTION=0.1 openroad -no_init -no_splash -exit flow/common/picture.tcl > $(2).log 2>&1 \
            || { tail -20 $(2).log; exit 1; }
