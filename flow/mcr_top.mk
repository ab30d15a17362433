# ----------------------------------------------------------------------
# mcr_top.mk    Top-level flow, RTL to placed trunk
# ----------------------------------------------------------------------

TOP_BUILD := $(BUILD)/mcr_top
TOP_LEVEL := flow/mcr_top
TOP_SDC   := constraints/mcr_top_func.sdc
TOP_SHIFT := constraints/mcr_top_shift.sdc

TOP_ONLY_RTL := $(sort $(wildcard rtl/mcr_top*.sv rtl/mcr_ingress*.sv rtl/mcr_arbiter*.sv \
                  rtl/mcr_table*.sv rtl/mcr_merge*.sv rtl/mcr_secded39_*.sv))
PART_ONLY_RTL := rtl/mcr_part.sv $(wildcard rtl/mcr_link_*.sv rtl/mcr_part_*.sv rtl/mcr_queue_ram.sv)
TOP_RTL := rtl/mcr_pkg.sv $(filter-out rtl/mcr_pkg.sv $(PART_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))

# The partition enters as its abstract, one Liberty view a corner
PART_LEF      ?= $(PART_BUILD)/abstract/mcr_part.lef
PART_LIB_SLOW ?= $(PART_BUILD)/abstract/mcr_part_slow.lib
PART_LIB_FAST ?= $(PART_BUILD)/abstract/mcr_part_fast.lib

TOP_TABLE_LEF := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TOP_TABLE_LIB := $(LIB_DIR)/fakeram7_2048x39.lib

TOP_SYNTH_LIBS := $(call cell_libs,LVT,SS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                  $(TOP_TABLE_LIB) $(PART_LIB_SLOW)

# ----------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------

top_env = BUILD=$(TOP_BUILD) NETLIST=$(TOP_BUILD)/synth/mcr_top.v FLOW_HOME=$(FLOW_HOME) \
          PART_LEF=$(PART_LEF) PART_LIB_SLOW=$(PART_LIB_SLOW) PART_LIB_FAST=$(PART_LIB_FAST)

TOP_COMMON := $(TOP_LEVEL)/settings.tcl $(TOP_LEVEL)/load.tcl $(TOP_SDC) tools/tools.mk \
              $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST)

# $(call top_stage,NAME)
top_stage = echo "mcr_top: $(1)" && mkdir -p $(TOP_BUILD)/logs && \
            env $(top_env) $(call layout,$(TOP_LEVEL)/$(1).tcl,$(TOP_BUILD)/logs/$(1).log) && \
            $(call log_gate,$(TOP_BUILD)/logs/$(1).log)

$(TOP_BUILD)/%: THREADS := 4

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(TOP_BUILD)/stamps/synth: FORCE
	@STAMP_TEXT="$(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE)" $(STAMP) $@ $(TOP_RTL) tools/synth.tcl $(TOP_SDC) \
	  tools/tools.mk $(PART_LIB_SLOW)

$(TOP_BUILD)/synth/mcr_top.v: $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_BUILD)/synth && mkdir -p $(TOP_BUILD)/synth
	env DESIGN=mcr_top SYNTH_DIR=$(TOP_BUILD)/synth RTL_FILES="$(TOP_RTL)" \
	  SYNTH_LIB_FILES="$(TOP_SYNTH_LIBS)" SYNTH_SDC=$(TOP_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(call synthesize,$(TOP_BUILD)/synth/synth.log)
	grep -E 'FLOW-040|FLOW-042' $(TOP_BUILD)/synth/synth.log || true

# ----------------------------------------------------------------------
# Floorplan, pins and grid
# ----------------------------------------------------------------------

$(TOP_BUILD)/stamps/floorplan: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/floorplan.tcl

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/stamps/floorplan $(TOP_BUILD)/synth/mcr_top.v
	@$(call top_stage,floorplan)

$(TOP_BUILD)/stamps/pins: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/pins.tcl

$(TOP_BUILD)/2_pins.odb: $(TOP_BUILD)/stamps/pins $(TOP_BUILD)/1_floorplan.odb
	@$(call top_stage,pins)

$(TOP_BUILD)/stamps/pdn: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/pdn.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/pdn $(TOP_BUILD)/2_pins.odb
	@$(call top_stage,pdn)

# ----------------------------------------------------------------------
# Placement and clock trunk
# ----------------------------------------------------------------------

$(TOP_BUILD)/stamps/place: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/place.tcl

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/stamps/place $(TOP_BUILD)/3_pdn.odb
	@$(call top_stage,place)

$(TOP_BUILD)/stamps/trunk: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/trunk.tcl

$(TOP_BUILD)/5_trunk.odb: $(TOP_BUILD)/stamps/trunk $(TOP_BUILD)/4_place.odb
	@$(call top_stage,trunk)

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.odb $(TOP_LEVEL)/picture.tcl
	env $(top_env) STAGE=4_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_LEVEL)/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top pdn-top place-top trunk-top

synth-top:     $(TOP_BUILD)/synth/mcr_top.v
floorplan-top: $(TOP_BUILD)/2_pins.odb
pdn-top:       $(TOP_BUILD)/3_pdn.odb
place-top:     $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.png
trunk-top:     $(TOP_BUILD)/5_trunk.odb
