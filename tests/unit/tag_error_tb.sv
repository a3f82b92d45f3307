module tag_error_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpc_model_pkg::*;
  import dpc_site_stimulus_pkg::*;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam real FH_PERIOD_NS = 2.56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 600000.0;
  localparam int ERROR_COUNT_ADDRESS = 'h09;
  localparam int HOLD_CYCLES = 3000;       // sb_ready low, long enough to fill the ingress FIFO
  localparam int PRINT_LIMIT = 8;          // mismatch lines printed per value

  // PORTS
  logic        fh_clk;
  logic        fh_rst_n;
  logic [63:0] fh_tdata;
  logic        fh_tvalid;
  logic        fh_tlast;
  logic [23:0] fh_tuser;
  logic        fh_tready;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_gate_en;
  logic        core_site_en;
  logic        sb_valid;
  logic        sb_ready;
  logic [31:0] sb_data;
  logic [1:0]  sb_antenna;
  logic [21:0] sb_tag;
  logic        ce_valid;
  logic [31:0] ce_data;
  logic [1:0]  ce_antenna;
  logic [12:0] ce_tag;
  logic        st_idle;
  logic        st_restart;
  logic        st_error;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;

  dpc_site dut (
    .fh_clk       (fh_clk),
    .fh_rst_n     (fh_rst_n),
    .fh_tdata     (fh_tdata),
    .fh_tvalid    (fh_tvalid),
    .fh_tlast     (fh_tlast),
    .fh_tuser     (fh_tuser),
    .fh_tready    (fh_tready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_gate_en (core_gate_en),
    .core_site_en (core_site_en),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready),
    .sb_data      (sb_data),
    .sb_antenna   (sb_antenna),
    .sb_tag       (sb_tag),
    .ce_valid     (ce_valid),
    .ce_data      (ce_data),
    .ce_antenna   (ce_antenna),
    .ce_tag       (ce_tag),
    .st_idle      (st_idle),
    .st_restart   (st_restart),
    .st_error     (st_error),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // CLOCKS AND WATCHDOG
  initial begin
    core_clk = 1'b0;
    fh_clk = 1'b0;
    ring_clk = 1'b0;
    fork
      begin
        #0.13;
        forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      end
      begin
        #0.41;
        forever #(FH_PERIOD_NS / 2.0) fh_clk = ~fh_clk;
      end
      begin
        #1.7;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: bench still running after %0.0f ns", WATCHDOG_NS);
    $display("UNIT FAIL: tag errors, stopped by the watchdog");
    $finish;
  end

  // CHECK ACCOUNTING
  int checks = 0;
  int errors = 0;
  int printed[string];

  function automatic void fail(string value, string message);
    errors++;
    if (!printed.exists(value))
      printed[value] = 0;
    printed[value]++;
    if (printed[value] <= PRINT_LIMIT)
      $error("%s mismatch (%0.3f ns): %s", value, $realtime, message);
  endfunction

  function automatic void bench_error(string message);
    errors++;
    $error("bench error (%0.3f ns): %s", $realtime, message);
  endfunction

  // SITE ENABLE
  // The top's registers: the site enable follows the bench, and the partition's gate stays open.
  bit site_enable_request = 0;

  assign core_gate_en = 1'b1;

  always @(posedge core_clk)
    core_site_en <= core_rst_n && site_enable_request;

  // SYMBOL BUFFER READY
  int hold_cycles = 0;
  bit hold_request = 0;

  always @(posedge core_clk) begin
    if (hold_request) begin
      hold_cycles = HOLD_CYCLES;
      hold_request = 0;
    end else if (hold_cycles > 0) begin
      hold_cycles--;
    end
    sb_ready <= hold_cycles == 0;
  end

  // REFERENCE INGRESS
  // The tag check of the interface note, run on every beat that the port takes. A passing subcarrier gives
  // its four antenna REs, and a first beat whose second beat fails gives its two.
  typedef struct {
    bit [1:0]  antenna;
    bit [21:0] tag;
    bit        last_known;
  } re_t;

  re_t      re_expected[$];
  bit       waiting = 1;
  bit       error_mode = 0;
  bit       after_last = 0;
  int       beat_index = 0;
  int       current_symbol = 0;
  int       current_slot = 0;
  int       errors_expected = 0;

  function automatic void push_res(int first_antenna, int count, int subcarrier, bit last, bit last_known);
    for (int a = first_antenna; a < first_antenna + count; a++) begin
      re_t item;
      item.antenna = 2'(a);
      item.tag = {last, 5'(current_slot), 4'(current_symbol), 12'(subcarrier)};
      item.last_known = last_known;
      re_expected.push_back(item);
    end
  endfunction

  function automatic void reference_beat(fh_beat_t beat);
    int  symbol = int'(beat.tuser[3:0]);
    int  prb = int'(beat.tuser[12:4]);
    int  pair = int'(beat.tuser[13]);
    int  slot = int'(beat.tuser[18:14]);
    bit  passes;

    if (waiting) begin
      if (symbol == 0 && prb == 0 && pair == 0 && after_last) begin
        waiting = 0;
        error_mode = 0;
        beat_index = 0;
      end else begin
        if (error_mode)
          errors_expected++;
        after_last = beat.tlast;
        return;
      end
    end

    passes = pair == beat_index % 2 && prb == beat_index / 24 &&
             (beat_index == 0 || (symbol == current_symbol && slot == current_slot));
    if (!passes) begin
      if (beat_index % 2 == 1)
        push_res(0, 2, beat_index / 2, 1'b0, 1'b0);
      errors_expected++;
      waiting = 1;
      error_mode = 1;
      after_last = beat.tlast;
      return;
    end

    if (beat_index == 0) begin
      current_symbol = symbol;
      current_slot = slot;
    end
    if (pair == 1)
      push_res(0, 4, beat_index / 2, beat.tlast, 1'b1);
    beat_index = beat.tlast ? 0 : beat_index + 1;
    after_last = beat.tlast;
  endfunction

  // FRONTHAUL DRIVER
  // Saturated: the next beat is presented in the cycle after a transfer. A marked beat lowers sb_ready
  // for HOLD_CYCLES when it is presented.
  fh_beat_t fh_queue[$];
  bit       fh_marks[$];
  fh_beat_t fh_current;
  bit       current_after_last = 0;        // the presented beat directly follows a tlast
  int       held_after_last = 0;           // cycles with such a beat waiting and sb_ready held
  int       tready_checks = 0;
  bit       fh_started = 0;                // the restart has ended and a beat was taken

  initial begin
    fh_tvalid = 1'b0;
    fh_tdata = '0;
    fh_tuser = '0;
    fh_tlast = 1'b0;
  end

  always @(posedge fh_clk) begin
    bit present_next;

    // Ready while the ingress drops beats, except for the beat that directly follows a tlast
    if (fh_started && waiting && !after_last) begin
      tready_checks++;
      if (!fh_tready)
        fail("TREADY", "fh_tready low while the site waits for a slot start and the last beat had no tlast");
    end
    if (fh_tvalid && !fh_tready && current_after_last && hold_cycles > 0)
      held_after_last++;

    present_next = !fh_tvalid;
    if (fh_tvalid && fh_tready) begin
      fh_started = 1;
      reference_beat(fh_current);
      present_next = 1;
    end
    if (present_next) begin
      if (fh_queue.size() > 0) begin
        current_after_last = fh_tvalid ? fh_current.tlast : current_after_last;
        fh_current = fh_queue.pop_front();
        if (fh_marks.pop_front())
          hold_request = 1;
        fh_tvalid <= 1'b1;
        fh_tdata <= fh_current.tdata;
        fh_tuser <= fh_current.tuser;
        fh_tlast <= fh_current.tlast;
      end else begin
        fh_tvalid <= 1'b0;
      end
    end
  end

  // RE AND ESTIMATE CHECK
  // Estimates are derived from the REs seen at sb_, as the specification's "Channel estimator" forms them:
  // sent after antenna 3 of the group's last pilot, or of the symbol's last subcarrier for a shorter last group.
  ce_item_t ce_expected[$];
  ce_item_t ce_received[$];
  longint   estimate_sums[4][2];
  bit       pilot_bits[];
  int       error_pulses = 0;
  int       re_checks = 0;

  function automatic string re_text(bit [1:0] antenna, bit [21:0] tag);
    return $sformatf("antenna %0d subcarrier %0d symbol %0d slot %0d last %0d", antenna, tag[11:0], tag[15:12],
                     tag[20:16], tag[21]);
  endfunction

  function automatic void estimate_tap(bit [31:0] data, bit [1:0] antenna, bit [21:0] tag);
    int subcarrier = int'(tag[11:0]);
    int symbol = int'(tag[15:12]);
    int slot = int'(tag[20:16]);
    longint x_i = sample_i(data);
    longint x_q = sample_q(data);
    longint p_i;
    longint p_q;

    if (symbol != 2 && symbol != 11)
      return;
    if (subcarrier == 0 && antenna == 0)
      gold_sequence(gold_init(slot, symbol, 0), CARRIER_SUBCARRIERS, pilot_bits);
    if (subcarrier % 2 == 0) begin
      p_i = 1 - 2 * longint'(pilot_bits[subcarrier]);
      p_q = 1 - 2 * longint'(pilot_bits[subcarrier + 1]);
      if (subcarrier % 48 == 0) begin
        estimate_sums[antenna][0] = 0;
        estimate_sums[antenna][1] = 0;
      end
      estimate_sums[antenna][0] += x_i * p_i + x_q * p_q;
      estimate_sums[antenna][1] += x_q * p_i - x_i * p_q;
    end
    if (antenna == 3 && (subcarrier % 48 == 46 || (tag[21] && subcarrier % 48 != 47))) begin
      for (int a = 0; a < 4; a++) begin
        ce_item_t estimate;
        estimate.data = pack_iq(saturate((estimate_sums[a][0] * 965 + 16384) >>> 15, 16),
                                saturate((estimate_sums[a][1] * 965 + 16384) >>> 15, 16));
        estimate.antenna = 2'(a);
        estimate.tag = {5'(slot), symbol == 11, 7'(subcarrier / 48)};
        ce_expected.push_back(estimate);
      end
    end
  endfunction

  always @(posedge core_clk) begin
    re_t expected;
    if (core_rst_n && sb_valid && sb_ready) begin
      re_checks++;
      if (re_expected.size() == 0) begin
        fail("RE", $sformatf("sb_ transfer not expected: %s", re_text(sb_antenna, sb_tag)));
      end else begin
        expected = re_expected.pop_front();
        if (sb_antenna != expected.antenna || sb_tag[20:0] != expected.tag[20:0] ||
            (expected.last_known && sb_tag[21] != expected.tag[21]))
          fail("RE", $sformatf("sb_ got %s, expected %s", re_text(sb_antenna, sb_tag),
                               re_text(expected.antenna, expected.tag)));
      end
      estimate_tap(sb_data, sb_antenna, sb_tag);
    end
    if (core_rst_n && ce_valid) begin
      ce_item_t estimate;
      estimate.data = ce_data;
      estimate.antenna = ce_antenna;
      estimate.tag = ce_tag;
      ce_received.push_back(estimate);
    end
    if (core_rst_n && st_error)
      error_pulses++;
  end

  function automatic string ce_text(ce_item_t item);
    return $sformatf("group %0d symbol %0d slot %0d antenna %0d data %08h", item.tag[6:0], item.tag[7] ? 11 : 2,
                     item.tag[12:8], item.antenna, item.data);
  endfunction

  function automatic void check_estimates(string what);
    int count = ce_expected.size() < ce_received.size() ? ce_expected.size() : ce_received.size();
    checks++;
    if (ce_expected.size() != ce_received.size())
      fail("ESTIMATE_COUNT", $sformatf("%s: %0d estimates on ce_, expected %0d", what, ce_received.size(),
                                       ce_expected.size()));
    for (int n = 0; n < count; n++) begin
      checks++;
      if (ce_received[n].tag != ce_expected[n].tag || ce_received[n].antenna != ce_expected[n].antenna)
        fail("ESTIMATE_TAG", $sformatf("%s: estimate %0d is %s, expected %s", what, n, ce_text(ce_received[n]),
                                       ce_text(ce_expected[n])));
      else if (ce_received[n].data != ce_expected[n].data)
        fail("ESTIMATE_DATA", $sformatf("%s: estimate %0d is %s, expected data %08h", what, n,
                                        ce_text(ce_received[n]), ce_expected[n].data));
    end
  endfunction

  function automatic bit estimate_expected(int slot, int symbol, int group);
    foreach (ce_expected[n])
      if (ce_expected[n].tag == {5'(slot), symbol == 11, 7'(group)} && ce_expected[n].antenna == 3)
        return 1;
    return 0;
  endfunction

  // RING
  // Frames leaving the node are collected as they pass. Bytes go in on the falling edge, away from the
  // node's sampling edge.
  bit [7:0] ring_frames[$][3];
  bit [7:0] ring_frame[3];
  int       ring_position = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_position = 0;
    end else if (ring_position == 0 && ring_out[7]) begin
      ring_frame[0] = ring_out;
      ring_position = 1;
    end else if (ring_position > 0) begin
      ring_frame[ring_position] = ring_out;
      ring_position = ring_position == 2 ? 0 : ring_position + 1;
      if (ring_position == 0)
        ring_frames.push_back(ring_frame);
    end
  end

  task automatic ring_read(int address, output bit [7:0] value, output bit received);
    ring_frames.delete();
    @(negedge ring_clk);
    ring_in = 8'h80;
    @(negedge ring_clk);
    ring_in = 8'(address);
    @(negedge ring_clk);
    ring_in = 8'h00;
    @(negedge ring_clk);
    ring_in = 8'h00;
    repeat (12) @(posedge ring_clk);
    received = ring_frames.size() > 0;
    value = received ? ring_frames[0][2] : 8'h00;
    if (received && (ring_frames[0][0] != 8'hA0 || ring_frames[0][1] != 8'(address)))
      bench_error($sformatf("ring read of 0x%02h returned header %02h address %02h", address, ring_frames[0][0],
                            ring_frames[0][1]));
  endtask

  task automatic check_error_count(string what);
    bit [7:0] value;
    bit       received;
    checks++;
    if (error_pulses != errors_expected)
      fail("ERROR_PULSES", $sformatf("%s: %0d st_error pulses, expected %0d", what, error_pulses,
                                     errors_expected));
    repeat (20) @(posedge ring_clk);
    ring_read(ERROR_COUNT_ADDRESS, value, received);
    checks++;
    if (!received)
      bench_error($sformatf("%s: no answer to the ring read of ERROR_COUNT", what));
    else if (value != event_count_register(errors_expected))
      fail("ERROR_COUNT", $sformatf("%s: ERROR_COUNT reads %0d, expected %0d", what, value,
                                    event_count_register(errors_expected)));
  endtask

  // STIMULUS
  site_stimulus stimulus;
  int           next_slot = 0;
  int           first_slot;

  // One slot, with the pair bit of one beat of one symbol inverted (beat -1 for none) and sb_ready held
  // from a marked beat on (mark -1 for none). Beats are counted from the symbol's first.
  task automatic queue_slot(int error_symbol = -1, int error_beat = -1, int mark_symbol = -1, int mark_beat = -1);
    fh_beat_t beats[$];
    int       index[14];
    stimulus.add_symbols(next_slot, 0, 0, 13, beats);
    next_slot = (next_slot + 1) % 20;
    foreach (index[l])
      index[l] = 0;
    foreach (beats[i]) begin
      int symbol = int'(beats[i].tuser[3:0]);
      if (symbol == error_symbol && index[symbol] == error_beat)
        beats[i].tuser[13] = !beats[i].tuser[13];
      fh_queue.push_back(beats[i]);
      fh_marks.push_back(symbol == mark_symbol && index[symbol] == mark_beat);
      index[symbol]++;
    end
  endtask

  task automatic queue_lead_in();
    fh_beat_t beats[$];
    int saved = stimulus.prbs[13];
    stimulus.prbs[13] = 2;
    stimulus.add_symbols((next_slot + 19) % 20, 0, 13, 13, beats);
    stimulus.prbs[13] = saved;
    foreach (beats[i]) begin
      fh_queue.push_back(beats[i]);
      fh_marks.push_back(1'b0);
    end
  endtask

  task automatic drain(string what);
    int quiet = 0;
    int cycles = 0;
    while (fh_queue.size() > 0 || fh_tvalid)
      @(posedge core_clk);
    while (quiet < 400 && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
      quiet = sb_valid || ce_valid || hold_cycles > 0 ? 0 : quiet + 1;
    end
    checks++;
    if (re_expected.size() != 0)
      fail("RE", $sformatf("%s: %0d expected REs not delivered, the first %s", what, re_expected.size(),
                           re_text(re_expected[0].antenna, re_expected[0].tag)));
    re_expected.delete();
  endtask

  initial begin
    // Flops start unknown, so the design's assertions judge nothing until the resets have acted.
    $assertoff;
    stimulus = new(33, 2);
    ring_in = 8'h00;
    core_rst_n = 1'b0;
    fh_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60;
    core_rst_n = 1'b1;
    fh_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    $asserton;
    repeat (36) @(posedge ring_clk);

    site_enable_request = 1;
    while (core_site_en !== 1'b1 || st_restart !== 1'b0)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);

    // SLOT START RIGHT AFTER A FAILING LAST BEAT
    // 2 PRBs, saturated. The failing second beat writes the FIFO's last free entry as a half entry.
    queue_lead_in();
    for (int n = 0; n < 4; n++)
      queue_slot(n == 1 ? 13 : -1, 47);
    drain("failing last beat");
    check_error_count("failing last beat");

    // SLOT START WHILE SB_READY HOLDS A FULL FIFO
    // sb_ready falls as a failing second beat is presented and stays low while the ingress drops the rest of
    // symbol 13, so the FIFO is still full when the next slot start comes.
    queue_slot(13, 1, 13, 1);
    queue_slot();
    queue_slot();
    drain("slot start under a held sb_ready");
    check_error_count("slot start under a held sb_ready");
    checks++;
    if (held_after_last == 0)
      bench_error("no beat after a tlast waited for a free entry while sb_ready was held");

    // ESTIMATES AROUND A GROUP'S LAST PILOT
    // Groups of 4 PRBs in the DMRS symbols, a short last group in symbol 11, 2 PRBs elsewhere. A failing beat
    // on subcarrier 47 leaves group 0 complete, one on the second beat of subcarrier 46 leaves it without the
    // pilots of antennas 2 and 3.
    first_slot = next_slot;
    stimulus.prbs[2] = 8;
    stimulus.prbs[11] = 6;
    queue_slot();
    queue_slot(2, 94);
    stimulus.prbs[11] = 8;
    queue_slot();
    queue_slot(11, 95);
    queue_slot(2, 93);
    stimulus.prbs[11] = 6;
    queue_slot();
    drain("estimate slots");
    if (!estimate_expected(first_slot + 1, 2, 0) || !estimate_expected(first_slot + 3, 11, 0) ||
        estimate_expected(first_slot + 4, 2, 0) || !estimate_expected(first_slot + 5, 11, 1))
      bench_error("the estimate cases do not give the groups that they were written for");
    check_error_count("estimate slots");

    check_estimates("every slot");
    if (re_checks == 0 || tready_checks == 0)
      bench_error($sformatf("%0d REs and %0d fh_tready cycles checked", re_checks, tready_checks));
    if (errors == 0 && checks > 0)
      $display("UNIT PASS: tag errors, %0d checks, %0d REs, %0d estimates, %0d fh_tready cycles, %0d beats dropped",
               checks, re_checks, ce_received.size(), tready_checks, errors_expected);
    else
      $display("UNIT FAIL: tag errors, %0d checks, %0d errors", checks, errors);
    $finish;
  end
endmodule
