# Checks of the layouts beside sign-off

include tools/verify.mk

CHECK_THREADS := 4
CHECK_CLOCKS := core_clk fs_clk
CHECK_ROOT := build/checks
CHECK_DIR := $(CHECK_ROOT)/$(REV)
FINAL_DEF := $(REV_DIR)/final/scr_top.def
FINAL_GDS := $(REV_DIR)/final/scr_top.gds
CHECK_RTL := $(RTL_FILES)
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
XPROP_BAD_FILE := rtl/scr_lane_output.sv

# Simulate the RTL with one file replaced: $(call xprop_run,FOLDER,FILE,REPLACEMENT)
xprop_run = printf '%s\n' $(KIT_MODELS) $(patsubst $(2),$(3),$(CHECK_RTL)) tests/xprop/xprop_tb.sv > $(1)/xprop_files.f; \
  $(call simulate_rtl,$(1)/xprop_files.f,xprop_tb,) > $(1)/xprop.log 2>&1; \
  status=$$?; grep "^Checked\|^Unknown\|^XPROP" $(1)/xprop.log; grep -m 6 ERROR $(1)/xprop.log; \
  test $$status -eq 0 && tail -1 $(1)/xprop.log | grep -q "^XPROP PASS"

xprop:
	@$(call begin,$(XPROP_DIR)/xprop.txt,Unknowns on the control outputs after a core reset of the RTL)
	@{ $(call xprop_run,$(XPROP_DIR),,); } | tee -a $(XPROP_DIR)/xprop.txt; \
	  status=$$?; $(call finish,$(XPROP_DIR)/xprop.txt); exit $$status

# The east valid register of both lanes loses its reset
xprop-bad:
	@$(call begin,$(XPROP_DIR)/xprop_bad.txt,RTL with no reset on m_tvalid)
	@mkdir -p $(XPROP_DIR)/bad
	@sed "/m_tvalid <= 1'b0;/d" $(XPROP_BAD_FILE) > $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE))
	@! cmp -s $(XPROP_BAD_FILE) $(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE)) || { echo "FAIL: no reset to take out"; exit 1; }
	@if { $(call xprop_run,$(XPROP_DIR)/bad,$(XPROP_BAD_FILE),$(XPROP_DIR)/bad/$(notdir $(XPROP_BAD_FILE))); } \
	  > $(XPROP_DIR)/bad/run.log 2>&1; then echo "FAIL: the RTL without reset passed" | tee -a $(XPROP_DIR)/xprop_bad.txt; exit 1; fi
	@$(call must_fail,$(XPROP_DIR)/bad/xprop.log,valid x,$(XPROP_DIR)/xprop_bad.txt)
	@$(call finish,$(XPROP_DIR)/xprop_bad.txt)

# Pins of revision B against revision A

PINS_DEF_A ?= build/scr_a/final/scr_top.def
PINS_DEF_B ?= build/scr_b/final/scr_top.def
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
CLOCK_PARASITICS ?= build/signoff/scr_$(REV)/parasitics

# Measure one corner of the layout's copy: $(call clock_corner,CORNER,LIBRARIES)
# A corner that misses a clock target returns 2 and lets the next one run.
clock_corner = CLOCK_TARGETS=$(CLOCK_TARGETS) CLOCK_CORNER=$(1) CLOCK_LIBS="$(2)" CLOCK_NAMES="$(CHECK_CLOCKS)" CLOCK_DEF=$(CHECK_DIR)/clock_layout.def CLOCK_LAYOUT=$(FINAL_DEF) \
  CLOCK_SIGNOFF_PARASITICS=$(CLOCK_PARASITICS) CLOCK_EXTRACTED=$(CHECK_DIR)/extracted.spef \
  CLOCK_REPORT=$(CHECK_DIR)/clock_$(1).log $(call open_session,tests/clock_report/clock_report.tcl) \
  > $(CHECK_DIR)/clock_$(1).run.log 2>&1; status=$$?; cat $(CHECK_DIR)/clock_$(1).log; \
  test $$status -eq 0 -o $$status -eq 2 || { tail -5 $(CHECK_DIR)/clock_$(1).run.log; exit 1; }; (exit $$status)

