// Power, peak and noise sum of each dump, with one context per slice.
// One squarer serves I in the first cycle of the slot and Q in the second. It splits
// the 32-bit operand into 10, 11 and 11 bits, forms the six chunk products in one
// stage, pairs them in the next and adds the pairs in a third. The context of a slice
// starts at phase 0 of its dump burst and is offered for commit after the last phase.
module cid_power (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        total_valid,
    input  wire [31:0] total_i,
    input  wire [31:0] total_q,
    input  wire [7:0]  total_phase,
    input  wire [1:0]  total_slice,
    input  wire        total_commit,

    output reg         commit_valid,
    output reg  [1:0]  commit_slice,
    output wire [63:0] commit_peak,
    output wire [7:0]  commit_phase,
    output wire [63:0] commit_noise
);

    // operand of the squarer
    reg         second_half;
    reg         product_valid;
    reg         pair_valid;
    reg         square_valid;
    reg         power_valid;

    // squarer clock
    // Products, pairs and attributes load in every open cycle, but only the slot that
    // the valid flags follow is ever used, so they may hold while the squarer is idle.
    // The gate is open in reset because a two-state simulation that starts in reset
    // resets these flops only through clock edges.
    wire        square_enable = ~rst_n | total_valid | second_half | product_valid | pair_valid |
                                square_valid | power_valid;
    wire        square_clk;

    cid_clock_gate u_gate_square (
        .clk(clk),
        .enable(square_enable),
        .scan_en(scan_en),
        .gated_clk(square_clk)
    );

    // The select of the operand reaches 32 multiplexer bits ahead of the chunk products,
    // so each byte has its own copy of second_half. One flop took 0.9 ns of buffering
    // to reach them at 140 MHz.
    reg  [3:0]  second_half_byte;

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 1'b0;
            second_half_byte <= 4'd0;
        end else begin
            second_half <= total_valid;
            second_half_byte <= {4{total_valid}};
        end
    end

    wire [31:0]        operand = {second_half_byte[3] ? total_q[31:24] : total_i[31:24],
                                  second_half_byte[2] ? total_q[23:16] : total_i[23:16],
                                  second_half_byte[1] ? total_q[15:8] : total_i[15:8],
                                  second_half_byte[0] ? total_q[7:0] : total_i[7:0]};
    wire signed [10:0] high = {operand[31], operand[31:22]};
    wire signed [11:0] middle = {1'b0, operand[21:11]};
    wire signed [11:0] low = {1'b0, operand[10:0]};

    // chunk products
    reg         product_pair;
    reg  [18:0] high_high;
    reg  [21:0] middle_middle;
    reg  [21:0] low_low;
    reg  signed [21:0] high_middle;
    reg  signed [21:0] high_low;
    reg  [21:0] middle_low;

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_pair <= 1'b0;
        end else begin
            product_valid <= total_valid | second_half;
            product_pair <= second_half;
        end
    end

    wire signed [21:0] high_square = high * high;
    wire signed [23:0] middle_square = middle * middle;
    wire signed [23:0] low_square = low * low;
    wire signed [23:0] middle_low_product = middle * low;

    always @(posedge square_clk) begin
        high_high <= high_square[18:0];
        middle_middle <= middle_square[21:0];
        low_low <= low_square[21:0];
        high_middle <= high * middle;
        high_low <= high * low;
        middle_low <= middle_low_product[21:0];
    end

    // pairs: bits from 0, from 22 and from 33
    reg         pair_second;
    reg  [34:0] low_pair;
    reg  signed [23:0] middle_pair;
    reg  signed [30:0] high_pair;

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_second <= 1'b0;
        end else begin
            pair_valid <= product_valid;
            pair_second <= product_pair;
        end
    end

    always @(posedge square_clk) begin
        low_pair <= {13'd0, low_low} + {middle_low, 12'd0};
        middle_pair <= $signed({2'b00, middle_middle}) + $signed({high_low[21], high_low, 1'b0});
        high_pair <= $signed({1'b0, high_high, 11'd0}) + $signed({{8{high_middle[21]}}, high_middle, 1'b0});
    end

    // squares
    reg  [63:0] square_i;
    reg  [63:0] square_q;

    wire [63:0] square = {29'd0, low_pair} +
                         {{18{middle_pair[23]}}, middle_pair, 22'd0} +
                         {high_pair, 33'd0};

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= pair_valid & pair_second;
        end
    end

    always @(posedge square_clk) begin
        if (pair_valid & ~pair_second) begin
            square_i <= square;
        end
        if (pair_valid & pair_second) begin
            square_q <= square;
        end
    end

    // attributes from the slot to the power register
    reg  [7:0]  delay_phase [1:4];
    reg  [1:0]  delay_slice [1:4];
    reg         delay_commit [1:4];

    integer k;

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 1; k <= 4; k = k + 1) begin
                delay_phase[k] <= 8'd0;
                delay_slice[k] <= 2'd0;
                delay_commit[k] <= 1'b0;
            end
        end else begin
            delay_phase[1] <= total_phase;
            delay_slice[1] <= total_slice;
            delay_commit[1] <= total_valid & total_commit;
            for (k = 2; k <= 4; k = k + 1) begin
                delay_phase[k] <= delay_phase[k-1];
                delay_slice[k] <= delay_slice[k-1];
                delay_commit[k] <= delay_commit[k-1];
            end
        end
    end

    // power
    reg  [63:0] power;
    reg  [7:0]  power_phase;
    reg  [1:0]  power_slice;
    reg         power_commit;

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
            power_phase <= 8'd0;
            power_slice <= 2'd0;
            power_commit <= 1'b0;
        end else begin
            power_valid <= square_valid;
            power_phase <= delay_phase[4];
            power_slice <= delay_slice[4];
            power_commit <= delay_commit[4];
        end
    end

    always @(posedge square_clk) begin
        if (square_valid) begin
            power <= square_i + square_q;
        end
    end

    // peak and noise contexts
    reg  [63:0] peak [0:3];
    reg  [7:0]  peak_phase [0:3];
    reg  [63:0] noise [0:3];

    wire        opening = power_phase == 8'd0;
    wire [63:0] context_peak = peak[power_slice];
    wire        greater = power > context_peak;
    wire [63:0] noise_term = {8'd0, power[63:8]};

    wire        context_enable = power_valid;
    wire        context_clk;

    cid_clock_gate u_gate_context (
        .clk(clk),
        .enable(context_enable),
        .scan_en(scan_en),
        .gated_clk(context_clk)
    );

    always @(posedge context_clk) begin
        if (power_valid) begin
            if (opening | greater) begin
                peak[power_slice] <= power;
                peak_phase[power_slice] <= power_phase;
            end
            noise[power_slice] <= (opening ? 64'd0 : noise[power_slice]) + noise_term;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
            commit_slice <= 2'd0;
        end else begin
            commit_valid <= power_valid & power_commit;
            if (power_valid & power_commit) begin
                commit_slice <= power_slice;
            end
        end
    end

    assign commit_peak = peak[commit_slice];
    assign commit_phase = peak_phase[commit_slice];
    assign commit_noise = noise[commit_slice];

endmodule
