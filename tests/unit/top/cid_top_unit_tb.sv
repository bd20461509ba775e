// Unit bench of the top's own units, with behavioural slices and the case from make_case.py.
`timescale 1ns/1ps
`include "cid_config.vh"

module cid_top_unit_tb;

    localparam int MAX_BURSTS = 320;
    localparam int MAX_REPORTS = 320;
    localparam int PASSES = (256 + `CID_LANES - 1) / `CID_LANES;

    // a burst takes 128 * PASSES cycles of the four slices together
    localparam longint WATCHDOG_NS = 1_000_000 + 2 * 320 * 128 * 8 * PASSES;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    always #4.0 clk = ~clk;
    always #12.5 pclk = ~pclk;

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
    always @(posedge clk) begin
        if (rst_n && rpt_valid && rpt_ready) begin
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
    initial begin
        #(WATCHDOG_NS);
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

    initial begin
        string folder;
        if (!$value$plusargs("test=%s", test)) test = "basic";
        folder = (test == "workload" || test == "drops") ? {"tests/cases/top_unit/", test} : "tests/cases/top_unit/basic";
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
        end else begin
            send_bursts(burst_count);
        end

        // wait for the reports, then check the counters
        while (received < expected[0]) @(posedge clk);
        repeat (3000) @(posedge clk);
        if (test != "apb_reset") check_counters();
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
