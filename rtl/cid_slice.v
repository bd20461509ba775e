// Slice partition: takes a burst into a free bank pair, demodulates it into the
// replica bank, and correlates the residual against the Gold code in P passes
// of 512 cycles, one pass at a time in the order in which bursts arrived. The
// lane sums of each pass wait in the hold registers until the top pulls them,
// and every port passes through a flop on this side of the boundary.
`include "cid_config.vh"

module cid_slice #(
    parameter integer LANES = `CID_LANES
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out,

    // burst in
    input  wire        bin_valid,
    output reg         bin_ready,
    input  wire        bin_first,
    input  wire        bin_last,
    input  wire [2:0]  bin_tag,
    input  wire        bin_dump,
    input  wire [11:0] bin_i,
    input  wire [11:0] bin_q,

    // pass start
    output reg         run_req,
    input  wire        run_grant,

    // lane sums
    output reg         lsum_valid,
    input  wire        lsum_ready,
    output reg         lsum_head,
    output reg  [43:0] lsum_data,

    // settings
    input  wire        cfg_valid,
    input  wire [3:0]  cfg_addr,
    input  wire [31:0] cfg_data,

    // status
    output reg         stat_busy,
    output reg         stat_drop,
    output reg         stat_unlock
);

    wire reset_n;

    cid_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_sync(reset_n)
    );

    // chains are stitched in the layout
    assign scan_out = 4'd0;

    // input registers
    reg        beat_valid;
    reg        beat_first;
    reg        beat_last;
    reg  [2:0] beat_tag;
    reg        beat_dump;
    reg [11:0] beat_i;
    reg [11:0] beat_q;
    reg        grant;
    reg        pull;
    reg        write_valid;
    reg  [3:0] write_address;
    reg [31:0] write_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            grant <= 1'b0;
            pull <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            beat_valid <= bin_valid;
            beat_first <= bin_first;
            beat_last <= bin_last;
            grant <= run_grant;
            pull <= lsum_ready;
            write_valid <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        beat_tag <= bin_tag;
        beat_dump <= bin_dump;
        beat_i <= bin_i;
        beat_q <= bin_q;
        write_address <= cfg_addr;
        write_data <= cfg_data;
    end

    // burst receive
    wire        write_pair;
    wire        write_free;
    wire        burst_start;
    wire        burst_done;
    wire        current_pair;
    wire        receive_idle;
    wire        sample_write;
    wire        sample_pair;
    wire [8:0]  sample_address;
    wire [23:0] sample_data;
    wire        demod_start;
    wire        demod_valid;
    wire [11:0] demod_i;
    wire [11:0] demod_q;
    wire        demod_end;
    wire        demod_done;
    wire        demod_unlock;
    wire [11:0] demod_cos;
    wire [11:0] demod_sin;
    wire [5:0]  pair_tag;
    wire [1:0]  pair_dump;
    wire [1:0]  pair_bad;
    wire [23:0] pair_cos;
    wire [23:0] pair_sin;
    wire        drop;
    wire        unlock;

    cid_burst_receive u_receive (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_last(beat_last),
        .beat_tag(beat_tag),
        .beat_dump(beat_dump),
        .beat_i(beat_i),
        .beat_q(beat_q),
        .write_pair(write_pair),
        .write_free(write_free),
        .burst_start(burst_start),
        .burst_done(burst_done),
        .current_pair(current_pair),
        .idle(receive_idle),
        .sample_write(sample_write),
        .sample_pair(sample_pair),
        .sample_address(sample_address),
        .sample_data(sample_data),
        .demod_start(demod_start),
        .demod_valid(demod_valid),
        .demod_i(demod_i),
        .demod_q(demod_q),
        .demod_end(demod_end),
        .demod_done(demod_done),
        .demod_unlock(demod_unlock),
        .demod_cos(demod_cos),
        .demod_sin(demod_sin),
        .pair_tag(pair_tag),
        .pair_dump(pair_dump),
        .pair_bad(pair_bad),
        .pair_cos(pair_cos),
        .pair_sin(pair_sin),
        .drop(drop),
        .unlock(unlock)
    );

    // settings
    wire [35:0]  code_pair0;
    wire [35:0]  code_pair1;
    wire [191:0] demod_settings;

    cid_slice_config u_config (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_data(write_data),
        .latch(burst_start),
        .latch_pair(write_pair),
        .code_pair0(code_pair0),
        .code_pair1(code_pair1),
        .demod_settings(demod_settings)
    );

    // demodulator
    wire        replica_write;
    wire [8:0]  replica_address;
    wire [11:0] replica_i;
    wire [11:0] replica_q;

    cid_demod u_demod (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .start(demod_start),
        .sample_valid(demod_valid),
        .sample_i(demod_i),
        .sample_q(demod_q),
        .sample_end(demod_end),
        .settings(demod_settings),
        .replica_write(replica_write),
        .replica_address(replica_address),
        .replica_i(replica_i),
        .replica_q(replica_q),
        .done(demod_done),
        .estimate_cos(demod_cos),
        .estimate_sin(demod_sin),
        .unlock(demod_unlock)
    );

    // pass control
    wire        read_pair;
    wire        read_enable;
    wire [8:0]  read_address;
    wire        filling;
    wire        fill_start;
    wire        residual_valid;
    wire        residual_first;
    wire        residual_last;
    wire        lane_advance;
    wire        lane_capture;
    wire        lane_last;
    wire [4:0]  header_pass;
    wire        header_last;
    wire        hold_pending;
    wire        request;
    wire        busy;

    cid_pass_control #(
        .LANES(LANES)
    ) u_pass_control (
        .clk(clk),
        .rst_n(reset_n),
        .burst_start(burst_start),
        .burst_done(burst_done),
        .done_pair(current_pair),
        .write_pair(write_pair),
        .write_free(write_free),
        .grant(grant),
        .request(request),
        .read_pair(read_pair),
        .read_enable(read_enable),
        .read_address(read_address),
        .filling(filling),
        .fill_start(fill_start),
        .residual_valid(residual_valid),
        .residual_first(residual_first),
        .residual_last(residual_last),
        .lane_advance(lane_advance),
        .lane_capture(lane_capture),
        .lane_last(lane_last),
        .header_pass(header_pass),
        .header_last(header_last),
        .hold_pending(hold_pending),
        .busy(busy)
    );

    // bank ports, registered at the SRAM pins
    reg        sample_enable0;
    reg        sample_enable1;
    reg        sample_write0;
    reg        sample_write1;
    reg  [8:0] sample_address0;
    reg  [8:0] sample_address1;
    reg [23:0] sample_write_data;
    reg        replica_enable0;
    reg        replica_enable1;
    reg        replica_write0;
    reg        replica_write1;
    reg  [8:0] replica_address0;
    reg  [8:0] replica_address1;
    reg [23:0] replica_write_data;

    wire sample_request0 = sample_write && !sample_pair;
    wire sample_request1 = sample_write && sample_pair;
    wire replica_request0 = replica_write && !current_pair;
    wire replica_request1 = replica_write && current_pair;
    wire read_request0 = read_enable && !read_pair;
    wire read_request1 = read_enable && read_pair;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_enable0 <= 1'b0;
            sample_enable1 <= 1'b0;
            sample_write0 <= 1'b0;
            sample_write1 <= 1'b0;
            replica_enable0 <= 1'b0;
            replica_enable1 <= 1'b0;
            replica_write0 <= 1'b0;
            replica_write1 <= 1'b0;
        end else begin
            if (reset_n) begin
                assert (!(read_request0 && (sample_request0 || replica_request0)));
                assert (!(read_request1 && (sample_request1 || replica_request1)));
            end
            sample_enable0 <= sample_request0 || read_request0;
            sample_enable1 <= sample_request1 || read_request1;
            sample_write0 <= sample_request0;
            sample_write1 <= sample_request1;
            replica_enable0 <= replica_request0 || read_request0;
            replica_enable1 <= replica_request1 || read_request1;
            replica_write0 <= replica_request0;
            replica_write1 <= replica_request1;
        end
    end

    // Addresses and write data are loaded only in the cycles that can request
    // an access, so their stale values between accesses never reach a bank.
    wire bank_address_enable = beat_valid || replica_write || read_enable;
    wire bank_data_enable = beat_valid || replica_write;
    wire bank_address_clk;
    wire bank_data_clk;

    cid_clock_gate u_gate_bank_address (
        .clk(clk),
        .enable(bank_address_enable),
        .scan_en(scan_en),
        .gated_clk(bank_address_clk)
    );

    cid_clock_gate u_gate_bank_data (
        .clk(clk),
        .enable(bank_data_enable),
        .scan_en(scan_en),
        .gated_clk(bank_data_clk)
    );

    always @(posedge bank_address_clk) begin
        sample_address0 <= sample_request0 ? sample_address : read_address;
        sample_address1 <= sample_request1 ? sample_address : read_address;
        replica_address0 <= replica_request0 ? replica_address : read_address;
        replica_address1 <= replica_request1 ? replica_address : read_address;
    end

    always @(posedge bank_data_clk) begin
        sample_write_data <= sample_data;
        replica_write_data <= {replica_q, replica_i};
    end

    // SRAMs, bits 31:24 unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] sample_read0;
    wire [31:0] sample_read1;
    wire [31:0] replica_read0;
    wire [31:0] replica_read1;
    /* verilator lint_on UNUSEDSIGNAL */

    cid_sram_512x32 smp_bank0 (
        .clk(clk),
        .enable(sample_enable0),
        .write(sample_write0),
        .address(sample_address0),
        .write_data({8'd0, sample_write_data}),
        .read_data(sample_read0)
    );

    cid_sram_512x32 smp_bank1 (
        .clk(clk),
        .enable(sample_enable1),
        .write(sample_write1),
        .address(sample_address1),
        .write_data({8'd0, sample_write_data}),
        .read_data(sample_read1)
    );

    cid_sram_512x32 rep_bank0 (
        .clk(clk),
        .enable(replica_enable0),
        .write(replica_write0),
        .address(replica_address0),
        .write_data({8'd0, replica_write_data}),
        .read_data(replica_read0)
    );

    cid_sram_512x32 rep_bank1 (
        .clk(clk),
        .enable(replica_enable1),
        .write(replica_write1),
        .address(replica_address1),
        .write_data({8'd0, replica_write_data}),
        .read_data(replica_read1)
    );

    // read flops, with no logic ahead of them
    reg [23:0] sample_data0;
    reg [23:0] sample_data1;
    reg [23:0] replica_data0;
    reg [23:0] replica_data1;

    // A bank's output changes only in the cycle after its enable pin is set,
    // so each read flop is clocked in that cycle alone. The enables reset to
    // one to keep the read flops following the banks through a reset.
    reg  sample_data0_enable;
    reg  sample_data1_enable;
    reg  replica_data0_enable;
    reg  replica_data1_enable;
    wire sample_data0_clk;
    wire sample_data1_clk;
    wire replica_data0_clk;
    wire replica_data1_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_data0_enable <= 1'b1;
            sample_data1_enable <= 1'b1;
            replica_data0_enable <= 1'b1;
            replica_data1_enable <= 1'b1;
        end else begin
            sample_data0_enable <= sample_enable0;
            sample_data1_enable <= sample_enable1;
            replica_data0_enable <= replica_enable0;
            replica_data1_enable <= replica_enable1;
        end
    end

    cid_clock_gate u_gate_sample_data0 (
        .clk(clk),
        .enable(sample_data0_enable),
        .scan_en(scan_en),
        .gated_clk(sample_data0_clk)
    );

    cid_clock_gate u_gate_sample_data1 (
        .clk(clk),
        .enable(sample_data1_enable),
        .scan_en(scan_en),
        .gated_clk(sample_data1_clk)
    );

    cid_clock_gate u_gate_replica_data0 (
        .clk(clk),
        .enable(replica_data0_enable),
        .scan_en(scan_en),
        .gated_clk(replica_data0_clk)
    );

    cid_clock_gate u_gate_replica_data1 (
        .clk(clk),
        .enable(replica_data1_enable),
        .scan_en(scan_en),
        .gated_clk(replica_data1_clk)
    );

    always @(posedge sample_data0_clk) begin
        sample_data0 <= sample_read0[23:0];
    end

    always @(posedge sample_data1_clk) begin
        sample_data1 <= sample_read1[23:0];
    end

    always @(posedge replica_data0_clk) begin
        replica_data0 <= replica_read0[23:0];
    end

    always @(posedge replica_data1_clk) begin
        replica_data1 <= replica_read1[23:0];
    end

    // bank select after the read flops
    wire [23:0] sample_word = read_pair ? sample_data1 : sample_data0;
    wire [23:0] replica_word = read_pair ? replica_data1 : replica_data0;
    wire [35:0] code_set = read_pair ? code_pair1 : code_pair0;

    // code generator
    wire [LANES-1:0] chips;

    cid_code_gen #(
        .LANES(LANES)
    ) u_code_gen (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .taps_a(code_set[8:0]),
        .taps_b(code_set[17:9]),
        .seed_a(code_set[26:18]),
        .seed_b(code_set[35:27]),
        .fill_start(fill_start),
        .advance(lane_advance),
        .capture(lane_capture),
        .reload(lane_last),
        .filling(filling),
        .window(chips)
    );

    // lanes
    wire [43:0] header = {
        header_pass[3:0],
        header_last,
        pair_tag[3 * read_pair +: 3],
        pair_dump[read_pair],
        pair_bad[read_pair],
        header_pass[4],
        9'd0,
        pair_cos[12 * read_pair +: 12],
        pair_sin[12 * read_pair +: 12]
    };
    wire        beat_valid_out;
    wire        beat_head_out;
    wire [43:0] beat_data_out;

    cid_lanes #(
        .LANES(LANES)
    ) u_lanes (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .sample_i(sample_word[11:0]),
        .sample_q(sample_word[23:12]),
        .replica_i(replica_word[11:0]),
        .replica_q(replica_word[23:12]),
        .zero(pair_bad[read_pair]),
        .pass_valid(residual_valid),
        .pass_first(residual_first),
        .pass_last(residual_last),
        .chips(chips),
        .header(header),
        .pull(pull),
        .beat_valid(beat_valid_out),
        .beat_head(beat_head_out),
        .beat_data(beat_data_out),
        .pending(hold_pending)
    );

    // output registers
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bin_ready <= 1'b0;
            run_req <= 1'b0;
            stat_busy <= 1'b1;
            stat_drop <= 1'b0;
            stat_unlock <= 1'b0;
            lsum_valid <= 1'b0;
            lsum_head <= 1'b0;
        end else begin
            bin_ready <= write_free && receive_idle && !burst_start;
            run_req <= request;
            stat_busy <= busy;
            stat_drop <= drop;
            stat_unlock <= unlock;
            lsum_valid <= beat_valid_out;
            lsum_head <= beat_head_out;
        end
    end

    // The gate also opens during a reset, so that lsum_data takes its reset
    // value even where a simulation starts with the reset low.
    reg        reset_tail;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reset_tail <= 1'b1;
        end else begin
            reset_tail <= 1'b0;
        end
    end

    // lane-sum data
    wire lsum_enable = beat_valid_out || reset_tail;
    wire lsum_clk;

    cid_clock_gate u_gate_lsum (
        .clk(clk),
        .enable(lsum_enable),
        .scan_en(scan_en),
        .gated_clk(lsum_clk)
    );

    always @(posedge lsum_clk or negedge reset_n) begin
        if (!reset_n) begin
            lsum_data <= 44'd0;
        end else if (beat_valid_out) begin
            lsum_data <= beat_data_out;
        end
    end

endmodule
