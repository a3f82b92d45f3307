module stream_break_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real FH_PERIOD_NS = 2.56;
  localparam real RESET_NS = 40.0;
  localparam real CHANGE_MARGIN_NS = 800.0;        // ring write to the change at the ingress
  localparam real PACED_BEAT_NS = 6.5 * CORE_PERIOD_NS;
  localparam int  PRBS = 2;
  localparam int  STALL_CYCLES = 4600;             // long enough for site 0's next slot to reach its buffer
  localparam real WATCHDOG_NS = 150000.0;
  localparam int  REPORTS_PER_VALUE = 5;

  localparam int MASTER = 0;
  localparam bit [7:0] SITE_ENABLE = 8'h01;
  localparam bit [7:0] OVERRUN_COUNT = 8'h07;

  // PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        fh_clk [4];
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        fh_rst_n [4];
  logic [63:0] fh_tdata [4];
  logic        fh_tvalid [4];
  logic        fh_tready [4];
  logic        fh_tlast [4];
  logic [23:0] fh_tuser [4];
  logic [63:0] dmd_tdata;
  logic        dmd_tvalid;
  logic        dmd_tready;
  logic        dmd_tlast;
  logic [24:0] dmd_tuser;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic [79:0] scan_out;

  dpc_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .fh_clk0 (fh_clk[0]), .fh_rst_n0 (fh_rst_n[0]), .fh0_tdata (fh_tdata[0]), .fh0_tvalid (fh_tvalid[0]),
    .fh0_tready (fh_tready[0]), .fh0_tlast (fh_tlast[0]), .fh0_tuser (fh_tuser[0]),
    .fh_clk1 (fh_clk[1]), .fh_rst_n1 (fh_rst_n[1]), .fh1_tdata (fh_tdata[1]), .fh1_tvalid (fh_tvalid[1]),
    .fh1_tready (fh_tready[1]), .fh1_tlast (fh_tlast[1]), .fh1_tuser (fh_tuser[1]),
    .fh_clk2 (fh_clk[2]), .fh_rst_n2 (fh_rst_n[2]), .fh2_tdata (fh_tdata[2]), .fh2_tvalid (fh_tvalid[2]),
    .fh2_tready (fh_tready[2]), .fh2_tlast (fh_tlast[2]), .fh2_tuser (fh_tuser[2]),
    .fh_clk3 (fh_clk[3]), .fh_rst_n3 (fh_rst_n[3]), .fh3_tdata (fh_tdata[3]), .fh3_tvalid (fh_tvalid[3]),
    .fh3_tready (fh_tready[3]), .fh3_tlast (fh_tlast[3]), .fh3_tuser (fh_tuser[3]),
    .dmd_tdata (dmd_tdata), .dmd_tvalid (dmd_tvalid), .dmd_tready (dmd_tready), .dmd_tlast (dmd_tlast),
    .dmd_tuser (dmd_tuser),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in (ring_in), .ring_out (ring_out),
    .scan_en (1'b0), .scan_in (80'd0), .scan_out (scan_out)
  );

  ring_driver ring (.clk (ring_clk), .rst_n (ring_rst_n), .ring_in (ring_in), .ring_out (ring_out));

  // CLOCKS AND WATCHDOG
  longint core_cycle = 0;

  initial begin
    static int ppm [4] = '{-60, 35, 90, -20};

    fork
      forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    join_none
    for (int k = 0; k < 4; k++) begin
      automatic int site = k;
      fh_clk[site] = 1'b0;
      fork
        begin
          #(0.3 + 0.7 * site);
          forever #(FH_PERIOD_NS * (1.0 + ppm[site] * 1.0e-6) / 2.0) fh_clk[site] = ~fh_clk[site];
        end
      join_none
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: bench still running after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // BENCH STATE
  int checks = 0;
  int errors = 0;
  int reports [string];

  // A failing value is reported a few times only, so that one value cannot hide the others.
  function automatic void fail(string value, string message);
    errors++;
    if (!reports.exists(value))
      reports[value] = 0;
    if (reports[value] < REPORTS_PER_VALUE)
      $error("%s mismatch: %s", value, message);
    reports[value]++;
  endfunction

  // SOURCES
  // Each site sends the stream of top_bench_pkg from its start position, paced or saturated, up to its
  // stop position. The beat at the break position has its pair bit inverted, so it fails the tag check.
  bit      source_running [4];
  bit      source_paced [4];
  realtime source_origin [4];
  longint  source_start_position [4];
  longint  source_stop [4];
  longint  source_break [4];
  longint  position [4];

  for (genvar k = 0; k < 4; k++) begin : source
    initial fh_tvalid[k] = 1'b0;

    always @(posedge fh_clk[k]) begin
      fh_beat_t beat;

      if (fh_tvalid[k] && fh_tready[k])
        position[k]++;
      if (!fh_tvalid[k] || fh_tready[k]) begin
        if (source_running[k] && position[k] < source_stop[k] &&
            (!source_paced[k] ||
             $realtime >= source_origin[k] + (position[k] - source_start_position[k]) * PACED_BEAT_NS)) begin
          beat = stream_beat(k, position[k]);
          if (position[k] == source_break[k])
            beat.tuser[13] = !beat.tuser[13];
          fh_tdata[k] <= beat.tdata;
          fh_tuser[k] <= beat.tuser;
          fh_tlast[k] <= beat.tlast;
          fh_tvalid[k] <= 1'b1;
        end else begin
          fh_tvalid[k] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT CHECKS
  // Every combined RE carries dmd_tlast on the symbol's last subcarrier and nowhere else, and comes after
  // the REs sent before it. Where the case names them, a site's REs of slot n need that site's complete
  // estimates of slot n - 1, written since its enable.
  localparam int CHECK_SLOTS = 8;

  bit       check_estimates = 1'b0;
  bit       complete_slot [4][CHECK_SLOTS];
  longint   last_key = -1;
  longint   last_output_key = -1;
  int       outputs = 0;
  int       slot_count [CHECK_SLOTS];
  int       slot_sites [CHECK_SLOTS];      // REs of the slot combined from site 0 alone
  bit       stall_armed = 1'b0;
  bit [3:0] sites_before_break = 4'h0;     // sites of the RE just before site 0's break in slot 4
  bit       break_symbol_ended = 1'b0;     // the RE of subcarrier 23 of that symbol went out
  longint   stall_key;
  int       stall_left = 0;

  always @(posedge core_clk) begin
    int subcarrier;
    int symbol;
    int slot;
    bit [3:0] sites;
    longint key;

    if (dmd_tvalid && dmd_tready) begin
      subcarrier = int'(dmd_tuser[11:0]);
      symbol = int'(dmd_tuser[15:12]);
      slot = int'(dmd_tuser[20:16]);
      sites = dmd_tuser[24:21];
      key = word_key(slot, symbol, subcarrier);
      outputs++;
      checks++;
      if (dmd_tlast !== (subcarrier == 12 * PRBS - 1))
        fail("TLAST", $sformatf("cycle %0d, %s sites %b has dmd_tlast %b", core_cycle, key_text(key), sites,
                       dmd_tlast));
      checks++;
      if (key <= last_key)
        fail("ORDER", $sformatf("cycle %0d, %s after %s", core_cycle, key_text(key), key_text(last_key)));
      if (check_estimates)
        for (int k = 0; k < 4; k++)
          if (sites[k]) begin
            checks++;
            if (slot < 1 || slot >= CHECK_SLOTS || !complete_slot[k][slot - 1])
              fail("SITES", $sformatf("cycle %0d, %s combines site %0d, which wrote no complete estimates of slot %0d",
                             core_cycle, key_text(key), k, slot - 1));
          end
      if (key == word_key(4, 0, 19))
        sites_before_break = sites;
      if (key == word_key(4, 0, 12 * PRBS - 1))
        break_symbol_ended = 1'b1;
      if (slot < CHECK_SLOTS) begin
        slot_count[slot]++;
        if (sites == 4'h1)
          slot_sites[slot]++;
      end
      last_key = key;
      if (stall_armed && key >= stall_key) begin
        stall_armed = 1'b0;
        stall_left = STALL_CYCLES;
      end
    end
    if (stall_left > 0) begin
      dmd_tready <= 1'b0;
      stall_left--;
    end else begin
      dmd_tready <= 1'b1;
    end
  end

  // STEPS
  task automatic reset_all();
    for (int k = 0; k < 4; k++) begin
      source_running[k] = 1'b0;
      fh_rst_n[k] = 1'b0;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int k = 0; k < 4; k++)
      fh_rst_n[k] = 1'b1;
    repeat (4) @(posedge ring_clk);
    last_key = -1;
    for (int slot = 0; slot < CHECK_SLOTS; slot++) begin
      slot_count[slot] = 0;
      slot_sites[slot] = 0;
    end
  endtask

  // Streams start at symbol 13 of slot 0, so slot 1 opens with a slot start. A site writes the complete
  // estimates of every slot from 1 on, except a slot whose DMRS symbols it does not send whole.
  task automatic start_sources(input bit [3:0] mask, input bit paced, input longint stop, input longint broken [4]);
    realtime origin = $realtime + 20.0;
    for (int k = 0; k < 4; k++) begin
      source_reset(k, slot_position(0, 13));
      source_paced[k] = paced;
      source_origin[k] = origin;
      source_start_position[k] = slot_position(0, 13);
      source_stop[k] = stop;
      source_break[k] = broken[k];
      position[k] = slot_position(0, 13);
      for (int slot = 0; slot < CHECK_SLOTS; slot++)
        complete_slot[k][slot] = mask[k] && slot >= 1 && slot_position(slot + 1) <= stop &&
                                 !(broken[k] >= slot_position(slot) && broken[k] < slot_position(slot, 12));
    end
    for (int k = 0; k < 4; k++)
      source_running[k] = mask[k];
  endtask

  task automatic wait_output(input longint key, input real timeout_ns, input string what);
    realtime limit = $realtime + timeout_ns;
    while (last_key < key) begin
      if ($realtime > limit) begin
        fail("OUTPUT", $sformatf("%s, no output reached %s (last %s)", what, key_text(key),
                       key_text(last_key)));
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [7:0] expected, input string name,
                                 input string what);
    bit [7:0] value;
    ring.read(MASTER, address, value);
    checks++;
    if (value !== expected)
      fail(name, $sformatf("%s, read %0d, expected %0d", what, value, expected));
  endtask

  // RUN
  initial begin
    longint broken [4];

    // The design's assertions judge nothing until the first resets have acted.
    $assertoff;
    allocation_prbs = PRBS;
    dmd_tready = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      fh_rst_n[k] = 1'b0;
      source_running[k] = 1'b0;
    end
    #10;

    // A lone site whose stream drops the rest of slot 2 after a tag error in symbol 1. Bank 0 then holds no
    // estimates written since the enable, so the site must leave before its first RE of slot 3 and join
    // again at slot 4, whose estimates of slot 3 are complete.
    reset_all();
    $asserton;
    ring.write(MASTER, SITE_ENABLE, 8'h01);
    #(CHANGE_MARGIN_NS);
    broken = '{slot_position(2, 1) + 10, -1, -1, -1};
    check_estimates = 1'b1;
    start_sources(4'h1, 1'b0, slot_position(5, 1), broken);
    wait_output(word_key(4, 13, 12 * PRBS - 1), 40000.0, "lone site");
    checks++;
    if (slot_count[1] != 0 || slot_count[2] == 0)
      fail("SETUP", $sformatf("lone site sent %0d REs of slot 1 and %0d of slot 2, expected none and some",
                     slot_count[1], slot_count[2]));
    checks++;
    if (slot_sites[4] != 14 * 12 * PRBS)
      fail("JOIN", $sformatf("slot 4 has %0d REs from site 0 alone, expected %0d", slot_sites[4],
                     14 * 12 * PRBS));
    expect_register(OVERRUN_COUNT, 8'd1, "OVERRUN_COUNT", "lone site after its skipped slot");
    $display("lone site: REs per slot 1 to 4: %0d %0d %0d %0d", slot_count[1], slot_count[2], slot_count[3],
             slot_count[4]);

    // Four sites paced alike. Site 0's first beat of subcarrier 20 in symbol 0 of slot 4 fails its check, and
    // a demodulator stall from subcarrier 4 of that symbol lets site 0's slot 5 reach its buffer before the
    // combining reaches the break.
    reset_all();
    sites_before_break = 4'h0;
    break_symbol_ended = 1'b0;
    ring.write(MASTER, SITE_ENABLE, 8'h0F);
    #(CHANGE_MARGIN_NS);
    broken = '{slot_position(4, 0) + 40, -1, -1, -1};
    stall_key = word_key(4, 0, 4);
    stall_armed = 1'b1;
    start_sources(4'hF, 1'b1, slot_position(6, 0), broken);
    wait_output(word_key(5, 13, 12 * PRBS - 1), 40000.0, "four sites");
    checks++;
    // The backlog that the stall leaves drains at one RE every 12 cycles, so the sites' lead later overruns
    // slot 4's estimates. The case needs only the RE before the break from every site and the symbol's end.
    if (stall_armed || sites_before_break != 4'hF || !break_symbol_ended)
      fail("SETUP", $sformatf("four sites, stall %s, sites %b before the break, symbol end %s",
                     stall_armed ? "never began" : "done", sites_before_break,
                     break_symbol_ended ? "sent" : "missing"));
    $display("four sites: %0d REs of slot 4", slot_count[4]);

    checks++;
    if (outputs == 0)
      fail("OUTPUT", "no RE checked");
    $display("stream break: %0d REs checked, %0d checks", outputs, checks);
    if (errors == 0)
      $display("UNIT PASS: stream break, %0d checks", checks);
    else
      $display("UNIT FAIL: stream break, %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
