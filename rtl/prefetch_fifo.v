// Free-address prefetch FIFO of one bank, with its pin registers
module prefetch_fifo (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,

    input  wire       free_valid,
    input  wire [7:0] free_addr,
    output reg        free_credit,

    input  wire       pop,
    input  wire       written,
    output reg        filled,
    output wire [7:0] head
);

    // Pin registers
    reg       free_valid_q;
    reg [7:0] free_addr_q;

    always @(posedge clk) begin
        if (reset) begin
            free_valid_q <= 1'b0;
            free_credit <= 1'b0;
        end else begin
            free_valid_q <= free_valid;
            free_credit <= written;
        end
    end

    always @(posedge clk) begin
        free_addr_q <= free_addr;
    end

    // Eight entries
    // A packed array, since each word is written under a clock gate of its own: an unpacked
    // one reads as a memory with a write clock per word, which not every tool maps to flops.
    reg [7:0][7:0] entry;
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;

    wire full = count[3];
    wire single = count == 4'd1;
    wire push = free_valid_q & ~full;

    assign head = entry[read_pointer];

    // Each entry loads only on a push to it, so each has a clock gate of its own, enabled by
    // that push. The enable comes from registers (free_valid_q, count, write_pointer), and the
    // entries have no reset. scan_en opens every gate for shift.
    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : entry_gate
            wire gated_clk;

            clock_gate u_gate (
                .clk(clk),
                .enable(push & (write_pointer == word)),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                entry[word] <= free_addr_q;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            if (push & ~pop)
                count <= count + 4'd1;
            else if (pop & ~push)
                count <= count - 4'd1;
        end
    end

    // Not empty
    // The allocator pops in the cycle in which it reads this flag, so we keep it
    // as a register of its own rather than decode it from the count there.
    always @(posedge clk) begin
        if (reset)
            filled <= 1'b0;
        else
            filled <= push | (filled & ~(pop & single));
    end

    // Checks
    // Registers start unknown, so the checks wait until the reset has been seen.
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checking <= 1'b1;
    end

    always @(posedge clk) begin
        if (checking && !reset)
            assert (filled == (count != 4'd0));
    end

    // The top sends an address only against room it has counted, so a
    // full FIFO never sees a write.
    always @(posedge clk) begin
        if (checking && !reset)
            assert (!(free_valid_q && full));
    end

endmodule
