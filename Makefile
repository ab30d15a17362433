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

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

SIGNOFF_CONFIGS := $(wildcard signoff/mcr_part.toml signoff/mcr_top.toml)

# A level's own make include adds its CI target to CI_TARGETS
ci: ci-part $(CI_TARGETS)
	@test -n "$(SIGNOFF_CONFIGS)" || { echo "no sign-off configuration in signoff/"; exit 1; }
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --only lock,design,bench || exit 1; \
	done
	signoff run signoff/mcr_part.toml --early $(PART_BUILD)/placed.def

FORCE:

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# $(call picture,DEF,PNG,MACRO_LEFS)
picture = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) MACRO_LEFS="$(3)" \
            PICTURE_RESOLUTION=0.1 openroad -no_init -no_splash -exit flow/common/picture.tcl > $(2).log 2>&1 \
            || { tail -20 $(2).log; exit 1; }
