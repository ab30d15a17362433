# ----------------------------------------------------------------------
# own.mk    Own sign-off scripts on the final netlists
# ----------------------------------------------------------------------

include tools/own.mk

OWN_BUILD := $(BUILD)/own
OWN_CASES := tests/cases

TOP_BUILD         ?= $(BUILD)/mcr_top
TOP_FINAL_NETLIST := $(TOP_BUILD)/final.v
TOP_FINAL_SPEF    := $(TOP_BUILD)/final.spef
TOP_SCAN_CHAINS   := $(TOP_BUILD)/scan_chains.txt
TOP_SDC           ?= constraints/mcr_top_func.sdc
TOP_TABLE_LIB     ?= $(LIB_DIR)/fakeram7_2048x39.lib

PART_FINAL_NETLIST := $(PART_BUILD)/final.v
PART_FINAL_SPEF    := $(PART_BUILD)/final.spef
PART_SCAN_CHAINS   := $(PART_BUILD)/scan_chains.txt

.PHONY: own-signoff own-signoff-part own-fails
.PHONY: scan-shift-part scan-shift-top slvt-share-part slvt-share idle-power flat-timing-part flat-timing-top
.PHONY: scan-shift-fails slvt-share-fails idle-power-fails flat-timing-fails

own-signoff-part: scan-shift-part slvt-share-part idle-power flat-timing-part
own-signoff: own-signoff-part scan-shift-top slvt-share flat-timing-top

own-fails: scan-shift-fails slvt-share-fails idle-power-fails flat-timing-fails

# $(call own_expect_fail,NAME,COMMAND)
own_expect_fail = status=0; $(2) || status=$$?; \
  if [ $$status -eq 1 ]; then echo "$(1) PASS: the check failed as it must"; \
  else echo "$(1) FAIL: the check gave exit $$status on a bad input, not 1"; exit 1; fi

# $(call own_changed,ORIGINAL,COPY)
own_changed = ! cmp -s $(1) $(2) || { echo "$(2): the bad case changed nothing"; exit 1; }

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit has RVT models only, so LVT and SLVT names are wrapped
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v) $(KIT_MODEL_DIR)/empty.v
OWN_MODELS    := $(OWN_BUILD)/models/flavours.v

$(OWN_MODELS): scripts/scan_shift_models.py $(KIT_MODELS)
	@mkdir -p $(dir $@)
	@python3 scripts/scan_shift_models.py $@ $(KIT_MODELS) > /dev/null

NETLIST_MODELS := $(KIT_MODELS) $(OWN_MODELS) macros/fakeregfile_64x64.v

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

scan-shift-part: $(OWN_MODELS)
	python3 scripts/scan_shift.py --level part --build $(OWN_BUILD)/scan/part \
	  --part-chains $(PART_SCAN_CHAINS) \
	  --files $(NETLIST_MODELS) $(PART_FINAL_NETLIST) tests/scan/scan_tb.sv

scan-shift-top: $(OWN_MODELS)
	python3 scripts/scan_shift.py --level top --build $(OWN_BUILD)/scan/top \
	  --part-chains $(PART_SCAN_CHAINS) --top-chains $(TOP_SCAN_CHAINS) \
	  --files $(NETLIST_MODELS) macros/fakeram7_2048x39.v $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  tests/scan/scan_tb.sv

# The chain order of the partition with a flop of chain 3 left out
scan-shift-fails: $(OWN_MODELS)
	@mkdir -p $(OWN_BUILD)/bad
	@awk -f $(OWN_CASES)/scan_shift/one_flop_short.awk $(PART_SCAN_CHAINS) > $(OWN_BUILD)/bad/scan_chains.txt
	@$(call own_changed,$(PART_SCAN_CHAINS),$(OWN_BUILD)/bad/scan_chains.txt)
	@$(call own_expect_fail,$@ (one_flop_short),python3 scripts/scan_shift.py --level part \
	  --build $(OWN_BUILD)/bad/scan --part-chains $(OWN_BUILD)/bad/scan_chains.txt \
	  --files $(NETLIST_MODELS) $(PART_FINAL_NETLIST) tests/scan/scan_tb.sv)

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

