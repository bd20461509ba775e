// Binary logarithm approximation: leading-one position, then the eight bits below it.
module cid_log2 (
    input  wire        clk,
    input  wire [63:0] value,
    output reg  [13:0] logarithm
);

    // coarse normalization by 32, 16 and 8
    wire        zero_32 = ~|value[63:32];
    wire [63:0] shifted_32 = zero_32 ? {value[31:0], 32'd0} : value;
    wire        zero_16 = ~|shifted_32[63:48];
    wire [63:0] shifted_16 = zero_16 ? {shifted_32[47:0], 16'd0} : shifted_32;
    wire        zero_8 = ~|shifted_16[63:56];
    wire [15:0] shifted_8 = zero_8 ? shifted_16[55:40] : shifted_16[63:48];

    reg  [15:0] coarse;
    reg  [2:0]  coarse_shift;
    reg         nonzero;

    always @(posedge clk) begin
        coarse <= shifted_8;
        coarse_shift <= {zero_32, zero_16, zero_8};
        nonzero <= |value;
    end

    // fine normalization by 4, 2 and 1
    wire        zero_4 = ~|coarse[15:12];
    wire [15:0] shifted_4 = zero_4 ? {coarse[11:0], 4'd0} : coarse;
    wire        zero_2 = ~|shifted_4[15:14];
    wire [15:0] shifted_2 = zero_2 ? {shifted_4[13:0], 2'd0} : shifted_4;
    wire        zero_1 = ~shifted_2[15];
    wire [15:0] normalized = zero_1 ? {shifted_2[14:0], 1'b0} : shifted_2;
    wire [5:0]  position = ~{coarse_shift, zero_4, zero_2, zero_1};

    always @(posedge clk) begin
        logarithm <= nonzero ? {position, normalized[14:7]} : 14'd0;
    end

endmodule
