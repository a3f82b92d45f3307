// Centre registers of the four sites and the start of each combined RE.
module align_ctrl (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           clear,

  // words arriving from the sites' buffers
  input  logic [3:0]           arrive_valid,
  input  logic [3:0][127:0]    arrive_word,
  input  logic [3:0][127:0]    arrive_estimate,
  input  logic [3:0][21:0]     arrive_tag,
  input  logic [3:0][7:0]      arrive_age,
  input  logic [3:0]           arrive_direct,
  input  logic [3:0]           held_off,
  output logic [3:0]           consume,

  // site states
  input  logic [3:0]           active,
  input  logic [3:0]           joining,
  input  logic [3:0]           join_blocked,
  input  logic [3:0]           ready_valid,
  input  logic [3:0][4:0]      ready_slot,
  output logic [3:0]           join_now,
  output logic [3:0]           mismatch_drop,
  output logic [3:0]           waiting,

  // combiner, one site a cycle
  input  logic                 beat_taken,
  output logic                 busy,
  output logic                 step_valid,
  output logic                 step_first,
  output logic                 step_last,
  output logic                 step_include,
  output logic [127:0]         step_word,
  output logic [127:0]         step_estimate,
  output logic [21:0]          re_tag,
  output logic [3:0]           re_sites,
  output logic [7:0]           re_age,
  output logic                 re_held
);

  // CENTRE REGISTERS
  logic [3:0]           present;
  logic [3:0][127:0]    centre_word;
  logic [3:0][127:0]    centre_estimate;
  logic [3:0][21:0]     centre_tag;
  logic [3:0][7:0]      centre_age;
  logic [3:0]           centre_direct;
  logic [3:0]           centre_fresh;
  logic [3:0]           consume_now;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst || clear[k]) begin
        present[k] <= 1'b0;
      end else if (arrive_valid[k]) begin
        present[k] <= 1'b1;
      end else if (consume_now[k]) begin
        present[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (arrive_valid[k]) begin
        centre_word[k] <= arrive_word[k];
        centre_estimate[k] <= arrive_estimate[k];
        centre_tag[k] <= arrive_tag[k];
        centre_age[k] <= arrive_age[k] == 8'd255 ? arrive_age[k] : arrive_age[k] + 8'd1;
        centre_direct[k] <= arrive_direct[k];
        centre_fresh[k] <= 1'b1;
      end else begin
        centre_age[k] <= centre_age[k] == 8'd255 ? centre_age[k] : centre_age[k] + 8'd1;
        centre_fresh[k] <= 1'b0;
      end
    end
  end

  // REFERENCE POSITION
  logic [3:0]  candidate;
  logic [1:0]  reference_site;
  logic        reference_valid;
  logic [20:0] reference_tag;
  logic        opens_slot;

  assign candidate = active & present;
  assign reference_valid = candidate != 4'd0;

  always_comb begin
    if (candidate[0]) begin
      reference_site = 2'd0;
    end else if (candidate[1]) begin
      reference_site = 2'd1;
    end else if (candidate[2]) begin
      reference_site = 2'd2;
    end else begin
      reference_site = 2'd3;
    end
  end

  assign reference_tag = centre_tag[reference_site][20:0];
  assign opens_slot = reference_tag[15:0] == 16'd0;

  // SITE DECISIONS
  logic [3:0] equal;
  logic [3:0] joinable;
  logic [3:0] ahead;
  logic [3:0] may_join_reference;
  logic [3:0] expected;
  logic [3:0] joiner;
  logic [3:0] discard;
  logic [3:0] join_alone;
  logic [3:0] behind_sent;
  logic [3:0] sent_later;
  logic [3:0] lost_first;
  logic [3:0] required;
  logic       sent_valid;
  logic [3:0] lead_lost;

  for (genvar k = 0; k < 4; k++) begin : site
    logic [4:0] next_slot;
    logic [4:0] slot;
    logic [5:0] slot_difference;
    logic [4:0] slot_distance;
    logic [5:0] sent_difference;
    logic [4:0] sent_distance;

    assign next_slot = ready_slot[k] == 5'd19 ? 5'd0 : ready_slot[k] + 5'd1;
    assign slot = centre_tag[k][20:16];
    assign slot_difference = {1'b0, slot} - {1'b0, reference_tag[20:16]};
    assign slot_distance = slot_difference[5] ? slot_difference[4:0] + 5'd20 : slot_difference[4:0];

    assign equal[k] = centre_tag[k][20:0] == reference_tag;
    assign joinable[k] = centre_tag[k][15:0] == 16'd0 && ready_valid[k] && slot == next_slot && !join_blocked[k];
    assign ahead[k] = slot_distance >= 5'd1 && slot_distance <= 5'd9;
    assign sent_difference = {1'b0, slot} - {1'b0, re_tag[20:16]};
    assign sent_distance = sent_difference[5] ? sent_difference[4:0] + 5'd20 : sent_difference[4:0];
    assign behind_sent[k] = sent_valid && !(sent_distance >= 5'd1 && sent_distance <= 5'd9);
    assign sent_later[k] = sent_valid && sent_distance >= 5'd1 && sent_distance <= 5'd9;
    assign may_join_reference[k] = ready_valid[k] && next_slot == reference_tag[20:16] && !join_blocked[k];

    assign expected[k] = joining[k] && !lead_lost[k] && reference_valid && opens_slot && may_join_reference[k]
                      && !(present[k] && ahead[k]);
    assign joiner[k] = joining[k] && !lead_lost[k] && present[k] && joinable[k] && reference_valid && equal[k];
    assign discard[k] = joining[k] && present[k]
                     && (lead_lost[k] ? !(joinable[k] && active == 4'd0 && !behind_sent[k] && lost_first[k])
                                      : (!joinable[k] || (reference_valid && !equal[k] && !ahead[k]) || behind_sent[k]));
    assign join_alone[k] = joining[k] && present[k] && joinable[k] && active == 4'd0 && !behind_sent[k]
                        && (!lead_lost[k] || lost_first[k]);
  end

  // A site whose lead is lost joins alone only while no site is active and no joining site's lead is known,
  // and only the lowest such site in a cycle, so that it is never combined with a site of another lag.
  always_comb begin
    logic taken;
    taken = (joining & ~lead_lost) != 4'd0;
    for (int k = 0; k < 4; k++) begin
      lost_first[k] = !taken;
      if (joining[k] && lead_lost[k] && present[k] && joinable[k] && !behind_sent[k]) begin
        taken = 1'b1;
      end
    end
  end

  assign required = active | expected;

  // START
  logic       all_present;
  logic       all_equal;
  logic       expected_in;
  logic       start;
  logic       mismatch;
  logic [1:0] credits;
  logic       sequencer_busy;
  logic [1:0] step;
  logic       sequencer_free;
  logic       spacing_done;
  logic [3:0] spacing_count;

  assign all_present = (active & ~present) == 4'd0;
  assign all_equal = (candidate & ~equal) == 4'd0;
  assign expected_in = (expected & ~(present & equal)) == 4'd0;
  assign sequencer_free = !sequencer_busy || step == 2'd3;
  assign start = reference_valid && all_present && all_equal && expected_in && credits != 2'd0 && sequencer_free
              && spacing_done;
  assign mismatch = reference_valid && all_present && !all_equal;

  assign consume_now = (start ? (active | joiner) : 4'd0) | discard;
  assign join_now = (start ? joiner : 4'd0) | join_alone;

  always_ff @(posedge clk) begin
    if (rst) begin
      consume <= '0;
    end else begin
      consume <= consume_now & ~clear;
    end
  end

  // START SPACING
  // Starts are kept 12 cycles apart, so a backlog in the buffers never leaves faster than the
  // demodulator stream's rate. The count is loaded with 10 because done is registered.
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_done <= 1'b1;
      spacing_count <= '0;
    end else if (start) begin
      spacing_done <= 1'b0;
      spacing_count <= 4'd10;
    end else if (!spacing_done) begin
      spacing_done <= spacing_count == 4'd0;
      spacing_count <= spacing_count - 4'd1;
    end
  end

  // LAST RE STARTED
  // A joining site never joins at a word of a slot that is not later than the slot of the last RE started,
  // which re_tag holds, and discards such a word whether or not a site is active. The last RE started is
  // forgotten once every site is cleared, and once no RE has started and no centre register has held a word
  // for the late-site limit: every buffer has then been empty that long, so every site's stream has passed
  // the last RE started (see the specification, section "Site enable and joining").
  localparam logic [12:0] SENT_LIMIT = 13'd6800;

  logic [12:0] sent_idle;
  logic        sent_quiet;
  logic        forget;

  assign sent_quiet = !start && present == 4'd0;
  assign forget = rst || clear == 4'hF || (sent_valid && sent_quiet && sent_idle == SENT_LIMIT - 13'd1);

  always_ff @(posedge clk) begin
    if (rst || clear == 4'hF) begin
      sent_valid <= 1'b0;
    end else if (start) begin
      sent_valid <= 1'b1;
    end else if (forget) begin
      sent_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sent_quiet || !sent_valid) begin
      sent_idle <= '0;
    end else begin
      sent_idle <= sent_idle + 13'd1;
    end
  end

  // LEAD OF A SITE THAT IS NOT ACTIVE
  // Slots are compared modulo 20, which orders a site only while it lies fewer than 10 slots from the last RE
  // started. A radio head's backlog grows only while the block holds off its fronthaul, and every backlog has
  // been delivered when the last RE started is forgotten. hold_units counts, since then, the periods of
  // TICK_CYCLES in which an active site was held off. Up to HOLD_FREE_UNITS of them no site can lie 10 slots
  // from the last RE started, even at the shortest slot that the ports allow (2 PRBs at one beat per fh_clk
  // cycle, 1,935 cycles), and so also while a measurement has proved the slots long enough for the count.
  // Otherwise (hold_over) a site's lead is known only while it is tracked from a point at which it was small.
  // It is lost when the site restarts, discards the first word of a later slot (nothing then holds it back),
  // has no word for IDLE_TICKS periods of 2,048 cycles, or its words or the last RE started jump slots. A site whose lead is
  // lost is never combined with an active site. While the block holds off no active site, the lowest joining
  // site whose lead is lost measures the slot length on its own stream, which the block does not hold off: if
  // its slots advance at most MEASURE_SLOTS times in hold_units + MEASURE_MARGIN_UNITS + 1 periods, the count
  // is proved, and every lead is known again until the next hold-off. Otherwise a site whose lead is lost joins
  // alone only as described above, or once the last RE started is forgotten (see the specification, section
  // "Site enable and joining").
  localparam int          TICK_BITS = 11;                 // periods of 1,024 cycles, idle periods of 2,048
  localparam logic [6:0]  HOLD_FREE_UNITS = 7'd4;         // 4,096 cycles
  localparam logic [7:0]  MEASURE_MARGIN_UNITS = 8'd8;    // 8,192 cycles
  localparam logic [4:0]  IDLE_TICKS = 5'd17;             // 16 to 17 periods of 2,048, under 36,765 cycles
  localparam logic [2:0]  MEASURE_SLOTS = 3'd5;

  logic [TICK_BITS-1:0] tick_count;
  logic                 tick;
  logic                 idle_tick;
  logic                 holding_active;
  logic                 held_in_period;
  logic [6:0]           hold_units;
  logic                 hold_proved;
  logic                 hold_over;
  logic                 sent_jump;
  logic [3:0]           seen;
  logic [3:0]           lose;
  logic [3:0]           slot_step;
  logic                 measuring;
  logic [1:0]           measure_site;
  logic [7:0]           window;
  logic [2:0]           advanced;
  logic [3:0]           eligible;
  logic [1:0]           eligible_site;

  assign holding_active = (held_off & active) != 4'd0;
  assign tick = tick_count[TICK_BITS-2:0] == '1;
  assign idle_tick = tick_count == '1;
  assign hold_over = hold_units > HOLD_FREE_UNITS && !hold_proved;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (forget) begin
      held_in_period <= 1'b0;
      hold_units <= '0;
    end else if (tick) begin
      held_in_period <= holding_active;
      if ((held_in_period || holding_active) && hold_units != 7'h7F) begin
        hold_units <= hold_units + 7'd1;
      end
    end else if (holding_active) begin
      held_in_period <= 1'b1;
    end
  end

  // The last RE started jumps when a start's slot is neither that of the last RE started nor the next one.
  always_comb begin
    logic [4:0] sent_next;
    sent_next = re_tag[20:16] == 5'd19 ? 5'd0 : re_tag[20:16] + 5'd1;
    sent_jump = start && sent_valid && reference_tag[20:16] != re_tag[20:16] && reference_tag[20:16] != sent_next;
  end

  for (genvar k = 0; k < 4; k++) begin : lead
    logic [4:0] previous_next;
    logic       step_same;
    logic       step_next;
    logic [4:0] idle;

    // centre_tag keeps the slot of the site's previous word until the next one arrives.
    assign previous_next = centre_tag[k][20:16] == 5'd19 ? 5'd0 : centre_tag[k][20:16] + 5'd1;
    assign step_same = arrive_tag[k][20:16] == centre_tag[k][20:16];
    assign step_next = arrive_tag[k][20:16] == previous_next;
    assign slot_step[k] = arrive_valid[k] && seen[k] && step_next;

    always_ff @(posedge clk) begin
      if (rst || clear[k]) begin
        seen[k] <= 1'b0;
      end else if (arrive_valid[k]) begin
        seen[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !hold_over || clear[k] || present[k] || arrive_valid[k]) begin
        idle <= '0;
      end else if (idle_tick && idle != IDLE_TICKS) begin
        idle <= idle + 5'd1;
      end
    end

    assign lose[k] = clear[k] || idle == IDLE_TICKS || sent_jump
                  || (arrive_valid[k] && seen[k] && !step_same && !step_next)
                  || (!lead_lost[k] && discard[k] && sent_later[k] && centre_tag[k][15:0] == 16'd0);

    always_ff @(posedge clk) begin
      if (rst || forget || !hold_over) begin
        lead_lost[k] <= 1'b0;
      end else if (join_now[k]) begin
        lead_lost[k] <= 1'b0;
      end else if (lose[k]) begin
        lead_lost[k] <= 1'b1;
      end
    end
  end

  // MEASUREMENT OF THE SLOT LENGTH
  assign eligible = lead_lost & joining & seen & ~lose;

  always_comb begin
    eligible_site = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[k]) begin
        eligible_site = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || forget || holding_active || (measuring && !eligible[measure_site])) begin
      measuring <= 1'b0;
    end else if (!measuring) begin
      measuring <= hold_over && eligible != 4'd0;
      measure_site <= eligible_site;
      window <= {1'b0, hold_units} + MEASURE_MARGIN_UNITS + 8'd1;
      advanced <= '0;
    end else begin
      if (slot_step[measure_site] && advanced != 3'd7) begin
        advanced <= advanced + 3'd1;
      end
      if (tick) begin
        window <= window - 8'd1;
        measuring <= window != 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || forget || holding_active) begin
      hold_proved <= 1'b0;
    end else if (measuring && tick && window == 8'd1 && eligible[measure_site]
                 && advanced + 3'(slot_step[measure_site]) <= MEASURE_SLOTS && advanced != 3'd7) begin
      hold_proved <= 1'b1;
    end
  end

  // LATE WAIT
  // A joining site's held word that it may join at counts as a word waiting, so that a silent active
  // site cannot hold it up. A word behind the last RE started is discarded, and does not count.
  logic [3:0] held_join;

  assign held_join = joining & ~lead_lost & present & joinable & ~behind_sent;
  assign waiting = required & ~present & {4{((required & present) | held_join) != 4'd0}};

  // MISMATCH
  // The oldest tag of the active sites stays, and every active site with a newer one is dropped a cycle later.
  logic [3:0][3:0] older;
  logic            mismatch_seen;

  for (genvar j = 0; j < 4; j++) begin : older_row
    for (genvar k = 0; k < 4; k++) begin : older_column
      logic [5:0] slot_difference;
      logic [4:0] slot_distance;

      assign slot_difference = {1'b0, centre_tag[k][20:16]} - {1'b0, centre_tag[j][20:16]};
      assign slot_distance = slot_difference[5] ? slot_difference[4:0] + 5'd20 : slot_difference[4:0];

      always_ff @(posedge clk) begin
        if (slot_distance == 5'd0) begin
          older[j][k] <= centre_tag[j][15:0] < centre_tag[k][15:0];
        end else begin
          older[j][k] <= slot_distance <= 5'd9;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_seen <= 1'b0;
    end else begin
      mismatch_seen <= mismatch && !start;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : drop
    logic [3:0] older_sites;

    for (genvar j = 0; j < 4; j++) begin : column
      assign older_sites[j] = older[j][k];
    end

    assign mismatch_drop[k] = mismatch_seen && mismatch && candidate[k] && (older_sites & candidate) != 4'd0;
  end

  // SEQUENCER
  logic [3:0]      included;
  logic [3:0][7:0] start_age;
  logic [3:0]      start_timely;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer_busy <= 1'b0;
      step <= '0;
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(start) + 2'(beat_taken);
      if (start) begin
        sequencer_busy <= 1'b1;
        step <= '0;
      end else if (sequencer_busy) begin
        sequencer_busy <= step != 2'd3;
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      included <= active | joiner;
      re_tag <= {centre_tag[reference_site][21], reference_tag};
      start_age <= centre_age;
      start_timely <= centre_direct & centre_fresh;
    end
  end

  assign busy = sequencer_busy || credits != 2'd2;
  assign step_valid = sequencer_busy;
  assign step_first = step == 2'd0;
  assign step_last = step == 2'd3;
  assign step_include = included[step];
  assign step_word = centre_word[step];
  assign step_estimate = centre_estimate[step];
  assign re_sites = included;

  // AGE OF THE COMPLETING WORD
  // The youngest included word completed the RE. Its age is counted from the take of its last antenna RE.
  logic [7:0] youngest_age;
  logic       youngest_timely;

  always_comb begin
    youngest_age = 8'd255;
    youngest_timely = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (included[k] && start_age[k] <= youngest_age) begin
        youngest_age = start_age[k];
        youngest_timely = start_timely[k];
      end
    end
  end

  assign re_age = youngest_age == 8'd255 ? youngest_age : youngest_age + 8'd1;
  assign re_held = !youngest_timely;

  // CHECKS
  for (genvar k = 0; k < 4; k++) begin : check
    no_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear[k]) arrive_valid[k] |-> !present[k]);
  end
  lost_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) (join_now & lead_lost) != 4'd0 |-> active == 4'd0);
  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 2'd2);

endmodule
