// Ingress decoder

module siov_ingress #(
    parameter int COMBINER_ENTRIES = 64
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         port_rst,
    input  logic         logic_rst,
    input  logic         init_busy,
    input  logic         pcie_wr_valid,
    output logic         pcie_wr_ready,
    input  logic [511:0] pcie_wr_data,
    input  logic [127:0] pcie_wr_hdr,
    input  logic [63:0]  pcie_wr_be,
    input  logic         pasid_start,
    input  logic         qdb_start,
    input  logic [2:0]   fifo_waiting,
    input  logic [7:0]   combiner_used,
    output logic [703:0] port_beat,
    output logic         port_enqueue,
    output logic         port_doorbell,
    output logic [7:0]   port_set,
    output logic [8:0]   port_queue,
    output logic         slot_pasid,
    output logic         slot_qdb,
    output logic         class_enqueue,
    output logic         class_doorbell,
    output logic [19:0]  class_pasid,
    output logic [8:0]   class_queue,
    output logic [15:0]  class_tail,
    output logic [8:0]   class_page,
    output logic         err_other
);

    // Port register
    logic         port_valid;
    logic         port_clk;
    logic [511:0] port_data;
    logic [127:0] port_hdr;
    logic [63:0]  port_be;

    siov_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (pcie_wr_valid & pcie_wr_ready),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_data <= pcie_wr_data;
        port_hdr <= pcie_wr_hdr;
        port_be <= pcie_wr_be;
    end

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= pcie_wr_valid & pcie_wr_ready;
        end
    end

    assign port_beat = {port_be, port_hdr, port_data};

    // Classify
    logic [23:0] address;
    logic [9:0]  length;
    logic [19:0] pasid;
    logic        doorbell_form;
    logic        enqueue_form;
    logic        other_form;

    assign address = port_hdr[23:0];
    assign length = port_hdr[73:64];
    assign pasid = port_hdr[94:75];

    assign doorbell_form = (address[23:21] == 3'b000) & (address[11:0] == 12'd0) & (length == 10'd1) & (port_be == 64'hF);
    assign enqueue_form = (address[23:21] == 3'b001) & (address[5:0] == 6'd0) & (length == 10'd16) & (&port_be) & port_hdr[74];
    assign other_form = ~doorbell_form & ~enqueue_form;

    assign port_doorbell = port_valid & doorbell_form;
    assign port_enqueue = port_valid & enqueue_form;
    assign port_queue = port_data[24:16];

    // Hash the PASID to its set
    assign port_set = pasid[7:0] ^ pasid[15:8] ^ {4'b0000, pasid[19:16]};

    // Classified stage
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            class_enqueue <= 1'b0;
            class_doorbell <= 1'b0;
            err_other <= 1'b0;
        end else begin
            class_enqueue <= port_enqueue;
            class_doorbell <= port_doorbell;
            err_other <= port_valid & other_form;
        end
    end

    always_ff @(posedge clk) begin
        class_pasid <= pasid;
        class_queue <= port_data[24:16];
        class_tail <= port_data[15:0];
        class_page <= address[20:12];
    end

    // Kinds one stage on, for credits
    logic checked_enqueue;
    logic checked_doorbell;

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            checked_enqueue <= 1'b0;
            checked_doorbell <= 1'b0;
        end else begin
            checked_enqueue <= class_enqueue;
            checked_doorbell <= class_doorbell;
        end
    end

    // Table access slots
    // An access takes the port stage in a cycle without a beat. While one waits behind a
    // beat, ready drops for one cycle so that the following cycle is free.
    logic access_wait;
    logic access_pasid;
    logic access_go;

    assign access_go = access_wait & ~port_valid;
    assign slot_pasid = access_go & access_pasid;
    assign slot_qdb = access_go & ~access_pasid;

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            access_wait <= 1'b0;
        end else if (pasid_start | qdb_start) begin
            access_wait <= 1'b1;
        end else if (access_go) begin
            access_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pasid_start | qdb_start) begin
            access_pasid <= pasid_start;
        end
    end

    // Plan ready
    // Count every beat that may still need a FIFO or combiner entry, including one that the
    // present ready may accept, and raise ready only if one more would still fit.
    logic [3:0] fifo_promised;
    logic [7:0] combiner_promised;
    logic       fifo_room;
    logic       combiner_room;
    logic       access_hold;

    assign fifo_promised = 4'(fifo_waiting) + 4'(checked_enqueue) + 4'(class_enqueue) + 4'(port_valid) + 4'(pcie_wr_ready);
    assign combiner_promised = combiner_used + 8'(checked_doorbell) + 8'(class_doorbell) + 8'(port_valid) + 8'(pcie_wr_ready);
    assign fifo_room = fifo_promised <= 4'd4;
    assign combiner_room = combiner_promised <= 8'(COMBINER_ENTRIES - 1);
    assign access_hold = access_wait & port_valid & pcie_wr_ready;

    always_ff @(posedge clk) begin
        if (port_rst) begin
            pcie_wr_ready <= 1'b0;
        end else begin
            pcie_wr_ready <= ~init_busy & fifo_room & combiner_room & ~access_hold;
        end
    end

endmodule
