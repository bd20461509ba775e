// Accumulator: read-modify-write of the partial sums over a two-cycle slot.
// Beats arrive on one parity, so the read of a beat (three cycles after it) and the
// write of the one before (six cycles after that) never share a cycle of the single
// SRAM port. The read data goes straight into flops at the pins and is only added in
// the next cycle. A first burst adds to zero, a bad one adds zero, and a dump writes
// zero back and passes its totals to the power unit.
module cid_accumulator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,

    input  wire               summing,
    input  wire               beat_valid,
    input  wire [7:0]         beat_phase,
    input  wire [2:0]         beat_carrier,
    input  wire               beat_first,
    input  wire               beat_dump,
    input  wire               beat_bad,
    input  wire               beat_commit,
    input  wire [1:0]         beat_slice,

    input  wire               rotated_valid,
    input  wire signed [23:0] rotated_i,
    input  wire signed [23:0] rotated_q,

    output reg  [3:0]         psum_enable,
    output reg                psum_write,
    output reg  [8:0]         psum_address,
    output wire [63:0]        psum_write_data,
    input  wire [255:0]       psum_read_data,

    output wire               total_valid,
    output reg  [31:0]        total_i,
    output reg  [31:0]        total_q,
    output wire [7:0]         total_phase,
    output wire [1:0]         total_slice,
    output wire               total_commit
);

    localparam STAGES = 6;

    // beat attributes, one register per cycle
    reg        stage_valid [1:STAGES];
    reg  [7:0] stage_phase [1:STAGES];
    reg  [2:0] stage_carrier [1:STAGES];
    reg        stage_first [1:STAGES];
    reg        stage_dump [1:STAGES];
    reg        stage_bad [1:STAGES];
    reg        stage_commit [1:STAGES];
    reg  [1:0] stage_slice [1:STAGES];

    integer k;

    // pipeline clock
    // Beats come only while the collector is summing. The attributes shift in every open
    // cycle but are used only beside their valid flag, so they may hold while idle. The
    // gate is open in reset because a two-state simulation that starts in reset resets
    // the flops only through clock edges.
    wire        stage_enable = ~rst_n | summing | stage_valid[1] | stage_valid[2] | stage_valid[3] |
                               stage_valid[4] | stage_valid[5] | stage_valid[6];
    wire        stage_clk;

    cid_clock_gate u_gate_stage (
        .clk(clk),
        .enable(stage_enable),
        .scan_en(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 1; k <= STAGES; k = k + 1) begin
                stage_valid[k] <= 1'b0;
                stage_phase[k] <= 8'd0;
                stage_carrier[k] <= 3'd0;
                stage_first[k] <= 1'b0;
                stage_dump[k] <= 1'b0;
                stage_bad[k] <= 1'b0;
                stage_commit[k] <= 1'b0;
                stage_slice[k] <= 2'd0;
            end
        end else begin
            stage_valid[1] <= beat_valid;
            stage_phase[1] <= beat_phase;
            stage_carrier[1] <= beat_carrier;
            stage_first[1] <= beat_first;
            stage_dump[1] <= beat_dump;
            stage_bad[1] <= beat_bad;
            stage_commit[1] <= beat_commit;
            stage_slice[1] <= beat_slice;
            for (k = 2; k <= STAGES; k = k + 1) begin
                stage_valid[k] <= stage_valid[k-1];
                stage_phase[k] <= stage_phase[k-1];
                stage_carrier[k] <= stage_carrier[k-1];
                stage_first[k] <= stage_first[k-1];
                stage_dump[k] <= stage_dump[k-1];
                stage_bad[k] <= stage_bad[k-1];
                stage_commit[k] <= stage_commit[k-1];
                stage_slice[k] <= stage_slice[k-1];
            end
        end
    end

    // SRAM port: read in cycle 3, write in cycle 6
    wire read_next = stage_valid[2] & ~stage_first[2];
    wire write_next = stage_valid[5];

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_enable <= 4'd0;
            psum_write <= 1'b0;
            psum_address <= 9'd0;
        end else begin
            if (write_next) begin
                psum_enable <= 4'd1 << stage_carrier[5][2:1];
                psum_write <= 1'b1;
                psum_address <= {stage_carrier[5][0], stage_phase[5]};
            end else if (read_next) begin
                psum_enable <= 4'd1 << stage_carrier[2][2:1];
                psum_write <= 1'b0;
                psum_address <= {stage_carrier[2][0], stage_phase[2]};
            end else begin
                psum_enable <= 4'd0;
                psum_write <= 1'b0;
            end
        end
    end

    // read flops at the SRAM pins
    reg  [255:0] read_flops;

    // The read flops are used only under their select, which follows this enable by a cycle.
    wire        read_enable = stage_valid[4] & ~stage_first[4];
    wire        read_clk;

    cid_clock_gate u_gate_read (
        .clk(clk),
        .enable(read_enable),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        read_flops <= psum_read_data;
    end

    // select of the read flops
    // Each SRAM's read flops sit at its own pin edge, up to 1.5 mm from the others and
    // from the adder. One select flop for each SRAM reached its 64 gates through 1.7 ns
    // of buffers at 140 MHz, so each 16-bit quarter of each SRAM has a copy of its own.
    wire [3:0]  read_select_next = (stage_valid[4] & ~stage_first[4]) ? (4'd1 << stage_carrier[4][2:1]) : 4'd0;
    reg  [15:0] read_select_quarter;

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_quarter <= 16'd0;
        end else begin
            read_select_quarter <= {4{read_select_next}};
        end
    end

    // Bit 4q + s of the copies selects quarter q of SRAM s.
    wire [255:0] read_masked;

    genvar sram;
    genvar quarter;
    generate
        for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
                assign read_masked[64 * sram + 16 * quarter +: 16] =
                    read_flops[64 * sram + 16 * quarter +: 16] & {16{read_select_quarter[4 * quarter + sram]}};
            end
        end
    endgenerate

    wire [63:0] previous = read_masked[63:0] | read_masked[127:64] | read_masked[191:128] | read_masked[255:192];

    // add
    wire        keep = ~stage_bad[5];
    wire [31:0] addend_i = {{8{rotated_i[23]}}, rotated_i} & {32{keep}};
    wire [31:0] addend_q = {{8{rotated_q[23]}}, rotated_q} & {32{keep}};

    always @(posedge stage_clk) begin
        if (stage_valid[5]) begin
            total_i <= previous[63:32] + addend_i;
            total_q <= previous[31:0] + addend_q;
        end
    end

    assign psum_write_data = {total_i, total_q} & {64{~stage_dump[6]}};

    assign total_valid = stage_valid[6] & stage_dump[6];
    assign total_phase = stage_phase[6];
    assign total_slice = stage_slice[6];
    assign total_commit = stage_commit[6];

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(write_next && read_next));
            assert (!(stage_valid[5] && !rotated_valid));
        end
    end

endmodule
