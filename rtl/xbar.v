// Ingress write crossbar slice. Four port groups and the middle stage form the
// Clos network, and the top holds the reset pipeline, the free-address queues of
// the 4 x BANKS banks, the write-report lanes and the configuration decoder on
// port 0. The ingress and read ports go straight to the groups, which register
// them at their own pins.
module xbar #(
    parameter BANKS = 8
) (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire [15:0]                    ing_valid,
    input  wire [15:0]                    ing_start,
    input  wire [15:0]                    ing_end,
    input  wire [79:0]                    ing_count,
    input  wire [2047:0]                  ing_data,
    input  wire [4*BANKS-1:0]             rd_req,
    input  wire [4*BANKS*8-1:0]           rd_addr,
    output wire [4*BANKS-1:0]             rd_valid,
    output wire [4*BANKS*128-1:0]         rd_data,
    input  wire [4*BANKS-1:0]             qm_free_valid,
    input  wire [4*BANKS*8-1:0]           qm_free_addr,
    output wire [4*BANKS-1:0]             qm_free_credit,
    output wire [15:0]                    qm_wr_valid,
    output wire [16*$clog2(4*BANKS)-1:0]  qm_wr_bank,
    output wire [127:0]                   qm_wr_addr,
    output wire [15:0]                    qm_wr_first,
    output wire [15:0]                    qm_wr_last,
    output wire [79:0]                    qm_wr_count,
    output wire [15:0]                    qm_wr_drop,
    input  wire                           scan_en,
    input  wire [9:0]                     scan_in,
    output wire [9:0]                     scan_out
);

    // Reset pipeline
    // Every level sees rst_n three registers after the pin: the first register
    // here, one copy for each partition and for the top's logic, and a last
    // register inside each partition or, for the top, the reset register below.
    // The copies keep each reset net local, so they are kept apart in synthesis.
    reg rst_n_first;
    (* keep *) reg rst_n_copy_group0;
    (* keep *) reg rst_n_copy_group1;
    (* keep *) reg rst_n_copy_group2;
    (* keep *) reg rst_n_copy_group3;
    (* keep *) reg rst_n_copy_middle;
    (* keep *) reg rst_n_copy_top;
    reg reset;

    always @(posedge clk) begin
        rst_n_first <= rst_n;
        rst_n_copy_group0 <= rst_n_first;
        rst_n_copy_group1 <= rst_n_first;
        rst_n_copy_group2 <= rst_n_first;
        rst_n_copy_group3 <= rst_n_first;
        rst_n_copy_middle <= rst_n_first;
        rst_n_copy_top <= rst_n_first;
        reset <= !rst_n_copy_top;
    end

    // Links between the groups and the middle stage
    // Link m of group g is link 4g + m on the middle stage's side.
    wire [15:0]   to_mid_valid;
    wire [15:0]   to_mid_first;
    wire [15:0]   to_mid_last;
    wire [15:0]   to_mid_drop;
    wire [79:0]   to_mid_count;
    wire [31:0]   to_mid_port;
    wire [2047:0] to_mid_data;
    wire [15:0]   from_mid_valid;
    wire [15:0]   from_mid_first;
    wire [15:0]   from_mid_last;
    wire [15:0]   from_mid_drop;
    wire [79:0]   from_mid_count;
    wire [63:0]   from_mid_port;
    wire [2047:0] from_mid_data;

    // Free addresses, credits and reports
    wire [4*BANKS-1:0]   free_valid;
    wire [4*BANKS*8-1:0] free_addr;
    wire [4*BANKS-1:0]   free_credit;
    wire [15:0]          rep_valid;
    wire [15:0]          rep_first;
    wire [15:0]          rep_last;
    wire [15:0]          rep_drop;
    wire [63:0]          rep_port;
    wire [63:0]          rep_bank;
    wire [127:0]         rep_addr;
    wire [79:0]          rep_count;

    // Enables
    wire [15:0]        port_enable;
    wire [4*BANKS-1:0] bank_enable;

    // Port groups
    port_group u_group0 (
        .clk(clk),
        .rst_n(rst_n_copy_group0),
        .scan_en(scan_en),
        .scan_in(scan_in[0 +: 2]),
        .scan_out(scan_out[0 +: 2]),
        .ing_valid(ing_valid[0 +: 4]),
        .ing_start(ing_start[0 +: 4]),
        .ing_end(ing_end[0 +: 4]),
        .ing_count(ing_count[0 +: 20]),
        .ing_data(ing_data[0 +: 512]),
        .port_enable(port_enable[0 +: 4]),
        .bank_enable(bank_enable[0 +: BANKS]),
        .to_mid_valid(to_mid_valid[0 +: 4]),
        .to_mid_first(to_mid_first[0 +: 4]),
        .to_mid_last(to_mid_last[0 +: 4]),
        .to_mid_drop(to_mid_drop[0 +: 4]),
        .to_mid_count(to_mid_count[0 +: 20]),
        .to_mid_port(to_mid_port[0 +: 8]),
        .to_mid_data(to_mid_data[0 +: 512]),
        .from_mid_valid(from_mid_valid[0 +: 4]),
        .from_mid_first(from_mid_first[0 +: 4]),
        .from_mid_last(from_mid_last[0 +: 4]),
        .from_mid_drop(from_mid_drop[0 +: 4]),
        .from_mid_count(from_mid_count[0 +: 20]),
        .from_mid_port(from_mid_port[0 +: 16]),
        .from_mid_data(from_mid_data[0 +: 512]),
        .rd_req(rd_req[0 +: BANKS]),
        .rd_addr(rd_addr[0 +: 8*BANKS]),
        .rd_valid(rd_valid[0 +: BANKS]),
        .rd_data(rd_data[0 +: 128*BANKS]),
        .free_valid(free_valid[0 +: BANKS]),
        .free_addr(free_addr[0 +: 8*BANKS]),
        .free_credit(free_credit[0 +: BANKS]),
        .rep_valid(rep_valid[0 +: 4]),
        .rep_first(rep_first[0 +: 4]),
        .rep_last(rep_last[0 +: 4]),
        .rep_drop(rep_drop[0 +: 4]),
        .rep_port(rep_port[0 +: 16]),
        .rep_bank(rep_bank[0 +: 16]),
        .rep_addr(rep_addr[0 +: 32]),
        .rep_count(rep_count[0 +: 20]),
        .spare_in(4'b0000),
        .spare_out()
    );

    port_group u_group1 (
        .clk(clk),
        .rst_n(rst_n_copy_group1),
        .scan_en(scan_en),
        .scan_in(scan_in[2 +: 2]),
        .scan_out(scan_out[2 +: 2]),
        .ing_valid(ing_valid[4 +: 4]),
        .ing_start(ing_start[4 +: 4]),
        .ing_end(ing_end[4 +: 4]),
        .ing_count(ing_count[20 +: 20]),
        .ing_data(ing_data[512 +: 512]),
        .port_enable(port_enable[4 +: 4]),
        .bank_enable(bank_enable[BANKS +: BANKS]),
        .to_mid_valid(to_mid_valid[4 +: 4]),
        .to_mid_first(to_mid_first[4 +: 4]),
        .to_mid_last(to_mid_last[4 +: 4]),
        .to_mid_drop(to_mid_drop[4 +: 4]),
        .to_mid_count(to_mid_count[20 +: 20]),
        .to_mid_port(to_mid_port[8 +: 8]),
        .to_mid_data(to_mid_data[512 +: 512]),
        .from_mid_valid(from_mid_valid[4 +: 4]),
        .from_mid_first(from_mid_first[4 +: 4]),
        .from_mid_last(from_mid_last[4 +: 4]),
        .from_mid_drop(from_mid_drop[4 +: 4]),
        .from_mid_count(from_mid_count[20 +: 20]),
        .from_mid_port(from_mid_port[16 +: 16]),
        .from_mid_data(from_mid_data[512 +: 512]),
        .rd_req(rd_req[BANKS +: BANKS]),
        .rd_addr(rd_addr[8*BANKS +: 8*BANKS]),
        .rd_valid(rd_valid[BANKS +: BANKS]),
        .rd_data(rd_data[128*BANKS +: 128*BANKS]),
        .free_valid(free_valid[BANKS +: BANKS]),
        .free_addr(free_addr[8*BANKS +: 8*BANKS]),
        .free_credit(free_credit[BANKS +: BANKS]),
        .rep_valid(rep_valid[4 +: 4]),
        .rep_first(rep_first[4 +: 4]),
        .rep_last(rep_last[4 +: 4]),
        .rep_drop(rep_drop[4 +: 4]),
        .rep_port(rep_port[16 +: 16]),
        .rep_bank(rep_bank[16 +: 16]),
        .rep_addr(rep_addr[32 +: 32]),
        .rep_count(rep_count[20 +: 20]),
        .spare_in(4'b0000),
        .spare_out()
    );

    port_group u_group2 (
        .clk(clk),
        .rst_n(rst_n_copy_group2),
        .scan_en(scan_en),
        .scan_in(scan_in[4 +: 2]),
        .scan_out(scan_out[4 +: 2]),
        .ing_valid(ing_valid[8 +: 4]),
        .ing_start(ing_start[8 +: 4]),
        .ing_end(ing_end[8 +: 4]),
        .ing_count(ing_count[40 +: 20]),
        .ing_data(ing_data[1024 +: 512]),
        .port_enable(port_enable[8 +: 4]),
        .bank_enable(bank_enable[2*BANKS +: BANKS]),
        .to_mid_valid(to_mid_valid[8 +: 4]),
        .to_mid_first(to_mid_first[8 +: 4]),
        .to_mid_last(to_mid_last[8 +: 4]),
        .to_mid_drop(to_mid_drop[8 +: 4]),
        .to_mid_count(to_mid_count[40 +: 20]),
        .to_mid_port(to_mid_port[16 +: 8]),
        .to_mid_data(to_mid_data[1024 +: 512]),
        .from_mid_valid(from_mid_valid[8 +: 4]),
        .from_mid_first(from_mid_first[8 +: 4]),
        .from_mid_last(from_mid_last[8 +: 4]),
        .from_mid_drop(from_mid_drop[8 +: 4]),
        .from_mid_count(from_mid_count[40 +: 20]),
        .from_mid_port(from_mid_port[32 +: 16]),
        .from_mid_data(from_mid_data[1024 +: 512]),
        .rd_req(rd_req[2*BANKS +: BANKS]),
        .rd_addr(rd_addr[16*BANKS +: 8*BANKS]),
        .rd_valid(rd_valid[2*BANKS +: BANKS]),
        .rd_data(rd_data[256*BANKS +: 128*BANKS]),
        .free_valid(free_valid[2*BANKS +: BANKS]),
        .free_addr(free_addr[16*BANKS +: 8*BANKS]),
        .free_credit(free_credit[2*BANKS +: BANKS]),
        .rep_valid(rep_valid[8 +: 4]),
        .rep_first(rep_first[8 +: 4]),
        .rep_last(rep_last[8 +: 4]),
        .rep_drop(rep_drop[8 +: 4]),
        .rep_port(rep_port[32 +: 16]),
        .rep_bank(rep_bank[32 +: 16]),
        .rep_addr(rep_addr[64 +: 32]),
        .rep_count(rep_count[40 +: 20]),
        .spare_in(4'b0000),
        .spare_out()
    );

    port_group u_group3 (
        .clk(clk),
        .rst_n(rst_n_copy_group3),
        .scan_en(scan_en),
        .scan_in(scan_in[6 +: 2]),
        .scan_out(scan_out[6 +: 2]),
        .ing_valid(ing_valid[12 +: 4]),
        .ing_start(ing_start[12 +: 4]),
        .ing_end(ing_end[12 +: 4]),
        .ing_count(ing_count[60 +: 20]),
        .ing_data(ing_data[1536 +: 512]),
        .port_enable(port_enable[12 +: 4]),
        .bank_enable(bank_enable[3*BANKS +: BANKS]),
        .to_mid_valid(to_mid_valid[12 +: 4]),
        .to_mid_first(to_mid_first[12 +: 4]),
        .to_mid_last(to_mid_last[12 +: 4]),
        .to_mid_drop(to_mid_drop[12 +: 4]),
        .to_mid_count(to_mid_count[60 +: 20]),
        .to_mid_port(to_mid_port[24 +: 8]),
        .to_mid_data(to_mid_data[1536 +: 512]),
        .from_mid_valid(from_mid_valid[12 +: 4]),
        .from_mid_first(from_mid_first[12 +: 4]),
        .from_mid_last(from_mid_last[12 +: 4]),
        .from_mid_drop(from_mid_drop[12 +: 4]),
        .from_mid_count(from_mid_count[60 +: 20]),
        .from_mid_port(from_mid_port[48 +: 16]),
        .from_mid_data(from_mid_data[1536 +: 512]),
        .rd_req(rd_req[3*BANKS +: BANKS]),
        .rd_addr(rd_addr[24*BANKS +: 8*BANKS]),
        .rd_valid(rd_valid[3*BANKS +: BANKS]),
        .rd_data(rd_data[384*BANKS +: 128*BANKS]),
        .free_valid(free_valid[3*BANKS +: BANKS]),
        .free_addr(free_addr[24*BANKS +: 8*BANKS]),
        .free_credit(free_credit[3*BANKS +: BANKS]),
        .rep_valid(rep_valid[12 +: 4]),
        .rep_first(rep_first[12 +: 4]),
        .rep_last(rep_last[12 +: 4]),
        .rep_drop(rep_drop[12 +: 4]),
        .rep_port(rep_port[48 +: 16]),
        .rep_bank(rep_bank[48 +: 16]),
        .rep_addr(rep_addr[96 +: 32]),
        .rep_count(rep_count[60 +: 20]),
        .spare_in(4'b0000),
        .spare_out()
    );

    // Middle stage
    middle_stage u_middle (
        .clk(clk),
        .rst_n(rst_n_copy_middle),
        .scan_en(scan_en),
        .scan_in(scan_in[8 +: 2]),
        .scan_out(scan_out[8 +: 2]),
        .in_valid(to_mid_valid),
        .in_first(to_mid_first),
        .in_last(to_mid_last),
        .in_drop(to_mid_drop),
        .in_count(to_mid_count),
        .in_port(to_mid_port),
        .in_data(to_mid_data),
        .out_valid(from_mid_valid),
        .out_first(from_mid_first),
        .out_last(from_mid_last),
        .out_drop(from_mid_drop),
        .out_count(from_mid_count),
        .out_port(from_mid_port),
        .out_data(from_mid_data),
        .spare_in(4'b0000),
        .spare_out()
    );

    // Free-address queues, one per bank
    genvar b;
    generate
        for (b = 0; b < 4*BANKS; b = b + 1) begin : bank
            free_queue u_free_queue (
                .clk(clk),
                .reset(reset),
                .scan_en(scan_en),
                .qm_valid(qm_free_valid[b]),
                .qm_addr(qm_free_addr[8*b +: 8]),
                .qm_credit(qm_free_credit[b]),
                .free_valid(free_valid[b]),
                .free_addr(free_addr[8*b +: 8]),
                .free_credit(free_credit[b])
            );
        end
    endgenerate

    // Write reports
    report_lanes #(
        .BANKS(BANKS)
    ) u_reports (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .rep_valid(rep_valid),
        .rep_first(rep_first),
        .rep_last(rep_last),
        .rep_drop(rep_drop),
        .rep_port(rep_port),
        .rep_bank(rep_bank),
        .rep_addr(rep_addr),
        .rep_count(rep_count),
        .qm_wr_valid(qm_wr_valid),
        .qm_wr_bank(qm_wr_bank),
        .qm_wr_addr(qm_wr_addr),
        .qm_wr_first(qm_wr_first),
        .qm_wr_last(qm_wr_last),
        .qm_wr_count(qm_wr_count),
        .qm_wr_drop(qm_wr_drop)
    );

    // Configuration
    config_decoder #(
        .BANKS(BANKS)
    ) u_config (
        .clk(clk),
        .reset(reset),
        .ing_valid(ing_valid[0]),
        .ing_start(ing_start[0]),
        .ing_end(ing_end[0]),
        .ing_count(ing_count[4:0]),
        .ing_data(ing_data[48+4*BANKS-1:0]),
        .port_enable(port_enable),
        .bank_enable(bank_enable)
    );

endmodule
