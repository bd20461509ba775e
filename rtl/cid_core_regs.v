// Core-side registers: STATUS and the counters, read through the request from pclk.
module cid_core_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        burst_dispatched,
    input  wire        cut_bad,
    input  wire [3:0]  stat_drop,
    input  wire [3:0]  stat_unlock,
    input  wire        report_accepted,
    input  wire        report_dropped,
    input  wire [8:0]  queued,
    input  wire        settings_ready,

    input  wire        read_request,
    input  wire [2:0]  read_index,
    output reg         read_acknowledge,
    output reg  [31:0] read_data,
    output reg         core_up
);

    // slice status pulses, registered at the boundary
    reg  [3:0]  drop_q;
    reg  [3:0]  unlock_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q <= 4'd0;
            unlock_q <= 4'd0;
        end else begin
            drop_q <= stat_drop;
            unlock_q <= stat_unlock;
        end
    end

    wire [2:0] bad_events = {2'd0, drop_q[0]} + {2'd0, drop_q[1]} + {2'd0, drop_q[2]} +
                            {2'd0, drop_q[3]} + {2'd0, cut_bad};
    wire [2:0] unlock_events = {2'd0, unlock_q[0]} + {2'd0, unlock_q[1]} +
                               {2'd0, unlock_q[2]} + {2'd0, unlock_q[3]};

    // counters
    reg  [31:0] count_bursts;
    reg  [31:0] count_bad;
    reg  [31:0] count_reports;
    reg  [31:0] count_dropped;
    reg  [31:0] count_unlock;

    // The gate is open in reset because a two-state simulation that starts in reset
    // resets the counters only through clock edges.
    wire        counters_enable = ~rst_n | burst_dispatched | cut_bad | (drop_q != 4'd0) |
                                  (unlock_q != 4'd0) | report_accepted | report_dropped;
    wire        counters_clk;

    cid_clock_gate u_gate_counters (
        .clk(clk),
        .enable(counters_enable),
        .scan_en(scan_en),
        .gated_clk(counters_clk)
    );

    always @(posedge counters_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_bursts <= 32'd0;
            count_bad <= 32'd0;
            count_reports <= 32'd0;
            count_dropped <= 32'd0;
            count_unlock <= 32'd0;
        end else begin
            count_bursts <= count_bursts + {31'd0, burst_dispatched};
            count_bad <= count_bad + {29'd0, bad_events};
            count_reports <= count_reports + {31'd0, report_accepted};
            count_dropped <= count_dropped + {31'd0, report_dropped};
            count_unlock <= count_unlock + {29'd0, unlock_events};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
        end else begin
            core_up <= 1'b1;
        end
    end

    // status word
    reg         dropped_since_read;
    wire        queue_empty = queued == 9'd0;
    wire        queue_full = queued[8];
    wire [31:0] status = {19'd0, queued, dropped_since_read, queue_full, queue_empty, settings_ready};

    // read handshake
    wire request_sync;

    cid_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(read_request),
        .q(request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_acknowledge <= 1'b0;
        end else begin
            read_acknowledge <= request_sync;
        end
    end

    wire        read_enable = request_sync & ~read_acknowledge;

    // A drop in the cycle of the read that clears the flag is kept for the next read
    wire        status_read = read_enable & (read_index == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_since_read <= 1'b0;
        end else begin
            dropped_since_read <= report_dropped | (dropped_since_read & ~status_read);
        end
    end

    wire        read_clk;

    cid_clock_gate u_gate_read (
        .clk(clk),
        .enable(read_enable),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        if (request_sync & ~read_acknowledge) begin
            case (read_index)
                3'd0: read_data <= status;
                3'd1: read_data <= count_bursts;
                3'd2: read_data <= count_bad;
                3'd3: read_data <= count_reports;
                3'd4: read_data <= count_dropped;
                default: read_data <= count_unlock;
            endcase
        end
    end

endmodule
