module late_timeout_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam int LATE_LIMIT = 6800;               // cycles without a word before a late drop
  localparam longint WATCHDOG_CYCLES = 1_000_000;
  localparam int ERROR_LIMIT = 20;
  localparam int SETTLE_CYCLES = 12;

  // PORTS
  logic                 clk;
  logic                 rst;
  logic [3:0]           clear;
  logic [3:0]           arrive_valid;
  logic [3:0][127:0]    arrive_word;
  logic [3:0][127:0]    arrive_estimate;
  logic [3:0][21:0]     arrive_tag;
  logic [3:0][7:0]      arrive_age;
  logic [3:0]           arrive_direct;
  logic [3:0]           consume;
  logic [3:0]           active;
  logic [3:0]           joining;
  logic [3:0]           join_blocked;
  logic [3:0]           ready_valid;
  logic [3:0][4:0]      ready_slot;
  logic [3:0]           join_now;
  logic [3:0]           mismatch_drop;
  logic [3:0]           waiting;
  logic                 beat_taken;
  logic                 busy;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic                 step_include;
  logic [127:0]         step_word;
  logic [127:0]         step_estimate;
  logic [21:0]          re_tag;
  logic [3:0]           re_sites;
  logic [7:0]           re_age;
  logic                 re_held;

  logic [3:0]           site_enable;
  logic [3:0]           st_idle;
  logic [3:0]           st_restart;
  logic [3:0]           core_site_en;
  logic [3:0]           stale_arrival;
  logic                 combine_busy;
  logic                 output_holding;
  logic [3:0]           site_gate_request;
  logic                 top_gate_request;
  logic [7:0]           late_count;
  logic [7:0]           mismatch_count;
  logic [7:0]           overrun_count;

  // The alignment and the site controller, wired as in the top
  align_ctrl u_align (
    .clk (clk), .rst (rst), .clear (clear),
    .arrive_valid (arrive_valid), .arrive_word (arrive_word), .arrive_estimate (arrive_estimate),
    .arrive_tag (arrive_tag), .arrive_age (arrive_age), .arrive_direct (arrive_direct), .consume (consume),
    .active (active), .joining (joining), .join_blocked (join_blocked), .ready_valid (ready_valid),
    .ready_slot (ready_slot), .join_now (join_now), .mismatch_drop (mismatch_drop), .waiting (waiting),
    .beat_taken (beat_taken), .busy (busy), .step_valid (step_valid), .step_first (step_first),
    .step_last (step_last), .step_include (step_include), .step_word (step_word),
    .step_estimate (step_estimate), .re_tag (re_tag), .re_sites (re_sites), .re_age (re_age),
    .re_held (re_held)
  );

  site_ctrl u_site_ctrl (
    .clk (clk), .rst (rst), .site_enable (site_enable), .st_idle (st_idle), .st_restart (st_restart),
    .core_site_en (core_site_en), .clear (clear), .active (active), .joining (joining),
    .join_blocked (join_blocked), .ready_valid (ready_valid), .ready_slot (ready_slot), .join_now (join_now),
    .mismatch_drop (mismatch_drop), .waiting (waiting), .stale_arrival (stale_arrival),
    .combine_busy (combine_busy), .output_holding (output_holding), .site_gate_request (site_gate_request),
    .top_gate_request (top_gate_request), .late_count (late_count), .mismatch_count (mismatch_count),
    .overrun_count (overrun_count)
  );

  // The combiner hands back each RE's credit as it finishes
  assign beat_taken = step_valid && step_last;

  // CLOCK AND WATCHDOG
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $error("watchdog: bench still running after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // BENCH STATE
  // holding: the site's centre register holds a word in this cycle, as the bench sent them
  // member: the site is combined in this cycle, by the late-site rule
  logic [3:0]  holding = '0;
  logic [3:0]  member = '0;
  int          without_word[4];           // cycles that another combined site held a word and this one none
  int          expected_late;
  int          drops_seen;
  int          drops_by_site[4];
  int          near_by_site[4];           // waits that ended after exactly LATE_LIMIT - 1 cycles
  int          checks = 0;
  int          errors = 0;
  logic [11:0] subcarrier;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: late timeout, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  // ONE CYCLE
  // At the falling edge the outputs of this cycle are compared with the rule, the rule is applied to this
  // cycle, and the inputs of this cycle are set.
  task automatic step(input logic [3:0] arrivals);
    logic [3:0] others_hold;
    logic [3:0] late_sites;

    holding = holding & ~consume;

    checks++;
    if (active !== member)
      fail($sformatf("SITE_ACTIVE mismatch (cycle %0d): read %b, expected %b, waits %0d %0d %0d %0d", cycle,
                     active, member, without_word[0], without_word[1], without_word[2], without_word[3]));
    checks++;
    if (late_count !== 8'(expected_late))
      fail($sformatf("LATE_COUNT mismatch (cycle %0d): read %0d, expected %0d", cycle, late_count,
                     expected_late));

    // Late-site rule
    late_sites = '0;
    for (int k = 0; k < 4; k++) begin
      others_hold[k] = (member & holding & ~(4'd1 << k)) != 4'd0;
      if (member[k] && !holding[k] && others_hold[k]) begin
        without_word[k]++;
      end else begin
        if (without_word[k] == LATE_LIMIT - 1)
          near_by_site[k]++;
        without_word[k] = 0;
      end
      if (without_word[k] == LATE_LIMIT) begin
        late_sites[k] = 1'b1;
        without_word[k] = 0;
        drops_by_site[k]++;
      end
    end
    expected_late += $countones(late_sites);
    drops_seen += $countones(late_sites);
    member = member & ~late_sites;

    arrive_valid = arrivals;
    for (int k = 0; k < 4; k++)
      arrive_tag[k] = {1'b0, 5'd1, 4'd0, subcarrier};

    @(negedge clk);
    holding = holding | arrivals;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step('0);
  endtask

  // Reset, then every site joins alone on a slot's first word, while none is active.
  task automatic start_all();
    rst = 1'b1;
    arrive_valid = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    expected_late = 0;
    for (int k = 0; k < 4; k++)
      without_word[k] = 0;
    @(negedge clk);
    arrive_tag = {4{22'({1'b0, 5'd1, 4'd0, 12'd0})}};
    arrive_valid = 4'hF;
    @(negedge clk);
    arrive_valid = '0;
    repeat (SETTLE_CYCLES) @(negedge clk);
    holding = '0;
    member = 4'hF;
    checks++;
    if (active !== 4'hF || busy !== 1'b0 || late_count !== 8'd0)
      fail($sformatf("join after reset (cycle %0d): active %b, busy %b, LATE_COUNT %0d", cycle, active, busy,
                     late_count));
    subcarrier = 12'd1;
  endtask

  // ONE WAIT
  // The first site of 'present' sends its word at the start, the others of 'present' up to 'spread' cycles
  // later. Each site of 'absent' sends its word at its own cycle in 'arrival', counted from the start, or
  // never for a value of 0.
  task automatic wait_round(input logic [3:0] present, input int spread, input int arrival[4]);
    int offset[4];
    int length;
    int first;
    logic [3:0] arrivals;

    first = -1;
    length = 0;
    for (int k = 0; k < 4; k++) begin
      if (present[k]) begin
        offset[k] = first < 0 ? 0 : $urandom_range(spread);
        if (first < 0)
          first = k;
      end else begin
        offset[k] = arrival[k] == 0 ? -1 : arrival[k];
      end
      if (offset[k] > length)
        length = offset[k];
    end
    if (length < LATE_LIMIT)
      length = LATE_LIMIT;

    for (int t = 0; t <= length + 2; t++) begin
      arrivals = '0;
      for (int k = 0; k < 4; k++)
        if (offset[k] == t && member[k])
          arrivals[k] = 1'b1;
      step(arrivals);
    end
    idle(SETTLE_CYCLES);
    subcarrier++;
  endtask

  // RUN
  initial begin
    int seed;
    int arrival[4];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst = 1'b1;
    site_enable = 4'hF;
    st_idle = '1;
    st_restart = '0;
    ready_valid = 4'hF;               // estimates of slot 0 complete, so slot 1 may be joined
    ready_slot = '0;
    stale_arrival = '0;
    combine_busy = 1'b0;
    output_holding = 1'b0;
    arrive_valid = '0;
    arrive_word = '0;
    arrive_estimate = '0;
    arrive_tag = '0;
    arrive_age = '0;
    arrive_direct = '0;
    drops_seen = 0;
    for (int k = 0; k < 4; k++) begin
      drops_by_site[k] = 0;
      near_by_site[k] = 0;
    end

    // One late site and the others present. Its word comes in time to end a wait of 6,799 cycles, then
    // one cycle later, in the cycle of the drop.
    for (int late = 0; late < 4; late++) begin
      for (int in_time = 1; in_time >= 0; in_time--) begin
        start_all();
        for (int k = 0; k < 4; k++)
          arrival[k] = 0;
        arrival[late] = in_time ? LATE_LIMIT - 1 : LATE_LIMIT;
        wait_round(4'hF & ~(4'd1 << late), 20, arrival);
        // A second wait just in time after the first, so that every wait starts its count from 0
        if (in_time) begin
          wait_round(4'hF & ~(4'd1 << late), 0, arrival);
          checks++;
          if (member != 4'hF)
            fail($sformatf("site %0d dropped after two waits in time (cycle %0d)", late, cycle));
        end
      end
    end

    // Several sites late in the same cycle, beside one that arrives just in time
    start_all();
    arrival = '{0, LATE_LIMIT - 1, 0, 0};
    wait_round(4'b0001, 0, arrival);
    start_all();
    arrival = '{0, 0, LATE_LIMIT - 1, 0};
    wait_round(4'b1000, 5, arrival);

    // No word anywhere for longer than the limit drops nobody
    start_all();
    idle(LATE_LIMIT + 200);
    checks++;
    if (member != 4'hF)
      fail($sformatf("idle run: members %b", member));

    // A wait that breaks off one cycle short and starts again counts from 0
    arrival = '{LATE_LIMIT - 1, LATE_LIMIT - 1, LATE_LIMIT - 1, LATE_LIMIT - 1};
    wait_round(4'b0010, 0, arrival);
    wait_round(4'b0100, 0, arrival);

    // Every site must have been dropped and kept at the limit
    for (int k = 0; k < 4; k++) begin
      checks++;
      if (drops_by_site[k] == 0 || near_by_site[k] == 0)
        fail($sformatf("site %0d: %0d drops and %0d waits one cycle short", k, drops_by_site[k], near_by_site[k]));
    end

    $display("late timeout: %0d drops in %0d cycles, %0d checks", drops_seen, cycle, checks);
    if (errors == 0)
      $display("UNIT PASS: late timeout, %0d checks", checks);
    else
      $display("UNIT FAIL: late timeout, %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
