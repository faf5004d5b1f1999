# Layout settings of Sandstone-SCR, by stage

# Kit and views, the ones that sign-off reads: the platform's standard
# cells and macros where it has them, else the kit's
export KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LINE_STORE_CELL_a := RM_IHPSG13_1P_512x32_c2_bm_bist
LINE_STORE_CELL_b := RM_IHPSG13_1P_512x32_c2_bm_bist
LINE_STORE_CELL_c := RM_IHPSG13_1P_1024x32_c2_bm_bist
export LINE_STORE_CELL := $(LINE_STORE_CELL_$(REV))
export COEFFICIENT_CELL := RM_IHPSG13_1P_64x64_c2_bm_bist
export SRAM_CELLS := $(LINE_STORE_CELL) $(COEFFICIENT_CELL)
sram_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)) $(KIT_REF)/sg13g2_sram/$(2)/$(1))
export SRAM_LEFS := $(foreach sram,$(SRAM_CELLS),$(call sram_view,$(sram).lef,lef))
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl

# Timing corners, the slow one first. The SRAMs' timing comes from the kit:
# the platform's copy of the 64x64 view writes the A_DOUT capacitance limit
# as the string "6.4e-14", which not every reader takes for 64 fF, and the
# kit's copy gives 0.064 pF with the same tables.
export CORNERS := slow fast
export LIBS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*

# Floorplan
DIE_WIDTH_a := 2476.8
DIE_WIDTH_b := 2303.4
DIE_WIDTH_c := 2444.64
DIE_HEIGHT_a := 1769.04
DIE_HEIGHT_b := 1769.04
DIE_HEIGHT_c := 1742.58
export DIE_WIDTH := $(DIE_WIDTH_$(REV))
export DIE_HEIGHT := $(DIE_HEIGHT_$(REV))
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42
export SIGNAL_LAYERS := Metal2-Metal5
export MACRO_HALO := 20
export CORE_MARGIN_Y := 3.78
export CENTRE_ROW_GAP := 2.0
export REVISION_A_WIDTH := 2476.8
export MAX_UTILIZATION := 65

# Power grid
export RAIL_WIDTH := 0.44
export TOP_STRAP_WIDTH := 3.0
export TOP_STRAP_PITCH := 75.6
export TOP_STRAP_OFFSET := 18.9
export MACRO_STRAP_WIDTH := 1.5
export MACRO_STRAP_PITCH := 12.0
export MACRO_STRAP_OFFSET := 2.0

# Placement
export PLACE_DENSITY := 0.62
export PASS_BANK_HEIGHT := 90
export SCAN_CHAINS := 16
export SYNC_FIRST_STAGES := *u_reset_sync.*stage1_q*

# Spare cells; the east clusters stand within this distance of the east edge
export SPARE_EAST_REACH := 150

# Clock tree
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export FS_CTS_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRUNK_BUFFER := sg13g2_buf_16
export CLOCK_DELAY_BUFFER := sg13g2_buf_8
export CLOCK_TRIM_BUFFERS := sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
export CLOCK_TAP_TOLERANCE := 0.05
export CLOCK_EAST_TAPS := 3
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 100
export CLOCK_TRUNK_DELAY := 4
export SRAM_CLOCK_LEAD := 1.1
export SRAM_CLOCK_WINDOWS := RM_IHPSG13_1P_512x32_c2_bm_bist 1.00 1.30 RM_IHPSG13_1P_64x64_c2_bm_bist 1.00 1.30 \
  RM_IHPSG13_1P_1024x32_c2_bm_bist 0.85 3.10

# Tree pads, in every revision since release 4.1 (revision C's step): the buffers that pad early clock subtrees, the
# percentile of register arrivals that they aim at, the least gap that a
# pad closes, the sizes that a leaf and another tree buffer may take, and
# the bound on the slow-corner slew at its loads (sign-off holds a
# register's clock slew to 0.15 ns at the typical corner)
export CLOCK_PAD_BUFFERS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CLOCK_PAD_AIM := 0.995
export CLOCK_PAD_LEAST := 0.03
export CLOCK_LEAF_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_NODE_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_MAX_SLEW := 0.2

