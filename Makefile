# Sandstone-SCR build

REV ?= a
THREADS ?= 8
PYTHON ?= python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Revisions A and B share one netlist; revision C has line stores of its own
DESIGN_FILE := $(if $(filter c,$(REV)),design_c.json,design.json)
SYNTH_DIR := $(if $(filter c,$(REV)),build/synth_c,build/synth)
REV_DIR := build/scr_$(REV)
NETLIST := $(SYNTH_DIR)/scr_top.synth.v

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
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
GROUTE_STEPS := global_route clock_balance tree_pad sram_clock global_repair spares_check report
ROUTE_STEPS := detail_route report
ECO_STEPS := $(strip $(ECO_PASSES) $(ECO_FIXES) spares_check report)
FINAL_STEPS := fill final report spares_check

# Settings that each stage reads
COMMON_SETTINGS = $(CORNERS) $(LIBS_SLOW) $(LIBS_FAST) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(DONT_USE_CELLS) $(RC_SETTINGS) $(LAYOUT_MAX_SLEW)
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) $(DIE_WIDTH) $(DIE_HEIGHT) $(TRACK_PITCH_X) $(TRACK_PITCH_Y) \
  $(SIGNAL_LAYERS) $(MACRO_HALO) $(CORE_MARGIN_Y) $(CENTRE_ROW_GAP) $(RAIL_WIDTH) $(TOP_STRAP_WIDTH) $(TOP_STRAP_PITCH) $(TOP_STRAP_OFFSET) \
  $(MACRO_STRAP_WIDTH) $(MACRO_STRAP_PITCH) $(MACRO_STRAP_OFFSET) $(PASS_BANK_HEIGHT)
