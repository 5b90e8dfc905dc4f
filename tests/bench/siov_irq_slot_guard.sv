// Slot guard of the interrupt generator

module siov_irq_slot_guard (
  input logic clk,
  input logic logic_rst,
  input logic interrupt_valid,
  input logic [3:0] token_q,
  input logic fetch_write,
  input logic port_holds_completion,
  input logic read_holds_completion,
  input logic update_holds_completion,
  input logic scan_idle,
  input logic scan_counting,
  input logic [31:0] retry_word_q,
  input logic [31:0] scan_bits_q,
  input logic credit_free
);

  timeunit 1ns;
  timeprecision 1ps;

  import siov_tb_util_pkg::*;

  logic others_free;
  logic scan_ready;
  logic retry_ready;
  logic inject_ready;
  bit reset_seen = 1'b0;
  longint edges = 0;
  longint update_cycles = 0;
  longint scan_cycles = 0;
  longint retry_cycles = 0;
  longint free_inject_cycles = 0;
  longint free_update_cycles = 0;
  longint update_inject_cycles = 0;
  longint last_update = -1;
  longint last_inject = -1;
  longint nearest = -1;
  longint gap;

  // Form the inject conditions without the slot term
  assign others_free = !interrupt_valid
                     & !token_q[3]
                     & !fetch_write
                     & !port_holds_completion
                     & !read_holds_completion;
  assign scan_ready = scan_idle & (retry_word_q != '0);
  assign retry_ready = scan_counting & (scan_bits_q != '0) & credit_free;
  assign inject_ready = scan_ready | retry_ready;

  // Wait for the first reset
  // The state before it is whatever the simulator started with, as the bench itself assumes.
  always @(posedge clk)
    if (logic_rst)
      reset_seen <= 1'b1;

  // A completion in the update stage must never meet an otherwise free slot with retry work
  // ready. The slot then does not depend on update_holds_completion.
  update_apart_from_inject: assert property (
    @(posedge clk) disable iff (logic_rst || !reset_seen) !(update_holds_completion & others_free & inject_ready))
    else bench_fail($sformatf("slot guard: update_holds_completion in a free slot with retry work ready (scan %0b, retry %0b) at clk edge %0d in %m",
                              $sampled(scan_ready), $sampled(retry_ready), $sampled(edges) + 1));

  // Count how near the runs come
  always @(posedge clk) begin
    edges++;
    if (reset_seen && !logic_rst) begin
      update_cycles += longint'(update_holds_completion);
      scan_cycles += longint'(scan_ready);
      retry_cycles += longint'(retry_ready);
      free_inject_cycles += longint'(others_free & inject_ready);
      free_update_cycles += longint'(others_free & update_holds_completion);
      update_inject_cycles += longint'(update_holds_completion & inject_ready);
      if (update_holds_completion)
        last_update = edges;
      if (inject_ready)
        last_inject = edges;
      if (last_update >= 0 && last_inject >= 0 && (update_holds_completion | inject_ready)) begin
        gap = last_update > last_inject ? last_update - last_inject : last_inject - last_update;
        if (nearest < 0 || gap < nearest)
          nearest = gap;
      end
    end
  end

  // Report the counts only on request, so that BENCH PASS stays the last line of a run
  final begin
    if ($test$plusargs("slot_guard_counts"))
      $display("slot guard counts: update %0d, scan %0d, retry %0d, free slot and inject %0d, free slot and update %0d, update and inject %0d, nearest %0d edges",
               update_cycles, scan_cycles, retry_cycles, free_inject_cycles, free_update_cycles,
               update_inject_cycles, nearest);
  end

endmodule

bind siov_irq siov_irq_slot_guard u_slot_guard (
  .clk                     (clk),
  .logic_rst               (logic_rst),
  .interrupt_valid         (interrupt_valid),
  .token_q                 (token_q),
  .fetch_write             (fetch_valid_q & (fetch_kind_q == OP_WRITE)),
  .port_holds_completion   (port_holds_completion),
  .read_holds_completion   (read_holds_completion),
  .update_holds_completion (update_holds_completion),
  .scan_idle               (scan_state_q == SCAN_IDLE),
  .scan_counting           (scan_state_q == SCAN_BITS),
  .retry_word_q            (retry_word_q),
  .scan_bits_q             (scan_bits_q),
  .credit_free             (credit_free)
);
