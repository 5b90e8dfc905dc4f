// Reset synchronizer

module siov_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic port_rst,
    output logic logic_rst
);

    logic reset_gated_n;
    logic catch0_qn;
    logic caught_rst;

    // Hold the catch flops released in test mode
    assign reset_gated_n = reset_n | test_mode;

    // Catch the pin asynchronously
    // The kit flop has only QN, so stage 0 is set through SETN and clocks in a zero while
    // stage 1 is reset through RESETN and clocks in stage 0's QN. Stage 1's QN is then the
    // active-high reset, with no inverter between the stages.
    DFFASRHQNx1_ASAP7_75t_R u_catch0 (
        .QN     (catch0_qn),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_gated_n),
        .CLK    (clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_catch1 (
        .QN     (caught_rst),
        .D      (catch0_qn),
        .RESETN (reset_gated_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    // Retime for the output flops, then for the logic
    always_ff @(posedge clk) begin
        port_rst <= caught_rst;
        logic_rst <= port_rst;
    end

endmodule
