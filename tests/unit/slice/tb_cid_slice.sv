// unit bench of one slice, driven like the top drives it

`ifndef TB_LANES
`define TB_LANES 32
`endif

module tb_cid_slice;

    localparam LANES = `TB_LANES;
    localparam COMMANDS = 8192;
    localparam BEATS = 4096;
    localparam WATCHDOG = 400000;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         bin_valid = 1'b0;
    reg         bin_first = 1'b0;
    reg         bin_last = 1'b0;
    reg  [2:0]  bin_tag = 3'd0;
    reg         bin_dump = 1'b0;
    reg  [11:0] bin_i = 12'd0;
    reg  [11:0] bin_q = 12'd0;
    reg         run_grant = 1'b0;
    reg         lsum_ready = 1'b0;
    reg         cfg_valid = 1'b0;
    reg  [3:0]  cfg_addr = 4'd0;
    reg  [31:0] cfg_data = 32'd0;
    wire        bin_ready;
    wire        run_req;
    wire        lsum_valid;
    wire        lsum_head;
    wire [43:0] lsum_data;
    wire        stat_busy;
    wire        stat_drop;
    wire        stat_unlock;
    wire [3:0]  scan_out;

    cid_slice #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out),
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
        .lsum_valid(lsum_valid),
        .lsum_ready(lsum_ready),
        .lsum_head(lsum_head),
        .lsum_data(lsum_data),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .stat_busy(stat_busy),
        .stat_drop(stat_drop),
        .stat_unlock(stat_unlock)
    );

    real half_period = 4.0;

    always #(half_period) clk = !clk;

    // vectors
    reg [63:0] stimulus [0:COMMANDS-1];
    reg [44:0] expected [0:BEATS-1];
    reg [31:0] counts [0:3];
    string     cases;
    real       period_ns;

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = $sformatf("tests/cases/unit_slice/lanes%0d", LANES);
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            half_period = period_ns / 2.0;
        end
        $readmemh({cases, "/stimulus.hex"}, stimulus);
        $readmemh({cases, "/expected.hex"}, expected);
        $readmemh({cases, "/counts.hex"}, counts);
        if ($isunknown(stimulus[0]) || stimulus[0][63:60] == 4'd0) begin
            $display("BENCH FAIL: no stimulus in %s", cases);
            $finish;
        end
    end

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // reset, and optionally a second one in mid-traffic after which the whole run starts again
    integer reset_at = -1;

    initial begin
        void'($value$plusargs("reset_at=%d", reset_at));
        #1 rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        if (reset_at > 0) begin
            wait (cycle == reset_at);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (8) @(negedge clk);
            rst_n = 1'b1;
            $display("reset from cycle %0d to %0d", reset_at, reset_at + 8);
        end
    end

    always @(posedge clk) begin
        if (cycle > 2 && !rst_n && (bin_ready || run_req || lsum_valid || !stat_busy)) begin
            $error("port active in reset at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // four-state check of the control outputs once reset has acted
    always @(posedge clk) begin
        if (cycle > 2 && ^{bin_ready, run_req, lsum_valid, lsum_head, stat_busy, stat_drop, stat_unlock} === 1'bx) begin
            $error("control output unknown at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // burst and settings driver
    integer    command = 0;
    integer    since_first = 100;
    reg        ready_copy = 1'b0;
    reg        busy_copy = 1'b1;
    wire [63:0] current = stimulus[command];
    wire [3:0]  kind = current[63:60];
    wire        wants_first = kind == 4'd1 && current[59];
    reg         sent_all = 1'b0;
    reg         started = 1'b0;
    integer     first_cycle = -10;
    integer     gap_odds = 8;

    initial begin
        void'($value$plusargs("gap_odds=%d", gap_odds));
    end

    always @(posedge clk) begin
        ready_copy <= bin_ready;
        busy_copy <= stat_busy;
        bin_valid <= 1'b0;
        bin_first <= 1'b0;
        bin_last <= 1'b0;
        cfg_valid <= 1'b0;
        if (since_first < 100) begin
            since_first <= since_first + 1;
        end
        if (!rst_n) begin
            started <= 1'b0;
            sent_all <= 1'b0;
            command <= 0;
            since_first <= 100;
        end else if (!busy_copy) begin
            started <= 1'b1;
        end
        if (rst_n && started && !sent_all) begin
            if (kind == 4'd0) begin
                sent_all <= 1'b1;
            end else if (kind == 4'd2) begin
                cfg_valid <= 1'b1;
                cfg_addr <= current[35:32];
                cfg_data <= current[31:0];
                command <= command + 1;
            end else if (wants_first && !(ready_copy && since_first >= 4)) begin
                // hold the burst until the slice can take it
            end else if (gap_odds == 0 || ($urandom % gap_odds) != 0) begin
                bin_valid <= 1'b1;
                bin_first <= current[59];
                bin_last <= current[58];
                bin_tag <= current[57:55];
                bin_dump <= current[54];
                bin_q <= current[23:12];
                bin_i <= current[11:0];
                command <= command + 1;
                if (current[59]) begin
                    since_first <= 0;
                    first_cycle <= cycle + 1;
                end
            end
        end
    end

    // bin_ready falls by the second cycle after a first beat
    always @(posedge clk) begin
        if (cycle == first_cycle + 2 && bin_ready) begin
            $error("bin_ready still high two cycles after a first beat (cycle %0d)", cycle);
            errors = errors + 1;
        end
    end

    // pass starts
    reg         request_copy = 1'b0;
    integer     cooldown = 0;
    integer     delay = 0;
    integer     grant_cycle = 0;
    integer     grants = 0;

    always @(posedge clk) begin
        request_copy <= run_req;
        run_grant <= 1'b0;
        if (!rst_n) begin
            cooldown <= 0;
        end else if (cooldown > 0) begin
            cooldown <= cooldown - 1;
        end else if (request_copy) begin
            if (delay == 0) begin
                run_grant <= 1'b1;
                grant_cycle <= cycle + 1;
                grants <= grants + 1;
                cooldown <= 3;
                delay <= $urandom % 16;
            end else begin
                delay <= delay - 1;
            end
        end
        if (cycle == grant_cycle + 2 && run_req) begin
            $error("run_req still high two cycles after the grant (cycle %0d)", cycle);
            errors = errors + 1;
        end
    end

    // pulls, one every two cycles, answered three cycles after the pull
    reg  [2:0]  pull_line = 3'd0;
    integer     received = 0;
    integer     header_cycle = 0;
    integer     header_pass = 0;
    integer     latency = 0;
    integer     latency_first = -1;
    integer     drops = 0;
    integer     unlocks = 0;

    always @(posedge clk) begin
        lsum_ready <= rst_n && !lsum_ready;
        pull_line <= {pull_line[1:0], lsum_ready};
        if (!rst_n) begin
            drops <= 0;
            unlocks <= 0;
            received <= 0;
            latency_first = -1;
        end else begin
            drops <= drops + stat_drop;
            unlocks <= unlocks + stat_unlock;
        end
        if (lsum_valid && rst_n) begin
            if (!pull_line[2]) begin
                $error("lane-sum beat with no pull three cycles before (cycle %0d)", cycle);
                errors = errors + 1;
            end
            if (received >= counts[1]) begin
                $error("beat %0d beyond the %0d expected", received, counts[1]);
                errors = errors + 1;
            end else if ({lsum_head, lsum_data} !== expected[received]) begin
                $error("beat %0d: got head %0d data %011h, expected head %0d data %011h",
                       received, lsum_head, lsum_data, expected[received][44], expected[received][43:0]);
                errors = errors + 1;
            end
            if (lsum_head) begin
                header_pass = {27'd0, lsum_data[33], lsum_data[43:40]};
                if (header_pass == 0) begin
                    latency = cycle - grant_cycle;
                    if (latency_first < 0) begin
                        latency_first = latency;
                        $display("FIGURE grant_to_header_cycles %0d", latency);
                    end else if (latency - latency_first > 1 || latency_first - latency > 1) begin
                        $error("first header %0d cycles after its grant, against %0d before", latency, latency_first);
                        errors = errors + 1;
                    end
                end else if (cycle - header_cycle != 512) begin
                    $error("header of pass %0d came %0d cycles after the previous one", header_pass, cycle - header_cycle);
                    errors = errors + 1;
                end
                header_cycle = cycle;
            end
            received <= received + 1;
        end
    end

    // end of run
    initial begin
        wait (rst_n);
        wait (cycle > reset_at + 10 && rst_n && received == counts[1] && sent_all);
        repeat (1200) @(posedge clk);
        if (stat_busy || run_req || !bin_ready) begin
            $error("slice not idle at the end: busy %0d run_req %0d bin_ready %0d", stat_busy, run_req, bin_ready);
            errors = errors + 1;
        end
        if (drops != counts[2] || unlocks != counts[3]) begin
            $error("stat_drop %0d and stat_unlock %0d pulses, expected %0d and %0d", drops, unlocks, counts[2], counts[3]);
            errors = errors + 1;
        end
        $display("lanes %0d: %0d beats, %0d grants, %0d dropped, %0d unlocked, %0d cycles", LANES, received, grants, drops, unlocks, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(WATCHDOG * 8.0);
        $display("BENCH FAIL watchdog: %0d of %0d beats, command %0d", received, counts[1], command);
        $finish;
    end

endmodule