# A missed skew or lead target fails the target, unless CLOCK_TARGETS is
# 'report', as in make signoff, where the misses are the README's open items
# and the report still states them; a broken run fails either way.
CLOCK_TARGETS ?= judge

clock-report:
	@$(call begin,$(CHECK_DIR)/clock_report.txt,Clock trees of revision $(REV))
	@$(call need,$(FINAL_DEF))
	@cp $(FINAL_DEF) $(CHECK_DIR)/clock_layout.def && rm -f $(CHECK_DIR)/extracted.spef $(CHECK_DIR)/clock_*.log
	@{ $(call clock_corner,slow,$(LIBS_SLOW)); missed=$$?; $(call clock_corner,fast,$(LIBS_FAST)) && exit $$missed; } \
	  | tee -a $(CHECK_DIR)/clock_report.txt; status=$$?; \
	  test $$status -ne 2 || echo "clock targets missed" | tee -a $(CHECK_DIR)/clock_report.txt; \
	  $(call finish,$(CHECK_DIR)/clock_report.txt); \
	  if [ $$status -eq 2 ] && [ "$(CLOCK_TARGETS)" = report ]; then status=0; fi; exit $$status

# The same report judging the targets without sign-off's parasitics, which
# must fail
.PHONY: clock-report-bad
clock-report-bad:
	@if $(MAKE) --no-print-directory clock-report CLOCK_PARASITICS=$(CHECK_DIR)/no_parasitics CHECK_DIR=$(CHECK_DIR)/clock_bad \
	  > $(CHECK_DIR)/clock_report_bad.log 2>&1; then \
	  echo "FAIL: the clock report judged revision $(REV) without sign-off's parasitics"; exit 1; fi
	@grep -m1 "FAIL: no parasitics of sign-off" $(CHECK_DIR)/clock_report_bad.log \
	  || { echo "FAIL: the clock report failed, but not for the missing parasitics"; tail -5 $(CHECK_DIR)/clock_report_bad.log; exit 1; }
	@echo "PASS: the clock report refuses to judge revision $(REV) without sign-off's parasitics"

# Every core_clk sink of the final layout with its place, slow-corner
# arrival and tree drivers, timed with sign-off's parasitics where they are
# newer than the layout, else with estimated ones
CLOCK_SINKS_SPEF = $(CLOCK_PARASITICS)/slow_1p08V_125C.spef

clock-sinks:
	@$(call need,$(FINAL_DEF))
	@echo "Writing $(CHECK_DIR)/clock_sinks.txt"
	@CLOCK_CORNER=slow CLOCK_LIBS="$(LIBS_SLOW)" CLOCK_ODB=$(REV_DIR)/final/scr_top.odb CLOCK_SINKS=$(CHECK_DIR)/clock_sinks.txt \
	  $(if $(shell test $(CLOCK_SINKS_SPEF) -nt $(REV_DIR)/final/scr_top.odb && echo newer),CLOCK_SPEF=$(CLOCK_SINKS_SPEF)) \
	  $(call lay_out_script,tests/clock_report/clock_sinks.tcl) > $(CHECK_DIR)/clock_sinks.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/clock_sinks.log; exit 1; }
	@echo "$$(($$(wc -l < $(CHECK_DIR)/clock_sinks.txt) - 1)) sinks, $$(wc -l < $(CHECK_DIR)/clock_sinks.txt.drivers) tree drivers"

# Equivalence of the final netlist with the RTL

EQUIV_DIR = $(or $(realpath build),$(error no build folder))/checks/$(REV)/equiv

