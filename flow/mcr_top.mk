# ----------------------------------------------------------------------
# mcr_top.mk    Top-level flow, RTL to finished layout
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
PART_LIB_TYP  ?= $(PART_BUILD)/abstract/mcr_part_typical.lib

TOP_TABLE_LEF := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
TOP_TABLE_LIB := $(LIB_DIR)/fakeram7_2048x39.lib

TOP_SYNTH_LIBS := $(call cell_libs,LVT,SS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                  $(TOP_TABLE_LIB) $(PART_LIB_SLOW)

# ----------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------

top_env = BUILD=$(TOP_BUILD) NETLIST=$(TOP_BUILD)/synth/mcr_top.v FLOW_HOME=$(FLOW_HOME) LAYOUT_HOOK=$(TOP_HOOK) \
          PART_LEF=$(PART_LEF) PART_LIB_SLOW=$(PART_LIB_SLOW) PART_LIB_FAST=$(PART_LIB_FAST)

# The layout tool's own controls of the top, where it has them
TOP_HOOK ?= $(wildcard tools/mcr_top_hooks.tcl)

TOP_COMMON := $(TOP_LEVEL)/settings.tcl $(TOP_LEVEL)/load.tcl $(TOP_SDC) tools/tools.mk $(TOP_HOOK) \
              $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST)

# The common stage scripts take the level's files through these
top_common_env = DESIGN=mcr_top BUILD_DIR=$(TOP_BUILD) LEVEL_DIR=$(TOP_LEVEL) SDC_FILE=$(TOP_SDC) \
                 MACRO_LEFS="$(TOP_TABLE_LEF) $(PART_LEF)" \
                 SLOW_LIBS="$(SLOW_CELL_LIBS) $(TOP_TABLE_LIB) $(PART_LIB_SLOW)" \
                 FAST_LIBS="$(FAST_CELL_LIBS) $(TOP_TABLE_LIB) $(PART_LIB_FAST)" \
                 TYPICAL_LIBS="$(TYP_CELL_LIBS) $(TOP_TABLE_LIB) $(PART_LIB_TYP)"

# $(call top_common_stage,SCRIPT,INPUT_DB,NAME[,MORE_ENV])
top_common_stage = echo "mcr_top: $(3)" && mkdir -p $(TOP_BUILD)/logs && \
                   env $(top_env) $(top_common_env) INPUT_DB=$(2) $(4) \
                   $(call layout,$(1),$(TOP_BUILD)/logs/$(3).log) && \
                   $(call log_gate,$(TOP_BUILD)/logs/$(3).log)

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

# Plain flops become scan flops once the floorplan stands
$(TOP_BUILD)/stamps/scan_swap: FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/common/read.tcl flow/common/scan_swap.tcl

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/scan_swap $(TOP_BUILD)/1_floorplan.odb
	@$(call top_common_stage,flow/common/scan_swap.tcl,$(TOP_BUILD)/1_floorplan.odb,scan_swap)

$(TOP_BUILD)/stamps/pins: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/pins.tcl

$(TOP_BUILD)/2_pins.odb: $(TOP_BUILD)/stamps/pins $(TOP_BUILD)/2_scan.odb
	@$(call top_stage,pins)

$(TOP_BUILD)/stamps/pdn: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/pdn.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamps/pdn $(TOP_BUILD)/2_pins.odb
	@$(call top_stage,pdn)

# ----------------------------------------------------------------------
# Placement, scan chains and clock trunk
# ----------------------------------------------------------------------

$(TOP_BUILD)/stamps/place_global: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/place_global.tcl

$(TOP_BUILD)/4_global.odb: $(TOP_BUILD)/stamps/place_global $(TOP_BUILD)/3_pdn.odb
	@$(call top_stage,place_global)

# Chains are stitched by clock branch and location after the first global
# placement
$(TOP_BUILD)/stamps/stitch: FORCE
	@$(STAMP) $@ $(TOP_COMMON) flow/common/read.tcl flow/common/scan_stitch.tcl

$(TOP_BUILD)/5_stitched.odb: $(TOP_BUILD)/stamps/stitch $(TOP_BUILD)/4_global.odb
	@$(call top_common_stage,flow/common/scan_stitch.tcl,$(TOP_BUILD)/4_global.odb,stitch)

