// One port group: four ingress ports, their links to the middle stage, and
// BANKS local banks. The rotators pack each port's stream into cells, which the
// input switch sends to the middle switches on a rotating phase. Cells coming
// back from the middle stage are given writable banks by the allocator and
// written two edges after they arrive, and each is reported on its link.
module port_group #(
    parameter BANKS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 scan_en,
    input  wire [1:0]           scan_in,
    output wire [1:0]           scan_out,

    input  wire [3:0]           ing_valid,
    input  wire [3:0]           ing_start,
    input  wire [3:0]           ing_end,
    input  wire [19:0]          ing_count,
    input  wire [511:0]         ing_data,

    input  wire [3:0]           port_enable,
    input  wire [BANKS-1:0]     bank_enable,

    output wire [3:0]           to_mid_valid,
    output wire [3:0]           to_mid_first,
    output wire [3:0]           to_mid_last,
    output wire [3:0]           to_mid_drop,
    output wire [19:0]          to_mid_count,
    output wire [7:0]           to_mid_port,
    output wire [511:0]         to_mid_data,

    input  wire [3:0]           from_mid_valid,
    input  wire [3:0]           from_mid_first,
    input  wire [3:0]           from_mid_last,
    input  wire [3:0]           from_mid_drop,
    input  wire [19:0]          from_mid_count,
    input  wire [15:0]          from_mid_port,
    input  wire [511:0]         from_mid_data,

    input  wire [BANKS-1:0]     rd_req,
    input  wire [8*BANKS-1:0]   rd_addr,
    output wire [BANKS-1:0]     rd_valid,
    output wire [128*BANKS-1:0] rd_data,

    input  wire [BANKS-1:0]     free_valid,
    input  wire [8*BANKS-1:0]   free_addr,
    output wire [BANKS-1:0]     free_credit,

    output wire [3:0]           rep_valid,
    output wire [3:0]           rep_first,
    output wire [3:0]           rep_last,
    output wire [3:0]           rep_drop,
    output wire [15:0]          rep_port,
    output wire [15:0]          rep_bank,
    output wire [31:0]          rep_addr,
    output wire [19:0]          rep_count,

    input  wire [3:0]           spare_in,
    output wire [3:0]           spare_out
);

    // Scan chains are stitched after placement.
    assign scan_out = 2'b00;

    // Spare ports for a later metal-only fix: the inputs end at a spare group inside
    // and are not read, the outputs are held low until a fix drives them.
    assign spare_out = 4'b0000;

    // Reset
    reg reset;

    always @(posedge clk) begin
        reset <= !rst_n;
    end

    // Enables at the pins
    reg [3:0]       port_enable_q;
    reg [BANKS-1:0] bank_enable_q;

    // The enables reset to all set, as the top's do, so that a beat sampled
    // at the first edge out of reset already sees its port enabled.
    always @(posedge clk) begin
        if (reset) begin
            port_enable_q <= 4'b1111;
            bank_enable_q <= {BANKS{1'b1}};
        end else begin
            port_enable_q <= port_enable;
            bank_enable_q <= bank_enable;
        end
    end

    // Rotators
    wire [3:0]   cell_valid;
    wire [3:0]   cell_first;
    wire [3:0]   cell_last;
    wire [3:0]   cell_drop;
    wire [19:0]  cell_count;
    wire [511:0] cell_data;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : ingress
            rotator u_rotator (
                .clk(clk),
                .reset(reset),
                .scan_en(scan_en),
                .ing_valid(ing_valid[port]),
                .ing_start(ing_start[port]),
                .ing_end(ing_end[port]),
                .ing_count(ing_count[5*port +: 5]),
                .ing_data(ing_data[128*port +: 128]),
                .port_enable(port_enable_q[port]),
                .cell_valid(cell_valid[port]),
                .cell_first(cell_first[port]),
                .cell_last(cell_last[port]),
                .cell_drop(cell_drop[port]),
                .cell_count(cell_count[5*port +: 5]),
                .cell_data(cell_data[128*port +: 128])
            );
        end
    endgenerate

    // Input switch
    wire [1:0] phase;

    phase_counter u_phase (
        .clk(clk),
        .reset(reset),
        .phase(phase)
    );

    input_switch u_input_switch (
        .clk(clk),
        .reset(reset),
        .phase(phase),
        .cell_valid(cell_valid),
        .cell_first(cell_first),
        .cell_last(cell_last),
        .cell_drop(cell_drop),
        .cell_count(cell_count),
        .cell_data(cell_data),
        .link_valid(to_mid_valid),
        .link_first(to_mid_first),
        .link_last(to_mid_last),
        .link_drop(to_mid_drop),
        .link_count(to_mid_count),
        .link_port(to_mid_port),
        .link_data(to_mid_data)
    );

    // Output stage and allocator
    wire [3:0]   arrival_valid;
    wire [3:0]   arrival_drop;
    wire [3:0]   cell_granted;
    wire [15:0]  cell_bank;
    wire [31:0]  cell_address;
    wire [511:0] hold_data;

    wire [BANKS-1:0]   read_map;
    wire [BANKS-1:0]   fifo_filled;
    wire [8*BANKS-1:0] fifo_head;
    wire [BANKS-1:0]   bank_write;
    wire [2*BANKS-1:0] bank_link;
    wire [BANKS-1:0]   write_enable;

    output_stage u_output_stage (
        .clk(clk),
        .reset(reset),
        .from_mid_valid(from_mid_valid),
        .from_mid_first(from_mid_first),
        .from_mid_last(from_mid_last),
        .from_mid_drop(from_mid_drop),
        .from_mid_count(from_mid_count),
        .from_mid_port(from_mid_port),
        .from_mid_data(from_mid_data),
        .cell_valid(arrival_valid),
        .cell_drop(arrival_drop),
        .cell_granted(cell_granted),
        .cell_bank(cell_bank),
        .cell_address(cell_address),
        .hold_data(hold_data),
        .rep_valid(rep_valid),
        .rep_first(rep_first),
        .rep_last(rep_last),
        .rep_drop(rep_drop),
        .rep_port(rep_port),
        .rep_bank(rep_bank),
        .rep_addr(rep_addr),
        .rep_count(rep_count)
    );

    bank_allocator #(
        .BANKS(BANKS)
    ) u_allocator (
        .clk(clk),
        .reset(reset),
        .cell_valid(arrival_valid),
        .cell_drop(arrival_drop),
        .bank_enable(bank_enable_q),
        .read_map(read_map),
        .fifo_filled(fifo_filled),
        .fifo_head(fifo_head),
        .bank_write(bank_write),
        .bank_link(bank_link),
        .cell_granted(cell_granted),
        .cell_bank(cell_bank),
        .cell_address(cell_address)
    );

    // Banks
    genvar bank;
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : local_bank
            prefetch_fifo u_fifo (
                .clk(clk),
                .reset(reset),
                .scan_en(scan_en),
                .free_valid(free_valid[bank]),
                .free_addr(free_addr[8*bank +: 8]),
                .free_credit(free_credit[bank]),
                .pop(bank_write[bank]),
                .written(write_enable[bank]),
                .filled(fifo_filled[bank]),
                .head(fifo_head[8*bank +: 8])
            );

            bank_channel u_channel (
                .clk(clk),
                .reset(reset),
                .rd_req(rd_req[bank]),
                .rd_addr(rd_addr[8*bank +: 8]),
                .rd_valid(rd_valid[bank]),
                .rd_data(rd_data[128*bank +: 128]),
                .read_map(read_map[bank]),
                .write(bank_write[bank]),
                .write_link(bank_link[2*bank +: 2]),
                .write_address(fifo_head[8*bank +: 8]),
                .hold_data(hold_data),
                .write_enable(write_enable[bank])
            );
        end
    endgenerate

endmodule
