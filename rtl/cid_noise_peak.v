// Commit of one dump: logarithms of peak and noise, the carrier's floor, and the report.
// The steps run one after another through a shared logarithm unit. Commits come at
// least one pass drain apart, far longer than the six cycles here.
module cid_noise_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        commit_valid,
    input  wire [1:0]  commit_slice,
    input  wire [63:0] commit_peak,
    input  wire [7:0]  commit_phase,
    input  wire [63:0] commit_noise,
    input  wire [11:0] context_carrier,
    input  wire [3:0]  context_fresh,
    input  wire [3:0]  context_dump_bad,
    input  wire [13:0] threshold,

    output reg         report_valid,
    output reg  [31:0] report_data
);

    localparam [14:0] RATIO_LIMIT = 15'd8191;

    // step sequence
    reg  [4:0]  step;

    // commit clock
    // The logarithm's input and its stages load in every open cycle, and only the values
    // taken at steps 2 and 3 are used, so they may hold between commits. The gate is open
    // in reset because a two-state simulation that starts in reset resets the flops only
    // through clock edges.
    wire        commit_enable = ~rst_n | commit_valid | (step != 5'd0) | report_valid;
    wire        commit_clk;

    cid_clock_gate u_gate_commit (
        .clk(clk),
        .enable(commit_enable),
        .scan_en(scan_en),
        .gated_clk(commit_clk)
    );

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 5'd0;
        end else begin
            step <= {step[3:0], commit_valid};
        end
    end

    // dump attributes
    reg  [2:0]  carrier;
    reg  [7:0]  phase;
    reg         fresh;
    reg         dump_bad;

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier <= 3'd0;
            phase <= 8'd0;
            fresh <= 1'b0;
            dump_bad <= 1'b0;
        end else if (commit_valid) begin
            carrier <= context_carrier[3 * commit_slice +: 3];
            phase <= commit_phase;
            fresh <= context_fresh[commit_slice];
            dump_bad <= context_dump_bad[commit_slice];
        end
    end

    // logarithms: peak first, then noise
    reg  [63:0] log_input;
    wire [13:0] logarithm;
    reg  [13:0] peak_log;

    always @(posedge commit_clk) begin
        log_input <= commit_valid ? commit_peak : commit_noise;
    end

    cid_log2 u_log2 (
        .clk(commit_clk),
        .value(log_input),
        .logarithm(logarithm)
    );

    always @(posedge commit_clk) begin
        if (step[2]) begin
            peak_log <= logarithm;
        end
    end

    // carrier floors
    reg  [13:0] floor [0:7];
    reg  [7:0]  formed;
    reg  [7:0]  dump_count [0:7];

    wire [13:0] current_floor = floor[carrier];
    wire        formed_before = formed[carrier] & ~fresh;
    wire [7:0]  count_used = fresh ? 8'd0 : dump_count[carrier];

    reg  signed [14:0] peak_difference;
    reg  signed [14:0] noise_difference;
    reg  [13:0] noise_log;

    always @(posedge commit_clk) begin
        if (step[3]) begin
            noise_log <= logarithm;
            peak_difference <= $signed({1'b0, peak_log}) - $signed({1'b0, current_floor});
            noise_difference <= $signed({1'b0, logarithm}) - $signed({1'b0, current_floor});
        end
    end

    // decision and floor update
    wire        passes = formed_before & (peak_difference >= $signed({1'b0, threshold}));
    wire [12:0] ratio = (peak_difference > $signed(RATIO_LIMIT)) ? RATIO_LIMIT[12:0] : peak_difference[12:0];
    wire signed [14:0] floor_step = noise_difference >>> 2;
    wire [14:0] moved_floor = {1'b0, current_floor} + floor_step;

    integer c;

    always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 8; c = c + 1) begin
                floor[c] <= 14'd0;
                dump_count[c] <= 8'd0;
            end
            formed <= 8'd0;
            report_valid <= 1'b0;
        end else begin
            report_valid <= step[4] & passes;
            if (step[4]) begin
                dump_count[carrier] <= count_used + 8'd1;
                if (!dump_bad) begin
                    floor[carrier] <= formed_before ? moved_floor[13:0] : noise_log;
                    formed[carrier] <= 1'b1;
                end else if (fresh) begin
                    formed[carrier] <= 1'b0;
                end
            end
        end
    end

    always @(posedge commit_clk) begin
        if (step[4]) begin
            report_data <= {carrier, phase, ratio, count_used};
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(commit_valid && (step != 5'd0)));
        end
    end

endmodule
