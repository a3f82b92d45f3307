module sbuf_age_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam longint WATCHDOG_CYCLES = 2_000_000;
  localparam int WORDS = 2500;                    // words sent to the centre in the run
  localparam int SATURATED = 255;
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic               clk;
  logic               rst;
  logic               clear;
  logic               sb_valid;
  logic               sb_ready;
  logic [31:0]        sb_data;
  logic [1:0]         sb_antenna;
  logic [21:0]        sb_tag;
  logic [1:0]         sram_enable;
  logic [1:0]         sram_write;
  logic [1:0][7:0]    sram_address;
  logic [1:0][127:0]  sram_write_data;
  logic [1:0][127:0]  sram_read_data;
  logic               estimate_read;
  logic [7:0]         estimate_address;
  logic               estimate_direct;
  logic [4:0]         estimate_slot_direct;
  logic [4:0]         estimate_slot_refill;
  logic [6:0]         estimate_group_direct;
  logic [6:0]         estimate_group_refill;
  logic               word_valid;
  logic [127:0]       word;
  logic [21:0]        word_tag;
  logic [7:0]         word_age;
  logic               word_direct;
  logic               consume;

  sbuf_ctrl dut (.*);

  // SRAMS
  // Each answers a read in the cycle after its enable.
  logic [127:0] memory [2][256];

  for (genvar b = 0; b < 2; b++) begin : bank
    always @(posedge clk) begin
      if (sram_enable[b]) begin
        if (sram_write[b])
          memory[b][sram_address[b]] <= sram_write_data[b];
        else
          sram_read_data[b] <= memory[b][sram_address[b]];
      end
    end
  end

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
  typedef struct {
    logic [127:0] data;
    logic [21:0]  tag;
    longint       taken;           // cycle of the take of antenna 3
    bit           cut_last;        // last word of a symbol cut short
  } word_t;

  word_t       completed[$];       // words not yet used by the centre, oldest first
  logic [127:0] assembly;
  int          sent = 0;
  int          exact = 0;          // ages compared exactly
  int          exact_refill = 0;   // of these, words that waited in the SRAMs
  int          saturated_seen = 0;
  int          deep = 0;           // words sent with two or more newer words behind them
  int          deep_exact = 0;     // of these, words under the saturation
  int          deepest = 0;        // most newer words behind a word under the saturation
  int          cut = 0;            // symbols cut short
  int          cut_closed = 0;     // their last words sent after the next symbol had begun
  int          checks = 0;
  int          errors = 0;
  bit          centre_full = 1'b0;
  int          pace = 0;           // the centre's wait: short, about a word's time, long stretches, or near the
                                   // saturation while REs come every 3 cycles

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("UNIT FAIL: symbol buffer ages, %0d checks, stopped at %0d errors", checks, errors);
      $finish;
    end
  endfunction

  // WORD CHECK
  // The age that goes with a word counts the cycles since its last antenna RE was taken, saturated at 255,
  // as the combining interval does, however many newer words wait behind it.
  always @(negedge clk) begin
    if (!rst && word_valid) begin
      word_t expected;
      int elapsed;
      int newer;

      checks++;
      if (completed.size() == 0) begin
        fail($sformatf("word sent with no word completed (cycle %0d)", cycle));
      end else if (centre_full) begin
        fail($sformatf("word sent while the centre holds one (cycle %0d)", cycle));
      end else begin
        expected = completed[0];
        elapsed = int'(cycle - expected.taken);
        if (elapsed > SATURATED)
          elapsed = SATURATED;
        newer = 0;
        for (int i = 1; i < completed.size(); i++)
          if (completed[i].taken < cycle - 1)
            newer++;

        checks++;
        if (word !== expected.data)
          fail($sformatf("WORD mismatch (cycle %0d, word %0d): read %h, expected %h", cycle, sent, word,
                         expected.data));
        checks++;
        if (word_tag !== expected.tag)
          fail($sformatf("TAG mismatch (cycle %0d, word %0d): read %h, expected %h", cycle, sent, word_tag,
                         expected.tag));
        checks++;
        exact++;
        if (!word_direct)
          exact_refill++;
        if (newer >= 2) begin
          deep++;
          if (elapsed < SATURATED) begin
            deep_exact++;
            if (newer > deepest)
              deepest = newer;
          end
        end
        if (word_age !== 8'(elapsed))
          fail($sformatf("AGE mismatch (cycle %0d, word %0d, %s, %0d newer): read %0d, expected %0d", cycle,
                         sent, word_direct ? "direct" : "refilled", newer, word_age, elapsed));
        if (elapsed == SATURATED && newer <= 1)
          saturated_seen++;
        if (expected.cut_last && completed.size() > 1)
          cut_closed++;
        sent++;
        centre_full = 1'b1;
      end
    end
  end

  // CENTRE
  // The centre uses its word after a random wait, short, near the interval of the words, or long.
  initial begin
    consume = 1'b0;
    forever begin
      @(negedge clk);
      consume = 1'b0;
      if (centre_full && !rst) begin
        int hold;
        case (pace)
          0: hold = $urandom_range(1, 4);
          1: hold = $urandom_range(5, 25);
          2: hold = $urandom_range(1, 300);
          default: hold = $urandom_range(230, 270);
        endcase
        repeat (hold) @(negedge clk);
        consume = 1'b1;
        completed.pop_front();
        centre_full = 1'b0;
      end
    end
  end

  // symbol being sent
  bit cut_symbol = 1'b0;
  int cut_length = 0;

  // take as the rising edge saw it
  logic sb_ready_seen;

  always @(posedge clk)
    sb_ready_seen <= sb_ready && sb_valid;

  // STREAM
  // Symbols of 2 to 3 PRBs, the antennas of a subcarrier in turn with one RE at most every 3 cycles. The
  // next symbol waits until the buffer holds at most one word besides the centre's.
  task automatic send_re(input logic [31:0] data, input logic [1:0] antenna, input logic [21:0] tag);
    sb_valid = 1'b1;
    sb_data = data;
    sb_antenna = antenna;
    sb_tag = tag;
    do
      @(negedge clk);
    while (!sb_ready_seen);
    sb_valid = 1'b0;
    if (antenna != 2'd3) begin
      assembly[32 * antenna +: 32] = data;
    end else begin
      word_t completed_word;
      completed_word.data = {data, assembly[95:0]};
      completed_word.tag = tag;
      completed_word.taken = cycle - 1;
      completed_word.cut_last = cut_symbol && tag[11:0] == cut_length - 1;
      completed.push_back(completed_word);
    end
    repeat (pace == 3 ? 2 : pace == 2 ? $urandom_range(2, 12) : $urandom_range(2, 4)) @(negedge clk);
  endtask

  // A symbol cut short, as by an ingress drop, ends without its last RE, so no word of it is the symbol's last.
  task automatic send_symbol(input logic [4:0] slot, input logic [3:0] symbol, input int subcarriers, input bit whole);
    cut_symbol = !whole;
    cut_length = subcarriers;
    for (int k = 0; k < subcarriers; k++)
      for (int a = 0; a < 4; a++)
        send_re($urandom, 2'(a), {whole && k == subcarriers - 1, slot, symbol, 12'(k)});
  endtask

  // RUN
  initial begin
    int seed;
    logic [4:0] slot;
    logic [3:0] symbol;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst = 1'b1;
    clear = 1'b0;
    sb_valid = 1'b0;
    sb_data = '0;
    sb_antenna = '0;
    sb_tag = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    slot = 5'd0;
    symbol = 4'd0;
    while (sent < WORDS) begin
      bit whole;

      pace = $urandom_range(3);
      whole = $urandom_range(3) != 0;
      if (whole) begin
        send_symbol(slot, symbol, $urandom_range(24, 36), 1'b1);
      end else begin
        send_symbol(slot, symbol, $urandom_range(1, 20), 1'b0);
        cut++;
      end

      // The next symbol of a cut one starts at once, so that it closes the cut record while words wait.
      while (whole && completed.size() > 1)
        @(negedge clk);
      repeat ($urandom_range(20)) @(negedge clk);
      symbol = symbol == 4'd13 ? 4'd0 : symbol + 4'd1;
      if (symbol == 4'd0)
        slot = slot == 5'd19 ? 5'd0 : slot + 5'd1;
    end

    // Coverage of the cases that the ages come from
    checks++;
    if (exact_refill < 200 || saturated_seen < 5 || deep < 20 || deep_exact < 20 || deepest < 20 ||
        cut_closed < 10)
      fail($sformatf("too few cases: %0d refilled ages compared exactly, %0d saturated, %0d deep, %0d of them unsaturated, up to %0d newer, %0d cut symbols closed by the next",
                     exact_refill, saturated_seen, deep, deep_exact, deepest, cut_closed));

    $display("symbol buffer ages: %0d words, %0d ages exact (%0d refilled, %0d saturated), %0d deep (%0d unsaturated, up to %0d newer), %0d symbols cut (%0d closed by the next), %0d cycles",
             sent, exact, exact_refill, saturated_seen, deep, deep_exact, deepest, cut, cut_closed, cycle);
    if (errors == 0)
      $display("UNIT PASS: symbol buffer ages, %0d checks", checks);
    else
      $display("UNIT FAIL: symbol buffer ages, %0d checks, %0d errors", checks, errors);
    $finish;
  end

endmodule
