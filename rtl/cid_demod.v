// QPSK demodulator of a slice. The burst streams through a matched filter, and one filter
// output per symbol is taken as its strobe. Each strobe is derotated by the carrier NCO, sliced,
// and fed to the carrier, timing and amplitude loops, which are defined per symbol so that gaps
// in the stream never change a result. The decisions go to the remodulator, which writes the
// replica, and the unique word resolves the quadrant of the phase estimate.
module cid_demod (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire         sample_valid,
    input  wire [11:0]  sample_i,
    input  wire [11:0]  sample_q,
    input  wire         sample_end,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [191:0] settings,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         replica_write,
    output wire [8:0]   replica_address,
    output wire [11:0]  replica_i,
    output wire [11:0]  replica_q,
    output wire         done,
    output reg  [11:0]  estimate_cos,
    output reg  [11:0]  estimate_sin,
    output reg          unlock
);

    // settings
    wire [31:0] pattern = settings[31:0];
    wire [6:0]  position = settings[38:32];
    wire [1:0]  timing_phase = settings[41:40];
    wire [4:0]  minimum = settings[52:48];
    wire [3:0]  proportional_shift = settings[67:64];
    wire [3:0]  integral_shift = settings[75:72];
    wire [15:0] timing_threshold = settings[111:96];
    wire [3:0]  amplitude_shift = settings[131:128];

    // clock gates of core, filter and remodulator
    reg  [3:0] active_tail;
    reg        active;
    wire       core_enable = start || active || active_tail != 4'd0;
    wire       filter_enable = core_enable;
    wire       remod_enable = core_enable;
    wire       core_clk;
    wire       filter_clk;
    wire       remod_clk;

    cid_clock_gate u_gate_core (
        .clk(clk),
        .enable(core_enable),
        .scan_en(scan_en),
        .gated_clk(core_clk)
    );

    cid_clock_gate u_gate_filter (
        .clk(clk),
        .enable(filter_enable),
        .scan_en(scan_en),
        .gated_clk(filter_clk)
    );

    cid_clock_gate u_gate_remod (
        .clk(clk),
        .enable(remod_enable),
        .scan_en(scan_en),
        .gated_clk(remod_clk)
    );

    // The free-running stages (feed, filter, products, remodulator) settle
    // within four cycles of a reset or of the end of a burst, so the gates stay
    // open that long. The tail resets to ones and runs on the free clock, which
    // also keeps the gates open while the reset is asserted.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_tail <= 4'hF;
        end else begin
            active_tail <= {active_tail[2:0], start || active};
        end
    end

    // input and flush
    reg        complete;
    reg  [9:0] taken;
    reg        last_taken;
    reg        feed_valid;
    reg [11:0] feed_i;
    reg [11:0] feed_q;
    wire       take = sample_valid && (start || (active && !complete));
    wire       flush = active && complete && !last_taken;
    wire       finished;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            complete <= 1'b0;
            taken <= 10'd0;
            feed_valid <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            complete <= sample_end;
            taken <= 10'd1;
            feed_valid <= 1'b1;
        end else begin
            if (finished) begin
                active <= 1'b0;
            end
            if (take) begin
                taken <= taken + 10'd1;
            end
            if (active && (sample_end || (take && taken == 10'd511))) begin
                complete <= 1'b1;
            end
            feed_valid <= take || flush;
        end
    end

    always @(posedge core_clk) begin
        feed_i <= take ? sample_i : 12'd0;
        feed_q <= take ? sample_q : 12'd0;
    end

    // matched filter
    wire        filter_valid;
    wire [11:0] filter_i;
    wire [11:0] filter_q;

    cid_demod_filter u_filter (
        .clk       (filter_clk),
        .rst_n     (rst_n),
        .clear     (start),
        .in_valid  (feed_valid),
        .in_i      (feed_i),
        .in_q      (feed_q),
        .out_valid (filter_valid),
        .out_i     (filter_i),
        .out_q     (filter_q)
    );

    // strobe selection
    reg  [9:0]        filter_index;
    reg  [9:0]        next_strobe;
    reg  [7:0]        symbol;
    reg               pending_valid;
    reg signed [1:0]  pending_direction;
    reg  [7:0]        pending_symbol;
    wire              capture = active && filter_valid && !last_taken && filter_index == next_strobe;
    wire              use_pending = pending_valid && pending_symbol == symbol + 8'd1;
    wire signed [1:0] delta = use_pending ? pending_direction : 2'sd0;
    wire [9:0]        following = next_strobe + 10'd4 + {{8{delta[1]}}, delta};
    wire              is_last = following >= 10'd528;
    wire [9:0]        release_limit = is_last ? 10'd512 : (following >= 10'd16 ? following - 10'd16 : 10'd0);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_index <= 10'd0;
            next_strobe <= 10'd0;
            symbol <= 8'd0;
            last_taken <= 1'b0;
        end else if (start) begin
            filter_index <= 10'd0;
            next_strobe <= {8'd0, timing_phase} + 10'd8;
            symbol <= 8'd0;
            last_taken <= 1'b0;
        end else begin
            if (filter_valid) begin
                filter_index <= filter_index + 10'd1;
            end
            if (capture) begin
                next_strobe <= following;
                symbol <= symbol + 8'd1;
                last_taken <= is_last;
            end
        end
    end

    // pipeline valids, one symbol in stages 1 to 4 at a time
    reg valid_1;
    reg valid_2;
    reg valid_3;
    reg valid_4;
    reg valid_5;
    reg valid_6;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
        end else begin
            valid_1 <= capture;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
        end
    end

    always @(posedge core_clk) begin
        if (capture) begin
            assert (!valid_1 && !valid_2);
        end
    end

    // stage 1: strobe and NCO phase
    reg  [19:0]        theta;
    reg  [19:0]        step_slot [0:1];
    reg  [11:0]        strobe_i_1;
    reg  [11:0]        strobe_q_1;
    reg  [7:0]         symbol_1;
    reg  [9:0]         strobe_1;
    reg  [9:0]         limit_1;

    always @(posedge core_clk) begin
        if (capture) begin
            strobe_i_1 <= filter_i;
            strobe_q_1 <= filter_q;
            symbol_1 <= symbol;
            strobe_1 <= next_strobe;
            limit_1 <= release_limit;
        end
    end

    // stage 2: cosine and sine
    wire [11:0]        table_cos;
    wire [11:0]        table_sin;
    reg signed [11:0]  cos_2;
    reg signed [11:0]  sin_2;
    reg signed [11:0]  strobe_i_2;
    reg signed [11:0]  strobe_q_2;
    reg  [7:0]         symbol_2;
    reg  [9:0]         strobe_2;
    reg  [9:0]         limit_2;
    reg  [11:0]        estimate_c;
    reg  [11:0]        estimate_s;
    wire [7:0]         estimate_symbol = {1'b0, position} + 8'd8;

    cid_sincos u_sincos (
        .index  (theta[19:11]),
        .cosine (table_cos),
        .sine   (table_sin)
    );

    always @(posedge core_clk) begin
        if (valid_1) begin
            cos_2 <= table_cos;
            sin_2 <= table_sin;
            strobe_i_2 <= strobe_i_1;
            strobe_q_2 <= strobe_q_1;
            symbol_2 <= symbol_1;
            strobe_2 <= strobe_1;
            limit_2 <= limit_1;
        end
    end

    // stages 2 to 4: two shared multipliers, rotator first and replica gain last
    reg  [10:0]        gain;
    reg signed [23:0]  product_c;
    reg signed [23:0]  product_s;
    wire signed [11:0] operand_c = valid_2 ? strobe_i_2 : (valid_3 ? strobe_q_2 : {1'b0, gain});
    wire signed [11:0] operand_s = valid_2 ? strobe_q_2 : (valid_3 ? strobe_i_2 : {1'b0, gain});

    always @(posedge core_clk) begin
        product_c <= operand_c * cos_2;
        product_s <= operand_s * sin_2;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] rotated_i = {product_c[23], product_c} + {product_s[23], product_s};
    wire signed [24:0] rotated_q = {product_c[23], product_c} - {product_s[23], product_s};
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [13:0]  z_i;
    reg signed [13:0]  z_q;

    always @(posedge core_clk) begin
        if (valid_3) begin
            z_i <= rotated_i[24:11];
        end
        if (valid_4) begin
            z_q <= rotated_q[24:11];
        end
    end

    reg  [7:0]         symbol_5;
    reg  [9:0]         strobe_5;
    reg  [9:0]         limit_5;
    reg  [7:0]         word_offset;

    always @(posedge core_clk) begin
        if (valid_4) begin
            symbol_5 <= symbol_2;
            strobe_5 <= strobe_2;
            limit_5 <= limit_2;
            word_offset <= symbol_2 - {1'b0, position};
        end
    end

    // stage 5: slicer, detectors, amplitude and unique word
    wire               inside_5 = !strobe_5[9];
    wire               negative_i = z_i[13];
    wire               negative_q = z_q[13];
    wire signed [14:0] wide_z_i = {z_i[13], z_i};
    wire signed [14:0] wide_z_q = {z_q[13], z_q};
    wire signed [14:0] phase_detect = (negative_i ? -wide_z_q : wide_z_q) - (negative_q ? -wide_z_i : wide_z_i);
    reg signed [13:0]  previous_z_i;
    reg signed [13:0]  previous_z_q;
    reg                previous_negative_i;
    reg                previous_negative_q;
    wire signed [15:0] wide_previous_i = {{2{previous_z_i[13]}}, previous_z_i};
    wire signed [15:0] wide_previous_q = {{2{previous_z_q[13]}}, previous_z_q};
    wire signed [15:0] timing_detect = (previous_negative_i ? -{wide_z_i[14], wide_z_i} : {wide_z_i[14], wide_z_i})
                                     + (previous_negative_q ? -{wide_z_q[14], wide_z_q} : {wide_z_q[14], wide_z_q})
                                     - (negative_i ? -wide_previous_i : wide_previous_i)
                                     - (negative_q ? -wide_previous_q : wide_previous_q);
    wire [13:0]        magnitude = (negative_i ? -z_i : z_i) + (negative_q ? -z_q : z_q);
    reg  [13:0]        amplitude;
    wire signed [14:0] amplitude_change = $signed({1'b0, magnitude}) - $signed({1'b0, amplitude});
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [14:0] amplitude_step = amplitude_change >>> amplitude_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    reg signed [14:0]  phase_error;
    reg signed [15:0]  timing_error;
    wire signed [11:0] push_gain_c = product_c[22:11];
    wire signed [11:0] push_gain_s = product_s[22:11];

    always @(posedge core_clk) begin
        if (valid_5) begin
            phase_error <= inside_5 ? phase_detect : 15'sd0;
            timing_error <= timing_detect;
            previous_z_i <= z_i;
            previous_z_q <= z_q;
            previous_negative_i <= negative_i;
            previous_negative_q <= negative_q;
        end
    end

    // unique word counts at P, P-1 and P+1 (counters 0-3, 4-7, 8-11), rotations of 0 to 270 degrees
    function [3:0] rotation_hits;
        input [31:0] word;
        input [7:0]  offset;
        input        decided_i;
        input        decided_q;
        reg          want_i;
        reg          want_q;
        begin
            want_i = word[{offset[3:0], 1'b0}];
            want_q = word[{offset[3:0], 1'b1}];
            rotation_hits[0] = offset < 8'd16 && decided_i == want_i && decided_q == want_q;
            rotation_hits[1] = offset < 8'd16 && decided_i == !want_q && decided_q == want_i;
            rotation_hits[2] = offset < 8'd16 && decided_i == !want_i && decided_q == !want_q;
            rotation_hits[3] = offset < 8'd16 && decided_i == want_q && decided_q == !want_i;
        end
    endfunction

    reg  [4:0]  match_count [0:11];
    wire [11:0] hit = {rotation_hits(pattern, word_offset - 8'd1, negative_i, negative_q),
                       rotation_hits(pattern, word_offset + 8'd1, negative_i, negative_q),
                       rotation_hits(pattern, word_offset, negative_i, negative_q)};

    integer r;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude <= 14'd0;
            for (r = 0; r < 12; r = r + 1) begin
                match_count[r] <= 5'd0;
            end
        end else if (start) begin
            amplitude <= 14'd0;
            for (r = 0; r < 12; r = r + 1) begin
                match_count[r] <= 5'd0;
            end
        end else if (valid_5) begin
            if (symbol_5 < 8'd3) begin
                amplitude <= magnitude;
            end else if (inside_5) begin
                amplitude <= amplitude + amplitude_step[13:0];
            end
            for (r = 0; r < 12; r = r + 1) begin
                if (hit[r]) begin
                    match_count[r] <= match_count[r] + 5'd1;
                end
            end
        end
    end

    // stage 6: carrier loop filter
    reg  [19:0]        frequency;
    reg  [7:0]         symbol_6;
    reg                inside_6;
    wire signed [22:0] error_scaled = {phase_error, 8'd0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [22:0] integral_term = error_scaled >>> integral_shift;
    wire signed [22:0] proportional_term = error_scaled >>> proportional_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               head_start = symbol_6 < 8'd16;
    wire [19:0]        frequency_next = head_start ? frequency : frequency + integral_term[19:0];

    always @(posedge core_clk) begin
        if (valid_5) begin
            symbol_6 <= symbol_5;
            inside_6 <= inside_5;
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= 20'd0;
            step_slot[0] <= 20'd0;
            step_slot[1] <= 20'd0;
            frequency <= 20'd0;
        end else if (start) begin
            theta <= 20'd0;
            step_slot[0] <= 20'd0;
            step_slot[1] <= 20'd0;
            frequency <= 20'd0;
        end else begin
            if (capture) begin
                theta <= theta + step_slot[symbol[0]];
            end
            if (valid_6) begin
                frequency <= frequency_next;
            end

            // The head start writes the even slot only. With the step two symbols late, a loop
            // started near 45 degrees can otherwise hold an oscillation across the slicer boundary.
            if (valid_6 && !(head_start && symbol_6[0])) begin
                step_slot[symbol_6[0]] <= frequency_next + proportional_term[19:0];
            end
        end
    end

    // stage 6: timing loop
    reg  [4:0]         hold;
    reg  [19:0]        timing_sum;
    reg signed [3:0]   tau;
    wire [19:0]        timing_next = timing_sum + {{4{timing_error[15]}}, timing_error};
    wire signed [20:0] threshold = {5'd0, timing_threshold};
    wire signed [20:0] timing_wide = {timing_next[19], timing_next};
    wire               step_up = timing_wide >= threshold;
    wire               step_down = timing_wide <= -threshold;
    wire               room_up = tau != 4'sd7;
    wire               room_down = tau != -4'sd8;
    wire               timing_step = (step_up && room_up) || (!step_up && step_down && room_down);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 5'd0;
            timing_sum <= 20'd0;
            tau <= 4'sd0;
            pending_valid <= 1'b0;
            pending_direction <= 2'sd0;
            pending_symbol <= 8'd0;
        end else if (start) begin
            hold <= 5'd16;
            timing_sum <= 20'd0;
            tau <= $signed({2'b00, timing_phase});
            pending_valid <= 1'b0;
            pending_direction <= 2'sd0;
            pending_symbol <= 8'd0;
        end else begin
            if (capture && use_pending) begin
                pending_valid <= 1'b0;
            end
            if (valid_6) begin
                if (hold != 5'd0) begin
                    hold <= hold - 5'd1;
                end else if (inside_6) begin
                    if (timing_step) begin
                        tau <= step_up ? tau + 4'sd1 : tau - 4'sd1;
                        pending_valid <= 1'b1;
                        pending_direction <= step_up ? 2'sd1 : -2'sd1;
                        pending_symbol <= symbol_6 + 8'd3;
                        timing_sum <= 20'd0;
                        hold <= 5'd3;
                    end else begin
                        timing_sum <= timing_next;
                    end
                end
            end
        end
    end

    // stage 6: replica gain, amplitude * 672 / 1024
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] gain_product = amplitude * 10'd672;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= 11'd0;
        end else if (start) begin
            gain <= 11'd0;
        end else if (valid_6) begin
            gain <= gain_product[23:21] != 3'd0 ? 11'd2047 : gain_product[20:10];
        end
    end

    // estimate at the middle of the unique word
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_c <= 12'd2047;
            estimate_s <= 12'd0;
        end else if (start) begin
            estimate_c <= 12'd2047;
            estimate_s <= 12'd0;
        end else if (valid_1 && symbol_1 == estimate_symbol) begin
            estimate_c <= table_cos;
            estimate_s <= table_sin;
        end
    end

    // remodulator
    cid_demod_remod u_remod (
        .clk             (remod_clk),
        .rst_n           (rst_n),
        .clear           (start),
        .push            (valid_5),
        .push_parity     (symbol_5[0]),
        .push_negative_i (negative_i),
        .push_negative_q (negative_q),
        .push_strobe     (strobe_5),
        .push_limit      (limit_5),
        .push_gain_c     (push_gain_c),
        .push_gain_s     (push_gain_s),
        .replica_write   (replica_write),
        .replica_address (replica_address),
        .replica_i       (replica_i),
        .replica_q       (replica_q),
        .finished        (finished)
    );

    // quadrant, first maximum at P, then P-1, then P+1, lowest rotation first
    function [6:0] strongest;
        input [4:0] count_0;
        input [4:0] count_1;
        input [4:0] count_2;
        input [4:0] count_3;
        reg   [6:0] low;
        reg   [6:0] high;
        begin
            low = count_1 > count_0 ? {2'd1, count_1} : {2'd0, count_0};
            high = count_3 > count_2 ? {2'd3, count_3} : {2'd2, count_2};
            strongest = high[4:0] > low[4:0] ? high : low;
        end
    endfunction

    reg  [6:0] word_expected;
    reg  [6:0] word_early;
    reg  [6:0] word_late;
    reg  [6:0] word_choice;
    wire [6:0] word_near = word_early[4:0] > word_expected[4:0] ? word_early : word_expected;

    // The counts settle many cycles before done, so the choice takes two registered steps.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_expected <= 7'd0;
            word_early <= 7'd0;
            word_late <= 7'd0;
            word_choice <= 7'd0;
        end else begin
            word_expected <= strongest(match_count[0], match_count[1], match_count[2], match_count[3]);
            word_early <= strongest(match_count[4], match_count[5], match_count[6], match_count[7]);
            word_late <= strongest(match_count[8], match_count[9], match_count[10], match_count[11]);
            word_choice <= word_late[4:0] > word_near[4:0] ? word_late : word_near;
        end
    end

    wire [4:0] best = word_choice[4:0];
    wire [1:0] rotation = word_choice[6:5];
    reg [11:0] rotated_cos;
    reg [11:0] rotated_sin;

    always @(*) begin
        case (rotation)
        2'd0: begin
            rotated_cos = estimate_c;
            rotated_sin = estimate_s;
        end
        2'd1: begin
            rotated_cos = -estimate_s;
            rotated_sin = estimate_c;
        end
        2'd2: begin
            rotated_cos = -estimate_c;
            rotated_sin = -estimate_s;
        end
        default: begin
            rotated_cos = estimate_s;
            rotated_sin = -estimate_c;
        end
        endcase
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_cos <= 12'd0;
            estimate_sin <= 12'd0;
            unlock <= 1'b0;
        end else if (finished) begin
            estimate_cos <= rotated_cos;
            estimate_sin <= rotated_sin;
            unlock <= best < minimum;
        end
    end

    assign done = finished;

endmodule
