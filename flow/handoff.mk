# Hand-off views of a revision

HANDOFF_INPUT ?= $(REV_DIR)/final/scr_top.odb
HANDOFF_DEF ?= $(HANDOFF_INPUT:.odb=.def)
HANDOFF_GDS ?= $(REV_DIR)/final/scr_top.gds
HANDOFF_DIR ?= $(REV_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)
HANDOFF_LIBS_slow := $(LIBS_SLOW)
HANDOFF_LIBS_fast := $(LIBS_FAST)
HANDOFF_PORT_TABLE := doc/interface.rst

# Drivers that may lack parasitics because they drive nothing: the unused
# SRAM outputs (80 in revisions A and B, the 64 of the coefficient SRAMs in
# revision C) and the 576 outputs of the spare cells
HANDOFF_UNLOADED_a := 656
HANDOFF_UNLOADED_b := 656
HANDOFF_UNLOADED_c := 640
HANDOFF_UNLOADED := $(HANDOFF_UNLOADED_$(REV))

# Sign-off's parasitics of each corner, from its latest run of this
# revision, by make signoff or by CI. The views are timed against them.
HANDOFF_SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
HANDOFF_SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef
handoff_signoff_runs := $(wildcard $(foreach run,scr_$(REV) ci_layout_$(REV),build/signoff/$(run)/parasitics/$(HANDOFF_SIGNOFF_SPEF_slow)))
ifndef HANDOFF_SIGNOFF
HANDOFF_SIGNOFF := $(patsubst %/parasitics/$(HANDOFF_SIGNOFF_SPEF_slow),%,$(firstword $(if $(handoff_signoff_runs),$(shell ls -t $(handoff_signoff_runs)))))
endif
handoff_signoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_SPEF_$(1))

# The hand-off constraints give the flow's port slacks to within 5 ps. The
# timing views give the flat block's boundary to within the second limit.
HANDOFF_SDC_LIMIT := 0.005
HANDOFF_BOUNDARY_LIMIT := 0.020

# The kit's ratio of cumulative metal area to gate area without a diode,
# that of the routing layers
HANDOFF_ANTENNA_RATIO := $(shell awk '/^LAYER/ { layer = $$2 } /TYPE[ \t]+ROUTING/ { routing[layer] = 1 } \
  /ANTENNACUMAREARATIO/ && routing[layer] { print $$2; exit }' $(TECH_LEF))

# The layout and checkout that the constraints are made from
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
HANDOFF_MADE_FROM := the release 5.0 layout of revision $(shell echo $(REV) | tr a-z A-Z), commit $(or $(HANDOFF_COMMIT),unknown)$(if $(shell git status --porcelain 2>/dev/null), modified)

handoff_case = $(if $(filter shift,$(1)),shift_)$(2)
handoff_view = $(HANDOFF_DIR)/scr_top_$(call handoff_case,$(1),$(2)).lib
handoff_sdc = $(HANDOFF_DIR)/scr_top_$(1)_$(2).sdc
handoff_pairs := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))

HANDOFF_LAYOUT := $(HANDOFF_DIR)/scr_top.v $(HANDOFF_WORK)/scr_top_written.lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scr_top_$(corner).spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(mode),$(corner))))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))
HANDOFF_VIEWS := $(HANDOFF_DIR)/scr_top.gds $(HANDOFF_DIR)/scr_top.lef $(HANDOFF_DIR)/scr_top.v $(HANDOFF_SPEF) $(HANDOFF_TIMING) $(HANDOFF_SDC)
HANDOFF_CHECKS := $(HANDOFF_WORK)/check.txt $(foreach pair,$(handoff_pairs),$(HANDOFF_WORK)/$(pair)/constraints.txt \
  $(HANDOFF_WORK)/$(pair)/boundary.txt $(HANDOFF_WORK)/$(pair)/signoff.txt)

handoff_timer = sta -no_splash -exit -threads $(THREADS)
handoff_extractor = openroad -no_splash -exit -threads $(THREADS)

# Run a step with its log, and show the log's end if it fails: $(call logged,LOG,COMMAND)
logged = { $(2); } > $(1) 2>&1 || { tail -20 $(1); echo "FAIL: see $(1)"; exit 1; }

.PHONY: handoff handoff-bad handoff-abstract-bad handoff-constraints-bad handoff-order-bad handoff-antenna-bad \
  handoff-boundary-bad handoff-signoff-bad handoff-rc-compare

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "Hand-off views of revision $(REV) in $(HANDOFF_DIR):"
	@cat $(HANDOFF_WORK)/antenna.txt
	@grep -h "^PASS\|^FAIL" $(HANDOFF_CHECKS)

