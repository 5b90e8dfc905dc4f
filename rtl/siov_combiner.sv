// Doorbell combiner

module siov_combiner #(
    parameter int COMBINER_ENTRIES = 64
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        port_rst,
    input  logic        logic_rst,
    input  logic        push_valid,
    input  logic [8:0]  push_queue,
    input  logic [15:0] push_tail,
    input  logic [8:0]  next_queue,
    input  logic        purge_valid,
    input  logic [8:0]  purge_queue,
    output logic        purge_clear,
    output logic        db_valid,
    input  logic        db_ready,
    output logic [31:0] db_data,
    output logic [7:0]  used_count
);

    localparam int ENTRIES = COMBINER_ENTRIES;

    // Entry state
    logic [ENTRIES-1:0] used;
    logic [ENTRIES-1:0] live;
    logic [ENTRIES-1:0] newest;
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] same_as_next;
    logic [8:0]         entry_queue [ENTRIES];
    logic [15:0]        entry_tail [ENTRIES];
    logic [6:0]         entry_count [ENTRIES];

    // Ring pointers, one-hot
    logic [ENTRIES-1:0] head_slot;
    logic [ENTRIES-1:0] free_slot;
    logic [ENTRIES-1:0] last_slot;
    logic [ENTRIES-1:0] head_next;
    logic [ENTRIES-1:0] alloc_slot;

    // Issue handshake
    logic output_gen;
    logic seen_gen;
    logic offered;
    logic taken;
    logic provisional;
    logic cancel;
    logic output_load;

    // Per-entry decisions
    logic [ENTRIES-1:0] present;
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] full;
    logic [ENTRIES-1:0] merge;
    logic [ENTRIES-1:0] offer;
    logic [ENTRIES-1:0] drop;
    logic [ENTRIES-1:0] allocate;
    logic [ENTRIES-1:0] release_slot;
    logic [ENTRIES-1:0] supersede;
    logic [ENTRIES-1:0] purge_hit;
    logic               merge_any;
    logic               offer_any;
    logic               drop_any;
    logic               collide;
    logic               alloc;
    logic [31:0]        candidate;

    // Purge tracking
    logic       purge_pending;
    logic [8:0] purge_target;

    // Resolve the last edge's issue
    // The output register is loaded by db_ready alone, so whether the offered entry
    // left is learned one cycle later from its toggle bit.
    assign taken = (output_gen ^ seen_gen) & offered;
    assign cancel = provisional & ~taken;
    assign last_slot = {free_slot[0], free_slot[ENTRIES-1:1]};
    assign head_next = taken ? {head_slot[ENTRIES-2:0], head_slot[ENTRIES-1]} : head_slot;
    assign alloc_slot = cancel ? last_slot : free_slot;

    // Match, offer and drop per entry
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            present[i] = used[i] & ~(taken & head_slot[i]) & ~(cancel & last_slot[i]);
            match[i] = present[i] & live[i] & newest[i] & same_as_next[i];
            full[i] = &entry_count[i];
            merge[i] = push_valid & match[i] & ~full[i];
            offer[i] = head_next[i] & present[i] & live[i] & eligible[i];
            drop[i] = head_next[i] & present[i] & ~live[i];
            purge_hit[i] = purge_valid & (entry_queue[i] == purge_queue);
        end
    end

    assign merge_any = |merge;
    assign offer_any = |offer;
    assign drop_any = |drop;

    // Allocate when nothing merges, or beside a merge into the offered entry
    // A doorbell that merges into the offered entry also takes a new entry, because the
    // output register may load that entry on this same edge. Next cycle the new entry is
    // cancelled if the offer stayed, and the old one is released if it left.
    assign collide = |(merge & offer);
    assign alloc = push_valid & (~merge_any | collide);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            allocate[i] = alloc & alloc_slot[i];
            release_slot[i] = (taken & head_slot[i]) | (cancel & last_slot[i]) | drop[i];
            supersede[i] = alloc & ~collide & match[i];
        end
    end

    // Control bits
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            used <= '0;
        end else begin
            used <= allocate | (used & ~release_slot);
        end
    end

    // Compare queues a cycle ahead
    // The doorbell behind the one being pushed is already known, so each entry's queue is
    // compared with it here. An entry allocated on this edge takes the pushed queue instead.
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            same_as_next[i] <= allocate[i] ? (push_queue == next_queue) : (entry_queue[i] == next_queue);
        end
    end

    always_ff @(posedge clk) begin
        live <= allocate | (live & ~purge_hit);
        newest <= allocate | (newest & ~supersede);
        eligible <= used & ~allocate;
    end

    // Entry data, one gated bank each
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clk;
        logic [31:0] content;

        siov_clock_gate u_gate (
            .clk       (clk),
            .enable    (allocate[i] | merge[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            content[31:25] <= allocate[i] ? 7'd1 : entry_count[i] + 7'd1;
            content[24:16] <= push_queue;
            content[15:0] <= push_tail;
        end

        assign entry_count[i] = content[31:25];
        assign entry_queue[i] = content[24:16];
        assign entry_tail[i] = content[15:0];
    end

    // Advance the ring
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            head_slot <= ENTRIES'(1);
            free_slot <= ENTRIES'(1);
            provisional <= 1'b0;
            offered <= 1'b0;
            seen_gen <= 1'b0;
        end else begin
            head_slot <= drop_any ? {head_next[ENTRIES-2:0], head_next[ENTRIES-1]} : head_next;
            free_slot <= alloc ? {alloc_slot[ENTRIES-2:0], alloc_slot[ENTRIES-1]} : alloc_slot;
            provisional <= collide;
            offered <= offer_any;
            seen_gen <= output_gen;
        end
    end

    // Count entries in use
    // The neighbours of the count are formed from the register alone, so the late release
    // and allocation decisions only select among them.
    logic [7:0] count_plus;
    logic [7:0] count_minus1;
    logic [7:0] count_minus2;
    logic [7:0] count_kept;
    logic [7:0] count_grown;
    logic       release_both;
    logic       release_either;

    assign count_plus = used_count + 8'd1;
    assign count_minus1 = used_count - 8'd1;
    assign count_minus2 = used_count - 8'd2;
    assign release_both = (taken | cancel) & drop_any;
    assign release_either = (taken | cancel) | drop_any;
    assign count_kept = release_both ? count_minus2 : (release_either ? count_minus1 : used_count);
    assign count_grown = release_both ? count_minus1 : (release_either ? used_count : count_plus);

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            used_count <= '0;
        end else begin
            used_count <= alloc ? count_grown : count_kept;
        end
    end

    // Select the entry at the head
    always_comb begin
        candidate = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            candidate = candidate | ({32{head_next[i]}} & {entry_count[i], entry_queue[i], entry_tail[i]});
        end
    end

    // Output register
    assign output_load = db_ready | ~db_valid;

    always_ff @(posedge clk) begin
        if (port_rst) begin
            db_valid <= 1'b0;
        end else if (output_load) begin
            db_valid <= offer_any;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            db_data <= candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            output_gen <= 1'b0;
        end else if (output_load) begin
            output_gen <= ~output_gen;
        end
    end

    // Hold a purge until its queue is out of the output register
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            purge_pending <= 1'b0;
        end else if (purge_valid) begin
            purge_pending <= 1'b1;
        end else if (purge_clear) begin
            purge_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (purge_valid) begin
            purge_target <= purge_queue;
        end
    end

    assign purge_clear = purge_pending & ~(db_valid & (db_data[24:16] == purge_target));

    // Invariants
    logic [ENTRIES-1:0] slot_free;
    logic [ENTRIES-1:0] current_newest;

    assign slot_free = ~used | ({ENTRIES{cancel}} & last_slot);
    assign current_newest = present & live & newest;

    allocate_into_free: assert property (@(posedge clk) disable iff (logic_rst) !alloc || |(alloc_slot & slot_free));
    count_within_size: assert property (@(posedge clk) disable iff (logic_rst) used_count <= 8'(ENTRIES));
    match_one_hot: assert property (@(posedge clk) disable iff (logic_rst) (match & (match - 1'b1)) == '0);
    push_apart_from_purge: assert property (@(posedge clk) disable iff (logic_rst) !(push_valid && purge_valid));

    for (genvar i = 0; i < ENTRIES; i++) begin : g_newest_check
        logic [ENTRIES-1:0] same_queue;

        always_comb begin
            for (int j = 0; j < ENTRIES; j++) begin
                same_queue[j] = (j != i) & current_newest[j] & (entry_queue[j] == entry_queue[i]);
            end
        end

        one_newest_per_queue: assert property (@(posedge clk) disable iff (logic_rst) !current_newest[i] || !(|same_queue));
    end

endmodule
