// Unit testbench of cid_demod against the reference model's vectors
`timescale 1ns/1ps

module cid_demod_tb;

    localparam BLOCK = 2048;
    localparam SAMPLE_BASE = 16;
    localparam REPLICA_BASE = 1024;
    localparam FULL_LATENCY = 60;
    localparam CAPACITY = 32;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          start = 1'b0;
    reg          sample_valid = 1'b0;
    reg  [11:0]  sample_i = 12'd0;
    reg  [11:0]  sample_q = 12'd0;
    reg          sample_end = 1'b0;
    reg  [191:0] settings = 192'd0;
    wire         replica_write;
    wire [8:0]   replica_address;
    wire [11:0]  replica_i;
    wire [11:0]  replica_q;
    wire         done;
    wire [11:0]  estimate_cos;
    wire [11:0]  estimate_sin;
    wire         unlock;

    cid_demod dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .sample_valid    (sample_valid),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .sample_end      (sample_end),
        .settings        (settings),
        .replica_write   (replica_write),
        .replica_address (replica_address),
        .replica_i       (replica_i),
        .replica_q       (replica_q),
        .done            (done),
        .estimate_cos    (estimate_cos),
        .estimate_sin    (estimate_sin),
        .unlock          (unlock)
    );

    real period_ns = 8.0;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("period %0.3f ns", period_ns);
        end
    end

    always #(period_ns / 2.0) clk = ~clk;

    reg [31:0] vectors [0:BLOCK*CAPACITY-1];

    initial begin
        $readmemh("tests/cases/unit_demod/vectors.hex", vectors);
    end

    // checker state
    integer base = 0;
    integer errors = 0;
    integer writes = 0;
    integer dones = 0;
    integer cycle = 0;
    integer end_cycle = 0;
    integer latency_limit = 0;
    reg     written [0:511];
    integer n;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (rst_n && replica_write) begin
            if (written[replica_address]) begin
                $error("address %0d written twice", replica_address);
                errors = errors + 1;
            end
            written[replica_address] = 1'b1;
            if ({replica_i, replica_q} !== vectors[base + REPLICA_BASE + replica_address][23:0]) begin
                if (errors < 20) begin
                    $error("replica %0d is %h %h, model %h", replica_address, replica_i, replica_q,
                           vectors[base + REPLICA_BASE + replica_address][23:0]);
                end
                errors = errors + 1;
            end
            writes = writes + 1;
        end
        if (rst_n && done) begin
            dones = dones + 1;
        end
    end

    // after done, the outputs are checked one cycle later, when they hold the new values
    reg done_seen = 1'b0;

    always @(posedge clk) begin
        done_seen <= rst_n && done;
        if (done_seen) begin
            if (writes != 512) begin
                $error("done after %0d writes", writes);
                errors = errors + 1;
            end
            if (estimate_cos !== vectors[base + 8][11:0] || estimate_sin !== vectors[base + 9][11:0]) begin
                $error("estimate %h %h, model %h %h", estimate_cos, estimate_sin,
                       vectors[base + 8][11:0], vectors[base + 9][11:0]);
                errors = errors + 1;
            end
            if (unlock !== vectors[base + 10][0]) begin
                $error("unlock %b, model %b", unlock, vectors[base + 10][0]);
                errors = errors + 1;
            end
            if (cycle - end_cycle > latency_limit) begin
                $error("done %0d cycles after the end, limit %0d", cycle - end_cycle, latency_limit);
                errors = errors + 1;
            end
            $display("case at %0d: done %0d cycles after the end", base / BLOCK - 1, cycle - end_cycle);
        end
    end

    // gap pattern from a 16-bit LFSR
    reg [15:0] lfsr = 16'hACE1;

    task automatic next_gap(input integer mode, output reg valid);
        begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            if (mode == 1) begin
                valid = lfsr[1:0] != 2'b00;
            end else if (mode == 2) begin
                valid = lfsr[3:0] != 4'b0000 && lfsr[3:0] != 4'b0101;
            end else begin
                valid = 1'b1;
            end
        end
    endtask

    task automatic run_case(input integer index);
        integer count;
        integer mode;
        integer delay;
        integer sent;
        integer k;
        integer wait_cycles;
        reg     valid;
        begin
            base = (index + 1) * BLOCK;
            count = vectors[base];
            mode = vectors[base + 1];
            delay = vectors[base + 11];
            lfsr = vectors[base + 12][15:0] | 16'h0001;
            for (n = 0; n < 512; n = n + 1) begin
                written[n] = 1'b0;
            end
            writes = 0;
            dones = 0;
            latency_limit = count >= 512 ? FULL_LATENCY : 512 - count + FULL_LATENCY;

            @(negedge clk);
            settings = {vectors[base + 7], vectors[base + 6], vectors[base + 5],
                         vectors[base + 4], vectors[base + 3], vectors[base + 2]};
            @(negedge clk);

            sent = 0;
            while (sent < count) begin
                if (sent == 0) begin
                    valid = 1'b1;
                end else begin
                    next_gap(mode, valid);
                end
                start = sent == 0;
                sample_valid = valid;
                sample_i = valid ? vectors[base + SAMPLE_BASE + sent][23:12] : 12'hx;
                sample_q = valid ? vectors[base + SAMPLE_BASE + sent][11:0] : 12'hx;
                sample_end = valid && sent == count - 1 && delay == 0;
                // a long burst is complete at its 512th sample
                if (valid && ((sent == count - 1 && delay == 0) || (count > 512 && sent == 511))) begin
                    end_cycle = cycle;
                end
                if (valid) begin
                    sent = sent + 1;
                end
                @(negedge clk);
            end
            start = 1'b0;
            sample_valid = 1'b0;
            sample_end = 1'b0;
            if (delay != 0 && count <= 512) begin
                for (k = 1; k < delay; k = k + 1) begin
                    @(negedge clk);
                end
                sample_end = 1'b1;
                end_cycle = cycle;
                @(negedge clk);
                sample_end = 1'b0;
            end

            wait_cycles = 0;
            while (dones == 0 && wait_cycles < 2000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (dones == 0) begin
                $error("case %0d: no done", index);
                errors = errors + 1;
            end
            @(posedge clk);
            @(posedge clk);
            if (dones != 1) begin
                $error("case %0d: %0d done pulses", index, dones);
                errors = errors + 1;
            end
        end
    endtask

    integer cases;
    integer c;

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        if (estimate_cos !== 12'd0 || estimate_sin !== 12'd0 || unlock !== 1'b0 || done !== 1'b0) begin
            $error("outputs after reset are not zero");
            errors = errors + 1;
        end
        cases = vectors[0];
        if ($isunknown(vectors[0]) || cases < 1) begin
            $display("BENCH FAIL no cases in the vectors");
            errors = errors + 1;
        end
        if (cases > CAPACITY - 1) begin
            $display("BENCH FAIL %0d cases, room for %0d", cases, CAPACITY - 1);
            errors = errors + 1;
            cases = CAPACITY - 1;
        end
        for (c = 0; c < cases; c = c + 1) begin
            run_case(c);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(2000000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
