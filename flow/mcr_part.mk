# ----------------------------------------------------------------------
# mcr_part.mk    Partition flow, RTL to abstract
# ----------------------------------------------------------------------

PART_BUILD := $(BUILD)/mcr_part
PART_LEVEL := flow/mcr_part
PART_SDC   := constraints/mcr_part_func.sdc

PART_RTL := rtl/mcr_pkg.sv $(filter-out rtl/mcr_pkg.sv rtl/mcr_top.sv $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))

# The failover revision (make REV=failover) takes the patched copy of the
# RTL into a folder of its own and changes nothing else, so that its
# outline, pins and macros come from the same scripts and settings
ifeq ($(REV),failover)
PART_BUILD := $(BUILD)/mcr_part-failover
PART_RTL   := $(patsubst rtl/%,$(BUILD)/rev2/rtl/%,$(PART_RTL))
endif

PART_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PART_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib

PART_SYNTH_LIBS := $(call cell_libs,LVT,SS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(PART_MACRO_LIBS)

# ----------------------------------------------------------------------
# Stage environment
# ----------------------------------------------------------------------

# The layout tool's own controls of the partition, where it has them
PART_HOOK ?= $(wildcard tools/mcr_part_hooks.tcl)

part_env = DESIGN=mcr_part BUILD_DIR=$(PART_BUILD) LEVEL_DIR=$(PART_LEVEL) PNR_HOOK=$(PART_HOOK) \
           MACRO_LEFS="$(PART_MACRO_LEFS)" SDC_FILE=$(PART_SDC) \
           SLOW_LIBS="$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS)" \
           FAST_LIBS="$(FAST_CELL_LIBS) $(PART_MACRO_LIBS)" \
           TYPICAL_LIBS="$(TYP_CELL_LIBS) $(PART_MACRO_LIBS)"

PART_COMMON := flow/common/read.tcl flow/common/report.tcl $(PART_LEVEL)/settings.tcl $(PART_SDC) tools/tools.mk \
               $(PART_HOOK)

# $(call part_stage,SCRIPT,INPUT_DB,LOG,EXTRA_ENV)
part_stage = echo "mcr_part: $(3)" && mkdir -p $(PART_BUILD)/logs && \
             env $(part_env) INPUT_DB=$(2) NETLIST=$(PART_BUILD)/synth/mcr_part.v $(4) \
             $(call layout,$(1),$(PART_BUILD)/logs/$(3).log) && \
             $(call log_gate,$(PART_BUILD)/logs/$(3).log)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(PART_BUILD)/stamps/synth: FORCE
	@STAMP_TEXT="$(PART_SYNTH_LIBS) $(SYNTH_DONT_USE)" $(STAMP) $@ $(PART_RTL) tools/synth.tcl $(PART_SDC) tools/tools.mk

$(PART_BUILD)/synth/mcr_part.v: $(PART_BUILD)/stamps/synth
	@echo "mcr_part: synthesis"
	@rm -rf $(PART_BUILD)/synth && mkdir -p $(PART_BUILD)/synth
	@env DESIGN=mcr_part SYNTH_DIR=$(PART_BUILD)/synth RTL_FILES="$(PART_RTL)" \
	  SYNTH_LIB_FILES="$(PART_SYNTH_LIBS)" SYNTH_SDC=$(PART_SDC) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(call synthesize,$(PART_BUILD)/synth/synth.log)
	@grep -E 'FLOW-040|FLOW-042' $(PART_BUILD)/synth/synth.log || true

# ----------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------

$(PART_BUILD)/stamps/floorplan: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/floorplan.tcl $(PART_LEVEL)/macros.tcl $(PART_LEVEL)/pins.tcl

$(PART_BUILD)/1_floorplan.odb: $(PART_BUILD)/stamps/floorplan $(PART_BUILD)/synth/mcr_part.v
	@$(call part_stage,flow/common/floorplan.tcl,,1_floorplan)

$(PART_BUILD)/stamps/scan_swap: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/scan_swap.tcl

$(PART_BUILD)/2_scan.odb: $(PART_BUILD)/stamps/scan_swap $(PART_BUILD)/1_floorplan.odb
	@$(call part_stage,flow/common/scan_swap.tcl,$(PART_BUILD)/1_floorplan.odb,2_scan)

$(PART_BUILD)/stamps/pdn: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/pdn.tcl $(PART_LEVEL)/pdn.tcl

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/stamps/pdn $(PART_BUILD)/2_scan.odb
	@$(call part_stage,flow/common/pdn.tcl,$(PART_BUILD)/2_scan.odb,3_pdn)

# ----------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------

$(PART_BUILD)/stamps/global: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/place_global.tcl

$(PART_BUILD)/4_global.odb: $(PART_BUILD)/stamps/global $(PART_BUILD)/3_pdn.odb
	@$(call part_stage,flow/common/place_global.tcl,$(PART_BUILD)/3_pdn.odb,4_global)

$(PART_BUILD)/stamps/stitch: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/scan_stitch.tcl

$(PART_BUILD)/5_stitched.odb: $(PART_BUILD)/stamps/stitch $(PART_BUILD)/4_global.odb
	@$(call part_stage,flow/common/scan_stitch.tcl,$(PART_BUILD)/4_global.odb,5_stitch)

$(PART_BUILD)/stamps/detail: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/place_detail.tcl

$(PART_BUILD)/6_placed.odb: $(PART_BUILD)/stamps/detail $(PART_BUILD)/5_stitched.odb
	@$(call part_stage,flow/common/place_detail.tcl,$(PART_BUILD)/5_stitched.odb,6_placed)

$(PART_BUILD)/placed.png: $(PART_BUILD)/6_placed.odb flow/common/picture.tcl
	@$(call picture,$(PART_BUILD)/placed.def,$@,$(PART_MACRO_LEFS))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-part floorplan-part pdn-part place-part

synth-part:     $(PART_BUILD)/synth/mcr_part.v
floorplan-part: $(PART_BUILD)/1_floorplan.odb
pdn-part:       $(PART_BUILD)/3_pdn.odb
place-part:     $(PART_BUILD)/6_placed.odb $(PART_BUILD)/placed.png

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

PART_CHECK_ENV = LEVEL_DIR=$(PART_LEVEL) MACRO_LEFS="$(PART_MACRO_LEFS)" \
                 SYNTH_AREA=$$(awk '/^area /{print $$2}' $(PART_BUILD)/synth/cells.rpt)

# $(call check_floorplan,DB,LOG)
check_floorplan = echo "mcr_part: floorplan check of $(1)" && mkdir -p $(dir $(2)) && \
                  env $(PART_CHECK_ENV) CHECK_DB=$(1) $(call layout,scripts/check_floorplan.tcl,$(2)) && \
                  grep -E '^(PASS|FAIL)' $(2)

$(PART_BUILD)/reports/floorplan_check.rpt: $(PART_BUILD)/6_placed.odb scripts/check_floorplan.tcl $(PART_LEVEL)/settings.tcl
	@$(call check_floorplan,$<,$@.log)
	@grep -E '^(PASS|FAIL)' $@.log > $@

# The check must fail on a design with a turned macro, a pin on the wrong
# edge and a cut chain, and name each of them
$(PART_BUILD)/bad/floorplan_bad.odb: $(PART_BUILD)/6_placed.odb tests/cases/floorplan_bad/break.tcl
	@mkdir -p $(dir $@)
	@env $(PART_CHECK_ENV) GOOD_DB=$< BAD_DB=$@ CHAINS=$(PART_BUILD)/scan_chains.txt $(call layout,tests/cases/floorplan_bad/break.tcl,$(PART_BUILD)/bad/break.log)

.PHONY: check-floorplan-part check-floorplan-bad eq-part
check-floorplan-part: $(PART_BUILD)/reports/floorplan_check.rpt

check-floorplan-bad: $(PART_BUILD)/bad/floorplan_bad.odb
	@if ( $(call check_floorplan,$<,$(PART_BUILD)/bad/check.log) ) > /dev/null 2>&1; then \
	  echo "floorplan check passed a bad design"; exit 1; fi
	@grep -E '^FAIL' $(PART_BUILD)/bad/check.log
	@for item in 'macro .*3.*u_macro: R90' 'pin sides' 'scan chain 2'; do \
	  grep -Eq "^FAIL $$item" $(PART_BUILD)/bad/check.log || { echo "bad design: no failure for $$item"; exit 1; }; \
	done
	@echo "floorplan check failed on the bad design, as it must"

# ----------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------

PART_EQ_LIBS := $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS)

