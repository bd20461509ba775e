# cid_slice, scan shift mode
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test mode
# test_mode is held at 1 while shifting, which holds every internal reset released.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains and enable
# The top carries them from its east edge to the slice pins, which adds 1.2 ns to the tester's
# 16 ns budget.
set_input_delay {*}$clk_edge -max 17.2 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_edge -max 17.2 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# Functional ports, registered on both sides
# Half of the shift period is left outside, as half of the core period is in functional mode.
set_input_delay {*}$clk_edge -max 20.0 [get_ports {bin_valid bin_first bin_last bin_tag* bin_dump bin_i* bin_q*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {bin_valid bin_first bin_last bin_tag* bin_dump bin_i* bin_q*}]
set_input_delay {*}$clk_edge -max 20.0 [get_ports {run_grant lsum_ready cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {run_grant lsum_ready cfg_valid cfg_addr* cfg_data*}]
set_output_delay {*}$clk_edge -max 20.0 [get_ports {bin_ready run_req lsum_valid lsum_head lsum_data*}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {bin_ready run_req lsum_valid lsum_head lsum_data*}]
set_output_delay {*}$clk_edge -max 20.0 [get_ports {stat_busy stat_drop stat_unlock}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {stat_busy stat_drop stat_unlock}]

# Reset
# rst_n reaches only the slice's reset synchronizer, whose release is retimed to clk. Its
# assertion is bounded as in functional mode, and removal is not checked.
set_max_delay 3.57 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
