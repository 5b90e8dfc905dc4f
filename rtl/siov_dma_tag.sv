// DMA request tagging, both ports

module siov_dma_tag #(
    parameter int LANE_DEPTH = 6,
    localparam int COUNT_BITS = $clog2(LANE_DEPTH + 1)
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  port_rst,
    input  logic                  logic_rst,
    input  logic                  init_busy,
    input  logic [7:0]            init_row,
    input  logic                  dma0_valid,
    output logic                  dma0_ready,
    input  logic [127:0]          dma0_hdr,
    input  logic                  dma1_valid,
    output logic                  dma1_ready,
    input  logic [127:0]          dma1_hdr,
    output logic [1:0]            accepted,
    output logic [1:0]            lane_push,
    output logic [159:0]          lane0_data,
    output logic [159:0]          lane1_data,
    input  logic [COUNT_BITS-1:0] lane0_used,
    input  logic [COUNT_BITS-1:0] lane1_used,
    input  logic                  ctx_start,
    input  logic                  ctx_write,
    input  logic [8:0]            ctx_index,
    input  logic [31:0]           ctx_wdata,
    output logic                  ctx_done,
    output logic [31:0]           ctx_rdata
);

    logic [1:0]            port_valid_q;
    logic [1:0]            ready_seen_q;
    logic [1:0]            port_clk;
    logic [1:0]            read_valid_q;
    logic [1:0]            read_clk;
    logic [1:0]            tag_valid_q;
    logic [159:0]          tag_request [2];
    logic [1:0]            tag_clk;
    logic [63:0]           context_row [2];
    logic [31:0]           context_entry [2];
    logic [31:0]           tag [2];
    logic [1:0]            ready;
    logic [1:0]            ready_next;
    logic [127:0]          port_header [2];
    logic [COUNT_BITS-1:0] lane_used [2];
    logic [COUNT_BITS+1:0] promised [2];
    logic                  access_start_q;
    logic                  access_write_q;
    logic [8:0]            access_index_q;
    logic [31:0]           access_wdata_q;
    logic [2:0]            access_stage_q;
    logic                  schedule;
    logic                  hold;
    logic                  access_read;
    logic                  access_write;
    logic [63:0]           merged_row;
    logic [1:0]            sram_enable;
    logic                  sram_write;
    logic [7:0]            sram_address [2];
    logic [63:0]           sram_write_data;

    assign ready = {dma1_ready, dma0_ready};
    assign port_header[0] = dma0_hdr;
    assign port_header[1] = dma1_hdr;
    assign lane_used[0] = lane0_used;
    assign lane_used[1] = lane1_used;

    // Capture the table access
    // Write, index and data are held from start to done, so they are captured every cycle.
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            access_start_q <= 1'b0;
            access_stage_q <= '0;
        end else begin
            access_start_q <= ctx_start;
            access_stage_q <= {access_stage_q[1:0], schedule};
        end
    end

    always_ff @(posedge clk) begin
        access_write_q <= ctx_write;
        access_index_q <= ctx_index;
        access_wdata_q <= ctx_wdata;
    end

    // Take the slots from both ports
    // Ready falls on the scheduling edge, so the SRAM is free two edges later for the read
    // and, for a write, three edges later for the merged write.
    assign schedule = access_start_q & !init_busy;
    assign hold = schedule | (access_stage_q[0] & access_write_q);
    assign access_read = access_stage_q[1];
    assign access_write = access_stage_q[2] & access_write_q;

    // Plan ready from the slots already promised
    for (genvar p = 0; p < 2; p++) begin : g_credit
        assign promised[p] = (COUNT_BITS + 2)'(ready[p])
                           + (COUNT_BITS + 2)'(accepted[p])
                           + (COUNT_BITS + 2)'(read_valid_q[p])
                           + (COUNT_BITS + 2)'(tag_valid_q[p])
                           + (COUNT_BITS + 2)'(lane_used[p]);
        assign ready_next[p] = !init_busy & !hold & (promised[p] < (COUNT_BITS + 2)'(LANE_DEPTH));
    end

    always_ff @(posedge clk) begin
        if (port_rst) begin
            dma0_ready <= 1'b0;
            dma1_ready <= 1'b0;
        end else begin
            dma0_ready <= ready_next[0];
            dma1_ready <= ready_next[1];
        end
    end

    // Register the ports
    always_ff @(posedge clk) begin
        port_valid_q <= {dma1_valid, dma0_valid};
    end

    always_ff @(posedge clk) begin
        if (logic_rst)
            ready_seen_q <= '0;
        else
            ready_seen_q <= ready;
    end

    assign accepted = port_valid_q & ready_seen_q;

    for (genvar p = 0; p < 2; p++) begin : g_port
        logic [127:0] port_header_q;
        logic [127:0] read_header_q;
        logic [159:0] tag_data_q;

        siov_clock_gate u_port_gate (
            .clk       (clk),
            .enable    (ready[p]),
            .scan_en   (scan_en),
            .gated_clk (port_clk[p])
        );

        always_ff @(posedge port_clk[p]) begin
            port_header_q <= port_header[p];
        end

        // Carry the header beside the SRAM read
        siov_clock_gate u_read_gate (
            .clk       (clk),
            .enable    (accepted[p]),
            .scan_en   (scan_en),
            .gated_clk (read_clk[p])
        );

        always_ff @(posedge read_clk[p]) begin
            read_header_q <= port_header_q;
        end

        // Form the tag
        assign context_entry[p] = read_header_q[75] ? context_row[p][63:32] : context_row[p][31:0];
        assign tag[p] = context_entry[p][20] ? {context_entry[p][31:21], 1'b1, context_entry[p][19:0]} : 32'd0;

        siov_clock_gate u_tag_gate (
            .clk       (clk),
            .enable    (read_valid_q[p]),
            .scan_en   (scan_en),
            .gated_clk (tag_clk[p])
        );

        always_ff @(posedge tag_clk[p]) begin
            tag_data_q <= {tag[p], read_header_q};
        end

        assign tag_request[p] = tag_data_q;

        // Address the context copy
        assign sram_address[p] = init_busy ? init_row
                               : (access_read | access_write) ? access_index_q[8:1]
                               : port_header_q[83:76];
    end

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            read_valid_q <= '0;
            tag_valid_q <= '0;
        end else begin
            read_valid_q <= accepted;
            tag_valid_q <= read_valid_q;
        end
    end

    assign lane_push = tag_valid_q;
    assign lane0_data = tag_request[0];
    assign lane1_data = tag_request[1];

    // Merge the written entry into its row
    assign merged_row = access_index_q[0] ? {access_wdata_q, context_row[0][31:0]}
                                          : {context_row[0][63:32], access_wdata_q};

    // Drive both context copies
    // The access reads copy 0 only, and a write goes to both copies in the same slot.
    assign sram_enable[0] = init_busy | accepted[0] | access_read | access_write;
    assign sram_enable[1] = init_busy | accepted[1] | access_write;
    assign sram_write = init_busy | access_write;
    assign sram_write_data = init_busy ? 64'd0 : merged_row;

    siov_sram_256x64 u_context0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write),
        .address    (sram_address[0]),
        .write_data (sram_write_data),
        .read_data  (context_row[0])
    );

    siov_sram_256x64 u_context1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write),
        .address    (sram_address[1]),
        .write_data (sram_write_data),
        .read_data  (context_row[1])
    );

    // Return the access
    always_ff @(posedge clk) begin
        if (logic_rst)
            ctx_done <= 1'b0;
        else
            ctx_done <= access_stage_q[2];
    end

    always_ff @(posedge clk) begin
        if (access_stage_q[2])
            ctx_rdata <= access_index_q[0] ? context_row[0][63:32] : context_row[0][31:0];
    end

    // Check the slot plan
    assert property (@(posedge clk) disable iff (logic_rst) !(access_read | access_write) || (accepted == 2'b00));

endmodule
