# Hand-off views of a revision

HANDOFF_INPUT ?= $(REV_DIR)/final/scr_top.odb
HANDOFF_GDS ?= $(REV_DIR)/final/scr_top.gds
HANDOFF_DIR ?= $(REV_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow fast

# Drivers that may lack parasitics because they drive nothing: the unused
# SRAM outputs
HANDOFF_UNLOADED := 80

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/scr_top,.spef .lef .v)
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scr_top_$(corner).lib)
HANDOFF_SDC := $(HANDOFF_DIR)/scr_top_func.sdc $(HANDOFF_DIR)/scr_top_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_DIR)/scr_top.gds $(HANDOFF_LAYOUT) $(HANDOFF_TIMING) $(HANDOFF_SDC)

.PHONY: handoff handoff-bad

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.txt

# Take the final layout and its GDS from the final stage
$(REV_DIR)/final/scr_top.odb $(REV_DIR)/final/scr_top.gds: $(REV_DIR)/final/scr_top.def ;

# Copy the merged GDS
$(HANDOFF_DIR)/scr_top.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract, netlist and parasitics
$(HANDOFF_LAYOUT) &: $(HANDOFF_INPUT) flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call lay_out_script,flow/scripts/handoff_layout.tcl) 2>&1 | tee $(HANDOFF_WORK)/layout.log

# The mode constraints of the routed block, with the clocks propagated
# right after they are created: $(call propagated,SDC)
propagated = { echo "\# From $(1) by flow/handoff.mk, with the clocks of the built tree propagated"; \
  awk 'FNR == NR { if (/^create_clock/) last = FNR; next } { print } \
  FNR == last { print "set_propagated_clock [all_clocks]" }' $(1) $(1); }

$(HANDOFF_DIR)/scr_top_func.sdc: $(FUNC_SDC) flow/handoff.mk
	@mkdir -p $(@D)
	$(call propagated,$<) > $@

$(HANDOFF_DIR)/scr_top_shift.sdc: $(SHIFT_SDC) flow/handoff.mk
	@mkdir -p $(@D)
	$(call propagated,$<) > $@

# The timing views take their constraints without the driving cell, which
# names a slow-corner cell and would be counted into every arc
$(HANDOFF_WORK)/scr_top_model.sdc: $(HANDOFF_DIR)/scr_top_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "FAIL: $@ still sets a driving cell"; exit 1; }

# Write each corner's timing view in a session of its own
$(HANDOFF_DIR)/scr_top_%.lib: $(HANDOFF_INPUT) $(HANDOFF_DIR)/scr_top.spef $(HANDOFF_WORK)/scr_top_model.sdc flow/scripts/handoff_model.tcl
	HANDOFF_CORNER=$* HANDOFF_INPUT=$(HANDOFF_INPUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/scr_top_model.sdc \
	  $(call lay_out_script,flow/scripts/handoff_model.tcl) 2>&1 | tee $(HANDOFF_WORK)/model_$*.log

# Read the views back in the open timer: $(call read_back,ABSTRACT)
read_back = CHECK_NETLIST=$(HANDOFF_DIR)/scr_top.v CHECK_SPEF=$(HANDOFF_DIR)/scr_top.spef CHECK_LEF=$(1) \
  CHECK_SDC=$(HANDOFF_DIR)/scr_top_func.sdc CHECK_VIEWS="$(HANDOFF_TIMING)" CHECK_UNLOADED=$(HANDOFF_UNLOADED) \
  sta -no_splash -exit -threads $(THREADS) flow/scripts/handoff_check.tcl

# Check the views before they are handed off
$(HANDOFF_WORK)/check.txt: $(HANDOFF_VIEWS) flow/scripts/handoff_check.tcl
	@echo "Reading back the views in $(HANDOFF_DIR)"
	$(call read_back,$(HANDOFF_DIR)/scr_top.lef) > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^worst\|^Netlist\|^HANDOFF" $(HANDOFF_WORK)/check.log | tee $@; exit $$status

# The same check on an abstract without the pin m0_axis_tvalid, which it
# must refuse
handoff-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '/^ *PIN m0_axis_tvalid$$/,/^ *END m0_axis_tvalid$$/d' $(HANDOFF_DIR)/scr_top.lef > $(HANDOFF_WORK)/bad/scr_top.lef
	@! cmp -s $(HANDOFF_DIR)/scr_top.lef $(HANDOFF_WORK)/bad/scr_top.lef || { echo "FAIL: no pin to take out"; exit 1; }
	@if $(call read_back,$(HANDOFF_WORK)/bad/scr_top.lef) > $(HANDOFF_WORK)/bad/check.log 2>&1; then \
	  echo "FAIL: the read-back passed an abstract without m0_axis_tvalid"; exit 1; \
	else \
	  grep -m1 "^FAIL abstract.*m0_axis_tvalid" $(HANDOFF_WORK)/bad/check.log \
	    || { echo "FAIL: the read-back failed, but not on the missing pin"; tail -5 $(HANDOFF_WORK)/bad/check.log; exit 1; }; \
	  echo "PASS: the read-back refuses an abstract without m0_axis_tvalid"; \
	fi
