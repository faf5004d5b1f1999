# Sandstone-SCR constraints, function mode

# Clocks: core_clk at 150 MHz (release 3.0; 8.0 ns up to release 2.0)
set core_period 6.666
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fs_clk -period 7.518 [get_ports fs_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks fs_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fs_clk]

# The clocks are asynchronous, but fs_clk reaches only the frame-store bus
# registers, which neither read nor feed a core_clk register. With no path
# between the domains there is nothing for clock groups to cut.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# In function mode the scan flip-flops take D and the reset synchronizer
# drives the lanes, so both test controls are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fsb_n2s_out* fsb_s2n_out*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fs_outside [at_mean_arrival fs_clk]

# West input streams
set west_inputs [get_ports {s0_axis_* s1_axis_*}]
set_input_delay {*}$core_outside -max 3.2 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# East output streams
set east_outputs [get_ports {m0_axis_* m1_axis_*}]
set_output_delay {*}$core_outside -max 3.6 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# Frame-store bus
set bus_inputs [get_ports {fsb_n2s_in* fsb_s2n_in*}]
set bus_outputs [get_ports {fsb_n2s_out* fsb_s2n_out*}]
set_input_delay {*}$fs_outside -max 3.75 $bus_inputs
set_input_delay {*}$fs_outside -min 0.0 $bus_inputs
set_output_delay {*}$fs_outside -max 3.75 $bus_outputs
set_output_delay {*}$fs_outside -min 0.0 $bus_outputs

# Line-store reads of revision C
# The 1024 x 32 macro's clock to output is longer than the period. Its read
# data registers load only at the second edge after a read, and the port is
# idle at the first edge (an RTL assertion checks it in every bench run), so
# the paths from the macro take two cycles and are held at the launch edge.
set two_cycle_macros [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist" *]
if {[llength $two_cycle_macros] > 0} {
  set_multicycle_path 2 -setup -from $two_cycle_macros
  set_multicycle_path 1 -hold -from $two_cycle_macros
}

# Scan ports
# The chains serve only in shift mode. Here scan_in reaches nothing but SCD
# pins that scan_en deselects and scan_out repeats a register, so both are
# bounded by one core_clk period instead of a port budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]

# The tester moves scan_in only in test mode, so no hold check applies from it.
set_false_path -hold -from [get_ports scan_in*]

# Nothing outside reads scan_out in function mode, so no hold check applies to it.
set_false_path -hold -to [get_ports scan_out*]

# Reset
# core_rst_n is asserted without a clock and released through the two-stage
# synchronizer, so its path from the pin is bounded by one core_clk period
# instead of being timed against an edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]

# The pin changes at any time, so no hold or removal check applies from it.
set_false_path -hold -from [get_ports core_rst_n]
