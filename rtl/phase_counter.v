// Switch rotation phase
module phase_counter (
    input  wire       clk,
    input  wire       reset,
    output reg  [1:0] phase
);

    always @(posedge clk) begin
        if (reset)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

endmodule
