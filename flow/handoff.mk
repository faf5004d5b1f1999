# Hand-off views of a revision

HANDOFF_INPUT ?= $(REV_DIR)/final/scr_top.odb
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

# The platform's extraction rules hold one model, the nominal one. Each
# timing corner takes its RC corner by the spread of the kit's own maximum
# and minimum rules against its nominal ones: sign-off times the slow corner
# at maximum RC and the fast corner at minimum RC.
HANDOFF_RC_slow := max
HANDOFF_RC_fast := min
HANDOFF_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.$(1).magic.rules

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
HANDOFF_MADE_FROM := the release 4.0 layout of revision $(shell echo $(REV) | tr a-z A-Z), commit $(or $(HANDOFF_COMMIT),unknown)$(if $(shell git status --porcelain 2>/dev/null), modified)

handoff_case = $(if $(filter shift,$(1)),shift_)$(2)
handoff_view = $(HANDOFF_DIR)/scr_top_$(call handoff_case,$(1),$(2)).lib
handoff_sdc = $(HANDOFF_DIR)/scr_top_$(1)_$(2).sdc
handoff_pairs := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))

HANDOFF_LAYOUT := $(HANDOFF_DIR)/scr_top.v $(HANDOFF_WORK)/scr_top_nominal.spef $(HANDOFF_WORK)/scr_top_written.lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scr_top_$(corner).spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(mode),$(corner))))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))
HANDOFF_VIEWS := $(HANDOFF_DIR)/scr_top.gds $(HANDOFF_DIR)/scr_top.lef $(HANDOFF_DIR)/scr_top.v $(HANDOFF_SPEF) $(HANDOFF_TIMING) $(HANDOFF_SDC)
HANDOFF_CHECKS := $(HANDOFF_WORK)/check.txt $(foreach pair,$(handoff_pairs),$(HANDOFF_WORK)/$(pair)/constraints.txt $(HANDOFF_WORK)/$(pair)/boundary.txt)

handoff_timer = sta -no_splash -exit -threads $(THREADS)

# Run a step with its log, and show the log's end if it fails: $(call logged,LOG,COMMAND)
logged = { $(2); } > $(1) 2>&1 || { tail -20 $(1); echo "FAIL: see $(1)"; exit 1; }

.PHONY: handoff handoff-bad handoff-abstract-bad handoff-constraints-bad handoff-order-bad handoff-antenna-bad \
  handoff-boundary-bad handoff-rc-compare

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

# Write the netlist, the written abstract and the nominal parasitics
$(HANDOFF_LAYOUT) &: $(HANDOFF_INPUT) flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NOMINAL_SPEF=$(HANDOFF_WORK)/scr_top_nominal.spef \
	  HANDOFF_WRITTEN_LEF=$(HANDOFF_WORK)/scr_top_written.lef \
	  $(call lay_out_script,flow/scripts/handoff_layout.tcl) 2>&1 | tee $(HANDOFF_WORK)/layout.log

# Put the antenna data of the final layout on the abstract's signal pins
$(HANDOFF_DIR)/scr_top.lef $(HANDOFF_WORK)/antenna.txt &: $(HANDOFF_INPUT) $(HANDOFF_WORK)/scr_top_written.lef flow/scripts/handoff_antenna.tcl
	@test -n "$(HANDOFF_ANTENNA_RATIO)" || { echo "FAIL: no ANTENNACUMAREARATIO in $(TECH_LEF)"; exit 1; }
	HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_WRITTEN_LEF=$(HANDOFF_WORK)/scr_top_written.lef HANDOFF_LEF=$(HANDOFF_DIR)/scr_top.lef \
	  HANDOFF_ANTENNA_RATIO=$(HANDOFF_ANTENNA_RATIO) HANDOFF_ANTENNA_REPORT=$(HANDOFF_WORK)/antenna.txt \
	  $(call lay_out_script,flow/scripts/handoff_antenna.tcl) 2>&1 | tee $(HANDOFF_WORK)/antenna.log

# Scale the nominal parasitics to each corner's RC
$(HANDOFF_DIR)/scr_top_%.spef: $(HANDOFF_WORK)/scr_top_nominal.spef flow/scripts/handoff_rc.tcl
	@echo "Writing the parasitics of the $* corner at $(HANDOFF_RC_$*) RC"
	@$(call logged,$(HANDOFF_WORK)/rc_$*.log,HANDOFF_RC_CORNER=$(HANDOFF_RC_$*) tclsh flow/scripts/handoff_rc.tcl \
	  $(call HANDOFF_RC_RULES,nom) $(call HANDOFF_RC_RULES,$(HANDOFF_RC_$*)) $< $@)
	@cat $(HANDOFF_WORK)/rc_$*.log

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
endef

# Time the flat block with an SDC: $(call handoff_flat,CORNER,SDC,SLACKS)
handoff_flat = HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(HANDOFF_DIR)/scr_top.v HANDOFF_SPEF=$(HANDOFF_DIR)/scr_top_$(1).spef \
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
handoff-bad: handoff-abstract-bad handoff-constraints-bad handoff-order-bad handoff-antenna-bad handoff-boundary-bad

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

# Each corner's parasitics against sign-off's, when its folder is there
HANDOFF_SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
HANDOFF_SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef
handoff-rc-compare: $(HANDOFF_SPEF)
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) theirs=$(HANDOFF_SIGNOFF_SPEF_slow);; fast) theirs=$(HANDOFF_SIGNOFF_SPEF_fast);; esac; \
	  tclsh tests/handoff/compare_parasitics.tcl $(HANDOFF_DIR)/scr_top_$$corner.spef \
	    build/signoff/scr_$(REV)/parasitics/$$theirs $(HANDOFF_WORK)/rc_compare_$$corner.txt || exit 1; \
	done
