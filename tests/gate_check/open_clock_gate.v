// clock gate held open, for the reference build of the gate check
module cid_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    // A gate whose enable is the only load control of its registers cannot be held open
    // without changing the function. Such gates are named by path suffix in
    // +gate_keep=SUFFIX,SUFFIX and keep the kit's gate model here.
    wire   kit_clk;
    bit    kept = 1'b0;
    string path;
    string list;
    int    start;

    sg13g2_slgcp_1 u_gate (
        .CLK(clk),
        .GATE(enable),
        .SCE(scan_en),
        .GCLK(kit_clk)
    );

    initial begin
        path = $sformatf("%m");
        if ($value$plusargs("gate_keep=%s", list)) begin
            start = 0;
            for (int index = 0; index <= list.len(); index++) begin
                if (index == list.len() || list[index] == ",") begin
                    if (index > start && ends_with(path, {".", list.substr(start, index - 1)}))
                        kept = 1'b1;
                    start = index + 1;
                end
            end
        end
        if (kept)
            $display("gate kept: %s", path);
    end

    function automatic bit ends_with(string text, string suffix);
        if (suffix.len() > text.len())
            return 1'b0;
        return text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
    endfunction

    assign gated_clk = kept ? kit_clk : clk;

endmodule
