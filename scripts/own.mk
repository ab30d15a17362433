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

own-fails: scan-shift-fails slvt-share-fails idle-power-fails flat-timing-fails count-wells-fails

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

SCAN_PART_FILES = $(NETLIST_MODELS) tests/scan/scan_tb.sv
SCAN_TOP_FILES  = $(NETLIST_MODELS) macros/fakeram7_2048x39.v tests/scan/scan_tb.sv

# $(call scan_part,BUILD,CHAINS,NETLIST)
scan_part = python3 scripts/scan_shift.py --level part --build $(1) \
  --part-chains $(2) --part-netlist $(3) --files $(SCAN_PART_FILES)

scan-shift-part: $(OWN_MODELS)
	$(call scan_part,$(OWN_BUILD)/scan/part,$(PART_SCAN_CHAINS),$(PART_FINAL_NETLIST))

scan-shift-top: $(OWN_MODELS)
	python3 scripts/scan_shift.py --level top --build $(OWN_BUILD)/scan/top \
	  --part-chains $(PART_SCAN_CHAINS) --part-netlist $(PART_FINAL_NETLIST) \
	  --top-chains $(TOP_SCAN_CHAINS) --top-netlist $(TOP_FINAL_NETLIST) \
	  --files $(SCAN_TOP_FILES)

# Failover revision on its own netlists and chain lists
.PHONY: rev2-scan-shift-part rev2-scan-shift-top
rev2-scan-shift-part rev2-scan-shift-top: rev2-scan-shift-%:
	@$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) OWN_BUILD=$(REV2_OWN_BUILD) scan-shift-$*

# Partition cases: a flop of chain 3 left out, two neighbouring flops of
# chain 3 swapped, and the scan enable of link 5's flops tied high
SCAN_BAD := $(OWN_BUILD)/bad/scan

scan-shift-fails: $(OWN_MODELS)
	@mkdir -p $(SCAN_BAD)/short $(SCAN_BAD)/swapped $(SCAN_BAD)/enable
	@awk -f $(OWN_CASES)/scan_shift/one_flop_short.awk $(PART_SCAN_CHAINS) > $(SCAN_BAD)/short/scan_chains.txt
	@$(call own_changed,$(PART_SCAN_CHAINS),$(SCAN_BAD)/short/scan_chains.txt)
	@$(call own_expect_fail,$@ (one_flop_short),$(call scan_part,$(SCAN_BAD)/short,$(SCAN_BAD)/short/scan_chains.txt,$(PART_FINAL_NETLIST)))
	@awk -f $(OWN_CASES)/scan_shift/two_flops_swapped.awk $(PART_SCAN_CHAINS) > $(SCAN_BAD)/swapped/scan_chains.txt
	@$(call own_changed,$(PART_SCAN_CHAINS),$(SCAN_BAD)/swapped/scan_chains.txt)
	@$(call own_expect_fail,$@ (two_flops_swapped),$(call scan_part,$(SCAN_BAD)/swapped,$(SCAN_BAD)/swapped/scan_chains.txt,$(PART_FINAL_NETLIST)))
	@awk -f $(OWN_CASES)/scan_shift/enable_tied_high.awk $(PART_FINAL_NETLIST) > $(SCAN_BAD)/enable/final.v
	@$(call own_changed,$(PART_FINAL_NETLIST),$(SCAN_BAD)/enable/final.v)
	@$(call own_expect_fail,$@ (enable_tied_high),$(call scan_part,$(SCAN_BAD)/enable,$(PART_SCAN_CHAINS),$(SCAN_BAD)/enable/final.v))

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

include tools/power.mk

# The workload runs on the whole block's final netlists, the top and four
# partitions, each revision on its own bench. REV=failover selects the
# failover revision, whose bench comes from make rev2-bench.
REV ?= base

POWER_BUILD_base     := $(OWN_BUILD)/power/base
POWER_PART_base      := $(PART_BUILD)
POWER_TOP_base       := $(TOP_BUILD)
POWER_BENCH_base     := model/mcr_model.sv tb/mcr_tb.sv

POWER_BUILD_failover := $(OWN_BUILD)/power/failover
POWER_PART_failover  := $(BUILD)/mcr_part-failover
POWER_TOP_failover   := $(BUILD)/mcr_top-failover
POWER_BENCH_failover := $(REV2_TB)/model/mcr_model.sv $(REV2_TB)/tb/mcr_tb.sv

