// Matched filter of the demodulator: 17 fixed root-raised-cosine taps, one output per input sample
module cid_demod_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        in_valid,
    input  wire [11:0] in_i,
    input  wire [11:0] in_q,
    output reg         out_valid,
    output reg  [11:0] out_i,
    output reg  [11:0] out_q
);

    // delay line, newest sample in entry 0
    reg [11:0] line_i [0:16];
    reg [11:0] line_q [0:16];
    reg        line_valid;
    integer    t;

    always @(posedge clk) begin
        if (clear) begin
            for (t = 0; t <= 16; t = t + 1) begin
                line_i[t] <= 12'd0;
                line_q[t] <= 12'd0;
            end
        end else if (in_valid) begin
            line_i[0] <= in_i;
            line_q[0] <= in_q;
            for (t = 1; t <= 16; t = t + 1) begin
                line_i[t] <= line_i[t-1];
                line_q[t] <= line_q[t-1];
            end
        end
    end

    // symmetric pairs
    reg signed [12:0] pair_i [0:8];
    reg signed [12:0] pair_q [0:8];
    reg               pair_valid;

    always @(posedge clk) begin
        for (t = 0; t < 8; t = t + 1) begin
            pair_i[t] <= $signed({line_i[t][11], line_i[t]}) + $signed({line_i[16-t][11], line_i[16-t]});
            pair_q[t] <= $signed({line_q[t][11], line_q[t]}) + $signed({line_q[16-t][11], line_q[16-t]});
        end
        pair_i[8] <= $signed({line_i[8][11], line_i[8]});
        pair_q[8] <= $signed({line_q[8][11], line_q[8]});
    end

    // tap products in three groups
    reg signed [19:0] group_i [0:2];
    reg signed [19:0] group_q [0:2];
    reg               group_valid;

    function signed [19:0] outer;
        input signed [12:0] p0;
        input signed [12:0] p2;
        input signed [12:0] p3;
        input signed [12:0] p4;
        begin
            outer = 20'sd1 * p0 - 20'sd2 * p2 - 20'sd4 * p3 - 20'sd3 * p4;
        end
    endfunction

    function signed [19:0] inner;
        input signed [12:0] p5;
        input signed [12:0] p6;
        begin
            inner = 20'sd4 * p5 + 20'sd16 * p6;
        end
    endfunction

    function signed [19:0] centre;
        input signed [12:0] p7;
        input signed [12:0] p8;
        begin
            centre = 20'sd27 * p7 + 20'sd32 * p8;
        end
    endfunction

    always @(posedge clk) begin
        group_i[0] <= outer(pair_i[0], pair_i[2], pair_i[3], pair_i[4]);
        group_q[0] <= outer(pair_q[0], pair_q[2], pair_q[3], pair_q[4]);
        group_i[1] <= inner(pair_i[5], pair_i[6]);
        group_q[1] <= inner(pair_q[5], pair_q[6]);
        group_i[2] <= centre(pair_i[7], pair_i[8]);
        group_q[2] <= centre(pair_q[7], pair_q[8]);
    end

    // sum, scale and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] total_i = group_i[0] + group_i[1] + group_i[2];
    wire signed [19:0] total_q = group_q[0] + group_q[1] + group_q[2];
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [13:0] scaled_i = total_i[19:6];
    wire signed [13:0] scaled_q = total_q[19:6];

    function [11:0] saturate14;
        input signed [13:0] value;
        begin
            if (value > 14'sd2047) begin
                saturate14 = 12'h7FF;
            end else if (value < -14'sd2048) begin
                saturate14 = 12'h800;
            end else begin
                saturate14 = value[11:0];
            end
        end
    endfunction

    always @(posedge clk) begin
        out_i <= saturate14(scaled_i);
        out_q <= saturate14(scaled_q);
    end

    // valid follows the data through the three stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
            pair_valid <= 1'b0;
            group_valid <= 1'b0;
            out_valid <= 1'b0;
        end else if (clear) begin
            line_valid <= 1'b0;
            pair_valid <= 1'b0;
            group_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            line_valid <= in_valid;
            pair_valid <= line_valid;
            group_valid <= pair_valid;
            out_valid <= group_valid;
        end
    end

endmodule
