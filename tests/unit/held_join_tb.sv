// A joining site whose slot start reaches the head of its buffer while the active sites are silent, at the
// ports of dpc_top. The specification, section "Site enable and joining": a joining site becomes active
// alone only at a slot later than that of the last RE started, so the stream never goes back to an RE
// already sent, and a silent active site is dropped as late against a joining site's held word
// (section "Alignment", Late site).
module held_join_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam real    CORE_PERIOD_NS = 0.833333;
  localparam int     REPORTS_PER_VALUE = 5;
  localparam longint WATCHDOG_CYCLES = 2_000_000;
  localparam longint LAST_SLOT = 43;                   // slot s of every case

  // Case A: two sites at 2 PRBs, one beat every 6.5 cycles, site 1 the same stream 5,606 cycles later
  localparam int     A_PRBS = 2;
  localparam real    A_BEAT_CYCLES = 6.5;
  localparam longint A_LAG_CYCLES = 5606;

  // Case B: four sites at 2 PRBs, one beat every 6.5 cycles, site 0 2.3 us behind sites 1 to 3, whose
  // radio heads send nothing for 9,500 cycles after slot s, symbol 2, subcarrier 18
  localparam int     B_PRBS = 2;
  localparam real    B_BEAT_CYCLES = 6.5;
  localparam real    B_LAG_NS = 2300.0;
  localparam longint B_SILENCE_CYCLES = 9500;

  // Case C: two sites at 3 PRBs, saturated, site 1 9.1 us behind site 0
  localparam int     C_PRBS = 3;
  localparam real    C_LAG_NS = 9100.0;

  // Case D: two sites at 2 PRBs, saturated, site 1 10.5 us behind site 0, so that its word of slot s, symbol
  // 0, subcarrier 0 reaches the head of its buffer more than the late-site limit after the last RE started
  localparam int     D_PRBS = 2;
  localparam real    D_LAG_NS = 10500.0;

  // Case E: four sites at 3 PRBs, saturated; a demodulator stall that holds off the fronthaul of sites 0 to 2
  // while site 3 is disabled and enabled again
  localparam int     E_PRBS = 3;
  localparam longint E_HOLD_CYCLES = 300;

  // Case F: two sites at 2 PRBs with the same stream and no skew, one beat every 6.5 cycles, slot s = 20 so
  // that the tag of slot s + k is k modulo 20; site 1 is enabled 12 slots into a demodulator stall that ends
  // 2,989 cycles after site 1 took the first beat of slot s + 22
  localparam int     F_PRBS = 2;
  localparam real    F_BEAT_CYCLES = 6.5;
  localparam longint F_SLOT = 20;
  localparam longint F_ENABLE_SLOT = F_SLOT + 12;
  localparam longint F_RISE_SLOT = F_SLOT + 22;
  localparam longint F_RISE_CYCLES = 2989;
  localparam longint F_LAST_SLOT = F_SLOT + 110;         // both radio heads stop after this slot
  localparam longint F_REACH_SLOT = F_SLOT + 85;

  // Case G: as case F with a stall of 12,000 cycles, and site 1 enabled 6,000 cycles into it
  localparam longint G_STALL_CYCLES = 12000;
  localparam longint G_ENABLE_CYCLES = 6000;

  // Case H: as case F with one beat every 7 cycles, so that site 0's buffer drains after the stall, and the
  // stall ending 2,989 cycles after site 1 took the first beat of slot s + 32
  localparam real    H_BEAT_CYCLES = 7.0;
  localparam longint H_RISE_SLOT = F_SLOT + 32;
  localparam longint H_REACH_SLOT = F_SLOT + 60;

  // Case I: as case F with both sites enabled, site 0's radio head 1,200 cycles behind site 1's, and an outage
  // of site 0's radio head from the start of the stall to its slot s + 21
  localparam longint I_LAG_CYCLES = 1200;
  localparam longint I_RESUME_SLOT = F_SLOT + 21;
  localparam longint I_RISE_CYCLES = 500;

  top_ports #(.CORE_PERIOD_NS (CORE_PERIOD_NS)) top ();

  // BENCH STATE
  typedef struct {
    longint   key;
    bit [3:0] sites;
    longint   cycle;
    longint   position0;                   // site 0's source position when the RE was sent
    longint   position1;                   // site 1's source position when the RE was sent
  } output_t;

  int      checks = 0;
  int      errors = 0;
  int      reports [string];
  output_t sent [longint];                 // latest output of each key
  output_t sent_order [$];                 // every output in the order sent
  longint  slot_hint = 0;                  // an output's tag is resolved to the slot nearest this one
  longint  previous_key = -1;
  string   case_name = "";

  // A failing value is reported a few times only, so that one value cannot hide the others.
  function automatic void fail(string value, string message);
    errors++;
    if (!reports.exists(value))
      reports[value] = 0;
    if (reports[value] < REPORTS_PER_VALUE)
      $error("%s mismatch: %s, %s", value, case_name, message);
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
      record.position0 = source_position[0];
      record.position1 = source_position[1];
      sent[key] = record;
      sent_order.push_back(record);
    end
  end

  // WATCHDOG
  always @(posedge top.core_clk)
    if (top.core_cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $display("UNIT FAIL: held join, watchdog");
      $finish;
    end

  // HELPERS
  function automatic int slot_words();
    return 14 * 12 * allocation_prbs;
  endfunction

  // REs of a slot that were sent, with the given sites or with any
  function automatic int slot_outputs(longint slot, bit [3:0] sites, bit any_sites);
    int found = 0;
    for (int symbol = 0; symbol < 14; symbol++)
      for (int subcarrier = 0; subcarrier < 12 * allocation_prbs; subcarrier++) begin
        longint key = word_key(slot, symbol, subcarrier);
        if (sent.exists(key) && (any_sites || sent[key].sites == sites))
          found++;
      end
    return found;
  endfunction

  // First output sent after the output of a key, with key -1 if none
  function automatic output_t output_after(longint key);
    output_t none = '{-1, 4'h0, -1, -1, -1};
    bit seen = 1'b0;
    foreach (sent_order[k]) begin
      if (seen)
        return sent_order[k];
      seen = sent_order[k].key == key;
    end
    return none;
  endfunction

  function automatic void expect_slot(string value, longint slot, bit [3:0] sites, string what);
    int total = slot_outputs(slot, 4'h0, 1'b1);
    int matching = slot_outputs(slot, sites, 1'b0);
    checks++;
    if (total != slot_words() || matching != slot_words())
      fail(value, $sformatf("%s, slot %0d has %0d of %0d REs, %0d of them with sites %b", what, slot, total,
                            slot_words(), matching, sites));
  endfunction

  // The RE of a key was sent with the given sites, and the next RE sent is the expected one.
  function automatic void expect_next(longint key, bit [3:0] sites, longint next_key, bit [3:0] next_sites);
    output_t next = output_after(key);
    checks++;
    if (!sent.exists(key) || sent[key].sites != sites)
      fail("SETUP", $sformatf("%s %s, expected it with sites %b", key_text(key),
                              sent.exists(key) ? $sformatf("sent with sites %b", sent[key].sites) : "not sent",
                              sites));
    checks++;
    if (next.key != next_key || next.sites != next_sites)
      fail("JOIN", $sformatf("RE after %s is %s with sites %b at cycle %0d, expected %s with %b", key_text(key),
                             next.key < 0 ? "none" : key_text(next.key), next.sites, next.cycle,
                             key_text(next_key), next_sites));
    $display("%s: RE after %s is %s with sites %b at cycle %0d", case_name, key_text(key),
             next.key < 0 ? "none" : key_text(next.key), next.sites, next.cycle);
  endfunction

  // Every RE sent after the RE of a key carries the given sites, and the REs reach a later key.
  function automatic void expect_after(longint key, bit [3:0] sites, longint reach_key);
    bit seen = 1'b0;
    int count = 0;
    foreach (sent_order[k]) begin
      if (seen) begin
        count++;
        checks++;
        if (sent_order[k].sites != sites)
          fail("SITES", $sformatf("%s sent with sites %b, expected %b", key_text(sent_order[k].key),
                                  sent_order[k].sites, sites));
      end
      seen = seen || sent_order[k].key == key;
    end
    checks++;
    if (previous_key < reach_key)
      fail("OUTPUT", $sformatf("REs stop at %s, expected them to reach %s", previous_key < 0 ? "none" :
                               key_text(previous_key), key_text(reach_key)));
    $display("%s: %0d REs after %s", case_name, count, key_text(key));
  endfunction

  task automatic expect_register(input bit [7:0] address, input bit [7:0] expected, input string value,
                                 input string what);
    bit [7:0] read_value;
    top.read_master(address, read_value);
    checks++;
    if (read_value !== expected)
      fail(value, $sformatf("%s, read %0d at cycle %0d, expected %0d", what, read_value, top.core_cycle, expected));
  endtask

  task automatic wait_output(input longint key, input longint cycle_limit);
    while (previous_key < key && top.core_cycle < cycle_limit)
      @(posedge top.core_clk);
  endtask

  // The sources stop before the next case resets the block, so that no beat is left offered.
  task automatic stop_sources();
    for (int k = 0; k < 4; k++)
      source_control[k].running = 0;
    wait (!top.fh_tvalid[0] && !top.fh_tvalid[1] && !top.fh_tvalid[2] && !top.fh_tvalid[3]);
  endtask

  // Every source stands at symbol 13 of slot s - 3, so that slot s - 2 is the first whole slot.
  task automatic set_up(input int prbs, input bit [3:0] sites);
    longint start [4];
    allocation_prbs = prbs;
    for (int k = 0; k < 4; k++)
      start[k] = sites[k] ? slot_position(LAST_SLOT - 3, 13) : -2;
    top.power_up(prbs, start);
    clear_outputs(LAST_SLOT - 3);
    top.set_enable(sites);
    #900;
  endtask

  // CASE A
  // Site 0 is combined alone from slot s - 1. Site 1 lags by more than the words of symbols 12 and 13, so it
  // stays out. Site 0's radio head stops after slot s, symbol 6, subcarrier 23; site 1's stream goes on.
  // Site 1's word of slot s, symbol 0, subcarrier 0 is not later than the last RE started, so it is
  // discarded with the rest of slot s, and site 1 joins alone at slot s + 1. Site 0 is dropped as late
  // against site 1's held word of slot s + 1. Site 1's buffer fills while its word is held, and a lead of more
  // than two symbols ends in an estimate overrun (section "Alignment", Late site), so only the site and the
  // order of what follows are checked, not whole slots.
  task automatic case_a();
    longint last_key = word_key(LAST_SLOT, 6, 12 * A_PRBS - 1);
    longint start_cycle;

    case_name = "case A";
    set_up(A_PRBS, 4'h3);
    for (int k = 0; k < 2; k++)
      source_control[k].beat_ns = A_BEAT_CYCLES * CORE_PERIOD_NS;
    source_control[0].stop_position = slot_position(LAST_SLOT, 7);
    source_start(0, 1'b1, 0.0);
    source_start(1, 1'b1, A_LAG_CYCLES * CORE_PERIOD_NS);
    start_cycle = top.core_cycle;

    wait_output(word_key(LAST_SLOT + 2, 1, 0), start_cycle + 14 * slot_words() * 13);
    expect_slot("SITES", LAST_SLOT - 1, 4'h1, "before site 0 stops");
    expect_next(last_key, 4'h1, word_key(LAST_SLOT + 1, 0, 0), 4'h2);
    expect_after(last_key, 4'h2, word_key(LAST_SLOT + 2, 1, 0));
    expect_register(top.SITE_ACTIVE, 8'h02, "SITE_ACTIVE", "after site 0 stops");
    expect_register(top.LATE_COUNT, 8'd1, "LATE_COUNT", "after site 0 stops");
    stop_sources();
  endtask

  // CASE B
  // Sites 1 to 3 are combined from slot s - 1. Site 0 lags by more than the words of symbols 12 and 13, so
  // it stays out. The radio heads of sites 1 to 3 send nothing for 9,500 cycles after slot s, symbol 2,
  // subcarrier 18. Site 0 discards its words of slot s, which are not later than the last RE started, and
  // holds its word of slot s + 1, symbol 0, subcarrier 0, which reaches the head of its buffer about 6,300
  // cycles after the silence began. Sites 1 to 3 come back inside the late-site limit of that word, so none
  // is dropped as late: the next RE is slot s, symbol 2, subcarrier 19 with sites 1 to 3.
  task automatic case_b();
    longint last_key = word_key(LAST_SLOT, 2, 18);
    longint start_cycle;
    longint silence_cycle;

    case_name = "case B";
    set_up(B_PRBS, 4'hF);
    for (int k = 0; k < 4; k++)
      source_control[k].beat_ns = B_BEAT_CYCLES * CORE_PERIOD_NS;
    for (int k = 1; k < 4; k++) begin
      source_control[k].stop_position = slot_position(LAST_SLOT, 2) + 2 * 19;
      source_start(k, 1'b1, 0.0);
    end
    source_start(0, 1'b1, B_LAG_NS);
    start_cycle = top.core_cycle;

    // The silence counts from the last beat of the three sites.
    wait (source_position[1] >= slot_position(LAST_SLOT, 2) + 2 * 19 &&
          source_position[2] >= slot_position(LAST_SLOT, 2) + 2 * 19 &&
          source_position[3] >= slot_position(LAST_SLOT, 2) + 2 * 19 && !top.fh_tvalid[1] &&
          !top.fh_tvalid[2] && !top.fh_tvalid[3]);
    silence_cycle = top.core_cycle;
    wait (top.core_cycle >= silence_cycle + B_SILENCE_CYCLES);
    for (int k = 1; k < 4; k++) begin
      source_control[k].stop_position = -1;
      source_start(k, 1'b1, 0.0);
    end
    $display("case B: sites 1 to 3 silent from cycle %0d to %0d", silence_cycle, top.core_cycle);

    wait_output(word_key(LAST_SLOT + 2, 1, 0), top.core_cycle + 4 * slot_words() * 13);
    expect_slot("SITES", LAST_SLOT - 1, 4'hE, "before the silence");
    expect_next(last_key, 4'hE, word_key(LAST_SLOT, 2, 19), 4'hE);
    checks++;
    if (previous_key < word_key(LAST_SLOT + 2, 1, 0))
      fail("OUTPUT", $sformatf("REs stop at %s, expected them to reach %s", previous_key < 0 ? "none" :
                               key_text(previous_key), key_text(word_key(LAST_SLOT + 2, 1, 0))));
    // The rest of slot s comes from sites 1 to 3.
    for (int k = 0; k < 12 * 12 * B_PRBS - 19; k++) begin
      longint key = word_key(LAST_SLOT, 2 + (19 + k) / (12 * B_PRBS), (19 + k) % (12 * B_PRBS));
      checks++;
      if (!sent.exists(key) || sent[key].sites != 4'hE)
        fail("SITES", $sformatf("%s %s, expected it with sites 1110", key_text(key),
                                sent.exists(key) ? $sformatf("sent with sites %b", sent[key].sites) : "not sent"));
    end
    expect_register(top.LATE_COUNT, 8'd0, "LATE_COUNT", "after the silence");
    stop_sources();
  endtask

  // CASE C
  // Site 0 is combined alone from slot s - 1. Site 1 runs 9.1 us behind it, longer than the late-site limit,
  // as the block's hold-off of a site's fronthaul can leave it; here its radio head starts that much later.
  // Site 0's stream ends with slot s, and site 1's goes on. Site 1 discards its words of slot s and joins
  // alone at slot s + 1, and site 0 is dropped as late against site 1's held word. As in case A, only the
  // site and the order of what follows are checked.
  task automatic case_c();
    longint last_key = word_key(LAST_SLOT, 13, 12 * C_PRBS - 1);
    longint start_cycle;

    case_name = "case C";
    set_up(C_PRBS, 4'h3);
    source_control[0].stop_position = slot_position(LAST_SLOT + 1);
    source_start(0, 1'b0, 0.0);
    start_cycle = top.core_cycle;
    #(C_LAG_NS);
    source_start(1, 1'b0, 0.0);

    wait_output(word_key(LAST_SLOT + 2, 1, 0), start_cycle + 9 * slot_words() * 12);
    expect_slot("SITES", LAST_SLOT - 1, 4'h1, "before site 0's stream ends");
    expect_slot("SITES", LAST_SLOT, 4'h1, "before site 0's stream ends");
    expect_next(last_key, 4'h1, word_key(LAST_SLOT + 1, 0, 0), 4'h2);
    expect_after(last_key, 4'h2, word_key(LAST_SLOT + 2, 1, 0));
    expect_register(top.SITE_ACTIVE, 8'h02, "SITE_ACTIVE", "after site 0's stream ends");
    expect_register(top.LATE_COUNT, 8'd1, "LATE_COUNT", "after site 0's stream ends");
    stop_sources();
  endtask

  // CASE D
  // As case C at 2 PRBs, with site 1 10.5 us behind site 0. Site 1's word of slot s, symbol 0, subcarrier 0
  // reaches the head of its buffer about 8,500 cycles after site 0's last RE started, past the late-site
  // limit; site 1's words have reached its buffer all the while, so the last RE started is still known.
  // Site 1 discards its words of slot s and joins alone at slot s + 1.
  task automatic case_d();
    longint last_key = word_key(LAST_SLOT, 13, 12 * D_PRBS - 1);
    longint start_cycle;

    case_name = "case D";
    set_up(D_PRBS, 4'h3);
    source_control[0].stop_position = slot_position(LAST_SLOT + 1);
    source_start(0, 1'b0, 0.0);
    start_cycle = top.core_cycle;
    #(D_LAG_NS);
    source_start(1, 1'b0, 0.0);

    wait_output(word_key(LAST_SLOT + 2, 1, 0), start_cycle + 10 * slot_words() * 12);
    expect_slot("SITES", LAST_SLOT - 1, 4'h1, "before site 0's stream ends");
    expect_slot("SITES", LAST_SLOT, 4'h1, "before site 0's stream ends");
    expect_next(last_key, 4'h1, word_key(LAST_SLOT + 1, 0, 0), 4'h2);
    expect_after(last_key, 4'h2, word_key(LAST_SLOT + 2, 1, 0));
    expect_register(top.SITE_ACTIVE, 8'h02, "SITE_ACTIVE", "after site 0's stream ends");
    expect_register(top.LATE_COUNT, 8'd1, "LATE_COUNT", "after site 0's stream ends");
    stop_sources();
  endtask

  // CASE E
  // Four sites at 3 PRBs with saturated fronthaul. The demodulator stalls until site 3's fronthaul has been
  // held off for 300 cycles; site 3 is then disabled, the stall ends and site 3 is enabled again. Sites 0 to 2,
  // whose fronthaul the stall held off, now run behind site 3 by about the stall. Once site 3 is combined
  // alone, its stream ends with the slot after the next one sent, and the other sites' streams go on. Whatever
  // the sites do then, no RE may go back, so the RE after site 3's last one must be of a later slot. This stall
  // leaves sites 0 to 2 about 3.3 us behind site 3, not far enough for release 2.3's fault to show: the case
  // passes on release 2.3 as well, and guards the stall's path, not the mend.
  task automatic case_e();
    longint start_cycle;
    longint held = 0;
    longint stall_cycle;
    longint last_slot;
    longint last_key;
    bit [7:0] value = 8'h00;
    output_t next;

    case_name = "case E";
    set_up(E_PRBS, 4'hF);
    for (int k = 0; k < 4; k++)
      source_start(k, 1'b0, 0.0);
    start_cycle = top.core_cycle;
    wait_output(word_key(LAST_SLOT - 2, 0, 0), start_cycle + 6 * slot_words() * 12);
    @(negedge top.core_clk);
    top.dmd_tready = 1'b0;
    stall_cycle = top.core_cycle;
    while (held < E_HOLD_CYCLES && top.core_cycle < stall_cycle + 20 * slot_words() * 12) begin
      @(posedge top.core_clk);
      held = top.fh_tvalid[3] && !top.fh_tready[3] ? held + 1 : 0;
    end
    top.set_enable(4'h7);
    @(negedge top.core_clk);
    top.dmd_tready = 1'b1;
    $display("case E: stall from cycle %0d to %0d", stall_cycle, top.core_cycle);
    top.set_enable(4'hF);

    // Wait until site 3 is combined alone.
    while (value != 8'h08 && top.core_cycle < stall_cycle + 40 * slot_words() * 12)
      top.read_master(top.SITE_ACTIVE, value);
    checks++;
    if (value != 8'h08) begin
      fail("SETUP", $sformatf("site 3 not combined alone by cycle %0d, SITE_ACTIVE %b", top.core_cycle, value));
      stop_sources();
      return;
    end
    last_slot = key_slot(previous_key) + 1;
    last_key = word_key(last_slot, 13, 12 * E_PRBS - 1);
    source_control[3].stop_position = slot_position(last_slot + 1);
    $display("case E: site 3 alone at cycle %0d, after %s; its stream ends with slot %0d", top.core_cycle,
             key_text(previous_key), last_slot);

    wait_output(last_key, top.core_cycle + 4 * slot_words() * 12);
    repeat (6 * slot_words() * 12) @(posedge top.core_clk);
    next = output_after(last_key);
    checks++;
    if (!sent.exists(last_key))
      fail("SETUP", $sformatf("%s not sent", key_text(last_key)));
    else if (next.key >= 0 && key_slot(next.key) <= last_slot)
      fail("JOIN", $sformatf("RE after %s is %s with sites %b at cycle %0d, expected a later slot",
                             key_text(last_key), key_text(next.key), next.sites, next.cycle));
    $display("case E: RE after %s is %s with sites %b at cycle %0d", key_text(last_key),
             next.key < 0 ? "none" : key_text(next.key), next.sites, next.cycle);
    stop_sources();
  endtask

  // CASE F
  // Sites 0 and 1 get the same stream with no skew; site 1 is disabled, so its beats are dropped, and site 0 is
  // combined alone. The demodulator holds dmd_tready low from the cycle after it takes slot s + 1, symbol 1,
  // subcarrier 0. Site 0's buffer fills and its radio head keeps the rest as a backlog. As site 1's radio head
  // begins slot s + 12, site 1 is enabled; its first whole slot is s + 13. dmd_tready rises 2,989 cycles after
  // site 1 took the first beat of slot s + 22. Site 1's lead over the last RE started is not known, and its
  // own slot length shows that the hold-off may have put it 10 slots or more ahead, so it stays out while site
  // 0 delivers its backlog. Every RE of slots s + 2 to s + 4 that is sent carries site 0 alone (SITES); no RE
  // names site 1 once site 1's radio head has gone two slots past the RE's slot, since its words of that slot
  // have then left its buffer (LAG); and the stream reaches slot s + 85 (OUTPUT), past the end of site 1's
  // measurement of its slot length. Site 0 may be dropped on an estimate overrun on the way, as its backlog
  // runs a slot ahead (section "Stale estimates"), so REs may be missing.
  // Case G: as case F, with a stall of 12,000 cycles and site 1 enabled 6,000 cycles into it. The hold-off of
  // site 0 is over the 4,096 cycles that need no measurement, and site 1's measurement of its slot length
  // shows that it is fewer than 10 slots ahead, so it joins within eight slots of the stall (JOIN), and no RE
  // names it with a word of another slot (LAG).
  // Case H: as case F with one beat every 7 cycles and the stall ending 2,989 cycles after site 1 took the
  // first beat of slot s + 32. Site 0's radio head delivers its backlog at the start rate, faster than its
  // slots, so site 1's lead, about 31 slots when the stall ends, falls by about a quarter of a slot per slot,
  // and site 1's measurement of its slot length ends inside the run while the lead is still above 20: the
  // measurement shows more than 5 slots, so site 1 stays out (LAG, up to slot s + 60).
  task automatic case_stall_join(input int kind);
    bit long_stall = kind != 1;
    longint start [4];
    longint stall_cycle;
    longint stall_end_slot;
    longint reach_key;
    bit     joined = 1'b0;

    case_name = kind == 0 ? "case F" : kind == 1 ? "case G" : "case H";
    allocation_prbs = F_PRBS;
    for (int k = 0; k < 4; k++)
      start[k] = k < 2 ? slot_position(F_SLOT - 1, 13) : -2;
    top.power_up(F_PRBS, start);
    clear_outputs(F_SLOT - 1);
    top.set_enable(4'h1);
    #900;
    for (int k = 0; k < 2; k++) begin
      source_control[k].beat_ns = (kind == 2 ? H_BEAT_CYCLES : F_BEAT_CYCLES) * CORE_PERIOD_NS;
      source_control[k].stop_position = slot_position(F_LAST_SLOT + 1);
      source_start(k, 1'b1, 0.0);
    end

    wait_output(word_key(F_SLOT + 1, 1, 0), top.core_cycle + 4 * slot_words() * 14);
    checks++;
    if (previous_key != word_key(F_SLOT + 1, 1, 0)) begin
      fail("SETUP", $sformatf("stall set after %s, expected it after %s", key_text(previous_key),
                              key_text(word_key(F_SLOT + 1, 1, 0))));
      stop_sources();
      return;
    end
    @(negedge top.core_clk);
    top.dmd_tready = 1'b0;
    stall_cycle = top.core_cycle;
    if (long_stall) begin
      wait (source_position[1] >= slot_position(F_ENABLE_SLOT));
      top.set_enable(4'h3);
      $display("%s: site 1 enabled %0d cycles into the stall", case_name, top.core_cycle - stall_cycle);
      wait (source_position[1] > slot_position(kind == 2 ? H_RISE_SLOT : F_RISE_SLOT));
      repeat (F_RISE_CYCLES) @(posedge top.core_clk);
    end else begin
      wait (top.core_cycle >= stall_cycle + G_ENABLE_CYCLES);
      top.set_enable(4'h3);
      $display("%s: site 1 enabled %0d cycles into the stall", case_name, top.core_cycle - stall_cycle);
      wait (top.core_cycle >= stall_cycle + G_STALL_CYCLES);
    end
    @(negedge top.core_clk);
    top.dmd_tready = 1'b1;
    $display("%s: stall from cycle %0d to %0d (%0d cycles)", case_name, stall_cycle, top.core_cycle,
             top.core_cycle - stall_cycle);

    if (kind == 0)
      reach_key = word_key(F_REACH_SLOT, 0, 0);
    else if (kind == 2)
      reach_key = word_key(H_REACH_SLOT, 0, 0);
    else
      reach_key = word_key(F_SLOT + 10, 0, 0);
    wait_output(reach_key, top.core_cycle + (F_REACH_SLOT - F_SLOT + 4) * slot_words() * 14);
    foreach (sent_order[k]) begin
      longint slot = key_slot(sent_order[k].key);
      if (sent_order[k].sites[1]) begin
        joined = 1'b1;
        checks++;
        if (sent_order[k].position1 > slot_position(slot + 2))
          fail("LAG", $sformatf("%s sent with sites %b at cycle %0d, with site 1's radio head at slot %0d",
                                key_text(sent_order[k].key), sent_order[k].sites, sent_order[k].cycle,
                                floor_divide(sent_order[k].position1, beats_per_slot())));
      end
      if (kind == 0 && slot >= F_SLOT + 2 && slot <= F_SLOT + 4) begin
        checks++;
        if (sent_order[k].sites != 4'h1)
          fail("SITES", $sformatf("%s sent with sites %b at cycle %0d, expected site 0 alone",
                                  key_text(sent_order[k].key), sent_order[k].sites, sent_order[k].cycle));
      end
    end
    checks++;
    if (previous_key < reach_key)
      fail("OUTPUT", $sformatf("REs stop at %s, expected them to reach %s", previous_key < 0 ? "none" :
                               key_text(previous_key), key_text(reach_key)));
    if (!long_stall) begin
      checks++;
      if (!joined)
        fail("JOIN", $sformatf("site 1 not named in any RE up to %s", key_text(previous_key)));
    end
    $display("%s: REs up to %s checked, site 1 %s", case_name, key_text(previous_key),
             joined ? "named" : "never named");
    stop_sources();
  endtask

  // CASE I
  // Sites 0 and 1 get the same stream, site 0's radio head 1,200 cycles behind, more than the words of symbols
  // 12 and 13, so site 1 is combined alone and site 0 stays out, discarding its words. The demodulator stalls
  // from the cycle after it takes slot s + 1, symbol 1, subcarrier 0, and site 0's radio head sends nothing
  // from its next symbol until its slot s + 21, 20 slots on, whose tag reads as the slot of the last RE
  // started: the outage leaves no jump in site 0's tags. Site 0 holds its slot start of s + 22, tagged as the slot after
  // the last RE started, and the stall ends 500 cycles after site 0's radio head passes slot s + 22, symbol 1.
  // Site 0 had no word for far longer than 17 periods of 2,048 cycles while the block held off site 1, so its
  // lead is lost, and its measurement of its slot length shows more than 5 slots: no RE names site 0 once
  // its radio head has gone two slots past the RE's slot (LAG), and the stream reaches slot s + 8 (OUTPUT).
  task automatic case_outage_lead();
    longint start [4];
    longint stall_cycle;
    longint reach_key = word_key(F_SLOT + 8, 0, 0);
    bit     named = 1'b0;

    case_name = "case I";
    allocation_prbs = F_PRBS;
    for (int k = 0; k < 4; k++)
      start[k] = k < 2 ? slot_position(F_SLOT - 1, 13) : -2;
    top.power_up(F_PRBS, start);
    clear_outputs(F_SLOT - 1);
    top.set_enable(4'h3);
    #900;
    for (int k = 0; k < 2; k++) begin
      source_control[k].beat_ns = F_BEAT_CYCLES * CORE_PERIOD_NS;
      source_control[k].stop_position = slot_position(F_LAST_SLOT + 1);
    end
    source_start(1, 1'b1, 0.0);
    source_start(0, 1'b1, I_LAG_CYCLES * CORE_PERIOD_NS);

    wait_output(word_key(F_SLOT + 1, 1, 0), top.core_cycle + 4 * slot_words() * 14);
    checks++;
    if (previous_key != word_key(F_SLOT + 1, 1, 0) || sent[previous_key].sites != 4'h2) begin
      fail("SETUP", $sformatf("stall set after %s, expected it after %s with site 1 alone", key_text(previous_key),
                              key_text(word_key(F_SLOT + 1, 1, 0))));
      stop_sources();
      return;
    end
    @(negedge top.core_clk);
    top.dmd_tready = 1'b0;
    stall_cycle = top.core_cycle;
    // The outage starts at site 0's next symbol, so that its last beat before it carries tlast and the slot
    // start after it is taken as one.
    begin
      longint position = source_position[0];
      longint slot = floor_divide(position, beats_per_slot());
      longint symbol = (position - slot_position(slot)) / (2 * 12 * F_PRBS) + 1;
      longint next = symbol == 14 ? slot_position(slot + 1) : slot_position(slot, int'(symbol));
      source_control[0].outage_start = source_due(0, next) - 1.0;
      source_control[0].outage_end = source_due(0, slot_position(I_RESUME_SLOT)) - 10.0;
      source_control[0].outage_armed = 1;
    end
    wait (source_position[0] > slot_position(I_RESUME_SLOT + 1, 1));
    repeat (I_RISE_CYCLES) @(posedge top.core_clk);
    @(negedge top.core_clk);
    top.dmd_tready = 1'b1;
    $display("%s: stall from cycle %0d to %0d (%0d cycles)", case_name, stall_cycle, top.core_cycle,
             top.core_cycle - stall_cycle);

    wait_output(reach_key, top.core_cycle + 12 * slot_words() * 14);
    foreach (sent_order[k]) begin
      longint slot = key_slot(sent_order[k].key);
      if (sent_order[k].sites[0]) begin
        named = 1'b1;
        checks++;
        if (sent_order[k].position0 > slot_position(slot + 2))
          fail("LAG", $sformatf("%s sent with sites %b at cycle %0d, with site 0's radio head at slot %0d",
                                key_text(sent_order[k].key), sent_order[k].sites, sent_order[k].cycle,
                                floor_divide(sent_order[k].position0, beats_per_slot())));
      end
    end
    checks++;
    if (previous_key < reach_key)
      fail("OUTPUT", $sformatf("REs stop at %s, expected them to reach %s", previous_key < 0 ? "none" :
                               key_text(previous_key), key_text(reach_key)));
    $display("%s: REs up to %s checked, site 0 %s", case_name, key_text(previous_key),
             named ? "named" : "never named");
    stop_sources();
  endtask

  // RUN
  initial begin
    case_a();
    case_b();
    case_c();
    case_d();
    case_e();
    case_stall_join(0);
    case_stall_join(1);
    case_stall_join(2);
    case_outage_lead();

    checks++;
    if (sent_order.size() == 0)
      fail("OUTPUT", "no RE checked");
    if (errors == 0)
      $display("UNIT PASS: held join, %0d checks", checks);
    else
      $display("UNIT FAIL: held join, %0d checks, %0d errors", checks, errors);
    top.stop();
    $finish;
  end

endmodule
