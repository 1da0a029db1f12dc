// Middle stage of the Clos network. Every cell from the groups is registered at
// the input pins, passes one of four middle switches and is registered again at
// the output pins, two edges in all. Switch m connects link m of every group and
// sends the cell of source group g to group (g + m + 2 x phase) mod 4, with g put
// above the local port in the port field.
module middle_stage (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire [1:0]    scan_in,
    output wire [1:0]    scan_out,
    input  wire [15:0]   in_valid,
    input  wire [15:0]   in_first,
    input  wire [15:0]   in_last,
    input  wire [15:0]   in_drop,
    input  wire [79:0]   in_count,
    input  wire [31:0]   in_port,
    input  wire [2047:0] in_data,
    output wire [15:0]   out_valid,
    output wire [15:0]   out_first,
    output wire [15:0]   out_last,
    output wire [15:0]   out_drop,
    output wire [79:0]   out_count,
    output wire [63:0]   out_port,
    output wire [2047:0] out_data,
    input  wire [3:0]    spare_in,
    output wire [3:0]    spare_out
);

    assign scan_out = 2'b00;

    // Spare ports for a later metal-only fix: the inputs end at a spare group inside
    // and are not read, the outputs are held low until a fix drives them.
    assign spare_out = 4'b0000;

    // Reset
    reg reset;

    always @(posedge clk) begin
        reset <= !rst_n;
    end

    wire [1:0] phase;

    phase_counter u_phase (
        .clk(clk),
        .reset(reset),
        .phase(phase)
    );

    // Input registers
    reg [15:0]   link_valid;
    reg [15:0]   link_first;
    reg [15:0]   link_last;
    reg [15:0]   link_drop;
    reg [79:0]   link_count;
    reg [31:0]   link_port;
    reg [2047:0] link_data;

    always @(posedge clk) begin
        if (reset)
            link_valid <= 16'd0;
        else
            link_valid <= in_valid;
    end

    always @(posedge clk) begin
        link_first <= in_first;
        link_last <= in_last;
        link_drop <= in_drop;
        link_count <= in_count;
        link_port <= in_port;
        link_data <= in_data;
    end

    // Switches
    // Switch m takes input link 4g + m from group g and drives output link
    // 4d + m to group d.
    genvar m, g;
    generate
        for (m = 0; m < 4; m = m + 1) begin : column
            wire [3:0]   valid;
            wire [3:0]   first;
            wire [3:0]   last;
            wire [3:0]   drop;
            wire [19:0]  count;
            wire [7:0]   port;
            wire [511:0] data;
            wire [3:0]   switched_valid;
            wire [3:0]   switched_first;
            wire [3:0]   switched_last;
            wire [3:0]   switched_drop;
            wire [19:0]  switched_count;
            wire [15:0]  switched_port;
            wire [511:0] switched_data;

            for (g = 0; g < 4; g = g + 1) begin : group
                assign valid[g] = link_valid[4*g + m];
                assign first[g] = link_first[4*g + m];
                assign last[g] = link_last[4*g + m];
                assign drop[g] = link_drop[4*g + m];
                assign count[5*g +: 5] = link_count[5*(4*g + m) +: 5];
                assign port[2*g +: 2] = link_port[2*(4*g + m) +: 2];
                assign data[128*g +: 128] = link_data[128*(4*g + m) +: 128];

                assign out_valid[4*g + m] = switched_valid[g];
                assign out_first[4*g + m] = switched_first[g];
                assign out_last[4*g + m] = switched_last[g];
                assign out_drop[4*g + m] = switched_drop[g];
                assign out_count[5*(4*g + m) +: 5] = switched_count[5*g +: 5];
                assign out_port[4*(4*g + m) +: 4] = switched_port[4*g +: 4];
                assign out_data[128*(4*g + m) +: 128] = switched_data[128*g +: 128];
            end

            middle_switch #(
                .SWITCH(m)
            ) u_switch (
                .clk(clk),
                .reset(reset),
                .phase_odd(phase[0]),
                .in_valid(valid),
                .in_first(first),
                .in_last(last),
                .in_drop(drop),
                .in_count(count),
                .in_port(port),
                .in_data(data),
                .out_valid(switched_valid),
                .out_first(switched_first),
                .out_last(switched_last),
                .out_drop(switched_drop),
                .out_count(switched_count),
                .out_port(switched_port),
                .out_data(switched_data)
            );
        end
    endgenerate

endmodule
