# cid_top, scan shift mode
source /opt/signoff/sdc.tcl

# Shift clock
# The tester drives clk and pclk from one 25 MHz source, in phase, so paths between them are
# timed as between two edges of one clock.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Test mode
# test_mode is held at 1 while shifting, which holds every internal reset released.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Timing views are written without the clock ports' driver, as at the slice
if {![info exists ::cid_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
}
set_load 0.020 [all_outputs]

# Grade
source [file join [file dirname [info script]] grade.tcl]

set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Scan chains and enable, east edge
# Chain 3 holds the APB registers and runs on pclk. Every other chain, the slices' included, is on clk.
set core_scan_in [lmap chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {string cat scan_in\[$chain\]}]
set core_scan_out [lmap chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {string cat scan_out\[$chain\]}]
set_input_delay {*}$clk_edge -max 16.0 [get_ports [list scan_en {*}$core_scan_in]]
set_input_delay {*}$clk_edge -min 0.0 [get_ports [list scan_en {*}$core_scan_in]]
set_output_delay {*}$clk_edge -max 16.0 [get_ports $core_scan_out]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$pclk_edge -max 16.0 [get_ports {scan_in[3]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$pclk_edge -max 16.0 [get_ports {scan_out[3]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[3]}]

# Functional ports, held to the tester's budget
set_input_delay {*}$clk_edge -max 16.0 [get_ports {smp_valid smp_first smp_last smp_tag* smp_i* smp_q* rpt_ready}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {smp_valid smp_first smp_last smp_tag* smp_i* smp_q* rpt_ready}]
set_output_delay {*}$clk_edge -max 16.0 [get_ports {smp_ready rpt_valid rpt_data* irq}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {smp_ready rpt_valid rpt_data* irq}]
set_input_delay {*}$pclk_edge -max 16.0 [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set_output_delay {*}$pclk_edge -max 16.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {prdata* pready pslverr}]

# Resets
# Both resets are asynchronous and reach only reset synchronizers, whose outputs test_mode holds
# released here. Assertion keeps the functional bounds, and removal is not checked.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
