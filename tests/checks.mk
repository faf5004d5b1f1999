# Checks of the layouts beside sign-off

include tools/verify.mk

CHECK_THREADS := 4
CHECK_CLOCKS := core_clk fs_clk
CHECK_ROOT := build/checks
CHECK_DIR := $(CHECK_ROOT)/$(REV)
FINAL_DEF := $(ECO_DIR)/scr_top.def
FINAL_GDS := $(ECO_DIR)/scr_top.gds
START_DEF := $(REV_DIR)/final/scr_top.def
CHECK_RTL := $(RTL_1_1_FILES)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

open_session = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(CHECK_THREADS) $(1)

# Stop where an input is missing: $(call need,FILES)
need = for file in $(1); do test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# A check's report starts with its title and ends with its run time:
# $(call begin,REPORT,TITLE) and $(call finish,REPORT)
begin = mkdir -p $(dir $(1)) && echo "$(2)" | tee $(1) && date +%s > $(1).start
finish = echo "Run time: $$(( $$(date +%s) - $$(cat $(1).start) )) s" | tee -a $(1)

# A run that must fail on a bad input, with the sign of its fault in the
# log: $(call must_fail,LOG,PATTERN,REPORT)
must_fail = if grep -q -- '$(2)' $(1); then \
    echo "PASS: the check refused the bad input" | tee -a $(3); grep -m 3 -- '$(2)' $(1) | tee -a $(3); \
  else \
    echo "FAIL: the check passed the bad input, or failed without '$(2)'" | tee -a $(3); exit 1; \
  fi

.PHONY: checks scan-sim scan-sim-bad xprop xprop-bad pins pins-bad tm2 tm2-bad clock-report clock-sinks equiv

checks: scan-sim scan-sim-bad xprop xprop-bad pins pins-bad tm2 tm2-bad clock-report equiv

# Scan shift and reset simulation of the final netlist

# Write the netlist of a layout: $(call final_netlist,DEF,NETLIST)
final_netlist = mkdir -p $(dir $(2)) && NETLIST_DEF=$(1) NETLIST_OUT=$(2) \
  $(call open_session,tests/netlist/final_netlist.tcl) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# Trace the chains of FOLDER/scr_top.final.v, then shift and reset it:
# $(call scan_simulation,FOLDER)
scan_simulation = SCAN_NETLIST=$(1)/scr_top.final.v SCAN_CHAINS_OUT=$(1)/scan_chains.txt \
    $(call open_session,tests/scan_sim/chains.tcl) > $(1)/scan_chains.log 2>&1 \
    || { tail -5 $(1)/scan_chains.log; exit 1; }; \
  grep "^Chain\|^Traced" $(1)/scan_chains.log; \
  printf '%s\n' $(KIT_MODELS) $(1)/scr_top.final.v tests/scan_sim/scan_tb.sv > $(1)/scan_files.f; \
  echo "Simulating the netlist, log in $(1)/scan_sim.log"; \
  $(call simulate_netlist,$(1)/scan_files.f,scan_tb,+chains=$(1)/scan_chains.txt) > $(1)/scan_sim.log 2>&1; \
  status=$$?; grep "^Shift\|^Lane\|^Frame-store\|^SCAN SIM" $(1)/scan_sim.log; grep -m 6 ERROR $(1)/scan_sim.log; \
  test $$status -eq 0 && tail -1 $(1)/scan_sim.log | grep -q "^SCAN SIM PASS"

scan-sim:
	@$(call begin,$(CHECK_DIR)/scan_sim.txt,Scan shift and reset simulation of revision $(REV))
	@$(call need,$(FINAL_DEF))
	@echo "Writing the netlist of $(FINAL_DEF)"
	@$(call final_netlist,$(FINAL_DEF),$(CHECK_DIR)/scr_top.final.v)
	@{ $(call scan_simulation,$(CHECK_DIR)); } | tee -a $(CHECK_DIR)/scan_sim.txt; \
	  status=$$?; $(call finish,$(CHECK_DIR)/scan_sim.txt); exit $$status

