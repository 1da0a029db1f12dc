`timescale 1ns/1ps

// Unknown control outputs after reset, in four states
// Every register and memory word starts unknown. The reset is the shortest that Interface
// allows: rst_n is low at the first edge f alone. From edge f + 4 on, rd_valid, qm_free_credit
// and qm_wr_valid must be known at every edge, and low up to edge r + 3 = f + 4.
module xstate_tb;

    localparam int BANKS = 8;
    localparam int BANK_COUNT = 4 * BANKS;
    localparam int EDGES = 240;
    localparam int RESET_EDGE = 1;
    localparam int TRAFFIC_EDGE = 60;
    localparam int READ_EDGE = 90;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg                      rst_n = 1'b0;
    reg [15:0]               ing_valid = '0;
    reg [15:0]               ing_start = '0;
    reg [15:0]               ing_end = '0;
    reg [79:0]               ing_count = '0;
    reg [2047:0]             ing_data = '0;
    reg [BANK_COUNT-1:0]     rd_req = '0;
    reg [BANK_COUNT*8-1:0]   rd_addr = '0;
    reg [BANK_COUNT-1:0]     qm_free_valid = '0;
    reg [BANK_COUNT*8-1:0]   qm_free_addr = '0;
    reg                      scan_en = 1'b0;
    reg [9:0]                scan_in = '0;
    wire [BANK_COUNT-1:0]    rd_valid;
    wire [BANK_COUNT*128-1:0] rd_data;
    wire [BANK_COUNT-1:0]    qm_free_credit;
    wire [15:0]              qm_wr_valid;
    wire [79:0]              qm_wr_bank;
    wire [127:0]             qm_wr_addr;
    wire [15:0]              qm_wr_first;
    wire [15:0]              qm_wr_last;
    wire [79:0]              qm_wr_count;
    wire [15:0]              qm_wr_drop;
    wire [9:0]               scan_out;

    xbar dut (
        .clk(clk), .rst_n(rst_n),
        .ing_valid(ing_valid), .ing_start(ing_start), .ing_end(ing_end),
        .ing_count(ing_count), .ing_data(ing_data),
        .rd_req(rd_req), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
        .qm_free_valid(qm_free_valid), .qm_free_addr(qm_free_addr), .qm_free_credit(qm_free_credit),
        .qm_wr_valid(qm_wr_valid), .qm_wr_bank(qm_wr_bank), .qm_wr_addr(qm_wr_addr),
        .qm_wr_first(qm_wr_first), .qm_wr_last(qm_wr_last), .qm_wr_count(qm_wr_count),
        .qm_wr_drop(qm_wr_drop),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    // Edges counted from 1; inputs change and outputs are looked at mid-cycle, so at the
    // falling edge after edge e - 1 we see what edge e samples
    int edges = 0;
    always @(posedge clk)
        edges <= edges + 1;

    int unknown_edges = 0;
    int high_in_reset = 0;
    int credits [BANK_COUNT];
    int sent [BANK_COUNT];
    int reports = 0;
    int returned_reads = 0;

    task automatic report_unknown(string name, int sampled, logic [BANK_COUNT-1:0] value);
        if (unknown_edges < 10)
            $display("edge %0d: %s is unknown: %b", sampled, name, value);
    endtask

    always @(negedge clk) begin
        automatic int sampled = edges + 1;
        automatic bit unknown = 1'b0;

        // Outputs
        if (sampled >= RESET_EDGE + 4) begin
            if ($isunknown(rd_valid)) begin
                report_unknown("rd_valid", sampled, rd_valid);
                unknown = 1'b1;
            end
            if ($isunknown(qm_free_credit)) begin
                report_unknown("qm_free_credit", sampled, qm_free_credit);
                unknown = 1'b1;
            end
            if ($isunknown(qm_wr_valid)) begin
                report_unknown("qm_wr_valid", sampled, {16'd0, qm_wr_valid});
                unknown = 1'b1;
            end
            if (unknown)
                unknown_edges++;
            if (sampled <= RESET_EDGE + 4 && (rd_valid !== '0 || qm_free_credit !== '0 || qm_wr_valid !== '0)) begin
                $display("edge %0d: a control output is high in reset", sampled);
                high_in_reset++;
            end
            for (int bank = 0; bank < BANK_COUNT; bank++)
                if (qm_free_credit[bank] === 1'b1)
                    credits[bank]++;
            for (int lane = 0; lane < 16; lane++)
                if (qm_wr_valid[lane] === 1'b1)
                    reports++;
            for (int bank = 0; bank < BANK_COUNT; bank++)
                if (rd_valid[bank] === 1'b1)
                    returned_reads++;
        end

        // Reset: rst_n low at edge f = RESET_EDGE alone, so edge r is f + 1
        rst_n = sampled != RESET_EDGE;

        // Free addresses against credits, eight for each bank
        qm_free_valid = '0;
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
            if (sent[bank] < credits[bank] && sent[bank] < 8) begin
                qm_free_valid[bank] = 1'b1;
                qm_free_addr[8*bank +: 8] = sent[bank];
                sent[bank]++;
            end
        end

        // A burst: a packet of three 16-byte beats on every port
        ing_valid = '0;
        ing_start = '0;
        ing_end = '0;
        if (sampled >= TRAFFIC_EDGE && sampled < TRAFFIC_EDGE + 3) begin
            ing_valid = '1;
            ing_start = sampled == TRAFFIC_EDGE ? '1 : '0;
            ing_end = sampled == TRAFFIC_EDGE + 2 ? '1 : '0;
            ing_count = {16{5'd16}};
            for (int port = 0; port < 16; port++)
                ing_data[128*port +: 128] = {8{port[7:0], 8'(sampled)}};
        end

        // Reads of every bank, at addresses never written
        rd_req = sampled >= READ_EDGE && sampled < READ_EDGE + 8 ? '1 : '0;
        for (int bank = 0; bank < BANK_COUNT; bank++)
            rd_addr[8*bank +: 8] = 8'd200 + 8'(sampled % 50);

        if (sampled == EDGES) begin
            $display("edges %0d to %0d checked: %0d with an unknown control output, %0d with one high in reset",
                     RESET_EDGE + 4, EDGES, unknown_edges, high_in_reset);
            $display("traffic seen: %0d credits, %0d write reports, %0d read returns",
                     credits.sum(), reports, returned_reads);
            if (unknown_edges || high_in_reset) begin
                $display("XSTATE FAIL");
                $error("unknown or high control outputs after reset");
            end else if (reports == 0 || returned_reads == 0) begin
                $display("XSTATE FAIL: the burst produced no report or no read");
                $error("no traffic seen");
            end else begin
                $display("XSTATE PASS");
            end
            $finish;
        end
    end

endmodule
