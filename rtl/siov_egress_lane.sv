// West egress lane

module siov_egress_lane #(
    parameter int WIDTH = 160,
    parameter int DEPTH = 6,
    localparam int COUNT_BITS = $clog2(DEPTH + 1),
    localparam int INDEX_BITS = $clog2(DEPTH)
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  port_rst,
    input  logic                  logic_rst,
    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    output logic [COUNT_BITS-1:0] used,
    output logic                  sent,
    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [WIDTH-1:0]      out_data
);

    logic [WIDTH-1:0]      entry [DEPTH];
    logic [DEPTH-1:0]      entry_clk;
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] count_q;
    logic                  ready_seen_q;
    logic                  valid_seen_q;
    logic                  head_valid_q;
    logic                  popped;
    logic                  head_valid;
    logic                  out_load;
    logic                  out_clk;

    // Recover the previous edge from registered copies
    // The ready input reaches nothing but the output register's load enable, so the FIFO
    // learns of a pop one cycle late and offers the entry after the popped one meanwhile.
    assign popped = head_valid_q & (ready_seen_q | !valid_seen_q);
    assign sent = ready_seen_q & valid_seen_q;
    assign used = count_q - COUNT_BITS'(popped);
    assign head_valid = used != '0;

    always_comb begin
        read_index = read_index_q;
        if (popped)
            read_index = (read_index_q == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index_q + 1'b1;
    end

    // Track the FIFO
    always_ff @(posedge clk) begin
        if (logic_rst) begin
            write_index_q <= '0;
            read_index_q <= '0;
            count_q <= '0;
            ready_seen_q <= 1'b0;
            valid_seen_q <= 1'b0;
            head_valid_q <= 1'b0;
        end else begin
            if (push)
                write_index_q <= (write_index_q == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index_q + 1'b1;
            read_index_q <= read_index;
            count_q <= used + COUNT_BITS'(push);
            ready_seen_q <= out_ready;
            valid_seen_q <= out_valid;
            head_valid_q <= head_valid;
        end
    end

    // Write the entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic [WIDTH-1:0] data_q;

        siov_clock_gate u_gate (
            .clk       (clk),
            .enable    (push & (write_index_q == INDEX_BITS'(i))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            data_q <= push_data;
        end

        assign entry[i] = data_q;
    end

    // Load the output register
    assign out_load = out_ready | !out_valid;

    siov_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= entry[read_index];
    end

    always_ff @(posedge clk) begin
        if (port_rst)
            out_valid <= 1'b0;
        else if (out_load)
            out_valid <= head_valid;
    end

    // Check the writer's credits
    assert property (@(posedge clk) disable iff (logic_rst || port_rst) !push || (used < COUNT_BITS'(DEPTH)));

endmodule
