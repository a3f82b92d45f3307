module group_stale_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam longint FIRST_SLOT = 1;              // slot s, the first whose estimates site 0 writes
  localparam longint LAST_SLOT = FIRST_SLOT + 9;
  localparam int     NARROW_PRBS = 4;             // one estimate group
  localparam int     WIDE_PRBS = 8;               // two estimate groups
  localparam real    CHANGE_MARGIN_NS = 800.0;    // ring write to the change at the ingress
  localparam longint WATCHDOG_CYCLES = 200_000;
  localparam int     REPORTS_PER_VALUE = 5;

  top_ports top ();

  // BENCH STATE
  int checks = 0;
  int errors = 0;
  int reports [string];

  // A failing value is reported a few times per slot only, so that one value cannot hide the others.
  function automatic void fail(string value, string message, longint slot = -1000);
    string scope = $sformatf("%s %0d", value, slot);
    errors++;
    if (!reports.exists(scope))
      reports[scope] = 0;
    if (reports[scope] < REPORTS_PER_VALUE)
      $error("%s mismatch: %s", value, message);
    reports[scope]++;
  endfunction

  // EXPECTED OUTPUT
  // Site 0 joins at slot s + 1 and is combined alone. Slots s + 3 and s + 7 read group 1 from a bank whose
  // slot wrote group 0 only, so the site leaves at subcarrier 48 of symbol 0 and joins again at the next slot.
  function automatic bit stale_slot(longint slot);
    return slot == FIRST_SLOT + 3 || slot == FIRST_SLOT + 7;
  endfunction

  function automatic bit expected_output(longint slot, int symbol, int subcarrier);
    if (slot <= FIRST_SLOT || slot > LAST_SLOT + 1)
      return 1'b0;
    if (slot == LAST_SLOT + 1)
      return symbol == 0;
    if (stale_slot(slot))
      return symbol == 0 && subcarrier < 48;
    return 1'b1;
  endfunction

  // OUTPUTS
  longint previous_slot = 0;
  longint previous_key = -1;
  int     outputs = 0;
  bit     sent [longint];
  int     unwritten_group_outputs [longint];   // REs per slot that name site 0 in a group not written

  always @(posedge top.core_clk) begin
    if (top.dmd_tvalid && top.dmd_tready) begin
      longint slot;
      automatic longint key = top.output_key(previous_slot, top.dmd_tuser, slot);
      automatic int symbol = key_symbol(key);
      automatic int subcarrier = key_subcarrier(key);
      automatic bit [3:0] sites = top.dmd_tuser[24:21];
      automatic int errors_before = error_count;
      automatic int written_groups = symbol_groups(slot - 1, 2);

      outputs++;
      checks++;
      if (key <= previous_key)
        fail("ORDER", $sformatf("%s sites %b after %s", key_text(key), sites, key_text(previous_key)), slot);

      checks++;
      if (sites[0] && estimate_group(subcarrier) >= written_groups) begin
        fail("SITES", $sformatf("%s names site 0, but slot %0d wrote only %0d groups, not group %0d", key_text(key),
                       slot - 1, written_groups, estimate_group(subcarrier)), slot);
        if (!unwritten_group_outputs.exists(slot))
          unwritten_group_outputs[slot] = 0;
        unwritten_group_outputs[slot]++;
      end else if (sites != 4'h1) begin
        fail("SITES", $sformatf("%s sites %b, expected 0001", key_text(key), sites), slot);
      end

      checks++;
      if (!expected_output(slot, symbol, subcarrier))
        fail("OUTPUT", $sformatf("%s sites %b went out, expected none there", key_text(key), sites), slot);

      // The shared checker compares the RE with the model's combination of site 0's word and estimates. Its
      // comparison lets an unknown value through, so that is checked here.
      checks++;
      combined_checker.check(top.dmd_tdata, top.dmd_tuser, top.dmd_tlast, top.core_cycle);
      if (error_count != errors_before)
        fail("DATA", $sformatf("%s sites %b differs from the model", key_text(key), sites), slot);
      else if ($isunknown(top.dmd_tdata))
        fail("DATA", $sformatf("%s sites %b has dmd_tdata %h", key_text(key), sites, top.dmd_tdata), slot);

      sent[key] = 1'b1;
      if (key > previous_key) begin
        previous_key = key;
        previous_slot = slot;
      end
    end
  end

  // WATCHDOG
  always @(posedge top.core_clk)
    if (top.core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $display("UNIT FAIL: group stale, watchdog");
      $finish;
    end

  // STEPS
  task automatic wait_output(input longint key, input string what);
    while (previous_key < key) begin
      if (top.core_cycle >= WATCHDOG_CYCLES - 5000) begin
        fail("OUTPUT", $sformatf("%s, no output reached %s (last %s)", what, key_text(key),
                       previous_key < 0 ? "none" : key_text(previous_key)));
        return;
      end
      @(posedge top.ring_clk);
    end
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [7:0] expected, input string name,
                                 input string what);
    bit [7:0] value;
    top.read_master(address, value);
    checks++;
    if (value !== expected)
      fail(name, $sformatf("%s, read %0d, expected %0d", what, value, expected));
  endtask

  // Site 0 leaves at subcarrier 48 of symbol 0 and is out until the next slot. Its words of the rest of the
  // slot take about 15,000 cycles, so the register read 2,000 cycles after the last RE sent falls well inside.
  task automatic check_stale_slot(input longint slot, input bit [7:0] overruns_before);
    string what = $sformatf("slot %0d", slot);
    wait_output(word_key(slot - 1, 7, 0), {what, ", before"});
    expect_register(top.OVERRUN_COUNT, overruns_before, "OVERRUN_COUNT", {what, ", before"});
    wait_output(word_key(slot, 0, 47), what);
    repeat (2000) @(posedge top.core_clk);
    expect_register(top.SITE_ACTIVE, 8'h00, "SITE_ACTIVE", {what, ", after subcarrier 47 of symbol 0"});
    wait_output(word_key(slot + 1, 1, 0), {what, ", rejoin"});
    expect_register(top.SITE_ACTIVE, 8'h01, "SITE_ACTIVE", {what, ", after the rejoin"});
    expect_register(top.OVERRUN_COUNT, overruns_before + 8'd1, "OVERRUN_COUNT", {what, ", after the rejoin"});
  endtask

  // Every expected RE of a slot went out, and no other.
  task automatic expect_slot(input longint slot, input string value);
    int missing = 0;
    int extra = 0;
    string first = "";
    for (int symbol = 0; symbol < 14; symbol++)
      for (int subcarrier = 0; subcarrier < symbol_subcarriers(slot, symbol); subcarrier++) begin
        longint key = word_key(slot, symbol, subcarrier);
        bit expected = expected_output(slot, symbol, subcarrier);
        if (expected && !sent.exists(key))
          missing++;
        if (!expected && sent.exists(key))
          extra++;
        if (first == "" && expected != sent.exists(key))
          first = $sformatf(", first at %s", key_text(key));
      end
    checks++;
    if (missing > 0 || extra > 0)
      fail(value, $sformatf("slot %0d has %0d REs missing and %0d extra%s", slot, missing, extra, first));
  endtask

  // RUN
  // Only site 0 enabled, saturated, with dmd_tready high. It sends symbol 13 of slot s - 1 and slots s to s + 2
  // with 4 PRBs, slots s + 3 to s + 5 with 8, slot s + 6 with 4 and slots s + 7 to s + 9 with 8. Group 1 of
  // bank (s + 2) mod 2 was never written since the enable, and that of bank (s + 6) mod 2 holds slot s + 4.
  initial begin
    longint start [4];
    bit [15:0] seed = 16'($rtoi(site_doppler[0] * 65536.0) - 30);

    for (longint slot = FIRST_SLOT - 1; slot <= FIRST_SLOT + 2; slot++)
      slot_prbs[slot] = NARROW_PRBS;
    slot_prbs[FIRST_SLOT + 6] = NARROW_PRBS;
    start[0] = slot_position(FIRST_SLOT - 1, 13);
    start[1] = -2;
    start[2] = -2;
    start[3] = -2;
    top.power_up(WIDE_PRBS, start);
    combined_checker = new();
    trackers[0].model.set_gains(8'h10, 8'h1C);
    trackers[0].model.write_seed(seed);
    trackers[0].model.set_scramble_id(site_scramble_id[0]);
    source_control[0].stop_position = slot_position(LAST_SLOT + 1, 1);
    trackers[0].enable($realtime, CHANGE_MARGIN_NS);
    top.set_enable(4'h1);
    #(CHANGE_MARGIN_NS + 100.0);
    source_start(0, 1'b0, 0.0);

    check_stale_slot(FIRST_SLOT + 3, 8'd0);
    check_stale_slot(FIRST_SLOT + 7, 8'd1);
    wait_output(word_key(LAST_SLOT + 1, 0, 12 * WIDE_PRBS - 1), "end of the stream");
    repeat (200) @(posedge top.core_clk);
    expect_register(top.OVERRUN_COUNT, 8'd2, "OVERRUN_COUNT", "end of the stream");

    for (longint slot = FIRST_SLOT - 1; slot <= LAST_SLOT + 1; slot++)
      expect_slot(slot, stale_slot(slot - 1) ? "JOIN" : "OUTPUT");
    foreach (unwritten_group_outputs[slot])
      $display("slot %0d: %0d REs name site 0 in a group that slot %0d did not write", slot,
               unwritten_group_outputs[slot], slot - 1);

    checks++;
    if (outputs == 0)
      fail("OUTPUT", "no RE checked");
    $display("group stale: %0d REs out, %0d site words compared, %0d checks", outputs,
             combined_checker.checked_sites, checks);
    if (errors == 0 && checks > 0)
      $display("UNIT PASS: group stale, %0d checks", checks);
    else
      $display("UNIT FAIL: group stale, %0d checks, %0d errors", checks, errors);
    top.stop();
    $finish;
  end

endmodule
