// Settings receiver: takes each item from the APB side and acknowledges it once done.
// Slice words and the code apply wait for the dispatcher, which writes them into the
// slices' shadows between bursts. If the request falls while an item waits there, the
// item still completes but is not acknowledged, because the APB side was reset and
// will send everything again.
module cid_settings_receiver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        request,
    input  wire [4:0]  item,
    input  wire [31:0] data,
    output reg         acknowledge,
    input  wire        replaying,

    output reg         settings_ready,
    output reg         irq_enable,
    output reg  [13:0] threshold,
    output reg  [7:0]  carrier_enable,
    output reg  [63:0] carrier_length,
    output reg  [7:0]  carrier_restart,

    output reg         cfg_request,
    output reg         cfg_apply,
    output reg  [2:0]  cfg_word,
    output reg  [31:0] cfg_value,
    output reg  [31:0] staged_word0,
    output reg  [31:0] staged_word1,
    input  wire        cfg_done
);

    localparam [4:0] ITEM_CONTROL = 5'd0;
    localparam [4:0] ITEM_THRESHOLD = 5'd1;
    localparam [4:0] ITEM_WORD0 = 5'd8;
    localparam [4:0] ITEM_WORD1 = 5'd9;
    localparam [4:0] ITEM_APPLY = 5'd10;
    localparam [4:0] ITEM_CARRIER = 5'd11;
    localparam [4:0] ITEM_MARKER = 5'd19;

    wire request_sync;
    wire replaying_sync;
    reg  marker_seen;
    reg  abandoned;

    cid_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    cid_sync #(.RESET_VALUE(1'b1)) u_replaying_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(replaying),
        .q(replaying_sync)
    );

    wire arrival = request_sync & ~acknowledge & ~cfg_request;
    wire to_slices = (item >= 5'd2) & (item <= 5'd7);
    wire [2:0] carrier = item[2:0] - 3'd3;
    wire is_carrier = (item >= ITEM_CARRIER) & (item < ITEM_MARKER);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_ready <= 1'b0;
        end else begin
            settings_ready <= marker_seen & ~replaying_sync;
        end
    end

    // item clock
    // The enable is taken from the synchronized request, never from the APB side, and
    // the item's data is held still while that request is up. The gate is open in reset
    // because a two-state simulation that starts in reset resets the flops only through
    // clock edges.
    wire settings_enable = ~rst_n | request_sync | acknowledge | cfg_request | (carrier_restart != 8'd0);
    wire settings_clk;

    cid_clock_gate u_gate_settings (
        .clk(clk),
        .enable(settings_enable),
        .scan_en(scan_en),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            marker_seen <= 1'b0;
            abandoned <= 1'b0;
            irq_enable <= 1'b0;
            threshold <= 14'd0;
            carrier_enable <= 8'd0;
            carrier_length <= 64'd0;
            carrier_restart <= 8'd0;
            cfg_request <= 1'b0;
            cfg_apply <= 1'b0;
            cfg_word <= 3'd0;
        end else begin
            carrier_restart <= 8'd0;

            if (!request_sync) begin
                acknowledge <= 1'b0;
            end

            if (cfg_request) begin
                if (!request_sync) begin
                    abandoned <= 1'b1;
                end
                if (cfg_done) begin
                    cfg_request <= 1'b0;
                    abandoned <= 1'b0;
                    acknowledge <= request_sync & ~abandoned;
                end
            end else if (arrival) begin
                if (to_slices) begin
                    cfg_request <= 1'b1;
                    cfg_apply <= 1'b0;
                    cfg_word <= item[2:0];
                end else if (item == ITEM_APPLY) begin
                    cfg_request <= 1'b1;
                    cfg_apply <= 1'b1;
                end else begin
                    acknowledge <= 1'b1;
                end
                if (item == ITEM_CONTROL) begin
                    irq_enable <= data[0];
                end
                if (item == ITEM_THRESHOLD) begin
                    threshold <= data[13:0];
                end
                if (is_carrier) begin
                    carrier_enable[carrier] <= data[0];
                    case (carrier)
                        3'd0: carrier_length[7:0] <= data[15:8];
                        3'd1: carrier_length[15:8] <= data[15:8];
                        3'd2: carrier_length[23:16] <= data[15:8];
                        3'd3: carrier_length[31:24] <= data[15:8];
                        3'd4: carrier_length[39:32] <= data[15:8];
                        3'd5: carrier_length[47:40] <= data[15:8];
                        3'd6: carrier_length[55:48] <= data[15:8];
                        default: carrier_length[63:56] <= data[15:8];
                    endcase
                    carrier_restart[carrier] <= 1'b1;
                end
                if (item == ITEM_MARKER) begin
                    marker_seen <= 1'b1;
                end
            end
        end
    end

    always @(posedge settings_clk) begin
        if (arrival) begin
            cfg_value <= data;
            if (item == ITEM_WORD0) begin
                staged_word0 <= data;
            end
            if (item == ITEM_WORD1) begin
                staged_word1 <= data;
            end
        end
    end

endmodule
