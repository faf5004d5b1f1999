# Sandstone-SCR constraints, scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fs_clk -period 40.0 [get_ports fs_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks fs_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fs_clk]

# Chain 15 holds every fs_clk register and chains 0 to 14 only core_clk
# registers, so no path joins the two domains in shift either.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# In shift mode every scan flip-flop takes SCD, the clock gates are held
# open and the reset synchronizer is bypassed, so both test controls are
# held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fsb_n2s_out* fsb_s2n_out*}]

# Streams and bus
# In shift mode the registers take SCD, so the streams and the bus carry no
# data. Their ports are bounded by one shift period instead of a port budget.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {s0_axis_* s1_axis_* fsb_n2s_in* fsb_s2n_in*}]
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {m0_axis_* m1_axis_* fsb_n2s_out* fsb_s2n_out*}]

# Scan ports
# The specification gives the chains no port budget, so the tester's side is
# bounded here: half a shift period from scan_in to the first register of a
# chain and from the last register to scan_out.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 20.0 -to [get_ports scan_out*]

# Reset
# In test mode core_rst_n reaches every register directly and the tester
# changes it away from the shift edges, so its path from the pin is bounded
# by the function-mode core_clk period (6.666 ns) instead of being timed against an
# edge.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports core_rst_n]

# The tester holds the pin steady around every shift edge, so no hold or
# removal check applies from it.
set_false_path -hold -from [get_ports core_rst_n]
