// Pass control: the state of the two bank pairs, the start handshake, the
// read address of the passes and the timing signals that follow it down the
// read pipeline. Bursts are taken into the pairs in turn and run in the same
// order. A granted burst runs P passes of 512 reads back to back, and its pair
// is freed when the hold registers take the sums of its last pass.
module cid_pass_control #(
    parameter integer LANES = 32
) (
    input  wire       clk,
    input  wire       rst_n,

    // burst receive
    input  wire       burst_start,
    input  wire       burst_done,
    input  wire       done_pair,
    output reg        write_pair,
    output wire       write_free,

    // start handshake
    input  wire       grant,
    output wire       request,

    // read port of the running pair
    output reg        read_pair,
    output wire       read_enable,
    output wire [8:0] read_address,

    // code window
    input  wire       filling,
    output wire       fill_start,

    // read pipeline timing
    output wire       residual_valid,
    output wire       residual_first,
    output wire       residual_last,
    output wire       lane_advance,
    output wire       lane_capture,
    output wire       lane_last,
    output reg  [4:0] header_pass,
    output wire       header_last,

    // status
    input  wire       hold_pending,
    output wire       busy
);

    localparam integer PASSES = (256 + LANES - 1) / LANES;
    localparam [4:0] LAST_PASS = PASSES[4:0] - 5'd1;

    localparam FREE = 2'd0;
    localparam FILLING = 2'd1;
    localparam STORED = 2'd2;
    localparam RUNNING = 2'd3;

    localparam WINDOW_EMPTY = 2'd0;
    localparam WINDOW_LOADING = 2'd1;
    localparam WINDOW_READY = 2'd2;

    reg  [1:0] pair_state [0:1];
    reg  [1:0] window_state;
    reg        running;
    reg  [8:0] address;
    reg  [4:0] pass_index;
    wire       hold_load;

    wire [1:0] read_state = pair_state[read_pair];
    wire       last_pass = pass_index == LAST_PASS;
    wire       ready_to_run = read_state == STORED && window_state == WINDOW_READY;
    wire       start = grant && ready_to_run;
    wire       release_pair = hold_load && header_last;

    assign write_free = pair_state[write_pair] == FREE;
    assign request = ready_to_run && !grant;
    assign busy = pair_state[0] != FREE || pair_state[1] != FREE || hold_pending;
    assign header_last = header_pass == LAST_PASS;

    // pair states
    function [1:0] pair_next;
        input [1:0] state;
        input       fill;
        input       store;
        input       run;
        input       free;
        begin
            pair_next = state;
            if (fill) begin
                pair_next = FILLING;
            end else if (store) begin
                pair_next = STORED;
            end else if (run) begin
                pair_next = RUNNING;
            end else if (free) begin
                pair_next = FREE;
            end
        end
    endfunction

    wire [1:0] next_state0 = pair_next(pair_state[0], burst_start && !write_pair, burst_done && !done_pair,
                                       start && !read_pair, release_pair && !read_pair);
    wire [1:0] next_state1 = pair_next(pair_state[1], burst_start && write_pair, burst_done && done_pair,
                                       start && read_pair, release_pair && read_pair);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_state[0] <= FREE;
            pair_state[1] <= FREE;
            write_pair <= 1'b0;
            read_pair <= 1'b0;
        end else begin
            if (rst_n) begin
                assert (!burst_start || pair_state[write_pair] == FREE);
                assert (!burst_done || pair_state[done_pair] == FILLING);
            end
            pair_state[0] <= next_state0;
            pair_state[1] <= next_state1;
            if (burst_start) begin
                write_pair <= !write_pair;
            end
            if (release_pair) begin
                read_pair <= !read_pair;
            end
        end
    end

    // first window of the oldest burst
    assign fill_start = window_state == WINDOW_EMPTY && (read_state == FILLING || read_state == STORED);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_state <= WINDOW_EMPTY;
        end else begin
            case (window_state)
                WINDOW_EMPTY: begin
                    if (fill_start) begin
                        window_state <= WINDOW_LOADING;
                    end
                end
                WINDOW_LOADING: begin
                    if (!filling) begin
                        window_state <= WINDOW_READY;
                    end
                end
                default: begin
                    if (start) begin
                        window_state <= WINDOW_EMPTY;
                    end
                end
            endcase
        end
    end

    // read addresses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            address <= 9'd0;
            pass_index <= 5'd0;
        end else if (start) begin
            assert (!running);
            running <= 1'b1;
            address <= 9'd0;
            pass_index <= 5'd0;
        end else if (running) begin
            address <= address + 9'd1;
            if (address == 9'd511) begin
                pass_index <= pass_index + 5'd1;
                running <= !last_pass;
            end
        end
    end

    assign read_enable = running;
    assign read_address = address;

    // read pipeline: bank register, SRAM, read flop, residual, lane, hold
    reg [3:0] stage [1:5];

    integer depth;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (depth = 1; depth <= 5; depth = depth + 1) begin
                stage[depth] <= 4'd0;
            end
        end else begin
            stage[1] <= {running && address == LANES[8:0], running && address == 9'd511, running && address == 9'd0, running};
            for (depth = 2; depth <= 5; depth = depth + 1) begin
                stage[depth] <= stage[depth - 1];
            end
        end
    end

    assign residual_valid = stage[3][0];
    assign residual_first = stage[3][1];
    assign residual_last = stage[3][2];
    assign lane_advance = stage[4][0];
    assign lane_last = stage[4][2];
    assign lane_capture = stage[4][3];
    assign hold_load = stage[5][2];

    // header pass index
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_pass <= 5'd0;
        end else if (start) begin
            header_pass <= 5'd0;
        end else if (hold_load) begin
            header_pass <= header_pass + 5'd1;
        end
    end

endmodule
