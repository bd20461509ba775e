# cid_slice, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# Scan shift and test mode are off in functional use. The shift mode times scan_en as a port.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Timing views of the slice are written without the clock port's driver, because the view
# would count that driver into every arc. The view step sets cid_timing_view first.
if {![info exists ::cid_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# Grade
source [file join [file dirname [info script]] grade.tcl]

set clk_edge [at_mean_arrival clk]

# Burst in, pass start, lane-sum pull and settings
# Every port is registered on both sides of the boundary, and about half the period is left
# outside.
set_input_delay {*}$clk_edge -max 4.0 [get_ports {bin_valid bin_first bin_last bin_tag* bin_dump bin_i* bin_q*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {bin_valid bin_first bin_last bin_tag* bin_dump bin_i* bin_q*}]
set_input_delay {*}$clk_edge -max 4.0 [get_ports {run_grant lsum_ready cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {run_grant lsum_ready cfg_valid cfg_addr* cfg_data*}]

# Ready, pass request, lane sums and status
set_output_delay {*}$clk_edge -max 4.0 [get_ports {bin_ready run_req lsum_valid lsum_head lsum_data*}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {bin_ready run_req lsum_valid lsum_head lsum_data*}]
set_output_delay {*}$clk_edge -max 4.0 [get_ports {stat_busy stat_drop stat_unlock}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {stat_busy stat_drop stat_unlock}]

# Scan chains
# The top carries the chains from its east edge to the slice pins, which adds 1.2 ns to the
# top's own 3.2 ns scan budget. The slice's registers also see the clock about 0.9 ns ahead
# of the top's mean arrival, from which the top's budget counts, so a scan input has 0.9 ns
# less inside the slice (flat timing of a 140 MHz build missed by 0.083 ns there). Outputs
# gain that time and keep 4.4 ns.
set_input_delay {*}$clk_edge -max 5.3 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 4.4 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# Reset
# rst_n reaches only the slice's reset synchronizer, whose release is retimed to clk. Its
# assertion is bounded to the slice's half of the top's 7.14 ns, and removal is not checked.
set_max_delay 3.57 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
