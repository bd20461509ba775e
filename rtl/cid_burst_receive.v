// Burst receive: takes the beats of a burst into the free bank pair and feeds
// the demodulator. A burst is accepted at a first beat while the write pair is
// free and the demodulator idle. Beats are counted up to the final one, the
// first 512 are written at their index, and a count other than 512 marks the
// burst malformed. The burst is complete once both its final beat and the
// demodulator's done have been seen, and only then is its bad flag known.
module cid_burst_receive (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // beats from the boundary registers
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_last,
    input  wire [2:0]  beat_tag,
    input  wire        beat_dump,
    input  wire [11:0] beat_i,
    input  wire [11:0] beat_q,

    // bank pairs
    input  wire        write_pair,
    input  wire        write_free,
    output wire        burst_start,
    output wire        burst_done,
    output reg         current_pair,
    output wire        idle,

    // sample bank write
    output wire        sample_write,
    output wire        sample_pair,
    output wire [8:0]  sample_address,
    output wire [23:0] sample_data,

    // demodulator
    output reg         demod_start,
    output reg         demod_valid,
    output reg  [11:0] demod_i,
    output reg  [11:0] demod_q,
    output reg         demod_end,
    input  wire        demod_done,
    input  wire        demod_unlock,
    input  wire [11:0] demod_cos,
    input  wire [11:0] demod_sin,

    // per pair
    output reg  [5:0]  pair_tag,
    output reg  [1:0]  pair_dump,
    output reg  [1:0]  pair_bad,
    output reg  [23:0] pair_cos,
    output reg  [23:0] pair_sin,

    // status
    output wire        drop,
    output wire        unlock
);

    reg        receiving;
    reg        busy;
    reg        finished;
    reg        malformed;
    reg        unlocked;
    reg  [9:0] count;
    reg        settled;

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

    // gate, open while beats arrive or the demodulator's result is pending
    wire       receive_enable = beat_valid || demod_start || demod_valid || demod_end
                             || demod_done || settled || finished || reset_tail;
    wire       receive_clk;

    cid_clock_gate u_gate_receive (
        .clk(clk),
        .enable(receive_enable),
        .scan_en(scan_en),
        .gated_clk(receive_clk)
    );

    // beat acceptance
    wire       accept_first = beat_valid && beat_first && !busy && write_free;
    wire       taken = accept_first || (beat_valid && receiving);
    wire [9:0] index = accept_first ? 10'd0 : count;
    wire       final_beat = taken && beat_last;

    // Estimate and unlock are taken one cycle after done, where they are valid
    // whether they change with done or in the edge after it.
    always @(posedge receive_clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
        end else begin
            settled <= demod_done;
        end
    end

    // A long burst can end after done, because the demodulator stops at 512 samples.
    wire       complete = busy && (settled || finished) && (!receiving || final_beat);
    wire       malformed_now = final_beat ? index != 10'd511 : malformed;
    wire       unlocked_now = settled ? demod_unlock : unlocked;

    assign burst_start = accept_first;
    assign burst_done = complete;
    assign idle = !busy;

    always @(posedge receive_clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            busy <= 1'b0;
            finished <= 1'b0;
            malformed <= 1'b0;
            unlocked <= 1'b0;
            count <= 10'd0;
            current_pair <= 1'b0;
        end else begin
            if (beat_valid && beat_first) begin
                assert (!busy && write_free);
            end
            if (settled) begin
                assert (busy && !finished);
            end
            if (accept_first) begin
                busy <= 1'b1;
                current_pair <= write_pair;
            end else if (complete) begin
                busy <= 1'b0;
            end
            if (complete) begin
                finished <= 1'b0;
            end else if (settled) begin
                finished <= 1'b1;
                unlocked <= demod_unlock;
            end
            if (final_beat) begin
                receiving <= 1'b0;
                malformed <= index != 10'd511;
            end else if (accept_first) begin
                receiving <= 1'b1;
            end
            // saturate, so that a very long burst never counts back to 512
            if (taken && index != 10'h3FF) begin
                count <= index + 10'd1;
            end
        end
    end

    // sample bank write
    assign sample_write = taken && !index[9];
    assign sample_pair = accept_first ? write_pair : current_pair;
    assign sample_address = index[8:0];
    assign sample_data = {beat_q, beat_i};

    // demodulator feed
    always @(posedge receive_clk or negedge rst_n) begin
        if (!rst_n) begin
            demod_start <= 1'b0;
            demod_valid <= 1'b0;
            demod_end <= 1'b0;
        end else begin
            demod_start <= accept_first;
            demod_valid <= taken && !index[9];
            demod_end <= final_beat;
        end
    end

    // Without a beat these hold, and the demodulator takes them only with demod_valid.
    always @(posedge receive_clk) begin
        demod_i <= beat_i;
        demod_q <= beat_q;
    end

    // per pair
    always @(posedge receive_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_tag <= 6'd0;
            pair_dump <= 2'd0;
            pair_bad <= 2'd0;
            pair_cos <= 24'd0;
            pair_sin <= 24'd0;
        end else begin
            if (accept_first) begin
                pair_dump[write_pair] <= beat_dump;
            end
            if (accept_first && !write_pair) begin
                pair_tag[2:0] <= beat_tag;
            end
            if (accept_first && write_pair) begin
                pair_tag[5:3] <= beat_tag;
            end
            if (complete) begin
                pair_bad[current_pair] <= malformed_now || unlocked_now;
            end
            if (settled && !current_pair) begin
                pair_cos[11:0] <= demod_cos;
                pair_sin[11:0] <= demod_sin;
            end
            if (settled && current_pair) begin
                pair_cos[23:12] <= demod_cos;
                pair_sin[23:12] <= demod_sin;
            end
        end
    end

    assign drop = complete && (malformed_now || unlocked_now);
    assign unlock = complete && unlocked_now;

endmodule