PLACE_SETTINGS = $(PLACE_DENSITY) $(SCAN_CHAINS) $(SYNC_FIRST_STAGES) $(SLEW_MARGIN) $(CAP_MARGIN) $(MACRO_HALO) $(SPARE_EAST_REACH)
CLOCK_BALANCE_SETTINGS = $(CLOCK_TRUNK_BUFFER) $(CLOCK_DELAY_BUFFER) $(CLOCK_TRIM_BUFFERS) $(CLOCK_TAP_TOLERANCE) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_WINDOWS) $(CLOCK_LEAF_MAX_SLEW) $(CLOCK_TRUNK_DELAY)
TREE_PAD_SETTINGS = $(CLOCK_PAD_BUFFERS) $(CLOCK_PAD_AIM) $(CLOCK_PAD_LEAST) $(CLOCK_LEAF_BUFFERS) $(CLOCK_NODE_BUFFERS) $(CLOCK_LEAF_MAX_SLEW) $(CLOCK_NODE_UPSIZE)
CTS_SETTINGS = $(CTS_TOOL_ARGS) $(FS_CTS_TOOL_ARGS) $(FS_CTS_BUFFERS) $(CLOCK_TRUNK_DELAY) $(CLOCK_BALANCE_SETTINGS) $(LINE_STORE_CELL) $(COEFFICIENT_CELL) $(MACRO_HALO) $(CLOCK_EAST_TAPS) $(SLEW_MARGIN) $(CAP_MARGIN) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SETUP_MARGIN) $(HOLD_MARGIN)
GROUTE_SETTINGS = $(CLOCK_BALANCE_SETTINGS) $(TREE_PAD_SETTINGS) $(PORT_DIODE) $(SLEW_MARGIN) $(CAP_MARGIN) $(SIGNAL_LAYERS) $(ROUTE_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN)
ROUTE_SETTINGS = $(SIGNAL_LAYERS)
ECO_SETTINGS = $(PORT_CELL_REACH) $(ECO_TREE_SIZING) $(ECO_SIZE_PASSES) $(ECO_PAD_PASSES) $(CLOCK_ENDS_STEPS) $(CLOCK_ENDS_LEVELS) $(TREE_PAD_SETTINGS) $(CLOCK_BALANCE_SETTINGS) $(SLEW_MARGIN) $(CAP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(EXTRACTION_RULES)
FINAL_SETTINGS = $(FILL_CELLS) $(KLAYOUT_TECH) $(CELL_GDS)

# Chains are stitched on revision A and revision B takes over their order.
# Revision C has registers of its own and stitches its own chains.
export SCAN_ORDER := build/scr_$(if $(filter c,$(REV)),c,a)/scan_order.txt
ifeq ($(REV),b)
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

$(NETLIST): $(SYNTH_DIR)/synth.sum
	$(call synthesize,$@,$(FUNC_SDC),$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log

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

ifeq ($(REV),b)
$(SCAN_ORDER): FORCE
	$(MAKE) REV=a place
endif

# Clock tree
$(REV_DIR)/cts.sum: $(REV_DIR)/place.sum $(call stage_scripts,$(CTS_STEPS)) flow/scripts/clock_procs.tcl flow/scripts/sram_clock.tcl $(REV_DIR)/place.odb FORCE
	$(call stamp,$(REV) $(CTS_STEPS) $(CTS_SETTINGS))

$(REV_DIR)/cts.odb: $(REV_DIR)/cts.sum
	CLOCK_TREE_BUILT=0 $(call lay_out,cts,$(REV_DIR)/place.odb,$(CTS_STEPS)) 2>&1 | tee $(REV_DIR)/logs/cts.log

# Global routing, where the layout is judged before detailed routing
$(REV_DIR)/groute.sum: $(REV_DIR)/cts.sum $(call stage_scripts,$(GROUTE_STEPS)) flow/scripts/clock_procs.tcl flow/scripts/tree_procs.tcl flow/scripts/sram_clock.tcl $(REV_DIR)/cts.odb FORCE
	$(call stamp,$(REV) $(GROUTE_STEPS) $(GROUTE_SETTINGS))

$(REV_DIR)/groute.odb: $(REV_DIR)/groute.sum
	CLOCK_TREE_BUILT=1 $(call lay_out,groute,$(REV_DIR)/cts.odb,$(GROUTE_STEPS)) 2>&1 | tee $(REV_DIR)/logs/groute.log

# Detailed routing
$(REV_DIR)/route.sum: $(REV_DIR)/groute.sum $(call stage_scripts,$(ROUTE_STEPS)) $(REV_DIR)/groute.odb FORCE
	$(call stamp,$(REV) $(ROUTE_STEPS) $(ROUTE_SETTINGS))

$(REV_DIR)/route.odb: $(REV_DIR)/route.sum
	CLOCK_TREE_BUILT=1 $(call lay_out,route,$(REV_DIR)/groute.odb,$(ROUTE_STEPS)) 2>&1 | tee $(REV_DIR)/logs/route.log

# Repair on the extracted routes, and routing of the nets it changed
$(REV_DIR)/eco.sum: $(REV_DIR)/route.sum $(call stage_scripts,$(ECO_STEPS)) flow/scripts/clock_procs.tcl flow/scripts/tree_procs.tcl flow/scripts/tree_pad.tcl flow/scripts/tree_ends.tcl flow/scripts/sram_clock.tcl flow/scripts/extract_corners.tcl $(CELL_FLIPS) $(REV_DIR)/route.odb FORCE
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

# Picture of the latest layout
LATEST_DEF = $(firstword $(shell ls -t $(wildcard $(REV_DIR)/place.def $(REV_DIR)/cts.def $(REV_DIR)/groute.def $(REV_DIR)/route.def $(REV_DIR)/eco.def $(REV_DIR)/final/scr_top.def) 2>/dev/null))

picture:
	@test -n "$(LATEST_DEF)" || { echo "No layout of revision $(REV) yet"; exit 1; }
	PICTURE_DEF=$(LATEST_DEF) PICTURE_PNG=$(REV_DIR)/scr_top.png $(call view,flow/scripts/picture.tcl)

# Floorplan and scan targets, then the same check on a copy with a north pin
# moved out of the spine, which it must refuse
CHECK_LAYOUT = $(or $(LATEST_DEF),$(REV_DIR)/place.def)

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

# Continuous integration: the function checks, synthesis, the three
# revisions through the whole flow to GDS, their early and layout sign-off
# groups, the equivalence proofs, the own checks and the hand-off views
SIGNOFF_OUT := build/signoff
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_FUNCTION_C := design,bench,mutants,coverage
CI_LAYOUT := bench,goals,power,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
CONFIG_A := signoff/scr_a.toml
CONFIG_B := signoff/scr_b.toml
CONFIG_C := signoff/scr_c.toml
CONFIG_C_STORE := signoff/scr_c_store.toml

.PHONY: ci ci-function ci-layout ci-checks ci-checks-a ci-checks-b ci-checks-c signoff

# Run two commands side by side, each with its own log, and fail if either
# fails: $(call side_by_side,COMMAND_A,COMMAND_B,LOG)
side_by_side = { $(1); } > build/$(3)_a.log 2>&1 & \
  { $(2); } > build/$(3)_b.log 2>&1; status_b=$$?; \
  wait $$!; status_a=$$?; cat build/$(3)_a.log build/$(3)_b.log; \
  test $$status_a -eq 0 -a $$status_b -eq 0

# The function checks run beside the layout build, which shows its
# progress; both must pass before the checks of the layouts
ci:
	@mkdir -p build && rm -f build/ci_function.rc
	@echo "ci: function checks in the background, log in build/ci_function.log"
	@{ $(MAKE) ci-function > build/ci_function.log 2>&1; echo $$? > build/ci_function.rc; } & \
	  $(MAKE) ci-layout; layout=$$?; wait; cat build/ci_function.log; \
	  test $$layout -eq 0 && test "$$(cat build/ci_function.rc)" = 0
	$(MAKE) ci-checks

# Revision C's function checks count its line-store bench beside the locked
# one, and its mutants are also drawn from the line stores alone
ci-function:
	signoff run $(CONFIG_A) --only $(CI_FUNCTION) --out $(SIGNOFF_OUT)/ci_function
	signoff run $(CONFIG_C) --only $(CI_FUNCTION_C) --out $(SIGNOFF_OUT)/ci_function_c
	signoff run $(CONFIG_C_STORE) --only mutants --out $(SIGNOFF_OUT)/ci_store_mutants
	$(MAKE) store-bench store-assertions-bad

# Every revision builds at the thread count that the signed-off layouts
# used, since the router repeats exactly only at a fixed count. Revision B
# takes its chain order from revision A's placement. Revision C builds
# beside the floorplan checks and early groups of A and B.
ci-layout: synth
	$(MAKE) REV=c synth
	$(MAKE) REV=a place
	@$(call side_by_side,$(MAKE) REV=a final,$(MAKE) REV=b final,ci_final)
	@$(call side_by_side,$(MAKE) REV=c final,$(MAKE) ci-early-ab,ci_final_c)
	$(MAKE) REV=c check-floorplan
	signoff run $(CONFIG_C) --early build/scr_c/place.def --out $(SIGNOFF_OUT)/ci_early_c
	@$(call side_by_side,signoff run $(CONFIG_A) --only $(CI_LAYOUT) --out $(SIGNOFF_OUT)/ci_layout_a,\
	  signoff run $(CONFIG_B) --only $(CI_LAYOUT) --out $(SIGNOFF_OUT)/ci_layout_b,ci_layout)
	signoff run $(CONFIG_C) --only $(CI_LAYOUT) --out $(SIGNOFF_OUT)/ci_layout_c

.PHONY: ci-early-ab
ci-early-ab:
	$(MAKE) REV=a check-floorplan check-spares-bad
	$(MAKE) REV=b check-floorplan
	@$(call side_by_side,signoff run $(CONFIG_A) --early build/scr_a/place.def --out $(SIGNOFF_OUT)/ci_early_a,\
	  signoff run $(CONFIG_B) --early build/scr_b/place.def --out $(SIGNOFF_OUT)/ci_early_b,ci_early)

# The checks of revisions A and B run side by side, then those of C
ci-checks:
	@$(call side_by_side,$(MAKE) ci-checks-a,$(MAKE) ci-checks-b,ci_checks)
	$(MAKE) ci-checks-c
	$(MAKE) xprop xprop-bad pins pins-bad killer-mutants killer-mutants-weak

ci-checks-a:
	$(MAKE) REV=a clock-report clock-report-bad correlate correlate-bad CLOCK_PARASITICS=$(SIGNOFF_OUT)/ci_layout_a/parasitics
	$(MAKE) REV=a equiv equiv-merge-bad
	$(MAKE) REV=a scan-sim scan-sim-bad tm2 tm2-bad
	$(MAKE) REV=a pins-1.1 pins-1.1-bad
	$(MAKE) REV=a handoff handoff-bad

ci-checks-b:
	$(MAKE) REV=b clock-report correlate CLOCK_PARASITICS=$(SIGNOFF_OUT)/ci_layout_b/parasitics
	$(MAKE) REV=b equiv
	$(MAKE) REV=b scan-sim tm2
	$(MAKE) REV=b pins-1.1
	$(MAKE) REV=b handoff

# Revision C keeps release 1.1's pins in their edges and order, on an
# outline of its own
ci-checks-c:
	$(MAKE) REV=c clock-report correlate CLOCK_PARASITICS=$(SIGNOFF_OUT)/ci_layout_c/parasitics
	$(MAKE) REV=c equiv
	$(MAKE) REV=c scan-sim tm2
	$(MAKE) REV=c pins-edges pins-edges-bad
	$(MAKE) REV=c handoff

# Whole sign-off of the three revisions at the release bars, one at a time,
# from the built layouts. A release compares its figures with
# runs/signoff.csv, which a run of its own writes (--record).
SIGNOFF_FLAGS ?= --release

signoff: ci-layout
	signoff run $(CONFIG_A) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_a
	signoff run $(CONFIG_B) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_b
	signoff run $(CONFIG_C) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scr_c
	$(MAKE) ci-checks
	$(MAKE) REV=a clock-report
	$(MAKE) REV=b clock-report
	$(MAKE) REV=c clock-report

include flow/handoff.mk