scan-sim-bad:
	@$(call begin,$(CHECK_DIR)/scan_sim_bad.txt,Scan simulation of revision $(REV) with scan_in[2] and scan_in[3] swapped)
	@$(call need,$(FINAL_DEF))
	@$(call final_netlist,$(FINAL_DEF),$(CHECK_DIR)/scr_top.final.v)
	@mkdir -p $(CHECK_DIR)/scan_bad
	@tclsh tests/scan_sim/swap_scan_inputs.tcl $(CHECK_DIR)/scr_top.final.v $(CHECK_DIR)/scan_bad/scr_top.final.v 2 3
	@if { $(call scan_simulation,$(CHECK_DIR)/scan_bad); } > $(CHECK_DIR)/scan_bad/run.log 2>&1; then \
	  echo "FAIL: the swapped chains passed" | tee -a $(CHECK_DIR)/scan_sim_bad.txt; exit 1; fi
	@$(call must_fail,$(CHECK_DIR)/scan_bad/scan_sim.log,chain [23]: bit,$(CHECK_DIR)/scan_sim_bad.txt)
	@$(call finish,$(CHECK_DIR)/scan_sim_bad.txt)

# Unknowns after reset in the RTL

XPROP_DIR := $(CHECK_ROOT)/rtl
XPROP_BAD_FILE := $(COPY_1_1)/rtl/scr_lane_output.sv

# Simulate the RTL with one file replaced: $(call xprop_run,FOLDER,FILE,REPLACEMENT)
xprop_run = printf '%s\n' $(KIT_MODELS) $(patsubst $(2),$(3),$(CHECK_RTL)) tests/xprop/xprop_tb.sv > $(1)/xprop_files.f; \
  $(call simulate_rtl,$(1)/xprop_files.f,xprop_tb,) > $(1)/xprop.log 2>&1; \
  status=$$?; grep "^Checked\|^Unknown\|^XPROP" $(1)/xprop.log; grep -m 6 ERROR $(1)/xprop.log; \
  test $$status -eq 0 && tail -1 $(1)/xprop.log | grep -q "^XPROP PASS"

xprop: $(COPY_1_1)/applied
	@$(call begin,$(XPROP_DIR)/xprop.txt,Unknowns on the control outputs after a core reset of the RTL)
	@{ $(call xprop_run,$(XPROP_DIR),,); } | tee -a $(XPROP_DIR)/xprop.txt; \
	  status=$$?; $(call finish,$(XPROP_DIR)/xprop.txt); exit $$status

# The east valid register of both lanes loses its reset
xprop-bad: $(COPY_1_1)/applied
	@$(call begin,$(XPROP_DIR)/xprop_bad.txt,RTL with no reset on m_tvalid)
	@mkdir -p $(XPROP_DIR)/bad
	@sed "/m_tvalid <= 1'b0;/d" $(XPROP_BAD_FILE) > $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE))
	@! cmp -s $(XPROP_BAD_FILE) $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE)) || { echo "FAIL: no reset to take out"; exit 1; }
	@if { $(call xprop_run,$(XPROP_DIR)/bad,$(XPROP_BAD_FILE),$(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE))); } \
	  > $(XPROP_DIR)/bad/run.log 2>&1; then echo "FAIL: the RTL without reset passed" | tee -a $(XPROP_DIR)/xprop_bad.txt; exit 1; fi
	@$(call must_fail,$(XPROP_DIR)/bad/xprop.log,valid x,$(XPROP_DIR)/xprop_bad.txt)
	@$(call finish,$(XPROP_DIR)/xprop_bad.txt)

# Pins of revision B against revision A

PINS_DEF_A ?= build/scr_a/colour_killer/scr_top.def
PINS_DEF_B ?= build/scr_b/colour_killer/scr_top.def
PINS_DIR := $(CHECK_ROOT)/b

