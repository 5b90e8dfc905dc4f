// Table initialization sequencer

module siov_init (
    input  logic       clk,
    input  logic       logic_rst,
    output logic       init_busy,
    output logic [7:0] init_row
);

    // Sweep every row once after reset
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            init_busy <= 1'b1;
            init_row <= 8'd0;
        end else if (init_busy) begin
            init_row <= init_row + 8'd1;
            if (init_row == 8'd255)
                init_busy <= 1'b0;
        end
    end

endmodule
