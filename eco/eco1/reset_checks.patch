diff -ruN a/rtl/siov_check_enable.sv b/rtl/siov_check_enable.sv
--- a/rtl/siov_check_enable.sv
+++ b/rtl/siov_check_enable.sv
@@ -0,0 +1,19 @@
+// Assertion enable
+
+module siov_check_enable (
+    input  logic clk,
+    input  logic logic_rst,
+    output logic enable
+);
+
+    // Open the checks only after the domain's reset has acted once, because every
+    // flop holds an arbitrary value before that. The initial value keeps an unknown
+    // reset from opening them in a four-state simulator.
+    initial enable = 1'b0;
+
+    always @(posedge clk) begin
+        if (logic_rst)
+            enable <= 1'b1;
+    end
+
+endmodule
diff -ruN a/rtl/siov_combiner.sv b/rtl/siov_combiner.sv
--- a/rtl/siov_combiner.sv
+++ b/rtl/siov_combiner.sv
@@ -255,16 +255,21 @@
     assign purge_clear = purge_pending & ~(db_valid & (db_data[24:16] == purge_target));
 
     // Invariants
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
     logic [ENTRIES-1:0] slot_free;
     logic [ENTRIES-1:0] current_newest;
 
     assign slot_free = ~used | ({ENTRIES{cancel}} & last_slot);
     assign current_newest = present & live & newest;
 
-    allocate_into_free: assert property (@(posedge clk) disable iff (logic_rst) !alloc || |(alloc_slot & slot_free));
-    count_within_size: assert property (@(posedge clk) disable iff (logic_rst) used_count <= 8'(ENTRIES));
-    match_one_hot: assert property (@(posedge clk) disable iff (logic_rst) (match & (match - 1'b1)) == '0);
-    push_apart_from_purge: assert property (@(posedge clk) disable iff (logic_rst) !(push_valid && purge_valid));
+    allocate_into_free: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !alloc || |(alloc_slot & slot_free));
+    count_within_size: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) used_count <= 8'(ENTRIES));
+    match_one_hot: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) (match & (match - 1'b1)) == '0);
+    push_apart_from_purge: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !(push_valid && purge_valid));
 
     for (genvar i = 0; i < ENTRIES; i++) begin : g_newest_check
         logic [ENTRIES-1:0] same_queue;
@@ -275,7 +280,8 @@
             end
         end
 
-        one_newest_per_queue: assert property (@(posedge clk) disable iff (logic_rst) !current_newest[i] || !(|same_queue));
+        one_newest_per_queue: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !current_newest[i] || !(|same_queue));
     end
+`endif
 
 endmodule
diff -ruN a/rtl/siov_dma_tag.sv b/rtl/siov_dma_tag.sv
--- a/rtl/siov_dma_tag.sv
+++ b/rtl/siov_dma_tag.sv
@@ -235,6 +235,12 @@
     end
 
     // Check the slot plan
-    assert property (@(posedge clk) disable iff (logic_rst) !(access_read | access_write) || (accepted == 2'b00));
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !(access_read | access_write) || (accepted == 2'b00));
+`endif
 
 endmodule
diff -ruN a/rtl/siov_egress_lane.sv b/rtl/siov_egress_lane.sv
--- a/rtl/siov_egress_lane.sv
+++ b/rtl/siov_egress_lane.sv
@@ -107,6 +107,12 @@
     end
 
     // Check the writer's credits
