// Read and write ports of one bank, beside its SRAM
module bank_channel (
    input  wire         clk,
    input  wire         reset,

    input  wire         rd_req,
    input  wire [7:0]   rd_addr,
    output reg          rd_valid,
    output reg  [127:0] rd_data,
    output reg          read_map,

    input  wire         write,
    input  wire [1:0]   write_link,
    input  wire [7:0]   write_address,
    input  wire [511:0] hold_data,
    output reg          write_enable
);

    // Read map at the pin
    reg [7:0] read_map_address;

    always @(posedge clk) begin
        if (reset)
            read_map <= 1'b0;
        else
            read_map <= rd_req;
    end

    always @(posedge clk) begin
        read_map_address <= rd_addr;
    end

    // Read beside the bank
    reg       read;
    reg [7:0] read_address;
    reg       read_returned;

    always @(posedge clk) begin
        if (reset) begin
            read <= 1'b0;
            read_returned <= 1'b0;
        end else begin
            read <= read_map;
            read_returned <= read;
        end
    end

    always @(posedge clk) begin
        read_address <= read_map_address;
    end

    // Write select
    reg [1:0] write_link_q;
    reg [7:0] write_address_q;

    always @(posedge clk) begin
        if (reset)
            write_enable <= 1'b0;
        else
            write_enable <= write;
    end

    always @(posedge clk) begin
        write_link_q <= write_link;
        write_address_q <= write_address;
    end

    // SRAM
    wire [127:0] write_data = hold_data[128*write_link_q +: 128];
    wire [127:0] ram_data;

    bank_ram u_ram (
        .clk(clk),
        .chip_enable(read | write_enable),
        .write_enable(write_enable & ~read),
        .address(read ? read_address : write_address_q),
        .write_data(write_data),
        .read_data(ram_data)
    );

    // Read data to the pins
    always @(posedge clk) begin
        if (reset)
            rd_valid <= 1'b0;
        else
            rd_valid <= read_returned;
    end

    always @(posedge clk) begin
        if (read_returned && !reset)
            rd_data <= ram_data;
    end

    // Checks
    // Registers start unknown, so the checks wait until the reset has been seen.
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checking <= 1'b1;
    end

    // The allocator keeps a bank free of writes two edges after its read
    // request, so a read and a write never meet at the SRAM.
    always @(posedge clk) begin
        if (checking && !reset)
            assert (!(read && write_enable));
    end

endmodule
