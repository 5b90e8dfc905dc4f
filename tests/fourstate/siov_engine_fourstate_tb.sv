// Four-state reset check of siov_engine

`timescale 1ps/1ps

module siov_engine_fourstate_tb;

    localparam int CLK_HALF = 556;
    localparam int REG_HALF = 2500;
    localparam int INIT_LIMIT = 300;
    localparam int RUN_CYCLES = 300;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = 16'd0;
    logic [15:0]  scan_out;
    logic         pcie_wr_valid = 1'b0;
    logic         pcie_wr_ready;
    logic [511:0] pcie_wr_data = '0;
    logic [127:0] pcie_wr_hdr = '0;
    logic [63:0]  pcie_wr_be = '0;
    logic         pcie_rq0_valid;
    logic         pcie_rq0_ready = 1'b1;
    logic [159:0] pcie_rq0_data;
    logic         pcie_rq1_valid;
    logic         pcie_rq1_ready = 1'b1;
    logic [159:0] pcie_rq1_data;
    logic         pcie_rq2_valid;
    logic         pcie_rq2_ready = 1'b1;
    logic [159:0] pcie_rq2_data;
    logic         enq_valid;
    logic         enq_ready = 1'b1;
    logic [703:0] enq_payload;
    logic [8:0]   enq_iface;
    logic         dma0_valid = 1'b0;
    logic         dma0_ready;
    logic [127:0] dma0_hdr = '0;
    logic         dma1_valid = 1'b0;
    logic         dma1_ready;
    logic [127:0] dma1_hdr = '0;
    logic         db_valid;
    logic         db_ready = 1'b1;
    logic [31:0]  db_data;
    logic         cpl_valid = 1'b0;
    logic         cpl_ready;
    logic [15:0]  cpl_event = '0;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    siov_engine dut (.*);

    always #(CLK_HALF) clk = ~clk;

    initial begin
        #(1234);
        forever #(REG_HALF) reg_clk = ~reg_clk;
    end

    // Check the control outputs once both resets have acted
    logic [9:0] control;
    int         core_edges = 0;
    int         reg_edges = 0;
    int         checks = 0;
    int         failures = 0;

    assign control = {pcie_wr_ready, pcie_rq0_valid, pcie_rq1_valid, pcie_rq2_valid, enq_valid,
                      dma0_ready, dma1_ready, db_valid, cpl_ready, reg_ack};

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge reg_clk) reg_edges <= reg_edges + 1;

    always @(negedge clk) begin
        if (core_edges >= 2 && reg_edges >= 2) begin
            checks = checks + 1;
            if ($isunknown(control)) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("fourstate: unknown control output at %0t ps: ready/valid/ack = %b", $time, control);
            end
        end
    end

    // Drive random traffic with known values
    task automatic drive_traffic();
        pcie_wr_valid = $urandom % 2;
        pcie_wr_data = {16{$urandom}};
        pcie_wr_hdr = {$urandom, $urandom, $urandom, $urandom};
        pcie_wr_be = {$urandom, $urandom};
        dma0_valid = $urandom % 2;
        dma0_hdr = {$urandom, $urandom, $urandom, $urandom};
        dma1_valid = $urandom % 2;
        dma1_hdr = {$urandom, $urandom, $urandom, $urandom};
        cpl_valid = $urandom % 2;
        cpl_event = $urandom;
        enq_ready = $urandom % 2;
        db_ready = $urandom % 2;
        pcie_rq0_ready = $urandom % 2;
        pcie_rq1_ready = $urandom % 2;
        pcie_rq2_ready = $urandom % 2;
    endtask

    int          cycles;
    logic [31:0] ident;

    initial begin
        $display("fourstate: resets held");
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("fourstate: resets released");

        // Wait for initialization
        cycles = 0;
        while (pcie_wr_ready !== 1'b1 && cycles < INIT_LIMIT) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        if (pcie_wr_ready !== 1'b1) begin
            $display("fourstate: pcie_wr_ready not high %0d cycles after reset", INIT_LIMIT);
            failures = failures + 1;
        end else begin
            $display("fourstate: initialization ended after %0d cycles", cycles);
        end

        // Read IDENT, then run traffic
        @(negedge reg_clk);
        reg_req = 1'b1;
        for (int i = 0; i < RUN_CYCLES; i++) begin
            @(negedge clk);
            if (i >= RUN_CYCLES / 3)
                drive_traffic();
            if (reg_ack === 1'b1 && reg_req) begin
                reg_req = 1'b0;
                ident = reg_rdata;
            end
        end
        $display("fourstate: %0d cycles of traffic driven", RUN_CYCLES);

        // Check that the IDENT read was answered
        if (ident !== 32'h5349_0100) begin
            $display("fourstate: IDENT read returned %h", ident);
            failures = failures + 1;
        end

        if (checks == 0)
            $display("FOURSTATE FAIL no cycle was checked");
        else if (failures != 0)
            $display("FOURSTATE FAIL %0d of %0d cycles had an unknown control output", failures, checks);
        else
            $display("FOURSTATE PASS %0d cycles checked", checks);
        $finish;
    end

endmodule