-    assert property (@(posedge clk) disable iff (logic_rst || port_rst) !push || (used < COUNT_BITS'(DEPTH)));
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    assert property (@(posedge clk) disable iff (logic_rst || port_rst || !checks_on) !push || (used < COUNT_BITS'(DEPTH)));
+`endif
 
 endmodule
diff -ruN a/rtl/siov_enq_fifo.sv b/rtl/siov_enq_fifo.sv
--- a/rtl/siov_enq_fifo.sv
+++ b/rtl/siov_enq_fifo.sv
@@ -123,7 +123,13 @@
     end
 
     // Invariants
-    never_overflows: assert property (@(posedge clk) disable iff (logic_rst) !push_valid || waiting < 3'(DEPTH));
-    count_within_depth: assert property (@(posedge clk) disable iff (logic_rst) stored <= 3'(DEPTH));
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    never_overflows: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !push_valid || waiting < 3'(DEPTH));
+    count_within_depth: assert property (@(posedge clk) disable iff (logic_rst || !checks_on) stored <= 3'(DEPTH));
+`endif
 
 endmodule
diff -ruN a/rtl/siov_irq.sv b/rtl/siov_irq.sv
--- a/rtl/siov_irq.sv
+++ b/rtl/siov_irq.sv
@@ -462,8 +462,14 @@
     end
 
     // Check the slot plan and the credits
-    assert property (@(posedge clk) disable iff (logic_rst) !(interrupt_valid & token_q[3]));
-    assert property (@(posedge clk) disable iff (logic_rst) !(fetch_writes & entry_valid));
-    assert property (@(posedge clk) disable iff (logic_rst) !msi_push || decide_credit_q);
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !(interrupt_valid & token_q[3]));
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !(fetch_writes & entry_valid));
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !msi_push || decide_credit_q);
+`endif
 
 endmodule
diff -ruN a/rtl/siov_msi_order.sv b/rtl/siov_msi_order.sv
--- a/rtl/siov_msi_order.sv
+++ b/rtl/siov_msi_order.sv
@@ -140,8 +140,14 @@
     end
 
     // Check the credits and the count range
-    assert property (@(posedge clk) disable iff (logic_rst) !push || (used < COUNT_BITS'(ENTRIES)));
-    assert property (@(posedge clk) disable iff (logic_rst) !push || (ahead[0] < ORDER_BITS'(1 << REMAIN_BITS)));
-    assert property (@(posedge clk) disable iff (logic_rst) !push || (ahead[1] < ORDER_BITS'(1 << REMAIN_BITS)));
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !push || (used < COUNT_BITS'(ENTRIES)));
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !push || (ahead[0] < ORDER_BITS'(1 << REMAIN_BITS)));
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !push || (ahead[1] < ORDER_BITS'(1 << REMAIN_BITS)));
+`endif
 
 endmodule
diff -ruN a/rtl/siov_qstate_cpl.sv b/rtl/siov_qstate_cpl.sv
--- a/rtl/siov_qstate_cpl.sv
+++ b/rtl/siov_qstate_cpl.sv
@@ -267,6 +267,12 @@
     assign update_holds_completion = update_valid_q & update_completion_q;
 
     // Check the slot plan
-    assert property (@(posedge clk) disable iff (logic_rst) !(port_completion & access_slot_q));
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) !(port_completion & access_slot_q));
+`endif
 
 endmodule
diff -ruN a/rtl/siov_reg_engine.sv b/rtl/siov_reg_engine.sv
--- a/rtl/siov_reg_engine.sv
+++ b/rtl/siov_reg_engine.sv
@@ -109,7 +109,6 @@
     logic [COUNTERS-1:0]       counter_clear;
     logic [COUNTERS-1:0][15:0] counter_q;
     logic [7:0]                combiner_used_q;
-    logic [6:0]                starts;
 
     // Synchronize the request level
     siov_sync_bit u_request_sync (
@@ -321,8 +320,16 @@
     assign read_hold = read_data_q;
 
     // Check one access at a time
+`ifndef SYNTHESIS
+    logic checks_on;
+
+    siov_check_enable u_check_enable (.clk (clk), .logic_rst (logic_rst), .enable (checks_on));
+
+    logic [6:0] starts;
+
     assign starts = {pasid_start, qdb_start, qcpl_start, ctx_start, msg_start, pend_start, local_done_q};
 
-    assert property (@(posedge clk) disable iff (logic_rst) (starts & (starts - 7'd1)) == 7'd0);
+    assert property (@(posedge clk) disable iff (logic_rst || !checks_on) (starts & (starts - 7'd1)) == 7'd0);
+`endif
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/siov_sync_bit.sv",
     "rtl/siov_reset_sync.sv",
     "rtl/siov_clock_gate.sv",
+    "rtl/siov_check_enable.sv",
     "rtl/siov_sram_256x32.sv",
     "rtl/siov_sram_256x64.sv",
     "rtl/siov_sram_256x128.sv",
