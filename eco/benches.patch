diff --git a/designs/dpc_site.json b/designs/dpc_site.json
index e219150..66c61b1 100644
--- a/designs/dpc_site.json
+++ b/designs/dpc_site.json
@@ -65,6 +65,7 @@
     "files": [
       "tb/model/dpc_model_pkg.sv",
       "tb/site/dpc_site_stimulus_pkg.sv",
+      "tb/site/readout_check.sv",
       "tb/dpc_site_tb.sv"
     ],
     "inc": [],
diff --git a/tb/dpc_site_tb.sv b/tb/dpc_site_tb.sv
index 821dc53..933a46b 100644
--- a/tb/dpc_site_tb.sv
+++ b/tb/dpc_site_tb.sv
@@ -104,10 +104,18 @@ module dpc_site_tb;
   int             errors = 0;
   int             checks = 0;
 
+  // A run stops at its 40th error, so that a failing run under a mutant ends early.
+  localparam int ERROR_LIMIT = 40;
+
   function automatic void fail(string message);
     errors++;
-    if (errors <= 40)
+    if (errors <= ERROR_LIMIT)
       $display("ERROR %0.3f ns: %s", $realtime, message);
+    if (errors == ERROR_LIMIT) begin
+      $display("run %s stopped at its %0dth error", test_name, ERROR_LIMIT);
+      $display("BENCH FAIL");
+      $finish;
+    end
   endfunction
 
   function automatic void expect_equal(longint got, longint expected, string what);
@@ -382,6 +390,29 @@ module dpc_site_tb;
     previous_restart = st_restart;
   end
 
+  // READOUT SPACING
+  // No stream that the interface allows makes a readout of the correlator fall due while another runs.
+  // The readout_overlap run feeds the check a bad stream in place of the sb_ port.
+  bit          readout_demo = 0;
+  logic        demo_transfer = 0;
+  logic [1:0]  demo_antenna = 0;
+  logic [21:0] demo_tag = 0;
+  logic        readout_overlap;
+
+  readout_check u_readout_check (
+    .clk      (core_clk),
+    .clear    (!readout_demo && (!core_rst_n || st_restart)),
+    .transfer (readout_demo ? demo_transfer : sb_valid && sb_ready),
+    .antenna  (readout_demo ? demo_antenna : sb_antenna),
+    .tag      (readout_demo ? demo_tag : sb_tag),
+    .overlap  (readout_overlap)
+  );
+
+  always @(posedge core_clk)
+    if (judging)
+      readout_spacing: assert (!readout_overlap)
+        else fail("readout of the correlator falls due while the previous readout still runs");
+
   // Fronthaul ready stays low in the fronthaul reset
   int fh_reset_cycles = 0;
   bit fh_ready_seen_low = 0;
@@ -1436,6 +1467,23 @@ module dpc_site_tb;
     end
     unmeasured_slot((order[$] + 3) % (3 * NLANES));
     centre_point_slots();
+    peak_after_restart();
+  endtask
+
+  // The restart clears the loop, so PEAK must follow the model from the restart to the next update.
+  task automatic peak_after_restart();
+    bit [7:0] held_peak = model.register_value(PEAK);
+    int updates = model.loop_updates.size();
+    checks++;
+    if (held_peak == 0)
+      fail("PEAK is 0 before the restart, so the run cannot show it cleared");
+    disable_site();
+    ring_cycles(20);
+    ring_check(PEAK, model.register_value(PEAK), "PEAK in a restart");
+    enable_site();
+    ring_cycles(20);
+    ring_check(PEAK, model.register_value(PEAK), "PEAK after a restart, before the next loop update");
+    expect_equal(model.loop_updates.size(), updates, "loop updates across the restart");
   endtask
 
   // Peak that a readout of the model's present sums finds, as the PEAK register shows it
@@ -1545,6 +1593,34 @@ module dpc_site_tb;
     check_nco_registers("table sweep");
   endtask
 
+  // READOUT CHECK DEMONSTRATION
+  // Expected to fail: two REs that make a readout due 15 cycles apart pass, and the next 14 cycles
+  // later must fail the readout check exactly once. Each call returns at the falling edge after the
+  // check has judged its RE, and the next gap counts from there.
+  task automatic demo_readout_due(int gap);
+    repeat (gap - 1)
+      @(negedge core_clk);
+    demo_transfer = 1;
+    @(negedge core_clk);
+    demo_transfer = 0;
+  endtask
+
+  task automatic run_readout_overlap();
+    int passed_errors;
+    readout_demo = 1;
+    demo_antenna = 2'd0;
+    demo_tag = {1'b1, 5'd0, 4'd11, 12'd23};
+    demo_readout_due(1);
+    demo_readout_due(15);
+    passed_errors = errors;
+    $display("readout check demonstration: %0d errors with readouts due 15 cycles apart", passed_errors);
+    demo_readout_due(14);
+    core_cycles(2);
+    checks++;
+    $display("readout check demonstration: %0d errors with the next readout due 14 cycles later",
+             errors - passed_errors);
+  endtask
+
   // MAIN
 
   real watchdog_ns = 2000000.0;