# Take the final layout and its GDS from the final stage
$(REV_DIR)/final/scr_top.odb $(REV_DIR)/final/scr_top.gds: $(REV_DIR)/final/scr_top.def ;

# Copy the merged GDS
$(HANDOFF_DIR)/scr_top.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Write the netlist and the written abstract
$(HANDOFF_LAYOUT) &: $(HANDOFF_INPUT) flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WRITTEN_LEF=$(HANDOFF_WORK)/scr_top_written.lef \
	  $(call lay_out_script,flow/scripts/handoff_layout.tcl) 2>&1 | tee $(HANDOFF_WORK)/layout.log

# Put the antenna data of the final layout on the abstract's signal pins
$(HANDOFF_DIR)/scr_top.lef $(HANDOFF_WORK)/antenna.txt &: $(HANDOFF_INPUT) $(HANDOFF_WORK)/scr_top_written.lef flow/scripts/handoff_antenna.tcl
	@test -n "$(HANDOFF_ANTENNA_RATIO)" || { echo "FAIL: no ANTENNACUMAREARATIO in $(TECH_LEF)"; exit 1; }
	HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_WRITTEN_LEF=$(HANDOFF_WORK)/scr_top_written.lef HANDOFF_LEF=$(HANDOFF_DIR)/scr_top.lef \
	  HANDOFF_ANTENNA_RATIO=$(HANDOFF_ANTENNA_RATIO) HANDOFF_ANTENNA_REPORT=$(HANDOFF_WORK)/antenna.txt \
	  $(call lay_out_script,flow/scripts/handoff_antenna.tcl) 2>&1 | tee $(HANDOFF_WORK)/antenna.log

# Extract each corner's parasitics from the layout's DEF, as the ECO stage
# does: sign-off's maximum RC for the slow corner, its minimum RC for the
# fast one
$(HANDOFF_SPEF) &: $(HANDOFF_DEF) flow/scripts/extract_corners.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Extracting the parasitics of each corner from $(HANDOFF_DEF)"
	@$(call logged,$(HANDOFF_WORK)/extract.log,CORNERS="$(HANDOFF_CORNERS)" EXTRACT_DEF=$(HANDOFF_DEF) \
	  EXTRACT_PREFIX=$(HANDOFF_DIR)/scr_top $(handoff_extractor) flow/scripts/extract_corners.tcl)
	@grep "^Extracting\|^Wrote" $(HANDOFF_WORK)/extract.log

# Constraints, timing view and checks of one mode and corner:
# $(call handoff_mode_corner,MODE,CORNER)
define handoff_mode_corner
$(HANDOFF_WORK)/$(1)_$(2)/flow.slacks $(HANDOFF_WORK)/$(1)_$(2)/boundary.sdc $(call handoff_sdc,$(1),$(2)) &: \
    $(HANDOFF_SDC_$(1)) $(HANDOFF_DIR)/scr_top.v $(HANDOFF_DIR)/scr_top_$(2).spef flow/scripts/handoff_sdc.tcl flow/scripts/handoff_slacks.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)_$(2)
	@echo "Writing the $(1) constraints of the $(2) corner from the flow's"
	@$$(call logged,$(HANDOFF_WORK)/$(1)_$(2)/constraints.log,HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/scr_top.v HANDOFF_SPEF=$(HANDOFF_DIR)/scr_top_$(2).spef \
	  HANDOFF_MADE_FROM="$$(HANDOFF_MADE_FROM)" HANDOFF_FLOW_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)/flow.slacks \
	  HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) HANDOFF_BOUNDARY_SDC=$(HANDOFF_WORK)/$(1)_$(2)/boundary.sdc \
	  $(handoff_timer) flow/scripts/handoff_sdc.tcl)
	@grep "reaches\|^Wrote" $(HANDOFF_WORK)/$(1)_$(2)/constraints.log

# The views take their constraints without the driving cell, which names a
# slow-corner cell and would be counted into every arc
$(HANDOFF_WORK)/$(1)_$(2)/model.sdc: $(HANDOFF_WORK)/$(1)_$(2)/boundary.sdc
	sed '/^set_driving_cell/d' $$< > $$@
	@! grep -q set_driving_cell $$@ || { echo "FAIL: $$@ still sets a driving cell"; exit 1; }

