// Gold code generator: two 9-bit LFSRs and the window of L chips for the lanes.
// Before a burst's first pass the window is filled from the seeds in L steps.
// During pass q it shifts by one chip a sample, and at sample L it holds the
// window of pass q + 1, which is captured together with both LFSR states and
// loaded back at the end of the pass, so the next pass starts without a gap.
module cid_code_gen #(
    parameter integer LANES = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire [8:0]       taps_a,
    input  wire [8:0]       taps_b,
    input  wire [8:0]       seed_a,
    input  wire [8:0]       seed_b,
    input  wire             fill_start,
    input  wire             advance,
    input  wire             capture,
    input  wire             reload,
    output reg              filling,
    output reg  [LANES-1:0] window
);

    localparam [5:0] FILL_STEPS = LANES[5:0];

    reg  [8:0]       state_a;
    reg  [8:0]       state_b;
    reg  [8:0]       next_pass_a;
    reg  [8:0]       next_pass_b;
    reg  [LANES-1:0] next_pass_window;
    reg  [5:0]       fill_count;

    wire [8:0]       step_a = {^(state_a & taps_a), state_a[8:1]};
    wire [8:0]       step_b = {^(state_b & taps_b), state_b[8:1]};
    wire             chip = state_a[0] ^ state_b[0];
    wire [LANES-1:0] shifted = {chip, window[LANES-1:1]};

    // The gate also opens during a reset, so that the flops behind it take
    // their reset values even where a simulation starts with the reset low.
    reg        reset_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_tail <= 1'b1;
        end else begin
            reset_tail <= 1'b0;
        end
    end

    // gate
    wire             code_enable = fill_start || filling || advance || reload || capture
                                || reset_tail;
    wire             code_clk;

    cid_clock_gate u_gate_code (
        .clk(clk),
        .enable(code_enable),
        .scan_en(scan_en),
        .gated_clk(code_clk)
    );

    // fill count
    always @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
            filling <= 1'b0;
            fill_count <= 6'd0;
        end else if (fill_start) begin
            filling <= 1'b1;
            fill_count <= FILL_STEPS;
        end else if (filling) begin
            filling <= fill_count != 6'd1;
            fill_count <= fill_count - 6'd1;
        end
    end

    // generators and window
    always @(posedge code_clk) begin
        if (fill_start) begin
            state_a <= seed_a;
            state_b <= seed_b;
        end else if (reload) begin
            state_a <= next_pass_a;
            state_b <= next_pass_b;
            window <= next_pass_window;
        end else if (filling || advance) begin
            state_a <= step_a;
            state_b <= step_b;
            window <= shifted;
        end
    end

    // next pass
    always @(posedge code_clk) begin
        if (capture) begin
            next_pass_a <= state_a;
            next_pass_b <= state_b;
            next_pass_window <= window;
        end
    end

endmodule
