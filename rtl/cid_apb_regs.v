// APB registers: the one copy of the settings, and reads of the core's registers.
// Settings complete with no wait state. A read of STATUS or a counter raises a request
// to the core and holds pready low until the answer crosses back, or ends at once with
// pslverr while the core is in reset.
module cid_apb_regs #(
    parameter [31:0] WORD2_RESET = 32'h0,
    parameter [31:0] WORD3_RESET = 32'h0,
    parameter [31:0] WORD4_RESET = 32'h0,
    parameter [31:0] WORD5_RESET = 32'h0,
    parameter [31:0] WORD6_RESET = 32'h0,
    parameter [31:0] WORD7_RESET = 32'h0
) (
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,

    // settings for the sender
    output reg  [19:0]  mark,
    output wire [639:0] item_values,

    // core side
    input  wire         core_up,
    output wire         core_up_sync,
    output reg          read_request,
    output reg  [2:0]   read_index,
    input  wire         read_acknowledge,
    input  wire [31:0]  read_data
);

    localparam [31:0] ID_VALUE = 32'h43494402;
    localparam [31:0] WORD0_RESET = 32'h00590011;
    localparam [31:0] WORD1_RESET = 32'h01FF0001;
    localparam [13:0] THRESHOLD_RESET = 14'h0500;

    localparam ITEM_APPLIED = 8;
    localparam ITEM_APPLY = 10;
    localparam ITEM_CARRIER = 11;

    // crossings from the core
    wire acknowledge_sync;

    cid_sync #(.RESET_VALUE(1'b1)) u_core_up_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(core_up),
        .q(core_up_sync)
    );

    cid_sync u_read_ack_sync (
        .clk(pclk),
        .rst_n(rst_n),
        .d(read_acknowledge),
        .q(acknowledge_sync)
    );

    // address decode
    wire [9:0] word = paddr[11:2];
    wire is_id = word == 10'h000;
    wire is_control = word == 10'h001;
    wire is_status = word == 10'h002;
    wire is_threshold = word == 10'h004;
    wire is_slice = word[9:3] == 7'h02;
    wire is_apply = word == 10'h018;
    wire is_applied = (word == 10'h019) | (word == 10'h01A);
    wire is_carrier = word[9:3] == 7'h04;
    wire is_counter = (word[9:3] == 7'h06) & (word[2:0] <= 3'd4);
    wire is_core = is_status | is_counter;
    wire known = is_id | is_control | is_status | is_threshold | is_slice | is_apply | is_applied | is_carrier | is_counter;
    wire read_only = is_id | is_status | is_applied | is_counter;

    // registers
    reg         control;
    reg  [13:0] threshold;
    reg  [31:0] slice_word [0:7];
    reg  [31:0] applied [0:1];
    reg         carrier_enable [0:7];
    reg  [7:0]  carrier_length [0:7];

    wire [31:0] strobe_mask = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};

    function [31:0] merged;
        input [31:0] old;
        input [31:0] value;
        input [31:0] mask;
        begin
            merged = (old & ~mask) | (value & mask);
        end
    endfunction

    // transfer phases
    // A transfer is decoded in the first cycle of psel without a decode behind it, which
    // is its setup phase, or its access phase when the reset swallowed the setup. In the
    // latter case pready stays low for that cycle and the transfer ends one cycle later.
    reg         decoded;
    reg         waiting;
    reg  [31:0] read_value;
    reg         error;
    reg  [1:0]  read_state;

    localparam READ_IDLE = 2'd0;
    localparam READ_REQUEST = 2'd1;
    localparam READ_DROP = 2'd2;

    // A presetn that cuts a read leaves an index that names no register, so a request
    // still in the core's synchronizer can't be taken as a STATUS read.
    localparam [2:0] INDEX_NONE = 3'd7;

    wire setup = psel & ~decoded;
    wire transfer_end = psel & penable & decoded & ~waiting;
    wire write_access = psel & penable & pwrite & decoded & ~error;
    wire [31:0] write_merged_control = merged({31'd0, control}, pwdata, strobe_mask);
    wire [31:0] write_merged_threshold = merged({18'd0, threshold}, pwdata, strobe_mask);
    wire [31:0] write_merged_slice = merged(slice_word[word[2:0]], pwdata, strobe_mask);
    wire [31:0] carrier_word = {16'd0, carrier_length[word[2:0]], 7'd0, carrier_enable[word[2:0]]};
    wire [31:0] write_merged_carrier = merged(carrier_word, pwdata, strobe_mask);

    reg  [31:0] local_value;

    always @(*) begin
        local_value = 32'd0;
        if (is_id) begin
            local_value = ID_VALUE;
        end else if (is_control) begin
            local_value = {31'd0, control};
        end else if (is_threshold) begin
            local_value = {18'd0, threshold};
        end else if (is_slice) begin
            local_value = slice_word[word[2:0]];
        end else if (is_applied) begin
            local_value = applied[word[1] ? 1 : 0];
        end else if (is_carrier) begin
            local_value = carrier_word;
        end
    end

    integer n;

    // settings clock
    // A write shows only at the port in its own access cycle, so the enable comes from
    // the bus rather than from a flop, with 15 ns of the 25 ns period after the APB input
    // delay. The gate is open in reset because a two-state simulation that starts in reset
    // resets these flops, several of them to ones, only through clock edges.
    wire settings_enable = ~rst_n | write_access;
    wire settings_clk;

    cid_clock_gate u_gate_settings (
        .clk(pclk),
        .enable(settings_enable),
        .scan_en(scan_en),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 1'b0;
            threshold <= THRESHOLD_RESET;
            slice_word[0] <= WORD0_RESET;
            slice_word[1] <= WORD1_RESET;
            slice_word[2] <= WORD2_RESET;
            slice_word[3] <= WORD3_RESET;
            slice_word[4] <= WORD4_RESET;
            slice_word[5] <= WORD5_RESET;
            slice_word[6] <= WORD6_RESET;
            slice_word[7] <= WORD7_RESET;
            applied[0] <= WORD0_RESET;
            applied[1] <= WORD1_RESET;
            for (n = 0; n < 8; n = n + 1) begin
                carrier_enable[n] <= 1'b0;
                carrier_length[n] <= 8'd0;
            end
        end else begin
            if (write_access) begin
                if (is_control) begin
                    control <= write_merged_control[0];
                end
                if (is_threshold) begin
                    threshold <= write_merged_threshold[13:0];
                end
                if (is_slice) begin
                    slice_word[word[2:0]] <= write_merged_slice;
                end
                if (is_apply) begin
                    applied[0] <= slice_word[0];
                    applied[1] <= slice_word[1];
                end
                if (is_carrier) begin
                    carrier_enable[word[2:0]] <= write_merged_carrier[0];
                    carrier_length[word[2:0]] <= write_merged_carrier[15:8];
                end
            end
        end
    end

    // marks for the sender, one cycle after the write
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            mark <= 20'd0;
        end else begin
            mark <= 20'd0;
            if (write_access) begin
                if (is_control) begin
                    mark[0] <= 1'b1;
                end
                if (is_threshold) begin
                    mark[1] <= 1'b1;
                end
                if (is_slice && word[2:1] != 2'd0) begin
                    mark[{2'b00, word[2:0]}] <= 1'b1;
                end
                if (is_apply) begin
                    mark[ITEM_APPLIED] <= 1'b1;
                    mark[ITEM_APPLIED + 1] <= 1'b1;
                    mark[ITEM_APPLY] <= 1'b1;
                end
                if (is_carrier) begin
                    mark[ITEM_CARRIER + word[2:0]] <= 1'b1;
                end
            end
        end
    end

    // setup decode, and the core read handshake
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            decoded <= 1'b0;
            waiting <= 1'b0;
            error <= 1'b0;
            read_value <= 32'd0;
            read_request <= 1'b0;
            read_index <= INDEX_NONE;
            read_state <= READ_IDLE;
        end else begin
            decoded <= psel & ~transfer_end;

            if (setup) begin
                if (pwrite) begin
                    error <= ~known | read_only;
                    read_value <= 32'd0;
                end else if (is_core) begin
                    read_value <= 32'd0;
                    if (core_up_sync) begin
                        waiting <= 1'b1;
                        error <= 1'b0;
                        read_index <= is_status ? 3'd0 : word[2:0] + 3'd1;
                    end else begin
                        error <= 1'b1;
                    end
                end else begin
                    read_value <= local_value;
                    error <= ~known;
                end
            end

            case (read_state)
                READ_IDLE: begin
                    if (waiting & core_up_sync & ~acknowledge_sync) begin
                        read_request <= 1'b1;
                        read_state <= READ_REQUEST;
                    end
                end
                READ_REQUEST: begin
                    if (acknowledge_sync) begin
                        read_value <= read_data;
                        waiting <= 1'b0;
                        read_request <= 1'b0;
                        read_state <= READ_DROP;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        read_state <= READ_IDLE;
                    end
                end
            endcase

            if (waiting & ~core_up_sync) begin
                waiting <= 1'b0;
                error <= 1'b1;
                read_value <= 32'd0;
                read_request <= 1'b0;
                if (read_state == READ_REQUEST) begin
                    read_state <= READ_DROP;
                end
            end
        end
    end

    assign pready = rst_n & decoded & ~waiting;
    assign prdata = read_value;
    assign pslverr = error;

    // values that the sender carries, by item
    assign item_values[31:0] = {31'd0, control};
    assign item_values[63:32] = {18'd0, threshold};
    genvar g;
    generate
        for (g = 2; g < 8; g = g + 1) begin : slice_items
            assign item_values[32 * g +: 32] = slice_word[g];
        end
        for (g = 0; g < 8; g = g + 1) begin : carrier_items
            assign item_values[32 * (ITEM_CARRIER + g) +: 32] = {16'd0, carrier_length[g], 7'd0, carrier_enable[g]};
        end
    endgenerate
    assign item_values[32 * ITEM_APPLIED +: 32] = applied[0];
    assign item_values[32 * (ITEM_APPLIED + 1) +: 32] = applied[1];
    assign item_values[32 * ITEM_APPLY +: 32] = 32'd0;
    assign item_values[639:608] = 32'd0;

endmodule
