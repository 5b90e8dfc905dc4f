// Interrupt generator

module siov_irq #(
    parameter int MSI_ENTRIES = 8,
    parameter int LANE_DEPTH = 2,
    parameter int ORDER_BITS = 8,
    localparam int LANE_BITS = $clog2(LANE_DEPTH + 1),
    localparam int MSI_BITS = $clog2(MSI_ENTRIES + 1)
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 logic_rst,
    input  logic                 init_busy,
    input  logic [7:0]           init_row,
    input  logic                 cpl_ready,
    input  logic                 port_holds_completion,
    input  logic                 read_holds_completion,
    input  logic                 update_holds_completion,
    input  logic                 interrupt_valid,
    input  logic [9:0]           interrupt_vector,
    output logic                 accept_allowed,
    input  logic [1:0]           accepted,
    input  logic [1:0]           sent,
    output logic                 lane_push,
    output logic [95:0]          lane_message,
    input  logic [LANE_BITS-1:0] lane_used,
    input  logic                 msg_start,
    input  logic                 msg_write,
    input  logic [11:0]          msg_index,
    input  logic [31:0]          msg_wdata,
    output logic                 msg_done,
    output logic [31:0]          msg_rdata,
    input  logic                 pend_start,
    input  logic                 pend_write,
    input  logic [4:0]           pend_index,
    input  logic [31:0]          pend_wdata,
    output logic                 pend_done,
    output logic [31:0]          pend_rdata
);

    typedef enum logic [2:0] {
        OP_COMPLETION,
        OP_READ,
        OP_WRITE,
        OP_PENDING,
        OP_SCAN,
        OP_RETRY
    } op_t;

    typedef enum logic [1:0] {
        SCAN_IDLE,
        SCAN_WAIT,
        SCAN_BITS
    } scan_t;

    logic                 msg_start_q;
    logic                 msg_write_q;
    logic [11:0]          msg_index_q;
    logic [31:0]          msg_wdata_q;
    logic                 pend_start_q;
    logic                 pend_write_q;
    logic [4:0]           pend_index_q;
    logic                 schedule;
    logic                 hold;
    logic                 unmask;
    logic [3:0]           token_q;
    logic                 token_message_q;
    logic                 token_credit_q;
    logic                 no_credit_q;
    logic [MSI_BITS+2:0]  promised;
    logic                 credit_free;
    logic                 block;
    logic                 slot_free;
    logic                 scan_inject;
    logic                 retry_inject;
    logic [31:0]          retry_word_q;
    scan_t                scan_state_q;
    logic [31:0]          scan_bits_q;
    logic [4:0]           scan_word_q;
    logic [4:0]           retry_word_first;
    logic [4:0]           scan_bit_first;
    logic                 entry_valid;
    op_t                  entry_kind;
    logic [9:0]           entry_vector;
    logic                 entry_credit;
    logic                 entry_reads;
    logic                 fetch_valid_q;
    op_t                  fetch_kind_q;
    logic [9:0]           fetch_vector_q;
    logic                 fetch_credit_q;
    logic                 fetch_writes;
    logic                 decide_valid_q;
    op_t                  decide_kind_q;
    logic [9:0]           decide_vector_q;
    logic                 decide_credit_q;
    logic [127:0]         decide_entry_q;
    logic                 decide_clk;
    logic [31:0]          decide_word_q;
    logic                 forward_hit_q;
    logic [4:0]           forward_bit_q;
    logic                 forward_value_q;
    logic [31:0]          decide_word;
    logic                 pending_bit;
    logic                 masked;
    logic                 msi_push;
    logic                 pending_update;
    logic                 pending_value;
    logic                 retry_set;
    logic [31:0]          fetch_word;
    logic [127:0]         bank_row [4];
    logic [127:0]         fetch_row;
    logic [127:0]         merged_row [4];
    logic [3:0]           bank_enable;
    logic [3:0]           bank_write;
    logic [7:0]           bank_address;
    logic [MSI_BITS-1:0]  msi_used;

    // Capture the table accesses
    // Write, index and data are held from start to done, so they are captured every cycle.
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            msg_start_q <= 1'b0;
            pend_start_q <= 1'b0;
        end else begin
            msg_start_q <= msg_start;
            pend_start_q <= pend_start;
        end
    end

    always_ff @(posedge clk) begin
        msg_write_q <= msg_write;
        msg_index_q <= msg_index;
        msg_wdata_q <= msg_wdata;
        pend_write_q <= pend_write;
        pend_index_q <= pend_index;
    end

    // Count the MSI slots promised
    // Completions in flight, accesses holding a slot and the queue itself all count, and a
    // completion that needs no MSI returns its slot when it leaves the pipeline.
    assign promised = (MSI_BITS + 3)'(cpl_ready)
                    + (MSI_BITS + 3)'(port_holds_completion)
                    + (MSI_BITS + 3)'(read_holds_completion)
                    + (MSI_BITS + 3)'(interrupt_valid)
                    + (MSI_BITS + 3)'((token_q != '0) & token_credit_q)
                    + (MSI_BITS + 3)'(fetch_valid_q & fetch_credit_q)
                    + (MSI_BITS + 3)'(decide_valid_q & decide_credit_q)
                    + (MSI_BITS + 3)'(msi_used);
    assign credit_free = promised < (MSI_BITS + 3)'(MSI_ENTRIES);

    // Hold completions behind a vector left for retry
    // A mask clear that found no room keeps its cause ahead of every later completion, so
    // completions wait until the retry set has been sent.
    assign block = no_credit_q
                 | (retry_word_q != '0)
                 | (scan_state_q != SCAN_IDLE)
                 | (fetch_valid_q & ((fetch_kind_q == OP_SCAN) | (fetch_kind_q == OP_RETRY)))
                 | (decide_valid_q & ((decide_kind_q == OP_SCAN) | (decide_kind_q == OP_RETRY)));

    // Open a slot in the completion stream
    // Ready falls on the scheduling edge and, for a write, on the next one too. The token
    // then reaches the table on the edge the missing completion would have.
    assign schedule = (msg_start_q | (pend_start_q & !pend_write_q)) & !init_busy;
    assign hold = schedule | (token_q[0] & token_message_q & msg_write_q);
    assign unmask = msg_write_q & (msg_index_q[1:0] == 2'd3) & !msg_wdata_q[0];
    assign accept_allowed = !hold & !block & credit_free;

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            token_q <= '0;
            no_credit_q <= 1'b0;
        end else begin
            token_q <= {token_q[2:0], schedule};
            if (schedule & msg_start_q & unmask & (block | !credit_free))
                no_credit_q <= 1'b1;
            else if (decide_valid_q & (decide_kind_q == OP_WRITE))
                no_credit_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (schedule) begin
            token_message_q <= msg_start_q;
            token_credit_q <= msg_start_q & unmask & !block & credit_free;
        end
    end

    // Inject retry work into free slots
    // Completions already accepted go first, so that a retry never passes an older cause.
    assign slot_free = !interrupt_valid
                     & !token_q[3]
                     & !(fetch_valid_q & (fetch_kind_q == OP_WRITE))
                     & !port_holds_completion
                     & !read_holds_completion
                     & !update_holds_completion;
    assign scan_inject = slot_free & (scan_state_q == SCAN_IDLE) & (retry_word_q != '0);
    assign retry_inject = slot_free & (scan_state_q == SCAN_BITS) & (scan_bits_q != '0) & credit_free;

    always_comb begin
        retry_word_first = '0;
        for (int i = 31; i >= 0; i--) begin
            if (retry_word_q[i])
                retry_word_first = 5'(i);
        end
    end

    always_comb begin
        scan_bit_first = '0;
        for (int i = 31; i >= 0; i--) begin
            if (scan_bits_q[i])
                scan_bit_first = 5'(i);
        end
    end

    // Choose the operation for the table slot
    always_comb begin
        entry_valid = 1'b1;
        entry_kind = OP_COMPLETION;
        entry_vector = interrupt_vector;
        entry_credit = 1'b1;
        if (interrupt_valid) begin
            entry_kind = OP_COMPLETION;
        end else if (token_q[3]) begin
            entry_credit = token_credit_q;
            if (!token_message_q) begin
                entry_kind = OP_PENDING;
                entry_vector = {pend_index_q, 5'd0};
            end else if (msg_write_q) begin
                entry_kind = OP_WRITE;
                entry_vector = msg_index_q[11:2];
            end else begin
                entry_kind = OP_READ;
                entry_vector = msg_index_q[11:2];
            end
        end else if (scan_inject) begin
            entry_kind = OP_SCAN;
            entry_vector = {retry_word_first, 5'd0};
            entry_credit = 1'b0;
        end else if (retry_inject) begin
            entry_kind = OP_RETRY;
            entry_vector = {scan_word_q, scan_bit_first};
        end else begin
            entry_valid = 1'b0;
            entry_credit = 1'b0;
        end
    end

    assign entry_reads = entry_valid & (entry_kind != OP_PENDING) & (entry_kind != OP_SCAN);

    // Read the message entry
    always_ff @(posedge clk) begin
        if (logic_rst)
            fetch_valid_q <= 1'b0;
        else
            fetch_valid_q <= entry_valid;
    end

    always_ff @(posedge clk) begin
        fetch_kind_q <= entry_kind;
        fetch_vector_q <= entry_vector;
        fetch_credit_q <= entry_credit;
    end

    // Write the merged entry back in the next slot
    assign fetch_writes = fetch_valid_q & (fetch_kind_q == OP_WRITE);
    assign bank_address = init_busy ? init_row : fetch_writes ? fetch_vector_q[9:2] : entry_vector[9:2];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        for (genvar w = 0; w < 4; w++) begin : g_word
            assign merged_row[b][32*w +: 32] = (msg_index_q[1:0] == 2'(w)) ? msg_wdata_q : bank_row[b][32*w +: 32];
        end

        assign bank_write[b] = init_busy | (fetch_writes & (fetch_vector_q[1:0] == 2'(b)));
        assign bank_enable[b] = bank_write[b] | (entry_reads & (entry_vector[1:0] == 2'(b)));
    end

    siov_sram_256x128 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address),
        .write_data (init_busy ? 128'd0 : merged_row[0]),
        .read_data  (bank_row[0])
    );

    siov_sram_256x128 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address),
        .write_data (init_busy ? 128'd0 : merged_row[1]),
        .read_data  (bank_row[1])
    );

    siov_sram_256x128 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address),
        .write_data (init_busy ? 128'd0 : merged_row[2]),
        .read_data  (bank_row[2])
    );

    siov_sram_256x128 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address),
        .write_data (init_busy ? 128'd0 : merged_row[3]),
        .read_data  (bank_row[3])
    );

    // Capture the entry and the pending word
    // The pending word is read from the flops before the deciding stage writes them, so a
    // change made on the same edge is forwarded as a single bit.
    assign fetch_row = bank_row[fetch_vector_q[1:0]];

    siov_irq_pending u_pending (
        .clk           (clk),
        .scan_en       (scan_en),
        .init_busy     (init_busy),
        .read_word     (fetch_vector_q[9:5]),
        .read_bits     (fetch_word),
        .update        (pending_update),
        .update_vector (decide_vector_q),
        .update_value  (pending_value)
    );

    siov_clock_gate u_decide_gate (
        .clk       (clk),
        .enable    (fetch_valid_q),
        .scan_en   (scan_en),
        .gated_clk (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
        decide_entry_q <= fetch_row;
        decide_word_q <= fetch_word;
        decide_kind_q <= fetch_kind_q;
        decide_vector_q <= fetch_vector_q;
        decide_credit_q <= fetch_credit_q;
        forward_hit_q <= pending_update & (decide_vector_q[9:5] == fetch_vector_q[9:5]);
        forward_bit_q <= decide_vector_q[4:0];
        forward_value_q <= pending_value;
    end

    always_ff @(posedge clk) begin
        if (logic_rst)
            decide_valid_q <= 1'b0;
        else
            decide_valid_q <= fetch_valid_q;
    end

    // Test mask and pending bit together
    always_comb begin
        decide_word = decide_word_q;
        if (forward_hit_q)
            decide_word[forward_bit_q] = forward_value_q;
    end

    assign pending_bit = decide_word[decide_vector_q[4:0]];
    assign masked = decide_entry_q[96];

    always_comb begin
        msi_push = 1'b0;
        pending_update = 1'b0;
        pending_value = 1'b0;
        retry_set = 1'b0;
        if (decide_valid_q) begin
            case (decide_kind_q)
                OP_COMPLETION: begin
                    msi_push = !masked;
                    pending_update = masked | pending_bit;
                    pending_value = masked;
                end
                OP_WRITE: begin
                    msi_push = unmask & pending_bit & decide_credit_q;
                    pending_update = msi_push;
                    retry_set = unmask & pending_bit & !decide_credit_q;
                end
                OP_RETRY: begin
                    msi_push = !masked & pending_bit;
                    pending_update = msi_push;
                end
                default: begin
                end
            endcase
        end
    end

    // Queue the MSI write
    siov_msi_order #(
        .ENTRIES    (MSI_ENTRIES),
        .LANE_DEPTH (LANE_DEPTH),
        .ORDER_BITS (ORDER_BITS)
    ) u_order (
        .clk          (clk),
        .scan_en      (scan_en),
        .logic_rst    (logic_rst),
        .accepted     (accepted),
        .sent         (sent),
        .push         (msi_push),
        .push_message (decide_entry_q[95:0]),
        .used         (msi_used),
        .lane_push    (lane_push),
        .lane_message (lane_message),
        .lane_used    (lane_used)
    );

    // Track the retry set
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            retry_word_q <= '0;
            scan_state_q <= SCAN_IDLE;
        end else begin
            if (retry_set)
                retry_word_q[decide_vector_q[9:5]] <= 1'b1;
            if (decide_valid_q & (decide_kind_q == OP_SCAN))
                retry_word_q[decide_vector_q[9:5]] <= 1'b0;
            case (scan_state_q)
                SCAN_IDLE: begin
                    if (scan_inject)
                        scan_state_q <= SCAN_WAIT;
                end
                SCAN_WAIT: begin
                    if (decide_valid_q & (decide_kind_q == OP_SCAN))
                        scan_state_q <= SCAN_BITS;
                end
                default: begin
                    if (scan_bits_q == '0)
                        scan_state_q <= SCAN_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (decide_valid_q & (decide_kind_q == OP_SCAN)) begin
            scan_bits_q <= decide_word;
            scan_word_q <= decide_vector_q[9:5];
        end else if (retry_inject) begin
            scan_bits_q[scan_bit_first] <= 1'b0;
        end
    end

    // Return the accesses
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            msg_done <= 1'b0;
            pend_done <= 1'b0;
        end else begin
            msg_done <= decide_valid_q & ((decide_kind_q == OP_READ) | (decide_kind_q == OP_WRITE));
            pend_done <= (decide_valid_q & (decide_kind_q == OP_PENDING)) | (pend_start_q & pend_write_q);
        end
    end

    always_ff @(posedge clk) begin
        if (decide_valid_q & (decide_kind_q == OP_READ))
            msg_rdata <= decide_entry_q[32*msg_index_q[1:0] +: 32];
        if (decide_valid_q & (decide_kind_q == OP_PENDING))
            pend_rdata <= decide_word;
    end

    // Check the slot plan and the credits
    assert property (@(posedge clk) disable iff (logic_rst) !(interrupt_valid & token_q[3]));
    assert property (@(posedge clk) disable iff (logic_rst) !(fetch_writes & entry_valid));
    assert property (@(posedge clk) disable iff (logic_rst) !msi_push || decide_credit_q);

endmodule
