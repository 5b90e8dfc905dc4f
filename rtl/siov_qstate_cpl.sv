// Queue state, completion half

module siov_qstate_cpl (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        port_rst,
    input  logic        logic_rst,
    input  logic        init_busy,
    input  logic [7:0]  init_row,
    input  logic        cpl_valid,
    output logic        cpl_ready,
    input  logic [15:0] cpl_event,
    input  logic        accept_allowed,
    output logic        port_holds_completion,
    output logic        read_holds_completion,
    output logic        update_holds_completion,
    output logic        interrupt_valid,
    output logic [9:0]  interrupt_vector,
    input  logic        qcpl_start,
    input  logic        qcpl_write,
    input  logic [8:0]  qcpl_index,
    input  logic [31:0] qcpl_wdata,
    output logic        qcpl_done,
    output logic [31:0] qcpl_rdata
);

    logic        port_valid_q;
    logic        ready_seen_q;
    logic [15:0] port_event_q;
    logic        access_start_q;
    logic        access_write_q;
    logic [8:0]  access_index_q;
    logic [31:0] access_wdata_q;
    logic        access_token_q;
    logic        access_slot_q;
    logic        port_completion;
    logic        schedule;
    logic [8:0]  slot_queue;
    logic        slot_valid;
    logic        read_valid_q;
    logic        read_completion_q;
    logic        read_write_q;
    logic [8:0]  read_queue_q;
    logic [6:0]  read_count_q;
    logic        update_valid_q;
    logic        update_completion_q;
    logic        update_write_q;
    logic [8:0]  update_queue_q;
    logic [6:0]  update_count_q;
    logic [63:0] update_row_q;
    logic        update_clk;
    logic        written_valid_q;
    logic [6:0]  written_address_q;
    logic        written_file_q;
    logic [63:0] written_row_q;
    logic        written_clk;
    logic [63:0] file_row [2];
    logic [63:0] read_row;
    logic        forward_update;
    logic        forward_written;
    logic [31:0] update_word;
    logic [15:0] size_mask;
    logic [15:0] head_next;
    logic [31:0] word_next;
    logic [63:0] row_next;
    logic        update_writes;
    logic [1:0]  file_read;
    logic [1:0]  file_write;
    logic [6:0]  write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;

    // Register the completion port
    always_ff @(posedge clk) begin
        port_valid_q <= cpl_valid;
        port_event_q <= cpl_event;
    end

    always_ff @(posedge clk) begin
        if (logic_rst)
            ready_seen_q <= 1'b0;
        else
            ready_seen_q <= cpl_ready;
    end

    assign port_completion = port_valid_q & ready_seen_q;

    // Capture the table access
    // Write, index and data are held from start to done, so they are captured every cycle.
    always_ff @(posedge clk) begin
        access_write_q <= qcpl_write;
        access_index_q <= qcpl_index;
        access_wdata_q <= qcpl_wdata;
    end

    // Open a slot in the completion stream
    // Ready falls on the scheduling edge, so the port register is empty one cycle later and
    // the access takes that position in the pipeline.
    assign schedule = access_start_q & !init_busy;

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            access_start_q <= 1'b0;
            access_token_q <= 1'b0;
            access_slot_q <= 1'b0;
        end else begin
            access_start_q <= qcpl_start;
            access_token_q <= schedule;
            access_slot_q <= access_token_q;
        end
    end

    always_ff @(posedge clk) begin
        if (port_rst)
            cpl_ready <= 1'b0;
        else
            cpl_ready <= !init_busy & !schedule & accept_allowed;
    end

    // Read the row
    assign slot_valid = port_completion | access_slot_q;
    assign slot_queue = access_slot_q ? access_index_q : port_event_q[8:0];
    assign file_read[0] = slot_valid & !slot_queue[0];
    assign file_read[1] = slot_valid & slot_queue[0];

    always_ff @(posedge clk) begin
        if (logic_rst)
            read_valid_q <= 1'b0;
        else
            read_valid_q <= slot_valid;
    end

    always_ff @(posedge clk) begin
        read_completion_q <= port_completion;
        read_write_q <= access_slot_q & access_write_q;
        read_queue_q <= slot_queue;
        read_count_q <= port_event_q[15:9];
    end

    // Forward rows not yet readable from the file
    // A read on the edge of a write to the same row returns undefined data, and the
    // other half of the row may belong to another queue, so whole rows are forwarded.
    assign forward_update = update_valid_q & update_writes
                          & (update_queue_q[8:2] == read_queue_q[8:2]) & (update_queue_q[0] == read_queue_q[0]);
    assign forward_written = written_valid_q
                           & (written_address_q == read_queue_q[8:2]) & (written_file_q == read_queue_q[0]);

    always_comb begin
        read_row = read_queue_q[0] ? file_row[1] : file_row[0];
        if (forward_update)
            read_row = row_next;
        else if (forward_written)
            read_row = written_row_q;
    end

    siov_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (read_valid_q),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    always_ff @(posedge update_clk) begin
        update_row_q <= read_row;
    end

    always_ff @(posedge clk) begin
        if (logic_rst)
            update_valid_q <= 1'b0;
        else
            update_valid_q <= read_valid_q;
    end

    always_ff @(posedge clk) begin
        update_completion_q <= read_completion_q;
        update_write_q <= read_write_q;
        update_queue_q <= read_queue_q;
        update_count_q <= read_count_q;
    end

    // Advance the head
    assign update_word = update_queue_q[1] ? update_row_q[63:32] : update_row_q[31:0];
    assign size_mask = (update_word[20:16] >= 5'd16) ? 16'hFFFF : ((16'd1 << update_word[20:16]) - 16'd1);
    assign head_next = (update_word[15:0] + {9'd0, update_count_q}) & size_mask;

    always_comb begin
        word_next = update_word;
        if (update_write_q)
            word_next = access_wdata_q;
        else if (update_completion_q)
            word_next = {update_word[31:16], head_next};
    end

    assign row_next = update_queue_q[1] ? {word_next, update_row_q[31:0]} : {update_row_q[63:32], word_next};
    assign update_writes = update_completion_q | update_write_q;

    // Pass enabled interrupts on
    assign interrupt_valid = update_valid_q & update_completion_q & update_word[31];
    assign interrupt_vector = update_word[30:21];

    // Write the half back
    assign file_write[0] = init_busy | (update_valid_q & update_writes & !update_queue_q[0]);
    assign file_write[1] = init_busy | (update_valid_q & update_writes & update_queue_q[0]);
    assign write_address = init_busy ? init_row[6:0] : update_queue_q[8:2];
    assign write_mask = (init_busy | update_queue_q[1]) ? {{32{1'b1}}, {32{init_busy}}} : {32'd0, {32{1'b1}}};
    assign write_data = init_busy ? 64'd0 : row_next;

    siov_regfile_128x64 u_file0 (
        .clk           (clk),
        .read_enable   (file_read[0]),
        .read_address  (slot_queue[8:2]),
        .read_data     (file_row[0]),
        .write_enable  (file_write[0]),
        .write_address (write_address),
        .write_mask    (write_mask),
        .write_data    (write_data)
    );

    siov_regfile_128x64 u_file1 (
        .clk           (clk),
        .read_enable   (file_read[1]),
        .read_address  (slot_queue[8:2]),
        .read_data     (file_row[1]),
        .write_enable  (file_write[1]),
        .write_address (write_address),
        .write_mask    (write_mask),
        .write_data    (write_data)
    );

    // Keep the row just written
    siov_clock_gate u_written_gate (
        .clk       (clk),
        .enable    (update_valid_q & update_writes),
        .scan_en   (scan_en),
        .gated_clk (written_clk)
    );

    always_ff @(posedge written_clk) begin
        written_address_q <= update_queue_q[8:2];
        written_file_q <= update_queue_q[0];
        written_row_q <= row_next;
    end

    always_ff @(posedge clk) begin
        if (logic_rst)
            written_valid_q <= 1'b0;
        else
            written_valid_q <= update_valid_q & update_writes;
    end

    // Return the access
    always_ff @(posedge clk) begin
        if (logic_rst)
            qcpl_done <= 1'b0;
        else
            qcpl_done <= update_valid_q & !update_completion_q;
    end

    always_ff @(posedge clk) begin
        if (update_valid_q & !update_completion_q)
            qcpl_rdata <= update_word;
    end

    // Report completions in flight
    assign port_holds_completion = port_completion;
    assign read_holds_completion = read_valid_q & read_completion_q;
    assign update_holds_completion = update_valid_q & update_completion_q;

    // Check the slot plan
    assert property (@(posedge clk) disable iff (logic_rst) !(port_completion & access_slot_q));

endmodule
