// Configuration decoder on port 0. We register port 0's beats at the pins,
// whether the port is enabled or not, and hold the settings of the last start
// beat. A start beat with the signature opens a configuration, and its settings
// load into the enable registers when the packet ends with clean framing.
module config_decoder #(
    parameter BANKS = 8
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  ing_valid,
    input  wire                  ing_start,
    input  wire                  ing_end,
    input  wire [4:0]            ing_count,
    input  wire [48+4*BANKS-1:0] ing_data,
    output reg  [15:0]           port_enable,
    output reg  [4*BANKS-1:0]    bank_enable
);

    localparam [31:0] SIGNATURE = 32'hC3A5_0F5A;

    // Port 0 snoop
    // The data register loads on start beats alone, since later beats of a
    // configuration packet carry no setting. It then holds the start beat
    // until the end beat applies it.
    reg                  snoop_valid;
    reg                  snoop_start;
    reg                  snoop_end;
    reg [4:0]            snoop_count;
    reg [48+4*BANKS-1:0] snoop_data;

    always @(posedge clk) begin
        if (reset)
            snoop_valid <= 1'b0;
        else
            snoop_valid <= ing_valid;
    end

    always @(posedge clk) begin
        snoop_start <= ing_start;
        snoop_end <= ing_end;
        snoop_count <= ing_count;
        if (ing_valid && ing_start)
            snoop_data <= ing_data;
    end

    // Framing
    wire signature = snoop_count >= 5'd12 && snoop_count <= 5'd16 && snoop_data[31:0] == SIGNATURE;
    wire bad_count = snoop_count > 5'd16 || (snoop_count == 5'd0 && !snoop_end);
    wire start_beat = snoop_valid && snoop_start;
    wire other_beat = snoop_valid && !snoop_start;

    reg open;

    wire apply = (start_beat && signature && snoop_end) || (other_beat && open && !bad_count && snoop_end);

    always @(posedge clk) begin
        if (reset)
            open <= 1'b0;
        else if (start_beat)
            open <= signature && !snoop_end;
        else if (other_beat && (bad_count || snoop_end))
            open <= 1'b0;
    end

    // Enable registers
    always @(posedge clk) begin
        if (reset) begin
            port_enable <= 16'hFFFF;
            bank_enable <= {4*BANKS{1'b1}};
        end else if (apply) begin
            port_enable <= snoop_data[47:32];
            bank_enable <= snoop_data[48 +: 4*BANKS];
        end
    end

endmodule
