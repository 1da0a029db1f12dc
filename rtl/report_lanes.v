// Write-report lanes. The 16 reports of the four groups are registered at the
// top's inputs, each is steered to the lane of its source port and given its
// global bank number, and the lanes are registered again at the pins. A lane's
// fields load only with a report and hold otherwise.
module report_lanes #(
    parameter BANKS = 8
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_en,
    input  wire [15:0]             rep_valid,
    input  wire [15:0]             rep_first,
    input  wire [15:0]             rep_last,
    input  wire [15:0]             rep_drop,
    input  wire [63:0]             rep_port,
    input  wire [63:0]             rep_bank,
    input  wire [127:0]            rep_addr,
    input  wire [79:0]             rep_count,
    output reg  [15:0]             qm_wr_valid,
    output reg  [16*$clog2(4*BANKS)-1:0] qm_wr_bank,
    output reg  [127:0]            qm_wr_addr,
    output reg  [15:0]             qm_wr_first,
    output reg  [15:0]             qm_wr_last,
    output reg  [79:0]             qm_wr_count,
    output reg  [15:0]             qm_wr_drop
);

    localparam BANK_BITS = $clog2(4 * BANKS);
    localparam LOCAL_BITS = $clog2(BANKS);

    // Input registers
    // Only the bits of a local bank below BANKS are kept.
    reg [15:0]              report_valid;
    reg [15:0]              report_first;
    reg [15:0]              report_last;
    reg [15:0]              report_drop;
    reg [63:0]              report_port;
    reg [16*LOCAL_BITS-1:0] report_bank;
    reg [127:0]             report_addr;
    reg [79:0]              report_count;

    always @(posedge clk) begin
        if (reset)
            report_valid <= 16'd0;
        else
            report_valid <= rep_valid;
    end

    integer j;

    always @(posedge clk) begin
        report_first <= rep_first;
        report_last <= rep_last;
        report_drop <= rep_drop;
        report_port <= rep_port;
        report_addr <= rep_addr;
        report_count <= rep_count;
        for (j = 0; j < 16; j = j + 1)
            report_bank[LOCAL_BITS*j +: LOCAL_BITS] <= rep_bank[4*j +: LOCAL_BITS];
    end

    // Global bank numbers
    // Report r comes from group r / 4, whose local bank l is bank
    // (r / 4) x BANKS + l. A dropped cell reports bank 0.
    wire [16*BANK_BITS-1:0] global_bank;

    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : report
            localparam integer BASE = (r / 4) * BANKS;

            wire [BANK_BITS-1:0] local_bank = {2'b00, report_bank[LOCAL_BITS*r +: LOCAL_BITS]};

            assign global_bank[BANK_BITS*r +: BANK_BITS] = report_drop[r] ? {BANK_BITS{1'b0}} : BASE[BANK_BITS-1:0] + local_bank;
        end
    endgenerate

    // Steering by source port
    wire [15:0]             lane_valid;
    wire [16*BANK_BITS-1:0] lane_bank;
    wire [127:0]            lane_addr;
    wire [15:0]             lane_first;
    wire [15:0]             lane_last;
    wire [79:0]             lane_count;
    wire [15:0]             lane_drop;

    // Checks
    // Registers start unknown, so the checks wait until the reset has been seen.
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (reset)
            checking <= 1'b1;
    end

    genvar p, s;
    generate
        for (p = 0; p < 16; p = p + 1) begin : lane
            wire [15:0] hit;

            for (s = 0; s < 16; s = s + 1) begin : source
                assign hit[s] = report_valid[s] && report_port[4*s +: 4] == p;
            end

            reg [BANK_BITS-1:0] bank;
            reg [7:0]           addr;
            reg                 first;
            reg                 last;
            reg [4:0]           count;
            reg                 drop;
            integer             k;

            always @(*) begin
                bank = {BANK_BITS{1'b0}};
                addr = 8'd0;
                first = 1'b0;
                last = 1'b0;
                count = 5'd0;
                drop = 1'b0;
                for (k = 0; k < 16; k = k + 1) begin
                    bank = bank | ({BANK_BITS{hit[k]}} & global_bank[BANK_BITS*k +: BANK_BITS]);
                    addr = addr | ({8{hit[k]}} & report_addr[8*k +: 8]);
                    first = first | (hit[k] & report_first[k]);
                    last = last | (hit[k] & report_last[k]);
                    count = count | ({5{hit[k]}} & report_count[5*k +: 5]);
                    drop = drop | (hit[k] & report_drop[k]);
                end
            end

            assign lane_valid[p] = |hit;
            assign lane_bank[BANK_BITS*p +: BANK_BITS] = bank;
            assign lane_addr[8*p +: 8] = addr;
            assign lane_first[p] = first;
            assign lane_last[p] = last;
            assign lane_count[5*p +: 5] = count;
            assign lane_drop[p] = drop;

            // A port makes at most one cell per cycle, so at most one report
            // can name this lane. The AND-OR steering would merge two.
            assert property (@(posedge clk) disable iff (reset || !checking) $onehot0(hit));
        end
    endgenerate

    // Lane registers
    always @(posedge clk) begin
        if (reset)
            qm_wr_valid <= 16'd0;
        else
            qm_wr_valid <= lane_valid;
    end

    // Fields load only with a report that leaves, so they hold through a reset. Each lane's
    // fields have a clock gate of their own, enabled by that load condition, which comes from
    // the input registers and the level's registered reset. scan_en opens every gate for shift.
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : lane_gate
            wire gated_clk;

            clock_gate u_gate (
                .clk(clk),
                .enable(lane_valid[i] && !reset),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                qm_wr_bank[BANK_BITS*i +: BANK_BITS] <= lane_bank[BANK_BITS*i +: BANK_BITS];
                qm_wr_addr[8*i +: 8] <= lane_addr[8*i +: 8];
                qm_wr_first[i] <= lane_first[i];
                qm_wr_last[i] <= lane_last[i];
                qm_wr_count[5*i +: 5] <= lane_count[5*i +: 5];
                qm_wr_drop[i] <= lane_drop[i];
            end
        end
    endgenerate

endmodule
