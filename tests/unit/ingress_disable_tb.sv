module ingress_disable_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real FH_PERIOD_NS = 2.56;
  localparam int ENTRIES = 8;
  localparam int ROUNDS = 400;
  localparam longint WATCHDOG_CYCLES = 2_000_000;
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic        fh_clk;
  logic        fh_rst_n;
  logic [63:0] fh_tdata;
  logic        fh_tvalid;
  logic        fh_tlast;
  logic [23:0] fh_tuser;
  logic        fh_tready;
  logic        fifo_restart;
  logic        pass_enable;
  logic        write_restart;
  logic        write_enabled;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  error_count;

  fh_ingress_write #(
    .ENTRIES (ENTRIES)
  ) u_write (
    .fh_clk        (fh_clk),
    .fh_rst_n      (fh_rst_n),
    .fh_tdata      (fh_tdata),
    .fh_tvalid     (fh_tvalid),
    .fh_tlast      (fh_tlast),
    .fh_tuser      (fh_tuser),
    .fh_tready     (fh_tready),
    .fifo_restart  (fifo_restart),
    .pass_enable   (pass_enable),
    .write_restart (write_restart),
    .write_enabled (write_enabled),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .error_count   (error_count),
    .entry_low     (),
    .entry_high    (),
    .entry_tag     (),
    .entry_half    ()
  );

  // A reader that frees every entry at once keeps the FIFO from filling.
  always @(posedge fh_clk)
    read_pointer <= write_pointer;

  // CLOCK AND WATCHDOG
  longint cycle = 0;

  initial begin
    fh_clk = 1'b0;
    forever #(FH_PERIOD_NS / 2.0) fh_clk = ~fh_clk;
  end

  always @(posedge fh_clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // REFERENCE MODEL
  // The enable and restart levels as the write side sees them, two edges after the bench sets them, and
  // the tag check for the kinds of beat that the bench sends.
  typedef enum {NONE, TLAST, START, NEXT, BAD, OTHER} kind_t;

  logic [1:0]  enable_stages = '0;
  logic [1:0]  restart_stages = '0;
  logic        enable_seen;
  logic        enable_seen_before = 1'b0;
  logic        waiting = 1'b1;
  logic        error_mode = 1'b0;
  logic        expected_pair = 1'b0;
  logic        after_last = 1'b0;
  logic [11:0] subcarrier = '0;
  logic [4:0]  slot = '0;
  logic [3:0]  writes = '0;
  logic [3:0]  errors_counted = '0;
  logic        model_valid = 1'b0;
  int          checks = 0;
  int          errors = 0;
  int          disabled_bad = 0;               // failing beats dropped in the first cycle of a disable
  int          enabled_bad = 0;

  assign enable_seen = enable_stages[1];

  function automatic logic [3:0] gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: ingress disable, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  // One rising edge of the write side: the beat set up for it, taken or not, moves the model.
  task automatic edge_of(input kind_t kind);
    logic taken;

    taken = fh_tvalid && fh_tready;
    if (taken && kind == NONE)
      fail($sformatf("bench error (cycle %0d): a beat taken without a kind", cycle));
    if (taken && !enable_seen) begin
      if (!waiting && kind == BAD && enable_seen_before)
        disabled_bad++;
      waiting = 1'b1;
      error_mode = 1'b0;
    end else if (taken && waiting) begin
      if (kind == START && after_last) begin
        waiting = 1'b0;
        error_mode = 1'b0;
        expected_pair = 1'b1;
        subcarrier = '0;
      end else if (error_mode) begin
        errors_counted++;
      end
    end else if (taken && kind == NEXT) begin
      if (expected_pair) begin
        writes++;
        subcarrier++;
      end
      expected_pair = !expected_pair;
    end else if (taken && kind == BAD) begin
      enabled_bad++;
      errors_counted++;
      if (expected_pair)
        writes++;
      waiting = 1'b1;
      error_mode = 1'b1;
    end else if (taken) begin
      fail($sformatf("bench error (cycle %0d): beat of kind %s taken while running", cycle, kind.name()));
    end
    if (!enable_seen) begin
      waiting = 1'b1;
      error_mode = 1'b0;
    end
    if (taken)
      after_last = fh_tlast;

    enable_seen_before = enable_seen;
    enable_stages = {enable_stages[0], pass_enable};
    restart_stages = {restart_stages[0], fifo_restart};
  endtask

  // ONE CYCLE
  // At the falling edge the outputs of the last rising edge are compared with the model and the next beat
  // is set up. At the rising edge the model reads the levels that the write side samples there.
  task automatic step(input kind_t kind);
    logic [8:0] prb;
    logic       pair;

    @(negedge fh_clk);
    if (model_valid) begin
      checks++;
      if (write_pointer !== gray(writes))
        fail($sformatf("WRITE_POINTER mismatch (cycle %0d): read %b, expected %b after %0d writes, enable seen %b",
                       cycle, write_pointer, gray(writes), writes, enable_seen));
      if (error_count !== gray(errors_counted))
        fail($sformatf("ERROR_COUNT mismatch (cycle %0d): read %b, expected %b after %0d errors, enable seen %b",
                       cycle, error_count, gray(errors_counted), errors_counted, enable_seen));
      if (write_enabled !== enable_seen_before)
        fail($sformatf("WRITE_ENABLED mismatch (cycle %0d): read %b, expected %b", cycle, write_enabled,
                       enable_seen_before));
      if (!enable_seen && fh_tready !== 1'b1)
        fail($sformatf("TREADY mismatch (cycle %0d): low while the site is disabled", cycle));
    end

    fh_tvalid = kind != NONE;
    fh_tdata = {$urandom, $urandom};
    fh_tlast = 1'b0;
    pair = expected_pair;
    prb = 9'(subcarrier / 12);
    case (kind)
      TLAST: begin
        fh_tuser = {5'd0, slot, 1'b1, 9'd7, 4'd5};
        fh_tlast = 1'b1;
      end
      START: fh_tuser = {5'd0, slot, 1'b0, 9'd0, 4'd0};
      NEXT: fh_tuser = {5'd0, slot, pair, prb, 4'd0};
      BAD: fh_tuser = {5'd0, slot, !pair, prb, 4'd0};
      OTHER: fh_tuser = {5'd0, 5'($urandom_range(19)), 1'($urandom), 9'($urandom_range(272)), 4'd9};
      default: fh_tuser = '0;
    endcase
    @(posedge fh_clk);
    edge_of(kind);

    // Levels that the caller sets next must not race the flops at this edge.
    #(FH_PERIOD_NS / 4.0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(NONE);
  endtask

  // The ring node's sequence: restart with the enable low, then the enable, then the restart released.
  task automatic restart_enabled();
    model_valid = 1'b0;
    pass_enable = 1'b0;
    fifo_restart = 1'b1;
    idle(6);
    pass_enable = 1'b1;
    idle(4);
    fifo_restart = 1'b0;
    idle(4);
    writes = '0;
    errors_counted = '0;
    waiting = 1'b1;
    error_mode = 1'b0;
    after_last = 1'b0;
    model_valid = 1'b1;
  endtask

  // A slot start after one tlast, then a few whole subcarriers and possibly the first beat of the next.
  task automatic run_slot();
    slot = 5'($urandom_range(19));
    step(TLAST);
    step(START);
    step(NEXT);
    repeat ($urandom_range(6)) begin
      step(NEXT);
      step(NEXT);
    end
    if ($urandom_range(3) != 0)
      step(NEXT);
  endtask

  // STIMULUS
  initial begin
    fh_rst_n = 1'b0;
    fh_tvalid = 1'b0;
    fh_tdata = '0;
    fh_tlast = 1'b0;
    fh_tuser = '0;
    fifo_restart = 1'b1;
    pass_enable = 1'b0;
    idle(8);
    fh_rst_n = 1'b1;
    restart_enabled();

    for (int round = 0; round < ROUNDS; round++) begin
      run_slot();

      // A tag error while enabled, and the dropped beats up to the next slot start
      if ($urandom_range(2) == 0) begin
        step(BAD);
        repeat ($urandom_range(3))
          step(OTHER);
        run_slot();
      end

      // Disable as the ring node does, with the restart low. No beat comes while the low level crosses,
      // then a beat in every cycle from the first in which the write side sees it, mostly failing the check.
      pass_enable = 1'b0;
      while (enable_seen)
        step(NONE);
      step($urandom_range(4) == 0 ? NEXT : BAD);
      repeat ($urandom_range(1, 8))
        step($urandom_range(1) ? BAD : OTHER);
      idle($urandom_range(3));

      restart_enabled();
    end

    if (disabled_bad < ROUNDS / 2 || enabled_bad < ROUNDS / 4)
      fail($sformatf("coverage: %0d failing beats in the first disabled cycle, %0d while enabled", disabled_bad,
                     enabled_bad));
    if (errors == 0) begin
      $display("UNIT PASS: ingress disable, %0d checks, %0d failing beats dropped at a disable, %0d counted while enabled",
               checks, disabled_bad, enabled_bad);
    end else begin
      $display("UNIT FAIL: ingress disable, %0d checks, %0d errors", checks, errors);
    end
    $finish;
  end
endmodule