$(HANDOFF_WORK)/$(1)_$(2)/written.lib: $(HANDOFF_INPUT) $(HANDOFF_DIR)/scr_top_$(2).spef $(HANDOFF_WORK)/$(1)_$(2)/model.sdc \
    flow/scripts/handoff_model.tcl
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_SPEF=$(HANDOFF_DIR)/scr_top_$(2).spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(1)_$(2)/model.sdc HANDOFF_LIBRARY=scr_top_$(call handoff_case,$(1),$(2)) \
	  HANDOFF_WRITTEN_VIEW=$$@ $(call lay_out_script,flow/scripts/handoff_model.tcl) 2>&1 | tee $(HANDOFF_WORK)/$(1)_$(2)/model.log

$(call handoff_view,$(1),$(2)): $(HANDOFF_WORK)/$(1)_$(2)/written.lib $(HANDOFF_PORT_TABLE) flow/scripts/handoff_pin_order.tcl \
    flow/scripts/handoff_ports.tcl
	tclsh flow/scripts/handoff_pin_order.tcl $$< $(HANDOFF_PORT_TABLE) $$@

# The hand-off constraints against the flow's on the flat block
$(HANDOFF_WORK)/$(1)_$(2)/constraints.txt: $(HANDOFF_WORK)/$(1)_$(2)/flow.slacks $(call handoff_sdc,$(1),$(2)) \
    flow/scripts/handoff_timing.tcl flow/scripts/handoff_compare.tcl
	@echo "Timing the flat block with $(notdir $(call handoff_sdc,$(1),$(2)))"
	@$$(call logged,$(HANDOFF_WORK)/$(1)_$(2)/handoff.log,$$(call handoff_flat,$(2),$(call handoff_sdc,$(1),$(2)),$(HANDOFF_WORK)/$(1)_$(2)/handoff.slacks))
	tclsh flow/scripts/handoff_compare.tcl ports "constraints $(1) $(2)" $(HANDOFF_SDC_LIMIT) \
	  $(HANDOFF_WORK)/$(1)_$(2)/flow.slacks $(HANDOFF_WORK)/$(1)_$(2)/handoff.slacks $$@

# The boundary of the timing view against the flat block
$(HANDOFF_WORK)/$(1)_$(2)/flat.slacks: $(HANDOFF_WORK)/$(1)_$(2)/boundary.sdc $(HANDOFF_DIR)/scr_top.v \
    $(HANDOFF_DIR)/scr_top_$(2).spef flow/scripts/handoff_timing.tcl
	@echo "Timing the flat block at the boundary, $(1) mode, $(2) corner"
	@$$(call logged,$(HANDOFF_WORK)/$(1)_$(2)/flat.log,$$(call handoff_flat,$(2),$$<,$$@))

$(HANDOFF_WORK)/$(1)_$(2)/view.slacks: $(HANDOFF_WORK)/$(1)_$(2)/boundary.sdc $(call handoff_view,$(1),$(2)) \
    flow/scripts/handoff_timing.tcl
	@echo "Timing $(notdir $(call handoff_view,$(1),$(2))) at the boundary"
	@$$(call logged,$(HANDOFF_WORK)/$(1)_$(2)/view.log,HANDOFF_LIBS="$(firstword $(HANDOFF_LIBS_$(2)))" \
	  HANDOFF_VIEW=$(call handoff_view,$(1),$(2)) HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(1)_$(2)/view.v \
	  HANDOFF_TIMED_SDC=$$< HANDOFF_SLACKS=$$@ $(handoff_timer) flow/scripts/handoff_timing.tcl)

$(HANDOFF_WORK)/$(1)_$(2)/boundary.txt: $(HANDOFF_WORK)/$(1)_$(2)/flat.slacks $(HANDOFF_WORK)/$(1)_$(2)/view.slacks \
    flow/scripts/handoff_compare.tcl
	tclsh flow/scripts/handoff_compare.tcl groups "boundary $(1) $(2)" $(HANDOFF_BOUNDARY_LIMIT) \
	  $(HANDOFF_WORK)/$(1)_$(2)/flat.slacks $(HANDOFF_WORK)/$(1)_$(2)/view.slacks $$@

# The timing view against the flat block with sign-off's parasitics
$(HANDOFF_WORK)/$(1)_$(2)/signoff.slacks: $(HANDOFF_WORK)/$(1)_$(2)/boundary.sdc $(HANDOFF_DIR)/scr_top.v \
    $(wildcard $(call handoff_signoff_spef,$(2))) flow/scripts/handoff_timing.tcl
	@$$(call need_signoff,$(2))
	@echo "Timing the flat block at the boundary with sign-off's parasitics, $(1) mode, $(2) corner"
	@$$(call logged,$(HANDOFF_WORK)/$(1)_$(2)/signoff.log,$$(call handoff_flat,$(2),$$<,$$@,$(call handoff_signoff_spef,$(2))))

