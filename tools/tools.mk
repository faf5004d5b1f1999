# Tool commands of the build

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesis: $(call synthesize,NETLIST,SDC,RTL_FILES)
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Options of the layout tool's tree builder beyond OpenROAD's: a bound on
# the skew within each tap's tree. Without it the tree of revision A spread
# its registers over 0.30 ns after the tree, with it over 0.24 ns.
export CTS_TOOL_ARGS := -max_skew 0.08
export FS_CTS_TOOL_ARGS := -max_skew 0.02

# Layout stage: $(call lay_out,STAGE,INPUT,STEPS[,OUTPUT])
lay_out = FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_STEPS="$(3)" FLOW_OUTPUT=$(or $(4),$(REV_DIR)/$(1)) \
  FLOW_REPORTS=$(REV_DIR)/reports \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/scripts/stage.tcl

# Layout tool on a script of its own: $(call lay_out_script,SCRIPT)
lay_out_script = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)