equiv:
	@$(call begin,$(CHECK_DIR)/equiv.txt,Equivalence of the final netlist of revision $(REV) with the RTL)
	@$(call need,$(FINAL_DEF))
	@$(call final_netlist,$(FINAL_DEF),$(CHECK_DIR)/scr_top.final.v)
	@mkdir -p $(EQUIV_DIR)/netlist
	@tclsh tests/netlist/drop_ports.tcl $(CHECK_DIR)/scr_top.final.v $(EQUIV_DIR)/scr_top.ports.v scan_out
	@$(PYTHON) tests/netlist/merge_gate_copies.py $(EQUIV_DIR)/scr_top.ports.v $(EQUIV_DIR)/netlist/scr_top.v | tee -a $(CHECK_DIR)/equiv.txt
	@echo "Proving, log in $(EQUIV_DIR)"
	@( $(call prove_equal,$(EQUIV_DIR),$(LIBS_SLOW),$(abspath $(CHECK_RTL)),scan_out,$(CHECK_CLOCKS),scan_en 0 test_mode 0) ) \
	  > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
	  tail -1 $(EQUIV_DIR)/run.log | tee -a $(CHECK_DIR)/equiv.txt; \
	  echo "Exit status $$status" | tee -a $(CHECK_DIR)/equiv.txt; $(call finish,$(CHECK_DIR)/equiv.txt); exit $$status

# The merge of the clock gate copies on a netlist in which one copy's
# enable comes from another net, which it must refuse
.PHONY: equiv-merge-bad

equiv-merge-bad:
	@$(call begin,$(CHECK_DIR)/equiv_merge_bad.txt,Clock gate copies of revision $(REV) with one enable moved)
	@$(call need,$(EQUIV_DIR)/scr_top.ports.v)
	@mkdir -p $(CHECK_DIR)/merge_bad
	@awk 'BEGIN { done = 0 } /sg13g2_slgcp_1 .*_lane[01]_(west|east)[0-9] / && !done { copy = 1 } \
	  copy && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(scan_en)"); copy = 0; done = 1 } { print }' \
	  $(EQUIV_DIR)/scr_top.ports.v > $(CHECK_DIR)/merge_bad/scr_top.v
	@if $(PYTHON) tests/netlist/merge_gate_copies.py $(CHECK_DIR)/merge_bad/scr_top.v $(CHECK_DIR)/merge_bad/merged.v \
	  > $(CHECK_DIR)/merge_bad/merge.log 2>&1; then \
	  echo "FAIL: the merge took a copy with another enable" | tee -a $(CHECK_DIR)/equiv_merge_bad.txt; exit 1; fi
	@$(call must_fail,$(CHECK_DIR)/merge_bad/merge.log,REFUSED .*GATE trace,$(CHECK_DIR)/equiv_merge_bad.txt)
	@$(call finish,$(CHECK_DIR)/equiv_merge_bad.txt)

# Signal pins of the final layout against those of release 1.1, which
# every later release keeps: name, direction, layer, shape, place and order.
# A copy with one pin moved a row must fail.
PINS_1_1 := tests/pins/release_1_1_$(REV).txt
pin_table = { grep -v '^\#' $(PINS_1_1) | diff - <($(PYTHON) tests/pins/pin_table.py $(1)) > $(2); }

.PHONY: pins-1.1 pins-1.1-bad

pins-1.1:
	@$(call begin,$(CHECK_DIR)/pins_1_1.txt,Signal pins of revision $(REV) against release 1.1)
	@$(call need,$(FINAL_DEF) $(PINS_1_1))
	@if $(call pin_table,$(FINAL_DEF),$(CHECK_DIR)/pins_1_1.diff); then \
	  echo "PASS: $$(grep -vc '^\#' $(PINS_1_1)) signal pins equal release 1.1's" | tee -a $(CHECK_DIR)/pins_1_1.txt; \
	else \
	  head -6 $(CHECK_DIR)/pins_1_1.diff | tee -a $(CHECK_DIR)/pins_1_1.txt; \
	  echo "FAIL: the pins differ from release 1.1" | tee -a $(CHECK_DIR)/pins_1_1.txt; exit 1; \
	fi
	@$(call finish,$(CHECK_DIR)/pins_1_1.txt)

