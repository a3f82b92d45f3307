module ring_node_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam real FH_PERIOD_NS = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SNAPSHOT_AGE = 16;               // ring_clk cycles a read-only value may lag
  localparam int LOOP_LIMIT = 27;                 // longest loop update that is not late
  localparam int TARGET_EVENTS = 300;             // events per counter, past the 8-bit range
  localparam real WATCHDOG_NS = 2_000_000.0;
  localparam int ERROR_LIMIT = 20;
  localparam int SATURATED = 255;
  localparam int MISMATCH_PRINT_LIMIT = 5;        // count mismatches printed per counter

  // Ring registers of the site
  localparam logic [7:0] SITE_ID = 8'h00;
  localparam logic [7:0] LOOP_LATENCY = 8'h07;
  localparam logic [7:0] LOOP_LATE_COUNT = 8'h08;
  localparam logic [7:0] ERROR_COUNT = 8'h09;

  // PORTS
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic        clk;
  logic        core_rst_n;
  logic        core_site_en;
  logic        rst_gated;
  logic        st_restart;
  logic        fifo_restart;
  logic        pass_enable;
  logic        write_restart;
  logic        write_enabled;
  logic [7:0]  cfg_kp;
  logic [7:0]  cfg_ki;
  logic [15:0] cfg_seed;
  logic        seed_event;
  logic [15:0] cfg_nid;
  logic        corr_last;
  logic        nco_loaded;
  logic        st_error;
  logic [23:0] nco_freq;
  logic [23:0] nco_ramp;
  logic [3:0]  peak_delay;
  logic [1:0]  peak_point;
  logic        units_idle;
  logic        st_idle;

  ring_node dut (.*);

  // CLOCKS AND WATCHDOG
  logic fh_clk;

  initial begin
    clk = 1'b0;
    fh_clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #(FH_PERIOD_NS / 2.0) fh_clk = ~fh_clk;
      end
      begin
        #1.9;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: bench still running after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // FRONTHAUL SIDE OF THE FIFO RESTART
  // The write side takes the restart and the enable through two flops and answers one cycle later.
  logic [1:0] restart_sync;
  logic [1:0] enable_sync;

  always @(posedge fh_clk) begin
    restart_sync <= {restart_sync[0], fifo_restart};
    enable_sync <= {enable_sync[0], pass_enable};
    write_restart <= restart_sync[1];
    write_enabled <= enable_sync[1];
  end

  // COUNT RULE
  // LOOP_LATE_COUNT and ERROR_COUNT count their events and hold at 255.
  function automatic logic [7:0] expected_count(logic [7:0] previous, int events);
    return int'(previous) + events > SATURATED ? 8'(SATURATED) : 8'(int'(previous) + events);
  endfunction

  // LOOP_LATENCY holds the cycles of the most recent update, saturated at 255.
  function automatic logic [7:0] expected_latency(int cycles);
    return cycles > 255 ? 8'd255 : 8'(cycles);
  endfunction

  // BENCH STATE
  logic [7:0] late_expected;
  logic [7:0] error_expected;
  logic [7:0] latency_expected;
  int         late_total = 0;
  int         error_total = 0;
  int         updates = 0;
  int         updates_at_limit = 0;
  int         updates_past_limit = 0;
  int         late_held = 0;              // late updates while the count was at 255
  int         error_held = 0;             // dropped beats while the count was at 255
  int         error_bursts_across = 0;    // bursts that take the count from below 255 past it
  int         same_cycle_events = 0;
  int         same_cycle_held = 0;
  int         cleared_nonzero = 0;
  int         cleared_saturated = 0;
  int         late_mismatches = 0;
  int         error_mismatches = 0;
  int         checks = 0;
  int         errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: ring_node, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(logic [7:0] value, logic [7:0] expected, string what);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: read %0d, expected %0d", what, value, expected));
  endfunction

  // RING MASTER
  typedef struct packed {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } frame_t;

  frame_t frames[$];
  int     receive_position = 0;
  frame_t receiving;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receive_position = 0;
    end else begin
      case (receive_position)
        0: begin
          if (ring_out[7]) begin
            receiving.header = ring_out;
            receive_position = 1;
          end
        end
        1: begin
          receiving.address = ring_out;
          receive_position = 2;
        end
        default: begin
          receiving.data = ring_out;
          frames.push_back(receiving);
          receive_position = 0;
        end
      endcase
    end
  end

  // Bytes change 1 ns after the rising edge.
  task automatic send(input logic [7:0] value);
    @(posedge ring_clk);
    #1;
    ring_in = value;
  endtask

  // Read frame: header with frame start, read, done clear and hop count 0, since this node is the target.
  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    frames.delete();
    send(8'h80);
    send(address);
    send(8'h00);
    send(8'h00);
    value = 8'hxx;
    for (int cycle = 0; cycle < 8 && frames.size() == 0; cycle++)
      @(posedge ring_clk);
    checks++;
    if (frames.size() == 0) begin
      fail($sformatf("read of register %02h never returned", address));
    end else begin
      frame_t answer;
      answer = frames.pop_front();
      value = answer.data;
      if (answer.header !== 8'hA0 || answer.address !== address)
        fail($sformatf("read of register %02h returned header %02h address %02h", address, answer.header,
                       answer.address));
    end
  endtask

  // A wrong count stays wrong until the next reset, so only the first few of each counter are printed. The
  // run goes on, so that both counters are checked.
  function automatic void expect_count(logic [7:0] value, logic [7:0] expected, inout int mismatches,
                                       input string what);
    checks++;
    if (value !== expected) begin
      errors++;
      mismatches++;
      if (mismatches <= MISMATCH_PRINT_LIMIT)
        $error("%s: read %0d, expected %0d", what, value, expected);
    end
  endfunction

  // Reads after the snapshot has had its full age to follow the last event.
  task automatic check_counts(string when);
    logic [7:0] value;
    repeat (SNAPSHOT_AGE + 1)
      @(posedge ring_clk);
    read_register(LOOP_LATE_COUNT, value);
    expect_count(value, late_expected, late_mismatches,
                 $sformatf("LOOP_LATE_COUNT mismatch %s (%0d late updates)", when, late_total));
    read_register(ERROR_COUNT, value);
    expect_count(value, error_expected, error_mismatches,
                 $sformatf("ERROR_COUNT mismatch %s (%0d errors)", when, error_total));
    read_register(LOOP_LATENCY, value);
    expect_equal(value, latency_expected, $sformatf("LOOP_LATENCY %s", when));
  endtask

  // EVENTS
  // An update of N cycles: the correlator takes the last RE of symbol 11 in cycle c - 1, corr_last follows
  // in cycle c, and the NCO holds the new values in cycle c + N - 1, marked by nco_loaded.
  task automatic loop_update(input int cycles, input int error_pulses_at_load);
    bit late;
    late = cycles > LOOP_LIMIT;

    // The node's latency assertion forbids a late update in the design, so it is switched off for one.
    if (late)
      $assertoff(0, dut.loop_latency_bound);
    @(negedge clk);
    corr_last = 1'b1;
    @(negedge clk);
    corr_last = 1'b0;
    repeat (cycles - 2)
      @(negedge clk);
    nco_loaded = 1'b1;
    if (error_pulses_at_load > 0)
      st_error = 1'b1;
    @(negedge clk);
    nco_loaded = 1'b0;
    for (int i = 1; i < error_pulses_at_load; i++)
      @(negedge clk);
    st_error = 1'b0;
    @(negedge clk);
    if (late)
      $asserton(0, dut.loop_latency_bound);

    updates++;
    if (cycles == LOOP_LIMIT)
      updates_at_limit++;
    if (cycles == LOOP_LIMIT + 1)
      updates_past_limit++;
    latency_expected = expected_latency(cycles);
    if (late && error_pulses_at_load > 0) begin
      same_cycle_events++;
      if (late_expected == SATURATED && error_expected == SATURATED)
        same_cycle_held++;
    end
    if (late) begin
      if (late_expected == SATURATED)
        late_held++;
      late_expected = expected_count(late_expected, 1);
      late_total++;
    end
    if (error_pulses_at_load > 0)
      add_errors(error_pulses_at_load);
  endtask

  function automatic void add_errors(int pulses);
    if (error_expected == SATURATED)
      error_held += pulses;
    else if (int'(error_expected) + pulses > SATURATED && pulses > 1)
      error_bursts_across++;
    error_expected = expected_count(error_expected, pulses);
    error_total += pulses;
  endfunction

  // A burst of dropped beats, one st_error pulse a cycle.
  task automatic error_burst(input int pulses);
    @(negedge clk);
    st_error = 1'b1;
    repeat (pulses - 1)
      @(negedge clk);
    @(negedge clk);
    st_error = 1'b0;
    add_errors(pulses);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // RESETS AND ENABLE
  task automatic core_reset();
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES)
      @(posedge ring_clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    if (late_expected != 0 && error_expected != 0)
      cleared_nonzero++;
    if (late_expected == SATURATED && error_expected == SATURATED)
      cleared_saturated++;
    late_expected = '0;
    error_expected = '0;
    latency_expected = '0;
  endtask

  // The node runs its loop monitor only out of restart.
  task automatic wait_running();
    int cycles;
    cycles = 0;
    while (st_restart !== 1'b0 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    checks++;
    if (st_restart !== 1'b0)
      fail("node still in restart 20,000 cycles after the enable");
  endtask

  // RUN
  initial begin
    int seed;
    int pattern[$];
    logic [7:0] value;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_in = 8'h00;
    core_site_en = 1'b0;
    corr_last = 1'b0;
    nco_loaded = 1'b0;
    st_error = 1'b0;
    nco_freq = '0;
    nco_ramp = '0;
    peak_delay = '0;
    peak_point = '0;
    units_idle = 1'b1;
    restart_sync = '1;
    enable_sync = '0;
    write_restart = 1'b1;
    write_enabled = 1'b0;
    late_expected = '0;
    error_expected = '0;
    latency_expected = '0;

    // Both resets, then the site enabled
    repeat (RESET_RING_CYCLES + 1)
      @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3)
      @(posedge ring_clk);
    read_register(SITE_ID, value);
    expect_equal(value, 8'h51, "SITE_ID");
    check_counts("after reset");
    core_site_en = 1'b1;
    wait_running();

    // Updates around the limit first
    pattern = '{24, 27, 28, 2, 26, 29, 27, 28, 255, 256, 300};
    foreach (pattern[i]) begin
      loop_update(pattern[i], 0);
      check_counts($sformatf("after a loop update of %0d cycles", pattern[i]));
    end

    // Late updates and error bursts past 256, with idle cycles between
    while (late_total < TARGET_EVENTS || error_total < TARGET_EVENTS) begin
      int choice;
      choice = $urandom_range(9);
      if (late_total < TARGET_EVENTS && choice < 5) begin
        int cycles;
        cycles = choice == 0 ? 2 + $urandom_range(LOOP_LIMIT - 2) : LOOP_LIMIT + 1 + $urandom_range(40);
        if (choice == 1)
          cycles = LOOP_LIMIT + 1;
        loop_update(cycles, choice == 2 ? 1 + $urandom_range(3) : 0);
        check_counts($sformatf("after a loop update of %0d cycles", cycles));
      end else if (error_total < TARGET_EVENTS) begin
        int pulses;
        pulses = choice == 9 ? 2 + $urandom_range(6) : 1;
        if (error_expected >= 8'd252)
          pulses = 5;
        error_burst(pulses);
        check_counts($sformatf("after %0d dropped beats", pulses));
      end
      idle($urandom_range(30));
    end

    // Both counts held at 255, a late update and dropped beats also in one cycle
    for (int i = 0; i < 8; i++) begin
      loop_update(LOOP_LIMIT + 1 + i, i % 3);
      check_counts("after a late update at 255");
      error_burst(1 + i);
      check_counts("after dropped beats at 255");
    end

    // Core reset clears both counts, which then count again from 0
    loop_update(LOOP_LIMIT + 3, 2);
    check_counts("before the core reset");
    core_reset();
    wait_running();
    check_counts("after the core reset");
    for (int i = 0; i < 4; i++) begin
      loop_update(LOOP_LIMIT + 1 + i, i);
      check_counts("after a loop update following the core reset");
      error_burst(1 + i);
      check_counts("after dropped beats following the core reset");
    end

    // From a core reset to 255 once more, ERROR_COUNT across it in one burst
    core_reset();
    wait_running();
    while (error_expected < 8'd252)
      error_burst(error_expected < 8'd244 ? 8 : 1);
    while (late_expected < 8'd254)
      loop_update(LOOP_LIMIT + 1 + $urandom_range(10), 0);
    check_counts("at 254 late updates and 252 dropped beats");
    error_burst(5);
    check_counts("after a burst from 252");
    repeat (2) begin
      loop_update(LOOP_LIMIT + 1, 0);
      check_counts("after a late update from 254");
    end

    // COVERAGE
    checks += 7;
    if (late_total < 257 || error_total < 257)
      fail($sformatf("%0d late updates and %0d errors, not both past 256", late_total, error_total));
    if (updates_at_limit == 0 || updates_past_limit == 0)
      fail("no update of exactly 27 or of exactly 28 cycles");
    if (late_held < 20 || error_held < 20)
      fail($sformatf("%0d late updates and %0d errors at 255, fewer than 20 each", late_held, error_held));
    if (error_bursts_across == 0)
      fail("ERROR_COUNT never crossed 255 in a burst");
    if (same_cycle_events == 0 || same_cycle_held == 0)
      fail("no late update and dropped beat in one cycle, below and at 255");
    if (cleared_nonzero == 0)
      fail("the core reset never cleared counts other than 0");
    if (cleared_saturated == 0)
      fail("the core reset never cleared counts at 255");

    $display("ring_node: %0d loop updates, %0d late, %0d dropped beats, %0d checks", updates, late_total,
             error_total, checks);
    $display("ring_node: count mismatches %0d late, %0d error", late_mismatches, error_mismatches);
    if (errors == 0)
      $display("UNIT PASS: ring_node, %0d checks", checks);
    else
      $display("UNIT FAIL: ring_node, %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
