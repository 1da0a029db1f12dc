// One 4x4 middle switch, registered at the stage's output pins
module middle_switch #(
    parameter SWITCH = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         phase_odd,
    input  wire [3:0]   in_valid,
    input  wire [3:0]   in_first,
    input  wire [3:0]   in_last,
    input  wire [3:0]   in_drop,
    input  wire [19:0]  in_count,
    input  wire [7:0]   in_port,
    input  wire [511:0] in_data,
    output reg  [3:0]   out_valid,
    output reg  [3:0]   out_first,
    output reg  [3:0]   out_last,
    output reg  [3:0]   out_drop,
    output reg  [19:0]  out_count,
    output reg  [15:0]  out_port,
    output reg  [511:0] out_data
);

    wire [3:0]   next_valid;
    wire [3:0]   next_first;
    wire [3:0]   next_last;
    wire [3:0]   next_drop;
    wire [19:0]  next_count;
    wire [15:0]  next_port;
    wire [511:0] next_data;

    // Source group per destination
    // Destination d takes source group (d - SWITCH - 2 x phase) mod 4, so only
    // the low phase bit matters and each output picks one of two inputs.
    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : destination
            localparam integer EVEN = (d - SWITCH + 4) % 4;
            localparam integer ODD = (d - SWITCH + 6) % 4;

            assign next_valid[d] = phase_odd ? in_valid[ODD] : in_valid[EVEN];
            assign next_first[d] = phase_odd ? in_first[ODD] : in_first[EVEN];
            assign next_last[d] = phase_odd ? in_last[ODD] : in_last[EVEN];
            assign next_drop[d] = phase_odd ? in_drop[ODD] : in_drop[EVEN];
            assign next_count[5*d +: 5] = phase_odd ? in_count[5*ODD +: 5] : in_count[5*EVEN +: 5];
            assign next_port[4*d +: 4] = phase_odd ? {ODD[1:0], in_port[2*ODD +: 2]} : {EVEN[1:0], in_port[2*EVEN +: 2]};
            assign next_data[128*d +: 128] = phase_odd ? in_data[128*ODD +: 128] : in_data[128*EVEN +: 128];
        end
    endgenerate

    // Output registers
    always @(posedge clk) begin
        if (reset)
            out_valid <= 4'd0;
        else
            out_valid <= next_valid;
    end

    always @(posedge clk) begin
        out_first <= next_first;
        out_last <= next_last;
        out_drop <= next_drop;
        out_count <= next_count;
        out_port <= next_port;
        out_data <= next_data;
    end

endmodule
