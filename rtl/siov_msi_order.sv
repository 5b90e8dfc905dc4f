// MSI queue with DMA ordering

module siov_msi_order #(
    parameter int ENTRIES = 8,
    parameter int LANE_DEPTH = 2,
    parameter int ORDER_BITS = 8,
    parameter int REMAIN_BITS = 5,
    localparam int COUNT_BITS = $clog2(ENTRIES + 1),
    localparam int INDEX_BITS = $clog2(ENTRIES),
    localparam int LANE_BITS = $clog2(LANE_DEPTH + 1)
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  logic_rst,
    input  logic [1:0]            accepted,
    input  logic [1:0]            sent,
    input  logic                  push,
    input  logic [95:0]           push_message,
    output logic [COUNT_BITS-1:0] used,
    output logic                  lane_push,
    output logic [95:0]           lane_message,
    input  logic [LANE_BITS-1:0]  lane_used
);

    localparam int ENTRY_BITS = 96;
    localparam int CAUSE_AGE = 4;

    logic [ORDER_BITS-1:0]   accepted_count_q [2];
    logic [ORDER_BITS-1:0]   sent_count_q [2];
    logic [CAUSE_AGE-1:0]    accepted_recent_q [2];
    logic [ORDER_BITS-1:0]   snapshot [2];
    logic [ORDER_BITS-1:0]   ahead [2];
    logic [REMAIN_BITS-1:0]  remain_q [ENTRIES][2];
    logic [ENTRY_BITS-1:0]   entry [ENTRIES];
    logic [ENTRIES-1:0]      entry_clk;
    logic [INDEX_BITS-1:0]   write_index_q;
    logic [INDEX_BITS-1:0]   check_index_q;
    logic [INDEX_BITS-1:0]   read_index_q;
    logic [COUNT_BITS-1:0]   count_q;
    logic [COUNT_BITS-1:0]   ordered_q;
    logic                    check_pending;
    logic                    check_pass;

    // Count requests accepted and sent on each port
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            for (int p = 0; p < 2; p++) begin
                accepted_count_q[p] <= '0;
                sent_count_q[p] <= '0;
                accepted_recent_q[p] <= '0;
            end
        end else begin
            for (int p = 0; p < 2; p++) begin
                accepted_count_q[p] <= accepted_count_q[p] + ORDER_BITS'(accepted[p]);
                sent_count_q[p] <= sent_count_q[p] + ORDER_BITS'(sent[p]);
                accepted_recent_q[p] <= {accepted_recent_q[p][CAUSE_AGE-2:0], accepted[p]};
            end
        end
    end

    // Count back to the edge of the cause
    // A push comes four edges after its cause. Requests accepted on the cause edge and
    // since are taken off, so the MSI waits only for older requests and a full stream of
    // completions is not held up by the DMA traffic beside it.
    for (genvar p = 0; p < 2; p++) begin : g_snapshot
        always_comb begin
            snapshot[p] = accepted_count_q[p];
            for (int i = 0; i < CAUSE_AGE; i++)
                snapshot[p] = snapshot[p] - ORDER_BITS'(accepted_recent_q[p][i]);
        end
    end

    // Count the requests still ahead of a new message
    // Requests accepted four or more edges before the cause can already be leaving, and
    // those sent on this edge are taken off too. The result never exceeds what the lanes
    // hold, so the eight-bit difference cannot wrap.
    for (genvar p = 0; p < 2; p++) begin : g_ahead
        assign ahead[p] = snapshot[p] - sent_count_q[p] - ORDER_BITS'(sent[p]);
    end

    // Store the message
    // The indexes wrap on their own, so ENTRIES must be a power of two.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic [ENTRY_BITS-1:0] data_q;

        siov_clock_gate u_gate (
            .clk       (clk),
            .enable    (push & (write_index_q == INDEX_BITS'(i))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            data_q <= push_message;
        end

        assign entry[i] = data_q;

        // Count down the requests ahead on each lane
        // Each entry keeps its own count, so a lane that runs far ahead while the other is
        // held can never make a waiting entry look early.
        for (genvar p = 0; p < 2; p++) begin : g_lane
            always_ff @(posedge clk) begin
                if (logic_rst)
                    remain_q[i][p] <= '0;
                else if (push & (write_index_q == INDEX_BITS'(i)))
                    remain_q[i][p] <= REMAIN_BITS'(ahead[p]);
                else if (sent[p] & (remain_q[i][p] != '0))
                    remain_q[i][p] <= remain_q[i][p] - 1'b1;
            end
        end
    end

    // Check one entry a cycle in queue order
    assign check_pending = count_q != ordered_q;
    assign check_pass = check_pending & (remain_q[check_index_q][0] == '0) & (remain_q[check_index_q][1] == '0);

    // Release ordered entries into lane 2
    assign lane_push = (ordered_q != '0) & (lane_used < LANE_BITS'(LANE_DEPTH));
    assign lane_message = entry[read_index_q][95:0];
    assign used = count_q - COUNT_BITS'(lane_push);

    always_ff @(posedge clk) begin
        if (logic_rst) begin
            write_index_q <= '0;
            check_index_q <= '0;
            read_index_q <= '0;
            count_q <= '0;
            ordered_q <= '0;
        end else begin
            if (push)
                write_index_q <= write_index_q + 1'b1;
            if (check_pass)
                check_index_q <= check_index_q + 1'b1;
            if (lane_push)
                read_index_q <= read_index_q + 1'b1;
            count_q <= used + COUNT_BITS'(push);
            ordered_q <= ordered_q + COUNT_BITS'(check_pass) - COUNT_BITS'(lane_push);
        end
    end

    // Check the credits and the count range
    assert property (@(posedge clk) disable iff (logic_rst) !push || (used < COUNT_BITS'(ENTRIES)));
    assert property (@(posedge clk) disable iff (logic_rst) !push || (ahead[0] < ORDER_BITS'(1 << REMAIN_BITS)));
    assert property (@(posedge clk) disable iff (logic_rst) !push || (ahead[1] < ORDER_BITS'(1 << REMAIN_BITS)));

endmodule
