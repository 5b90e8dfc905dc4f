// Assertion enables under four-state power-up

`timescale 1ps/1ps

module siov_check_enable_probe;

    localparam int CHECKERS = 10;

    logic [CHECKERS-1:0] logic_rst;
    logic [CHECKERS-1:0] enable;
    logic [CHECKERS-1:0] reset_acted = '0;
    int                  held_off = 0;
    int                  judged = 0;
    int                  failures = 0;

    // Every instance of the RTL that holds assertions
`define SIOV_CHECKERS(signal) { \
    siov_engine_fourstate_tb.dut.u_ingress_path.u_enq_fifo.signal, \
    siov_engine_fourstate_tb.dut.u_ingress_path.u_combiner.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_dma.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_lane0.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_lane1.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_lane2.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_qstate_cpl.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_irq.signal, \
    siov_engine_fourstate_tb.dut.u_egress_path.u_irq.u_order.signal, \
    siov_engine_fourstate_tb.dut.u_reg_engine.signal}

    assign logic_rst = `SIOV_CHECKERS(logic_rst);
    assign enable = `SIOV_CHECKERS(checks_on);

    // Judge the disable term of each instance on every clk edge, as the assertions see it
    always @(posedge siov_engine_fourstate_tb.clk) begin
        for (int i = 0; i < CHECKERS; i++) begin
            if (!reset_acted[i]) begin
                if ((logic_rst[i] || !enable[i]) === 1'b1) begin
                    held_off++;
                end else begin
                    failures++;
                    if (failures <= 5)
                        $display("fourstate: checker %0d not held off before its reset (logic_rst %b, enable %b) at %0t",
                                 i, logic_rst[i], enable[i], $time);
                end
            end else if (logic_rst[i] === 1'b0) begin
                if (enable[i] === 1'b1) begin
                    judged++;
                end else begin
                    failures++;
                    if (failures <= 5)
                        $display("fourstate: checker %0d off after its reset (enable %b) at %0t", i, enable[i], $time);
                end
            end
            if (logic_rst[i] === 1'b1)
                reset_acted[i] = 1'b1;
        end
    end

    final begin
        $display("fourstate: assertion enables held off on %0d checker edges before the first reset, on for %0d after it",
                 held_off, judged);
        if (failures != 0)
            $display("FOURSTATE FAIL %0d checker edges with an assertion enable in the wrong state", failures);
        else if (held_off == 0 || judged == 0)
            $display("FOURSTATE FAIL the assertion enables were not seen both before and after the reset");
    end

endmodule
