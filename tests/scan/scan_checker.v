// Scan shift driver and checker for every chain of a level
`timescale 1ns / 1ps

module scan_checker #(
    parameter integer CHAINS = 4,
    parameter real PERIOD_NS = 40.0
) (
    output reg               clock,
    output reg  [CHAINS-1:0] scan_in,
    input  wire [CHAINS-1:0] scan_out
);

    reg [31:0] length [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer matched [0:CHAINS-1];
    reg [1023:0] lengths_file;
    integer chain;
    integer cycle;
    integer position;
    integer longest;
    integer bits;
    integer failures;

    // Alternating bits first, then zeros with one lone 1 whose place differs
    // from chain to chain, so that a chain that is short, long or crossed
    // with another shows a mismatch.
    function pattern_bit(input integer chain_index, input integer index);
        begin
            if (index < 64)
                pattern_bit = index[0];
            else
                pattern_bit = (index == 80 + 7 * chain_index);
        end
    endfunction

    initial begin
        clock = 1'b0;
        scan_in = {CHAINS{1'b0}};
        failures = 0;

        // chain lengths, one hexadecimal number a line
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 32'bx;
            errors[chain] = 0;
            matched[chain] = 0;
        end
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL no +lengths= file given");
            $fatal(1);
        end
        $readmemh(lengths_file, length);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ((^length[chain] === 1'bx) || length[chain] == 0) begin
                $display("SCAN FAIL no length for chain %0d in %0s", chain, lengths_file);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
        bits = longest + 256;
        $display("shifting %0d bits through %0d chains, the longest %0d flops", bits, CHAINS, longest);

        // Inputs change and outputs are read while the clock is low, a quarter
        // period before its rising edge.
        for (cycle = 0; cycle < longest + bits; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = (cycle < bits) ? pattern_bit(chain, cycle) : 1'b0;
            #(PERIOD_NS / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = cycle - length[chain];
                if (position >= 0 && position < bits) begin
                    if (scan_out[chain] === pattern_bit(chain, position)) begin
                        matched[chain] = matched[chain] + 1;
                    end else begin
                        errors[chain] = errors[chain] + 1;
                        if (errors[chain] <= 3)
                            $display("chain %0d cycle %0d: scan_out %b, bit %0d of the pattern is %b",
                                     chain, cycle, scan_out[chain], position, pattern_bit(chain, position));
                    end
                end
            end
            #(PERIOD_NS / 4) clock = 1'b1;
            #(PERIOD_NS / 2) clock = 1'b0;
        end

        // verdict
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: %0d flops, %0d of %0d bits out in order, %0d wrong",
                     chain, length[chain], matched[chain], bits, errors[chain]);
            if (errors[chain] != 0 || matched[chain] != bits)
                failures = failures + 1;
        end
        if (failures != 0) begin
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
