# Simulator and equivalence checker of the checks

SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck
REFERENCE_TOOL := gatesyn

# Gate-level simulation from X with the kit's models, their specify blocks
# off and the SRAMs' functional view: $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS)
simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
  -nospecify --timescale 1ns/10ps -DFUNCTIONAL $(3)

# Four-state RTL simulation, with the same models for the clock gate cell
# and the SRAMs: $(call simulate_rtl,FILE_LIST,TOP,PLUSARGS)
simulate_rtl = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
  -nospecify -DFUNCTIONAL $(3)

# Equivalence of FOLDER/netlist/scr_top.v with the RTL. The checker refuses
# linked paths and inputs in its working folder, so FOLDER must be a real
# path and the inputs lie one folder below it.
# $(call prove_equal,FOLDER,LIBERTY,RTL_FILES,REMOVED_PORTS,CLOCKS,CONSTANTS)
prove_equal = mkdir -p $(1)/reference \
  && $(REFERENCE_TOOL) ref --top scr_top --threads $(CHECK_THREADS) $(foreach lib,$(2),--lib $(lib)) \
     $(foreach port,$(4),--remove-port $(port)) --findings $(1)/reference/findings.txt \
     -o $(1)/reference/scr_top.ref.v $(3) \
  && tclsh tools/equiv_job.tcl $(1)/job.yaml "$(2)" "$(5)" "$(6)" $(CHECK_THREADS) \
  && cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml

# Equivalence of FOLDER/netlist/scr_top.v with the netlist
# FOLDER/reference/scr_top.v, under the same rules as prove_equal:
# $(call prove_netlists_equal,FOLDER,LIBERTY,CLOCKS,CONSTANTS)
prove_netlists_equal = tclsh tools/equiv_job.tcl $(1)/job.yaml "$(2)" "$(3)" "$(4)" $(CHECK_THREADS) reference/scr_top.v \
  && cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml
