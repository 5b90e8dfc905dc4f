// Scan shift testbench

`timescale 1ns / 1ps

module siov_engine_scan_tb;

    localparam time PERIOD = 10ns;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    integer      cycles;
    integer      seed = 32'h5ca7_0001;
    integer      trace;
    string       trace_name;

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) reg_clk = ~reg_clk;

    // Hold test mode and shift, with every functional input at zero
    siov_engine dut (
        .clk            (clk),
        .reg_clk        (reg_clk),
        .rst_n          (1'b1),
        .reg_rst_n      (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .pcie_wr_valid  (1'b0),
        .pcie_wr_data   ('0),
        .pcie_wr_hdr    ('0),
        .pcie_wr_be     ('0),
        .pcie_rq0_ready (1'b0),
        .pcie_rq1_ready (1'b0),
        .pcie_rq2_ready (1'b0),
        .enq_ready      (1'b0),
        .dma0_valid     (1'b0),
        .dma0_hdr       ('0),
        .dma1_valid     (1'b0),
        .dma1_hdr       ('0),
        .db_ready       (1'b0),
        .cpl_valid      (1'b0),
        .cpl_event      ('0),
        .reg_req        (1'b0),
        .reg_write      (1'b0),
        .reg_addr       ('0),
        .reg_wdata      ('0)
    );

    // Drive new scan_in bits at each falling edge and record them with scan_out
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
            $fatal(1, "scan_tb: +cycles and +trace are required");
        end
        trace = $fopen(trace_name, "w");
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            scan_in = $random(seed);
            $fdisplay(trace, "%b %b", scan_in, scan_out);
            if (cycle % 200 == 0)
                $display("scan_tb: cycle %0d of %0d", cycle, cycles);
        end
        $fclose(trace);
        $display("scan_tb: done after %0d cycles", cycles);
        $finish;
    end

endmodule