@@ -1581,6 +1657,7 @@ module dpc_site_tb;
       "errors": run_errors();
       "doppler": run_doppler();
       "table": run_table();
+      "readout_overlap": run_readout_overlap();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     $display("checks %0d, errors %0d, sb_ transfers %0d, ce_ estimates %0d, loop updates %0d, slots %0d",
diff --git a/tb/dpc_top_tb.sv b/tb/dpc_top_tb.sv
index ece317e..e2b0819 100644
--- a/tb/dpc_top_tb.sv
+++ b/tb/dpc_top_tb.sv
@@ -263,6 +263,8 @@ module dpc_top_tb;
   end
 
   // WATCHDOG
+  // A run also stops once it has reported REPORT_LIMIT errors, so that a failing run under a mutant
+  // ends early.
   initial begin
     #1;
     while (!bench_finished) begin
@@ -271,6 +273,10 @@ module dpc_top_tb;
         report_error($sformatf("watchdog: run %s passed %0.0f ns", test_name, run_limit_ns));
         finish_run();
       end
+      if (error_count >= REPORT_LIMIT && !bench_finished) begin
+        $display("run %s stopped after %0d errors", test_name, error_count);
+        finish_run();
+      end
     end
   end
 
diff --git a/tb/site/readout_check.sv b/tb/site/readout_check.sv
new file mode 100644
index 0000000..4c3b7d2
--- /dev/null
+++ b/tb/site/readout_check.sv
@@ -0,0 +1,30 @@
+module readout_check (
+  input  logic        clk,
+  input  logic        clear,        // core reset or restart of the partition
+  input  logic        transfer,     // sb_valid and sb_ready
+  input  logic [1:0]  antenna,
+  input  logic [21:0] tag,
+  output logic        overlap
+);
+
+  // The correlator's readout falls due at antenna 0 of the last subcarrier of symbol 11. It waits at
+  // most two cycles for the last pilot's products to drain and then reads for 12 cycles, so it has
+  // ended 15 cycles after the transfer that made it due.
+  localparam int READOUT_CYCLES = 15;
+
+  logic due;
+  int   since = READOUT_CYCLES;
+
+  assign due = transfer && antenna == 2'd0 && tag[21] && tag[15:12] == 4'd11;
+  assign overlap = due && since < READOUT_CYCLES;
+
+  always @(posedge clk) begin
+    if (clear)
+      since <= READOUT_CYCLES;
+    else if (due)
+      since <= 1;
+    else if (since < READOUT_CYCLES)
+      since <= since + 1;
+  end
+
+endmodule
diff --git a/tb/top/dpc_top_tb_runs.svh b/tb/top/dpc_top_tb_runs.svh
index 8bcf7c1..0b8bd80 100644
--- a/tb/top/dpc_top_tb_runs.svh
+++ b/tb/top/dpc_top_tb_runs.svh
@@ -52,14 +52,18 @@ task automatic run_workload();
   int count = 0;
   real interval;
 
-  // Full carrier in every symbol of slot 1, the combined slot, and in the DMRS symbols of slot 0,
-  // whose estimates it uses. Slot 0 is not combined, but its words still leave the buffers at the
-  // combining pace, so its other symbols carry 2 PRBs to keep the run inside its time budget.
+  // Full carrier in the DMRS symbols of both slots, whose estimates and loop updates the run checks,
+  // and in symbols 0 and 1 of slot 1, the combined slot, over which combining is measured. Slot 0 is
+  // not combined, but its words still leave the buffers at the combining pace. Every other symbol
+  // carries 2 PRBs to keep the run within the mutants check's CPU limit. With +full_slot every symbol
+  // of slot 1 carries the full carrier, which is the power check's workload.
+  bit full_slot = $test$plusargs("full_slot");
+
   short_lead = 1;
   foreach (lead_prbs[slot, symbol])
-    lead_prbs[slot][symbol] = slot == 1 || symbol == 2 || symbol == 11 ? 273 : 2;
-  run_limit_ns = 800000.0;
-  minimum_beats = 14 * 3276;
+    lead_prbs[slot][symbol] = (slot == 1 && (full_slot || symbol < 2)) || symbol == 2 || symbol == 11 ? 273 : 2;
+  run_limit_ns = full_slot ? 800000.0 : 300000.0;
+  minimum_beats = slot_beats(1) / 2;
   power_up(273);
   for (int k = 0; k < 4; k++)
     configure_site(k);
@@ -71,7 +75,9 @@ task automatic run_workload();
   #40;
   start_sources(4'h8, 1'b0, delay);
 
-  wait_symbol(0, 1, 6);
+  // The register reads take about 5 us, so they start with symbol 1 and end long before the next loop
+  // update.
+  wait_symbol(0, 1, full_slot ? 6 : 1);
   read_register(MASTER, COMBINE_LATENCY, latency);
   $display("FIGURE combine_latency_cycles %0d", latency);
   if (latency == 0 || latency > 16)
