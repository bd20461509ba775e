// Unit bench of the top's own units, with behavioural slices and the case from make_case.py.
`timescale 1ns/1ps
`include "cid_config.vh"

module cid_top_unit_tb;

    localparam int MAX_BURSTS = 320;
    localparam int MAX_REPORTS = 320;
    localparam int PASSES = (256 + `CID_LANES - 1) / `CID_LANES;

    // a burst takes 128 * PASSES cycles of the four slices together
    localparam longint WATCHDOG_NS = 1_000_000 + 2 * 320 * 128 * 8 * PASSES;
    localparam longint SWEEP_WATCHDOG_NS = 1_000_000 + 4000 * 128 * 8 * PASSES;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    localparam longint CLK_PS = 8000;
    localparam longint PCLK_PS = 25000;

    always #(CLK_PS / 2000.0) clk = ~clk;
    always #(PCLK_PS / 2000.0) pclk = ~pclk;

    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic        smp_first = 1'b0;
    logic        smp_last = 1'b0;
    logic [2:0]  smp_tag = 3'd0;
    logic [11:0] smp_i = 12'd0;
    logic [11:0] smp_q = 12'd0;
    logic        rpt_valid;
    logic        rpt_ready = 1'b1;
    logic [31:0] rpt_data;
    logic        irq;
    logic [11:0] paddr = 12'd0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = 32'd0;
    logic [3:0]  pstrb = 4'hF;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic [19:0] scan_out;

    cid_top dut (
        .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out),
        .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_first(smp_first), .smp_last(smp_last),
        .smp_tag(smp_tag), .smp_i(smp_i), .smp_q(smp_q),
        .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data), .irq(irq),
        .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
        .pstrb(pstrb), .pprot(3'd0), .prdata(prdata), .pready(pready), .pslverr(pslverr)
    );

    logic [31:0] settings [0:8];
    logic [31:0] bursts [0:MAX_BURSTS-1];
    logic [31:0] expected [0:MAX_REPORTS+5];
    longint cycle = 0;
    longint workload_start = 0;
    longint workload_end = 0;

    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;
    longint first_taken = 0;
    longint last_taken = 0;
    int received = 0;
    int burst_count;

    // APB
    // APB, driven on the falling edge so that pready is read before the edge that completes
    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        paddr = address;
        pwdata = data;
        pwrite = 1'b1;
        psel = 1'b1;
        penable = 1'b0;
        @(negedge pclk);
        penable = 1'b1;
        while (!pready) @(negedge pclk);
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        @(negedge pclk);
        paddr = address;
        pwrite = 1'b0;
        psel = 1'b1;
        penable = 1'b0;
        @(negedge pclk);
        penable = 1'b1;
        while (!pready) @(negedge pclk);
        data = prdata;
        error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
    endtask

    // reports
    logic own_reports = 1'b0;
    logic [31:0] step_reports [$];

    always @(posedge clk) begin
        if (rst_n && rpt_valid && rpt_ready && own_reports) begin
            step_reports.push_back(rpt_data);
        end else if (rst_n && rpt_valid && rpt_ready) begin
            if (received >= expected[0]) begin
                $error("unexpected report %08x", rpt_data);
                errors++;
            end else if (rpt_data !== expected[6 + received]) begin
                $error("report %0d is %08x, expected %08x", received, rpt_data, expected[6 + received]);
                errors++;
            end
            if (received == 0) first_taken = cycle;
            last_taken = cycle;
            received++;
        end
    end

    // watchdog
    // The race sweeps wait for idle slices between their steps, so they get a longer limit.
    initial begin
        string name;
        if ($value$plusargs("test=%s", name) && (name == "carrier_race" || name == "settings_race")) begin
            #(SWEEP_WATCHDOG_NS);
        end else begin
            #(WATCHDOG_NS);
        end
        $display("BENCH FAIL watchdog, %0d reports", received);
        $finish;
    end

    task automatic program_settings();
        apb_write(12'h010, settings[0]);
        for (int c = 0; c < 8; c++) begin
            apb_write(12'h080 + 4 * c, settings[1 + c]);
        end
    endtask

    task automatic wait_replay();
        logic [31:0] value;
        logic error;
        do begin
            apb_read(12'h008, value, error);
        end while (error || !value[0]);
    endtask

    // bursts back to back, up to burst `limit` of the case
    task automatic send_bursts(input int limit);
        int samples;
        int cut;
        for (int b = 1; b <= limit; b++) begin
            samples = int'(bursts[b][11:0]);
            cut = int'(bursts[b][15]);
            if (b == 9) workload_start = cycle;
            for (int n = 0; n < samples; n++) begin
                @(negedge clk);
                smp_valid = 1'b1;
                smp_first = n == 0;
                smp_last = (n == samples - 1) && cut == 0;
                smp_tag = bursts[b][18:16];
                smp_i = n[11:0];
                smp_q = ~n[11:0];
                while (!smp_ready) @(negedge clk);
            end
        end
        workload_end = cycle;
        @(negedge clk);
        smp_valid = 1'b0;
        smp_last = 1'b0;
    endtask

    task automatic check_counters();
        logic [31:0] value;
        logic error;
        for (int k = 0; k < 5; k++) begin
            apb_read(12'h0C0 + 4 * k, value, error);
            if (error || value !== expected[1 + k]) begin
                $error("counter %0d reads %0d (error %0d), expected %0d", k, value, error, expected[1 + k]);
                errors++;
            end
        end
    endtask


    logic checking_reset = 1'b0;

    // no control output unknown once the resets have acted
    always @(posedge clk) begin
        if (cycle > 40 && $isunknown({smp_ready, rpt_valid, irq, pready, pslverr, scan_out})) begin
            $error("control output unknown");
            errors++;
        end
        if (cycle > 40 && rpt_valid && $isunknown(rpt_data)) begin
            $error("report data unknown");
            errors++;
        end
    end

    // smp_ready falls only between bursts, after a first flag inside one, or for a
    // cycle after beat 511 of a burst that goes on past 512
    logic in_burst = 1'b0;
    logic ready_before = 1'b0;
    int beats_since_first = 0;

    always @(posedge clk) begin
        ready_before <= smp_ready;
        if (smp_valid && smp_ready) begin
            in_burst <= !smp_last;
            beats_since_first <= smp_first ? 0 : beats_since_first + 1;
        end
        if (rst_n && ready_before && !smp_ready && in_burst && beats_since_first > 3 && (beats_since_first < 509 || beats_since_first > 511) &&
            !checking_reset) begin
            $error("smp_ready fell inside a burst");
            errors++;
        end
    end

    string test;

    // Race tests

    localparam logic [31:0] ID_VALUE = 32'h43494402;
    localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0500;
    localparam logic [31:0] WORD3_RESET = 32'h000E_0038;

    string step_label = "";

    task automatic fail(input string message);
        $display("ERROR %s %s: %s", test, step_label, message);
        errors++;
    endtask

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    // Every burst of the race tests is well formed and starts with the port open, so
    // smp_ready must stay high from its first beat to its last.
    logic strict_ready = 1'b0;
    logic port_in_burst = 1'b0;
    int port_beats = 0;
    int low_cycles = 0;
    int low_from = 0;

    longint write_complete_ps = 0;
    longint first_taken_ps = 0;

    always @(posedge clk) begin
        if (smp_valid && smp_ready && smp_first && first_taken_ps < write_complete_ps) begin
            first_taken_ps = now_ps();
        end
        if (smp_valid && smp_ready) begin
            port_in_burst <= !smp_last;
            port_beats <= smp_first ? 1 : port_beats + 1;
            if (smp_first) low_cycles <= 0;
            if (smp_last && strict_ready && low_cycles > 0) begin
                fail($sformatf("smp_ready low for %0d cycles inside a burst, after beat %0d of 512",
                               low_cycles, low_from));
            end
        end else if (strict_ready && port_in_burst && smp_valid && !smp_ready) begin
            if (low_cycles == 0) low_from <= port_beats;
            low_cycles <= low_cycles + 1;
        end
    end

    // races seen inside the top
    logic step_hit = 1'b0;
    logic first_held = 1'b0;
    logic first_held_before = 1'b0;
    logic apb_up_before = 1'b0;

    always @(posedge clk) begin
        // a carrier-2 burst starts in the cycle of carrier 2's restart
        if (dut.u_dispatcher.carrier_restart[2] && dut.u_dispatcher.carrier_enable[2] && dut.u_dispatcher.head_pop &&
            dut.u_dispatcher.head_valid && dut.u_dispatcher.head_first && dut.u_dispatcher.head_tag == 3'd2) begin
            step_hit = 1'b1;
        end

        // a settings word written in the cycle that takes a first beat at the port, or while
        // that beat waits in the ingress
        first_held_before <= first_held || (smp_valid && smp_ready && smp_first);
        if (smp_valid && smp_ready && smp_first) begin
            first_held <= 1'b1;
        end else if (dut.u_dispatcher.head_pop && dut.u_dispatcher.head_valid && dut.u_dispatcher.head_first) begin
            first_held <= 1'b0;
        end
        if (dut.u_dispatcher.cfg_valid && first_held_before) begin
            step_hit = 1'b1;
        end
    end

    // an access phase in the APB logic's first cycle out of reset, its setup unseen
    always @(posedge pclk) begin
        apb_up_before <= dut.u_apb_regs.rst_n;
        if (dut.u_apb_regs.rst_n && !apb_up_before && psel && penable) begin
            step_hit = 1'b1;
        end
    end

    // port open for a new burst
    task automatic wait_open();
        int quiet = 0;
        while (quiet < 16) begin
            @(negedge clk);
            quiet = (smp_ready && !smp_valid) ? quiet + 1 : 0;
        end
    endtask

    // every slice idle, then time for the last commit to reach the report stream
    task automatic wait_quiet();
        int quiet = 0;
        while (quiet < 64) begin
            @(negedge clk);
            quiet = (dut.stat_busy == 4'd0 && smp_ready && !smp_valid) ? quiet + 1 : 0;
        end
        repeat (3000) @(negedge clk);
    endtask

    // A write that completes offset_ps before a rising clk edge. It returns before the falling
    // edge ahead of that one, so that the caller's next falling edge puts the first beat on
    // the bus. The offset must be a whole number of ns plus 0.5, since pclk edges fall on
    // half ns and clk edges on whole ns.
    task automatic apb_write_before_beat(input logic [11:0] address, input logic [31:0] data,
                                         input longint offset_ps);
        longint complete_ps;
        longint beat_ps;
        int tries = 0;
        @(negedge pclk);
        while ((now_ps() + 3 * PCLK_PS / 2 + offset_ps - CLK_PS / 2) % CLK_PS != 0 && tries < 8) begin
            @(negedge pclk);
            tries++;
        end
        if (tries == 8 || offset_ps < PCLK_PS / 2 + CLK_PS / 2) begin
            fail($sformatf("no pclk edge places a write %0d ps before a clk edge", offset_ps));
        end
        paddr = address;
        pwdata = data;
        pwrite = 1'b1;
        psel = 1'b1;
        penable = 1'b0;
        @(negedge pclk);
        penable = 1'b1;
        while (!pready) @(negedge pclk);
        complete_ps = now_ps() + PCLK_PS / 2;
        write_complete_ps = complete_ps;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        beat_ps = complete_ps + offset_ps - CLK_PS / 2;
        while (now_ps() < beat_ps - CLK_PS) @(negedge clk);
    endtask

    // a well-formed burst from the next falling edge on
    task automatic drive_burst(input logic [2:0] tag);
        for (int n = 0; n < 512; n++) begin
            @(negedge clk);
            smp_valid = 1'b1;
            smp_first = n == 0;
            smp_last = n == 511;
            smp_tag = tag;
            smp_i = n[11:0];
            smp_q = ~n[11:0];
            while (!smp_ready) @(negedge clk);
        end
    endtask

    task automatic end_bursts();
        @(negedge clk);
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_last = 1'b0;
    endtask

    task automatic counter(input int index, output logic [31:0] value);
        logic error;
        apb_read(12'h0C0 + 4 * index, value, error);
        if (error) fail($sformatf("counter %0d read ends with pslverr", index));
    endtask

    function automatic string dump_list();
        string text;
        if (step_reports.size() == 0) return "none";
        text = $sformatf("%0d", step_reports[0][7:0]);
        for (int k = 1; k < step_reports.size(); k++) begin
            text = {text, $sformatf(" %0d", step_reports[k][7:0])};
        end
        return text;
    endfunction

    function automatic string race_note();
        string text;
        text = $sformatf(", first beat taken %0.1f ns after the write", (first_taken_ps - write_complete_ps) / 1000.0);
        if (step_hit) text = {text, ", burst started in the restart cycle"};
        return text;
    endfunction

    // apb_reset_edge: presetn alone, or with rst_n, for the minimum of four pclk cycles,
    // released 2 to 20 ns after a pclk edge. The setup phase is driven 1 ns after pclk
    // edge 0 to 3 after the release (edge 0 is the release itself), and penable one edge
    // later. Reads of ID, THRESHOLD and STATUS and a write of THRESHOLD then complete with
    // the register's value, or for STATUS with the core in reset, with pslverr and 0.
    task automatic apb_reset_edge();
        string names [4] = '{"ID", "THRESHOLD", "STATUS", "THRESHOLD write"};
        string resets [2] = '{"presetn", "both resets"};
        logic [11:0] addresses [4] = '{12'h000, 12'h010, 12'h008, 12'h010};
        int step = 0;
        int hits = 0;
        for (int both = 0; both < 2; both++) begin
            for (int kind = 0; kind < 4; kind++) begin
                for (int edge_index = 0; edge_index < 4; edge_index++) begin
                    for (int release_ns = 2; release_ns <= 20; release_ns += 6) begin
                        logic [31:0] value;
                        logic [31:0] readback;
                        logic [31:0] written;
                        logic error;
                        logic ready;
                        logic readback_error;
                        int waits;
                        bit good;
                        written = 32'h0000_0100 + step;
                        step_label = $sformatf("step %0d (%s, %s, setup after edge %0d, release %0d ns after an edge)",
                                               step, resets[both], names[kind], edge_index, release_ns);
                        step_hit = 1'b0;

                        // reset at the minimum length
                        @(posedge pclk);
                        #1;
                        presetn = 1'b0;
                        if (both) rst_n = 1'b0;
                        repeat (4) @(posedge pclk);
                        repeat (release_ns) #1;
                        presetn = 1'b1;
                        rst_n = 1'b1;

                        // setup, then access until pready
                        repeat (edge_index) @(posedge pclk);
                        #1;
                        paddr = addresses[kind];
                        pwrite = kind == 3;
                        pwdata = written;
                        psel = 1'b1;
                        penable = 1'b0;
                        @(posedge pclk);
                        #1;
                        penable = 1'b1;
                        waits = 0;
                        @(negedge pclk);
                        while (!pready && waits < 200) begin
                            @(negedge pclk);
                            waits++;
                        end
                        ready = pready;
                        value = prdata;
                        error = pslverr;
                        @(posedge pclk);
                        #1;
                        psel = 1'b0;
                        penable = 1'b0;
                        pwrite = 1'b0;

                        if (!ready) begin
                            fail("pready stays low for 200 pclk cycles");
                        end else begin
                            case (kind)
                                0: good = !error && value == ID_VALUE;
                                1: good = !error && value == THRESHOLD_RESET;
                                2: good = (!error && value[31:1] == 31'd1) || (both && error && value == 32'd0);
                                default: good = !error;
                            endcase
                            if (!good) begin
                                fail($sformatf("reads %08x, pslverr %0d, after %0d wait states", value, error, waits));
                            end
                            if (kind == 3) begin
                                apb_read(12'h010, readback, readback_error);
                                if (readback_error || readback !== written) begin
                                    fail($sformatf("THRESHOLD reads back %08x (pslverr %0d), written %08x",
                                                   readback, readback_error, written));
                                end
                            end
                        end
                        if (step_hit) hits++;
                        step++;
                        repeat (8) @(posedge pclk);
                    end
                end
            end
        end
        step_label = "";
        $display("RACE apb_reset_edge: %0d of %0d transfers in access phase at the APB logic's first cycle out of reset",
                 hits, step);
        wait_replay();
    endtask

    // carrier_race, enable: CARRIER[2] from 0 to 0x0001, the write completing offset ns
    // before the first of three carrier-2 bursts. Write after the first burst: COUNT_BURSTS
    // +2 and one report, dump 1. Write before it: +3 and reports of dumps 1 and 2.
    localparam int ENABLE_STEPS = 96;
    localparam longint ENABLE_FIRST_PS = 24500;
    localparam longint ENABLE_STEP_PS = 1000;

    // carrier_race, length: CARRIER[2] from length 3 to length 2 after one burst of an
    // integration (count 1), the write completing offset ns before the next of five
    // bursts. Either order gives one report of the five, dump 1.
    localparam int LENGTH_STEPS = 48;
    localparam longint LENGTH_FIRST_PS = 24500;
    localparam longint LENGTH_STEP_PS = 2000;

    task automatic carrier_race();
        logic [31:0] count_before;
        logic [31:0] count_after;
        int hits = 0;
        own_reports = 1'b1;
        strict_ready = 1'b1;
        apb_write(12'h010, 32'd0);

        for (int step = 0; step < ENABLE_STEPS; step++) begin
            longint offset_ps = ENABLE_FIRST_PS + step * ENABLE_STEP_PS;
            int added;
            bit good;
            step_label = $sformatf("enable step %0d (write %0.1f ns before the first beat)", step, offset_ps / 1000.0);
            apb_write(12'h088, 32'd0);
            wait_quiet();
            counter(0, count_before);
            step_reports.delete();
            step_hit = 1'b0;
            apb_write_before_beat(12'h088, 32'h0000_0001, offset_ps);
            for (int b = 0; b < 3; b++) drive_burst(3'd2);
            end_bursts();
            wait_quiet();
            counter(0, count_after);
            added = int'(count_after - count_before);
            good = (added == 2 && step_reports.size() == 1 && step_reports[0][7:0] == 8'd1) ||
                   (added == 3 && step_reports.size() == 2 && step_reports[0][7:0] == 8'd1 && step_reports[1][7:0] == 8'd2);
            foreach (step_reports[k]) good &= step_reports[k][31:29] == 3'd2;
            $display("carrier_race %s: COUNT_BURSTS +%0d, dumps reported: %s%s",
                     step_label, added, dump_list(), race_note());
            if (!good) begin
                fail($sformatf("COUNT_BURSTS +%0d, dumps reported: %s; expected +2 with dump 1, or +3 with dumps 1 and 2",
                               added, dump_list()));
            end
            if (step_hit) hits++;
        end
        $display("RACE carrier_race enable: %0d of %0d steps started a carrier-2 burst in the restart cycle",
                 hits, ENABLE_STEPS);

        hits = 0;
        for (int step = 0; step < LENGTH_STEPS; step++) begin
            longint offset_ps = LENGTH_FIRST_PS + step * LENGTH_STEP_PS;
            int added;
            bit good;
            step_label = $sformatf("length step %0d (write %0.1f ns before the first beat)", step, offset_ps / 1000.0);

            // a formed floor, then one burst of the next integration
            apb_write(12'h088, 32'h0000_0201);
            wait_quiet();
            for (int b = 0; b < 3; b++) drive_burst(3'd2);
            end_bursts();
            wait_open();
            drive_burst(3'd2);
            end_bursts();
            wait_quiet();
            counter(0, count_before);
            step_reports.delete();
            step_hit = 1'b0;

            apb_write_before_beat(12'h088, 32'h0000_0101, offset_ps);
            for (int b = 0; b < 5; b++) drive_burst(3'd2);
            end_bursts();
            wait_quiet();
            counter(0, count_after);
            added = int'(count_after - count_before);
            good = added == 5 && step_reports.size() == 1 && step_reports[0][7:0] == 8'd1 &&
                   step_reports[0][31:29] == 3'd2;
            $display("carrier_race %s: COUNT_BURSTS +%0d, dumps reported: %s%s",
                     step_label, added, dump_list(), race_note());
            if (!good) begin
                fail($sformatf("COUNT_BURSTS +%0d, dumps reported: %s; expected +5 with dump 1", added, dump_list()));
            end
            if (step_hit) hits++;
        end
        step_label = "";
        $display("RACE carrier_race length: %0d of %0d steps started a carrier-2 burst in the restart cycle",
                 hits, LENGTH_STEPS);
    endtask

    // settings_race, slice words: the workload case with SLICE_CFG[3] written before every
    // burst, the write completing offset ns before the first beat. Reports and counters are
    // the case's.
    localparam longint WORD_FIRST_PS = 24500;
    localparam longint WORD_STEP_PS = 2000;

    task automatic race_slice_words();
        int hits = 0;
        strict_ready = 1'b1;
        for (int b = 1; b <= burst_count; b++) begin
            longint offset_ps = WORD_FIRST_PS + (b - 1) * WORD_STEP_PS;
            step_label = $sformatf("word step %0d (write %0.1f ns before the first beat)", b - 1, offset_ps / 1000.0);
            step_hit = 1'b0;
            wait_open();
            apb_write_before_beat(12'h04C, WORD3_RESET | (b << 24), offset_ps);
            drive_burst(bursts[b][18:16]);
            end_bursts();
            wait_open();
            if (step_hit) begin
                hits++;
                $display("settings_race %s: word written after the port took the first beat", step_label);
            end
        end
        step_label = "";
        $display("RACE settings_race words: %0d of %0d steps wrote the word after the port took the first beat",
                 hits, burst_count);
    endtask

    // settings_race, code apply: CODE_APPLY written before each of a run of carrier-1
    // bursts at length 256, so that no order gives a dump.
    localparam int APPLY_STEPS = 48;
    localparam longint APPLY_FIRST_PS = 290500;
    localparam longint APPLY_STEP_PS = 5000;

    task automatic race_code_apply();
        logic [31:0] bursts_before;
        logic [31:0] bursts_after;
        logic [31:0] bad_before;
        logic [31:0] bad_after;
        int writes_before;
        int hits = 0;
        apb_write(12'h084, 32'h0000_FF01);
        wait_quiet();

        // The case has 48 sets of lane sums, and the stand-ins take them in turn.
        cid_unit_pkg::next_burst = 0;
        counter(0, bursts_before);
        counter(1, bad_before);
        writes_before = dut.u_slice0.writes;
        for (int step = 0; step < APPLY_STEPS; step++) begin
            longint offset_ps = APPLY_FIRST_PS + step * APPLY_STEP_PS;
            step_label = $sformatf("apply step %0d (write %0.1f ns before the first beat)", step, offset_ps / 1000.0);
            step_hit = 1'b0;
            wait_open();
            apb_write_before_beat(12'h060, 32'd0, offset_ps);
            drive_burst(3'd1);
            end_bursts();
            wait_open();
            if (step_hit) begin
                hits++;
                $display("settings_race %s: apply written after the port took the first beat", step_label);
            end
        end
        wait_quiet();
        step_label = "code apply";
        counter(0, bursts_after);
        counter(1, bad_after);
        if (bursts_after - bursts_before != APPLY_STEPS || bad_after != bad_before) begin
            fail($sformatf("COUNT_BURSTS +%0d and COUNT_BAD +%0d, expected +%0d and +0",
                           bursts_after - bursts_before, bad_after - bad_before, APPLY_STEPS));
        end
        if (dut.u_slice0.writes - writes_before != 2 * APPLY_STEPS) begin
            fail($sformatf("%0d code words reached slice 0, expected %0d",
                           dut.u_slice0.writes - writes_before, 2 * APPLY_STEPS));
        end
        step_label = "";
        $display("RACE settings_race apply: %0d of %0d steps wrote the apply after the port took the first beat",
                 hits, APPLY_STEPS);
    endtask

    initial begin
        string folder;
        if (!$value$plusargs("test=%s", test)) test = "basic";
        folder = (test == "workload" || test == "drops") ? {"tests/cases/top_unit/", test} : "tests/cases/top_unit/basic";
        if (test == "settings_race") folder = "tests/cases/top_unit/workload";
        if (test == "carrier_race") folder = "tests/cases/top_unit/drops";
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/bursts.hex"}, bursts);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/sums.hex"}, cid_unit_pkg::sums);
        burst_count = int'(bursts[0]);
        if (burst_count == 0 || expected[1] == 0) begin
            $display("BENCH FAIL no case in %s", folder);
            $finish;
        end

        #200;
        rst_n = 1'b1;
        presetn = 1'b1;

        // settings written while the APB side leaves reset, then the replay
        program_settings();
        wait_replay();

        // race tests with checks of their own
        if (test == "apb_reset_edge" || test == "carrier_race") begin
            if (test == "apb_reset_edge") begin
                apb_reset_edge();
            end else begin
                carrier_race();
            end
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d errors", errors);
            end
            $finish;
        end

        if (test == "core_reset") begin
            // rst_n alone, in the middle of a burst, for 13 clk cycles (four pclk cycles)
            checking_reset = 1'b1;
            fork
                send_bursts(10);
                begin
                    repeat (5000) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (13) @(negedge clk);
                    rst_n = 1'b1;
                end
            join_any
            disable fork;
            @(negedge clk);
            smp_valid = 1'b0;
            received = 0;
            cid_unit_pkg::next_burst = 0;
            checking_reset = 1'b0;
            wait_replay();
        end else if (test == "reset_sweep") begin
            // each reset at its minimum length, started in every clk cycle of a settings transfer
            for (int k = 0; k < 24; k++) begin
                fork
                    apb_write(12'h010, settings[0] ^ k);
                    begin
                        repeat (k) @(negedge clk);
                        if (k % 3 != 2) rst_n = 1'b0;
                        if (k % 3 != 0) presetn = 1'b0;
                        repeat (13) @(negedge clk);
                        rst_n = 1'b1;
                        presetn = 1'b1;
                    end
                join
                program_settings();
                wait_replay();
            end
        end else if (test == "settings") begin
            // slice settings words rewritten all through the case, which changes no report
            fork
                send_bursts(burst_count);
                for (int k = 0; k < 60; k++) begin
                    repeat (1500 + 37 * k) @(posedge clk);
                    apb_write(12'h048 + 4 * (k % 6), 32'h0000_0000 | (k << 8));
                end
            join
            @(negedge clk);
            smp_valid = 1'b0;
        end else if (test == "apb_reset") begin
            // presetn alone, in mid-traffic, during a settings write, for five pclk cycles
            fork
                send_bursts(10);
                begin
                    repeat (6000) @(posedge clk);
                    apb_write(12'h010, settings[0]);
                    @(negedge pclk);
                    presetn = 1'b0;
                    repeat (5) @(negedge pclk);
                    presetn = 1'b1;
                end
            join
            repeat (60000) @(posedge clk);
            received = 0;
            cid_unit_pkg::next_burst = 0;
            program_settings();
            wait_replay();
            // counters still hold the first part, so only the reports are checked
        end

        repeat (400) @(posedge pclk);
        if (test == "settings") begin
            if (dut.u_slice0.writes < 60) begin
                $error("only %0d settings writes reached slice 0", dut.u_slice0.writes);
                errors++;
            end
        end else if (test == "drops") begin
            // the queue holds 256 reports and drops the rest while the stream is held off, and
            // the read shows the drops
            logic [31:0] value;
            logic error;
            rpt_ready = 1'b0;
            send_bursts(burst_count);
            repeat (40000) @(posedge clk);
            apb_read(12'h008, value, error);
            if (value[3:1] !== 3'b110 || value[12:4] !== 9'd256 || irq !== 1'b0) begin
                $error("STATUS %08x with a full queue, irq %b", value, irq);
                errors++;
            end
            apb_write(12'h004, 32'h1);
            repeat (100) @(posedge clk);
            if (irq !== 1'b1) begin
                $error("irq low with reports queued");
                errors++;
            end
            @(negedge clk);
            rpt_ready = 1'b1;
        end else if (test == "settings_race") begin
            race_slice_words();
        end else begin
            send_bursts(burst_count);
        end

        // wait for the reports, then check the counters
        while (received < expected[0]) @(posedge clk);
        repeat (3000) @(posedge clk);
        if (test != "apb_reset") check_counters();
        if (test == "settings_race") race_code_apply();
        if (test == "workload") begin
            $display("FIGURE burst_cycles %0d", (workload_end - workload_start) / (burst_count - 8));
        end
        if (test == "drops") begin
            $display("FIGURE stream_cycles %0d", last_taken - first_taken + 1);
            if (last_taken - first_taken + 1 != received) begin
                $error("the queue did not stream one report per cycle");
                errors++;
            end
        end
        $display("FIGURE unit_reports %0d", received);
        if (errors == 0 && received == expected[0]) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
