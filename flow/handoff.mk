# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of both revisions and their read-back
# ----------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_PART_base     := $(BUILD)/mcr_part
HANDOFF_TOP_base      := $(BUILD)/mcr_top
HANDOFF_PART_failover := $(BUILD)/mcr_part-failover
HANDOFF_TOP_failover  := $(BUILD)/mcr_top-failover

HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-views handoff-check handoff-check-fails rev2-abstract-top

# ----------------------------------------------------------------------
# Failover top views
# ----------------------------------------------------------------------

# The failover top's LEF and Liberty come from the base top's rules, run
# on its own build as rev2-final-top runs them
rev2-abstract-top: rev2-final-top
	@$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) abstract-top

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

handoff: finish-part abstract-part final-top abstract-top rev2-final-top rev2-abstract-top
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

# The kit has one set of extraction rules, so each corner's SPEF is the
# level's one extraction under that corner's name.
# A view older than the level's netlist belongs to an earlier layout and
# stops the collection.
# $(call handoff_level,DESIGN,LAYOUT_BUILD,OUT)
handoff_level = mkdir -p $(3) && \
  for view in $(2)/abstract/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/abstract/$(1)_$(corner).lib); do \
    test $$view -nt $(2)/final.v || { echo "$$view is older than $(2)/final.v"; exit 1; }; \
  done && \
  cp $(2)/final.gds $(3)/$(1).gds && cp $(2)/final.v $(3)/$(1).v && cp $(2)/abstract/$(1).lef $(3)/ && \
  for corner in $(HANDOFF_CORNERS); do \
    cp $(2)/abstract/$(1)_$$corner.lib $(3)/ && cp $(2)/final.spef $(3)/$(1)_$$corner.spef || exit 1; \
  done

# Each mode's constraints as sign-off reads them on the final layout
# $(call handoff_sdc,DB,SPEF,LEFS,LIBS,SDC,OUT)
handoff_sdc = env HANDOFF_DB=$(1) HANDOFF_SPEF=$(2) HANDOFF_LEFS="$(3)" HANDOFF_LIBS="$(4)" HANDOFF_SDC=$(5) \
                HANDOFF_OUT=$(6).written $(call layout,scripts/handoff_sdc.tcl,$(6).log) && \
              { printf '%s\n' "\# $(notdir $(6)): written from $(5) on the final layout" \
                  "set_units -time ps -capacitance fF"; cat $(6).written; } > $(6) && rm -f $(6).written $(6).log

HANDOFF_PART_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)
HANDOFF_PART_LIBS = $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS)

