# Sandstone-SCR build

REV ?= a
THREADS ?= 8
PYTHON ?= python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SYNTH_DIR := build/synth
REV_DIR := build/scr_$(REV)
NETLIST := $(SYNTH_DIR)/scr_top.synth.v

# Release 1.0 rebuilds from the frozen RTL and scripts. The checksums of its
# synthesized netlist and final DEF files are committed, and a build that
# differs stops.
RELEASE_1_0_SUMS := eco/release_1_0.sha256
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FUNC_SDC := flow/constraints/scr_func.sdc
export SHIFT_SDC := flow/constraints/scr_shift.sdc
export REV

include flow/config.mk
include tools/tools.mk

# Open tools for the views of a saved layout
view = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) $(1)
merge_gds = klayout -zz -r flow/scripts/merge_gds.py

# Steps of each stage, in order
FLOORPLAN_STEPS := floorplan macros pins scan_swap regions power report
PLACE_STEPS := global_place scan_stitch spares detail_place spares_check report
CTS_STEPS := cts clock_balance cts_repair spares_check report
GROUTE_STEPS := global_route clock_balance global_repair spares_check report
ROUTE_STEPS := detail_route report
ECO_STEPS := eco spares_check report
FINAL_STEPS := fill final report spares_check

# Settings that each stage reads
COMMON_SETTINGS = $(CORNERS) $(LIBS_SLOW) $(LIBS_FAST) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(DONT_USE_CELLS) $(RC_SETTINGS)
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) $(DIE_WIDTH) $(DIE_HEIGHT) $(TRACK_PITCH_X) $(TRACK_PITCH_Y) \
  $(SIGNAL_LAYERS) $(MACRO_HALO) $(CORE_MARGIN_Y) $(CENTRE_ROW_GAP) $(RAIL_WIDTH) $(TOP_STRAP_WIDTH) $(TOP_STRAP_PITCH) $(TOP_STRAP_OFFSET) \
  $(MACRO_STRAP_WIDTH) $(MACRO_STRAP_PITCH) $(MACRO_STRAP_OFFSET) $(PASS_BANK_HEIGHT)
PLACE_SETTINGS = $(PLACE_DENSITY) $(SCAN_CHAINS) $(SYNC_FIRST_STAGES) $(SLEW_MARGIN) $(CAP_MARGIN) $(MACRO_HALO) $(SPARE_EAST_REACH)
CLOCK_BALANCE_SETTINGS = $(CLOCK_TRUNK_BUFFER) $(CLOCK_DELAY_BUFFER) $(CLOCK_TRIM_BUFFERS) $(CLOCK_TAP_TOLERANCE) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_REACH)
CTS_SETTINGS = $(CLOCK_BALANCE_SETTINGS) $(LINE_STORE_CELL) $(COEFFICIENT_CELL) $(MACRO_HALO) $(CLOCK_EAST_TAPS) $(SLEW_MARGIN) $(CAP_MARGIN) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SETUP_MARGIN) $(HOLD_MARGIN)
GROUTE_SETTINGS = $(CLOCK_BALANCE_SETTINGS) $(PORT_DIODE) $(SLEW_MARGIN) $(CAP_MARGIN) $(SIGNAL_LAYERS) $(ROUTE_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN)
ROUTE_SETTINGS = $(SIGNAL_LAYERS)
ECO_SETTINGS = $(CLOCK_DELAY_BUFFER) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_HOLD_MARGIN) $(EXTRACTION_RULES)
FINAL_SETTINGS = $(FILL_CELLS) $(KLAYOUT_TECH) $(CELL_GDS)

# Chains are stitched on revision A and revision B takes over their order
export SCAN_ORDER := build/scr_a/scan_order.txt
ifneq ($(REV),a)
SCAN_ORDER_INPUT := $(SCAN_ORDER)
endif

.PHONY: all synth floorplan place cts groute route eco final picture check-floorplan clean-rev FORCE

all: final

synth: $(NETLIST)
floorplan: $(REV_DIR)/floorplan.odb
place: $(REV_DIR)/place.odb
cts: $(REV_DIR)/cts.odb
groute: $(REV_DIR)/groute.odb
route: $(REV_DIR)/route.odb
eco: $(REV_DIR)/eco.odb
final: $(REV_DIR)/final/scr_top.def

# A stage reruns when the content of its inputs or settings changes, not
# their dates: its stamp holds their sums and is rewritten only on a change.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE %.odb,$^); echo '$(1)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $@ changed"; fi
endef

