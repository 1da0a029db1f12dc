`timescale 1ns/1ps

// Scan shift through every chain of a level's netlist
// chains.svh comes from the netlist: the level, and each chain's length and polarity.
module scan_shift_tb;

`include "chains.svh"

    // Pattern: an alternating run as long as the chain and a margin, then a walking one
    localparam int MARGIN = 16;
    localparam int WALKING_ONE_AT = 8;

    function automatic bit pattern(int chain, int index);
        int alternating = LENGTH[chain] + MARGIN;
        if (index < alternating)
            return index % 2;
        return index - alternating == WALKING_ONE_AT;
    endfunction

    function automatic int pattern_length(int chain);
        return 2 * (LENGTH[chain] + MARGIN);
    endfunction

    reg clk = 1'b0;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // 10 ns shift clock
    always #5 clk = ~clk;

    // Functional inputs stay open: with scan_en high no flop takes them
    `SCAN_LEVEL dut (
        .clk(clk),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_bad [CHAINS];
    int cycles;

    initial begin
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_bad[chain] = -1;
            if (LENGTH[chain] + pattern_length(chain) > cycles)
                cycles = LENGTH[chain] + pattern_length(chain);
        end

        // Bit e - 1 enters at edge e and leaves the chain after edge e - 1 + LENGTH
        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = edge_count - 1 < pattern_length(chain) ? pattern(chain, edge_count - 1) : 1'b0;
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int index = edge_count - LENGTH[chain];
                if (index >= 0 && index < pattern_length(chain)) begin
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = edge_count;
                    end else if (scan_out[chain] !== (pattern(chain, index) ^ INVERTS[chain])) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = edge_count;
                    end
                end
            end
        end

        // Verdict per chain
        begin
            automatic int failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (mismatches[chain] || unknowns[chain] || LENGTH[chain] == 0) begin
                    failed++;
                    $display("chain %0d: %0d flops, %0d bits shifted, FAIL: %0d wrong, %0d unknown, first at edge %0d",
                             chain, LENGTH[chain], pattern_length(chain), mismatches[chain], unknowns[chain],
                             first_bad[chain]);
                end else begin
                    $display("chain %0d: %0d flops, %0d bits shifted, %s, PASS", chain, LENGTH[chain],
                             pattern_length(chain), INVERTS[chain] ? "inverted" : "not inverted");
                end
            end
            if (failed) begin
                $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
                $error("scan shift failed");
            end else begin
                $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, cycles);
            end
        end
        $finish;
    end

endmodule
