// Sample bus edge registers and the three-entry skid buffer in front of the dispatcher.
// At 140 MHz the bus leaves about 1.7 ns inside the block, so every sample-bus pin goes
// straight to a flop that loads in every cycle, with no gate in between. The transfer is
// formed one cycle later from the registered valid and a registered copy of smp_ready.
// smp_ready itself is a few gates behind flops only, and rises and falls in exactly the
// cycles of release 1.3, whose ready flop read the port's flags.
module cid_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire        smp_first,
    input  wire        smp_last,
    input  wire [2:0]  smp_tag,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,

    input  wire        open,
    input  wire        slot,
    output wire        first_held,

    output wire        head_valid,
    output wire        head_first,
    output wire        head_last,
    output wire [2:0]  head_tag,
    output wire [11:0] head_i,
    output wire [11:0] head_q,
    input  wire        head_pop
);

    localparam DEPTH = 3;
    localparam WIDTH = 29;

    // pin registers
    reg              edge_valid;
    reg              edge_ready;
    reg  [WIDTH-1:0] edge_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            edge_ready <= 1'b0;
        end else begin
            edge_valid <= smp_valid;
            edge_ready <= smp_ready;
        end
    end

    always @(posedge clk) begin
        edge_beat <= {smp_first, smp_last, smp_tag, smp_i, smp_q};
    end

    wire edge_transfer = edge_valid & edge_ready;
    wire edge_first = edge_beat[28];
    wire edge_last = edge_beat[27];

    // burst state as seen at the port
    // in_burst_before lags by one transfer, and in_burst is the state after the beat that
    // the pin registers hold. Ready stays up through a gap just before a last beat and
    // falls right after a last beat of any length.
    reg  in_burst_before;
    wire in_burst = edge_transfer ? ((edge_first | in_burst_before) & ~edge_last) : in_burst_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst_before <= 1'b0;
        end else begin
            in_burst_before <= in_burst;
        end
    end

    // skid buffer
    reg  [WIDTH-1:0] entry [0:DEPTH-1];
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    reg  [1:0]       count;

    wire push = edge_transfer;
    wire pop = head_pop & (count != 2'd0);
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    wire entry_enable = edge_transfer;
    wire entry_clk;

    cid_clock_gate u_gate_entry (
        .clk(clk),
        .enable(entry_enable),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
    );

    always @(posedge entry_clk) begin
        if (push) begin
            entry[write_pointer] <= edge_beat;
        end
    end

    wire [WIDTH-1:0] head = (read_pointer == 2'd0) ? entry[0] :
                            (read_pointer == 2'd1) ? entry[1] : entry[2];

    assign head_valid = count != 2'd0;
    assign head_first = head[28];
    assign head_last = head[27];
    assign head_tag = head[26:24];
    assign head_i = head[23:12];
    assign head_q = head[11:0];

    // first beats not yet taken by the dispatcher
    reg  [1:0] queued_firsts;
    wire       push_first = push & edge_first;
    wire       pop_first = pop & head_first;
    wire [1:0] queued_firsts_next = queued_firsts + {1'b0, push_first} - {1'b0, pop_first};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued_firsts <= 2'd0;
        end else begin
            queued_firsts <= queued_firsts_next;
        end
    end

    // ready terms of the next cycle
    // A beat may still arrive this cycle while ready is high, so it counts as stored.
    // While a first beat waits for its slice, ready follows the slot, which a settings
    // word no longer closes once the first beat is here. Only the burst state
    // needs this cycle's beat, so the terms without it are registered as products, and the
    // flags reach smp_ready from copies of the pin registers that serve the ready path alone.
    wire [2:0] committed = {1'b0, count_next} + {2'b00, smp_ready};
    wire       room = committed <= 3'd2;
    wire       burst_room = room & (queued_firsts_next == 2'd0);
    reg        ready_open;
    reg        ready_burst;
    reg        ready_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_open <= 1'b0;
            ready_burst <= 1'b0;
            ready_hold <= 1'b0;
        end else begin
            ready_open <= room & ((queued_firsts_next != 2'd0) ? slot : open);
            ready_burst <= burst_room;
            ready_hold <= burst_room & in_burst;
        end
    end

    reg ready_valid;
    reg ready_first;
    reg ready_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_valid <= 1'b0;
        end else begin
            ready_valid <= smp_valid;
        end
    end

    always @(posedge clk) begin
        ready_first <= smp_first;
        ready_last <= smp_last;
    end

    wire ready_transfer = ready_valid & edge_ready;
    wire ready_burst_goes_on = ~ready_last & ((ready_burst & ready_first) | ready_hold);

    assign smp_ready = ready_open | (ready_transfer ? ready_burst_goes_on : ready_hold);

    // a first beat that may be taken now, or taken and not yet started
    assign first_held = ready_open | (edge_transfer & edge_first) | (queued_firsts != 2'd0);

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && count == DEPTH && !pop));
        end
    end

endmodule
