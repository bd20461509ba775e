// Remodulator: pulse-shapes the newest five decisions and applies the symbol's complex gain.
// Each decided symbol arrives with the index up to which it releases samples. Samples are
// made in order, one a cycle, and each takes the gain of the symbol that released it.
// The gain sets alternate by symbol parity, so a new symbol never disturbs samples in flight.
module cid_demod_remod (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               clear,
    input  wire               push,
    input  wire               push_parity,
    input  wire               push_negative_i,
    input  wire               push_negative_q,
    input  wire [9:0]         push_strobe,
    input  wire [9:0]         push_limit,
    input  wire signed [11:0] push_gain_c,
    input  wire signed [11:0] push_gain_s,
    output reg                replica_write,
    output reg  [8:0]         replica_address,
    output reg  [11:0]        replica_i,
    output reg  [11:0]        replica_q,
    output reg                finished
);

    localparam SLOTS = 5;

    function signed [9:0] rrc_tap;
        input [4:0] offset;
        begin
            case (offset)
            5'd0: rrc_tap = 10'sd10;
            5'd1: rrc_tap = 10'sd3;
            5'd2: rrc_tap = -10'sd17;
            5'd3: rrc_tap = -10'sd35;
            5'd4: rrc_tap = -10'sd24;
            5'd5: rrc_tap = 10'sd35;
            5'd6: rrc_tap = 10'sd130;
            5'd7: rrc_tap = 10'sd219;
            5'd8: rrc_tap = 10'sd256;
            5'd9: rrc_tap = 10'sd219;
            5'd10: rrc_tap = 10'sd130;
            5'd11: rrc_tap = 10'sd35;
            5'd12: rrc_tap = -10'sd24;
            5'd13: rrc_tap = -10'sd35;
            5'd14: rrc_tap = -10'sd17;
            5'd15: rrc_tap = 10'sd3;
            5'd16: rrc_tap = 10'sd10;
            default: rrc_tap = 10'sd0;
            endcase
        end
    endfunction

    // decision slots, newest in slot 0
    reg       slot_valid [0:SLOTS-1];
    reg       slot_negative_i [0:SLOTS-1];
    reg       slot_negative_q [0:SLOTS-1];
    reg [9:0] slot_strobe [0:SLOTS-1];
    integer   t;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (t = 0; t < SLOTS; t = t + 1) begin
                slot_valid[t] <= 1'b0;
            end
        end else if (clear) begin
            for (t = 0; t < SLOTS; t = t + 1) begin
                slot_valid[t] <= 1'b0;
            end
        end else if (push) begin
            slot_valid[0] <= 1'b1;
            for (t = 1; t < SLOTS; t = t + 1) begin
                slot_valid[t] <= slot_valid[t-1];
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            slot_negative_i[0] <= push_negative_i;
            slot_negative_q[0] <= push_negative_q;
            slot_strobe[0] <= push_strobe;
            for (t = 1; t < SLOTS; t = t + 1) begin
                slot_negative_i[t] <= slot_negative_i[t-1];
                slot_negative_q[t] <= slot_negative_q[t-1];
                slot_strobe[t] <= slot_strobe[t-1];
            end
        end
    end

    // gain sets by parity, kept in the form the three multipliers take
    reg signed [11:0] gain_c [0:1];
    reg signed [12:0] gain_difference [0:1];
    reg signed [12:0] gain_sum [0:1];

    always @(posedge clk) begin
        if (push) begin
            gain_c[push_parity] <= push_gain_c;
            gain_difference[push_parity] <= {push_gain_s[11], push_gain_s} - {push_gain_c[11], push_gain_c};
            gain_sum[push_parity] <= {push_gain_c[11], push_gain_c} + {push_gain_s[11], push_gain_s};
        end
    end

    // sample counter and release limit
    reg  [9:0] sample;
    reg  [9:0] limit;
    reg        parity;
    wire       emit = sample < limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 10'd0;
            limit <= 10'd0;
            parity <= 1'b0;
        end else if (clear) begin
            sample <= 10'd0;
            limit <= 10'd0;
            parity <= 1'b0;
        end else begin
            if (emit) begin
                sample <= sample + 10'd1;
            end
            if (push) begin
                limit <= push_limit;
                parity <= push_parity;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && push) begin
            assert (sample + {9'd0, emit} == limit);
        end
    end

    // stage 1: taps of every slot
    reg signed [9:0]  tap_i [0:SLOTS-1];
    reg signed [9:0]  tap_q [0:SLOTS-1];
    reg signed [10:0] tap_sum [0:SLOTS-1];
    reg        [8:0]  address_1;
    reg               parity_1;
    reg signed [9:0]  next_i [0:SLOTS-1];
    reg signed [9:0]  next_q [0:SLOTS-1];
    reg signed [10:0] offset;
    reg signed [9:0]  tap;

    always @(*) begin
        for (t = 0; t < SLOTS; t = t + 1) begin
            offset = $signed({1'b0, sample}) - $signed({1'b0, slot_strobe[t]}) + 11'sd16;
            if (slot_valid[t] && offset >= 11'sd0 && offset <= 11'sd16) begin
                tap = rrc_tap(offset[4:0]);
            end else begin
                tap = 10'sd0;
            end
            next_i[t] = slot_negative_i[t] ? -tap : tap;
            next_q[t] = slot_negative_q[t] ? -tap : tap;
        end
    end

    always @(posedge clk) begin
        for (t = 0; t < SLOTS; t = t + 1) begin
            tap_i[t] <= next_i[t];
            tap_q[t] <= next_q[t];
            tap_sum[t] <= {next_i[t][9], next_i[t]} + {next_q[t][9], next_q[t]};
        end
        address_1 <= sample[8:0];
        parity_1 <= parity;
    end

    // stage 2: pulse sums
    reg signed [11:0] sum_i;
    reg signed [11:0] sum_q;
    reg signed [12:0] sum_both;
    reg        [8:0]  address_2;
    reg               parity_2;
    reg signed [11:0] add_i;
    reg signed [11:0] add_q;
    reg signed [12:0] add_both;

    always @(*) begin
        add_i = 12'sd0;
        add_q = 12'sd0;
        add_both = 13'sd0;
        for (t = 0; t < SLOTS; t = t + 1) begin
            add_i = add_i + {{2{tap_i[t][9]}}, tap_i[t]};
            add_q = add_q + {{2{tap_q[t][9]}}, tap_q[t]};
            add_both = add_both + {{2{tap_sum[t][10]}}, tap_sum[t]};
        end
    end

    always @(posedge clk) begin
        sum_i <= add_i;
        sum_q <= add_q;
        sum_both <= add_both;
        address_2 <= address_1;
        parity_2 <= parity_1;
    end

    // stage 3: three products, (c + js)(a + jb) with k1 = c(a + b), k2 = a(s - c), k3 = b(c + s)
    reg signed [24:0] product_1;
    reg signed [24:0] product_2;
    reg signed [24:0] product_3;
    reg        [8:0]  address_3;

    always @(posedge clk) begin
        product_1 <= gain_c[parity_2] * sum_both;
        product_2 <= sum_i * gain_difference[parity_2];
        product_3 <= sum_q * gain_sum[parity_2];
        address_3 <= address_2;
    end

    // stage 4: combine, round and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] rounded_i = {product_1[24], product_1} - {product_3[24], product_3} + 26'sd256;
    wire signed [25:0] rounded_q = {product_1[24], product_1} + {product_2[24], product_2} + 26'sd256;
    /* verilator lint_on UNUSEDSIGNAL */

    function [11:0] saturate17;
        input signed [16:0] value;
        begin
            if (value > 17'sd2047) begin
                saturate17 = 12'h7FF;
            end else if (value < -17'sd2048) begin
                saturate17 = 12'h800;
            end else begin
                saturate17 = value[11:0];
            end
        end
    endfunction

    always @(posedge clk) begin
        replica_i <= saturate17(rounded_i[25:9]);
        replica_q <= saturate17(rounded_q[25:9]);
        replica_address <= address_3;
    end

    // write strobes
    reg valid_1;
    reg valid_2;
    reg valid_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            replica_write <= 1'b0;
            finished <= 1'b0;
        end else if (clear) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            replica_write <= 1'b0;
            finished <= 1'b0;
        end else begin
            valid_1 <= emit;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            replica_write <= valid_3;
            finished <= replica_write && replica_address == 9'd511;
        end
    end

endmodule