pins:
	@$(call begin,$(PINS_DIR)/pins.txt,Pins of revision B against revision A)
	@$(call need,$(PINS_DEF_A) $(PINS_DEF_B))
	@tclsh tests/pins/compare_pins.tcl $(PINS_DEF_A) $(PINS_DEF_B) $(PINS_DIR)/pins.log; \
	  status=$$?; cat $(PINS_DIR)/pins.log >> $(PINS_DIR)/pins.txt; $(call finish,$(PINS_DIR)/pins.txt); exit $$status

pins-bad:
	@$(call begin,$(PINS_DIR)/pins_bad.txt,Pins of revision B with a west pin moved up a row)
	@$(call need,$(PINS_DEF_A) $(PINS_DEF_B))
	@tclsh tests/pins/move_pin.tcl $(PINS_DEF_B) $(PINS_DIR)/pins_bad.def 's0_axis_tdata[0]' 3780
	@if tclsh tests/pins/compare_pins.tcl $(PINS_DEF_A) $(PINS_DIR)/pins_bad.def $(PINS_DIR)/pins_bad.log > /dev/null; then \
	  echo "FAIL: the moved pin passed" | tee -a $(PINS_DIR)/pins_bad.txt; exit 1; fi
	@$(call must_fail,$(PINS_DIR)/pins_bad.log,FAIL s0_axis_tdata\[0\] (west),$(PINS_DIR)/pins_bad.txt)
	@$(call finish,$(PINS_DIR)/pins_bad.txt)

# TopMetal2 of the final GDS

tm2:
	@$(call begin,$(CHECK_DIR)/tm2.txt,TopMetal2 of revision $(REV))
	@$(call need,$(FINAL_GDS))
	@$(KLAYOUT_PYTHON) tests/tm2/check_tm2.py $(FINAL_GDS) scr_top $(LAYER_MAP) $(CHECK_DIR)/tm2.log; \
	  status=$$?; cat $(CHECK_DIR)/tm2.log >> $(CHECK_DIR)/tm2.txt; $(call finish,$(CHECK_DIR)/tm2.txt); exit $$status

tm2-bad:
	@$(call begin,$(CHECK_DIR)/tm2_bad.txt,TopMetal2 of revision $(REV) with the lines of tests/cases/tm2_lines.txt)
	@$(call need,$(FINAL_GDS))
	@$(KLAYOUT_PYTHON) tests/tm2/add_lines.py $(FINAL_GDS) scr_top tests/cases/tm2_lines.txt $(CHECK_DIR)/tm2_bad.gds
	@if $(KLAYOUT_PYTHON) tests/tm2/check_tm2.py $(CHECK_DIR)/tm2_bad.gds scr_top $(LAYER_MAP) $(CHECK_DIR)/tm2_bad.log; then \
	  echo "FAIL: the added lines passed" | tee -a $(CHECK_DIR)/tm2_bad.txt; exit 1; fi
	@$(call must_fail,$(CHECK_DIR)/tm2_bad.log,TM2.bR violations: 1 ,$(CHECK_DIR)/tm2_bad.txt)
	@$(call finish,$(CHECK_DIR)/tm2_bad.txt)

# Clock tree figures and utilization of the final layout. Both corners
# read one copy of it, since the flow can write a new one meanwhile.

# Measure one corner of the layout's copy: $(call clock_corner,CORNER,LIBRARIES)
clock_corner = CLOCK_CORNER=$(1) CLOCK_LIBS="$(2)" CLOCK_NAMES="$(CHECK_CLOCKS)" CLOCK_DEF=$(CHECK_DIR)/clock_layout.def CLOCK_LAYOUT=$(FINAL_DEF) \
  CLOCK_SIGNOFF_PARASITICS=build/signoff/scr_$(REV)_1_1/parasitics CLOCK_EXTRACTED=$(CHECK_DIR)/extracted.spef \
  CLOCK_REPORT=$(CHECK_DIR)/clock_$(1).log $(call open_session,tests/clock_report/clock_report.tcl) \
  > $(CHECK_DIR)/clock_$(1).run.log 2>&1; status=$$?; cat $(CHECK_DIR)/clock_$(1).log; \
  test $$status -eq 0 || { tail -5 $(CHECK_DIR)/clock_$(1).run.log; exit 1; }

