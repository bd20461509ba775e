// Scan shift through the twenty chains of the placed top, slices included
`timescale 1ns / 1ps

module cid_top_scan_tb;

    wire        clock;
    wire [19:0] scan_in;
    wire [19:0] scan_out;

    scan_checker #(.CHAINS(20)) shifter (
        .clock(clock),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Both clock ports carry the shift clock in phase, as the tester drives them.
    cid_top dut (
        .clk(clock),
        .rst_n(1'b1),
        .pclk(clock),
        .presetn(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .smp_valid(1'b0),
        .smp_ready(),
        .smp_first(1'b0),
        .smp_last(1'b0),
        .smp_tag(3'd0),
        .smp_i(12'd0),
        .smp_q(12'd0),
        .rpt_valid(),
        .rpt_ready(1'b0),
        .rpt_data(),
        .irq(),
        .paddr(12'd0),
        .psel(1'b0),
        .penable(1'b0),
        .pwrite(1'b0),
        .pwdata(32'd0),
        .pstrb(4'd0),
        .pprot(3'd0),
        .prdata(),
        .pready(),
        .pslverr()
    );

endmodule
