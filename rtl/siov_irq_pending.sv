// Interrupt pending bits

module siov_irq_pending (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        init_busy,
    input  logic [4:0]  read_word,
    output logic [31:0] read_bits,
    input  logic        update,
    input  logic [9:0]  update_vector,
    input  logic        update_value
);

    logic [31:0] words [32];
    logic [31:0] word_clk;

    // Read one word
    assign read_bits = words[read_word];

    // Update one bit, or clear every word during initialization
    for (genvar w = 0; w < 32; w++) begin : g_word
        logic [31:0] word_q;

        siov_clock_gate u_gate (
            .clk       (clk),
            .enable    (init_busy | (update & (update_vector[9:5] == 5'(w)))),
            .scan_en   (scan_en),
            .gated_clk (word_clk[w])
        );

        always_ff @(posedge word_clk[w]) begin
            for (int b = 0; b < 32; b++) begin
                if (init_busy)
                    word_q[b] <= 1'b0;
                else if (update_vector[4:0] == 5'(b))
                    word_q[b] <= update_value;
            end
        end

        assign words[w] = word_q;
    end

endmodule
