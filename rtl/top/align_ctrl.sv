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
  logic [3:0] required;
  logic       sent_valid;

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
    assign may_join_reference[k] = ready_valid[k] && next_slot == reference_tag[20:16] && !join_blocked[k];

    assign expected[k] = joining[k] && reference_valid && opens_slot && may_join_reference[k]
                      && !(present[k] && ahead[k]);
    assign joiner[k] = joining[k] && present[k] && joinable[k] && reference_valid && equal[k];
    assign discard[k] = joining[k] && present[k]
                     && (!joinable[k] || (reference_valid && !equal[k] && !ahead[k]) || behind_sent[k]);
    assign join_alone[k] = joining[k] && present[k] && joinable[k] && active == 4'd0 && !behind_sent[k];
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

  assign sent_quiet = !start && present == 4'd0;

  always_ff @(posedge clk) begin
    if (rst || clear == 4'hF) begin
      sent_valid <= 1'b0;
    end else if (start) begin
      sent_valid <= 1'b1;
    end else if (sent_quiet && sent_idle == SENT_LIMIT - 13'd1) begin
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

  // LATE WAIT
  // A joining site's held word that it may join at counts as a word waiting, so that a silent active
  // site cannot hold it up. A word behind the last RE started is discarded, and does not count.
  logic [3:0] held_join;

  assign held_join = joining & present & joinable & ~behind_sent;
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
  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 2'd2);

endmodule
