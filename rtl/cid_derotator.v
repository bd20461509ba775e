// Derotator: two pipelined multipliers, shared over the two-cycle slot of each lane sum.
// The first cycle forms S_I * C and S_Q * S', the second S_Q * C and S_I * S'. Each
// 22x12 product is taken as two 11x12 products in one stage and joined in the next.
module cid_derotator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               summing,
    input  wire               beat_valid,
    input  wire signed [21:0] beat_i,
    input  wire signed [21:0] beat_q,
    input  wire signed [11:0] estimate_cos,
    input  wire signed [11:0] estimate_sin,

    output reg                rotated_valid,
    output reg  signed [23:0] rotated_i,
    output reg  signed [23:0] rotated_q
);

    // operand selection
    reg               second_half;
    reg               operand_valid;
    reg               operand_pair;
    reg  signed [21:0] operand_cos;
    reg  signed [21:0] operand_sin;
    reg               product_valid;
    reg               joined_valid;

    // multiplier clock
    // The products load in every open cycle and only those that the valid flags follow
    // are used, so they may hold while idle. Beats come only while the collector is summing.
    // The gate is open in reset because a two-state simulation that starts in reset resets
    // the flops only through clock edges.
    wire              rotate_enable = ~rst_n | summing | second_half | operand_valid | product_valid |
                                      joined_valid | rotated_valid;
    wire              rotate_clk;

    cid_clock_gate u_gate_rotate (
        .clk(clk),
        .enable(rotate_enable),
        .scan_en(scan_en),
        .gated_clk(rotate_clk)
    );

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 1'b0;
            operand_valid <= 1'b0;
            operand_pair <= 1'b0;
        end else begin
            second_half <= beat_valid;
            operand_valid <= beat_valid | second_half;
            operand_pair <= second_half;
        end
    end

    always @(posedge rotate_clk) begin
        if (beat_valid) begin
            operand_cos <= beat_i;
            operand_sin <= beat_q;
        end else if (second_half) begin
            operand_cos <= beat_q;
            operand_sin <= beat_i;
        end
    end

    // split products
    reg               product_pair;
    reg  signed [22:0] cos_high;
    reg  signed [23:0] cos_low;
    reg  signed [22:0] sin_high;
    reg  signed [23:0] sin_low;

    wire signed [10:0] cos_operand_high = operand_cos[21:11];
    wire signed [11:0] cos_operand_low = {1'b0, operand_cos[10:0]};
    wire signed [10:0] sin_operand_high = operand_sin[21:11];
    wire signed [11:0] sin_operand_low = {1'b0, operand_sin[10:0]};

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_pair <= 1'b0;
        end else begin
            product_valid <= operand_valid;
            product_pair <= operand_pair;
        end
    end

    always @(posedge rotate_clk) begin
        cos_high <= cos_operand_high * estimate_cos;
        cos_low <= cos_operand_low * estimate_cos;
        sin_high <= sin_operand_high * estimate_sin;
        sin_low <= sin_operand_low * estimate_sin;
    end

    // joined products
    reg               joined_pair;
    reg  signed [33:0] cos_product;
    reg  signed [33:0] sin_product;

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            joined_valid <= 1'b0;
            joined_pair <= 1'b0;
        end else begin
            joined_valid <= product_valid;
            joined_pair <= product_pair;
        end
    end

    always @(posedge rotate_clk) begin
        cos_product <= {cos_high, 11'd0} + {{10{cos_low[23]}}, cos_low};
        sin_product <= {sin_high, 11'd0} + {{10{sin_low[23]}}, sin_low};
    end

    // sum or difference, then the Q1.11 shift
    wire signed [34:0] cos_wide = {cos_product[33], cos_product};
    wire signed [34:0] sin_wide = {sin_product[33], sin_product};
    wire signed [34:0] combined = joined_pair ? (cos_wide - sin_wide) : (cos_wide + sin_wide);

    always @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_valid <= 1'b0;
        end else begin
            rotated_valid <= joined_valid & joined_pair;
        end
    end

    always @(posedge rotate_clk) begin
        if (joined_valid & ~joined_pair) begin
            rotated_i <= combined[34:11];
        end
        if (joined_valid & joined_pair) begin
            rotated_q <= combined[34:11];
        end
    end

endmodule
