diff -ru a/tb/siov_engine_tb.sv b/tb/siov_engine_tb.sv
--- a/tb/siov_engine_tb.sv
+++ b/tb/siov_engine_tb.sv
@@ -270,10 +270,12 @@
   // clocks
 
   initial begin
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     clk = 0;
     reg_clk = 0;
-    rst_n = 1;
-    reg_rst_n = 1;
+    // power up with both resets asserted before the first edge
+    rst_n = test_name != "powerup";
+    reg_rst_n = test_name != "powerup";
     scan_en = 0;
     test_mode = 0;
     scan_in = '0;
@@ -297,7 +299,6 @@
     reg_addr = '0;
     reg_wdata = '0;
     $timeformat(-9, 3, " ns", 12);
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
     random = new(seed);
@@ -1093,18 +1094,29 @@
   endtask
 
   task automatic start_engine();
-    wait_edges(3);
-    @(edge_event);
-    #(period * 0.3);
-    rst_n = 0;
-    reg_rst_n = 0;
-    core_pin_low = 1;
-    core_phase = 1;
-    core_edges_after_fall = 0;
-    access_reset_edge = NEVER;
-    reg_reset_edges = 0;
-    wait_edges(8);
-    #(period * 0.3);
+    if (test_name == "powerup") begin
+      core_pin_low = 1;
+      core_phase = 1;
+      core_edges_after_fall = 0;
+      access_reset_edge = NEVER;
+      reg_reset_edges = 0;
+      // hold both resets over at least three edges of each clock
+      wait_edges(16);
+      #(period * 0.3);
+    end else begin
+      wait_edges(3);
+      @(edge_event);
+      #(period * 0.3);
+      rst_n = 0;
+      reg_rst_n = 0;
+      core_pin_low = 1;
+      core_phase = 1;
+      core_edges_after_fall = 0;
+      access_reset_edge = NEVER;
+      reg_reset_edges = 0;
+      wait_edges(8);
+      #(period * 0.3);
+    end
     rst_n = 1;
     reg_rst_n = 1;
     core_pin_low = 0;
@@ -2139,6 +2151,22 @@
                              ready_back_edge[port], first_accept_after_reset[port]));
   endtask
 
+  task automatic test_powerup();
+    configure_traffic();
+    mix_doorbell = 1;
+    mix_enqueue = 1;
+    mix_other = 0;
+    generators(1);
+    all_sinks(SINK_RANDOM, 80);
+    gaps(0);
+
+    phase("traffic after power-up in reset");
+    wait_edges(300);
+    drain();
+    check_error_counters();
+    expect_register(ADDR_COMBINER, {8'h00, 8'h00, 8'h00, 8'(combiner_entries)}, 32'h00FF_00FF);
+  endtask
+
   task automatic test_core_reset();
     configure_traffic();
     mix_doorbell = 1;
@@ -2536,7 +2564,7 @@
     start_engine();
     -> start_event;
     if (!(test_name inside {"workload", "backpressure", "combiner", "errors", "races", "interrupts", "core_reset",
-                            "reg_reset", "reg_withdraw"}))
+                            "reg_reset", "reg_withdraw", "powerup"}))
       bench_fail($sformatf("unknown test %s", test_name));
     while (!test_done) @(edge_event);
     wait_register_idle();
@@ -2624,5 +2652,13 @@
       test_done = 1;
     end
   end
+
+  initial begin
+    @(start_event);
+    if (test_name == "powerup") begin
+      test_powerup();
+      test_done = 1;
+    end
+  end
 
 endmodule
--- a/design.json
+++ b/design.json
@@ -59,7 +59,7 @@
     "seconds": 5,
     "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=combiner",
                  "+test=errors", "+test=races", "+test=interrupts", "+test=core_reset", "+test=reg_reset",
-                 "+test=reg_withdraw"]
+                 "+test=reg_withdraw", "+test=powerup"]
   },
   "spec": "doc/interface.rst",
   "model": "tb/siov_model.sv",
