// Gives each arriving cell a writable local bank in one cycle. A cell's rank is
// the number of taking cells on lower links, and a bank's rank the number of
// writable banks from the rotating pointer up to it, so pairing equal ranks
// gives the k-th cell the k-th writable bank. We count ranks on small trees of
// saturating counters rather than priority chains, to keep the depth short.
module bank_allocator #(
    parameter BANKS = 8
) (
    input  wire               clk,
    input  wire               reset,

    input  wire [3:0]         cell_valid,
    input  wire [3:0]         cell_drop,
    input  wire [BANKS-1:0]   bank_enable,
    input  wire [BANKS-1:0]   read_map,
    input  wire [BANKS-1:0]   fifo_filled,
    input  wire [8*BANKS-1:0] fifo_head,

    output wire [BANKS-1:0]   bank_write,
    output wire [2*BANKS-1:0] bank_link,
    output wire [3:0]         cell_granted,
    output wire [15:0]        cell_bank,
    output wire [31:0]        cell_address
);

    // Saturating counts are thermometer codes: bit k set means at least k + 1.
    function [3:0] merge_counts;
        input [3:0] a;
        input [3:0] b;
        begin
            merge_counts[0] = a[0] | b[0];
            merge_counts[1] = a[1] | b[1] | (a[0] & b[0]);
            merge_counts[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
            merge_counts[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
        end
    endfunction

    function [3:0] count_ones;
        input [15:0] bits;
        reg [31:0] pairs;
        reg [15:0] quads;
        reg [7:0]  octets;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1)
                pairs[4*index +: 4] = {2'b00, bits[2*index] & bits[2*index+1], bits[2*index] | bits[2*index+1]};
            for (index = 0; index < 4; index = index + 1)
                quads[4*index +: 4] = merge_counts(pairs[8*index +: 4], pairs[8*index+4 +: 4]);
            for (index = 0; index < 2; index = index + 1)
                octets[4*index +: 4] = merge_counts(quads[8*index +: 4], quads[8*index+4 +: 4]);
            count_ones = merge_counts(octets[3:0], octets[7:4]);
        end
    endfunction

    // Bank order
    // Bit BANKS x bank + other is set when bank "other" is ahead of bank "bank",
    // that is when the rotating pointer lies in bank + 1 .. other, counted upward
    // with wrap. The pointer is 0 in reset and steps by one at every edge, so the
    // order steps too: bank, other take the bits of bank - 1, other - 1. We keep
    // it as registers because decoding it from the pointer put three gates in
    // front of every allocation.
    reg [BANKS*BANKS-1:0] order;
    wire [BANKS*BANKS-1:0] order_reset;
    wire [BANKS*BANKS-1:0] order_next;

    genvar bank;
    genvar other;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : order_bank
            for (other = 0; other < BANKS; other = other + 1) begin : order_bit
                localparam DISTANCE = (2 * BANKS - bank - 1) % BANKS;
                localparam SPAN = (other - bank + BANKS) % BANKS;
                localparam PREVIOUS = BANKS * ((bank + BANKS - 1) % BANKS) + (other + BANKS - 1) % BANKS;
                assign order_reset[BANKS*bank + other] = DISTANCE < SPAN;
                assign order_next[BANKS*bank + other] = order[PREVIOUS];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            order <= order_reset;
        else
            order <= order_next;
    end

    // Cell ranks, one-hot
    wire [3:0]  take = cell_valid & ~cell_drop;
    wire [3:0]  take_count = count_ones({12'd0, take});
    wire [15:0] cell_rank;
    wire [7:0]  link_of_rank;

    assign cell_rank[3:0] = 4'b0001;
    assign cell_rank[7:4] = take[0] ? 4'b0010 : 4'b0001;
    assign cell_rank[11:8] = take[1] ? {cell_rank[6:4], 1'b0} : cell_rank[7:4];
    assign cell_rank[15:12] = take[2] ? {cell_rank[10:8], 1'b0} : cell_rank[11:8];

    genvar rank;
    genvar link;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : link_select
            wire [3:1] hit;
            for (link = 1; link < 4; link = link + 1) begin : hit_bit
                assign hit[link] = take[link] & cell_rank[4*link + rank];
            end
            assign link_of_rank[2*rank +: 2] = {hit[2] | hit[3], hit[1] | hit[3]};
        end
    endgenerate

    // Bank ranks
    wire [BANKS-1:0]   writable = bank_enable & ~read_map & fifo_filled;
    wire [3:0]         writable_count = count_ones({{(16-BANKS){1'b0}}, writable});
    wire [4*BANKS-1:0] rank_hit;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : bank_rank
            wire [BANKS-1:0] ahead = writable & order[BANKS*bank +: BANKS];
            wire [3:0]       bank_count;
            wire [3:0]       rank_equal;

            assign bank_count = count_ones({{(16-BANKS){1'b0}}, ahead});
            assign rank_equal = bank_count ^ {bank_count[2:0], 1'b1};

            assign bank_write[bank] = writable[bank] & (|(rank_equal & take_count));
            assign bank_link[2*bank +: 2] = ({2{rank_equal[0]}} & link_of_rank[1:0])
                                          | ({2{rank_equal[1]}} & link_of_rank[3:2])
                                          | ({2{rank_equal[2]}} & link_of_rank[5:4])
                                          | ({2{rank_equal[3]}} & link_of_rank[7:6]);

            for (rank = 0; rank < 4; rank = rank + 1) begin : hit_bit
                assign rank_hit[BANKS*rank + bank] = writable[bank] & rank_equal[rank];
            end
        end
    endgenerate

    // Bank and address of each rank
    wire [15:0] bank_of_rank;
    wire [31:0] address_of_rank;

    genvar bit_index;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : rank_result
            wire [BANKS-1:0] hit = rank_hit[BANKS*rank +: BANKS];

            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : bank_bit
                wire [BANKS-1:0] terms;
                for (bank = 0; bank < BANKS; bank = bank + 1) begin : term
                    localparam [3:0] NUMBER = bank;
                    assign terms[bank] = hit[bank] & NUMBER[bit_index];
                end
                assign bank_of_rank[4*rank + bit_index] = |terms;
            end

            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : address_bit
                wire [BANKS-1:0] terms;
                for (bank = 0; bank < BANKS; bank = bank + 1) begin : term
                    assign terms[bank] = hit[bank] & fifo_head[8*bank + bit_index];
                end
                assign address_of_rank[8*rank + bit_index] = |terms;
            end
        end
    endgenerate

    // Cell results
    generate
        for (link = 0; link < 4; link = link + 1) begin : cell_result
            wire [3:0] rank_equal = cell_rank[4*link +: 4];

            assign cell_granted[link] = take[link] & (|(rank_equal & writable_count));
            assign cell_bank[4*link +: 4] = ({4{rank_equal[0]}} & bank_of_rank[3:0])
                                          | ({4{rank_equal[1]}} & bank_of_rank[7:4])
                                          | ({4{rank_equal[2]}} & bank_of_rank[11:8])
                                          | ({4{rank_equal[3]}} & bank_of_rank[15:12]);
            assign cell_address[8*link +: 8] = ({8{rank_equal[0]}} & address_of_rank[7:0])
                                             | ({8{rank_equal[1]}} & address_of_rank[15:8])
                                             | ({8{rank_equal[2]}} & address_of_rank[23:16])
                                             | ({8{rank_equal[3]}} & address_of_rank[31:24]);
        end
    endgenerate

endmodule
