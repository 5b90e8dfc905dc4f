// Assertion enable without its initial value

module siov_check_enable (
    input  logic clk,
    input  logic logic_rst,
    output logic enable
);

    always @(posedge clk) begin
        if (logic_rst)
            enable <= 1'b1;
    end

endmodule