clock-report:
	@$(call begin,$(CHECK_DIR)/clock_report.txt,Clock trees of revision $(REV))
	@$(call need,$(FINAL_DEF))
	@cp $(FINAL_DEF) $(CHECK_DIR)/clock_layout.def && rm -f $(CHECK_DIR)/extracted.spef $(CHECK_DIR)/clock_*.log
	@{ $(call clock_corner,slow,$(LIBS_SLOW)) && $(call clock_corner,fast,$(LIBS_FAST)); } \
	  | tee -a $(CHECK_DIR)/clock_report.txt; status=$$?; $(call finish,$(CHECK_DIR)/clock_report.txt); exit $$status

# Every core_clk sink of the final layout with its place, slow-corner
# arrival and tree drivers, timed with sign-off's parasitics where they are
# newer than the layout, else with estimated ones
CLOCK_SINKS_SPEF = build/signoff/scr_$(REV)_1_1/parasitics/slow_1p08V_125C.spef

clock-sinks:
	@$(call need,$(FINAL_DEF))
	@echo "Writing $(CHECK_DIR)/clock_sinks.txt"
	@CLOCK_CORNER=slow CLOCK_LIBS="$(LIBS_SLOW)" CLOCK_ODB=$(ECO_DIR)/scr_top.odb CLOCK_SINKS=$(CHECK_DIR)/clock_sinks.txt \
	  $(if $(shell test $(CLOCK_SINKS_SPEF) -nt $(ECO_DIR)/scr_top.odb && echo newer),CLOCK_SPEF=$(CLOCK_SINKS_SPEF)) \
	  $(call lay_out_script,tests/clock_report/clock_sinks.tcl) > $(CHECK_DIR)/clock_sinks.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/clock_sinks.log; exit 1; }
	@echo "$$(($$(wc -l < $(CHECK_DIR)/clock_sinks.txt) - 1)) sinks, $$(wc -l < $(CHECK_DIR)/clock_sinks.txt.drivers) tree drivers"

# Equivalence of the final netlist with the RTL

EQUIV_DIR = $(or $(realpath build),$(error no build folder))/checks/$(REV)/equiv

equiv: $(COPY_1_1)/applied
	@$(call begin,$(CHECK_DIR)/equiv.txt,Equivalence of the release 1.1 netlist of revision $(REV) with the release 1.1 RTL)
	@$(call need,$(FINAL_DEF))
	@$(call final_netlist,$(FINAL_DEF),$(CHECK_DIR)/scr_top.final.v)
	@mkdir -p $(EQUIV_DIR)/netlist
	@tclsh tests/netlist/drop_ports.tcl $(CHECK_DIR)/scr_top.final.v $(EQUIV_DIR)/netlist/scr_top.v scan_out
	@echo "Proving, log in $(EQUIV_DIR)"
	@( $(call prove_equal,$(EQUIV_DIR),$(LIBS_SLOW),$(abspath $(CHECK_RTL)),scan_out,$(CHECK_CLOCKS),scan_en 0 test_mode 0) ) \
	  > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
	  tail -1 $(EQUIV_DIR)/run.log | tee -a $(CHECK_DIR)/equiv.txt; \
	  echo "Exit status $$status" | tee -a $(CHECK_DIR)/equiv.txt; $(call finish,$(CHECK_DIR)/equiv.txt); exit $$status

# Equivalence of the release 1.1 netlist with the release 1.0 one, with the
# D inputs of the C registers cut to ports in both: every other register
# and every output must be unchanged. The same proof on a change list that
# also clears Y bit 10 must fail.
EQUIV_1_0_DIR = $(or $(realpath build),$(error no build folder))/checks/$(REV)/equiv_1_0
CUT_REGISTERS := ^(g_lane1\.)?u_lane[01]\.u_output\.m_tdata\[(1[1-9]|2[01])\]\$$
BAD_ECO_DIR := $(REV_DIR)/colour_killer_bad