$(TOP_BUILD)/stamps/place: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/place.tcl

$(TOP_BUILD)/6_placed.odb: $(TOP_BUILD)/stamps/place $(TOP_BUILD)/5_stitched.odb
	@$(call top_stage,place)

$(TOP_BUILD)/stamps/trunk: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/trunk.tcl

$(TOP_BUILD)/7_trunk.odb: $(TOP_BUILD)/stamps/trunk $(TOP_BUILD)/6_placed.odb
	@$(call top_stage,trunk)

# ----------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------

$(TOP_BUILD)/stamps/cts: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/cts.tcl

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/stamps/cts $(TOP_BUILD)/7_trunk.odb
	@$(call top_stage,cts)

$(TOP_BUILD)/stamps/global_route: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/global_route.tcl

$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/stamps/global_route $(TOP_BUILD)/8_cts.odb
	@$(call top_stage,global_route)

$(TOP_BUILD)/stamps/shift_hold: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_SHIFT) $(TOP_LEVEL)/shift_hold.tcl

$(TOP_BUILD)/9_shift_hold.odb: $(TOP_BUILD)/stamps/shift_hold $(TOP_BUILD)/9_global_route.odb
	@$(call top_stage,shift_hold)

$(TOP_BUILD)/stamps/route: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/route.tcl

$(TOP_BUILD)/10_route.odb: $(TOP_BUILD)/stamps/route $(TOP_BUILD)/9_shift_hold.odb
	@$(call top_stage,route)

$(TOP_BUILD)/stamps/final: FORCE
	@$(STAMP) $@ $(TOP_COMMON) $(TOP_LEVEL)/final.tcl

$(TOP_BUILD)/11_final.odb: $(TOP_BUILD)/stamps/final $(TOP_BUILD)/10_route.odb
	@$(call top_stage,final)

$(TOP_BUILD)/reports/shift.rpt: $(TOP_BUILD)/11_final.odb $(TOP_LEVEL)/shift.tcl $(TOP_SHIFT)
	@$(call top_stage,shift)

# The partition's GDS joins the merge once it exists. The table macros
# have no layout of their own in the kit and stay empty cells.
PART_GDS ?= $(wildcard $(PART_BUILD)/final.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/11_final.odb $(TOP_LEVEL)/gds.py $(PART_GDS)
	klayout -zz -r $(TOP_LEVEL)/gds.py -rd def=$(TOP_BUILD)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd tech_lef=$(abspath $(TECH_LEF)) \
	  -rd lefs="$(abspath $(CELL_LEFS) $(TOP_TABLE_LEF) $(PART_LEF))" \
	  -rd gds="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)" \
	  -rd blocks="$(abspath $(PART_GDS))" \
	  -rd empty="fakeram7_* fakeregfile_* $(if $(PART_GDS),,mcr_part)" \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

$(TOP_BUILD)/final.png: $(TOP_BUILD)/11_final.odb $(TOP_LEVEL)/picture.tcl
	env $(top_env) STAGE=final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_LEVEL)/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_BUILD)/6_placed.png: $(TOP_BUILD)/6_placed.odb $(TOP_LEVEL)/picture.tcl
	env $(top_env) STAGE=6_placed QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_LEVEL)/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top pdn-top place-top trunk-top cts-top route-top final-top abstract-top

synth-top:     $(TOP_BUILD)/synth/mcr_top.v
floorplan-top: $(TOP_BUILD)/2_pins.odb
pdn-top:       $(TOP_BUILD)/3_pdn.odb
place-top:     $(TOP_BUILD)/6_placed.odb $(TOP_BUILD)/6_placed.png
trunk-top:     $(TOP_BUILD)/7_trunk.odb
cts-top:       $(TOP_BUILD)/8_cts.odb
route-top:     $(TOP_BUILD)/10_route.odb
final-top:     $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_BUILD)/reports/shift.rpt
abstract-top:  $(foreach corner,slow typical fast,$(TOP_BUILD)/abstract/mcr_top_$(corner).lib) \
               $(TOP_BUILD)/abstract/mcr_top.lef

