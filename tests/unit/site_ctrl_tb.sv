module site_ctrl_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam int LATE_LIMIT = 6800;               // cycles without a word before a late drop
  localparam int TARGET_EVENTS = 300;             // events per counter, past the 8-bit range
  localparam longint WATCHDOG_CYCLES = 10_000_000;
  localparam int SATURATED = 255;
  localparam int FIRST_NEAR = 251;                // lowest start that four drops take to 255
  localparam int MISMATCH_PRINT_LIMIT = 5;        // count mismatches printed per counter
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic            clk;
  logic            rst;
  logic [3:0]      site_enable;
  logic [3:0]      st_idle;
  logic [3:0]      st_restart;
  logic [3:0]      core_site_en;
  logic [3:0]      clear;
  logic [3:0]      active;
  logic [3:0]      joining;
  logic [3:0]      join_blocked;
  logic [3:0]      ready_valid;
  logic [3:0][4:0] ready_slot;
  logic [3:0]      join_now;
  logic [3:0]      mismatch_drop;
  logic [3:0]      waiting;
  logic [3:0]      stale_arrival;
  logic            combine_busy;
  logic            output_holding;
  logic [3:0]      site_gate_request;
  logic            top_gate_request;
  logic [7:0]      late_count;
  logic [7:0]      mismatch_count;
  logic [7:0]      overrun_count;

  site_ctrl dut (.*);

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

  // COUNT RULE
  // LATE_COUNT, MISMATCH_COUNT and OVERRUN_COUNT count the drops and hold at 255.
  function automatic logic [7:0] expected_count(logic [7:0] previous, int events);
    return int'(previous) + events > SATURATED ? 8'(SATURATED) : 8'(int'(previous) + events);
  endfunction

  // BENCH STATE
  typedef enum int {LATE, MISMATCH, OVERRUN} counter_t;

  string      counter_name[3] = '{"LATE_COUNT", "MISMATCH_COUNT", "OVERRUN_COUNT"};
  int         most_allowed[3] = '{3, 3, 4};   // drops of one kind in a cycle that the specification allows
  logic [7:0] expected[3];
  int         total[3];                 // events since the last reset
  int         all_events[3];
  int         site_events[3][4];
  int         most_at_once[3];
  int         near_top[3][5][5];        // cycles by the count before (251 to 255) and the events in them
  int         held_events[3];           // events that came while the count was at 255
  int         cleared_nonzero[3];       // resets seen to clear a count that was not 0
  int         cleared_saturated[3];     // resets seen to clear a count at 255
  int         mismatches[3];
  logic [3:0] member;                   // sites combined, as the bench expects
  int         waited[4];
  int         checks = 0;
  int         errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: site_ctrl, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  function automatic logic [7:0] count_of(counter_t counter);
    case (counter)
      LATE: return late_count;
      MISMATCH: return mismatch_count;
      default: return overrun_count;
    endcase
  endfunction

  // A wrong count stays wrong until the next reset, so only the first few of each counter are printed. The
  // run goes on, so that every counter is checked.
  function automatic void check_counts(string when);
    for (int c = 0; c < 3; c++) begin
      logic [7:0] value;
      value = count_of(counter_t'(c));
      checks++;
      if (value !== expected[c]) begin
        errors++;
        mismatches[c]++;
        if (mismatches[c] <= MISMATCH_PRINT_LIMIT)
          $error("%s mismatch %s (cycle %0d, %0d events since reset): read %0d, expected %0d",
                 counter_name[c], when, cycle, total[c], value, expected[c]);
      end
    end
    checks++;
    if (active !== member)
      fail($sformatf("active %b, expected %b %s (cycle %0d)", active, member, when, cycle));
  endfunction

  function automatic void record(counter_t counter, logic [3:0] sites);
    int events;
    events = $countones(sites);
    if (events == 0)
      return;
    if (expected[counter] >= FIRST_NEAR)
      near_top[counter][expected[counter] - FIRST_NEAR][events]++;
    if (expected[counter] == SATURATED)
      held_events[counter] += events;
    expected[counter] = expected_count(expected[counter], events);
    total[counter] += events;
    all_events[counter] += events;
    if (events > most_at_once[counter])
      most_at_once[counter] = events;
    for (int k = 0; k < 4; k++)
      if (sites[k])
        site_events[counter][k]++;
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge, and the counts of the cycle's events are checked at the next one.
  task automatic step(input logic [3:0] join_sites, input logic [3:0] mismatch_sites,
                      input logic [3:0] waiting_sites, input logic [3:0] stale_sites);
    logic [3:0] late_sites;
    logic [3:0] overrun_sites;

    join_now = join_sites;
    mismatch_drop = mismatch_sites;
    waiting = waiting_sites;
    stale_arrival = stale_sites;

    // Drops as the specification gives them
    for (int k = 0; k < 4; k++) begin
      waited[k] = waiting_sites[k] ? waited[k] + 1 : 0;
      late_sites[k] = waited[k] == LATE_LIMIT;
    end
    overrun_sites = stale_sites & member;
    record(LATE, late_sites);
    record(MISMATCH, mismatch_sites);
    record(OVERRUN, overrun_sites);
    member = (member | join_sites) & ~(late_sites | mismatch_sites | overrun_sites);

    @(negedge clk);
    check_counts("after a cycle");
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step('0, '0, '0, '0);
  endtask

  task automatic rejoin();
    if (member != 4'hF)
      step(~member, '0, '0, '0);
  endtask

  task automatic reset_block(int cycles);
    join_now = '0;
    mismatch_drop = '0;
    waiting = '0;
    stale_arrival = '0;
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (expected[c] != 0)
        cleared_nonzero[c]++;
      if (expected[c] == SATURATED)
        cleared_saturated[c]++;
      expected[c] = '0;
      total[c] = 0;
    end
    member = '0;
    for (int k = 0; k < 4; k++)
      waited[k] = 0;
    check_counts("in reset");
    @(negedge clk);
    check_counts("after reset");
  endtask

  function automatic logic [3:0] random_sites(int most);
    logic [3:0] sites;
    do
      sites = 4'($urandom);
    while (sites == 0 || $countones(sites) > most);
    return sites;
  endfunction

  function automatic logic [3:0] exact_sites(int count);
    logic [3:0] sites;
    do
      sites = 4'($urandom);
    while ($countones(sites) != count);
    return sites;
  endfunction

  // LATE DROPS
  // One site keeps a word while the others wait. A waiter drops at its LATE_LIMIT-th cycle without a word, or stops
  // one cycle short and is not late. The present site may take a stale word in the cycle of the drop.
  task automatic late_round(input int present, input int late_sites, input bit staggered, input bit stale_present);
    int start[4];
    int stop[4];
    int length;
    logic [3:0] waiters;
    logic [3:0] late_waiters;

    waiters = 4'hF & ~(4'd1 << present);
    do
      late_waiters = exact_sites(late_sites);
    while ((late_waiters & ~waiters) != 0);
    length = 0;
    for (int k = 0; k < 4; k++) begin
      start[k] = staggered ? $urandom_range(24) : 0;
      stop[k] = start[k] + (late_waiters[k] ? LATE_LIMIT : LATE_LIMIT - 1);
      if (stop[k] > length)
        length = stop[k];
    end

    for (int t = 0; t < length + 1; t++) begin
      logic [3:0] waiting_sites;
      logic [3:0] stale_sites;
      stale_sites = '0;
      for (int k = 0; k < 4; k++) begin
        waiting_sites[k] = waiters[k] && member[k] && t >= start[k] && t < stop[k];
        if (stale_present && waiting_sites[k] && waited[k] == LATE_LIMIT - 1 && member[present])
          stale_sites[present] = 1'b1;
      end
      step('0, '0, waiting_sites, stale_sites);
    end
  endtask

  // MISMATCH AND OVERRUN DROPS
  // The oldest tag stays, so a mismatch drops at most every active site but one. Some stale words go to sites
  // that are not active and must not count.
  task automatic drop_cycle();
    logic [3:0] mismatch_sites;
    logic [3:0] stale_sites;
    logic [3:0] keeper;

    rejoin();
    stale_sites = '0;
    mismatch_sites = '0;
    case ($urandom_range(5))
      0: stale_sites = 4'hF;
      1, 2: stale_sites = random_sites(4);
      3: mismatch_sites = random_sites(3);
      default: begin
        keeper = 4'd1 << $urandom_range(3);
        mismatch_sites = random_sites(4) & ~keeper;
        stale_sites = random_sites(4) & ~keeper & ~mismatch_sites;
      end
    endcase

    step('0, mismatch_sites, '0, stale_sites);

    // Stale words while not active
    if ($urandom_range(7) == 0) begin
      step('0, '0, '0, ~member);
    end

    idle($urandom_range(3));
  endtask

  // EVENTS OF ONE KIND
  // Exactly this many drops of one kind in one cycle, every site active before it.
  task automatic drops_at_once(counter_t counter, int events);
    logic [3:0] sites;
    rejoin();
    if (counter == LATE) begin
      late_round($urandom_range(3), events, 1'b0, 1'b0);
    end else begin
      sites = exact_sites(events);
      if (counter == MISMATCH)
        step('0, sites, '0, '0);
      else
        step('0, '0, '0, sites);
    end
  endtask

  // Counting up to a given value. Late rounds take three drops each, to keep the run short, and half of them
  // are staggered, so that their drops come in different cycles.
  task automatic count_up_to(counter_t counter, int target);
    while (int'(expected[counter]) < target) begin
      int events;
      events = counter == LATE ? most_allowed[LATE] : 1 + $urandom_range(most_allowed[counter] - 1);
      if (events > target - int'(expected[counter]))
        events = target - int'(expected[counter]);
      if (counter == LATE) begin
        rejoin();
        late_round($urandom_range(3), events, $urandom_range(1), 1'b0);
      end else begin
        drops_at_once(counter, events);
      end
    end
  endtask

  // SATURATION
  // From a reset, the count is taken to a start from 251 to 254, and one cycle then brings every number of drops
  // that reaches 255 or passes it, up to the most that the counter allows. The count must then hold at 255 on
  // more drops, and the next reset must clear it.
  task automatic saturation(counter_t counter);
    for (int start = FIRST_NEAR; start < SATURATED; start++)
      for (int events = SATURATED - start; events <= most_allowed[counter]; events++) begin
        reset_block(2);
        count_up_to(counter, start);
        drops_at_once(counter, events);
        for (int held = 1; held <= most_allowed[counter]; held++)
          drops_at_once(counter, held);
        idle(2);
      end
  endtask

  // COVERAGE
  function automatic void check_coverage();
    for (int c = 0; c < 3; c++) begin
      checks++;
      if (all_events[c] < 257)
        fail($sformatf("%s saw %0d events, not past 256", counter_name[c], all_events[c]));
      checks++;
      if (most_at_once[c] < most_allowed[c])
        fail($sformatf("%s saw at most %0d events in a cycle", counter_name[c], most_at_once[c]));
      for (int start = FIRST_NEAR; start <= SATURATED; start++)
        for (int events = 1; events <= most_allowed[c]; events++) begin
          if (start + events < SATURATED)
            continue;
          checks++;
          if (near_top[c][start - FIRST_NEAR][events] == 0)
            fail($sformatf("%s never took %0d drops in one cycle at %0d", counter_name[c], events, start));
        end
      checks++;
      if (held_events[c] < 20)
        fail($sformatf("%s saw only %0d events at 255", counter_name[c], held_events[c]));
      checks++;
      if (cleared_nonzero[c] == 0)
        fail($sformatf("%s was never cleared by a reset from a value other than 0", counter_name[c]));
      checks++;
      if (cleared_saturated[c] == 0)
        fail($sformatf("%s was never cleared by a reset from 255", counter_name[c]));
      for (int k = 0; k < 4; k++) begin
        checks++;
        if (site_events[c][k] == 0)
          fail($sformatf("%s saw no event on site %0d", counter_name[c], k));
      end
    end
  endfunction

  // RUN
  initial begin
    int seed;
    int rounds;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst = 1'b1;
    site_enable = '0;
    st_idle = '1;
    st_restart = '0;
    ready_valid = '0;
    ready_slot = '0;
    join_now = '0;
    mismatch_drop = '0;
    waiting = '0;
    stale_arrival = '0;
    combine_busy = 1'b0;
    output_holding = 1'b0;
    for (int c = 0; c < 3; c++) begin
      expected[c] = '0;
      total[c] = 0;
      all_events[c] = 0;
      most_at_once[c] = 0;
      held_events[c] = 0;
      cleared_nonzero[c] = 0;
      cleared_saturated[c] = 0;
      mismatches[c] = 0;
      for (int k = 0; k < 4; k++)
        site_events[c][k] = 0;
      for (int start = 0; start < 5; start++)
        for (int events = 0; events < 5; events++)
          near_top[c][start][events] = 0;
    end
    member = '0;
    for (int k = 0; k < 4; k++)
      waited[k] = 0;

    // Every site enabled and usable
    repeat (4) @(negedge clk);
    reset_block(2);
    site_enable = 4'hF;
    @(negedge clk);
    check_counts("after enable");
    rejoin();

    // Mismatch and overrun drops past 256
    while (total[MISMATCH] < TARGET_EVENTS || total[OVERRUN] < TARGET_EVENTS)
      drop_cycle();

    // Late drops past 256, with mismatch and overrun counts held
    rounds = 0;
    while (total[LATE] < TARGET_EVENTS) begin
      bit staggered;
      staggered = rounds % 3 == 2;
      rejoin();
      late_round(rounds % 4, rounds % 7 == 3 ? 2 : 3, staggered, !staggered && rounds % 5 == 1);
      idle(1 + $urandom_range(4));
      rounds++;
    end

    // Every way to reach 255 from below, for each counter
    saturation(MISMATCH);
    saturation(OVERRUN);
    saturation(LATE);

    // Reset with every count away from 0, then counting again from 0
    for (int i = 0; i < 40 && (expected[LATE] == 0 || expected[MISMATCH] == 0 || expected[OVERRUN] == 0); i++)
      drop_cycle();
    reset_block(3);
    rejoin();
    repeat (40)
      drop_cycle();
    rejoin();
    late_round(2, 3, 1'b0, 1'b1);
    idle(4);

    check_coverage();
    $display("site_ctrl: %0d late, %0d mismatch and %0d overrun drops in %0d cycles, %0d checks",
             all_events[LATE], all_events[MISMATCH], all_events[OVERRUN], cycle, checks);
    $display("site_ctrl: count mismatches %0d late, %0d mismatch, %0d overrun", mismatches[LATE],
             mismatches[MISMATCH], mismatches[OVERRUN]);
    if (errors == 0)
      $display("UNIT PASS: site_ctrl, %0d checks", checks);
    else
      $display("UNIT FAIL: site_ctrl, %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
