module out_spacing_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam int     MIN_SPACING = 12;            // core_clk cycles between combined REs
  localparam int     LATE_LIMIT = 6800;
  localparam int     AFTER_DROP = 400;            // REs checked after the late drop
  localparam longint WATCHDOG_CYCLES = 120_000;
  localparam int     ERROR_LIMIT = 20;

  top_ports top ();

  int     checks = 0;
  int     errors = 0;
  int     outputs = 0;
  int     drop_outputs = -1;                      // outputs before the late drop was seen
  longint previous_cycle = -1;
  longint previous_slot = 0;
  bit     site1_stopped = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: output spacing, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  // OUTPUT SPACING
  // dmd_tready stays high, so every RE is taken in the cycle that it is offered.
  always @(posedge top.core_clk) begin
    if (top.dmd_tvalid && top.dmd_tready) begin
      longint slot;
      automatic longint key = top.output_key(previous_slot, top.dmd_tuser, slot);
      if (previous_cycle >= 0) begin
        checks++;
        if (top.core_cycle - previous_cycle < MIN_SPACING)
          fail($sformatf("SPACING mismatch (cycle %0d): %s came %0d cycles after the previous RE, %0d allowed at least",
                         top.core_cycle, key_text(key), top.core_cycle - previous_cycle, MIN_SPACING));
      end
      previous_cycle = top.core_cycle;
      previous_slot = slot;
      outputs++;
      if (!site1_stopped && slot == 2 && top.dmd_tuser[24:21] == 4'hF) begin
        source_control[1].running = 0;
        site1_stopped = 1;
        $display("site 1 stops after %s, %0d outputs", key_text(key), outputs);
      end
    end
  end

  // WATCHDOG
  always @(posedge top.core_clk)
    if (top.core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $display("UNIT FAIL: output spacing, watchdog");
      $finish;
    end

  // RUN
  // Four sites, 4 PRBs, every fronthaul saturated. Once all four are combined in slot 2, site 1's
  // fronthaul stops. The other sites fill their buffers during the late wait, and the backlog must
  // still leave at one RE every 12 cycles or slower.
  initial begin
    longint start [4] = '{-2, -2, -2, -2};
    bit [7:0] value;

    top.power_up(4, start);
    top.set_enable(4'hF);
    #900;
    for (int k = 0; k < 4; k++)
      source_start(k, 1'b0, 0.0);

    wait (site1_stopped);
    do begin
      top.read_master(top.LATE_COUNT, value);
      #200;
    end while (value == 8'd0);
    drop_outputs = outputs;
    $display("late drop seen after %0d outputs, cycle %0d", outputs, top.core_cycle);
    checks++;
    if (value != 8'd1)
      fail($sformatf("LATE_COUNT mismatch: read %0d after site 1 stopped, expected 1", value));
    top.read_master(top.SITE_ACTIVE, value);
    checks++;
    if (value[1] !== 1'b0)
      fail($sformatf("SITE_ACTIVE mismatch: read %h after the late drop, site 1 still active", value));

    wait (outputs >= drop_outputs + AFTER_DROP);
    checks++;
    if (source_accepted[0] - 2 * outputs < 2 * 256)
      fail($sformatf("BACKLOG mismatch: site 0 was only %0d REs ahead of the output, no backlog was built",
                     (source_accepted[0] - 2 * outputs) / 2));

    $display("output spacing: %0d outputs, %0d after the late drop, %0d checks", outputs, outputs - drop_outputs,
             checks);
    if (errors == 0 && checks > AFTER_DROP)
      $display("UNIT PASS: output spacing, %0d checks", checks);
    else
      $display("UNIT FAIL: output spacing, %0d checks, %0d errors", checks, errors);
    top.stop();
    $finish;
  end

endmodule