POWER_BUILD := $(POWER_BUILD_$(REV))
POWER_PART  := $(POWER_PART_$(REV))
POWER_TOP   := $(POWER_TOP_$(REV))
POWER_BENCH := $(POWER_BENCH_$(REV))

POWER_ARGS = --revision $(REV) \
             --part-netlist $(POWER_PART)/final.v --top-netlist $(POWER_TOP)/final.v \
             --part-spef $(POWER_PART)/final.spef --top-spef $(POWER_TOP)/final.spef --sdc $(TOP_SDC) \
             --corner slow $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB) \
             --corner typical $(TYP_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB)

.PHONY: rev2-idle-power rev2-idle-power-fails

$(POWER_BUILD)/files.f: $(OWN_MODELS) FORCE
	@test -n "$(POWER_BUILD)" || { echo "REV must be base or failover, not $(REV)"; exit 1; }
	@for file in $(POWER_BENCH); do test -f $$file || { echo "no bench file $$file (make rev2-bench)"; exit 1; }; done
	@mkdir -p $(dir $@)
	@printf '%s\n' rtl/mcr_pkg.sv macros/fakeram7_2048x39.v $(NETLIST_MODELS) \
	  $(POWER_PART)/final.v $(POWER_TOP)/final.v $(POWER_BENCH) scripts/idle_power_dump.sv > $@

idle-power: $(POWER_BUILD)/files.f
	python3 scripts/idle_power.py --build $(POWER_BUILD) --files $< $(POWER_ARGS)

rev2-idle-power:
	@$(MAKE) --no-print-directory idle-power REV=failover

# The bench's figures with the two windows swapped, on the dump of the
# last good run
idle-power-fails: $(POWER_BUILD)/files.f
	@mkdir -p $(POWER_BUILD)-bad
	@test -f $(POWER_BUILD)/sim.log || { echo "run make idle-power REV=$(REV) first"; exit 1; }
	@sed -f $(OWN_CASES)/idle_power/swap_windows.sed $(POWER_BUILD)/sim.log > $(POWER_BUILD)-bad/figures.log
	@$(call own_changed,$(POWER_BUILD)/sim.log,$(POWER_BUILD)-bad/figures.log)
	@$(call own_expect_fail,$@ (swap_windows),python3 scripts/idle_power.py --build $(POWER_BUILD)-bad \
	  --files $< $(POWER_ARGS) --dump-from $(POWER_BUILD) --figures $(POWER_BUILD)-bad/figures.log)

rev2-idle-power-fails:
	@$(MAKE) --no-print-directory idle-power-fails REV=failover

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

include tools/timing.mk

FLAT_BUILD ?= $(OWN_BUILD)/flat
FLAT_BAD   := $(OWN_BUILD)/flat-bad
FLAT_JOBS  ?= 4

PART_SHIFT_SDC ?= constraints/mcr_part_shift.sdc
TOP_SHIFT_SDC  ?= constraints/mcr_top_shift.sdc

FLAT_LIBS = --slow-libs $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB) \
            --fast-libs $(FAST_CELL_LIBS) $(PART_MACRO_LIBS) $(TOP_TABLE_LIB)

FLAT_PART_VIEWS = --part-netlist $(PART_FINAL_NETLIST) --part-spef $(PART_FINAL_SPEF)
FLAT_TOP_VIEWS  = $(FLAT_PART_VIEWS) --top-netlist $(TOP_FINAL_NETLIST) --top-spef $(TOP_FINAL_SPEF)

flat-timing-part:
	python3 scripts/flat_timing.py --level part --build $(FLAT_BUILD)/part --jobs $(FLAT_JOBS) \
	  --sdc func=$(PART_SDC) --sdc shift=$(PART_SHIFT_SDC) $(FLAT_PART_VIEWS) $(FLAT_LIBS)

flat-timing-top:
	python3 scripts/flat_timing.py --level top --build $(FLAT_BUILD)/top --jobs $(FLAT_JOBS) \
	  --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) $(FLAT_TOP_VIEWS) $(FLAT_LIBS)