stage_scripts = flow/scripts/stage.tcl $(foreach step,$(1),flow/scripts/$(step).tcl)

# Synthesis
$(SYNTH_DIR)/synth.sum: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(RTL_FILES) $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

$(NETLIST): $(SYNTH_DIR)/synth.sum $(RELEASE_1_0_SUMS)
	$(call synthesize,$@,$(FUNC_SDC),$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@$(call same_as_1_0,$@)

# Compare a built file with its release 1.0 checksum: $(call same_as_1_0,FILE)
same_as_1_0 = grep -F '  $(1)' $(RELEASE_1_0_SUMS) | sha256sum --check --strict - \
  || { echo "$(1) differs from release 1.0"; exit 1; }

# Floorplan
$(REV_DIR)/floorplan.sum: $(FUNC_SDC) $(call stage_scripts,$(FLOORPLAN_STEPS)) $(NETLIST) FORCE
	$(call stamp,$(REV) $(FLOORPLAN_STEPS) $(FLOORPLAN_SETTINGS))

$(REV_DIR)/floorplan.odb: $(REV_DIR)/floorplan.sum
	@mkdir -p $(REV_DIR)/logs $(REV_DIR)/reports
	$(call lay_out,floorplan,$(NETLIST),$(FLOORPLAN_STEPS)) 2>&1 | tee $(REV_DIR)/logs/floorplan.log

# Placement
$(REV_DIR)/place.sum: $(REV_DIR)/floorplan.sum $(call stage_scripts,$(PLACE_STEPS)) $(SCAN_ORDER_INPUT) $(REV_DIR)/floorplan.odb FORCE
	$(call stamp,$(REV) $(PLACE_STEPS) $(PLACE_SETTINGS))

$(REV_DIR)/place.odb: $(REV_DIR)/place.sum
	SCAN_ORDER_INPUT='$(SCAN_ORDER_INPUT)' $(call lay_out,place,$(REV_DIR)/floorplan.odb,$(PLACE_STEPS)) 2>&1 | tee $(REV_DIR)/logs/place.log

ifneq ($(REV),a)
$(SCAN_ORDER): FORCE
	$(MAKE) REV=a place
endif

# Clock tree
$(REV_DIR)/cts.sum: $(REV_DIR)/place.sum $(call stage_scripts,$(CTS_STEPS)) flow/scripts/clock_procs.tcl $(REV_DIR)/place.odb FORCE
	$(call stamp,$(REV) $(CTS_STEPS) $(CTS_SETTINGS))

$(REV_DIR)/cts.odb: $(REV_DIR)/cts.sum
	CLOCK_TREE_BUILT=0 $(call lay_out,cts,$(REV_DIR)/place.odb,$(CTS_STEPS)) 2>&1 | tee $(REV_DIR)/logs/cts.log

# Global routing, where the layout is judged before detailed routing
$(REV_DIR)/groute.sum: $(REV_DIR)/cts.sum $(call stage_scripts,$(GROUTE_STEPS)) flow/scripts/clock_procs.tcl $(REV_DIR)/cts.odb FORCE
	$(call stamp,$(REV) $(GROUTE_STEPS) $(GROUTE_SETTINGS))

$(REV_DIR)/groute.odb: $(REV_DIR)/groute.sum
	CLOCK_TREE_BUILT=1 $(call lay_out,groute,$(REV_DIR)/cts.odb,$(GROUTE_STEPS)) 2>&1 | tee $(REV_DIR)/logs/groute.log

# Detailed routing
$(REV_DIR)/route.sum: $(REV_DIR)/groute.sum $(call stage_scripts,$(ROUTE_STEPS)) $(REV_DIR)/groute.odb FORCE
	$(call stamp,$(REV) $(ROUTE_STEPS) $(ROUTE_SETTINGS))

$(REV_DIR)/route.odb: $(REV_DIR)/route.sum
	CLOCK_TREE_BUILT=1 $(call lay_out,route,$(REV_DIR)/groute.odb,$(ROUTE_STEPS)) 2>&1 | tee $(REV_DIR)/logs/route.log

# Repair on the extracted routes, and routing of the nets it changed
$(REV_DIR)/eco.sum: $(REV_DIR)/route.sum $(call stage_scripts,$(ECO_STEPS)) flow/scripts/clock_procs.tcl $(REV_DIR)/route.odb FORCE
	$(call stamp,$(REV) $(ECO_STEPS) $(ECO_SETTINGS))

$(REV_DIR)/eco.odb: $(REV_DIR)/eco.sum
	CLOCK_TREE_BUILT=1 $(call lay_out,eco,$(REV_DIR)/route.odb,$(ECO_STEPS)) 2>&1 | tee $(REV_DIR)/logs/eco.log

# Fill and the final views
$(REV_DIR)/final.sum: $(REV_DIR)/eco.sum $(call stage_scripts,$(FINAL_STEPS)) $(REV_DIR)/eco.odb FORCE
	$(call stamp,$(REV) $(FINAL_STEPS) $(FINAL_SETTINGS))

$(REV_DIR)/final/scr_top.def: $(REV_DIR)/final.sum
	@mkdir -p $(REV_DIR)/final
	CLOCK_TREE_BUILT=1 $(call lay_out,final,$(REV_DIR)/eco.odb,$(FINAL_STEPS),$(REV_DIR)/final/scr_top) 2>&1 | tee $(REV_DIR)/logs/final.log
	GDS_DEF=$@ GDS_OUT=$(REV_DIR)/final/scr_top.gds $(merge_gds) 2>&1 | tee $(REV_DIR)/logs/gds.log
	@$(call same_as_1_0,$@)

# Release 1.1: the frozen RTL and testbench with the colour killer patch,
# in a copy of their own, and its synthesis for the equivalence checks
ECO_PATCH := eco/colour_killer.patch
ECO_LIST ?= eco/colour_killer.eco
COPY_1_1 := build/release_1_1
RTL_1_1_FILES := $(addprefix $(COPY_1_1)/,$(RTL_FILES))
SYNTH_1_1_DIR := build/synth_1_1
NETLIST_1_1 := $(SYNTH_1_1_DIR)/scr_top.synth.v

.PHONY: copy-1.1 synth-1.1 colour-killer
copy-1.1: $(COPY_1_1)/applied
synth-1.1: $(NETLIST_1_1)

$(COPY_1_1)/patch.sum: $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*) FORCE
	$(call stamp,copy)

