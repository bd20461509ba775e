// Correlator lanes: the residual (sample minus replica) is formed once and
// registered in one copy per group of eight lanes, and every lane adds it with
// the sign of its own chip. At the end of a pass the sums move to the hold
// registers, and each pull then selects the header or the next valid lane for
// the lane-sum port. Lanes at code phase 256 or above are never selected.
module cid_lanes #(
    parameter integer LANES = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // residual stage
    input  wire [11:0]      sample_i,
    input  wire [11:0]      sample_q,
    input  wire [11:0]      replica_i,
    input  wire [11:0]      replica_q,
    input  wire             zero,
    input  wire             pass_valid,
    input  wire             pass_first,
    input  wire             pass_last,

    // lane stage
    input  wire [LANES-1:0] chips,

    // drain
    input  wire [43:0]      header,
    input  wire             pull,
    output reg              beat_valid,
    output reg              beat_head,
    output reg  [43:0]      beat_data,
    output reg              pending
);

    localparam GROUPS = (LANES + 7) / 8;
    localparam integer PASSES = (256 + LANES - 1) / LANES;
    localparam integer LAST_LANES = 256 - (PASSES - 1) * LANES;
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam [5:0] LAST_COUNT = LAST_LANES[5:0];

    // residual, one copy per group
    wire [12:0] difference_i = {sample_i[11], sample_i} - {replica_i[11], replica_i};
    wire [12:0] difference_q = {sample_q[11], sample_q} - {replica_q[11], replica_q};

    reg  [12:0] residual_i [0:GROUPS-1];
    reg  [12:0] residual_q [0:GROUPS-1];
    reg  [GROUPS-1:0] group_valid;
    reg  [GROUPS-1:0] group_first;
    reg  [GROUPS-1:0] group_last;
    reg  [GROUPS-1:0] group_load;
    wire        residual_enable = pass_valid;
    wire        residual_clk;

    integer group;

    cid_clock_gate u_gate_residual (
        .clk(clk),
        .enable(residual_enable),
        .scan_en(scan_en),
        .gated_clk(residual_clk)
    );

    // Between passes the residual stops. The lanes add it only during a pass.
    always @(posedge residual_clk) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            residual_i[group] <= zero ? 13'd0 : difference_i;
            residual_q[group] <= zero ? 13'd0 : difference_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= {GROUPS{1'b0}};
            group_first <= {GROUPS{1'b0}};
            group_last <= {GROUPS{1'b0}};
            group_load <= {GROUPS{1'b0}};
        end else begin
            group_valid <= {GROUPS{pass_valid}};
            group_first <= {GROUPS{pass_first}};
            group_last <= {GROUPS{pass_last}};
            group_load <= group_last;
        end
    end

    // lanes
    wire [21:0] hold_i [0:LANES-1];
    wire [21:0] hold_q [0:LANES-1];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cid_lane u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .sum_enable(group_valid[lane / 8]),
                .first(group_first[lane / 8]),
                .load(group_load[lane / 8]),
                .chip(chips[lane]),
                .residual_i(residual_i[lane / 8]),
                .residual_q(residual_q[lane / 8]),
                .hold_i(hold_i[lane]),
                .hold_q(hold_q[lane])
            );
        end
    endgenerate

    // The drain gate also opens during a reset, so that the flops behind it take
    // their reset values even where a simulation starts with the reset low.
    reg        reset_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_tail <= 1'b1;
        end else begin
            reset_tail <= 1'b0;
        end
    end

    // held header and drain position
    reg  [43:0] header_hold;
    reg  [5:0]  beat_index;

    wire        load = group_load[0];
    wire        last_pass = header_hold[39];
    wire [5:0]  beat_count = last_pass ? LAST_COUNT : LANE_COUNT;
    wire        send = pull & pending;
    wire        drain_enable = load || pending || beat_valid || reset_tail;
    wire        drain_clk;

    cid_clock_gate u_gate_drain (
        .clk(clk),
        .enable(drain_enable),
        .scan_en(scan_en),
        .gated_clk(drain_clk)
    );

    always @(posedge drain_clk) begin
        if (load) begin
            header_hold <= header;
        end
    end

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            beat_index <= 6'd0;
        end else if (load) begin
            assert (!pending);
            pending <= 1'b1;
            beat_index <= 6'd0;
        end else if (send) begin
            pending <= beat_index != beat_count;
            beat_index <= beat_index + 6'd1;
        end
    end

    // beat select
    reg [43:0] lane_beat;

    integer index;

    always @(*) begin
        lane_beat = 44'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            if (beat_index == index[5:0] + 6'd1) begin
                lane_beat = {hold_i[index], hold_q[index]};
            end
        end
    end

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_head <= 1'b0;
        end else begin
            beat_valid <= send;
            beat_head <= send && beat_index == 6'd0;
        end
    end

    always @(posedge drain_clk) begin
        if (send) begin
            beat_data <= beat_index == 6'd0 ? header_hold : lane_beat;
        end
    end

endmodule