# $(call handoff_revision,REVISION)
handoff_revision = \
  echo "handoff: $(1)" && rm -rf $(HANDOFF)/$(1) && \
  $(call handoff_level,mcr_part,$(HANDOFF_PART_$(1)),$(HANDOFF)/$(1)/mcr_part) && \
  $(call handoff_level,mcr_top,$(HANDOFF_TOP_$(1)),$(HANDOFF)/$(1)/mcr_top) && \
  $(call handoff_sdc,$(HANDOFF_PART_$(1))/final.odb,$(HANDOFF_PART_$(1))/final.spef,$(HANDOFF_PART_LEFS),$(HANDOFF_PART_LIBS),$(PART_SDC),$(HANDOFF)/$(1)/mcr_part/mcr_part_func.sdc) && \
  $(call handoff_sdc,$(HANDOFF_PART_$(1))/final.odb,$(HANDOFF_PART_$(1))/final.spef,$(HANDOFF_PART_LEFS),$(HANDOFF_PART_LIBS),constraints/mcr_part_shift.sdc,$(HANDOFF)/$(1)/mcr_part/mcr_part_shift.sdc) && \
  $(call handoff_sdc,$(HANDOFF_TOP_$(1))/11_final.odb,$(HANDOFF_TOP_$(1))/final.spef,$(call handoff_top_lefs,$(1)),$(call handoff_top_libs,$(1),slow,SLOW),$(TOP_SDC),$(HANDOFF)/$(1)/mcr_top/mcr_top_func.sdc) && \
  $(call handoff_sdc,$(HANDOFF_TOP_$(1))/11_final.odb,$(HANDOFF_TOP_$(1))/final.spef,$(call handoff_top_lefs,$(1)),$(call handoff_top_libs,$(1),slow,SLOW),$(TOP_SHIFT),$(HANDOFF)/$(1)/mcr_top/mcr_top_shift.sdc) && \
  (cd $(HANDOFF)/$(1) && sha256sum */* > MANIFEST)

# The top is read with its own revision's partition views
# $(call handoff_top_lefs,REVISION)
handoff_top_lefs = $(TECH_LEF) $(CELL_LEFS) $(TOP_TABLE_LEF) $(HANDOFF)/$(1)/mcr_part/mcr_part.lef
# $(call handoff_top_libs,REVISION,CORNER,KIT_CORNER)
handoff_top_libs = $($(3)_CELL_LIBS) $(TOP_TABLE_LIB) $(HANDOFF)/$(1)/mcr_part/mcr_part_$(2).lib

handoff-views: THREADS := 4
handoff-views:
	@$(call handoff_revision,base)
	@$(call handoff_revision,failover)
	@cp doc/handoff.rst $(HANDOFF)/README.rst
	@ls -l $(HANDOFF)/*/*

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# Each session runs on one thread, four at a time
HANDOFF_SESSION = $(call layout,{script},{log})

HANDOFF_CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS) $(TOP_TABLE_LEF)

# $(call handoff_check_part,VIEWS,TOP_NETLIST,BUILD[,SDC])
handoff_check_part = $(HANDOFF_PYTHON) scripts/handoff_check.py --level part --views $(1) --top-netlist $(2) \
  --build $(3) --session '$(HANDOFF_SESSION)' --sdc $(or $(4),$(PART_SDC)) --jobs 4 --lefs $(HANDOFF_CHECK_LEFS) \
  --slow-libs $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB) \
  --typical-libs $(TYP_CELL_LIBS) $(PART_MACRO_LIBS) --fast-libs $(FAST_CELL_LIBS) $(PART_MACRO_LIBS)

# $(call handoff_check_top,REVISION)
handoff_check_top = $(HANDOFF_PYTHON) scripts/handoff_check.py --level top --views $(HANDOFF)/$(1)/mcr_top \
  --build $(HANDOFF_CHECK)/$(1)/mcr_top --session '$(HANDOFF_SESSION)' --sdc $(TOP_SDC) --jobs 4 \
  --lefs $(TECH_LEF) $(CELL_LEFS) $(TOP_TABLE_LEF) $(HANDOFF)/$(1)/mcr_part/mcr_part.lef \
  --slow-libs $(call handoff_top_libs,$(1),slow,SLOW) \
  --typical-libs $(call handoff_top_libs,$(1),typical,TYP) \
  --fast-libs $(call handoff_top_libs,$(1),fast,FAST)

handoff-check: THREADS := 1
handoff-check:
	@mkdir -p $(HANDOFF_CHECK) && status=0; \
	for revision in base failover; do \
	  $(call handoff_check_part,$(HANDOFF)/$$revision/mcr_part,$(HANDOFF)/$$revision/mcr_top/mcr_top.v,$(HANDOFF_CHECK)/$$revision/mcr_part) \
	    | tee $(HANDOFF_CHECK)/$$revision-mcr_part.txt || status=1; \
	done; \
	$(call handoff_check_top,base) | tee $(HANDOFF_CHECK)/base-mcr_top.txt || status=1; \
	$(call handoff_check_top,failover) | tee $(HANDOFF_CHECK)/failover-mcr_top.txt || status=1; \
	exit $$status

# The base partition's views with one LEF pin renamed must fail the
# read-back
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

