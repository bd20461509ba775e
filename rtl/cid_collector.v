// Lane collector: drains whole passes from the slices, oldest first.
// A timer per slice marks when each granted pass ends, and the pass that has waited
// longest is drained next, ties going to the slice granted first. Pulls go out on
// alternate cycles only, so every beat reaches the accumulator on the same parity.
// A pull answered with lsum_valid low is simply issued again.
`include "cid_config.vh"

module cid_collector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // slices
    input  wire [3:0]   lsum_valid,
    input  wire [3:0]   lsum_head,
    input  wire [175:0] lsum_data,
    output reg  [3:0]   lsum_ready,
    input  wire [3:0]   run_grant,

    // burst records from the dispatcher
    input  wire         record_valid,
    input  wire [2:0]   record_data,
    output wire         record_pop,

    // lane sums out
    output wire         summing,
    output wire         beat_valid,
    output wire [21:0]  beat_i,
    output wire [21:0]  beat_q,
    output wire [7:0]   beat_phase,
    output wire [2:0]   beat_carrier,
    output wire         beat_first,
    output wire         beat_dump,
    output wire         beat_bad,
    output wire         beat_commit,
    output wire [1:0]   beat_slice,
    output reg  [11:0]  estimate_cos,
    output reg  [11:0]  estimate_sin,

    // burst context per slice, read at commit
    output reg  [11:0]  context_carrier,
    output reg  [3:0]   context_fresh,
    output reg  [3:0]   context_dump_bad,

    // a cut burst of full length that its slice found good, for COUNT_BAD
    output reg          cut_bad
);

    localparam LANES = `CID_LANES;
    localparam PASSES = (256 + LANES - 1) / LANES;
    localparam LAST_LANES = 256 - (PASSES - 1) * LANES;
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam [5:0] LAST_COUNT = LAST_LANES[5:0];
    localparam [5:0] PASS_COUNT = PASSES[5:0];
    localparam [7:0] PHASE_STEP = LANES[7:0];
    localparam [4:0] FINAL_PASS = PASS_COUNT[4:0] - 5'd1;

    // Cycles from lsum_ready high at the port to the answer in lsum_q: the slice's input
    // register, two cycles to its port, and our own input register.
    localparam RESPONSE_DELAY = 4;

    localparam SELECT = 2'd0;
    localparam HEADER = 2'd1;
    localparam SUMS = 2'd2;

    // boundary registers
    reg  [3:0]   lsum_valid_q;
    reg  [3:0]   lsum_head_q;
    reg  [43:0]  lsum_data_q [0:3];

    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lsum_valid_q <= 4'd0;
            lsum_head_q <= 4'd0;
        end else begin
            lsum_valid_q <= lsum_valid;
            lsum_head_q <= lsum_head;
        end
    end

    // Answers are taken only when due, one cycle after this enable, so data that a
    // slice offers at any other time may be missed.
    reg  [RESPONSE_DELAY:0] due_line;
    wire         answer_enable = due_line[RESPONSE_DELAY-1];
    wire         answer_clk;

    cid_clock_gate u_gate_answer (
        .clk(clk),
        .enable(answer_enable),
        .scan_en(scan_en),
        .gated_clk(answer_clk)
    );

    always @(posedge answer_clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (lsum_valid[s]) begin
                lsum_data_q[s] <= lsum_data[44 * s +: 44];
            end
        end
    end

    // pass timers
    reg  [8:0]   pass_timer [0:3];
    reg  [5:0]   passes_left [0:3];
    reg  [1:0]   pending [0:3];
    reg  [8:0]   age [0:3];
    reg  [3:0]   drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (s = 0; s < 4; s = s + 1) begin
                pass_timer[s] <= 9'd0;
                passes_left[s] <= 6'd0;
                pending[s] <= 2'd0;
                age[s] <= 9'd0;
            end
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (run_grant[s]) begin
                    pass_timer[s] <= 9'd0;
                    passes_left[s] <= PASS_COUNT;
                end else if (passes_left[s] != 6'd0) begin
                    pass_timer[s] <= pass_timer[s] + 9'd1;
                    if (pass_timer[s] == 9'd511) begin
                        passes_left[s] <= passes_left[s] - 6'd1;
                    end
                end

                if ((passes_left[s] != 6'd0) && (pass_timer[s] == 9'd511) && !run_grant[s]) begin
                    pending[s] <= pending[s] + 2'd1 - {1'b0, drained[s]};
                    if (pending[s] == 2'd0 || (pending[s] == 2'd1 && drained[s])) begin
                        age[s] <= 9'd0;
                    end
                end else if (drained[s]) begin
                    pending[s] <= pending[s] - 2'd1;
                    age[s] <= pass_timer[s];
                end else if (pending[s] != 2'd0 && age[s] != 9'h1FF) begin
                    age[s] <= age[s] + 9'd1;
                end
            end
        end
    end

    // oldest pending pass
    reg  [1:0]   oldest_slice;
    reg  [11:0]  key [0:3];

    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            key[s] = {pending[s][1], age[s], 2'd3 - (s[1:0] - oldest_slice)};
        end
    end

    wire        pending_0 = pending[0] != 2'd0;
    wire        pending_1 = pending[1] != 2'd0;
    wire        pending_2 = pending[2] != 2'd0;
    wire        pending_3 = pending[3] != 2'd0;
    wire        pick_1 = pending_1 & (~pending_0 | (key[1] > key[0]));
    wire        pick_3 = pending_3 & (~pending_2 | (key[3] > key[2]));
    wire        lower_valid = pending_0 | pending_1;
    wire        upper_valid = pending_2 | pending_3;
    wire [11:0] lower_key = pick_1 ? key[1] : key[0];
    wire [11:0] upper_key = pick_3 ? key[3] : key[2];
    wire        pick_upper = upper_valid & (~lower_valid | (upper_key > lower_key));
    wire [1:0]  best_slice = pick_upper ? {1'b1, pick_3} : {1'b0, pick_1};
    wire        any_pending = lower_valid | upper_valid;

    // pulls and answers
    reg  [1:0]   state;
    reg  [1:0]   slice;
    reg          slot;
    reg  [2:0]   in_flight;
    reg  [5:0]   received;
    reg  [5:0]   lane_total;

    wire         answer_due = due_line[RESPONSE_DELAY];
    wire         answer_valid = answer_due & lsum_valid_q[slice];
    wire         answer_head = lsum_head_q[slice];
    wire [43:0]  answer = lsum_data_q[slice];

    wire         header_taken = (state == HEADER) & answer_valid & answer_head;
    wire         sum_taken = (state == SUMS) & answer_valid & ~answer_head;
    wire         pass_complete = sum_taken & (received + 6'd1 == lane_total);

    wire [6:0]   requested = {1'b0, received} + {4'd0, in_flight};
    wire         pull = ~slot & (((state == HEADER) & (in_flight == 3'd0)) |
                                 ((state == SUMS) & (requested < {1'b0, lane_total})));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 1'b0;
            due_line <= {(RESPONSE_DELAY + 1){1'b0}};
            in_flight <= 3'd0;
            lsum_ready <= 4'd0;
        end else begin
            slot <= ~slot;
            due_line <= {due_line[RESPONSE_DELAY-1:0], pull};
            in_flight <= in_flight + {2'd0, pull} - {2'd0, answer_due};
            for (s = 0; s < 4; s = s + 1) begin
                lsum_ready[s] <= pull && slice == s[1:0];
            end
        end
    end

    // pass in progress
    reg  [7:0]   phase_base;
    reg          pass_last;
    reg  [2:0]   pass_carrier;
    reg          pass_dump;
    reg          pass_first;
    reg          pass_bad;
    reg  [3:0]   context_first;
    reg  [3:0]   context_bad;
    reg  [7:0]   carrier_bad;

    wire [4:0]   header_pass = {answer[33], answer[43:40]};
    wire         header_last = answer[39];
    wire [2:0]   header_carrier = answer[38:36];
    wire         header_dump = answer[35];
    wire         header_bad = answer[34];
    wire         opening_pass = header_pass == 5'd0;
    wire         record_first = record_data[2];
    wire         record_fresh = record_data[1];
    wire         record_cut = record_data[0];
    wire         opening_bad = header_bad | record_cut;
    wire         carrier_bad_so_far = carrier_bad[header_carrier];

    assign record_pop = header_taken & opening_pass;

    // A cut burst of full length that the slice marked bad is counted from its stat_drop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_bad <= 1'b0;
        end else begin
            cut_bad <= record_pop & record_cut & ~header_bad;
        end
    end

    // pass clock
    // The gate is open in reset because a two-state simulation that starts in reset
    // resets these flops only through clock edges.
    wire         pass_enable = ~rst_n | (state != SELECT) | any_pending | (drained != 4'd0);
    wire         pass_clk;

    cid_clock_gate u_gate_pass (
        .clk(clk),
        .enable(pass_enable),
        .scan_en(scan_en),
        .gated_clk(pass_clk)
    );

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SELECT;
            slice <= 2'd0;
            oldest_slice <= 2'd0;
            received <= 6'd0;
            lane_total <= 6'd0;
            drained <= 4'd0;
            phase_base <= 8'd0;
            pass_last <= 1'b0;
            pass_carrier <= 3'd0;
            pass_dump <= 1'b0;
            pass_first <= 1'b0;
            pass_bad <= 1'b0;
            context_first <= 4'd0;
            context_bad <= 4'd0;
            context_carrier <= 12'd0;
            context_fresh <= 4'd0;
            context_dump_bad <= 4'd0;
            carrier_bad <= 8'd0;
        end else begin
            drained <= 4'd0;
            case (state)
                SELECT: begin
                    if (any_pending && drained == 4'd0) begin
                        slice <= best_slice;
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (header_taken) begin
                        state <= SUMS;
                        received <= 6'd0;
                        phase_base <= header_pass * PHASE_STEP;
                        lane_total <= (header_pass == FINAL_PASS) ? LAST_COUNT : LANE_COUNT;
                        pass_last <= header_last;
                        pass_carrier <= header_carrier;
                        pass_dump <= header_dump;
                        if (opening_pass) begin
                            pass_first <= record_first;
                            pass_bad <= opening_bad;
                            context_first[slice] <= record_first;
                            context_bad[slice] <= opening_bad;
                            context_fresh[slice] <= record_fresh;
                            case (slice)
                                2'd0: context_carrier[2:0] <= header_carrier;
                                2'd1: context_carrier[5:3] <= header_carrier;
                                2'd2: context_carrier[8:6] <= header_carrier;
                                default: context_carrier[11:9] <= header_carrier;
                            endcase
                            carrier_bad[header_carrier] <= record_first ? opening_bad : (carrier_bad_so_far | opening_bad);
                            context_dump_bad[slice] <= record_first ? opening_bad : (carrier_bad_so_far | opening_bad);
                        end else begin
                            pass_first <= context_first[slice];
                            pass_bad <= context_bad[slice];
                        end
                    end
                end
                default: begin
                    if (sum_taken) begin
                        received <= received + 6'd1;
                    end
                    if (pass_complete) begin
                        state <= SELECT;
                        drained[slice] <= 1'b1;
                        if (pass_last) begin
                            oldest_slice <= oldest_slice + 2'd1;
                        end
                    end
                end
            endcase
        end
    end

    always @(posedge pass_clk) begin
        if (header_taken) begin
            estimate_cos <= answer[23:12];
            estimate_sin <= answer[11:0];
        end
    end

    assign summing = state == SUMS;
    assign beat_valid = sum_taken;
    assign beat_i = answer[43:22];
    assign beat_q = answer[21:0];
    assign beat_phase = phase_base + {2'd0, received};
    assign beat_carrier = pass_carrier;
    assign beat_first = pass_first;
    assign beat_dump = pass_dump;
    assign beat_bad = pass_bad;
    assign beat_commit = pass_complete & pass_last & pass_dump;
    assign beat_slice = slice;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(header_taken && opening_pass && !record_valid));
            assert (!((state == HEADER) && answer_valid && !answer_head));
            assert (!((state == SUMS) && answer_valid && answer_head));
            assert (!(sum_taken && ({1'b0, phase_base} + {3'd0, received} > 9'd255)));
            // lane sums arrive only when an answer is due, which the answer gate relies on
            assert (!((lsum_valid != 4'd0) && !due_line[RESPONSE_DELAY-1]));
            for (s = 0; s < 4; s = s + 1) begin
                assert (!(pending[s] == 2'd3));
            end
        end
    end

endmodule