$(HANDOFF_WORK)/$(1)_$(2)/signoff.txt: $(HANDOFF_WORK)/$(1)_$(2)/signoff.slacks $(HANDOFF_WORK)/$(1)_$(2)/view.slacks \
    flow/scripts/handoff_compare.tcl
	tclsh flow/scripts/handoff_compare.tcl groups "signoff $(1) $(2)" $(HANDOFF_BOUNDARY_LIMIT) \
	  $(HANDOFF_WORK)/$(1)_$(2)/signoff.slacks $(HANDOFF_WORK)/$(1)_$(2)/view.slacks $$@
endef

# Stop where sign-off's parasitics of a corner are missing or older than
# the layout: $(call need_signoff,CORNER)
need_signoff = test -n "$(HANDOFF_SIGNOFF)" -a -s "$(call handoff_signoff_spef,$(1))" \
    || { echo "FAIL: no sign-off parasitics of revision $(REV); run sign-off or give HANDOFF_SIGNOFF, its run folder"; exit 1; }; \
  test "$(call handoff_signoff_spef,$(1))" -nt $(HANDOFF_DEF) \
    || { echo "FAIL: $(call handoff_signoff_spef,$(1)) is older than $(HANDOFF_DEF)"; exit 1; }

# Time the flat block with an SDC, with the hand-off parasitics of the
# corner unless others are given: $(call handoff_flat,CORNER,SDC,SLACKS[,SPEF])
handoff_flat = HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(HANDOFF_DIR)/scr_top.v HANDOFF_SPEF=$(or $(4),$(HANDOFF_DIR)/scr_top_$(1).spef) \
  HANDOFF_TIMED_SDC=$(2) HANDOFF_SLACKS=$(3) $(handoff_timer) flow/scripts/handoff_timing.tcl

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))

# Read the views back in the open timer: $(call read_back,ABSTRACT,VIEWS)
read_back = CHECK_NETLIST=$(HANDOFF_DIR)/scr_top.v CHECK_SPEFS="$(HANDOFF_SPEF)" CHECK_LEF=$(1) \
  CHECK_SDC=$(call handoff_sdc,func,slow) CHECK_VIEWS="$(2)" CHECK_UNLOADED=$(HANDOFF_UNLOADED) \
  CHECK_PORT_TABLE=$(HANDOFF_PORT_TABLE) $(handoff_timer) flow/scripts/handoff_check.tcl

# Check the views before they are handed off
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_PORT_TABLE) flow/scripts/handoff_check.tcl flow/scripts/handoff_ports.tcl
	@echo "Reading back the views in $(HANDOFF_DIR)"
	$(call read_back,$(HANDOFF_DIR)/scr_top.lef,$(HANDOFF_TIMING)) > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^worst\|^Netlist\|^HANDOFF" $(HANDOFF_WORK)/check.log | tee $@; exit $$status

# Each check of the hand-off, seen to refuse a bad input
handoff-bad: handoff-abstract-bad handoff-constraints-bad handoff-order-bad handoff-antenna-bad handoff-boundary-bad \
  handoff-signoff-bad

# Run a check that must fail, and find the sign of its fault in the log:
# $(call refused,COMMAND,LOG,PATTERN,WHAT)
refused = if { $(1); } > $(2) 2>&1; then \
    echo "FAIL: the check passed $(4)"; exit 1; \
  else \
    grep -m1 -- '$(3)' $(2) || { echo "FAIL: the check failed, but not on $(4)"; tail -5 $(2); exit 1; }; \
    echo "PASS: the check refuses $(4)"; \
  fi

# The read-back of an abstract without the pin m0_axis_tvalid
handoff-abstract-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '/^ *PIN m0_axis_tvalid$$/,/^ *END m0_axis_tvalid$$/d' $(HANDOFF_DIR)/scr_top.lef > $(HANDOFF_WORK)/bad/no_pin.lef
	@! cmp -s $(HANDOFF_DIR)/scr_top.lef $(HANDOFF_WORK)/bad/no_pin.lef || { echo "FAIL: no pin to take out"; exit 1; }
	@$(call refused,$(call read_back,$(HANDOFF_WORK)/bad/no_pin.lef,$(HANDOFF_TIMING)),$(HANDOFF_WORK)/bad/no_pin.log,^FAIL abstract.*m0_axis_tvalid,an abstract without m0_axis_tvalid)