# The failover partition, and the top laid out against its views
.PHONY: rev2-flat-timing-part rev2-flat-timing-top
rev2-flat-timing-part rev2-flat-timing-top: rev2-flat-timing-%:
	@$(REV2_PART_MAKE) TOP_BUILD=$(REV2_TOP_BUILD) FLAT_BUILD=$(OWN_BUILD)/flat-failover flat-timing-$*

# The partition's functional mode at half the core period, and its shift
# mode with ring_clk at 2 ns and 600 ps of source latency. Each case must
# fail on the check that it breaks.
flat-timing-fails:
	@mkdir -p $(FLAT_BAD)
	@sed -f $(OWN_CASES)/flat_timing/short_period.sed $(PART_SDC) > $(FLAT_BAD)/short_period.sdc
	@$(call own_changed,$(PART_SDC),$(FLAT_BAD)/short_period.sdc)
	@$(call own_expect_fail,$@ (short_period),python3 scripts/flat_timing.py --level part \
	  --build $(FLAT_BAD)/short_period --jobs $(FLAT_JOBS) --sdc func=$(FLAT_BAD)/short_period.sdc \
	  --sdc shift=$(PART_SHIFT_SDC) $(FLAT_PART_VIEWS) $(FLAT_LIBS) > $(FLAT_BAD)/short_period.log)
	@grep '^FAIL flat_timing mcr_part: setup at SS, func, clk:' $(FLAT_BAD)/short_period.log \
	  || { echo "short_period: no setup miss of clk in the functional mode"; exit 1; }
	@sed -f $(OWN_CASES)/flat_timing/ring_shift_cut.sed $(PART_SHIFT_SDC) > $(FLAT_BAD)/ring_shift_cut.sdc
	@$(call own_changed,$(PART_SHIFT_SDC),$(FLAT_BAD)/ring_shift_cut.sdc)
	@$(call own_expect_fail,$@ (ring_shift_cut),python3 scripts/flat_timing.py --level part \
	  --build $(FLAT_BAD)/ring_shift_cut --jobs $(FLAT_JOBS) --sdc func=$(PART_SDC) \
	  --sdc shift=$(FLAT_BAD)/ring_shift_cut.sdc $(FLAT_PART_VIEWS) $(FLAT_LIBS) > $(FLAT_BAD)/ring_shift_cut.log)
	@grep '^FAIL flat_timing mcr_part: setup at SS, shift, ring_clk:' $(FLAT_BAD)/ring_shift_cut.log \
	  || { echo "ring_shift_cut: no setup miss of ring_clk in the shift mode"; exit 1; }
	@grep '^FAIL flat_timing mcr_part: ring_clk at SS, shift: insertion' $(FLAT_BAD)/ring_shift_cut.log \
	  || { echo "ring_shift_cut: no insertion miss of ring_clk in the shift mode"; exit 1; }

# ----------------------------------------------------------------------
# N-wells of the merged top
# ----------------------------------------------------------------------

# Every well of the merged GDS must hold a tap, each partition copy must
# match the partition's own GDS, and each place that the top's lvs run
# lists must lie in a counted well
WELLS_REPORT ?= $(BUILD)/signoff/mcr_top/report.json
WELLS_PYTHON ?= $(or $(PYTHON_EXE),python3)
count_wells   = $(WELLS_PYTHON) scripts/count_wells.py --block mcr_part --block-gds $(PART_BUILD)/final.gds \
                  --def $(TOP_BUILD)/final.def

.PHONY: count-wells count-wells-fails
count-wells:
	$(count_wells) --gds $(TOP_BUILD)/final.gds --report $(WELLS_REPORT)

# The merged GDS with the partition's taps taken out of the full-width
# well at y = 7.83 um, so that each copy has one untapped well
count-wells-fails:
	@mkdir -p $(OWN_BUILD)/bad/wells
	@$(WELLS_PYTHON) $(OWN_CASES)/wells/untap_row.py $(TOP_BUILD)/final.gds $(OWN_BUILD)/bad/wells/final.gds mcr_part 7.83
	@$(call own_expect_fail,$@ (untap_row),$(count_wells) --gds $(OWN_BUILD)/bad/wells/final.gds \
	  > $(OWN_BUILD)/bad/wells/count.log)
	@grep '^FAIL wells mcr_top: 4 of' $(OWN_BUILD)/bad/wells/count.log \
	  || { echo "untap_row: the four untapped wells were not found"; exit 1; }
