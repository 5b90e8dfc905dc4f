// PASID lookup

module siov_lookup (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         logic_rst,
    input  logic         init_busy,
    input  logic [7:0]   init_row,
    input  logic         port_enqueue,
    input  logic [7:0]   port_set,
    input  logic [703:0] port_beat,
    input  logic         class_enqueue,
    input  logic [19:0]  class_pasid,
    input  logic         slot_pasid,
    input  logic         pasid_start,
    input  logic         pasid_write,
    input  logic [9:0]   pasid_index,
    input  logic [31:0]  pasid_wdata,
    output logic         pasid_done,
    output logic [31:0]  pasid_rdata,
    output logic         hit_valid,
    output logic [8:0]   hit_iface,
    output logic [703:0] hit_payload,
    output logic         err_pasid_miss,
    output logic         err_parity
);

    // Held register access
    logic        access_write;
    logic [9:0]  access_index;
    logic [31:0] access_data;

    always_ff @(posedge clk) begin
        if (pasid_start) begin
            access_write <= pasid_write;
            access_index <= pasid_index;
            access_data <= pasid_wdata;
        end
    end

    // Way ports
    logic [3:0]  way_enable;
    logic        way_write;
    logic [7:0]  way_address;
    logic [31:0] way_wdata;
    logic [31:0] way_rdata [4];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_enable[w] = init_busy | port_enqueue | (slot_pasid & (access_index[9:8] == 2'(w)));
        end
    end

    assign way_write = init_busy | (slot_pasid & access_write);
    assign way_address = init_busy ? init_row : (slot_pasid ? access_index[7:0] : port_set);
    assign way_wdata = init_busy ? 32'd0 : access_data;

    siov_sram_256x32 u_way0 (
        .clk        (clk),
        .enable     (way_enable[0]),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_wdata),
        .read_data  (way_rdata[0])
    );

    siov_sram_256x32 u_way1 (
        .clk        (clk),
        .enable     (way_enable[1]),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_wdata),
        .read_data  (way_rdata[1])
    );

    siov_sram_256x32 u_way2 (
        .clk        (clk),
        .enable     (way_enable[2]),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_wdata),
        .read_data  (way_rdata[2])
    );

    siov_sram_256x32 u_way3 (
        .clk        (clk),
        .enable     (way_enable[3]),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_wdata),
        .read_data  (way_rdata[3])
    );

    // Payload stages
    logic         payload_clk1;
    logic         payload_clk2;
    logic [703:0] payload1;

    siov_clock_gate u_payload_gate1 (
        .clk       (clk),
        .enable    (port_enqueue),
        .scan_en   (scan_en),
        .gated_clk (payload_clk1)
    );

    always_ff @(posedge payload_clk1) begin
        payload1 <= port_beat;
    end

    siov_clock_gate u_payload_gate2 (
        .clk       (clk),
        .enable    (class_enqueue),
        .scan_en   (scan_en),
        .gated_clk (payload_clk2)
    );

    always_ff @(posedge payload_clk2) begin
        hit_payload <= payload1;
    end

    // Track the access slot
    logic access_stage;

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            access_stage <= 1'b0;
        end else begin
            access_stage <= slot_pasid;
        end
    end

    // Compare and check parity on every way
    logic [3:0] way_parity;
    logic [3:0] way_hit;
    logic       parity_any;
    logic       hit_any;
    logic [8:0] first_iface;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_parity[w] = ^way_rdata[w][30:0];
            way_hit[w] = way_rdata[w][29] & (way_rdata[w][19:0] == class_pasid);
        end
    end

    assign parity_any = |way_parity;
    assign hit_any = |way_hit;

    // Take the lowest way that hits
    always_comb begin
        if (way_hit[0]) begin
            first_iface = way_rdata[0][28:20];
        end else if (way_hit[1]) begin
            first_iface = way_rdata[1][28:20];
        end else if (way_hit[2]) begin
            first_iface = way_rdata[2][28:20];
        end else begin
            first_iface = way_rdata[3][28:20];
        end
    end

    // Result stage
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            hit_valid <= 1'b0;
            err_parity <= 1'b0;
            err_pasid_miss <= 1'b0;
            pasid_done <= 1'b0;
        end else begin
            hit_valid <= class_enqueue & ~parity_any & hit_any;
            err_parity <= class_enqueue & parity_any;
            err_pasid_miss <= class_enqueue & ~parity_any & ~hit_any;
            pasid_done <= access_stage;
        end
    end

    always_ff @(posedge clk) begin
        hit_iface <= first_iface;
    end

    always_ff @(posedge clk) begin
        if (access_stage & ~access_write) begin
            pasid_rdata <= way_rdata[access_index[9:8]];
        end
    end

endmodule
