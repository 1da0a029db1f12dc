// Free-address queue of one bank. Addresses from the queue manager are
// registered at the pins and written into a 16-entry queue, which sends them on
// to the group's prefetch FIFO one per cycle while that FIFO has room. We count
// the FIFO's free slots against the group's credits, and return one credit to the
// queue manager for each slot that empties, 16 of them after reset. The queue pops
// nothing until those 16 have left, so that from then on each slot's credit leaves
// at the edge after its pop and the queue manager's loop is T + 3 edges.
module free_queue (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       qm_valid,
    input  wire [7:0] qm_addr,
    output reg        qm_credit,
    output reg        free_valid,
    output reg  [7:0] free_addr,
    input  wire       free_credit
);

    // Input registers
    reg       fill_valid;
    reg [7:0] fill_addr;

    always @(posedge clk) begin
        if (reset)
            fill_valid <= 1'b0;
        else
            fill_valid <= qm_valid;
    end

    always @(posedge clk) begin
        fill_addr <= qm_addr;
    end

    // Queue
    // The pointers carry a wrap bit, so equal pointers mean empty and pointers
    // that differ in the wrap bit alone mean full.
    // A packed array, since each word is written under a clock gate of its own: an unpacked
    // one reads as a memory with a write clock per word, which not every tool maps to flops.
    reg [15:0][7:0] entry;
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;

    wire empty = write_pointer == read_pointer;
    wire full = write_pointer == {~read_pointer[4], read_pointer[3:0]};
    wire push = fill_valid && !full;

    // Each entry loads only on a push to it, so each has a clock gate of its own, enabled by
    // that push. The enable comes from registers (fill_valid and the pointers), and the entries
    // have no reset. scan_en opens every gate for shift.
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : entry_gate
            wire gated_clk;

            clock_gate u_gate (
                .clk(clk),
                .enable(push && write_pointer[3:0] == word),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                entry[word] <= fill_addr;
            end
        end
    endgenerate

    // Prefetch FIFO room
    reg       group_credit;
    reg [3:0] group_slots;

    wire room = group_slots != 4'd0 || group_credit;
    reg  first_credits_out;
    wire pop = !empty && room && first_credits_out;

    always @(posedge clk) begin
        if (reset)
            group_credit <= 1'b0;
        else
            group_credit <= free_credit;
    end

    always @(posedge clk) begin
        if (reset)
            group_slots <= 4'd8;
        else
            group_slots <= group_slots + {3'd0, group_credit} - {3'd0, pop};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 5'd1;
            if (pop)
                read_pointer <= read_pointer + 5'd1;
        end
    end

    // Output registers
    always @(posedge clk) begin
        if (reset)
            free_valid <= 1'b0;
        else
            free_valid <= pop;
    end

    always @(posedge clk) begin
        if (pop)
            free_addr <= entry[read_pointer[3:0]];
    end

    // Credits to the queue manager
    // After reset the 16 first credits leave one per cycle. No pop can come before the last of
    // them, and each later credit leaves at the edge after its pop, so nothing is ever owed.
    reg [4:0] first_credits;

    always @(posedge clk) begin
        if (reset) begin
            first_credits <= 5'd16;
            first_credits_out <= 1'b0;
            qm_credit <= 1'b0;
        end else begin
            first_credits <= first_credits - {4'd0, first_credits != 5'd0};
            first_credits_out <= first_credits_out || first_credits == 5'd1;
            qm_credit <= first_credits != 5'd0 || pop;
        end
    end

endmodule