# ----------------------------------------------------------------------
# Abstract for the chip
# ----------------------------------------------------------------------

# One corner a session, from constraints without the port driver, whose
# delay would otherwise be counted into every arc of the views
$(TOP_BUILD)/abstract/mcr_top_views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	@grep -v 'set_driving_cell' $< > $@

$(TOP_BUILD)/abstract/mcr_top_%.lib: $(TOP_BUILD)/11_final.odb $(TOP_BUILD)/abstract/mcr_top_views.sdc \
                                     flow/common/abstract.tcl $(TOP_COMMON)
	@$(call top_common_stage,flow/common/abstract.tcl,$(TOP_BUILD)/11_final.odb,abstract_$*,CLOCK_TREE_BUILT=1 \
	  CORNERS=$* SDC_FILE=$(TOP_BUILD)/abstract/mcr_top_views.sdc $(if $(filter slow,$*),WRITE_LEF=1))

$(TOP_BUILD)/abstract/mcr_top.lef: $(TOP_BUILD)/abstract/mcr_top_slow.lib

# ----------------------------------------------------------------------
# Static drop of the top grid
# ----------------------------------------------------------------------

# The sign-off command feeds each partition's current into one node tied
# to the middle of every M6 pin strap. ir-top keeps the command's feed
# over the M9 pin straps and its sheet resistances, and spreads that
# current along the straps. ir-top-bumps feeds the same grid from the
# bump plan of the integration notes instead.
IR_TOP_BUILD  := $(TOP_BUILD)/ir
IR_TOP_POWER  ?= $(BUILD)/signoff/mcr_top/power/instances.tsv
IR_TOP_PART   ?= $(BUILD)/signoff/mcr_part
IR_TOP_LEFS   := $(TECH_LEF) $(CELL_LEFS) $(TOP_TABLE_LEF) $(PART_LEF)
ir_top = python3 scripts/ir_top.py --def $(TOP_BUILD)/final.def --lefs $(IR_TOP_LEFS) \
           --power $(IR_TOP_POWER) --part-report $(IR_TOP_PART)/report.json \
           --part-ir $(IR_TOP_PART)/ir --threads 4

.PHONY: ir-top ir-top-bumps ir-top-fails
ir-top: $(TOP_BUILD)/11_final.odb
	@mkdir -p $(IR_TOP_BUILD)
	@$(ir_top) --feed pins --build $(IR_TOP_BUILD)/pins | tee $(IR_TOP_BUILD)/pins.txt

ir-top-bumps: $(TOP_BUILD)/11_final.odb
	@mkdir -p $(IR_TOP_BUILD)
	@$(ir_top) --feed bumps --build $(IR_TOP_BUILD)/bumps | tee $(IR_TOP_BUILD)/bumps.txt

# Each bad case must fail on its drop: the partitions fed under one M7
# strap in four, and a limit below the measured drop
ir-top-fails: $(TOP_BUILD)/11_final.odb
	@$(call own_expect_fail,ir-top sparse M7,$(ir_top) --build $(IR_TOP_BUILD)/sparse $$(grep -v '^#' tests/cases/ir_top/sparse_m7.args))
	@$(call own_expect_fail,ir-top low limit,$(ir_top) --build $(IR_TOP_BUILD)/limit $$(grep -v '^#' tests/cases/ir_top/low_limit.args))

# ----------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ----------------------------------------------------------------------

# The partitions and table macros are compared at their pins
TOP_EQ_LIBS := $(abspath $(SLOW_CELL_LIBS) $(TOP_TABLE_LIB) $(PART_LIB_SLOW))

$(TOP_BUILD)/eq/final/passed: $(TOP_BUILD)/11_final.odb tools/equivalence.sh tools/eq_netlist.py
	@echo "mcr_top: equivalence of final.v with the RTL"
	@$(call equivalence,mcr_top,$(TOP_BUILD)/eq/final,$(TOP_BUILD)/final.v,$(TOP_BUILD)/synth/stages,scan_out,$(TOP_EQ_LIBS),$(TOP_RTL))
	@touch $@

.PHONY: eq-top
eq-top: $(TOP_BUILD)/eq/final/passed
