# ----------------------------------------------------------------------
# tools.mk    Tool commands of the flow
# ----------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synthesize,LOG)
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# $(call reference,TOP,OUT,LIBS,REMOVED_PORTS,FILES,LOG)
reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
              --findings $(2).findings -o $(2) $(5) > $(6) 2>&1 || { tail -30 $(6); exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
           || { tail -40 $(2); exit 1; }

# Messages that fail a stage: an object of the constraints or of a
# script that matches nothing, or an exception left with nothing to do
LAYOUT_LOG_ERRORS := \[WARNING STA-[0-9]+\] .* not found\.|\[WARNING STA-[0-9]+\] .* does nothing

# $(call log_gate,LOG)
log_gate = ! grep -E '$(LAYOUT_LOG_ERRORS)' $(1) || { echo "$(1): constraint or script object matches nothing"; exit 1; }

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(call equivalence,TOP,FOLDER,NETLIST,STAGES,REMOVED_PORTS,LIBS,RTL)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) "$(6)" $(7)
