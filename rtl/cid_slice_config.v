// slice settings: shadow words and the copies that a burst runs on
module cid_slice_config #(
    // words 7 down to 2 at reset, as the demodulator's defaults
    parameter [191:0] DEMOD_DEFAULTS = {32'h0000_0000, 32'h0000_0003, 32'h0000_0258,
                                        32'h0000_0603, 32'h000E_0038, 32'h1ACF_FC1D}
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // settings writes
    input  wire         write_valid,
    input  wire [3:0]   write_address,
    input  wire [31:0]  write_data,

    // first beat of a burst
    input  wire         latch,
    input  wire         latch_pair,

    // code sets {seed_b, seed_a, taps_b, taps_a} of the two bank pairs
    output reg  [35:0]  code_pair0,
    output reg  [35:0]  code_pair1,

    // words 2 to 7 for the demodulator
    output reg  [191:0] demod_settings
);

    reg [17:0]  shadow_taps;
    reg [17:0]  shadow_seeds;
    reg [191:0] shadow_demod;

    // The shadow gate also opens during a reset, so that the shadow takes its
    // defaults even where a simulation starts with the reset low.
    reg        reset_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_tail <= 1'b1;
        end else begin
            reset_tail <= 1'b0;
        end
    end

    // gates, open on a settings write and at a burst's first beat
    wire        shadow_enable = write_valid || reset_tail;
    wire        copy_enable = latch;
    wire        shadow_clk;
    wire        copy_clk;

    cid_clock_gate u_gate_shadow (
        .clk(clk),
        .enable(shadow_enable),
        .scan_en(scan_en),
        .gated_clk(shadow_clk)
    );

    cid_clock_gate u_gate_copy (
        .clk(clk),
        .enable(copy_enable),
        .scan_en(scan_en),
        .gated_clk(copy_clk)
    );

    // shadow
    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_taps <= {9'h059, 9'h011};
            shadow_seeds <= {9'h1FF, 9'h001};
            shadow_demod <= DEMOD_DEFAULTS;
        end else if (write_valid) begin
            case (write_address)
                4'd0: shadow_taps <= {write_data[24:16], write_data[8:0]};
                4'd1: shadow_seeds <= {write_data[24:16], write_data[8:0]};
                4'd2: shadow_demod[31:0] <= write_data;
                4'd3: shadow_demod[63:32] <= write_data;
                4'd4: shadow_demod[95:64] <= write_data;
                4'd5: shadow_demod[127:96] <= write_data;
                4'd6: shadow_demod[159:128] <= write_data;
                4'd7: shadow_demod[191:160] <= write_data;
                default: ;
            endcase
        end
    end

    // copies taken with the first beat
    always @(posedge copy_clk) begin
        if (latch) begin
            demod_settings <= shadow_demod;
            if (latch_pair) begin
                code_pair1 <= {shadow_seeds, shadow_taps};
            end else begin
                code_pair0 <= {shadow_seeds, shadow_taps};
            end
        end
    end

endmodule
