# cid_top, functional mode
source /opt/signoff/sdc.tcl

# Core and APB clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Test pins
# Scan shift and test mode are off in functional use. The shift mode times scan_en as a port.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Sample bus, west edge
set_input_delay {*}$clk_edge -max 5.2 [get_ports {smp_valid smp_first smp_last smp_tag* smp_i* smp_q*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {smp_valid smp_first smp_last smp_tag* smp_i* smp_q*}]
set_output_delay {*}$clk_edge -max 5.2 [get_ports smp_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports smp_ready]

# Report stream and interrupt, north edge
set_input_delay {*}$clk_edge -max 3.6 [get_ports rpt_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$clk_edge -max 3.6 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$clk_edge -max 3.2 [get_ports irq]
set_output_delay {*}$clk_edge -min 0.0 [get_ports irq]

# APB, north edge
set_input_delay {*}$pclk_edge -max 10.0 [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set_output_delay {*}$pclk_edge -max 10.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {prdata* pready pslverr}]

# Scan chains, east edge
# Chain 3 holds the APB registers and runs on pclk. Every other chain, the slices' included, is on clk.
set core_scan_in [lmap chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {string cat scan_in\[$chain\]}]
set core_scan_out [lmap chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {string cat scan_out\[$chain\]}]
set_input_delay {*}$clk_edge -max 3.2 [get_ports $core_scan_in]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$clk_edge -max 3.2 [get_ports $core_scan_out]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$pclk_edge -max 3.2 [get_ports {scan_in[3]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$pclk_edge -max 3.2 [get_ports {scan_out[3]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[3]}]

# Resets
# Both resets are asynchronous and reach only reset synchronizers, in the top and in every slice.
# Assertion is bounded to one period of the reset's own clock (7.14 ns for clk at the 140 MHz
# grade), so that every synchronizer in the block sees the reset within the same cycle, and
# removal is not checked, because the synchronizers retime the release.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are unrelated. Settings, status and counters cross by a request and acknowledge
# through two-flop synchronizers, with the data held still while the request is up. The data is
# read at least two destination cycles after the request changes (14.28 ns at clk, 50 ns at
# pclk), so a bound of one core period, 7.14 ns at the 140 MHz grade, keeps a full period of margin.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning; the bounds above keep the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
