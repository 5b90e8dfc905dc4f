// East enqueue FIFO

module siov_enq_fifo (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         port_rst,
    input  logic         logic_rst,
    input  logic         push_valid,
    input  logic [703:0] push_payload,
    input  logic [8:0]   push_iface,
    output logic [2:0]   waiting,
    output logic         enq_valid,
    input  logic         enq_ready,
    output logic [703:0] enq_payload,
    output logic [8:0]   enq_iface
);

    // Five stored entries behind the head register
    localparam int DEPTH = 5;

    logic [712:0]     entry [DEPTH];
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] read_slot;
    logic [DEPTH-1:0] read_next;
    logic [2:0]       stored;

    logic         head_gen;
    logic         seen_gen;
    logic         offered;
    logic         taken;
    logic         candidate_valid;
    logic         head_load;
    logic         head_clk;
    logic [712:0] stored_head;
    logic [712:0] candidate;

    // Resolve the last edge's load
    // enq_ready drives only the head register, so the stored side learns of a load one
    // cycle later from the head's toggle bit and skips the entry the head already holds.
    assign taken = (head_gen ^ seen_gen) & offered;
    assign read_next = taken ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
    assign waiting = stored - 3'(taken);

    // Offer the oldest stored entry, or the incoming beat when none waits
    always_comb begin
        stored_head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            stored_head = stored_head | ({713{read_next[i]}} & entry[i]);
        end
    end

    assign candidate_valid = (waiting != 3'd0) | push_valid;
    assign candidate = (waiting != 3'd0) ? stored_head : {push_iface, push_payload};

    // Store every beat
    // A beat that goes straight to the head is stored too and skipped a cycle later,
    // which keeps the read side independent of enq_ready.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         entry_clk;
        logic [712:0] content;

        siov_clock_gate u_gate (
            .clk       (clk),
            .enable    (push_valid & write_slot[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            content <= {push_iface, push_payload};
        end

        assign entry[i] = content;
    end

    // Pointers and count
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            write_slot <= DEPTH'(1);
            read_slot <= DEPTH'(1);
            stored <= 3'd0;
            offered <= 1'b0;
            seen_gen <= 1'b0;
        end else begin
            if (push_valid) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            read_slot <= read_next;
            stored <= waiting + 3'(push_valid);
            offered <= candidate_valid;
            seen_gen <= head_gen;
        end
    end

    // Head register
    assign head_load = enq_ready | ~enq_valid;

    siov_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        {enq_iface, enq_payload} <= candidate;
    end

    always_ff @(posedge clk) begin
        if (port_rst) begin
            enq_valid <= 1'b0;
        end else if (head_load) begin
            enq_valid <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            head_gen <= 1'b0;
        end else if (head_load) begin
            head_gen <= ~head_gen;
        end
    end

    // Invariants
    never_overflows: assert property (@(posedge clk) disable iff (logic_rst) !push_valid || waiting < 3'(DEPTH));
    count_within_depth: assert property (@(posedge clk) disable iff (logic_rst) stored <= 3'(DEPTH));

endmodule