pins-1.1-bad:
	@$(call begin,$(CHECK_DIR)/pins_1_1_bad.txt,Signal pins of revision $(REV) with a west pin moved up a row)
	@$(call need,$(FINAL_DEF) $(PINS_1_1))
	@tclsh tests/pins/move_pin.tcl $(FINAL_DEF) $(CHECK_DIR)/pins_1_1_bad.def 's0_axis_tdata[0]' 3780
	@if $(call pin_table,$(CHECK_DIR)/pins_1_1_bad.def,$(CHECK_DIR)/pins_1_1_bad.diff); then \
	  echo "FAIL: the moved pin passed" | tee -a $(CHECK_DIR)/pins_1_1_bad.txt; exit 1; fi
	@$(call must_fail,$(CHECK_DIR)/pins_1_1_bad.diff,s0_axis_tdata\[0\],$(CHECK_DIR)/pins_1_1_bad.txt)
	@$(call finish,$(CHECK_DIR)/pins_1_1_bad.txt)

# Hand-off views against those of an earlier release. Give the folder of
# that release's views of the same revision and its name, for example
# make REV=b handoff-compare HANDOFF_EARLIER=/path/to/release_2_0/scr_b/handoff HANDOFF_RELEASE=2.0
# The comparison fails with 1 where the abstract differs and with 2 on an
# unreadable view.
HANDOFF_EARLIER ?=
HANDOFF_RELEASE ?= 2.0

.PHONY: handoff-compare

handoff-compare:
	@test -n "$(HANDOFF_EARLIER)" || { echo "FAIL: HANDOFF_EARLIER is empty, give the folder of release $(HANDOFF_RELEASE)'s hand-off views of revision $(REV) on the command line"; exit 1; }
	@$(call begin,$(CHECK_DIR)/handoff_compare.txt,Hand-off views of revision $(REV) against release $(HANDOFF_RELEASE))
	@$(PYTHON) tests/handoff/compare_release.py $(HANDOFF_EARLIER)/ $(REV_DIR)/handoff | tee -a $(CHECK_DIR)/handoff_compare.txt; \
	  status=$$?; $(call finish,$(CHECK_DIR)/handoff_compare.txt); exit $$status

# Mutants of the colour killer, each caught by the bench
.PHONY: killer-mutants killer-mutants-weak

killer-mutants:
	@$(call begin,$(CHECK_ROOT)/killer_mutants.txt,Mutants of the colour killer against the bench)
	@tests/killer_mutants/run.sh 2>&1 | tee -a $(CHECK_ROOT)/killer_mutants.txt
	@$(call finish,$(CHECK_ROOT)/killer_mutants.txt)

# The same mutants against a bench left without any check of the colour killer.
# This passes only when the unchanged design passes and some mutants survive.
killer-mutants-weak:
	@$(call begin,$(CHECK_ROOT)/killer_mutants_weak.txt,Mutants of the colour killer against a bench without any check of it)
	@if tests/killer_mutants/run.sh --weak-bench 2>&1 | tee -a $(CHECK_ROOT)/killer_mutants_weak.txt; then \
	  echo "FAIL: the weak bench caught every mutant" | tee -a $(CHECK_ROOT)/killer_mutants_weak.txt; exit 1; \
	fi; \
	grep -q '^PASS none' $(CHECK_ROOT)/killer_mutants_weak.txt && grep -q '^survivors: ' $(CHECK_ROOT)/killer_mutants_weak.txt \
	  || { echo "FAIL: the weak run failed without survivors, or the unchanged design failed" | tee -a $(CHECK_ROOT)/killer_mutants_weak.txt; exit 1; }
	@echo "PASS: mutants survive the weak bench" | tee -a $(CHECK_ROOT)/killer_mutants_weak.txt
	@$(call finish,$(CHECK_ROOT)/killer_mutants_weak.txt)