slvt-share-part:
	python3 scripts/slvt_share.py --part $(PART_FINAL_NETLIST)

slvt-share:
	python3 scripts/slvt_share.py --part $(PART_FINAL_NETLIST) --top $(TOP_FINAL_NETLIST)

slvt-share-fails:
	@$(call own_expect_fail,$@ (over_limit),python3 scripts/slvt_share.py --part $(OWN_CASES)/slvt_share/over_limit.v)

# ----------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------

# The workload runs on the top's RTL with the partitions as their final
# netlist, so the activity is the layout's own
POWER_RTL := $(filter-out $(PART_ONLY_RTL),$(TOP_RTL))
POWER_ARGS = --netlist $(PART_FINAL_NETLIST) --spef $(PART_FINAL_SPEF) --sdc $(PART_SDC) \
             --corner slow $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS) \
             --corner typical $(TYP_CELL_LIBS) $(PART_MACRO_LIBS)

$(OWN_BUILD)/power/files.f: $(OWN_MODELS) FORCE
	@mkdir -p $(dir $@)
	@test -n "$(POWER_RTL)" || { echo "no top-level RTL list (flow/mcr_top.mk)"; exit 1; }
	@printf '%s\n' $(POWER_RTL) macros/fakeram7_2048x39.v $(NETLIST_MODELS) $(PART_FINAL_NETLIST) \
	  model/mcr_model.sv tb/mcr_tb.sv scripts/idle_power_dump.sv > $@

idle-power: $(OWN_BUILD)/power/files.f
	python3 scripts/idle_power.py --build $(OWN_BUILD)/power --files $< $(POWER_ARGS)

# The bench's figures with the two windows swapped
idle-power-fails: $(OWN_BUILD)/power/files.f
	@mkdir -p $(OWN_BUILD)/bad/power
	@test -f $(OWN_BUILD)/power/sim.log || { echo "run make idle-power first"; exit 1; }
	@sed -f $(OWN_CASES)/idle_power/swap_windows.sed $(OWN_BUILD)/power/sim.log > $(OWN_BUILD)/bad/power/figures.log
	@$(call own_changed,$(OWN_BUILD)/power/sim.log,$(OWN_BUILD)/bad/power/figures.log)
	@$(call own_expect_fail,$@ (swap_windows),python3 scripts/idle_power.py --build $(OWN_BUILD)/bad/power \
	  --files $< $(POWER_ARGS) --figures $(OWN_BUILD)/bad/power/figures.log)

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

FLAT_LIBS = --slow-libs $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB) \
            --fast-libs $(FAST_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB)

flat-timing-part:
	python3 scripts/flat_timing.py --level part --build $(OWN_BUILD)/flat/part --sdc $(PART_SDC) \
	  --part-netlist $(PART_FINAL_NETLIST) --part-spef $(PART_FINAL_SPEF) $(FLAT_LIBS)

flat-timing-top:
	python3 scripts/flat_timing.py --level top --build $(OWN_BUILD)/flat/top --sdc $(TOP_SDC) \
	  --part-netlist $(PART_FINAL_NETLIST) --part-spef $(PART_FINAL_SPEF) \
	  --top-netlist $(TOP_FINAL_NETLIST) --top-spef $(TOP_FINAL_SPEF) $(FLAT_LIBS)

# The partition timed at half the core period
flat-timing-fails:
	@mkdir -p $(OWN_BUILD)/bad/flat
	@sed -f $(OWN_CASES)/flat_timing/short_period.sed $(PART_SDC) > $(OWN_BUILD)/bad/flat/short_period.sdc
	@$(call own_changed,$(PART_SDC),$(OWN_BUILD)/bad/flat/short_period.sdc)
	@$(call own_expect_fail,$@ (short_period),python3 scripts/flat_timing.py --level part \
	  --build $(OWN_BUILD)/bad/flat --sdc $(OWN_BUILD)/bad/flat/short_period.sdc \
	  --part-netlist $(PART_FINAL_NETLIST) --part-spef $(PART_FINAL_SPEF) $(FLAT_LIBS))
