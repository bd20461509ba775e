// Report queue: 256 reports in an SRAM, read ahead into a small buffer so that the
// stream runs at one report per cycle. A write takes the single port before a read.
// The queue counts what is in the SRAM, the buffer and the output register together,
// and a report that finds it full is dropped.
module cid_report_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push_valid,
    input  wire [31:0] push_data,
    output reg         push_accepted,
    output reg         push_dropped,

    output reg         rpt_valid,
    output reg  [31:0] rpt_data,
    input  wire        rpt_ready,

    input  wire        irq_enable,
    output reg         irq,

    output wire [8:0]  queued,

    output reg         memory_enable,
    output reg         memory_write,
    output reg  [7:0]  memory_address,
    output reg  [31:0] memory_write_data,
    input  wire [31:0] memory_read_data
);

    localparam BUFFER_DEPTH = 4;

    reg  [8:0]  total;
    reg  [8:0]  stored;
    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;

    wire        full = total[8];
    wire        accept = push_valid & ~full;
    wire        taken = rpt_valid & rpt_ready;

    // Counts for both values of rpt_ready, which arrives late from the north edge
    // and only selects between them
    wire [8:0]  total_kept = total + {8'd0, accept};
    wire [8:0]  total_taken = total_kept - {8'd0, rpt_valid};

    assign queued = total;

    // read-ahead pipeline: port cycle, data at the pins, read flop
    reg         read_port;
    reg         read_pins;
    reg         read_flop_valid;
    reg  [31:0] read_flop;

    // buffer
    reg  [31:0] buffer [0:BUFFER_DEPTH-1];
    reg  [1:0]  buffer_write;
    reg  [1:0]  buffer_read;
    reg  [2:0]  buffer_count;

    wire [2:0]  ahead = buffer_count + {2'd0, read_port} + {2'd0, read_pins} + {2'd0, read_flop_valid};
    wire        issue = ~accept & (stored != 9'd0) & (ahead < BUFFER_DEPTH);

    // report clock
    // The gate is open for a push, a read in flight or a report still to pass the output.
    // It is also open in reset because a two-state simulation that starts in reset resets
    // the flops only through clock edges.
    wire        report_enable = ~rst_n | push_valid | push_dropped | memory_enable | read_pins |
                                read_flop_valid | rpt_valid | (stored != 9'd0) | (buffer_count != 3'd0);
    wire        report_clk;

    cid_clock_gate u_gate_report (
        .clk(clk),
        .enable(report_enable),
        .scan_en(scan_en),
        .gated_clk(report_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_enable & (total != 9'd0);
        end
    end

    always @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 9'd0;
            stored <= 9'd0;
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= 8'd0;
            push_accepted <= 1'b0;
            push_dropped <= 1'b0;
        end else begin
            total <= rpt_ready ? total_taken : total_kept;
            stored <= stored + {8'd0, accept} - {8'd0, issue};
            push_accepted <= accept;
            push_dropped <= push_valid & full;
            memory_enable <= accept | issue;
            memory_write <= accept;
            if (accept) begin
                memory_address <= write_pointer;
                write_pointer <= write_pointer + 8'd1;
            end else if (issue) begin
                memory_address <= read_pointer;
                read_pointer <= read_pointer + 8'd1;
            end
        end
    end

    always @(posedge report_clk) begin
        if (accept) begin
            memory_write_data <= push_data;
        end
    end

    always @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_port <= 1'b0;
            read_pins <= 1'b0;
            read_flop_valid <= 1'b0;
        end else begin
            read_port <= issue;
            read_pins <= read_port;
            read_flop_valid <= read_pins;
        end
    end

    // The read flop is used only while read_flop_valid is high, a cycle after read_pins.
    wire        buffer_enable = read_pins | read_flop_valid;
    wire        buffer_clk;

    cid_clock_gate u_gate_buffer (
        .clk(clk),
        .enable(buffer_enable),
        .scan_en(scan_en),
        .gated_clk(buffer_clk)
    );

    always @(posedge buffer_clk) begin
        read_flop <= memory_read_data;
    end

    // output register, fed from the buffer or straight from the read flop
    wire        output_free = ~rpt_valid | rpt_ready;
    wire        buffer_empty = buffer_count == 3'd0;
    wire        from_buffer = output_free & ~buffer_empty;
    wire        bypass = output_free & buffer_empty & read_flop_valid;
    wire        buffer_push = read_flop_valid & ~bypass;

    always @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_data <= 32'd0;
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (from_buffer) begin
                rpt_valid <= 1'b1;
                rpt_data <= buffer[buffer_read];
                buffer_read <= buffer_read + 2'd1;
            end else if (bypass) begin
                rpt_valid <= 1'b1;
                rpt_data <= read_flop;
            end else if (taken) begin
                rpt_valid <= 1'b0;
            end
            if (buffer_push) begin
                buffer_write <= buffer_write + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, from_buffer};
        end
    end

    always @(posedge buffer_clk) begin
        if (buffer_push) begin
            buffer[buffer_write] <= read_flop;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(buffer_push && buffer_count == BUFFER_DEPTH && !from_buffer));
        end
    end

endmodule