# Setup paths of the final layout by class, the worst paths and each
# SRAM's slacks and lead, at one corner (PATHS_CORNER, slow or fast) with
# sign-off's parasitics of the run that PATHS_PARASITICS names. Written to
# build/checks/REV/paths_CORNER.*.tsv.
PATHS_PARASITICS ?= $(CLOCK_PARASITICS)
PATHS_WORST ?= 20
PATHS_CORNER ?= slow
PATHS_SPEF = $(PATHS_PARASITICS)/$(if $(filter fast,$(PATHS_CORNER)),fast_1p32V_m40C,slow_1p08V_125C).spef
PATHS_LIBS = $(if $(filter fast,$(PATHS_CORNER)),$(LIBS_FAST),$(LIBS_SLOW))

.PHONY: timing-paths
timing-paths:
	@$(call begin,$(CHECK_DIR)/paths_$(PATHS_CORNER).txt,Setup paths of revision $(REV) at the $(PATHS_CORNER) corner)
	@$(call need,$(FINAL_DEF) $(PATHS_SPEF))
	@PATHS_DEF=$(FINAL_DEF) PATHS_SPEF=$(PATHS_SPEF) PATHS_LIBS="$(PATHS_LIBS)" \
	  PATHS_OUT=$(CHECK_DIR)/paths_$(PATHS_CORNER) PATHS_WORST=$(PATHS_WORST) \
	  $(call open_session,tests/timing_paths/timing_paths.tcl) > $(CHECK_DIR)/paths_$(PATHS_CORNER).log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/paths_$(PATHS_CORNER).log; exit 1; }
	@grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license\|^Copyright' $(CHECK_DIR)/paths_$(PATHS_CORNER).log \
	  | tee -a $(CHECK_DIR)/paths_$(PATHS_CORNER).txt
	@$(call finish,$(CHECK_DIR)/paths_$(PATHS_CORNER).txt)

# Revision C's line-store bench on its RTL: every run of its own in
# signoff/scr_c.toml, each ending in BENCH PASS
STORE_DIR := $(CHECK_ROOT)/c
.PHONY: store-bench store-assertions-bad

store-bench:
	@$(call begin,$(STORE_DIR)/store_bench.txt,Line-store bench of revision C)
	@tests/store_schedule/run.sh --build $(STORE_DIR)/store_bench 2>&1 | tee -a $(STORE_DIR)/store_bench.txt; \
	  status=$$?; $(call finish,$(STORE_DIR)/store_bench.txt); exit $$status

# Each line-store assertion must stop the bench on a copy of the RTL whose
# schedule is broken where it looks, and the unchanged copy must pass
store-assertions-bad:
	@$(call begin,$(STORE_DIR)/store_assertions_bad.txt,Line-store assertions of revision C on broken schedules)
	@tests/store_schedule/assertions_bad.sh --build $(STORE_DIR)/store_assertions_bad 2>&1 \
	  | tee -a $(STORE_DIR)/store_assertions_bad.txt; status=$$?; $(call finish,$(STORE_DIR)/store_assertions_bad.txt); exit $$status

# Signal pins of a revision on an outline of its own against release 1.1:
# the same pins, directions, layers and shapes, each on its edge and in its
# order along it. A copy with one west pin moved past its neighbours must
# fail.
pins_by_edge = $(PYTHON) tests/pins/compare_edges.py tests/pins/release_1_1_a.txt \
  $(shell awk 'BEGIN { printf "%.0f %.0f", $(DIE_WIDTH_a) * 1000, $(DIE_HEIGHT_a) * 1000 }') $(1)

.PHONY: pins-edges pins-edges-bad

pins-edges:
	@$(call begin,$(CHECK_DIR)/pins_edges.txt,Signal pins of revision $(REV) against release 1.1 by edge and order)
	@$(call need,$(FINAL_DEF))
	@$(call pins_by_edge,$(FINAL_DEF)) | tee -a $(CHECK_DIR)/pins_edges.txt
	@$(call finish,$(CHECK_DIR)/pins_edges.txt)

