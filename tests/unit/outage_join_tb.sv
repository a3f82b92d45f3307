module outage_join_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam int     PRBS = 2;
  localparam int     SLOT_WORDS = 14 * 12 * PRBS;
  localparam longint SLOT_CYCLES = 12 * SLOT_WORDS;   // a saturated site gives one word every 12 cycles
  localparam int     LATE_LIMIT = 6800;
  localparam longint WATCHDOG_CYCLES = 120_000;
  localparam int     REPORTS_PER_VALUE = 5;

  // Outage case
  localparam longint OUTAGE_SLOT = 41;                // first slot whose estimates the site writes
  localparam longint RETURN_SLOT = OUTAGE_SLOT + 14;  // first slot after the outage
  localparam longint RETURN_LIMIT_CYCLES = 9 * SLOT_CYCLES / 2;

  // The block keeps no time, so an outage of any length is seen only as a pause in which no word reaches a
  // centre register for longer than the late-site limit, after which the last RE started is forgotten. A
  // pause of 12,000 cycles, well past that limit, stands for the radio head's outage of a few milliseconds
  // and keeps the run short.
  localparam longint GAP_CYCLES = 12_000;

  // Lagging joiner case
  localparam longint FIRST_SLOT = 40;
  localparam longint RESET_SLOT = 42;                 // site 0's fronthaul reset just after this slot starts
  localparam real    SITE1_LAG_NS = 5400.0;           // near the 5.5 us of arrival skew
  localparam longint SETUP_MIN_CYCLES = 6000;         // the case must come this close to the late-site limit

  // Demodulator stall case
  localparam longint STALL_CYCLES = 10_000;           // dmd_tready low, past the late-site limit
  localparam longint STALL_RESET_CYCLES = 7500;       // site 0's fronthaul reset, counted from the stall

  top_ports #(.CORE_PERIOD_NS (0.833333)) top ();

  // BENCH STATE
  typedef struct {
    longint   key;
    bit [3:0] sites;
    longint   cycle;
  } output_t;

  int      checks = 0;
  int      errors = 0;
  int      reports [string];
  output_t sent [longint];                 // latest output of each key
  output_t sent_order [$];                 // every output in the order sent
  longint  slot_hint = 0;                  // an output's tag is resolved to the slot nearest this one
  longint  previous_key = -1;

  // A failing value is reported a few times only, so that one value cannot hide the others.
  function automatic void fail(string value, string message);
    errors++;
    if (!reports.exists(value))
      reports[value] = 0;
    if (reports[value] < REPORTS_PER_VALUE)
      $error("%s mismatch: %s", value, message);
    reports[value]++;
  endfunction

  function automatic void clear_outputs(longint first_slot);
    sent.delete();
    sent_order.delete();
    slot_hint = first_slot;
    previous_key = -1;
  endfunction

  // OUTPUTS
  // The stream never goes back to an RE already sent.
  always @(posedge top.core_clk) begin
    if (top.dmd_tvalid && top.dmd_tready) begin
      automatic longint slot = slot_hint - 10;
      longint key;
      output_t record;

      while (slot_tag(slot) != int'(top.dmd_tuser[20:16]))
        slot++;
      key = word_key(slot, int'(top.dmd_tuser[15:12]), int'(top.dmd_tuser[11:0]));
      checks++;
      if (key <= previous_key)
        fail("ORDER", $sformatf("cycle %0d, %s sites %b after %s", top.core_cycle, key_text(key),
                                top.dmd_tuser[24:21], key_text(previous_key)));
      else begin
        previous_key = key;
        slot_hint = slot;
      end
      record.key = key;
      record.sites = top.dmd_tuser[24:21];
      record.cycle = top.core_cycle;
      sent[key] = record;
      sent_order.push_back(record);
    end
  end

  // SITE 1 SLOT START
  // Cycle in which site 1's fronthaul port takes the second beat of subcarrier 0 of a slot, which completes
  // the word at which site 1 could join, by slot tag.
  bit     watch_site1 = 1'b0;
  longint site1_slot_cycle [int];

  always @(posedge top.fh_clk1)
    if (watch_site1 && top.fh_tvalid[1] && top.fh_tready[1] && top.fh_tuser[1][3:0] == 4'd0 &&
        top.fh_tuser[1][12:4] == 9'd0 && top.fh_tuser[1][13] &&
        !site1_slot_cycle.exists(top.fh_tuser[1][18:14]))
      site1_slot_cycle[top.fh_tuser[1][18:14]] = top.core_cycle;

  function automatic longint site1_start(longint slot);
    return site1_slot_cycle.exists(slot_tag(slot)) ? site1_slot_cycle[slot_tag(slot)] : -1;
  endfunction

  // WATCHDOG
  always @(posedge top.core_clk)
    if (top.core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $display("UNIT FAIL: outage join, watchdog");
      $finish;
    end

  // HELPERS
  // REs of a slot that were sent, with the given sites or with any
  function automatic int slot_outputs(longint slot, bit [3:0] sites, bit any_sites);
    int found = 0;
    for (int symbol = 0; symbol < 14; symbol++)
      for (int subcarrier = 0; subcarrier < 12 * PRBS; subcarrier++) begin
        longint key = word_key(slot, symbol, subcarrier);
        if (sent.exists(key) && (any_sites || sent[key].sites == sites))
          found++;
      end
    return found;
  endfunction

  // First output sent after a cycle, with key -1 if none
  function automatic output_t first_output_after(longint cycle);
    output_t none = '{-1, 4'h0, -1};
    foreach (sent_order[k])
      if (sent_order[k].cycle > cycle)
        return sent_order[k];
    return none;
  endfunction

  // Last output before a cycle that combined a site, with key -1 if none
  function automatic output_t last_output_before(longint cycle, int site);
    output_t found = '{-1, 4'h0, -1};
    foreach (sent_order[k])
      if (sent_order[k].cycle < cycle && sent_order[k].sites[site])
        found = sent_order[k];
    return found;
  endfunction

  function automatic void expect_slot(string value, longint slot, bit [3:0] sites, string what);
    int total = slot_outputs(slot, 4'h0, 1'b1);
    int matching = slot_outputs(slot, sites, 1'b0);
    checks++;
    if (total != SLOT_WORDS || matching != SLOT_WORDS)
      fail(value, $sformatf("%s, slot %0d has %0d of %0d REs, %0d of them with sites %b", what, slot, total,
                            SLOT_WORDS, matching, sites));
  endfunction

  function automatic void expect_silent_slot(string value, longint slot, string what);
    int total = slot_outputs(slot, 4'h0, 1'b1);
    checks++;
    if (total != 0)
      fail(value, $sformatf("%s, slot %0d has %0d REs, expected none", what, slot, total));
  endfunction

  task automatic expect_register(input bit [7:0] address, input bit [7:0] expected, input string value,
                                 input string what);
    bit [7:0] read_value;
    top.read_master(address, read_value);
    checks++;
    if (read_value !== expected)
      fail(value, $sformatf("%s, read %h at cycle %0d, expected %h", what, read_value, top.core_cycle, expected));
  endtask

  task automatic wait_output(input longint key, input longint cycle_limit);
    while (previous_key < key && top.core_cycle < cycle_limit)
      @(posedge top.core_clk);
  endtask

  // OUTAGE
  // Site 0 alone, saturated, sends symbol 13 of slot 40 and slots 41 to 43, so it is combined alone from
  // slot 42. Its fronthaul then pauses and comes back with slot 55 and on. The first word of slot 55 reads
  // a bank that holds slot 42, so the site is dropped on stale estimates, writes slot 55's estimates and
  // must be combined again from slot 56, symbol 0, subcarrier 0.
  task automatic outage_case();
    longint start [4];
    longint final_key = word_key(OUTAGE_SLOT + 2, 13, 12 * PRBS - 1);   // last RE before the outage
    longint start_cycle;
    longint pause_cycle;
    longint return_cycle;
    output_t first;

    // Positions count beats of this allocation.
    allocation_prbs = PRBS;
    start[0] = slot_position(OUTAGE_SLOT - 1, 13);
    start[1] = -2;
    start[2] = -2;
    start[3] = -2;
    clear_outputs(OUTAGE_SLOT);
    top.power_up(PRBS, start);
    top.set_enable(4'h1);
    #900;

    // The source jumps from the end of slot 43 to the start of slot 55 and holds there until released.
    source_control[0].skip_position = slot_position(OUTAGE_SLOT + 3);
    source_control[0].skip_beats = int'(slot_position(RETURN_SLOT) - slot_position(OUTAGE_SLOT + 3));
    source_control[0].skip_armed = 1;
    source_control[0].stop_position = slot_position(RETURN_SLOT);
    source_start(0, 1'b0, 0.0);
    start_cycle = top.core_cycle;

    wait_output(final_key, start_cycle + 5 * SLOT_CYCLES);
    pause_cycle = top.core_cycle;
    checks++;
    if (previous_key != final_key)
      fail("START", $sformatf("no output reached %s by cycle %0d, last %s", key_text(final_key), pause_cycle,
                              previous_key < 0 ? "none" : key_text(previous_key)));
    expect_silent_slot("START", OUTAGE_SLOT, "before the outage");
    expect_slot("START", OUTAGE_SLOT + 1, 4'h1, "before the outage");
    expect_slot("START", OUTAGE_SLOT + 2, 4'h1, "before the outage");

    // Nothing drops the lone site while no word arrives.
    expect_register(top.SITE_ACTIVE, 8'h01, "SITE_ACTIVE", "during the outage");
    expect_register(top.OVERRUN_COUNT, 8'd0, "OVERRUN_COUNT", "during the outage");
    wait (top.core_cycle >= pause_cycle + GAP_CYCLES);
    slot_hint = RETURN_SLOT;
    source_control[0].stop_position = -1;
    return_cycle = top.core_cycle;
    $display("outage: last RE %s at cycle %0d, fronthaul back with slot %0d at cycle %0d", key_text(final_key),
             pause_cycle, RETURN_SLOT, return_cycle);

    // Halfway through slot 55 the site has been dropped once on stale estimates and is not yet back.
    wait (source_position[0] >= slot_position(RETURN_SLOT, 7) || top.core_cycle >= return_cycle + SLOT_CYCLES);
    expect_register(top.SITE_ACTIVE, 8'h00, "SITE_ACTIVE", $sformatf("in slot %0d", RETURN_SLOT));
    expect_register(top.OVERRUN_COUNT, 8'd1, "OVERRUN_COUNT", $sformatf("in slot %0d", RETURN_SLOT));

    wait_output(word_key(RETURN_SLOT + 3, 0, 0), return_cycle + RETURN_LIMIT_CYCLES);
    expect_register(top.SITE_ACTIVE, 8'h01, "SITE_ACTIVE", $sformatf("after slot %0d", RETURN_SLOT + 2));
    expect_register(top.OVERRUN_COUNT, 8'd1, "OVERRUN_COUNT", $sformatf("after slot %0d", RETURN_SLOT + 2));

    first = first_output_after(pause_cycle);
    checks++;
    if (first.key < 0)
      fail("JOIN", $sformatf("no RE after the outage by cycle %0d", top.core_cycle));
    else if (first.key != word_key(RETURN_SLOT + 1, 0, 0) || first.sites != 4'h1)
      fail("JOIN", $sformatf("first RE after the outage is %s with sites %b at cycle %0d, expected %s with 0001",
                             key_text(first.key), first.sites, first.cycle,
                             key_text(word_key(RETURN_SLOT + 1, 0, 0))));
    expect_silent_slot("STALE", RETURN_SLOT, "after the outage");
    expect_slot("SLOT", RETURN_SLOT + 1, 4'h1, "after the outage");
    expect_slot("SLOT", RETURN_SLOT + 2, 4'h1, "after the outage");
    $display("outage: first RE after it %s at cycle %0d, %0d and %0d REs of slots %0d and %0d",
             first.key < 0 ? "none" : key_text(first.key), first.cycle, slot_outputs(RETURN_SLOT + 1, 4'h0, 1'b1),
             slot_outputs(RETURN_SLOT + 2, 4'h0, 1'b1), RETURN_SLOT + 1, RETURN_SLOT + 2);

    // The source stops before the next case resets the block, so that no beat is left offered.
    source_control[0].running = 0;
    wait (!top.fh_tvalid[0]);
  endtask

  // LAGGING JOINER
  // Sites 0 and 1 with 2 PRBs, both saturated from slot 40, site 1's fronthaul starting 5.4 us after site
  // 0's. Site 0 joins alone at slot 41. Site 1 lags by about one and a half slots, so it has never finished a
  // slot's estimates when the combining reaches the next slot, and stays out. Site 0's fronthaul is reset,
  // and its stream stops, just after its first RE of slot 42 has started. Site 1's word of slot 42, symbol
  // 0, subcarrier 0, at which it may join, reaches the head of its buffer about the lag later, inside the
  // late-site limit, with no site active. It must be discarded, and site 1 joins alone at slot 43.
  task automatic lagging_joiner_case();
    longint start [4];
    longint start_cycle;
    longint reset_cycle;
    output_t first = '{-1, 4'h0, -1};
    output_t last;
    longint port_gap;
    bit [7:0] value;

    allocation_prbs = PRBS;
    start[0] = slot_position(FIRST_SLOT) - 2;
    start[1] = slot_position(FIRST_SLOT) - 2;
    start[2] = -2;
    start[3] = -2;
    clear_outputs(FIRST_SLOT);
    top.power_up(PRBS, start);
    top.set_enable(4'h3);
    #900;
    site1_slot_cycle.delete();
    watch_site1 = 1'b1;
    source_start(0, 1'b0, 0.0);
    start_cycle = top.core_cycle;
    #(SITE1_LAG_NS);
    source_start(1, 1'b0, 0.0);

    // Site 0's radio head goes silent with the reset. A source that went on would drop the rest of slot 42
    // at the fronthaul rate while waiting for a slot start, and site 0 would reach slot 44 before site 1
    // reaches slot 43.
    wait_output(word_key(RESET_SLOT, 0, 0), start_cycle + 4 * SLOT_CYCLES);
    source_control[0].running = 0;
    top.fh_reset_pulse(0);
    reset_cycle = top.core_cycle;
    checks++;
    if (previous_key < word_key(RESET_SLOT, 0, 0))
      fail("SETUP", $sformatf("no RE of slot %0d by cycle %0d", RESET_SLOT, reset_cycle));

    wait_output(word_key(RESET_SLOT + 2, 1, 0), reset_cycle + 4 * SLOT_CYCLES);

    // Before the reset only site 0 is combined, from slot 41 on.
    expect_silent_slot("SITES", FIRST_SLOT, "before the reset");
    expect_slot("SITES", FIRST_SLOT + 1, 4'h1, "before the reset");
    checks++;
    if (slot_outputs(RESET_SLOT, 4'h1, 1'b0) == 0 || slot_outputs(RESET_SLOT, 4'h1, 1'b0) !=
        slot_outputs(RESET_SLOT, 4'h0, 1'b1))
      fail("SITES", $sformatf("slot %0d has %0d REs, %0d of them from site 0 alone", RESET_SLOT,
                              slot_outputs(RESET_SLOT, 4'h0, 1'b1), slot_outputs(RESET_SLOT, 4'h1, 1'b0)));

    // Site 1 joins alone at the first slot after the last one started.
    foreach (sent_order[k])
      if (key_slot(sent_order[k].key) > RESET_SLOT) begin
        first = sent_order[k];
        break;
      end
    checks++;
    if (first.key < 0)
      fail("JOIN", $sformatf("no RE after slot %0d by cycle %0d", RESET_SLOT, top.core_cycle));
    else if (first.key != word_key(RESET_SLOT + 1, 0, 0) || first.sites != 4'h2)
      fail("JOIN", $sformatf("first RE after slot %0d is %s with sites %b, expected %s with 0010", RESET_SLOT,
                             key_text(first.key), first.sites, key_text(word_key(RESET_SLOT + 1, 0, 0))));
    expect_slot("SLOT", RESET_SLOT + 1, 4'h2, "after the reset");
    checks++;
    if (previous_key < word_key(RESET_SLOT + 2, 1, 0))
      fail("OUTPUT", $sformatf("REs stop at %s, expected them to reach %s", previous_key < 0 ? "none" :
                               key_text(previous_key), key_text(word_key(RESET_SLOT + 2, 1, 0))));

    // How close the discarded word came to the late-site limit. The port figure leaves out the ingress and
    // buffer latency before the word reaches the head (under 100 cycles) and the start-to-output latency.
    last = last_output_before(site1_start(RESET_SLOT), 0);
    port_gap = last.key < 0 || site1_start(RESET_SLOT) < 0 ? -1 : site1_start(RESET_SLOT) - last.cycle;
    $display("lagging joiner: reset at cycle %0d, last RE with site 0 %s sites %b at cycle %0d", reset_cycle,
             last.key < 0 ? "none" : key_text(last.key), last.sites, last.cycle);
    $display("lagging joiner: site 1 word of slot %0d symbol 0 subcarrier 0 taken at its port at cycle %0d,",
             RESET_SLOT, site1_start(RESET_SLOT), " %0d cycles after that RE left (limit %0d)", port_gap,
             LATE_LIMIT);
    $display("lagging joiner: first RE after slot %0d %s with sites %b at cycle %0d", RESET_SLOT,
             first.key < 0 ? "none" : key_text(first.key), first.sites, first.cycle);
    checks++;
    if (port_gap < SETUP_MIN_CYCLES || port_gap >= LATE_LIMIT)
      fail("SETUP", $sformatf("site 1's word of slot %0d came %0d cycles after the last RE, expected %0d to %0d",
                              RESET_SLOT, port_gap, SETUP_MIN_CYCLES, LATE_LIMIT - 1));
    top.read_master(top.LATE_COUNT, value);
    $display("lagging joiner: LATE_COUNT %0d", value);
    top.read_master(top.OVERRUN_COUNT, value);
    $display("lagging joiner: OVERRUN_COUNT %0d", value);

    // The source stops before the next case resets the block, so that no beat is left offered.
    source_control[1].running = 0;
    wait (!top.fh_tvalid[1]);
  endtask

  // DEMODULATOR STALL
  // The lagging joiner of the previous case, but the demodulator holds dmd_tready low for 10,000 cycles from
  // site 0's RE of slot 42, symbol 0, subcarrier 0, so no RE starts for longer than the late-site limit
  // while site 0 is still active. Site 0's fronthaul is reset, and its
  // stream stops, 7,500 cycles into the stall. Site 1's word of slot 42 reaches the head of its buffer while
  // site 0 still holds a later word of slot 42 in its centre register, so it is discarded. Site 1 then has
  // the complete estimates of slot 42 and joins alone at slot 43, symbol 0, subcarrier 0, which is later
  // than the last RE sent. The beat held at the port must not change while the stall lasts.
  task automatic demodulator_stall_case();
    longint start [4];
    longint start_cycle;
    longint stall_cycle;
    longint reset_cycle = -1;
    longint release_cycle;
    bit held = 1'b0;
    bit [63:0] held_data;
    bit [24:0] held_user;
    bit held_last;
    output_t first = '{-1, 4'h0, -1};
    output_t last = '{-1, 4'h0, -1};
    int held_over = 0;
    bit [7:0] value;

    allocation_prbs = PRBS;
    start[0] = slot_position(FIRST_SLOT) - 2;
    start[1] = slot_position(FIRST_SLOT) - 2;
    start[2] = -2;
    start[3] = -2;
    top.power_up(PRBS, start);
    clear_outputs(FIRST_SLOT);
    top.set_enable(4'h3);
    #900;
    site1_slot_cycle.delete();
    watch_site1 = 1'b1;
    source_start(0, 1'b0, 0.0);
    start_cycle = top.core_cycle;
    #(SITE1_LAG_NS);
    source_start(1, 1'b0, 0.0);

    wait_output(word_key(RESET_SLOT, 0, 0), start_cycle + 4 * SLOT_CYCLES);
    @(negedge top.core_clk);
    top.dmd_tready = 1'b0;
    stall_cycle = top.core_cycle;
    checks++;
    if (previous_key != word_key(RESET_SLOT, 0, 0))
      fail("SETUP", $sformatf("stall at cycle %0d after %s, expected %s", stall_cycle,
                              previous_key < 0 ? "no RE" : key_text(previous_key),
                              key_text(word_key(RESET_SLOT, 0, 0))));

    // Stall, with site 0's fronthaul reset inside it
    while (top.core_cycle < stall_cycle + STALL_CYCLES) begin
      @(posedge top.core_clk);
      if (held) begin
        checks++;
        if (top.dmd_tvalid !== 1'b1 || top.dmd_tdata !== held_data || top.dmd_tuser !== held_user ||
            top.dmd_tlast !== held_last)
          fail("HOLD", $sformatf("cycle %0d, dmd_tvalid %b tuser %h, held beat tuser %h", top.core_cycle,
                                 top.dmd_tvalid, top.dmd_tuser, held_user));
      end else if (top.dmd_tvalid === 1'b1) begin
        held = 1'b1;
        held_data = top.dmd_tdata;
        held_user = top.dmd_tuser;
        held_last = top.dmd_tlast;
      end
      if (reset_cycle < 0 && top.core_cycle >= stall_cycle + STALL_RESET_CYCLES) begin
        source_control[0].running = 0;
        fork
          top.fh_reset_pulse(0);
        join_none
        reset_cycle = top.core_cycle;
      end
    end
    @(negedge top.core_clk);
    top.dmd_tready = 1'b1;
    release_cycle = top.core_cycle;

    wait_output(word_key(RESET_SLOT + 2, 1, 0), release_cycle + 4 * SLOT_CYCLES);

    // Before the stall only site 0 is combined, from slot 41 on.
    expect_silent_slot("SITES", FIRST_SLOT, "before the stall");
    expect_slot("SITES", FIRST_SLOT + 1, 4'h1, "before the stall");

    // Site 1 joins alone after the last RE of site 0, at a later slot.
    foreach (sent_order[k])
      if (sent_order[k].sites != 4'h1) begin
        first = sent_order[k];
        break;
      end else begin
        last = sent_order[k];
        if (last.cycle > stall_cycle)
          held_over++;
      end
    checks++;
    if (first.key < 0 || last.key < 0)
      fail("JOIN", $sformatf("no RE of site 1 after one of site 0 alone by cycle %0d", top.core_cycle));
    else if (first.key != word_key(RESET_SLOT + 1, 0, 0) || first.sites != 4'h2 ||
             key_slot(first.key) <= key_slot(last.key))
      fail("JOIN", $sformatf("first RE after %s is %s with sites %b, expected %s with 0010", key_text(last.key),
                             key_text(first.key), first.sites, key_text(word_key(RESET_SLOT + 1, 0, 0))));
    expect_slot("SLOT", RESET_SLOT + 1, 4'h2, "after the stall");
    checks++;
    if (previous_key < word_key(RESET_SLOT + 2, 1, 0))
      fail("OUTPUT", $sformatf("REs stop at %s, expected them to reach %s", previous_key < 0 ? "none" :
                               key_text(previous_key), key_text(word_key(RESET_SLOT + 2, 1, 0))));
    expect_register(top.SITE_ACTIVE, 8'h02, "SITE_ACTIVE", "after the stall");

    $display("demodulator stall: dmd_tready low from cycle %0d to %0d, site 0's fronthaul reset at cycle %0d",
             stall_cycle, release_cycle, reset_cycle);
    $display("demodulator stall: %0d REs with site 0 alone held over the stall, the last %s sent at cycle %0d",
             held_over, last.key < 0 ? "none" : key_text(last.key), last.cycle);
    $display("demodulator stall: site 1 words of symbol 0 subcarrier 0 taken at its port, slot %0d at cycle %0d,",
             RESET_SLOT, site1_start(RESET_SLOT), " slot %0d at cycle %0d", RESET_SLOT + 1,
             site1_start(RESET_SLOT + 1));
    $display("demodulator stall: first RE with site 1 %s with sites %b at cycle %0d",
             first.key < 0 ? "none" : key_text(first.key), first.sites, first.cycle);
    top.read_master(top.LATE_COUNT, value);
    $display("demodulator stall: LATE_COUNT %0d", value);
    top.read_master(top.OVERRUN_COUNT, value);
    $display("demodulator stall: OVERRUN_COUNT %0d", value);
  endtask

  // RUN
  initial begin
    outage_case();
    lagging_joiner_case();
    demodulator_stall_case();

    checks++;
    if (sent_order.size() == 0)
      fail("OUTPUT", "no RE checked");
    $display("outage join: %0d checks", checks);
    if (errors == 0)
      $display("UNIT PASS: outage join, %0d checks", checks);
    else
      $display("UNIT FAIL: outage join, %0d checks, %0d errors", checks, errors);
    top.stop();
    $finish;
  end

endmodule
