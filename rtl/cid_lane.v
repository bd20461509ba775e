// one correlator lane: I and Q accumulators and their hold register
module cid_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        sum_enable,
    input  wire        first,
    input  wire        load,
    input  wire        chip,
    input  wire [12:0] residual_i,
    input  wire [12:0] residual_q,
    output reg  [21:0] hold_i,
    output reg  [21:0] hold_q
);

    reg  [21:0] sum_i;
    reg  [21:0] sum_q;
    wire [21:0] base_i;
    wire [21:0] base_q;
    wire [21:0] term_i;
    wire [21:0] term_q;
    wire        sum_clk;
    wire        hold_clk;

    // chip 1 subtracts: add the inverted residual with a carry in
    assign term_i = {{9{residual_i[12]}}, residual_i} ^ {22{chip}};
    assign term_q = {{9{residual_q[12]}}, residual_q} ^ {22{chip}};
    assign base_i = first ? 22'd0 : sum_i;
    assign base_q = first ? 22'd0 : sum_q;

    // sum gate
    cid_clock_gate u_gate_sum (
        .clk(clk),
        .enable(sum_enable),
        .scan_en(scan_en),
        .gated_clk(sum_clk)
    );

    // The sums stop between passes. Their stale values never reach the hold
    // registers, because every pass starts with first.
    always @(posedge sum_clk) begin
        sum_i <= base_i + term_i + {21'd0, chip};
        sum_q <= base_q + term_q + {21'd0, chip};
    end

    // hold register
    cid_clock_gate u_hold_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_i <= sum_i;
        hold_q <= sum_q;
    end

endmodule
