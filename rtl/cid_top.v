// Carrier-ID detector: four slices, the top's own units and its five SRAMs.
module cid_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0] scan_out,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire        smp_first,
    input  wire        smp_last,
    input  wire [2:0]  smp_tag,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,

    output wire        rpt_valid,
    input  wire        rpt_ready,
    output wire [31:0] rpt_data,
    output wire        irq,

    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr
);

    // reset values of slice settings words 2 to 7, as the demodulator's defaults
    localparam [31:0] WORD2_RESET = 32'h1ACFFC1D;
    localparam [31:0] WORD3_RESET = 32'h000E0038;
    localparam [31:0] WORD4_RESET = 32'h00000603;
    localparam [31:0] WORD5_RESET = 32'h00000258;
    localparam [31:0] WORD6_RESET = 32'h00000003;
    localparam [31:0] WORD7_RESET = 32'h00000000;

    // resets
    wire core_rst_n;
    wire apb_rst_n;

    cid_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_n_sync(core_rst_n)
    );

    cid_reset_sync u_apb_reset_sync (
        .clk(pclk),
        .rst_n(presetn),
        .test_mode(test_mode),
        .rst_n_sync(apb_rst_n)
    );

    // APB side
    wire [19:0]  mark;
    wire [639:0] item_values;
    wire         core_up;
    wire         core_up_sync;
    wire         read_request;
    wire [2:0]   read_index;
    wire         read_acknowledge;
    wire [31:0]  read_data;
    wire         settings_request;
    wire [4:0]   settings_item;
    wire [31:0]  settings_data;
    wire         settings_acknowledge;
    wire         replaying;

    cid_apb_regs #(
        .WORD2_RESET(WORD2_RESET),
        .WORD3_RESET(WORD3_RESET),
        .WORD4_RESET(WORD4_RESET),
        .WORD5_RESET(WORD5_RESET),
        .WORD6_RESET(WORD6_RESET),
        .WORD7_RESET(WORD7_RESET)
    ) u_apb_regs (
        .pclk(pclk),
        .rst_n(apb_rst_n),
        .scan_en(scan_en),
        .paddr(paddr),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .pwdata(pwdata),
        .pstrb(pstrb),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .mark(mark),
        .item_values(item_values),
        .core_up(core_up),
        .core_up_sync(core_up_sync),
        .read_request(read_request),
        .read_index(read_index),
        .read_acknowledge(read_acknowledge),
        .read_data(read_data)
    );

    cid_settings_sender u_settings_sender (
        .pclk(pclk),
        .rst_n(apb_rst_n),
        .scan_en(scan_en),
        .mark(mark),
        .item_values(item_values),
        .core_up_sync(core_up_sync),
        .request(settings_request),
        .item(settings_item),
        .data(settings_data),
        .acknowledge(settings_acknowledge),
        .replaying(replaying)
    );

    // settings in the core
    wire         settings_ready;
    wire         irq_enable;
    wire [13:0]  threshold;
    wire [7:0]   carrier_enable;
    wire [63:0]  carrier_length;
    wire [7:0]   carrier_restart;
    wire         cfg_request;
    wire         cfg_apply;
    wire [2:0]   cfg_word;
    wire [31:0]  cfg_value;
    wire [31:0]  staged_word0;
    wire [31:0]  staged_word1;
    wire         cfg_done;

    cid_settings_receiver u_settings_receiver (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .request(settings_request),
        .item(settings_item),
        .data(settings_data),
        .acknowledge(settings_acknowledge),
        .replaying(replaying),
        .settings_ready(settings_ready),
        .irq_enable(irq_enable),
        .threshold(threshold),
        .carrier_enable(carrier_enable),
        .carrier_length(carrier_length),
        .carrier_restart(carrier_restart),
        .cfg_request(cfg_request),
        .cfg_apply(cfg_apply),
        .cfg_word(cfg_word),
        .cfg_value(cfg_value),
        .staged_word0(staged_word0),
        .staged_word1(staged_word1),
        .cfg_done(cfg_done)
    );

    // ingress and dispatcher
    wire         open;
    wire         slot;
    wire         first_held;
    wire         head_valid;
    wire         head_first;
    wire         head_last;
    wire [2:0]   head_tag;
    wire [11:0]  head_i;
    wire [11:0]  head_q;
    wire         head_pop;

    cid_ingress u_ingress (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready),
        .smp_first(smp_first),
        .smp_last(smp_last),
        .smp_tag(smp_tag),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .open(open),
        .slot(slot),
        .first_held(first_held),
        .head_valid(head_valid),
        .head_first(head_first),
        .head_last(head_last),
        .head_tag(head_tag),
        .head_i(head_i),
        .head_q(head_q),
        .head_pop(head_pop)
    );

    wire         record_valid;
    wire [2:0]   record_data;
    wire         record_pop;
    wire         burst_dispatched;
    wire         cut_bad;

    wire [3:0]   bin_valid;
    wire [3:0]   bin_ready;
    wire [3:0]   bin_first;
    wire [3:0]   bin_last;
    wire [11:0]  bin_tag;
    wire [3:0]   bin_dump;
    wire [47:0]  bin_i;
    wire [47:0]  bin_q;
    wire [3:0]   run_req;
    wire [3:0]   run_grant;
    wire [3:0]   stat_busy;
    wire [3:0]   stat_drop;
    wire [3:0]   stat_unlock;
    wire         cfg_valid;
    wire [3:0]   cfg_addr;
    wire [31:0]  cfg_data;
    wire [3:0]   lsum_valid;
    wire [3:0]   lsum_ready;
    wire [3:0]   lsum_head;
    wire [175:0] lsum_data;

    cid_dispatcher u_dispatcher (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .open(open),
        .slot(slot),
        .first_held(first_held),
        .head_valid(head_valid),
        .head_first(head_first),
        .head_last(head_last),
        .head_tag(head_tag),
        .head_i(head_i),
        .head_q(head_q),
        .head_pop(head_pop),
        .settings_ready(settings_ready),
        .carrier_enable(carrier_enable),
        .carrier_length(carrier_length),
        .carrier_restart(carrier_restart),
        .cfg_request(cfg_request),
        .cfg_apply(cfg_apply),
        .cfg_word(cfg_word),
        .cfg_value(cfg_value),
        .staged_word0(staged_word0),
        .staged_word1(staged_word1),
        .cfg_done(cfg_done),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_pop(record_pop),
        .burst_dispatched(burst_dispatched),
        .bin_valid(bin_valid),
        .bin_ready(bin_ready),
        .bin_first(bin_first),
        .bin_last(bin_last),
        .bin_tag(bin_tag),
        .bin_dump(bin_dump),
        .bin_i(bin_i),
        .bin_q(bin_q),
        .run_req(run_req),
        .run_grant(run_grant),
        .stat_busy(stat_busy),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data)
    );

    // slices
    cid_slice u_slice0 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .bin_valid(bin_valid[0]),
        .bin_ready(bin_ready[0]),
        .bin_first(bin_first[0]),
        .bin_last(bin_last[0]),
        .bin_tag(bin_tag[2:0]),
        .bin_dump(bin_dump[0]),
        .bin_i(bin_i[11:0]),
        .bin_q(bin_q[11:0]),
        .run_req(run_req[0]),
        .run_grant(run_grant[0]),
        .lsum_valid(lsum_valid[0]),
        .lsum_ready(lsum_ready[0]),
        .lsum_head(lsum_head[0]),
        .lsum_data(lsum_data[43:0]),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .stat_busy(stat_busy[0]),
        .stat_drop(stat_drop[0]),
        .stat_unlock(stat_unlock[0])
    );

    cid_slice u_slice1 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .bin_valid(bin_valid[1]),
        .bin_ready(bin_ready[1]),
        .bin_first(bin_first[1]),
        .bin_last(bin_last[1]),
        .bin_tag(bin_tag[5:3]),
        .bin_dump(bin_dump[1]),
        .bin_i(bin_i[23:12]),
        .bin_q(bin_q[23:12]),
        .run_req(run_req[1]),
        .run_grant(run_grant[1]),
        .lsum_valid(lsum_valid[1]),
        .lsum_ready(lsum_ready[1]),
        .lsum_head(lsum_head[1]),
        .lsum_data(lsum_data[87:44]),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .stat_busy(stat_busy[1]),
        .stat_drop(stat_drop[1]),
        .stat_unlock(stat_unlock[1])
    );

    cid_slice u_slice2 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .bin_valid(bin_valid[2]),
        .bin_ready(bin_ready[2]),
        .bin_first(bin_first[2]),
        .bin_last(bin_last[2]),
        .bin_tag(bin_tag[8:6]),
        .bin_dump(bin_dump[2]),
        .bin_i(bin_i[35:24]),
        .bin_q(bin_q[35:24]),
        .run_req(run_req[2]),
        .run_grant(run_grant[2]),
        .lsum_valid(lsum_valid[2]),
        .lsum_ready(lsum_ready[2]),
        .lsum_head(lsum_head[2]),
        .lsum_data(lsum_data[131:88]),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .stat_busy(stat_busy[2]),
        .stat_drop(stat_drop[2]),
        .stat_unlock(stat_unlock[2])
    );

    cid_slice u_slice3 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .bin_valid(bin_valid[3]),
        .bin_ready(bin_ready[3]),
        .bin_first(bin_first[3]),
        .bin_last(bin_last[3]),
        .bin_tag(bin_tag[11:9]),
        .bin_dump(bin_dump[3]),
        .bin_i(bin_i[47:36]),
        .bin_q(bin_q[47:36]),
        .run_req(run_req[3]),
        .run_grant(run_grant[3]),
        .lsum_valid(lsum_valid[3]),
        .lsum_ready(lsum_ready[3]),
        .lsum_head(lsum_head[3]),
        .lsum_data(lsum_data[175:132]),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .stat_busy(stat_busy[3]),
        .stat_drop(stat_drop[3]),
        .stat_unlock(stat_unlock[3])
    );

    // top chains are stitched in the layout
    assign scan_out[3:0] = 4'd0;

    // lane sums through derotation and accumulation
    wire         summing;
    wire         beat_valid;
    wire [21:0]  beat_i;
    wire [21:0]  beat_q;
    wire [7:0]   beat_phase;
    wire [2:0]   beat_carrier;
    wire         beat_first;
    wire         beat_dump;
    wire         beat_bad;
    wire         beat_commit;
    wire [1:0]   beat_slice;
    wire [11:0]  estimate_cos;
    wire [11:0]  estimate_sin;
    wire [11:0]  context_carrier;
    wire [3:0]   context_fresh;
    wire [3:0]   context_dump_bad;

    cid_collector u_collector (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .lsum_valid(lsum_valid),
        .lsum_head(lsum_head),
        .lsum_data(lsum_data),
        .lsum_ready(lsum_ready),
        .run_grant(run_grant),
        .record_valid(record_valid),
        .record_data(record_data),
        .record_pop(record_pop),
        .summing(summing),
        .beat_valid(beat_valid),
        .beat_i(beat_i),
        .beat_q(beat_q),
        .beat_phase(beat_phase),
        .beat_carrier(beat_carrier),
        .beat_first(beat_first),
        .beat_dump(beat_dump),
        .beat_bad(beat_bad),
        .beat_commit(beat_commit),
        .beat_slice(beat_slice),
        .estimate_cos(estimate_cos),
        .estimate_sin(estimate_sin),
        .context_carrier(context_carrier),
        .context_fresh(context_fresh),
        .context_dump_bad(context_dump_bad),
        .cut_bad(cut_bad)
    );

    wire         rotated_valid;
    wire [23:0]  rotated_i;
    wire [23:0]  rotated_q;

    cid_derotator u_derotator (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .summing(summing),
        .beat_valid(beat_valid),
        .beat_i(beat_i),
        .beat_q(beat_q),
        .estimate_cos(estimate_cos),
        .estimate_sin(estimate_sin),
        .rotated_valid(rotated_valid),
        .rotated_i(rotated_i),
        .rotated_q(rotated_q)
    );

    wire [3:0]   psum_enable;
    wire         psum_write;
    wire [8:0]   psum_address;
    wire [63:0]  psum_write_data;
    wire [255:0] psum_read_data;
    wire         total_valid;
    wire [31:0]  total_i;
    wire [31:0]  total_q;
    wire [7:0]   total_phase;
    wire [1:0]   total_slice;
    wire         total_commit;

    cid_accumulator u_accumulator (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .summing(summing),
        .beat_valid(beat_valid),
        .beat_phase(beat_phase),
        .beat_carrier(beat_carrier),
        .beat_first(beat_first),
        .beat_dump(beat_dump),
        .beat_bad(beat_bad),
        .beat_commit(beat_commit),
        .beat_slice(beat_slice),
        .rotated_valid(rotated_valid),
        .rotated_i(rotated_i),
        .rotated_q(rotated_q),
        .psum_enable(psum_enable),
        .psum_write(psum_write),
        .psum_address(psum_address),
        .psum_write_data(psum_write_data),
        .psum_read_data(psum_read_data),
        .total_valid(total_valid),
        .total_i(total_i),
        .total_q(total_q),
        .total_phase(total_phase),
        .total_slice(total_slice),
        .total_commit(total_commit)
    );

    cid_sram_512x64 psum0 (
        .clk(clk),
        .enable(psum_enable[0]),
        .write(psum_write),
        .address(psum_address),
        .write_data(psum_write_data),
        .read_data(psum_read_data[63:0])
    );

    cid_sram_512x64 psum1 (
        .clk(clk),
        .enable(psum_enable[1]),
        .write(psum_write),
        .address(psum_address),
        .write_data(psum_write_data),
        .read_data(psum_read_data[127:64])
    );

    cid_sram_512x64 psum2 (
        .clk(clk),
        .enable(psum_enable[2]),
        .write(psum_write),
        .address(psum_address),
        .write_data(psum_write_data),
        .read_data(psum_read_data[191:128])
    );

    cid_sram_512x64 psum3 (
        .clk(clk),
        .enable(psum_enable[3]),
        .write(psum_write),
        .address(psum_address),
        .write_data(psum_write_data),
        .read_data(psum_read_data[255:192])
    );

    // power, peaks, floors and reports
    wire         commit_valid;
    wire [1:0]   commit_slice;
    wire [63:0]  commit_peak;
    wire [7:0]   commit_phase;
    wire [63:0]  commit_noise;

    cid_power u_power (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .total_valid(total_valid),
        .total_i(total_i),
        .total_q(total_q),
        .total_phase(total_phase),
        .total_slice(total_slice),
        .total_commit(total_commit),
        .commit_valid(commit_valid),
        .commit_slice(commit_slice),
        .commit_peak(commit_peak),
        .commit_phase(commit_phase),
        .commit_noise(commit_noise)
    );

    wire         report_valid;
    wire [31:0]  report_data;

    cid_noise_peak u_noise_peak (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .commit_valid(commit_valid),
        .commit_slice(commit_slice),
        .commit_peak(commit_peak),
        .commit_phase(commit_phase),
        .commit_noise(commit_noise),
        .context_carrier(context_carrier),
        .context_fresh(context_fresh),
        .context_dump_bad(context_dump_bad),
        .threshold(threshold),
        .report_valid(report_valid),
        .report_data(report_data)
    );

    wire         report_accepted;
    wire         report_dropped;
    wire [8:0]   queued;
    wire         queue_enable;
    wire         queue_write;
    wire [7:0]   queue_address;
    wire [31:0]  queue_write_data;
    wire [31:0]  queue_read_data;

    cid_report_queue u_report_queue (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .push_valid(report_valid),
        .push_data(report_data),
        .push_accepted(report_accepted),
        .push_dropped(report_dropped),
        .rpt_valid(rpt_valid),
        .rpt_data(rpt_data),
        .rpt_ready(rpt_ready),
        .irq_enable(irq_enable),
        .irq(irq),
        .queued(queued),
        .memory_enable(queue_enable),
        .memory_write(queue_write),
        .memory_address(queue_address),
        .memory_write_data(queue_write_data),
        .memory_read_data(queue_read_data)
    );

    cid_sram_256x32 rpt_queue (
        .clk(clk),
        .enable(queue_enable),
        .write(queue_write),
        .address(queue_address),
        .write_data(queue_write_data),
        .read_data(queue_read_data)
    );

    // core registers and counters
    cid_core_regs u_core_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .burst_dispatched(burst_dispatched),
        .cut_bad(cut_bad),
        .stat_drop(stat_drop),
        .stat_unlock(stat_unlock),
        .report_accepted(report_accepted),
        .report_dropped(report_dropped),
        .queued(queued),
        .settings_ready(settings_ready),
        .read_request(read_request),
        .read_index(read_index),
        .read_acknowledge(read_acknowledge),
        .read_data(read_data),
        .core_up(core_up)
    );

endmodule