# Scan ports and modes stay free here, since both netlists carry the same
# chains: $(call prove_same_as_1_0,NEW_DEF,FOLDER,REPORT)
prove_same_as_1_0 = $(call need,$(START_DEF) $(1)) \
  && $(call final_netlist,$(START_DEF),$(2)/scr_top.release_1_0.v) \
  && $(call final_netlist,$(1),$(2)/scr_top.release_1_1.v) \
  && mkdir -p $(2)/reference $(2)/netlist \
  && tclsh tests/netlist/cut_inputs.tcl $(2)/scr_top.release_1_0.v $(2)/reference/scr_top.v '$(CUT_REGISTERS)' 22 | tee -a $(3) \
  && tclsh tests/netlist/cut_inputs.tcl $(2)/scr_top.release_1_1.v $(2)/netlist/scr_top.v '$(CUT_REGISTERS)' 22 | tee -a $(3) \
  && echo "Proving, log in $(2)" \
  && ( $(call prove_netlists_equal,$(2),$(LIBS_SLOW),$(CHECK_CLOCKS),) ) > $(2)/run.log 2>&1

.PHONY: equiv-1.0 equiv-1.0-bad

equiv-1.0:
	@$(call begin,$(CHECK_DIR)/equiv_1_0.txt,Equivalence of revision $(REV) release 1.1 with release 1.0 outside the C registers)
	@$(call prove_same_as_1_0,$(FINAL_DEF),$(EQUIV_1_0_DIR),$(CHECK_DIR)/equiv_1_0.txt); status=$$?; \
	  tail -1 $(EQUIV_1_0_DIR)/run.log | tee -a $(CHECK_DIR)/equiv_1_0.txt; \
	  echo "Exit status $$status" | tee -a $(CHECK_DIR)/equiv_1_0.txt; $(call finish,$(CHECK_DIR)/equiv_1_0.txt); exit $$status

equiv-1.0-bad:
	@$(call begin,$(CHECK_DIR)/equiv_1_0_bad.txt,The same proof on a change that also clears Y bit 10 of revision $(REV))
	@mkdir -p $(BAD_ECO_DIR)
	@sed 's/^clear kill /clear kill m_tdata[10] /' $(ECO_LIST) > $(BAD_ECO_DIR)/colour_killer_bad.eco
	@$(MAKE) --no-print-directory ECO_LIST=$(BAD_ECO_DIR)/colour_killer_bad.eco ECO_DIR=$(BAD_ECO_DIR) ECO_ROUTE=0 $(BAD_ECO_DIR)/scr_top.def \
	  > $(BAD_ECO_DIR)/stage.log 2>&1 || { tail -5 $(BAD_ECO_DIR)/stage.log; exit 1; }
	@grep -c 'm_tdata\[10\]' $(BAD_ECO_DIR)/used_spares.txt > /dev/null || { echo "FAIL: the bad change did not touch bit 10"; exit 1; }
	@if $(call prove_same_as_1_0,$(BAD_ECO_DIR)/scr_top.def,$(EQUIV_1_0_DIR)_bad,$(CHECK_DIR)/equiv_1_0_bad.txt); then \
	  echo "FAIL: the proof passed a change of bit 10" | tee -a $(CHECK_DIR)/equiv_1_0_bad.txt; exit 1; \
	else \
	  tail -1 $(EQUIV_1_0_DIR)_bad/run.log | tee -a $(CHECK_DIR)/equiv_1_0_bad.txt; \
	  grep -m 3 'm_tdata.10' $(EQUIV_1_0_DIR)_bad/report.json $(EQUIV_1_0_DIR)_bad/equiv.log | tee -a $(CHECK_DIR)/equiv_1_0_bad.txt; \
	  echo "PASS: the proof refused the change of bit 10" | tee -a $(CHECK_DIR)/equiv_1_0_bad.txt; \
	fi
	@$(call finish,$(CHECK_DIR)/equiv_1_0_bad.txt)

