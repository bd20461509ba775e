// Dispatcher: burst m goes to slice m mod 4, and pass starts are granted in the same order.
// Each beat waits one cycle in a hold register, so that a first flag inside a burst can
// still turn the held beat into the final one. Integration bookkeeping is done when a
// burst starts, and settings words reach the slices' shadows only between bursts.
module cid_dispatcher (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // ingress
    output wire        open,
    output wire        slot,
    input  wire        first_held,
    input  wire        head_valid,
    input  wire        head_first,
    input  wire        head_last,
    input  wire [2:0]  head_tag,
    input  wire [11:0] head_i,
    input  wire [11:0] head_q,
    output reg         head_pop,

    // settings
    input  wire        settings_ready,
    input  wire [7:0]  carrier_enable,
    input  wire [63:0] carrier_length,
    input  wire [7:0]  carrier_restart,
    input  wire        cfg_request,
    input  wire        cfg_apply,
    input  wire [2:0]  cfg_word,
    input  wire [31:0] cfg_value,
    input  wire [31:0] staged_word0,
    input  wire [31:0] staged_word1,
    output reg         cfg_done,

    // burst records for the collector
    output wire        record_valid,
    output wire [2:0]  record_data,
    input  wire        record_pop,

    // events for the counters
    output reg         burst_dispatched,

    // slices
    output reg  [3:0]  bin_valid,
    input  wire [3:0]  bin_ready,
    output reg  [3:0]  bin_first,
    output reg  [3:0]  bin_last,
    output reg  [11:0] bin_tag,
    output reg  [3:0]  bin_dump,
    output reg  [47:0] bin_i,
    output reg  [47:0] bin_q,
    input  wire [3:0]  run_req,
    output reg  [3:0]  run_grant,
    input  wire [3:0]  stat_busy,
    output reg         cfg_valid,
    output reg  [3:0]  cfg_addr,
    output reg  [31:0] cfg_data
);

    localparam BURST_LENGTH = 512;
    localparam IDLE = 2'd0;
    localparam SEND = 2'd1;
    localparam DISCARD = 2'd2;

    // slice outputs, registered at the boundary
    reg [3:0] bin_ready_q;
    reg [3:0] run_req_q;
    reg [3:0] stat_busy_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_ready_q <= 4'd0;
            run_req_q <= 4'd0;
            stat_busy_q <= 4'hF;
        end else begin
            bin_ready_q <= bin_ready;
            run_req_q <= run_req;
            stat_busy_q <= stat_busy;
        end
    end

    reg  [1:0]  state;
    reg  [1:0]  next_slice;
    reg  [1:0]  current_slice;

    // first-beat spacing per slice and settings spacing
    reg  [2:0]  first_age [0:3];
    reg  [2:0]  any_first_age;
    reg  [2:0]  cfg_age;

    // burst records, oldest first
    reg  [2:0]  record_entry [0:7];
    reg  [2:0]  record_write;
    reg  [2:0]  record_read;
    reg  [3:0]  record_count;
    wire        record_full = record_count[3];

    // A slot, once announced by open, stays until its first beat starts, because a
    // settings word can't overtake a first beat that the ingress holds. Only a replay,
    // with settings_ready low, lets the word go first.
    wire slice_free = bin_ready_q[next_slice] & (first_age[next_slice] == 3'd4);
    assign slot = slice_free & settings_ready & ~record_full & (cfg_age == 3'd4);
    assign open = slot & ~cfg_request;

    wire head_enabled = carrier_enable[head_tag];
    wire cfg_window = (state == IDLE) & (any_first_age == 3'd4);

    // integration bookkeeping
    // A restart of the head's carrier in the cycle of its start comes first, so the
    // burst opens the new integration.
    reg  [7:0]  burst_count [0:7];
    reg  [7:0]  fresh;
    wire        head_restart = carrier_restart[head_tag];
    wire [7:0]  head_count = head_restart ? 8'd0 : burst_count[head_tag];
    wire        head_fresh = head_restart | fresh[head_tag];
    wire [7:0]  head_length = carrier_length[8 * head_tag +: 8];
    wire        head_is_first = head_count == 8'd0;
    wire        head_is_dump = head_count == head_length;

    // settings writes
    reg  [1:0]  cfg_step;
    wire        cfg_write = cfg_request & cfg_window & ~cfg_done & (~first_held | ~settings_ready);
    wire        apply_restart = cfg_write & cfg_apply & (cfg_step == 2'd1);

    // hold register
    reg         hold_first;
    reg         hold_last;
    reg  [11:0] hold_i;
    reg  [11:0] hold_q;
    reg  [2:0]  burst_tag;
    reg         burst_dump;
    reg         burst_first;
    reg         burst_fresh;
    reg  [9:0]  beat_count;

    wire        cut = (state == SEND) & ~hold_last & head_valid & head_first;
    wire        release_beat = (state == SEND) & (hold_last | head_valid);
    wire        release_final = hold_last | cut;
    wire        full_length = beat_count == BURST_LENGTH - 1;
    wire        record_push = release_beat & release_final;

    // A burst boundary is idle time, the release of a final beat, or a first flag that
    // ends a discarded burst. The head is dealt with there in the same cycle, so that a
    // burst right behind another starts without a gap.
    wire        boundary = (state == IDLE) | record_push | ((state == DISCARD) & head_valid & head_first);
    wire        start = boundary & head_valid & head_first & head_enabled & slot;
    wire        discard_start = boundary & head_valid & head_first & ~head_enabled;

    // sequencing
    always @(*) begin
        head_pop = 1'b0;
        if (boundary) begin
            head_pop = head_valid & (~head_first | ~head_enabled | start);
        end else if (state == SEND) begin
            head_pop = ~hold_last & head_valid & ~head_first;
        end else if (state == DISCARD) begin
            head_pop = head_valid & ~head_first;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            next_slice <= 2'd0;
            current_slice <= 2'd0;
        end else begin
            if (start) begin
                state <= SEND;
                current_slice <= next_slice;
                next_slice <= next_slice + 2'd1;
            end else if (discard_start & ~head_last) begin
                state <= DISCARD;
            end else if (boundary) begin
                state <= IDLE;
            end else if ((state == DISCARD) & head_valid & head_last) begin
                state <= IDLE;
            end
        end
    end

    // burst clock
    // A start needs a head beat, and beats are released only in SEND. This and the other
    // gates are open in reset because a two-state simulation that starts in reset resets
    // the flops only through clock edges.
    wire        burst_enable = ~rst_n | (state == SEND) | head_valid | cfg_request | (carrier_restart != 8'd0);
    wire        burst_clk;

    cid_clock_gate u_gate_burst (
        .clk(clk),
        .enable(burst_enable),
        .scan_en(scan_en),
        .gated_clk(burst_clk)
    );

    always @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_first <= 1'b0;
            hold_last <= 1'b0;
            burst_tag <= 3'd0;
            burst_dump <= 1'b0;
            burst_first <= 1'b0;
            burst_fresh <= 1'b0;
            beat_count <= 10'd0;
        end else begin
            if (start) begin
                hold_first <= 1'b1;
                hold_last <= head_last;
                burst_tag <= head_tag;
                burst_dump <= head_is_dump;
                burst_first <= head_is_first;
                burst_fresh <= head_fresh;
                beat_count <= 10'd0;
            end else if (release_beat) begin
                hold_first <= 1'b0;
                hold_last <= head_last;
                if (beat_count != 10'h3FF) begin
                    beat_count <= beat_count + 10'd1;
                end
            end
        end
    end

    always @(posedge burst_clk) begin
        if (start | (release_beat & head_pop)) begin
            hold_i <= head_i;
            hold_q <= head_q;
        end
    end

    // carrier counts and restarts
    integer c;

    always @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1) begin
                burst_count[c] <= 8'd0;
            end
            fresh <= 8'hFF;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                if (start && head_tag == c[2:0]) begin
                    burst_count[c] <= head_is_dump ? 8'd0 : head_count + 8'd1;
                    fresh[c] <= head_fresh & ~head_is_dump;
                end else if (carrier_restart[c] | apply_restart) begin
                    burst_count[c] <= 8'd0;
                    fresh[c] <= 1'b1;
                end
            end
        end
    end

    // per-slice outputs
    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 4'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                bin_valid[s] <= release_beat && current_slice == s[1:0];
            end
        end
    end

    wire        bin_enable = ~rst_n | (state == SEND);
    wire        bin_clk;

    cid_clock_gate u_gate_bin (
        .clk(clk),
        .enable(bin_enable),
        .scan_en(scan_en),
        .gated_clk(bin_clk)
    );

    always @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_first <= 4'd0;
            bin_last <= 4'd0;
            bin_dump <= 4'd0;
            bin_tag <= 12'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (release_beat && current_slice == s[1:0]) begin
                    bin_first[s] <= hold_first;
                    bin_last[s] <= release_final;
                    bin_dump[s] <= burst_dump;
                    bin_tag[3 * s +: 3] <= burst_tag;
                end
            end
        end
    end

    always @(posedge bin_clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (release_beat && current_slice == s[1:0]) begin
                bin_i[12 * s +: 12] <= hold_i;
                bin_q[12 * s +: 12] <= hold_q;
            end
        end
    end

    // spacing counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (s = 0; s < 4; s = s + 1) begin
                first_age[s] <= 3'd4;
            end
            any_first_age <= 3'd4;
            cfg_age <= 3'd4;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (release_beat && hold_first && current_slice == s[1:0]) begin
                    first_age[s] <= 3'd0;
                end else if (first_age[s] != 3'd4) begin
                    first_age[s] <= first_age[s] + 3'd1;
                end
            end
            if (release_beat & hold_first) begin
                any_first_age <= 3'd0;
            end else if (any_first_age != 3'd4) begin
                any_first_age <= any_first_age + 3'd1;
            end
            if (cfg_write) begin
                cfg_age <= 3'd0;
            end else if (cfg_age != 3'd4) begin
                cfg_age <= cfg_age + 3'd1;
            end
        end
    end

    // settings words into every slice shadow
    wire        cfg_enable = ~rst_n | cfg_request | cfg_valid | cfg_done;
    wire        cfg_clk;

    cid_clock_gate u_gate_cfg (
        .clk(clk),
        .enable(cfg_enable),
        .scan_en(scan_en),
        .gated_clk(cfg_clk)
    );

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_addr <= 4'd0;
            cfg_step <= 2'd0;
            cfg_done <= 1'b0;
        end else begin
            cfg_valid <= cfg_write;
            cfg_done <= 1'b0;
            if (cfg_write) begin
                if (!cfg_apply) begin
                    cfg_addr <= {1'b0, cfg_word};
                    cfg_done <= 1'b1;
                end else begin
                    cfg_addr <= {3'd0, cfg_step[0]};
                    cfg_step <= cfg_step + 2'd1;
                    if (cfg_step == 2'd1) begin
                        cfg_done <= 1'b1;
                        cfg_step <= 2'd0;
                    end
                end
            end
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_write) begin
            if (!cfg_apply) begin
                cfg_data <= cfg_value;
            end else begin
                cfg_data <= cfg_step[0] ? staged_word1 : staged_word0;
            end
        end
    end

    // record queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_write <= 3'd0;
            record_read <= 3'd0;
            record_count <= 4'd0;
        end else begin
            if (record_push) begin
                record_write <= record_write + 3'd1;
            end
            if (record_pop & record_valid) begin
                record_read <= record_read + 3'd1;
            end
            record_count <= record_count + {3'd0, record_push} - {3'd0, record_pop & record_valid};
        end
    end

    always @(posedge burst_clk) begin
        if (record_push) begin
            record_entry[record_write] <= {burst_first, burst_fresh, cut & full_length};
        end
    end

    assign record_valid = record_count != 4'd0;
    assign record_data = record_entry[record_read];

    // counter events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_dispatched <= 1'b0;
        end else begin
            burst_dispatched <= start;
        end
    end

    // pass start grants in dispatch order
    reg  [1:0]  grant_slice;
    reg         slices_settled;
    reg  [2:0]  grant_age [0:3];
    wire        grant = slices_settled & run_req_q[grant_slice] & (grant_age[grant_slice] == 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_slice <= 2'd0;
            slices_settled <= 1'b0;
            run_grant <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                grant_age[s] <= 3'd4;
            end
        end else begin
            if (stat_busy_q == 4'd0) begin
                slices_settled <= 1'b1;
            end
            for (s = 0; s < 4; s = s + 1) begin
                run_grant[s] <= grant && grant_slice == s[1:0];
                if (grant && grant_slice == s[1:0]) begin
                    grant_age[s] <= 3'd0;
                end else if (grant_age[s] != 3'd4) begin
                    grant_age[s] <= grant_age[s] + 3'd1;
                end
            end
            if (grant) begin
                grant_slice <= grant_slice + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(record_push && record_full));
            assert (!(cfg_write && state != IDLE));
            assert (!(start && apply_restart));
        end
    end

endmodule
