// Register access engine

module siov_reg_engine #(
    parameter int COMBINER_ENTRIES = 64
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        logic_rst,
    input  logic        init_busy,
    input  logic        request_level,
    input  logic        hold_write,
    input  logic [15:0] hold_addr,
    input  logic [31:0] hold_wdata,
    output logic        ack_level,
    output logic [31:0] read_hold,
    output logic        pasid_start,
    output logic        pasid_write,
    output logic [9:0]  pasid_index,
    output logic [31:0] pasid_wdata,
    input  logic        pasid_done,
    input  logic [31:0] pasid_rdata,
    output logic        qdb_start,
    output logic        qdb_write,
    output logic [8:0]  qdb_index,
    output logic [31:0] qdb_wdata,
    input  logic        qdb_done,
    input  logic [31:0] qdb_rdata,
    output logic        ctx_start,
    output logic        ctx_write,
    output logic [8:0]  ctx_index,
    output logic [31:0] ctx_wdata,
    input  logic        ctx_done,
    input  logic [31:0] ctx_rdata,
    output logic        qcpl_start,
    output logic        qcpl_write,
    output logic [8:0]  qcpl_index,
    output logic [31:0] qcpl_wdata,
    input  logic        qcpl_done,
    input  logic [31:0] qcpl_rdata,
    output logic        msg_start,
    output logic        msg_write,
    output logic [11:0] msg_index,
    output logic [31:0] msg_wdata,
    input  logic        msg_done,
    input  logic [31:0] msg_rdata,
    output logic        pend_start,
    output logic        pend_write,
    output logic [4:0]  pend_index,
    output logic [31:0] pend_wdata,
    input  logic        pend_done,
    input  logic [31:0] pend_rdata,
    input  logic        err_pasid_miss,
    input  logic        err_parity,
    input  logic        err_not_owner,
    input  logic        err_disabled,
    input  logic        err_tail_range,
    input  logic        err_other,
    input  logic [7:0]  combiner_used
);

    localparam logic [31:0] IDENT = 32'h5349_0100;
    localparam int COUNTERS = 6;
    localparam logic [7:0] ENTRIES = 8'(COMBINER_ENTRIES);

    typedef enum logic [1:0] {
        IDLE,
        CONFIRM,
        ACCESS,
        ACKED
    } state_t;

    state_t                    state_q;
    logic [1:0]                confirm_count_q;
    logic                      dropped_q;
    logic                      request_seen;
    logic                      copy;
    logic                      begin_access;
    logic                      finish;
    logic                      access_clk;
    logic                      access_write_q;
    logic [15:0]               access_addr_q;
    logic [31:0]               access_wdata_q;
    logic                      target_pasid_q;
    logic                      target_qdb_q;
    logic                      target_ctx_q;
    logic                      target_qcpl_q;
    logic                      target_msg_q;
    logic                      target_pend_q;
    logic                      target_local_q;
    logic                      select_ident_q;
    logic                      select_combiner_q;
    logic [COUNTERS-1:0]       select_counter_q;
    logic                      decode_pasid;
    logic                      decode_qdb;
    logic                      decode_ctx;
    logic                      decode_qcpl;
    logic                      decode_msg;
    logic                      decode_pending;
    logic                      decode_counter;
    logic                      decode_table;
    logic                      local_done_q;
    logic                      table_done;
    logic [31:0]               table_rdata;
    logic [31:0]               local_rdata;
    logic                      read_clk;
    logic [31:0]               read_data_q;
    logic                      ack_q;
    logic [COUNTERS-1:0]       error_q;
    logic [COUNTERS-1:0]       counter_clear;
    logic [COUNTERS-1:0][15:0] counter_q;
    logic [7:0]                combiner_used_q;
    logic [6:0]                starts;

    // Synchronize the request level
    siov_sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    assign copy = (state_q == IDLE) & request_seen & !init_busy;
    assign begin_access = (state_q == CONFIRM) & request_seen & (confirm_count_q == 2'd2);
    assign finish = (state_q == ACCESS) & (table_done | local_done_q);

    // Sequence one access at a time
    // The fields are copied when the level is first seen, and the access starts only if the
    // level is still high three cycles later, so that fields caught while a register-port
    // reset drops the level are never used.
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            state_q <= IDLE;
            confirm_count_q <= 2'd0;
            dropped_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    confirm_count_q <= 2'd0;
                    if (copy)
                        state_q <= CONFIRM;
                end
                CONFIRM: begin
                    confirm_count_q <= confirm_count_q + 2'd1;
                    dropped_q <= 1'b0;
                    if (!request_seen)
                        state_q <= IDLE;
                    else if (begin_access)
                        state_q <= ACCESS;
                end
                ACCESS: begin
                    if (!request_seen)
                        dropped_q <= 1'b1;
                    if (finish & request_seen & !dropped_q) begin
                        ack_q <= 1'b1;
                        state_q <= ACKED;
                    end else if (finish) begin
                        state_q <= IDLE;
                    end
                end
                ACKED: begin
                    if (!request_seen) begin
                        ack_q <= 1'b0;
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Copy the held fields
    siov_clock_gate u_access_gate (
        .clk       (clk),
        .enable    (copy),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write_q <= hold_write;
        access_addr_q <= hold_addr;
        access_wdata_q <= hold_wdata;
    end

    // Decode the address
    assign decode_pasid = access_addr_q[15:10] == 6'h04;
    assign decode_qdb = access_addr_q[15:9] == 7'h10;
    assign decode_qcpl = access_addr_q[15:9] == 7'h12;
    assign decode_ctx = access_addr_q[15:9] == 7'h18;
    assign decode_msg = access_addr_q[15:12] == 4'h4;
    assign decode_pending = access_addr_q[15:5] == 11'h008;
    assign decode_counter = (access_addr_q[15:3] == 13'h0002) & (access_addr_q[2:0] < 3'(COUNTERS));
    assign decode_table = decode_pasid | decode_qdb | decode_qcpl | decode_ctx | decode_msg | (decode_pending & !access_write_q);

    // Register the target while confirming
    always_ff @(posedge clk) begin
        if (state_q == CONFIRM) begin
            target_pasid_q <= decode_pasid;
            target_qdb_q <= decode_qdb;
            target_qcpl_q <= decode_qcpl;
            target_ctx_q <= decode_ctx;
            target_msg_q <= decode_msg;
            target_pend_q <= decode_pending & !access_write_q;
            target_local_q <= !decode_table;
            select_ident_q <= access_addr_q == 16'h0000;
            select_combiner_q <= access_addr_q == 16'h0001;
            for (int i = 0; i < COUNTERS; i++)
                select_counter_q[i] <= decode_counter & (access_addr_q[2:0] == 3'(i));
        end
    end

    // Start a table access, or finish a local one in the next cycle
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            pasid_start <= 1'b0;
            qdb_start <= 1'b0;
            qcpl_start <= 1'b0;
            ctx_start <= 1'b0;
            msg_start <= 1'b0;
            pend_start <= 1'b0;
            local_done_q <= 1'b0;
        end else begin
            pasid_start <= begin_access & target_pasid_q;
            qdb_start <= begin_access & target_qdb_q;
            qcpl_start <= begin_access & target_qcpl_q;
            ctx_start <= begin_access & target_ctx_q;
            msg_start <= begin_access & target_msg_q;
            pend_start <= begin_access & target_pend_q;
            local_done_q <= begin_access & target_local_q;
        end
    end

    // Drive the table interfaces from the copied fields
    assign pasid_write = access_write_q;
    assign pasid_index = access_addr_q[9:0];
    assign pasid_wdata = access_wdata_q;
    assign qdb_write = access_write_q;
    assign qdb_index = access_addr_q[8:0];
    assign qdb_wdata = access_wdata_q;
    assign qcpl_write = access_write_q;
    assign qcpl_index = access_addr_q[8:0];
    assign qcpl_wdata = access_wdata_q;
    assign ctx_write = access_write_q;
    assign ctx_index = access_addr_q[8:0];
    assign ctx_wdata = access_wdata_q;
    assign msg_write = access_write_q;
    assign msg_index = access_addr_q[11:0];
    assign msg_wdata = access_wdata_q;
    assign pend_write = access_write_q;
    assign pend_index = access_addr_q[4:0];
    assign pend_wdata = access_wdata_q;

    // Select the answer
    assign table_done = (target_pasid_q & pasid_done)
                      | (target_qdb_q & qdb_done)
                      | (target_qcpl_q & qcpl_done)
                      | (target_ctx_q & ctx_done)
                      | (target_msg_q & msg_done)
                      | (target_pend_q & pend_done);

    assign table_rdata = ({32{target_pasid_q}} & pasid_rdata)
                       | ({32{target_qdb_q}} & qdb_rdata)
                       | ({32{target_qcpl_q}} & qcpl_rdata)
                       | ({32{target_ctx_q}} & ctx_rdata)
                       | ({32{target_msg_q}} & msg_rdata)
                       | ({32{target_pend_q}} & pend_rdata);

    always_comb begin
        local_rdata = 32'd0;
        if (select_ident_q)
            local_rdata = IDENT;
        if (select_combiner_q)
            local_rdata = {8'd0, combiner_used_q, 8'd0, ENTRIES};
        for (int i = 0; i < COUNTERS; i++) begin
            if (select_counter_q[i])
                local_rdata = {16'd0, counter_q[i]};
        end
    end

    // Hold the read data behind the acknowledge
    siov_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (finish),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_q <= target_local_q ? local_rdata : table_rdata;
    end

    // Register the error pulses and the combiner fill
    always_ff @(posedge clk) begin
        if (logic_rst)
            error_q <= '0;
        else
            error_q <= {err_other, err_tail_range, err_disabled, err_not_owner, err_parity, err_pasid_miss};
    end

    always_ff @(posedge clk) begin
        combiner_used_q <= combiner_used;
    end

    // Count errors, saturating, and clear on a write
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        assign counter_clear[i] = begin_access & target_local_q & access_write_q & select_counter_q[i];

        always_ff @(posedge clk) begin
            if (logic_rst)
                counter_q[i] <= 16'd0;
            else if (counter_clear[i])
                counter_q[i] <= 16'd0;
            else if (error_q[i] & (counter_q[i] != 16'hFFFF))
                counter_q[i] <= counter_q[i] + 16'd1;
        end
    end

    assign ack_level = ack_q;
    assign read_hold = read_data_q;

    // Check one access at a time
    assign starts = {pasid_start, qdb_start, qcpl_start, ctx_start, msg_start, pend_start, local_done_q};

    assert property (@(posedge clk) disable iff (logic_rst) (starts & (starts - 7'd1)) == 7'd0);

endmodule