$(PART_BUILD)/eq/placed/passed: $(PART_BUILD)/6_placed.odb tools/equivalence.sh tools/eq_netlist.py
	@echo "mcr_part: equivalence of placed.v with the RTL"
	@$(call equivalence,mcr_part,$(PART_BUILD)/eq/placed,$(PART_BUILD)/placed.v,$(PART_BUILD)/synth/stages,scan_out,$(PART_EQ_LIBS),$(PART_RTL))
	@touch $@

eq-part: $(PART_BUILD)/eq/placed/passed

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Synthesis through placement, each stage failing on a constraint that
# matches nothing; then the design gates, equivalence and the floorplan
# check, with its bad case
.PHONY: ci-part
ci-part: place-part $(PART_BUILD)/reports/gates.rpt eq-part check-floorplan-part check-floorplan-bad

$(PART_BUILD)/reports/gates.rpt: $(PART_BUILD)/6_placed.odb scripts/check_gates.tcl
	@$(call part_stage,scripts/check_gates.tcl,$<,gates)
	@grep -E '^(PASS|FAIL)' $(PART_BUILD)/logs/gates.log > $@

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

$(PART_BUILD)/stamps/cts: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/cts.tcl

$(PART_BUILD)/7_cts.odb: $(PART_BUILD)/stamps/cts $(PART_BUILD)/6_placed.odb
	@$(call part_stage,flow/common/cts.tcl,$(PART_BUILD)/6_placed.odb,7_cts)
	@cat $(PART_BUILD)/reports/cts.insertion.rpt

