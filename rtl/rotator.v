// Packs the byte stream of one ingress port into 16-byte cells. We mask each
// beat to its count, shift it up past the residue held from earlier beats and
// OR the two, so the low 16 bytes form a full cell and the rest the next residue
// or a second, last cell. An aborted packet is closed with a last cell marked
// drop, and a one-cell skid holds the cell that cannot leave in its cycle.
module rotator (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         ing_valid,
    input  wire         ing_start,
    input  wire         ing_end,
    input  wire [4:0]   ing_count,
    input  wire [127:0] ing_data,
    input  wire         port_enable,

    output reg          cell_valid,
    output reg          cell_first,
    output reg          cell_last,
    output reg          cell_drop,
    output reg  [4:0]   cell_count,
    output reg  [127:0] cell_data
);

    // Ingress register
    reg         beat_valid;
    reg         beat_start;
    reg         beat_end;
    reg         beat_enable;
    reg [4:0]   beat_count;
    reg [127:0] beat_data;
    wire        gated_clk;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_start <= 1'b0;
            beat_end <= 1'b0;
            beat_enable <= 1'b0;
        end else begin
            beat_valid <= ing_valid;
            beat_start <= ing_start;
            beat_end <= ing_end;
            beat_enable <= port_enable;
        end
    end

    clock_gate u_ingress_gate (
        .clk(clk),
        .enable(ing_valid & port_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk) begin
        beat_count <= ing_count;
        beat_data <= ing_data;
    end

    // Packet state
    reg         packet_open;
    reg         produced;
    reg [3:0]   residue_count;
    reg [119:0] residue_data;

    // Framing decode
    wire count_over = beat_count[4] & (|beat_count[3:0]);
    wire count_zero = ~|beat_count;
    wire bad_count = count_over | (count_zero & ~beat_end);
    wire abort = packet_open & (~beat_enable | (beat_valid & beat_start));
    wire active = beat_enable & beat_valid & (packet_open ^ beat_start);
    wire accept = active & ~bad_count;
    wire close_drop = abort | (active & bad_count);
    wire ending = accept & beat_end;

    wire [4:0] added_count = accept ? beat_count : 5'd0;
    wire [4:0] total_count = {1'b0, residue_count} + added_count;
    wire       total_full = total_count[4];
    wire       total_over = total_full & (|total_count[3:0]);

    wire open_next = ~close_drop & ~ending & (packet_open | accept);

    // Byte packing
    wire [15:0]  beat_bytes;
    wire [14:0]  residue_bytes;
    wire [127:0] beat_masked;
    wire [119:0] residue_masked;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : beat_mask
            assign beat_bytes[byte_index] = accept & (beat_count > byte_index);
            assign beat_masked[8*byte_index +: 8] = beat_data[8*byte_index +: 8] & {8{beat_bytes[byte_index]}};
        end
        for (byte_index = 0; byte_index < 15; byte_index = byte_index + 1) begin : residue_mask
            assign residue_bytes[byte_index] = residue_count > byte_index;
            assign residue_masked[8*byte_index +: 8] = residue_data[8*byte_index +: 8] & {8{residue_bytes[byte_index]}};
        end
    endgenerate

    wire [247:0] beat_shifted = {120'd0, beat_masked} << {residue_count, 3'b000};
    wire [247:0] packed_bytes = beat_shifted | {128'd0, residue_masked};

    // Cells of this cycle
    wire         cell_a = close_drop | (accept & (beat_end | total_full));
    wire         cell_a_first = ~produced;
    wire         cell_a_last = close_drop | (ending & ~total_over);
    wire [4:0]   cell_a_count = total_full ? 5'd16 : total_count;
    wire [127:0] cell_a_data = packed_bytes[127:0];

    wire         cell_b = ending & total_over;
    wire [4:0]   cell_b_count = {1'b0, total_count[3:0]};
    wire [127:0] cell_b_data = {8'd0, packed_bytes[247:128]};

    always @(posedge clk) begin
        if (reset) begin
            packet_open <= 1'b0;
            produced <= 1'b0;
            residue_count <= 4'd0;
        end else begin
            packet_open <= open_next;
            produced <= open_next & (produced | cell_a);
            residue_count <= open_next ? total_count[3:0] : 4'd0;
        end
    end

    always @(posedge clk) begin
        residue_data <= total_full ? packed_bytes[247:128] : packed_bytes[119:0];
    end

    // Skid and output register
    reg         skid_valid;
    reg         skid_first;
    reg         skid_last;
    reg         skid_drop;
    reg [4:0]   skid_count;
    reg [127:0] skid_data;

    always @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
            cell_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid ? cell_a : cell_b;
            cell_valid <= skid_valid | cell_a;
        end
    end

    always @(posedge clk) begin
        skid_first <= skid_valid & cell_a_first;
        skid_last <= skid_valid ? cell_a_last : 1'b1;
        skid_drop <= skid_valid & close_drop;
        skid_count <= skid_valid ? cell_a_count : cell_b_count;
        skid_data <= skid_valid ? cell_a_data : cell_b_data;
        cell_first <= skid_valid ? skid_first : cell_a_first;
        cell_last <= skid_valid ? skid_last : cell_a_last;
        cell_drop <= skid_valid ? skid_drop : close_drop;
        cell_count <= skid_valid ? skid_count : cell_a_count;
        cell_data <= skid_valid ? skid_data : cell_a_data;
    end

    // Checks
    // Registers start unknown, so the checks wait until the reset has been seen.
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checking <= 1'b1;
    end

    // The skid fills only on an end beat, which leaves no residue, and while it
    // is full the first beat to leave a residue makes no cell and drains it. So
    // a full skid never meets a second cell, which needs a residue; we check it.
    always @(posedge clk) begin
        if (checking && !reset)
            assert (!(skid_valid && cell_b));
    end

endmodule
