module late_join_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam real    BEAT_CYCLES = 6.5;           // fronthaul pace, core_clk cycles per beat
  localparam int     LATE_LIMIT = 6800;
  localparam int     STOP_SYMBOL = 6;             // site 0 stops for good in this symbol of slot 3
  localparam longint WATCHDOG_CYCLES = 80_000;
  localparam int     ERROR_LIMIT = 20;

  top_ports top ();

  int     checks = 0;
  int     errors = 0;
  int     outputs = 0;
  longint previous_slot = 0;
  longint previous_key = -1;
  longint last_site0_cycle = -1;                  // last output that combined site 0
  longint first_site1_cycle = -1;                 // first output of slot 4
  bit [3:0] first_site1_sites;
  longint first_site1_key;
  int     slot4_outputs = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: late join, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  // OUTPUTS
  always @(posedge top.core_clk) begin
    if (top.dmd_tvalid && top.dmd_tready) begin
      longint slot;
      automatic longint key = top.output_key(previous_slot, top.dmd_tuser, slot);
      checks++;
      if (key <= previous_key)
        fail($sformatf("ORDER mismatch: %s after %s", key_text(key), key_text(previous_key)));
      if (top.dmd_tuser[21])
        last_site0_cycle = top.core_cycle;
      if (slot == 4) begin
        if (first_site1_cycle < 0) begin
          first_site1_cycle = top.core_cycle;
          first_site1_sites = top.dmd_tuser[24:21];
          first_site1_key = key;
        end
        slot4_outputs++;
      end
      previous_key = key;
      previous_slot = slot;
      outputs++;
    end
  end

  // WATCHDOG
  always @(posedge top.core_clk)
    if (top.core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $display("UNIT FAIL: late join, watchdog");
      $finish;
    end

  // RUN
  // Sites 0 and 1 enabled, 4 PRBs, both paced at one beat every 6.5 cycles, with the same beat due at
  // the same time at both. Site 0 sends from symbol 13 of slot 0 and joins alone at slot 2. It stops for
  // good in slot 3. Site 1 sends from symbol 13 of slot 2, writes slot 3's estimates and holds its first
  // word of slot 4. Site 0 must be dropped as late once it has had no word for the late-site limit while
  // that word waits, and site 1 must go on alone from it.
  initial begin
    longint start [4];
    bit [7:0] value;
    real beat_ns = BEAT_CYCLES * top.CORE_PERIOD_NS;
    longint stop_cycle;

    start[0] = slot_position(0, 13);
    start[1] = slot_position(2, 13);
    start[2] = -2;
    start[3] = -2;
    top.power_up(4, start);
    top.set_enable(4'h3);
    #900;
    source_control[0].stop_position = slot_position(3, STOP_SYMBOL);
    source_control[0].beat_ns = beat_ns;
    source_control[1].beat_ns = beat_ns;
    source_start(0, 1'b1, 0.0);
    source_start(1, 1'b1, (start[1] - start[0]) * beat_ns);

    // Site 1's first word of slot 4 is due at this time; the drop may come a late-site limit after it.
    wait (top.core_cycle > 0 && source_position[1] >= slot_position(4));
    stop_cycle = top.core_cycle;
    wait (top.core_cycle >= stop_cycle + LATE_LIMIT + 3000);

    top.read_master(top.LATE_COUNT, value);
    checks++;
    if (value != 8'd1)
      fail($sformatf("LATE_COUNT mismatch: read %0d with site 0 silent and site 1 waiting, expected 1", value));
    top.read_master(top.SITE_ACTIVE, value);
    checks++;
    if (value != 8'h02)
      fail($sformatf("SITE_ACTIVE mismatch: read %h with site 0 silent and site 1 waiting, expected 02", value));

    wait (top.core_cycle >= stop_cycle + LATE_LIMIT + 6000);
    checks++;
    if (first_site1_cycle < 0)
      fail($sformatf("OUTPUT mismatch: no RE of slot 4 by cycle %0d, last output %s", top.core_cycle,
                     previous_key < 0 ? "none" : key_text(previous_key)));
    else if (first_site1_key != word_key(4, 0, 0) || first_site1_sites != 4'h2)
      fail($sformatf("OUTPUT mismatch: slot 4 starts at %s with sites %b, expected symbol 0 subcarrier 0 with 0010",
                     key_text(first_site1_key), first_site1_sites));
    checks++;
    if (last_site0_cycle < 0 || slot4_outputs < 100)
      fail($sformatf("OUTPUT mismatch: site 0 combined until cycle %0d, %0d REs of slot 4", last_site0_cycle,
                     slot4_outputs));

    $display("late join: %0d outputs, %0d of slot 4, %0d checks", outputs, slot4_outputs, checks);
    if (errors == 0)
      $display("UNIT PASS: late join, %0d checks", checks);
    else
      $display("UNIT FAIL: late join, %0d checks, %0d errors", checks, errors);
    top.stop();
    $finish;
  end

endmodule
