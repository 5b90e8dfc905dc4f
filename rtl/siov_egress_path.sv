// Egress path

module siov_egress_path (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         port_rst,
    input  logic         logic_rst,
    input  logic         init_busy,
    input  logic [7:0]   init_row,
    input  logic         dma0_valid,
    output logic         dma0_ready,
    input  logic [127:0] dma0_hdr,
    input  logic         dma1_valid,
    output logic         dma1_ready,
    input  logic [127:0] dma1_hdr,
    output logic         pcie_rq0_valid,
    input  logic         pcie_rq0_ready,
    output logic [159:0] pcie_rq0_data,
    output logic         pcie_rq1_valid,
    input  logic         pcie_rq1_ready,
    output logic [159:0] pcie_rq1_data,
    output logic         pcie_rq2_valid,
    input  logic         pcie_rq2_ready,
    output logic [159:0] pcie_rq2_data,
    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [15:0]  cpl_event,
    input  logic         ctx_start,
    input  logic         ctx_write,
    input  logic [8:0]   ctx_index,
    input  logic [31:0]  ctx_wdata,
    output logic         ctx_done,
    output logic [31:0]  ctx_rdata,
    input  logic         qcpl_start,
    input  logic         qcpl_write,
    input  logic [8:0]   qcpl_index,
    input  logic [31:0]  qcpl_wdata,
    output logic         qcpl_done,
    output logic [31:0]  qcpl_rdata,
    input  logic         msg_start,
    input  logic         msg_write,
    input  logic [11:0]  msg_index,
    input  logic [31:0]  msg_wdata,
    output logic         msg_done,
    output logic [31:0]  msg_rdata,
    input  logic         pend_start,
    input  logic         pend_write,
    input  logic [4:0]   pend_index,
    input  logic [31:0]  pend_wdata,
    output logic         pend_done,
    output logic [31:0]  pend_rdata
);

    localparam int DMA_LANE_DEPTH = 6;
    localparam int MSI_LANE_DEPTH = 2;
    localparam int DMA_LANE_BITS = $clog2(DMA_LANE_DEPTH + 1);
    localparam int MSI_LANE_BITS = $clog2(MSI_LANE_DEPTH + 1);

    logic [1:0]               accepted;
    logic [1:0]               lane_push;
    logic [159:0]             lane0_data;
    logic [159:0]             lane1_data;
    logic [DMA_LANE_BITS-1:0] lane0_used;
    logic [DMA_LANE_BITS-1:0] lane1_used;
    logic [1:0]               sent;
    logic                     accept_allowed;
    logic                     port_holds_completion;
    logic                     read_holds_completion;
    logic                     update_holds_completion;
    logic                     interrupt_valid;
    logic [9:0]               interrupt_vector;
    logic                     msi_push;
    logic [95:0]              msi_message;
    logic [MSI_LANE_BITS-1:0] msi_lane_used;
    logic [95:0]              msi_lane_data;

    // DMA tagging
    siov_dma_tag #(
        .LANE_DEPTH (DMA_LANE_DEPTH)
    ) u_dma (
        .clk        (clk),
        .scan_en    (scan_en),
        .port_rst   (port_rst),
        .logic_rst  (logic_rst),
        .init_busy  (init_busy),
        .init_row   (init_row),
        .dma0_valid (dma0_valid),
        .dma0_ready (dma0_ready),
        .dma0_hdr   (dma0_hdr),
        .dma1_valid (dma1_valid),
        .dma1_ready (dma1_ready),
        .dma1_hdr   (dma1_hdr),
        .accepted   (accepted),
        .lane_push  (lane_push),
        .lane0_data (lane0_data),
        .lane1_data (lane1_data),
        .lane0_used (lane0_used),
        .lane1_used (lane1_used),
        .ctx_start  (ctx_start),
        .ctx_write  (ctx_write),
        .ctx_index  (ctx_index),
        .ctx_wdata  (ctx_wdata),
        .ctx_done   (ctx_done),
        .ctx_rdata  (ctx_rdata)
    );

    // Tagged request lanes
    siov_egress_lane #(
        .WIDTH (160),
        .DEPTH (DMA_LANE_DEPTH)
    ) u_lane0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .port_rst  (port_rst),
        .logic_rst (logic_rst),
        .push      (lane_push[0]),
        .push_data (lane0_data),
        .used      (lane0_used),
        .sent      (sent[0]),
        .out_valid (pcie_rq0_valid),
        .out_ready (pcie_rq0_ready),
        .out_data  (pcie_rq0_data)
    );

    siov_egress_lane #(
        .WIDTH (160),
        .DEPTH (DMA_LANE_DEPTH)
    ) u_lane1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .port_rst  (port_rst),
        .logic_rst (logic_rst),
        .push      (lane_push[1]),
        .push_data (lane1_data),
        .used      (lane1_used),
        .sent      (sent[1]),
        .out_valid (pcie_rq1_valid),
        .out_ready (pcie_rq1_ready),
        .out_data  (pcie_rq1_data)
    );

    // Completion half of the queue state
    siov_qstate_cpl u_qstate_cpl (
        .clk                     (clk),
        .scan_en                 (scan_en),
        .port_rst                (port_rst),
        .logic_rst               (logic_rst),
        .init_busy               (init_busy),
        .init_row                (init_row),
        .cpl_valid               (cpl_valid),
        .cpl_ready               (cpl_ready),
        .cpl_event               (cpl_event),
        .accept_allowed          (accept_allowed),
        .port_holds_completion   (port_holds_completion),
        .read_holds_completion   (read_holds_completion),
        .update_holds_completion (update_holds_completion),
        .interrupt_valid         (interrupt_valid),
        .interrupt_vector        (interrupt_vector),
        .qcpl_start              (qcpl_start),
        .qcpl_write              (qcpl_write),
        .qcpl_index              (qcpl_index),
        .qcpl_wdata              (qcpl_wdata),
        .qcpl_done               (qcpl_done),
        .qcpl_rdata              (qcpl_rdata)
    );

    // Interrupt generator
    siov_irq #(
        .LANE_DEPTH (MSI_LANE_DEPTH)
    ) u_irq (
        .clk                     (clk),
        .scan_en                 (scan_en),
        .logic_rst               (logic_rst),
        .init_busy               (init_busy),
        .init_row                (init_row),
        .cpl_ready               (cpl_ready),
        .port_holds_completion   (port_holds_completion),
        .read_holds_completion   (read_holds_completion),
        .update_holds_completion (update_holds_completion),
        .interrupt_valid         (interrupt_valid),
        .interrupt_vector        (interrupt_vector),
        .accept_allowed          (accept_allowed),
        .accepted                (accepted),
        .sent                    (sent),
        .lane_push               (msi_push),
        .lane_message            (msi_message),
        .lane_used               (msi_lane_used),
        .msg_start               (msg_start),
        .msg_write               (msg_write),
        .msg_index               (msg_index),
        .msg_wdata               (msg_wdata),
        .msg_done                (msg_done),
        .msg_rdata               (msg_rdata),
        .pend_start              (pend_start),
        .pend_write              (pend_write),
        .pend_index              (pend_index),
        .pend_wdata              (pend_wdata),
        .pend_done               (pend_done),
        .pend_rdata              (pend_rdata)
    );

    // MSI lane
    // Only the message address and data are stored. Length 1, the write flag and the zero
    // bits are constant in the request.
    siov_egress_lane #(
        .WIDTH (96),
        .DEPTH (MSI_LANE_DEPTH)
    ) u_lane2 (
        .clk       (clk),
        .scan_en   (scan_en),
        .port_rst  (port_rst),
        .logic_rst (logic_rst),
        .push      (msi_push),
        .push_data (msi_message),
        .used      (msi_lane_used),
        .sent      (),
        .out_valid (pcie_rq2_valid),
        .out_ready (pcie_rq2_ready),
        .out_data  (msi_lane_data)
    );

    assign pcie_rq2_data = {msi_lane_data[95:64], 53'd0, 1'b1, 10'd1, msi_lane_data[63:0]};

endmodule
