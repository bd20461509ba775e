// Behavioural stand-in for a slice, for the top's unit bench only: it stores bursts,
// runs passes of 512 cycles and answers pulls with lane sums read from the case files.
`timescale 1ns/1ps
`include "cid_config.vh"

package cid_unit_pkg;
    localparam int SUM_SETS = 64;
    int next_burst = 0;
    logic [43:0] sums [0:SUM_SETS*257-1];
endpackage

module cid_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        bin_valid,
    output reg         bin_ready,
    input  wire        bin_first,
    input  wire        bin_last,
    input  wire [2:0]  bin_tag,
    input  wire        bin_dump,
    input  wire [11:0] bin_i,
    input  wire [11:0] bin_q,
    output reg         run_req,
    input  wire        run_grant,
    output reg         lsum_valid,
    input  wire        lsum_ready,
    output reg         lsum_head,
    output reg  [43:0] lsum_data,
    input  wire        cfg_valid,
    input  wire [3:0]  cfg_addr,
    input  wire [31:0] cfg_data,
    output reg         stat_busy,
    output reg         stat_drop,
    output reg         stat_unlock
);

    localparam int LANES = `CID_LANES;
    localparam int PASSES = (256 + LANES - 1) / LANES;
    localparam int DEMOD_CYCLES = 700;

    assign scan_out = 4'd0;

    // input registers
    logic beat_valid, beat_first, beat_last, beat_dump, grant, pull, pull_late, write_valid;
    logic [2:0] beat_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            grant <= 1'b0;
            pull <= 1'b0;
            pull_late <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            write_valid <= cfg_valid;
            beat_valid <= bin_valid;
            grant <= run_grant;
            pull <= lsum_ready;
            pull_late <= pull;
        end
        beat_first <= bin_first;
        beat_last <= bin_last;
        beat_tag <= bin_tag;
        beat_dump <= bin_dump;
    end

    // settings writes stay clear of first beats
    int since_first;
    int since_write;
    int writes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_first <= 100;
            since_write <= 100;
            writes <= 0;
        end else begin
            since_first <= (beat_valid && beat_first) ? 0 : (since_first < 100 ? since_first + 1 : 100);
            since_write <= write_valid ? 0 : (since_write < 100 ? since_write + 1 : 100);
            if (write_valid) writes <= writes + 1;
            if (write_valid && since_first < 3) $error("settings write right after a first beat");
            if (beat_valid && beat_first && since_write < 3) $error("first beat right after a settings write");
        end
    end

    // stored bursts
    int stored_index [0:1];
    int stored_tag [0:1];
    int stored_dump [0:1];
    int stored_bad [0:1];
    longint stored_ready [0:1];
    int stored_count;
    bit receiving;
    int receive_index, receive_tag, receive_dump, receive_beats;

    // passes and the hold registers
    bit running;
    int pass_index, pass_timer;
    bit hold_pending;
    int hold_burst, hold_pass, hold_next, hold_count, hold_tag, hold_dump, hold_bad;
    longint cycle;
    logic [43:0] header;

    function automatic logic [43:0] header_word(int pass, int last, int tag, int dump, int bad, logic [23:0] estimate);
        logic [43:0] word;
        word = 44'd0;
        word[43:40] = pass[3:0];
        word[39] = last[0];
        word[38:36] = tag[2:0];
        word[35] = dump[0];
        word[34] = bad[0];
        word[33] = pass[4];
        word[23:0] = estimate;
        return word;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_count <= 0;
            receiving <= 0;
            running <= 0;
            hold_pending <= 0;
            cycle <= 0;
            bin_ready <= 1'b0;
            run_req <= 1'b0;
            lsum_valid <= 1'b0;
            lsum_head <= 1'b0;
            stat_busy <= 1'b1;
            stat_drop <= 1'b0;
            stat_unlock <= 1'b0;
        end else begin
            cycle <= cycle + 1;
            stat_drop <= 1'b0;
            stat_unlock <= 1'b0;
            lsum_valid <= 1'b0;

            // receive
            if (beat_valid) begin
                int beats;
                int index;
                bit unlock;
                bit bad;
                if (beat_first) begin
                    if (receiving) $error("first beat inside a burst");
                    index = cid_unit_pkg::next_burst % cid_unit_pkg::SUM_SETS;
                    cid_unit_pkg::next_burst = cid_unit_pkg::next_burst + 1;
                    receive_index <= index;
                    receive_tag <= beat_tag;
                    receive_dump <= beat_dump;
                    beats = 1;
                end else begin
                    if (!receiving) $error("beat outside a burst");
                    index = receive_index;
                    beats = receive_beats + 1;
                end
                receive_beats <= beats;
                receiving <= !beat_last;
                if (beat_last) begin
                    unlock = cid_unit_pkg::sums[index * 257][24];
                    bad = (beats != 512) || unlock;
                    if (stored_count >= 2) $error("burst sent to a full slice");
                    stored_index[stored_count] <= index;
                    stored_tag[stored_count] <= beat_first ? int'(beat_tag) : receive_tag;
                    stored_dump[stored_count] <= beat_first ? int'(beat_dump) : receive_dump;
                    stored_bad[stored_count] <= bad;
                    stored_ready[stored_count] <= cycle + DEMOD_CYCLES;
                    stored_count <= stored_count + 1;
                    stat_drop <= bad;
                    stat_unlock <= unlock;
                end
            end

            // start and passes
            run_req <= !running && !grant && stored_count > 0 && cycle >= stored_ready[0];
            if (grant) begin
                if (running || stored_count == 0) $error("grant without a waiting burst");
                running <= 1;
                pass_index <= 0;
                pass_timer <= -2;
            end else if (running) begin
                pass_timer <= pass_timer + 1;
                if (pass_timer == 511) begin
                    if (hold_pending) $error("hold registers overwritten before they were drained");
                    hold_pending <= 1;
                    hold_burst <= stored_index[0];
                    hold_pass <= pass_index;
                    hold_next <= 0;
                    hold_count <= (LANES < 256 - pass_index * LANES) ? LANES : 256 - pass_index * LANES;
                    hold_tag <= stored_tag[0];
                    hold_dump <= stored_dump[0];
                    hold_bad <= stored_bad[0];
                    pass_timer <= 0;
                    pass_index <= pass_index + 1;
                    if (pass_index == PASSES - 1) begin
                        running <= 0;
                        stored_index[0] <= stored_index[1];
                        stored_tag[0] <= stored_tag[1];
                        stored_dump[0] <= stored_dump[1];
                        stored_bad[0] <= stored_bad[1];
                        stored_ready[0] <= stored_ready[1];
                        stored_count <= stored_count - 1 + ((beat_valid && beat_last) ? 1 : 0);
                        if (beat_valid && beat_last) $error("bank swap and burst end in one cycle");
                    end
                end
            end

            // pulls, answered two cycles after the input register
            if (pull_late && hold_pending) begin
                lsum_valid <= 1'b1;
                if (hold_next == 0) begin
                    lsum_head <= 1'b1;
                    lsum_data <= header_word(hold_pass, hold_pass == PASSES - 1, hold_tag, hold_dump, hold_bad,
                                             cid_unit_pkg::sums[hold_burst * 257][23:0]);
                end else begin
                    lsum_head <= 1'b0;
                    lsum_data <= hold_bad ? 44'd0 :
                                 cid_unit_pkg::sums[hold_burst * 257 + 1 + hold_pass * LANES + hold_next - 1];
                end
                hold_next <= hold_next + 1;
                if (hold_next == hold_count) hold_pending <= 0;
            end

            bin_ready <= (stored_count + (receiving ? 1 : 0)) < 2 && !(beat_valid && beat_first);
            stat_busy <= stored_count != 0 || hold_pending || receiving;
        end
    end

endmodule