# Late tree buffers that drive buffers may take a larger size in revision
# B, whose latest registers sit behind gated subtrees with buf_4 and buf_8
# roots (spread 0.172 ns in B45 without, 0.141 ns in B46 with). In A and C
# the same sizing made the early side earlier (A45 0.138 against A46
# 0.159 ns, C44 0.133 against C45 0.158 ns).
CLOCK_NODE_UPSIZE_a := 0
CLOCK_NODE_UPSIZE_b := 1
CLOCK_NODE_UPSIZE_c := 0
export CLOCK_NODE_UPSIZE := $(CLOCK_NODE_UPSIZE_$(REV))
export ECO_TREE_SIZING := 1

# Passes of the ECO stage, each on the extracted routes of the pass before
# it. The first ECO_SIZE_PASSES size the tree (tree_pad.tcl), and the first
# ECO_PAD_PASSES of those also pad early subtrees. Every pass after
# ECO_PAD_PASSES ends with the end sizing (tree_ends.tcl), which sizes the
# cells above the registers at either end of the spread: up to
# CLOCK_ENDS_STEPS changes, each among the CLOCK_ENDS_LEVELS tree cells
# nearest the register.
#
# Revision B takes four passes. In B53 the first pass's sizing and pads
# left the registers' spread at 0.132 ns before routing and 0.177 ns after
# it, and the second pass, which only sizes, could not raise the early
# side: its subtrees already stood on the smallest leaf and node sizes.
# With pads in the second pass as well (B54) the spread came to 0.151 ns,
# its late end behind pads and leaves that the third pass had sized and
# that came out about 0.01 ns later once the pass had routed them. The
# end sizing in the third pass (B55) saw that pass's routes, on which those
# registers were not yet the late end, and changed one cell. B's fourth
# pass therefore only sizes the ends, on the routes of the third.
ECO_PASSES_a := eco eco
ECO_PASSES_b := eco eco eco eco
ECO_PASSES_c := eco eco
ECO_SIZE_PASSES_a := 2
ECO_SIZE_PASSES_b := 3
ECO_SIZE_PASSES_c := 2
ECO_PAD_PASSES_a := 1
ECO_PAD_PASSES_b := 2
ECO_PAD_PASSES_c := 1
ECO_PASSES := $(ECO_PASSES_$(REV))
export ECO_SIZE_PASSES := $(ECO_SIZE_PASSES_$(REV))
export ECO_PAD_PASSES := $(ECO_PAD_PASSES_$(REV))
# Steps of the ECO stage after its passes: revision C turns the cells of
# its list in their rows and routes their nets again (cell_flip.tcl)
ECO_FIXES_c := cell_flip
ECO_FIXES := $(ECO_FIXES_$(REV))
CELL_FLIPS_c := flow/cell_flips_c.txt
export CELL_FLIPS := $(CELL_FLIPS_$(REV))
export CLOCK_ENDS_STEPS := 40
export CLOCK_ENDS_LEVELS := 2

# Timing repair; the slew and load margins cover what extraction adds to
# the estimates
export SETUP_MARGIN := 0.05
export LAYOUT_MAX_SLEW := 1.0
export HOLD_MARGIN := 0.1
export SLEW_MARGIN := 20
export CAP_MARGIN := 10

# Repair on the extracted routes. Its hold margin is smaller than the
# earlier stages', since it works on extracted wires: it mends the endpoints
# that extraction puts near a miss, while the earlier margin would pad every
# short scan link once more.
export ECO_HOLD_MARGIN := 0.05
# An input's first cell farther than this from its pin (um) is moved to it;
# the port nets of A and B reach 240 um at most
export PORT_CELL_REACH := 300
export ECO_SETUP_MARGIN := 0.3

# Routing
export ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PORT_DIODE := sg13g2_antennanp
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final views; the extraction rules serve the hand-off SPEF and the clock report
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export EXTRACTION_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(SRAM_CELLS),$(call sram_view,$(sram).gds,gds))