.PHONY: cts-part
cts-part: $(PART_BUILD)/7_cts.odb

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

$(PART_BUILD)/stamps/route: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/route.tcl

$(PART_BUILD)/9_route.odb: $(PART_BUILD)/stamps/route $(PART_BUILD)/7_cts.odb
	@$(call part_stage,flow/common/route.tcl,$(PART_BUILD)/7_cts.odb,9_route,CLOCK_TREE_BUILT=1)

.PHONY: route-part
route-part: $(PART_BUILD)/9_route.odb

# ----------------------------------------------------------------------
# Finish: extraction, views, GDS and picture
# ----------------------------------------------------------------------

PART_CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_BUILD)/stamps/finish: FORCE
	@$(STAMP) $@ $(PART_COMMON) flow/common/finish.tcl

$(PART_BUILD)/final.odb: $(PART_BUILD)/stamps/finish $(PART_BUILD)/9_route.odb
	@$(call part_stage,flow/common/finish.tcl,$(PART_BUILD)/9_route.odb,10_finish,CLOCK_TREE_BUILT=1)
	@cat $(PART_BUILD)/reports/final.summary.rpt | head -4

# The queue macro has no layout in the kit; its cell stays empty in the GDS
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb flow/common/gds.sh
	@echo "mcr_part: GDS"
	@FLOW_HOME=$(FLOW_HOME) flow/common/gds.sh mcr_part $(PART_BUILD)/final.def $@ \
	  "$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" "$(PART_CELL_GDS)" 'fakeregfile.*' > $(PART_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(PART_BUILD)/logs/gds.log; exit 1; }

$(PART_BUILD)/final.png: $(PART_BUILD)/final.odb flow/common/picture.tcl
	@$(call picture,$(PART_BUILD)/final.def,$@,$(PART_MACRO_LEFS))

.PHONY: finish-part
finish-part: $(PART_BUILD)/final.gds $(PART_BUILD)/final.png

# ----------------------------------------------------------------------
# Abstract: LEF, and Liberty for each corner in a session of its own
# ----------------------------------------------------------------------

# The views are timed without the driving cells of the SDC, which name
# the slow library and would count into every arc of the model
$(PART_BUILD)/abstract/mcr_part_views.sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	@grep -v 'set_driving_cell' $< > $@

$(PART_BUILD)/abstract/mcr_part_%.lib: $(PART_BUILD)/final.odb $(PART_BUILD)/abstract/mcr_part_views.sdc flow/common/abstract.tcl
	@$(call part_stage,flow/common/abstract.tcl,$(PART_BUILD)/final.odb,abstract_$*,CLOCK_TREE_BUILT=1 CORNERS=$* \
	  SDC_FILE=$(PART_BUILD)/abstract/mcr_part_views.sdc $(if $(filter slow,$*),WRITE_LEF=1))

$(PART_BUILD)/abstract/mcr_part.lef: $(PART_BUILD)/abstract/mcr_part_slow.lib

.PHONY: abstract-part
abstract-part: $(foreach corner,slow typical fast,$(PART_BUILD)/abstract/mcr_part_$(corner).lib) $(PART_BUILD)/abstract/mcr_part.lef

$(PART_BUILD)/reports/floorplan_check_final.rpt: $(PART_BUILD)/final.odb scripts/check_floorplan.tcl $(PART_LEVEL)/settings.tcl
	@$(call check_floorplan,$<,$@.log)
	@grep -E '^(PASS|FAIL)' $@.log > $@

finish-part: $(PART_BUILD)/reports/floorplan_check_final.rpt

# ----------------------------------------------------------------------
# Reports of the routed partition
# ----------------------------------------------------------------------

# Cells by class, hold buffers by endpoint and repair buffers by net
$(PART_BUILD)/reports/census.rpt: $(PART_BUILD)/final.odb scripts/layout_census.tcl
	@echo "mcr_part: census"
	@env CENSUS_DB=$< CENSUS_REPORT=$@ SYNTH_AREA=$$(awk '/^area /{print $$2}' $(PART_BUILD)/synth/cells.rpt) \
	  $(call layout,scripts/layout_census.tcl,$(PART_BUILD)/logs/census.log)

# Lead of each queue macro's clock over its slice's registers, on the
# handed-off parasitics
$(PART_BUILD)/reports/macro_lead.rpt: $(PART_BUILD)/final.odb scripts/macro_lead.tcl
	@$(call part_stage,scripts/macro_lead.tcl,$<,macro_lead,CLOCK_TREE_BUILT=1 LEAD_SPEF=$(PART_BUILD)/final.spef LEAD_REPORT=$@)

# Scan links that cross from one clock branch to another, with the
# skew and hold slack of each
$(PART_BUILD)/reports/scan_crossings.rpt: $(PART_BUILD)/final.odb scripts/scan_crossings.tcl
	@$(call part_stage,scripts/scan_crossings.tcl,$<,scan_crossings,CLOCK_TREE_BUILT=1 \
	  CROSSING_SPEF=$(PART_BUILD)/final.spef CROSSING_CHAINS=$(PART_BUILD)/scan_chains.txt CROSSING_REPORT=$@)

.PHONY: reports-part
reports-part: $(PART_BUILD)/reports/census.rpt $(PART_BUILD)/reports/macro_lead.rpt \
              $(PART_BUILD)/reports/scan_crossings.rpt
