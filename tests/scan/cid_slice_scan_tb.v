// Scan shift through the four chains of the placed slice
`timescale 1ns / 1ps

module cid_slice_scan_tb;

    wire       clock;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    scan_checker #(.CHAINS(4)) shifter (
        .clock(clock),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    cid_slice dut (
        .clk(clock),
        .rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bin_valid(1'b0),
        .bin_ready(),
        .bin_first(1'b0),
        .bin_last(1'b0),
        .bin_tag(3'd0),
        .bin_dump(1'b0),
        .bin_i(12'd0),
        .bin_q(12'd0),
        .run_req(),
        .run_grant(1'b0),
        .lsum_valid(),
        .lsum_ready(1'b0),
        .lsum_head(),
        .lsum_data(),
        .cfg_valid(1'b0),
        .cfg_addr(4'd0),
        .cfg_data(32'd0),
        .stat_busy(),
        .stat_drop(),
        .stat_unlock()
    );

endmodule