handoff-check-fails: THREADS := 1
handoff-check-fails:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	@for view in $(HANDOFF)/base/mcr_part/*; do ln -s $(abspath $$view) $(HANDOFF_BAD)/views/; done
	@rm $(HANDOFF_BAD)/views/mcr_part.lef
	@sed -f tests/cases/handoff/rename_pin.sed $(HANDOFF)/base/mcr_part/mcr_part.lef > $(HANDOFF_BAD)/views/mcr_part.lef
	@$(call own_changed,$(HANDOFF)/base/mcr_part/mcr_part.lef,$(HANDOFF_BAD)/views/mcr_part.lef)
	@$(call own_expect_fail,$@ (rename_pin),$(call handoff_check_part,$(HANDOFF_BAD)/views,$(HANDOFF)/base/mcr_top/mcr_top.v,$(HANDOFF_BAD)/check) \
	  > $(HANDOFF_BAD)/check.txt)
	@grep -E '^FAIL' $(HANDOFF_BAD)/check.txt
	@$(MAKE) --no-print-directory handoff-check-fails-corners

# The base partition's fast view written in a session that also holds the
# slow corner, as a view must not be written, must fail the read-back too
HANDOFF_MIXED := $(HANDOFF_CHECK)/mixed

.PHONY: handoff-check-fails-corners
handoff-check-fails-corners: THREADS := 1
handoff-check-fails-corners:
	@rm -rf $(HANDOFF_MIXED) && mkdir -p $(HANDOFF_MIXED)/views $(HANDOFF_MIXED)/written
	@$(call part_stage,flow/common/abstract.tcl,$(PART_BUILD)/final.odb,abstract_fast_with_slow,CLOCK_TREE_BUILT=1 \
	  CORNERS="fast slow" SDC_FILE=$(PART_BUILD)/abstract/mcr_part_views.sdc VIEW_DIR=$(HANDOFF_MIXED)/written)
	@for view in $(HANDOFF)/base/mcr_part/*; do ln -s $(abspath $$view) $(HANDOFF_MIXED)/views/; done
	@rm $(HANDOFF_MIXED)/views/mcr_part_fast.lib
	@cp $(HANDOFF_MIXED)/written/mcr_part_fast.lib $(HANDOFF_MIXED)/views/
	@$(call own_changed,$(HANDOFF)/base/mcr_part/mcr_part_fast.lib,$(HANDOFF_MIXED)/views/mcr_part_fast.lib)
	@$(call own_expect_fail,handoff-check-fails (fast_with_slow),$(call handoff_check_part,$(HANDOFF_MIXED)/views,$(HANDOFF)/base/mcr_top/mcr_top.v,$(HANDOFF_MIXED)/check) \
	  > $(HANDOFF_MIXED)/check.txt)
	@grep -E '^FAIL' $(HANDOFF_MIXED)/check.txt
	@$(MAKE) --no-print-directory handoff-check-fails-bounded

# The base partition's constraints with the latency-free bound from clk to
# ring_clk cut to 400 ps, which scan_en's bounded path then misses, must
# fail the read-back on that path
HANDOFF_CUT := $(HANDOFF_CHECK)/cut

.PHONY: handoff-check-fails-bounded
handoff-check-fails-bounded: THREADS := 1
handoff-check-fails-bounded:
	@rm -rf $(HANDOFF_CUT) && mkdir -p $(HANDOFF_CUT)
	@sed -f tests/cases/handoff/cut_max_delay.sed $(PART_SDC) > $(HANDOFF_CUT)/mcr_part_func.sdc
	@$(call own_changed,$(PART_SDC),$(HANDOFF_CUT)/mcr_part_func.sdc)
	@$(call own_expect_fail,handoff-check-fails (cut_max_delay),$(call handoff_check_part,$(HANDOFF)/base/mcr_part,$(HANDOFF)/base/mcr_top/mcr_top.v,$(HANDOFF_CUT)/check,$(HANDOFF_CUT)/mcr_part_func.sdc) \
	  > $(HANDOFF_CUT)/check.txt)
	@grep -E '^FAIL .*bounded by a max delay.*late' $(HANDOFF_CUT)/check.txt
