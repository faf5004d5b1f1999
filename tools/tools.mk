# Tool commands of the build

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesis: $(call synthesize,NETLIST,SDC,RTL_FILES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Layout stage: $(call lay_out,STAGE,INPUT,STEPS[,OUTPUT])
lay_out = FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_STEPS="$(3)" FLOW_OUTPUT=$(or $(4),$(REV_DIR)/$(1)) \
  FLOW_REPORTS=$(REV_DIR)/reports \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/scripts/stage.tcl

# Layout tool on a script of its own: $(call lay_out_script,SCRIPT)
lay_out_script = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)
