module join_order_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam real    SITE1_DELAY_NS = 1100.0;     // about four symbols of words at 2 PRBs
  localparam longint FIRST_SLOT = 40;
  localparam longint WATCHDOG_CYCLES = 60_000;
  localparam int     ERROR_LIMIT = 20;

  top_ports top ();

  int     checks = 0;
  int     errors = 0;
  int     outputs = 0;
  longint previous_slot = FIRST_SLOT;
  longint previous_key = -1;
  bit     reset_due = 0;
  bit     join_seen = 0;
  bit [3:0] join_sites;
  int     after_reset = 0;                        // outputs after the fronthaul reset

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: join order, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  // OUTPUTS
  // The stream never goes back to an RE already sent.
  always @(posedge top.core_clk) begin
    if (top.dmd_tvalid && top.dmd_tready) begin
      longint slot;
      automatic longint key = top.output_key(previous_slot, top.dmd_tuser, slot);
      checks++;
      if (key <= previous_key)
        fail($sformatf("ORDER mismatch: %s sites %b after %s", key_text(key), top.dmd_tuser[24:21],
                       key_text(previous_key)));
      if (!reset_due && key >= word_key(FIRST_SLOT + 1, 1, 2))
        reset_due = 1;
      if (reset_due)
        after_reset++;
      if (key == word_key(FIRST_SLOT + 2, 0, 0)) begin
        join_seen = 1;
        join_sites = top.dmd_tuser[24:21];
      end
      if (key > previous_key) begin
        previous_key = key;
        previous_slot = slot;
      end
      outputs++;
    end
  end

  // WATCHDOG
  always @(posedge top.core_clk)
    if (top.core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $display("UNIT FAIL: join order, watchdog");
      $finish;
    end

  // RUN
  // Sites 0 and 1 enabled together with 2 PRBs, both saturated from slot 40, site 1's fronthaul starting
  // 1,100 ns after site 0's. Site 0 joins alone at slot 41, before site 1 has slot 40's estimates. Once the
  // stream has reached slot 41, symbol 1, subcarrier 2, site 0's fronthaul is reset. Site 1's word of
  // slot 41, symbol 0, subcarrier 0 then reaches the head of its buffer with no site active, and site 1
  // must join at slot 42 instead.
  initial begin
    longint start [4];

    start[0] = slot_position(FIRST_SLOT) - 2;
    start[1] = slot_position(FIRST_SLOT) - 2;
    start[2] = -2;
    start[3] = -2;
    top.power_up(2, start);
    top.set_enable(4'h3);
    #900;
    source_start(0, 1'b0, 0.0);
    #(SITE1_DELAY_NS);
    source_start(1, 1'b0, 0.0);

    wait (reset_due);
    top.fh_reset_pulse(0);
    $display("fronthaul reset of site 0 at cycle %0d after %s", top.core_cycle, key_text(previous_key));

    wait (previous_key >= word_key(FIRST_SLOT + 3, 0, 0) || top.core_cycle >= WATCHDOG_CYCLES - 1000);
    checks++;
    if (!join_seen)
      fail($sformatf("JOIN mismatch: no RE of %s by cycle %0d", key_text(word_key(FIRST_SLOT + 2, 0, 0)),
                     top.core_cycle));
    else if (join_sites != 4'h2)
      fail($sformatf("JOIN mismatch: %s combines sites %b, expected 0010",
                     key_text(word_key(FIRST_SLOT + 2, 0, 0)), join_sites));
    checks++;
    if (after_reset < 200)
      fail($sformatf("OUTPUT mismatch: only %0d REs after the fronthaul reset", after_reset));

    $display("join order: %0d outputs, %0d after the reset, %0d checks", outputs, after_reset, checks);
    if (errors == 0)
      $display("UNIT PASS: join order, %0d checks", checks);
    else
      $display("UNIT FAIL: join order, %0d checks, %0d errors", checks, errors);
    top.stop();
    $finish;
  end

endmodule