# Layers of the GDS whose shapes changed from release 1.0 to release 1.1,
# which must leave the frozen ones alone; a copy with a TopMetal1 box added
# must fail
FROZEN_LAYERS := Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2
compare_gds = FROZEN_LAYERS="$(FROZEN_LAYERS)" LAYER_MAP=$(LAYER_MAP) $(KLAYOUT_PYTHON) tests/gds/compare_layers.py

.PHONY: gds-layers gds-layers-bad

gds-layers:
	@$(call begin,$(CHECK_DIR)/gds_layers.txt,GDS layers of revision $(REV) changed from release 1.0 to release 1.1)
	@$(call need,$(REV_DIR)/final/scr_top.gds $(FINAL_GDS))
	@$(compare_gds) $(REV_DIR)/final/scr_top.gds $(FINAL_GDS) 2>&1 | tee -a $(CHECK_DIR)/gds_layers.txt
	@$(call finish,$(CHECK_DIR)/gds_layers.txt)

gds-layers-bad:
	@$(call begin,$(CHECK_DIR)/gds_layers_bad.txt,The same comparison with a TopMetal1 box added to revision $(REV))
	@$(call need,$(REV_DIR)/final/scr_top.gds $(FINAL_GDS))
	@$(KLAYOUT_PYTHON) tests/gds/add_shape.py $(FINAL_GDS) $(CHECK_DIR)/gds_layers_bad.gds 126 0
	@if $(compare_gds) $(REV_DIR)/final/scr_top.gds $(CHECK_DIR)/gds_layers_bad.gds > $(CHECK_DIR)/gds_layers_bad.log 2>&1; then \
	  echo "FAIL: the comparison passed a TopMetal1 change" | tee -a $(CHECK_DIR)/gds_layers_bad.txt; exit 1; \
	fi
	@$(call must_fail,$(CHECK_DIR)/gds_layers_bad.log,FAIL: frozen layer TopMetal1,$(CHECK_DIR)/gds_layers_bad.txt)
	@$(call finish,$(CHECK_DIR)/gds_layers_bad.txt)

# Mutants of the colour killer, each caught by the release 1.1 bench
.PHONY: killer-mutants

killer-mutants: $(COPY_1_1)/applied
	@$(call begin,$(CHECK_ROOT)/killer_mutants.txt,Mutants of the colour killer against the release 1.1 bench)
	@tests/killer_mutants/run.sh 2>&1 | tee -a $(CHECK_ROOT)/killer_mutants.txt
	@$(call finish,$(CHECK_ROOT)/killer_mutants.txt)

# Equivalence of the resynthesized release 1.1 netlist with the patched RTL
EQUIV_SYNTH_DIR = $(or $(realpath build),$(error no build folder))/checks/synth_1_1/equiv

.PHONY: equiv-synth-1.1

equiv-synth-1.1: $(COPY_1_1)/applied $(NETLIST_1_1)
	@$(call begin,$(CHECK_ROOT)/synth_1_1/equiv.txt,Equivalence of the resynthesized release 1.1 netlist with the release 1.1 RTL)
	@mkdir -p $(EQUIV_SYNTH_DIR)/netlist
	@tclsh tests/netlist/drop_ports.tcl $(NETLIST_1_1) $(EQUIV_SYNTH_DIR)/netlist/scr_top.v scan_out
	@echo "Proving, log in $(EQUIV_SYNTH_DIR)"
	@( $(call prove_equal,$(EQUIV_SYNTH_DIR),$(LIBS_SLOW),$(abspath $(CHECK_RTL)),scan_out,$(CHECK_CLOCKS),scan_en 0 test_mode 0) ) \
	  > $(EQUIV_SYNTH_DIR)/run.log 2>&1; status=$$?; \
	  tail -1 $(EQUIV_SYNTH_DIR)/run.log | tee -a $(CHECK_ROOT)/synth_1_1/equiv.txt; \
	  echo "Exit status $$status" | tee -a $(CHECK_ROOT)/synth_1_1/equiv.txt; $(call finish,$(CHECK_ROOT)/synth_1_1/equiv.txt); exit $$status
