// Scalable IOV interface engine

module siov_engine #(
    parameter int COMBINER_ENTRIES = 32
) (
    input  logic         clk,
    input  logic         reg_clk,
    input  logic         rst_n,
    input  logic         reg_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic         pcie_wr_valid,
    output logic         pcie_wr_ready,
    input  logic [511:0] pcie_wr_data,
    input  logic [127:0] pcie_wr_hdr,
    input  logic [63:0]  pcie_wr_be,

    output logic         pcie_rq0_valid,
    input  logic         pcie_rq0_ready,
    output logic [159:0] pcie_rq0_data,
    output logic         pcie_rq1_valid,
    input  logic         pcie_rq1_ready,
    output logic [159:0] pcie_rq1_data,
    output logic         pcie_rq2_valid,
    input  logic         pcie_rq2_ready,
    output logic [159:0] pcie_rq2_data,

    output logic         enq_valid,
    input  logic         enq_ready,
    output logic [703:0] enq_payload,
    output logic [8:0]   enq_iface,

    input  logic         dma0_valid,
    output logic         dma0_ready,
    input  logic [127:0] dma0_hdr,
    input  logic         dma1_valid,
    output logic         dma1_ready,
    input  logic [127:0] dma1_hdr,

    output logic         db_valid,
    input  logic         db_ready,
    output logic [31:0]  db_data,

    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [15:0]  cpl_event,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata
);

    logic        port_rst;
    logic        logic_rst;
    logic        reg_port_rst;
    logic        reg_logic_rst;
    logic        init_busy;
    logic [7:0]  init_row;

    logic        request_level;
    logic        hold_write;
    logic [15:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        ack_level;
    logic [31:0] read_hold;

    logic        pasid_start;
    logic        pasid_write;
    logic [9:0]  pasid_index;
    logic [31:0] pasid_wdata;
    logic        pasid_done;
    logic [31:0] pasid_rdata;
    logic        qdb_start;
    logic        qdb_write;
    logic [8:0]  qdb_index;
    logic [31:0] qdb_wdata;
    logic        qdb_done;
    logic [31:0] qdb_rdata;
    logic        ctx_start;
    logic        ctx_write;
    logic [8:0]  ctx_index;
    logic [31:0] ctx_wdata;
    logic        ctx_done;
    logic [31:0] ctx_rdata;
    logic        qcpl_start;
    logic        qcpl_write;
    logic [8:0]  qcpl_index;
    logic [31:0] qcpl_wdata;
    logic        qcpl_done;
    logic [31:0] qcpl_rdata;
    logic        msg_start;
    logic        msg_write;
    logic [11:0] msg_index;
    logic [31:0] msg_wdata;
    logic        msg_done;
    logic [31:0] msg_rdata;
    logic        pend_start;
    logic        pend_write;
    logic [4:0]  pend_index;
    logic [31:0] pend_wdata;
    logic        pend_done;
    logic [31:0] pend_rdata;

    logic        err_pasid_miss;
    logic        err_parity;
    logic        err_not_owner;
    logic        err_disabled;
    logic        err_tail_range;
    logic        err_other;
    logic [7:0]  combiner_used;

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Reset synchronizers
    siov_reset_sync u_core_reset (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .port_rst  (port_rst),
        .logic_rst (logic_rst)
    );

    siov_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .reset_n   (reg_rst_n),
        .test_mode (test_mode),
        .port_rst  (reg_port_rst),
        .logic_rst (reg_logic_rst)
    );

    // Table initialization
    siov_init u_init (
        .clk       (clk),
        .logic_rst (logic_rst),
        .init_busy (init_busy),
        .init_row  (init_row)
    );

    // Ingress, lookup and doorbells
    siov_ingress_path #(
        .COMBINER_ENTRIES (COMBINER_ENTRIES)
    ) u_ingress_path (
        .clk            (clk),
        .scan_en        (scan_en),
        .port_rst       (port_rst),
        .logic_rst      (logic_rst),
        .init_busy      (init_busy),
        .init_row       (init_row),
        .pcie_wr_valid  (pcie_wr_valid),
        .pcie_wr_ready  (pcie_wr_ready),
        .pcie_wr_data   (pcie_wr_data),
        .pcie_wr_hdr    (pcie_wr_hdr),
        .pcie_wr_be     (pcie_wr_be),
        .enq_valid      (enq_valid),
        .enq_ready      (enq_ready),
        .enq_payload    (enq_payload),
        .enq_iface      (enq_iface),
        .db_valid       (db_valid),
        .db_ready       (db_ready),
        .db_data        (db_data),
        .pasid_start    (pasid_start),
        .pasid_write    (pasid_write),
        .pasid_index    (pasid_index),
        .pasid_wdata    (pasid_wdata),
        .pasid_done     (pasid_done),
        .pasid_rdata    (pasid_rdata),
        .qdb_start      (qdb_start),
        .qdb_write      (qdb_write),
        .qdb_index      (qdb_index),
        .qdb_wdata      (qdb_wdata),
        .qdb_done       (qdb_done),
        .qdb_rdata      (qdb_rdata),
        .err_pasid_miss (err_pasid_miss),
        .err_parity     (err_parity),
        .err_not_owner  (err_not_owner),
        .err_disabled   (err_disabled),
        .err_tail_range (err_tail_range),
        .err_other      (err_other),
        .combiner_used  (combiner_used)
    );

    // DMA tagging, completions and interrupts
    siov_egress_path u_egress_path (
        .clk            (clk),
        .scan_en        (scan_en),
        .port_rst       (port_rst),
        .logic_rst      (logic_rst),
        .init_busy      (init_busy),
        .init_row       (init_row),
        .dma0_valid     (dma0_valid),
        .dma0_ready     (dma0_ready),
        .dma0_hdr       (dma0_hdr),
        .dma1_valid     (dma1_valid),
        .dma1_ready     (dma1_ready),
        .dma1_hdr       (dma1_hdr),
        .pcie_rq0_valid (pcie_rq0_valid),
        .pcie_rq0_ready (pcie_rq0_ready),
        .pcie_rq0_data  (pcie_rq0_data),
        .pcie_rq1_valid (pcie_rq1_valid),
        .pcie_rq1_ready (pcie_rq1_ready),
        .pcie_rq1_data  (pcie_rq1_data),
        .pcie_rq2_valid (pcie_rq2_valid),
        .pcie_rq2_ready (pcie_rq2_ready),
        .pcie_rq2_data  (pcie_rq2_data),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_event      (cpl_event),
        .ctx_start      (ctx_start),
        .ctx_write      (ctx_write),
        .ctx_index      (ctx_index),
        .ctx_wdata      (ctx_wdata),
        .ctx_done       (ctx_done),
        .ctx_rdata      (ctx_rdata),
        .qcpl_start     (qcpl_start),
        .qcpl_write     (qcpl_write),
        .qcpl_index     (qcpl_index),
        .qcpl_wdata     (qcpl_wdata),
        .qcpl_done      (qcpl_done),
        .qcpl_rdata     (qcpl_rdata),
        .msg_start      (msg_start),
        .msg_write      (msg_write),
        .msg_index      (msg_index),
        .msg_wdata      (msg_wdata),
        .msg_done       (msg_done),
        .msg_rdata      (msg_rdata),
        .pend_start     (pend_start),
        .pend_write     (pend_write),
        .pend_index     (pend_index),
        .pend_wdata     (pend_wdata),
        .pend_done      (pend_done),
        .pend_rdata     (pend_rdata)
    );

    // Register port, reg_clk side
    siov_reg_front u_reg_front (
        .reg_clk       (reg_clk),
        .scan_en       (scan_en),
        .port_rst      (reg_port_rst),
        .logic_rst     (reg_logic_rst),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .request_level (request_level),
        .hold_write    (hold_write),
        .hold_addr     (hold_addr),
        .hold_wdata    (hold_wdata),
        .ack_level     (ack_level),
        .read_hold     (read_hold)
    );

    // Register port, core side
    siov_reg_engine #(
        .COMBINER_ENTRIES (COMBINER_ENTRIES)
    ) u_reg_engine (
        .clk            (clk),
        .scan_en        (scan_en),
        .logic_rst      (logic_rst),
        .init_busy      (init_busy),
        .request_level  (request_level),
        .hold_write     (hold_write),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .ack_level      (ack_level),
        .read_hold      (read_hold),
        .pasid_start    (pasid_start),
        .pasid_write    (pasid_write),
        .pasid_index    (pasid_index),
        .pasid_wdata    (pasid_wdata),
        .pasid_done     (pasid_done),
        .pasid_rdata    (pasid_rdata),
        .qdb_start      (qdb_start),
        .qdb_write      (qdb_write),
        .qdb_index      (qdb_index),
        .qdb_wdata      (qdb_wdata),
        .qdb_done       (qdb_done),
        .qdb_rdata      (qdb_rdata),
        .ctx_start      (ctx_start),
        .ctx_write      (ctx_write),
        .ctx_index      (ctx_index),
        .ctx_wdata      (ctx_wdata),
        .ctx_done       (ctx_done),
        .ctx_rdata      (ctx_rdata),
        .qcpl_start     (qcpl_start),
        .qcpl_write     (qcpl_write),
        .qcpl_index     (qcpl_index),
        .qcpl_wdata     (qcpl_wdata),
        .qcpl_done      (qcpl_done),
        .qcpl_rdata     (qcpl_rdata),
        .msg_start      (msg_start),
        .msg_write      (msg_write),
        .msg_index      (msg_index),
        .msg_wdata      (msg_wdata),
        .msg_done       (msg_done),
        .msg_rdata      (msg_rdata),
        .pend_start     (pend_start),
        .pend_write     (pend_write),
        .pend_index     (pend_index),
        .pend_wdata     (pend_wdata),
        .pend_done      (pend_done),
        .pend_rdata     (pend_rdata),
        .err_pasid_miss (err_pasid_miss),
        .err_parity     (err_parity),
        .err_not_owner  (err_not_owner),
        .err_disabled   (err_disabled),
        .err_tail_range (err_tail_range),
        .err_other      (err_other),
        .combiner_used  (combiner_used)
    );

endmodule