# The constraints check on a hand-off SDC whose west inputs arrive 100 ps later
handoff-constraints-bad: $(HANDOFF_WORK)/func_slow/constraints.txt
	@mkdir -p $(HANDOFF_WORK)/bad
	awk '/^set_input_delay .*-max .*\$$west_inputs/ { $$5 = sprintf("%.4f", $$5 + 0.1) } { print }' \
	  $(call handoff_sdc,func,slow) > $(HANDOFF_WORK)/bad/late_west.sdc
	@! cmp -s $(call handoff_sdc,func,slow) $(HANDOFF_WORK)/bad/late_west.sdc || { echo "FAIL: no west input delay to change"; exit 1; }
	@$(call refused,$(call handoff_flat,slow,$(HANDOFF_WORK)/bad/late_west.sdc,$(HANDOFF_WORK)/bad/late_west.slacks) \
	  && tclsh flow/scripts/handoff_compare.tcl ports "constraints func slow" $(HANDOFF_SDC_LIMIT) $(HANDOFF_WORK)/func_slow/flow.slacks \
	  $(HANDOFF_WORK)/bad/late_west.slacks $(HANDOFF_WORK)/bad/late_west.txt,$(HANDOFF_WORK)/bad/late_west.log,^FAIL constraints.*s[01]_axis_.*setup,a west input delay 100 ps late)

# The read-back of a timing view in the order that the writer gives
handoff-order-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(call refused,$(call read_back,$(HANDOFF_DIR)/scr_top.lef,$(HANDOFF_WORK)/func_slow/written.lib),$(HANDOFF_WORK)/bad/order.log,^FAIL order,a view with the pins in the written order)

# The read-back of an abstract without antenna data on s0_axis_tvalid
handoff-antenna-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '/^ *PIN s0_axis_tvalid$$/,/^ *END s0_axis_tvalid$$/{/ANTENNA/d}' $(HANDOFF_DIR)/scr_top.lef > $(HANDOFF_WORK)/bad/no_antenna.lef
	@! cmp -s $(HANDOFF_DIR)/scr_top.lef $(HANDOFF_WORK)/bad/no_antenna.lef || { echo "FAIL: no antenna data to take out"; exit 1; }
	@$(call refused,$(call read_back,$(HANDOFF_WORK)/bad/no_antenna.lef,$(HANDOFF_TIMING)),$(HANDOFF_WORK)/bad/no_antenna.log,^FAIL antenna.*s0_axis_tvalid,an abstract without antenna data on s0_axis_tvalid)

# The boundary comparison of the fast function view against the slow flat block
handoff-boundary-bad: $(HANDOFF_WORK)/func_slow/flat.slacks $(HANDOFF_WORK)/func_fast/view.slacks
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(call refused,tclsh flow/scripts/handoff_compare.tcl groups "boundary func slow" $(HANDOFF_BOUNDARY_LIMIT) \
	  $(HANDOFF_WORK)/func_slow/flat.slacks $(HANDOFF_WORK)/func_fast/view.slacks \
	  $(HANDOFF_WORK)/bad/boundary.txt,$(HANDOFF_WORK)/bad/boundary.log,^FAIL boundary,the fast view against the slow block)

# The comparison with sign-off's slow-corner slacks of the slow function
# block timed with the fast corner's parasitics, as a view written from the
# wrong extraction would be
handoff-signoff-bad: $(HANDOFF_WORK)/func_slow/signoff.slacks $(HANDOFF_WORK)/func_slow/boundary.sdc $(HANDOFF_DIR)/scr_top_fast.spef
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(call logged,$(HANDOFF_WORK)/bad/fast_rc.log,\
	  $(call handoff_flat,slow,$(HANDOFF_WORK)/func_slow/boundary.sdc,$(HANDOFF_WORK)/bad/fast_rc.slacks,$(HANDOFF_DIR)/scr_top_fast.spef))
	@$(call refused,tclsh flow/scripts/handoff_compare.tcl groups "signoff func slow" $(HANDOFF_BOUNDARY_LIMIT) \
	  $(HANDOFF_WORK)/func_slow/signoff.slacks $(HANDOFF_WORK)/bad/fast_rc.slacks \
	  $(HANDOFF_WORK)/bad/signoff.txt,$(HANDOFF_WORK)/bad/signoff.log,^FAIL signoff,the slow corner timed with the fast corner's parasitics)

# Each corner's parasitics against sign-off's, when its folder is there
handoff-rc-compare: $(HANDOFF_SPEF)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call need_signoff,$(corner)) && \
	  tclsh tests/handoff/compare_parasitics.tcl $(HANDOFF_DIR)/scr_top_$(corner).spef \
	    $(call handoff_signoff_spef,$(corner)) $(HANDOFF_WORK)/rc_compare_$(corner).txt &&) true
