# Tool commands of the build

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesis: $(call synthesize,NETLIST,SDC,RTL_FILES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Synthesis after a small change, building the operators as an earlier run
# did where they are the same:
# $(call synthesize_like,NETLIST,SDC,CHOICES_OUT,CHOICES_IN or -,RTL_FILES)
synthesize_like = $(SYNTHESIS_TOOL) tools/synth_like.tcl $(1) $(2) $(THREADS) $(3) $(4) $(5)

# Layout stage: $(call lay_out,STAGE,INPUT,STEPS[,OUTPUT])
lay_out = FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_STEPS="$(3)" FLOW_OUTPUT=$(or $(4),$(REV_DIR)/$(1)) \
  FLOW_REPORTS=$(REV_DIR)/reports \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/scripts/stage.tcl

# Layout tool on a script of its own: $(call lay_out_script,SCRIPT)
lay_out_script = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)