pins-edges-bad:
	@$(call begin,$(CHECK_DIR)/pins_edges_bad.txt,Signal pins of revision $(REV) with a west pin moved past its neighbours)
	@$(call need,$(FINAL_DEF))
	@tclsh tests/pins/move_pin.tcl $(FINAL_DEF) $(CHECK_DIR)/pins_edges_bad.def 's0_axis_tdata[0]' 30000
	@if $(call pins_by_edge,$(CHECK_DIR)/pins_edges_bad.def) > $(CHECK_DIR)/pins_edges_bad.log; then \
	  echo "FAIL: the moved pin passed" | tee -a $(CHECK_DIR)/pins_edges_bad.txt; exit 1; fi
	@$(call must_fail,$(CHECK_DIR)/pins_edges_bad.log,west edge,$(CHECK_DIR)/pins_edges_bad.txt)
	@$(call finish,$(CHECK_DIR)/pins_edges_bad.txt)
# Clock trees with the ECO stage's corner parasitics against sign-off's on
# the final layout: the skew and mean insertion delay of each clock within
# CORRELATE_LIMIT at each corner. The bad run gives the slow corner the
# fast corner's parasitics and must fail.
CORRELATE_LIMIT := 0.01
CORRELATE_SPEFS ?= $(REV_DIR)/eco
correlate_signoff = $(CLOCK_PARASITICS)/$(if $(filter fast,$(1)),fast_1p32V_m40C,slow_1p08V_125C).spef

# Compare one corner: $(call correlate_corner,CORNER,LIBRARIES,SPEF,REPORT)
correlate_corner = CORRELATE_CORNER=$(1) CORRELATE_LIBS="$(2)" CORRELATE_DEF=$(FINAL_DEF) CORRELATE_SPEF=$(3) \
  CORRELATE_SIGNOFF_SPEF=$(call correlate_signoff,$(1)) CORRELATE_LIMIT=$(CORRELATE_LIMIT) CORRELATE_CLOCKS="$(CHECK_CLOCKS)" \
  CORRELATE_UNLOADED=$(HANDOFF_UNLOADED) CORRELATE_REPORT=$(4) $(call open_session,tests/clock_report/correlate.tcl) > $(4).log 2>&1 \
  || { grep -q '^FAIL' $(4) 2>/dev/null || tail -5 $(4).log; false; }

.PHONY: correlate correlate-bad

correlate:
	@$(call begin,$(CHECK_DIR)/correlate.txt,Clock trees of revision $(REV) with the flow's corner parasitics against sign-off's)
	@$(call need,$(FINAL_DEF) $(CORRELATE_SPEFS)_slow.spef $(CORRELATE_SPEFS)_fast.spef $(call correlate_signoff,slow) $(call correlate_signoff,fast))
	@status=0; \
	  $(call correlate_corner,slow,$(LIBS_SLOW),$(CORRELATE_SPEFS)_slow.spef,$(CHECK_DIR)/correlate_slow.txt) || status=1; \
	  $(call correlate_corner,fast,$(LIBS_FAST),$(CORRELATE_SPEFS)_fast.spef,$(CHECK_DIR)/correlate_fast.txt) || status=1; \
	  cat $(CHECK_DIR)/correlate_slow.txt $(CHECK_DIR)/correlate_fast.txt 2>/dev/null | tee -a $(CHECK_DIR)/correlate.txt; \
	  $(call finish,$(CHECK_DIR)/correlate.txt); exit $$status

correlate-bad:
	@$(call begin,$(CHECK_DIR)/correlate_bad.txt,Slow-corner clock trees of revision $(REV) with the fast corner's parasitics)
	@$(call need,$(FINAL_DEF) $(CORRELATE_SPEFS)_fast.spef $(call correlate_signoff,slow))
	@if $(call correlate_corner,slow,$(LIBS_SLOW),$(CORRELATE_SPEFS)_fast.spef,$(CHECK_DIR)/correlate_bad_run.txt); then \
	  echo "FAIL: the fast corner's parasitics passed at the slow corner" | tee -a $(CHECK_DIR)/correlate_bad.txt; exit 1; fi
	@$(call must_fail,$(CHECK_DIR)/correlate_bad_run.txt,^FAIL slow core_clk mean,$(CHECK_DIR)/correlate_bad.txt)
	@$(call finish,$(CHECK_DIR)/correlate_bad.txt)
