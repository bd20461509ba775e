// Settings sender: marked items cross to the core one at a time, lowest item first.
// Every item is marked while the core is in reset or the APB side leaves reset, with the
// replay marker last. The item and its data stay in flops without reset. Note that they
// still reload while this side is in reset, since launch is high there; the core has
// taken an item well before the next pclk edge, and the replay rewrites every setting.
module cid_settings_sender (
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [19:0]  mark,
    input  wire [639:0] item_values,
    input  wire         core_up_sync,

    output reg          request,
    output reg  [4:0]   item,
    output reg  [31:0]  data,
    input  wire         acknowledge,
    output reg          replaying
);

    localparam ITEMS = 20;
    localparam [4:0] MARKER = 5'd19;

    localparam IDLE = 2'd0;
    localparam WAIT_HIGH = 2'd1;
    localparam WAIT_LOW = 2'd2;

    wire acknowledge_sync;

    cid_sync u_ack_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    reg  [19:0] dirty;
    reg  [1:0]  state;

    // lowest marked item
    reg  [4:0]  lowest;
    integer n;

    always @(*) begin
        lowest = 5'd0;
        for (n = ITEMS - 1; n >= 0; n = n - 1) begin
            if (dirty[n]) begin
                lowest = n[4:0];
            end
        end
    end

    wire launch = (state == IDLE) & core_up_sync & ~acknowledge_sync & (dirty != 20'd0);
    wire [19:0] launched = launch ? (20'd1 << lowest) : 20'd0;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            dirty <= {ITEMS{1'b1}};
            state <= IDLE;
            request <= 1'b0;
            replaying <= 1'b1;
        end else if (!core_up_sync) begin
            dirty <= {ITEMS{1'b1}};
            state <= IDLE;
            request <= 1'b0;
            replaying <= 1'b1;
        end else begin
            dirty <= (dirty & ~launched) | mark;
            case (state)
                IDLE: begin
                    if (launch) begin
                        request <= 1'b1;
                        state <= WAIT_HIGH;
                    end
                end
                WAIT_HIGH: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        state <= WAIT_LOW;
                        if (item == MARKER) begin
                            replaying <= 1'b0;
                        end
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    wire launch_enable = launch;
    wire launch_clk;

    cid_clock_gate u_gate_launch (
        .clk(pclk),
        .enable(launch_enable),
        .scan_en(scan_en),
        .gated_clk(launch_clk)
    );

    always @(posedge launch_clk) begin
        if (launch) begin
            item <= lowest;
            data <= item_values[32 * lowest +: 32];
        end
    end

endmodule
