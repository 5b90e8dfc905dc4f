// Ingress path

module siov_ingress_path #(
    parameter int COMBINER_ENTRIES = 64
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         port_rst,
    input  logic         logic_rst,
    input  logic         init_busy,
    input  logic [7:0]   init_row,
    input  logic         pcie_wr_valid,
    output logic         pcie_wr_ready,
    input  logic [511:0] pcie_wr_data,
    input  logic [127:0] pcie_wr_hdr,
    input  logic [63:0]  pcie_wr_be,
    output logic         enq_valid,
    input  logic         enq_ready,
    output logic [703:0] enq_payload,
    output logic [8:0]   enq_iface,
    output logic         db_valid,
    input  logic         db_ready,
    output logic [31:0]  db_data,
    input  logic         pasid_start,
    input  logic         pasid_write,
    input  logic [9:0]   pasid_index,
    input  logic [31:0]  pasid_wdata,
    output logic         pasid_done,
    output logic [31:0]  pasid_rdata,
    input  logic         qdb_start,
    input  logic         qdb_write,
    input  logic [8:0]   qdb_index,
    input  logic [31:0]  qdb_wdata,
    output logic         qdb_done,
    output logic [31:0]  qdb_rdata,
    output logic         err_pasid_miss,
    output logic         err_parity,
    output logic         err_not_owner,
    output logic         err_disabled,
    output logic         err_tail_range,
    output logic         err_other,
    output logic [7:0]   combiner_used
);

    // Port stage
    logic [703:0] port_beat;
    logic         port_enqueue;
    logic         port_doorbell;
    logic [7:0]   port_set;
    logic [8:0]   port_queue;
    logic         slot_pasid;
    logic         slot_qdb;

    // Classified stage
    logic         class_enqueue;
    logic         class_doorbell;
    logic [19:0]  class_pasid;
    logic [8:0]   class_queue;
    logic [15:0]  class_tail;
    logic [8:0]   class_page;

    // Enqueue results
    logic         hit_valid;
    logic [8:0]   hit_iface;
    logic [703:0] hit_payload;
    logic [2:0]   fifo_waiting;

    // Doorbell results
    logic         push_valid;
    logic [8:0]   push_queue;
    logic [15:0]  push_tail;
    logic         purge_valid;
    logic [8:0]   purge_queue;
    logic         purge_clear;

    siov_ingress #(
        .COMBINER_ENTRIES (COMBINER_ENTRIES)
    ) u_ingress (
        .clk            (clk),
        .scan_en        (scan_en),
        .port_rst       (port_rst),
        .logic_rst      (logic_rst),
        .init_busy      (init_busy),
        .pcie_wr_valid  (pcie_wr_valid),
        .pcie_wr_ready  (pcie_wr_ready),
        .pcie_wr_data   (pcie_wr_data),
        .pcie_wr_hdr    (pcie_wr_hdr),
        .pcie_wr_be     (pcie_wr_be),
        .pasid_start    (pasid_start),
        .qdb_start      (qdb_start),
        .fifo_waiting   (fifo_waiting),
        .combiner_used  (combiner_used),
        .port_beat      (port_beat),
        .port_enqueue   (port_enqueue),
        .port_doorbell  (port_doorbell),
        .port_set       (port_set),
        .port_queue     (port_queue),
        .slot_pasid     (slot_pasid),
        .slot_qdb       (slot_qdb),
        .class_enqueue  (class_enqueue),
        .class_doorbell (class_doorbell),
        .class_pasid    (class_pasid),
        .class_queue    (class_queue),
        .class_tail     (class_tail),
        .class_page     (class_page),
        .err_other      (err_other)
    );

    siov_lookup u_lookup (
        .clk            (clk),
        .scan_en        (scan_en),
        .logic_rst      (logic_rst),
        .init_busy      (init_busy),
        .init_row       (init_row),
        .port_enqueue   (port_enqueue),
        .port_set       (port_set),
        .port_beat      (port_beat),
        .class_enqueue  (class_enqueue),
        .class_pasid    (class_pasid),
        .slot_pasid     (slot_pasid),
        .pasid_start    (pasid_start),
        .pasid_write    (pasid_write),
        .pasid_index    (pasid_index),
        .pasid_wdata    (pasid_wdata),
        .pasid_done     (pasid_done),
        .pasid_rdata    (pasid_rdata),
        .hit_valid      (hit_valid),
        .hit_iface      (hit_iface),
        .hit_payload    (hit_payload),
        .err_pasid_miss (err_pasid_miss),
        .err_parity     (err_parity)
    );

    siov_enq_fifo u_enq_fifo (
        .clk          (clk),
        .scan_en      (scan_en),
        .port_rst     (port_rst),
        .logic_rst    (logic_rst),
        .push_valid   (hit_valid),
        .push_payload (hit_payload),
        .push_iface   (hit_iface),
        .waiting      (fifo_waiting),
        .enq_valid    (enq_valid),
        .enq_ready    (enq_ready),
        .enq_payload  (enq_payload),
        .enq_iface    (enq_iface)
    );

    siov_qstate_db u_qstate_db (
        .clk            (clk),
        .logic_rst      (logic_rst),
        .init_busy      (init_busy),
        .init_row       (init_row[6:0]),
        .port_doorbell  (port_doorbell),
        .port_queue     (port_queue),
        .slot_qdb       (slot_qdb),
        .class_doorbell (class_doorbell),
        .class_queue    (class_queue),
        .class_tail     (class_tail),
        .class_page     (class_page),
        .qdb_start      (qdb_start),
        .qdb_write      (qdb_write),
        .qdb_index      (qdb_index),
        .qdb_wdata      (qdb_wdata),
        .qdb_done       (qdb_done),
        .qdb_rdata      (qdb_rdata),
        .push_valid     (push_valid),
        .push_queue     (push_queue),
        .push_tail      (push_tail),
        .purge_valid    (purge_valid),
        .purge_queue    (purge_queue),
        .purge_clear    (purge_clear),
        .err_disabled   (err_disabled),
        .err_not_owner  (err_not_owner),
        .err_tail_range (err_tail_range)
    );

    siov_combiner #(
        .COMBINER_ENTRIES (COMBINER_ENTRIES)
    ) u_combiner (
        .clk         (clk),
        .scan_en     (scan_en),
        .port_rst    (port_rst),
        .logic_rst   (logic_rst),
        .push_valid  (push_valid),
        .push_queue  (push_queue),
        .push_tail   (push_tail),
        .next_queue  (class_queue),
        .purge_valid (purge_valid),
        .purge_queue (purge_queue),
        .purge_clear (purge_clear),
        .db_valid    (db_valid),
        .db_ready    (db_ready),
        .db_data     (db_data),
        .used_count  (combiner_used)
    );

endmodule
