// Rotating 4x4 switch from the rotators to the middle-stage links
module input_switch (
    input  wire         clk,
    input  wire         reset,
    input  wire [1:0]   phase,

    input  wire [3:0]   cell_valid,
    input  wire [3:0]   cell_first,
    input  wire [3:0]   cell_last,
    input  wire [3:0]   cell_drop,
    input  wire [19:0]  cell_count,
    input  wire [511:0] cell_data,

    output reg  [3:0]   link_valid,
    output reg  [3:0]   link_first,
    output reg  [3:0]   link_last,
    output reg  [3:0]   link_drop,
    output reg  [19:0]  link_count,
    output reg  [7:0]   link_port,
    output reg  [511:0] link_data
);

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : route
            localparam [1:0] LINK = link;
            wire [1:0] source = LINK - phase;

            always @(posedge clk) begin
                if (reset)
                    link_valid[link] <= 1'b0;
                else
                    link_valid[link] <= cell_valid[source];
            end

            always @(posedge clk) begin
                link_first[link] <= cell_first[source];
                link_last[link] <= cell_last[source];
                link_drop[link] <= cell_drop[source];
                link_count[5*link +: 5] <= cell_count[5*source +: 5];
                link_port[2*link +: 2] <= source;
                link_data[128*link +: 128] <= cell_data[128*source +: 128];
            end
        end
    endgenerate

endmodule