$(COPY_1_1)/applied: $(COPY_1_1)/patch.sum
	rm -rf $(COPY_1_1)/rtl $(COPY_1_1)/tb
	cp -r rtl tb $(COPY_1_1)/
	patch --directory=$(COPY_1_1) --strip=1 --forward --batch < $(ECO_PATCH)
	touch $@

$(RTL_1_1_FILES): $(COPY_1_1)/applied ;

$(SYNTH_1_1_DIR)/synth.sum: $(RTL_1_1_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(RTL_1_1_FILES) $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

$(NETLIST_1_1): $(SYNTH_1_1_DIR)/synth.sum
	$(call synthesize,$@,$(FUNC_SDC),$(RTL_1_1_FILES)) 2>&1 | tee $(SYNTH_1_1_DIR)/synth.log

# Sign-off's equivalence check compares the layout with the release 1.0
# synthesized netlist patched by the change list, since against the
# resynthesized copy it leaves a product of the interpolator undecided. The
# resynthesized netlist is proved equal to the patched RTL by the checks.
NETLIST_1_1_PATCHED := $(SYNTH_1_1_DIR)/scr_top.patched.v

.PHONY: patch-1.1
patch-1.1: $(NETLIST_1_1_PATCHED)

$(NETLIST_1_1_PATCHED): $(NETLIST) $(ECO_LIST) flow/scripts/patch_netlist.tcl
	@mkdir -p $(@D)
	PATCH_INPUT=$(NETLIST) PATCH_OUTPUT=$@ ECO_LIST=$(ECO_LIST) $(call view,flow/scripts/patch_netlist.tcl) 2>&1 | tee $(SYNTH_1_1_DIR)/patch.log

# The colour killer in spare cells and metal on the release 1.0 layout. The
# stage routes only the nets that it touches and compares the result with
# the release 1.0 DEF net by net.
ECO_DIR ?= $(REV_DIR)/colour_killer
ECO_ROUTE ?= 1
METAL_ECO_STEPS := metal_eco spares_check
METAL_ECO_SETTINGS = $(ECO_LONG_NET) $(ECO_MAX_FANOUT) $(ECO_LAYERS) $(EXTRACTION_RULES) $(ECO_ROUTE)

colour-killer: $(ECO_DIR)/scr_top.def

$(ECO_DIR)/metal_eco.sum: $(REV_DIR)/final.sum $(call stage_scripts,$(METAL_ECO_STEPS)) $(ECO_LIST) flow/scripts/compare_layouts.py \
  $(REV_DIR)/final/scr_top.def FORCE
	$(call stamp,$(REV) $(METAL_ECO_STEPS) $(METAL_ECO_SETTINGS))

$(ECO_DIR)/scr_top.def: $(ECO_DIR)/metal_eco.sum
	@mkdir -p $(ECO_DIR)/reports
	CLOCK_TREE_BUILT=1 ECO_LIST=$(ECO_LIST) ECO_ROUTE=$(ECO_ROUTE) ECO_SPARES=$(REV_DIR)/reports/spares.txt \
	  FLOW_STAGE=metal_eco FLOW_INPUT=$(REV_DIR)/final/scr_top.odb FLOW_STEPS="$(METAL_ECO_STEPS)" \
	  FLOW_OUTPUT=$(ECO_DIR)/scr_top FLOW_REPORTS=$(ECO_DIR)/reports \
	  $(call lay_out_script,flow/scripts/stage.tcl) 2>&1 | tee $(ECO_DIR)/metal_eco.log
	$(PYTHON) flow/scripts/compare_layouts.py $(REV_DIR)/final/scr_top.def $@ $(ECO_DIR)/touched_nets.txt | tee $(ECO_DIR)/compare.txt
	GDS_DEF=$@ GDS_OUT=$(ECO_DIR)/scr_top.gds $(merge_gds) 2>&1 | tee $(ECO_DIR)/gds.log

$(ECO_DIR)/scr_top.odb $(ECO_DIR)/scr_top.gds: $(ECO_DIR)/scr_top.def ;

# Picture of the latest layout
LATEST_DEF = $(firstword $(shell ls -t $(wildcard $(REV_DIR)/place.def $(REV_DIR)/cts.def $(REV_DIR)/groute.def $(REV_DIR)/route.def $(REV_DIR)/eco.def $(REV_DIR)/final/scr_top.def $(ECO_DIR)/scr_top.def) 2>/dev/null))

picture:
	@test -n "$(LATEST_DEF)" || { echo "No layout of revision $(REV) yet"; exit 1; }
	PICTURE_DEF=$(LATEST_DEF) PICTURE_PNG=$(REV_DIR)/scr_top.png $(call view,flow/scripts/picture.tcl)

# Floorplan and scan targets, then the same check on a copy with a north pin
# moved out of the spine, which it must refuse
CHECK_LAYOUT = $(or $(LATEST_DEF),$(REV_DIR)/place.def)
export CHECK_USED_SPARES = $(if $(filter $(ECO_DIR)/scr_top.def,$(CHECK_LAYOUT)),$(ECO_DIR)/used_spares.txt)

check-floorplan: $(REV_DIR)/place.odb
	CHECK_DEF=$(CHECK_LAYOUT) $(call view,flow/scripts/check_floorplan.tcl)
	sed '/^ *- fsb_n2s_in\[0\] /,/;$$/ s/\( FIXED ( \)[0-9]*/\1400000/' $(CHECK_LAYOUT) > $(REV_DIR)/bad_pin.def
	@if CHECK_DEF=$(REV_DIR)/bad_pin.def $(call view,flow/scripts/check_floorplan.tcl) > $(REV_DIR)/logs/check_bad_pin.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a north pin outside the spine"; exit 1; \
	else \
	  grep -m1 "FAIL" $(REV_DIR)/logs/check_bad_pin.log; echo "PASS: the floorplan check refuses a north pin outside the spine"; \
	fi

# The same check on a copy with one spare flip-flop put on chain 0
.PHONY: check-spares-bad
check-spares-bad: $(REV_DIR)/place.odb
	SPARE_DEF=$(CHECK_LAYOUT) SPARE_BAD_DEF=$(REV_DIR)/bad_spare.def $(call view,tests/spares/chain_spare.tcl) > $(REV_DIR)/logs/chain_spare.log 2>&1 \
	  || { tail -5 $(REV_DIR)/logs/chain_spare.log; exit 1; }
	@if CHECK_DEF=$(REV_DIR)/bad_spare.def $(call view,flow/scripts/check_floorplan.tcl) > $(REV_DIR)/logs/check_bad_spare.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a spare flip-flop on a chain"; exit 1; \
	elif grep -q "FAIL scan/spares" $(REV_DIR)/logs/check_bad_spare.log && grep -q "FAIL spares/pins" $(REV_DIR)/logs/check_bad_spare.log; then \
	  grep "FAIL" $(REV_DIR)/logs/check_bad_spare.log; echo "PASS: the floorplan check refuses a spare flip-flop on a chain"; \
	else \
	  grep "FAIL" $(REV_DIR)/logs/check_bad_spare.log; echo "FAIL: the floorplan check failed, but not on the chained spare"; exit 1; \
	fi

FORCE:

clean-rev:
	rm -rf $(REV_DIR)

include tests/checks.mk

# Continuous integration of release 1.1: its function checks, both
# revisions' release 1.0 layouts rebuilt and checked against their
# checksums, the metal-only change on each, their early and layout sign-off
# groups with the frozen group, equivalence, the own checks and the
# hand-off views
SIGNOFF_OUT := build/signoff
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_LAYOUT := bench,goals,frozen,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
CONFIG_A := signoff/scr_a_1_1.toml
CONFIG_B := signoff/scr_b_1_1.toml

.PHONY: ci ci-function ci-layout ci-checks ci-checks-a ci-checks-b signoff

# Run two commands side by side, each with its own log, and fail if either
# fails: $(call side_by_side,COMMAND_A,COMMAND_B,LOG)
side_by_side = { $(1); } > build/$(3)_a.log 2>&1 & \
  { $(2); } > build/$(3)_b.log 2>&1; status_b=$$?; \
  wait $$!; status_a=$$?; cat build/$(3)_a.log build/$(3)_b.log; \
  test $$status_a -eq 0 -a $$status_b -eq 0

ci: ci-function ci-layout ci-checks

ci-function: copy-1.1
	signoff run $(CONFIG_A) --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci_function

# Both revisions build at the thread count that the signed-off layouts used,
# since the router repeats exactly only at a fixed count. The early groups
# judge the release 1.0 placement that release 1.1 keeps.
ci-layout: synth patch-1.1 copy-1.1
	$(MAKE) REV=a place
	@$(call side_by_side,$(MAKE) REV=a colour-killer,$(MAKE) REV=b colour-killer,ci_final)
	$(MAKE) REV=a check-floorplan check-spares-bad
	$(MAKE) REV=b check-floorplan
	@$(call side_by_side,signoff run signoff/scr_a.toml --early build/scr_a/place.def --out $(SIGNOFF_OUT)/ci_early_a,\
	  signoff run signoff/scr_b.toml --early build/scr_b/place.def --out $(SIGNOFF_OUT)/ci_early_b,ci_early)
	@$(call side_by_side,signoff run $(CONFIG_A) --only $(CI_LAYOUT) --out $(SIGNOFF_OUT)/ci_layout_a,\
	  signoff run $(CONFIG_B) --only $(CI_LAYOUT) --out $(SIGNOFF_OUT)/ci_layout_b,ci_layout)

# The checks of each revision run side by side
ci-checks: copy-1.1
	@$(call side_by_side,$(MAKE) ci-checks-a,$(MAKE) ci-checks-b,ci_checks)
	$(MAKE) xprop xprop-bad pins pins-bad killer-mutants equiv-synth-1.1

ci-checks-a:
	$(MAKE) REV=a equiv equiv-1.0 equiv-1.0-bad
	$(MAKE) REV=a scan-sim scan-sim-bad tm2 tm2-bad
	$(MAKE) REV=a handoff handoff-bad
	$(MAKE) REV=a gds-layers

ci-checks-b:
	$(MAKE) REV=b equiv equiv-1.0
	$(MAKE) REV=b scan-sim tm2
	$(MAKE) REV=b handoff
	$(MAKE) REV=b gds-layers
	$(MAKE) REV=a gds-layers-bad

# Whole sign-off of both revisions of release 1.1 at the release bars, one
# at a time, from the built layouts. A release compares its figures with
# runs/signoff.csv, which a run of its own writes (--record).
SIGNOFF_FLAGS ?= --release

signoff: ci-layout
	signoff run $(CONFIG_A) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_a_1_1
	signoff run $(CONFIG_B) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_b_1_1
	$(MAKE) ci-checks
	$(MAKE) REV=a clock-report
	$(MAKE) REV=b clock-report

include flow/handoff.mk
