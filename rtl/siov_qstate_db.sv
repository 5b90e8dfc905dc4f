// Queue state, doorbell half

module siov_qstate_db (
    input  logic        clk,
    input  logic        logic_rst,
    input  logic        init_busy,
    input  logic [6:0]  init_row,
    input  logic        port_doorbell,
    input  logic [8:0]  port_queue,
    input  logic        slot_qdb,
    input  logic        class_doorbell,
    input  logic [8:0]  class_queue,
    input  logic [15:0] class_tail,
    input  logic [8:0]  class_page,
    input  logic        qdb_start,
    input  logic        qdb_write,
    input  logic [8:0]  qdb_index,
    input  logic [31:0] qdb_wdata,
    output logic        qdb_done,
    output logic [31:0] qdb_rdata,
    output logic        push_valid,
    output logic [8:0]  push_queue,
    output logic [15:0] push_tail,
    output logic        purge_valid,
    output logic [8:0]  purge_queue,
    input  logic        purge_clear,
    output logic        err_disabled,
    output logic        err_not_owner,
    output logic        err_tail_range
);

    // Held register access
    logic        access_write;
    logic [8:0]  access_index;
    logic [31:0] access_data;
    logic        access_disables;

    always_ff @(posedge clk) begin
        if (qdb_start) begin
            access_write <= qdb_write;
            access_index <= qdb_index;
            access_data <= qdb_wdata;
        end
    end

    assign access_disables = access_write & ~access_data[30];

    // Row key, the file row above the file number
    logic       read_valid;
    logic [8:0] read_queue;
    logic [7:0] read_key;

    assign read_valid = port_doorbell | slot_qdb;
    assign read_queue = slot_qdb ? access_index : port_queue;
    assign read_key = {read_queue[8:2], read_queue[0]};

    // Pipeline registers
    logic        stage1_valid;
    logic        stage1_access;
    logic [7:0]  stage1_key;
    logic        stage1_half;
    logic [3:0]  row_source;

    logic        stage2_valid;
    logic [7:0]  stage2_key;
    logic        stage2_half;
    logic        stage2_write;
    logic [63:0] stage2_row;
    logic [63:0] stage2_result;

    logic [63:0] stage3_row;

    // Register files
    logic [63:0] file_rdata [2];
    logic [1:0]  file_read;
    logic [1:0]  file_write;
    logic [6:0]  write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;

    assign file_read[0] = read_valid & ~read_queue[0];
    assign file_read[1] = read_valid & read_queue[0];
    assign file_write[0] = init_busy | (stage2_write & ~stage2_key[0]);
    assign file_write[1] = init_busy | (stage2_write & stage2_key[0]);
    assign write_address = init_busy ? init_row : stage2_key[7:1];
    assign write_mask = init_busy ? {64{1'b1}} : (stage2_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});
    assign write_data = init_busy ? 64'd0 : stage2_result;

    siov_regfile_128x64 u_file0 (
        .clk           (clk),
        .read_enable   (file_read[0]),
        .read_address  (read_queue[8:2]),
        .read_data     (file_rdata[0]),
        .write_enable  (file_write[0]),
        .write_address (write_address),
        .write_mask    (write_mask),
        .write_data    (write_data)
    );

    siov_regfile_128x64 u_file1 (
        .clk           (clk),
        .read_enable   (file_read[1]),
        .read_address  (read_queue[8:2]),
        .read_data     (file_rdata[1]),
        .write_enable  (file_write[1]),
        .write_address (write_address),
        .write_mask    (write_mask),
        .write_data    (write_data)
    );

    // Read stage
    // Rows not yet in the file are taken from the two later stages, newest first. Whole rows
    // are forwarded because a file read during a write of the same row is undefined. The
    // source is chosen here, one-hot, so the file output meets a single select.
    logic forward_check;
    logic forward_written;

    assign forward_check = stage1_valid & (stage1_key == read_key);
    assign forward_written = stage2_valid & (stage2_key == read_key);

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            stage1_valid <= 1'b0;
            stage1_access <= 1'b0;
        end else begin
            stage1_valid <= read_valid;
            stage1_access <= slot_qdb;
        end
    end

    always_ff @(posedge clk) begin
        stage1_key <= read_key;
        stage1_half <= read_queue[1];
        row_source[0] <= ~forward_check & ~forward_written & ~read_queue[0];
        row_source[1] <= ~forward_check & ~forward_written & read_queue[0];
        row_source[2] <= forward_check;
        row_source[3] <= ~forward_check & forward_written;
    end

    // Select the current row
    logic [63:0] row;
    logic [31:0] entry;

    assign row = ({64{row_source[0]}} & file_rdata[0])
               | ({64{row_source[1]}} & file_rdata[1])
               | ({64{row_source[2]}} & stage2_result)
               | ({64{row_source[3]}} & stage3_row);

    assign entry = stage1_half ? row[63:32] : row[31:0];

    // Check the doorbell
    logic        fail_disabled;
    logic        fail_owner;
    logic        fail_range;
    logic [4:0]  log2size;
    logic [15:0] range_bits;
    logic        pass;

    assign log2size = entry[20:16];
    assign fail_disabled = ~entry[30];
    assign fail_owner = entry[29:21] != class_page;

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            range_bits[b] = class_tail[b] & (5'(b) >= log2size);
        end
    end

    assign fail_range = |range_bits;
    assign pass = class_doorbell & ~fail_disabled & ~fail_owner & ~fail_range;

    // Merge a register write into its half
    logic [63:0] row_written;

    always_comb begin
        row_written = row;
        if (stage1_access & access_write) begin
            if (stage1_half) begin
                row_written[63:32] = access_data;
            end else begin
                row_written[31:0] = access_data;
            end
        end
    end

    // Check stage
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            stage2_valid <= 1'b0;
            stage2_write <= 1'b0;
            push_valid <= 1'b0;
            purge_valid <= 1'b0;
            err_disabled <= 1'b0;
            err_not_owner <= 1'b0;
            err_tail_range <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_write <= pass | (stage1_access & access_write);
            push_valid <= pass;
            purge_valid <= stage1_access & access_disables;
            err_disabled <= class_doorbell & fail_disabled;
            err_not_owner <= class_doorbell & ~fail_disabled & fail_owner;
            err_tail_range <= class_doorbell & ~fail_disabled & ~fail_owner & fail_range;
        end
    end

    always_ff @(posedge clk) begin
        stage2_key <= stage1_key;
        stage2_half <= stage1_half;
        stage2_row <= row_written;
        push_queue <= stage1_access ? access_index : class_queue;
        push_tail <= class_tail;
    end

    assign purge_queue = push_queue;

    // Write the tail of a passing doorbell
    always_comb begin
        stage2_result = stage2_row;
        if (push_valid) begin
            if (stage2_half) begin
                stage2_result[47:32] = push_tail;
            end else begin
                stage2_result[15:0] = push_tail;
            end
        end
    end

    // Written stage
    always_ff @(posedge clk) begin
        stage3_row <= stage2_result;
    end

    // Answer the register access
    // A disabling write answers only when the combiner has no entry of its queue left
    // in the doorbell output register.
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            qdb_done <= 1'b0;
        end else begin
            qdb_done <= (stage1_access & ~access_disables) | purge_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_access & ~access_write) begin
            qdb_rdata <= entry;
        end
    end

endmodule
