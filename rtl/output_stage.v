// Link input registers, cell data hold and write reports
module output_stage (
    input  wire         clk,
    input  wire         reset,

    input  wire [3:0]   from_mid_valid,
    input  wire [3:0]   from_mid_first,
    input  wire [3:0]   from_mid_last,
    input  wire [3:0]   from_mid_drop,
    input  wire [19:0]  from_mid_count,
    input  wire [15:0]  from_mid_port,
    input  wire [511:0] from_mid_data,

    output reg  [3:0]   cell_valid,
    output reg  [3:0]   cell_drop,
    input  wire [3:0]   cell_granted,
    input  wire [15:0]  cell_bank,
    input  wire [31:0]  cell_address,

    output reg  [511:0] hold_data,

    output reg  [3:0]   rep_valid,
    output reg  [3:0]   rep_first,
    output reg  [3:0]   rep_last,
    output reg  [3:0]   rep_drop,
    output reg  [15:0]  rep_port,
    output reg  [15:0]  rep_bank,
    output reg  [31:0]  rep_addr,
    output reg  [19:0]  rep_count
);

    // Link input registers
    reg [3:0]   cell_first;
    reg [3:0]   cell_last;
    reg [19:0]  cell_count;
    reg [15:0]  cell_port;
    reg [511:0] cell_data;

    always @(posedge clk) begin
        if (reset)
            cell_valid <= 4'd0;
        else
            cell_valid <= from_mid_valid;
    end

    always @(posedge clk) begin
        cell_first <= from_mid_first;
        cell_last <= from_mid_last;
        cell_drop <= from_mid_drop;
        cell_count <= from_mid_count;
        cell_port <= from_mid_port;
        cell_data <= from_mid_data;
    end

    // Data hold for the write muxes
    always @(posedge clk) begin
        hold_data <= cell_data;
    end

    // Write reports
    always @(posedge clk) begin
        if (reset)
            rep_valid <= 4'd0;
        else
            rep_valid <= cell_valid;
    end

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : report
            always @(posedge clk) begin
                rep_drop[link] <= ~cell_granted[link];
                rep_bank[4*link +: 4] <= cell_granted[link] ? cell_bank[4*link +: 4] : 4'd0;
                rep_addr[8*link +: 8] <= cell_granted[link] ? cell_address[8*link +: 8] : 8'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        rep_first <= cell_first;
        rep_last <= cell_last;
        rep_port <= cell_port;
        rep_count <= cell_count;
    end

endmodule
