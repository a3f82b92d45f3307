diff --git a/rtl/site/ring_node.sv b/rtl/site/ring_node.sv
index 5debe28..bc795c0 100644
--- a/rtl/site/ring_node.sv
+++ b/rtl/site/ring_node.sv
@@ -327,7 +327,7 @@ module ring_node (
     end else if (loop_running && nco_loaded) begin
       loop_running <= 1'b0;
       loop_latency <= loop_count;
-      if (loop_count > 8'(LOOP_LIMIT)) begin
+      if (loop_count > 8'(LOOP_LIMIT) && loop_late_count != 8'hFF) begin
         loop_late_count <= loop_late_count + 8'd1;
       end
     end else if (loop_running && loop_count != 8'hFF) begin
@@ -342,7 +342,7 @@ module ring_node (
   always_ff @(posedge clk) begin
     if (core_rst) begin
       error_count <= '0;
-    end else if (st_error) begin
+    end else if (st_error && error_count != 8'hFF) begin
       error_count <= error_count + 8'd1;
     end
   end
diff --git a/rtl/top/site_ctrl.sv b/rtl/top/site_ctrl.sv
index ca1e57a..4708e68 100644
--- a/rtl/top/site_ctrl.sv
+++ b/rtl/top/site_ctrl.sv
@@ -113,17 +113,26 @@ module site_ctrl (
   end
 
   // STATUS COUNTS
+  // Each count holds at 255. The sum of up to four drops is taken one bit wider than the count.
+  logic [8:0] late_sum;
+  logic [8:0] mismatch_sum;
+  logic [8:0] overrun_sum;
+
+  assign late_sum = {1'b0, late_count} + 9'(late_drop[0]) + 9'(late_drop[1]) + 9'(late_drop[2]) + 9'(late_drop[3]);
+  assign mismatch_sum = {1'b0, mismatch_count} + 9'(mismatch_drop[0]) + 9'(mismatch_drop[1])
+                      + 9'(mismatch_drop[2]) + 9'(mismatch_drop[3]);
+  assign overrun_sum = {1'b0, overrun_count} + 9'(overrun_drop[0]) + 9'(overrun_drop[1]) + 9'(overrun_drop[2])
+                     + 9'(overrun_drop[3]);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       late_count <= '0;
       mismatch_count <= '0;
       overrun_count <= '0;
     end else begin
-      late_count <= late_count + 8'(late_drop[0]) + 8'(late_drop[1]) + 8'(late_drop[2]) + 8'(late_drop[3]);
-      mismatch_count <= mismatch_count + 8'(mismatch_drop[0]) + 8'(mismatch_drop[1])
-                      + 8'(mismatch_drop[2]) + 8'(mismatch_drop[3]);
-      overrun_count <= overrun_count + 8'(overrun_drop[0]) + 8'(overrun_drop[1]) + 8'(overrun_drop[2])
-                     + 8'(overrun_drop[3]);
+      late_count <= late_sum[8] ? 8'hFF : late_sum[7:0];
+      mismatch_count <= mismatch_sum[8] ? 8'hFF : mismatch_sum[7:0];
+      overrun_count <= overrun_sum[8] ? 8'hFF : overrun_sum[7:0];
     end
   end
 
diff --git a/tb/model/dpc_model_pkg.sv b/tb/model/dpc_model_pkg.sv
index 255d71b..fa420ee 100644
--- a/tb/model/dpc_model_pkg.sv
+++ b/tb/model/dpc_model_pkg.sv
@@ -53,9 +53,9 @@ package dpc_model_pkg;
     extern function void write_seed(int seed);
     // Core copies as after a ring reset.
     extern function void ring_defaults();
-    // Restart released: NCO from the seed, ingress waits for a slot start.
+    // Restart released: NCO from the seed, ingress waits for a slot start, PEAK at 0.
     extern function void site_enable();
-    // Site held in restart: every beat is dropped without a tag error.
+    // Site held in restart: every beat is dropped without a tag error, PEAK at 0.
     extern function void site_disable();
     // Core reset: site disabled, error count and last peak at their reset values.
     extern function void core_reset();
@@ -107,9 +107,9 @@ package dpc_model_pkg;
 
   // EVENT COUNTERS
 
-  // Register value of an 8-bit event counter after a number of events. The counters wrap modulo 256.
+  // Register value of an 8-bit event counter after a number of events. The counters hold at 255.
   function automatic bit [7:0] event_count_register(longint events);
-    return 8'(events % 256);
+    return events > 255 ? 8'd255 : 8'(events);
   endfunction
 
   // ARITHMETIC SHARED WITH THE TOP
@@ -355,20 +355,23 @@ package dpc_model_pkg;
     nco_r = 0;
     nco_delta = 0;
     symbol2_complete = 0;
+    last_peak_delay = 0;
+    last_peak_point = 0;
   endfunction
 
+  // The restart resets the loop, so PEAK reads 0 from the restart until the next applied update.
   function void dpc_site_model::site_disable();
     enabled = 0;
     passing = 0;
     error_mode = 0;
     held_valid = 0;
+    last_peak_delay = 0;
+    last_peak_point = 0;
   endfunction
 
   function void dpc_site_model::core_reset();
     site_disable();
     error_count = 0;
-    last_peak_delay = 0;
-    last_peak_point = 0;
   endfunction
 
   function void dpc_site_model::flush();
diff --git a/tests/unit/bad_copy.py b/tests/unit/bad_copy.py
index 3646198..7701d6f 100755
--- a/tests/unit/bad_copy.py
+++ b/tests/unit/bad_copy.py
@@ -3,56 +3,83 @@ import argparse
 import difflib
 import pathlib
 import re
+import subprocess
 import sys
 
 SITE_CTRL = "rtl/top/site_ctrl.sv"
 RING_NODE = "rtl/site/ring_node.sv"
 
 
-def saturating_sum(name):
-    """Count at 255 instead of wrapping, in the sum of up to four drops."""
-    pattern = re.compile(r"\b(%s) <= \1 \+ ([^;]+);" % name)
+def wrapping_sum(name):
+    """Count modulo 256 again, as release 1.2 did."""
+    pattern = re.compile(r"\b(%s) <= (\w+)\[8\] \? 8'hFF : \2\[7:0\];" % name)
+    return pattern, r"\1 <= \2[7:0];"
 
-    def replace(match):
-        total = " ".join(match.group(2).split())
-        return "%s <= {1'b0, %s} + %s > 9'd255 ? 8'd255 : %s + %s;" % (name, name, total, name, total)
 
-    return pattern, replace
+def hold_only_at_top(name):
+    """Hold only a count that is already at 255, so several drops at once from below wrap."""
+    pattern = re.compile(r"\b(%s) <= (\w+)\[8\] \? 8'hFF : \2\[7:0\];" % name)
+    return pattern, r"\1 <= \1 == 8'hFF ? 8'hFF : \2[7:0];"
 
 
-def saturating_increment(name):
-    pattern = re.compile(r"\b(%s) <= \1 \+ 8'd1;" % name)
-    return pattern, "%s <= %s + 8'(%s != 8'hFF);" % (name, name, name)
+def wrapping_increment(name):
+    pattern = re.compile(r" && %s != 8'hFF\)" % name)
+    return pattern, ")"
 
 
-CASES = {
-    "site_ctrl_late_saturates": (SITE_CTRL, "tests/unit/site_ctrl.f", *saturating_sum("late_count")),
-    "site_ctrl_mismatch_saturates": (SITE_CTRL, "tests/unit/site_ctrl.f", *saturating_sum("mismatch_count")),
-    "site_ctrl_overrun_saturates": (SITE_CTRL, "tests/unit/site_ctrl.f", *saturating_sum("overrun_count")),
+SUBSTITUTIONS = {
+    "site_ctrl_late_wraps": (SITE_CTRL, "tests/unit/site_ctrl.f", *wrapping_sum("late_count")),
+    "site_ctrl_mismatch_wraps": (SITE_CTRL, "tests/unit/site_ctrl.f", *wrapping_sum("mismatch_count")),
+    "site_ctrl_overrun_wraps": (SITE_CTRL, "tests/unit/site_ctrl.f", *wrapping_sum("overrun_count")),
+    "site_ctrl_late_hold_at_top": (SITE_CTRL, "tests/unit/site_ctrl.f", *hold_only_at_top("late_count")),
+    "site_ctrl_mismatch_hold_at_top": (SITE_CTRL, "tests/unit/site_ctrl.f", *hold_only_at_top("mismatch_count")),
+    "site_ctrl_overrun_hold_at_top": (SITE_CTRL, "tests/unit/site_ctrl.f", *hold_only_at_top("overrun_count")),
     # Site 3's overrun drop left out of the overrun count
-    "site_ctrl_overrun_site3": (SITE_CTRL, "tests/unit/site_ctrl.f", re.compile(r"8'\(overrun_drop\[3\]\)"),
-                                "8'(1'b0)"),
-    "ring_node_loop_late_saturates": (RING_NODE, "tests/unit/ring_node.f",
-                                      *saturating_increment("loop_late_count")),
-    "ring_node_error_saturates": (RING_NODE, "tests/unit/ring_node.f", *saturating_increment("error_count")),
+    "site_ctrl_overrun_site3": (SITE_CTRL, "tests/unit/site_ctrl.f", re.compile(r"9'\(overrun_drop\[3\]\)"),
+                                "9'(1'b0)"),
+    "ring_node_loop_late_wraps": (RING_NODE, "tests/unit/ring_node.f", *wrapping_increment("loop_late_count")),
+    "ring_node_error_wraps": (RING_NODE, "tests/unit/ring_node.f", *wrapping_increment("error_count")),
     # Bit 5 of the late count's next value held at 0
     "ring_node_loop_late_bit5": (RING_NODE, "tests/unit/ring_node.f",
                                  re.compile(r"\bloop_late_count <= loop_late_count \+ 8'd1;"),
                                  "loop_late_count <= (loop_late_count + 8'd1) & 8'hDF;"),
 }
 
+# The module as an earlier commit holds it, in place of the committed one
+EARLIER = {
+    "site_ctrl_earlier": (SITE_CTRL, "tests/unit/site_ctrl.f"),
+    "ring_node_earlier": (RING_NODE, "tests/unit/ring_node.f"),
+}
+
+
+def earlier_text(commit, source):
+    result = subprocess.run(["git", "show", "%s:%s" % (commit, source)], capture_output=True, text=True)
+    if result.returncode != 0:
+        sys.exit("bad copy: git cannot show %s at %s: %s" % (source, commit, result.stderr.strip()))
+    return result.stdout
+
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--case", required=True, choices=sorted(CASES))
+    parser.add_argument("--case", required=True, choices=sorted(SUBSTITUTIONS) + sorted(EARLIER))
+    parser.add_argument("--commit", help="commit whose module the earlier cases take")
     parser.add_argument("--out", required=True, type=pathlib.Path)
     args = parser.parse_args()
 
-    source, file_list, pattern, replacement = CASES[args.case]
-    original = pathlib.Path(source).read_text()
-    changed, count = pattern.subn(replacement, original)
-    if count != 1 or changed == original:
-        sys.exit("bad copy %s: the substitution applied %d times to %s" % (args.case, count, source))
+    if args.case in EARLIER:
+        if not args.commit:
+            sys.exit("bad copy %s: --commit is required" % args.case)
+        source, file_list = EARLIER[args.case]
+        original = pathlib.Path(source).read_text()
+        changed = earlier_text(args.commit, source)
+        if changed == original:
+            sys.exit("bad copy %s: %s is the same at %s as in the checkout" % (args.case, source, args.commit))
+    else:
+        source, file_list, pattern, replacement = SUBSTITUTIONS[args.case]
+        original = pathlib.Path(source).read_text()
+        changed, count = pattern.subn(replacement, original)
+        if count != 1 or changed == original:
+            sys.exit("bad copy %s: the substitution applied %d times to %s" % (args.case, count, source))
 
     # File list with the copy in place of the committed module
     lines = pathlib.Path(file_list).read_text().splitlines()
diff --git a/tests/unit/ring_node_tb.sv b/tests/unit/ring_node_tb.sv
index 4b2ddfc..f056ecb 100644
--- a/tests/unit/ring_node_tb.sv
+++ b/tests/unit/ring_node_tb.sv
@@ -11,6 +11,8 @@ module ring_node_tb;
   localparam int TARGET_EVENTS = 300;             // events per counter, past the 8-bit range
   localparam real WATCHDOG_NS = 2_000_000.0;
   localparam int ERROR_LIMIT = 20;
+  localparam int SATURATED = 255;
+  localparam int MISMATCH_PRINT_LIMIT = 5;        // count mismatches printed per counter
 
   // Ring registers of the site
   localparam logic [7:0] SITE_ID = 8'h00;
@@ -88,9 +90,9 @@ module ring_node_tb;
   end
 
   // COUNT RULE
-  // LOOP_LATE_COUNT and ERROR_COUNT count their events modulo 256.
+  // LOOP_LATE_COUNT and ERROR_COUNT count their events and hold at 255.
   function automatic logic [7:0] expected_count(logic [7:0] previous, int events);
-    return 8'((int'(previous) + events) % 256);
+    return int'(previous) + events > SATURATED ? 8'(SATURATED) : 8'(int'(previous) + events);
   endfunction
 
   // LOOP_LATENCY holds the cycles of the most recent update, saturated at 255.
@@ -107,11 +109,15 @@ module ring_node_tb;
   int         updates = 0;
   int         updates_at_limit = 0;
   int         updates_past_limit = 0;
-  int         late_wraps = 0;
-  int         error_wraps = 0;
-  int         error_wraps_at_once = 0;
+  int         late_held = 0;              // late updates while the count was at 255
+  int         error_held = 0;             // dropped beats while the count was at 255
+  int         error_bursts_across = 0;    // bursts that take the count from below 255 past it
   int         same_cycle_events = 0;
+  int         same_cycle_held = 0;
   int         cleared_nonzero = 0;
+  int         cleared_saturated = 0;
+  int         late_mismatches = 0;
+  int         error_mismatches = 0;
   int         checks = 0;
   int         errors = 0;
 
@@ -195,15 +201,30 @@ module ring_node_tb;
     end
   endtask
 
+  // A wrong count stays wrong until the next reset, so only the first few of each counter are printed. The
+  // run goes on, so that both counters are checked.
+  function automatic void expect_count(logic [7:0] value, logic [7:0] expected, inout int mismatches,
+                                       input string what);
+    checks++;
+    if (value !== expected) begin
+      errors++;
+      mismatches++;
+      if (mismatches <= MISMATCH_PRINT_LIMIT)
+        $error("%s: read %0d, expected %0d", what, value, expected);
+    end
+  endfunction
+
   // Reads after the snapshot has had its full age to follow the last event.
   task automatic check_counts(string when);
     logic [7:0] value;
     repeat (SNAPSHOT_AGE + 1)
       @(posedge ring_clk);
     read_register(LOOP_LATE_COUNT, value);
-    expect_equal(value, late_expected, $sformatf("LOOP_LATE_COUNT mismatch %s (%0d late updates)", when, late_total));
+    expect_count(value, late_expected, late_mismatches,
+                 $sformatf("LOOP_LATE_COUNT mismatch %s (%0d late updates)", when, late_total));
     read_register(ERROR_COUNT, value);
-    expect_equal(value, error_expected, $sformatf("ERROR_COUNT mismatch %s (%0d errors)", when, error_total));
+    expect_count(value, error_expected, error_mismatches,
+                 $sformatf("ERROR_COUNT mismatch %s (%0d errors)", when, error_total));
     read_register(LOOP_LATENCY, value);
     expect_equal(value, latency_expected, $sformatf("LOOP_LATENCY %s", when));
   endtask
@@ -242,24 +263,26 @@ module ring_node_tb;
     if (cycles == LOOP_LIMIT + 1)
       updates_past_limit++;
     latency_expected = expected_latency(cycles);
+    if (late && error_pulses_at_load > 0) begin
+      same_cycle_events++;
+      if (late_expected == SATURATED && error_expected == SATURATED)
+        same_cycle_held++;
+    end
     if (late) begin
-      if (late_expected == 8'd255)
-        late_wraps++;
+      if (late_expected == SATURATED)
+        late_held++;
       late_expected = expected_count(late_expected, 1);
       late_total++;
     end
-    if (error_pulses_at_load > 0) begin
-      same_cycle_events++;
+    if (error_pulses_at_load > 0)
       add_errors(error_pulses_at_load);
-    end
   endtask
 
   function automatic void add_errors(int pulses);
-    if (int'(error_expected) + pulses > 255) begin
-      error_wraps++;
-      if (pulses > 1)
-        error_wraps_at_once++;
-    end
+    if (error_expected == SATURATED)
+      error_held += pulses;
+    else if (int'(error_expected) + pulses > SATURATED && pulses > 1)
+      error_bursts_across++;
     error_expected = expected_count(error_expected, pulses);
     error_total += pulses;
   endfunction
@@ -290,6 +313,8 @@ module ring_node_tb;
     core_rst_n = 1'b1;
     if (late_expected != 0 && error_expected != 0)
       cleared_nonzero++;
+    if (late_expected == SATURATED && error_expected == SATURATED)
+      cleared_saturated++;
     late_expected = '0;
     error_expected = '0;
     latency_expected = '0;
@@ -381,6 +406,14 @@ module ring_node_tb;
       idle($urandom_range(30));
     end
 
+    // Both counts held at 255, a late update and dropped beats also in one cycle
+    for (int i = 0; i < 8; i++) begin
+      loop_update(LOOP_LIMIT + 1 + i, i % 3);
+      check_counts("after a late update at 255");
+      error_burst(1 + i);
+      check_counts("after dropped beats at 255");
+    end
+
     // Core reset clears both counts, which then count again from 0
     loop_update(LOOP_LIMIT + 3, 2);
     check_counts("before the core reset");
@@ -394,23 +427,41 @@ module ring_node_tb;
       check_counts("after dropped beats following the core reset");
     end
 
+    // From a core reset to 255 once more, ERROR_COUNT across it in one burst
+    core_reset();
+    wait_running();
+    while (error_expected < 8'd252)
+      error_burst(error_expected < 8'd244 ? 8 : 1);
+    while (late_expected < 8'd254)
+      loop_update(LOOP_LIMIT + 1 + $urandom_range(10), 0);
+    check_counts("at 254 late updates and 252 dropped beats");
+    error_burst(5);
+    check_counts("after a burst from 252");
+    repeat (2) begin
+      loop_update(LOOP_LIMIT + 1, 0);
+      check_counts("after a late update from 254");
+    end
+
     // COVERAGE
-    checks += 6;
+    checks += 7;
     if (late_total < 257 || error_total < 257)
       fail($sformatf("%0d late updates and %0d errors, not both past 256", late_total, error_total));
     if (updates_at_limit == 0 || updates_past_limit == 0)
       fail("no update of exactly 27 or of exactly 28 cycles");
-    if (late_wraps == 0 || error_wraps == 0)
-      fail("a count never wrapped from 255");
-    if (error_wraps_at_once == 0)
-      fail("ERROR_COUNT never wrapped on a burst");
-    if (same_cycle_events == 0)
-      fail("no late update and dropped beat in one cycle");
+    if (late_held < 20 || error_held < 20)
+      fail($sformatf("%0d late updates and %0d errors at 255, fewer than 20 each", late_held, error_held));
+    if (error_bursts_across == 0)
+      fail("ERROR_COUNT never crossed 255 in a burst");
+    if (same_cycle_events == 0 || same_cycle_held == 0)
+      fail("no late update and dropped beat in one cycle, below and at 255");
     if (cleared_nonzero == 0)
       fail("the core reset never cleared counts other than 0");
+    if (cleared_saturated == 0)
+      fail("the core reset never cleared counts at 255");
 
     $display("ring_node: %0d loop updates, %0d late, %0d dropped beats, %0d checks", updates, late_total,
              error_total, checks);
+    $display("ring_node: count mismatches %0d late, %0d error", late_mismatches, error_mismatches);
     if (errors == 0)
       $display("UNIT PASS: ring_node, %0d checks", checks);
     else
diff --git a/tests/unit/site_ctrl_tb.sv b/tests/unit/site_ctrl_tb.sv
index d221f38..9fdb676 100644
--- a/tests/unit/site_ctrl_tb.sv
+++ b/tests/unit/site_ctrl_tb.sv
@@ -5,7 +5,10 @@ module site_ctrl_tb;
   localparam real CORE_PERIOD_NS = 0.888888;
   localparam int LATE_LIMIT = 6400;               // cycles without a word before a late drop
   localparam int TARGET_EVENTS = 300;             // events per counter, past the 8-bit range
-  localparam longint WATCHDOG_CYCLES = 2_000_000;
+  localparam longint WATCHDOG_CYCLES = 10_000_000;
+  localparam int SATURATED = 255;
+  localparam int FIRST_NEAR = 251;                // lowest start that four drops take to 255
+  localparam int MISMATCH_PRINT_LIMIT = 5;        // count mismatches printed per counter
   localparam int ERROR_LIMIT = 20;
 
   // PORTS
@@ -52,22 +55,26 @@ module site_ctrl_tb;
   end
 
   // COUNT RULE
-  // LATE_COUNT, MISMATCH_COUNT and OVERRUN_COUNT count the drops modulo 256.
+  // LATE_COUNT, MISMATCH_COUNT and OVERRUN_COUNT count the drops and hold at 255.
   function automatic logic [7:0] expected_count(logic [7:0] previous, int events);
-    return 8'((int'(previous) + events) % 256);
+    return int'(previous) + events > SATURATED ? 8'(SATURATED) : 8'(int'(previous) + events);
   endfunction
 
   // BENCH STATE
   typedef enum int {LATE, MISMATCH, OVERRUN} counter_t;
 
   string      counter_name[3] = '{"LATE_COUNT", "MISMATCH_COUNT", "OVERRUN_COUNT"};
+  int         most_allowed[3] = '{3, 3, 4};   // drops of one kind in a cycle that the specification allows
   logic [7:0] expected[3];
   int         total[3];                 // events since the last reset
   int         all_events[3];
   int         site_events[3][4];
   int         most_at_once[3];
-  int         wraps_at_once[3];         // cycles of several events that cross from 255 to 0
+  int         near_top[3][5][5];        // cycles by the count before (251 to 255) and the events in them
+  int         held_events[3];           // events that came while the count was at 255
   int         cleared_nonzero[3];       // resets seen to clear a count that was not 0
+  int         cleared_saturated[3];     // resets seen to clear a count at 255
+  int         mismatches[3];
   logic [3:0] member;                   // sites combined, as the bench expects
   int         waited[4];
   int         checks = 0;
@@ -90,14 +97,20 @@ module site_ctrl_tb;
     endcase
   endfunction
 
+  // A wrong count stays wrong until the next reset, so only the first few of each counter are printed. The
+  // run goes on, so that every counter is checked.
   function automatic void check_counts(string when);
     for (int c = 0; c < 3; c++) begin
       logic [7:0] value;
       value = count_of(counter_t'(c));
       checks++;
-      if (value !== expected[c])
-        fail($sformatf("%s mismatch %s (cycle %0d, %0d events since reset): read %0d, expected %0d",
-                       counter_name[c], when, cycle, total[c], value, expected[c]));
+      if (value !== expected[c]) begin
+        errors++;
+        mismatches[c]++;
+        if (mismatches[c] <= MISMATCH_PRINT_LIMIT)
+          $error("%s mismatch %s (cycle %0d, %0d events since reset): read %0d, expected %0d",
+                 counter_name[c], when, cycle, total[c], value, expected[c]);
+      end
     end
     checks++;
     if (active !== member)
@@ -109,8 +122,10 @@ module site_ctrl_tb;
     events = $countones(sites);
     if (events == 0)
       return;
-    if (events > 1 && int'(expected[counter]) + events > 255)
-      wraps_at_once[counter]++;
+    if (expected[counter] >= FIRST_NEAR)
+      near_top[counter][expected[counter] - FIRST_NEAR][events]++;
+    if (expected[counter] == SATURATED)
+      held_events[counter] += events;
     expected[counter] = expected_count(expected[counter], events);
     total[counter] += events;
     all_events[counter] += events;
@@ -169,6 +184,8 @@ module site_ctrl_tb;
     for (int c = 0; c < 3; c++) begin
       if (expected[c] != 0)
         cleared_nonzero[c]++;
+      if (expected[c] == SATURATED)
+        cleared_saturated[c]++;
       expected[c] = '0;
       total[c] = 0;
     end
@@ -188,22 +205,32 @@ module site_ctrl_tb;
     return sites;
   endfunction
 
+  function automatic logic [3:0] exact_sites(int count);
+    logic [3:0] sites;
+    do
+      sites = 4'($urandom);
+    while ($countones(sites) != count);
+    return sites;
+  endfunction
+
   // LATE DROPS
   // One site keeps a word while the others wait. A waiter drops at its 6,400th cycle without a word, or stops
   // one cycle short and is not late. The present site may take a stale word in the cycle of the drop.
-  task automatic late_round(input int present, input bit staggered, input bit short_one, input bit stale_present);
+  task automatic late_round(input int present, input int late_sites, input bit staggered, input bit stale_present);
     int start[4];
     int stop[4];
     int length;
-    int short_site;
     logic [3:0] waiters;
+    logic [3:0] late_waiters;
 
     waiters = 4'hF & ~(4'd1 << present);
-    short_site = short_one ? (present + 1 + $urandom_range(2)) % 4 : -1;
+    do
+      late_waiters = exact_sites(late_sites);
+    while ((late_waiters & ~waiters) != 0);
     length = 0;
     for (int k = 0; k < 4; k++) begin
       start[k] = staggered ? $urandom_range(24) : 0;
-      stop[k] = start[k] + (k == short_site ? LATE_LIMIT - 1 : LATE_LIMIT);
+      stop[k] = start[k] + (late_waiters[k] ? LATE_LIMIT : LATE_LIMIT - 1);
       if (stop[k] > length)
         length = stop[k];
     end
@@ -243,15 +270,6 @@ module site_ctrl_tb;
       end
     endcase
 
-    // Near the wrap, several drops at once cross it
-    if (expected[MISMATCH] >= 8'd253) begin
-      mismatch_sites = random_sites(4) & 4'b0111;
-      mismatch_sites = $countones(mismatch_sites) < 2 ? 4'b0110 : mismatch_sites;
-      stale_sites = '0;
-    end else if (expected[OVERRUN] >= 8'd253) begin
-      stale_sites = 4'hF;
-      mismatch_sites = '0;
-    end
     step('0, mismatch_sites, '0, stale_sites);
 
     // Stale words while not active
@@ -262,22 +280,81 @@ module site_ctrl_tb;
     idle($urandom_range(3));
   endtask
 
+  // EVENTS OF ONE KIND
+  // Exactly this many drops of one kind in one cycle, every site active before it.
+  task automatic drops_at_once(counter_t counter, int events);
+    logic [3:0] sites;
+    rejoin();
+    if (counter == LATE) begin
+      late_round($urandom_range(3), events, 1'b0, 1'b0);
+    end else begin
+      sites = exact_sites(events);
+      if (counter == MISMATCH)
+        step('0, sites, '0, '0);
+      else
+        step('0, '0, '0, sites);
+    end
+  endtask
+
+  // Counting up to a given value. Late rounds take three drops each, to keep the run short, and half of them
+  // are staggered, so that their drops come in different cycles.
+  task automatic count_up_to(counter_t counter, int target);
+    while (int'(expected[counter]) < target) begin
+      int events;
+      events = counter == LATE ? most_allowed[LATE] : 1 + $urandom_range(most_allowed[counter] - 1);
+      if (events > target - int'(expected[counter]))
+        events = target - int'(expected[counter]);
+      if (counter == LATE) begin
+        rejoin();
+        late_round($urandom_range(3), events, $urandom_range(1), 1'b0);
+      end else begin
+        drops_at_once(counter, events);
+      end
+    end
+  endtask
+
+  // SATURATION
+  // From a reset, the count is taken to a start from 251 to 254, and one cycle then brings every number of drops
+  // that reaches 255 or passes it, up to the most that the counter allows. The count must then hold at 255 on
+  // more drops, and the next reset must clear it.
+  task automatic saturation(counter_t counter);
+    for (int start = FIRST_NEAR; start < SATURATED; start++)
+      for (int events = SATURATED - start; events <= most_allowed[counter]; events++) begin
+        reset_block(2);
+        count_up_to(counter, start);
+        drops_at_once(counter, events);
+        for (int held = 1; held <= most_allowed[counter]; held++)
+          drops_at_once(counter, held);
+        idle(2);
+      end
+  endtask
+
   // COVERAGE
   function automatic void check_coverage();
-    int least_at_once[3] = '{3, 3, 4};
     for (int c = 0; c < 3; c++) begin
       checks++;
       if (all_events[c] < 257)
         fail($sformatf("%s saw %0d events, not past 256", counter_name[c], all_events[c]));
       checks++;
-      if (most_at_once[c] < least_at_once[c])
+      if (most_at_once[c] < most_allowed[c])
         fail($sformatf("%s saw at most %0d events in a cycle", counter_name[c], most_at_once[c]));
+      for (int start = FIRST_NEAR; start <= SATURATED; start++)
+        for (int events = 1; events <= most_allowed[c]; events++) begin
+          if (start + events < SATURATED)
+            continue;
+          checks++;
+          if (near_top[c][start - FIRST_NEAR][events] == 0)
+            fail($sformatf("%s never took %0d drops in one cycle at %0d", counter_name[c], events, start));
+        end
       checks++;
-      if (wraps_at_once[c] == 0)
-        fail($sformatf("%s never wrapped on several events at once", counter_name[c]));
+      if (held_events[c] < 20)
+        fail($sformatf("%s saw only %0d events at 255", counter_name[c], held_events[c]));
       checks++;
       if (cleared_nonzero[c] == 0)
         fail($sformatf("%s was never cleared by a reset from a value other than 0", counter_name[c]));
+      checks++;
+      if (cleared_saturated[c] == 0)
+        fail($sformatf("%s was never cleared by a reset from 255", counter_name[c]));
       for (int k = 0; k < 4; k++) begin
         checks++;
         if (site_events[c][k] == 0)
@@ -312,10 +389,15 @@ module site_ctrl_tb;
       total[c] = 0;
       all_events[c] = 0;
       most_at_once[c] = 0;
-      wraps_at_once[c] = 0;
+      held_events[c] = 0;
       cleared_nonzero[c] = 0;
+      cleared_saturated[c] = 0;
+      mismatches[c] = 0;
       for (int k = 0; k < 4; k++)
         site_events[c][k] = 0;
+      for (int start = 0; start < 5; start++)
+        for (int events = 0; events < 5; events++)
+          near_top[c][start][events] = 0;
     end
     member = '0;
     for (int k = 0; k < 4; k++)
@@ -337,13 +419,18 @@ module site_ctrl_tb;
     rounds = 0;
     while (total[LATE] < TARGET_EVENTS) begin
       bit staggered;
-      staggered = rounds % 3 == 2 && expected[LATE] < 8'd252;
+      staggered = rounds % 3 == 2;
       rejoin();
-      late_round(rounds % 4, staggered, rounds % 7 == 3, !staggered && rounds % 5 == 1);
+      late_round(rounds % 4, rounds % 7 == 3 ? 2 : 3, staggered, !staggered && rounds % 5 == 1);
       idle(1 + $urandom_range(4));
       rounds++;
     end
 
+    // Every way to reach 255 from below, for each counter
+    saturation(MISMATCH);
+    saturation(OVERRUN);
+    saturation(LATE);
+
     // Reset with every count away from 0, then counting again from 0
     for (int i = 0; i < 40 && (expected[LATE] == 0 || expected[MISMATCH] == 0 || expected[OVERRUN] == 0); i++)
       drop_cycle();
@@ -352,12 +439,14 @@ module site_ctrl_tb;
     repeat (40)
       drop_cycle();
     rejoin();
-    late_round(2, 1'b0, 1'b0, 1'b1);
+    late_round(2, 3, 1'b0, 1'b1);
     idle(4);
 
     check_coverage();
     $display("site_ctrl: %0d late, %0d mismatch and %0d overrun drops in %0d cycles, %0d checks",
              all_events[LATE], all_events[MISMATCH], all_events[OVERRUN], cycle, checks);
+    $display("site_ctrl: count mismatches %0d late, %0d mismatch, %0d overrun", mismatches[LATE],
+             mismatches[MISMATCH], mismatches[OVERRUN]);
     if (errors == 0)
       $display("UNIT PASS: site_ctrl, %0d checks", checks);
     else
diff --git a/tests/unit/unit.mk b/tests/unit/unit.mk
index c3cc94b..fff2081 100644
--- a/tests/unit/unit.mk
+++ b/tests/unit/unit.mk
@@ -2,7 +2,10 @@
 UNIT_BUILD ?= build/unit
 UNIT_SIM ?= tools/unit_sim.sh
 
-.PHONY: unit-tests unit-site-ctrl unit-ring-node unit-fail-demo
+# Release 1.2, whose counters wrap
+UNIT_EARLIER_COMMIT ?= e1a8c92
+
+.PHONY: unit-tests unit-site-ctrl unit-ring-node unit-fail-demo unit-fail-earlier
 
 unit-tests: unit-site-ctrl unit-ring-node
 
@@ -13,26 +16,38 @@ unit-ring-node:
 	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/ring_node.f ring_node_tb $(UNIT_BUILD)/ring_node/sim.log
 
 # FAIL DEMONSTRATION
-# Each faulty copy must fail its bench on a count mismatch, not on a build error.
-# Arguments: case, bench top, counter expected to mismatch
+# Each faulty copy must fail its bench on a count mismatch of every counter named, not on a build error.
+# Arguments: case, bench top, counters expected to mismatch, options of the copy
 define unit_fail_case
-	python3 tests/unit/bad_copy.py --case $(1) --out $(UNIT_BUILD)/fail_demo/$(1)
+	python3 tests/unit/bad_copy.py --case $(1) $(4) --out $(UNIT_BUILD)/fail_demo/$(1)
 	@if SIMULATOR=$(SIMULATOR) $(UNIT_SIM) $(UNIT_BUILD)/fail_demo/$(1)/sources.f $(2) \
 	    $(UNIT_BUILD)/fail_demo/$(1)/sim.log > $(UNIT_BUILD)/fail_demo/$(1)/result.txt; then \
 	    echo "UNIT FAIL DEMO FAIL: $(1) passed its bench"; exit 1; \
 	fi
-	@grep -m 1 -w '$(3) mismatch' $(UNIT_BUILD)/fail_demo/$(1)/sim.log || \
-	    { cat $(UNIT_BUILD)/fail_demo/$(1)/result.txt; echo "UNIT FAIL DEMO FAIL: $(1) failed without a $(3) mismatch"; exit 1; }
+	@for counter in $(3); do \
+	    grep -m 1 -w "$$counter mismatch" $(UNIT_BUILD)/fail_demo/$(1)/sim.log || \
+	    { cat $(UNIT_BUILD)/fail_demo/$(1)/result.txt; \
+	      echo "UNIT FAIL DEMO FAIL: $(1) failed without a $$counter mismatch"; exit 1; }; \
+	done
 	@echo "unit fail demo: $(1) caught"
 
 endef
 
-unit-fail-demo:
-	$(call unit_fail_case,site_ctrl_late_saturates,site_ctrl_tb,LATE_COUNT)
-	$(call unit_fail_case,site_ctrl_mismatch_saturates,site_ctrl_tb,MISMATCH_COUNT)
-	$(call unit_fail_case,site_ctrl_overrun_saturates,site_ctrl_tb,OVERRUN_COUNT)
+unit-fail-demo: unit-fail-earlier
+	$(call unit_fail_case,site_ctrl_late_wraps,site_ctrl_tb,LATE_COUNT)
+	$(call unit_fail_case,site_ctrl_mismatch_wraps,site_ctrl_tb,MISMATCH_COUNT)
+	$(call unit_fail_case,site_ctrl_overrun_wraps,site_ctrl_tb,OVERRUN_COUNT)
+	$(call unit_fail_case,site_ctrl_late_hold_at_top,site_ctrl_tb,LATE_COUNT)
+	$(call unit_fail_case,site_ctrl_mismatch_hold_at_top,site_ctrl_tb,MISMATCH_COUNT)
+	$(call unit_fail_case,site_ctrl_overrun_hold_at_top,site_ctrl_tb,OVERRUN_COUNT)
 	$(call unit_fail_case,site_ctrl_overrun_site3,site_ctrl_tb,OVERRUN_COUNT)
-	$(call unit_fail_case,ring_node_loop_late_saturates,ring_node_tb,LOOP_LATE_COUNT)
-	$(call unit_fail_case,ring_node_error_saturates,ring_node_tb,ERROR_COUNT)
+	$(call unit_fail_case,ring_node_loop_late_wraps,ring_node_tb,LOOP_LATE_COUNT)
+	$(call unit_fail_case,ring_node_error_wraps,ring_node_tb,ERROR_COUNT)
 	$(call unit_fail_case,ring_node_loop_late_bit5,ring_node_tb,LOOP_LATE_COUNT)
 	@echo "UNIT FAIL DEMO PASS: every faulty copy failed its bench"
+
+# Release 1.2's modules must fail the saturation tests on every counter.
+unit-fail-earlier:
+	$(call unit_fail_case,site_ctrl_earlier,site_ctrl_tb,LATE_COUNT MISMATCH_COUNT OVERRUN_COUNT,--commit $(UNIT_EARLIER_COMMIT))
+	$(call unit_fail_case,ring_node_earlier,ring_node_tb,LOOP_LATE_COUNT ERROR_COUNT,--commit $(UNIT_EARLIER_COMMIT))
+	@echo "UNIT FAIL EARLIER PASS: release 1.2's counters fail the saturation tests"
