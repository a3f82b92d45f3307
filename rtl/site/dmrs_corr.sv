// DMRS correlator: lanes of delay hypotheses and their sums per antenna and DMRS symbol.
module dmrs_corr #(
  parameter int NLANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,

  // TAP OF THE SB_ PORT
  input  logic                     tap_valid,
  input  logic        [31:0]       tap_data,
  input  logic        [1:0]        tap_antenna,
  input  logic        [21:0]       tap_tag,
  input  logic                     pilot_i,
  input  logic                     pilot_q,

  // SLOT STATUS
  output logic                     corr_last,
  output logic                     corr_complete,     // the sums of this slot are complete

  // SUMS FOR THE ENERGIES
  output logic                     sum_valid,
  output logic        [1:0]        sum_hypothesis,
  output logic        [1:0]        sum_antenna,
  output logic        [NLANES*52-1:0] sum_first,      // per lane {Q, I}, 26 bits each
  output logic        [NLANES*52-1:0] sum_second,

  // SUMS AT THE PEAK
  input  logic                     fetch,
  input  logic        [1:0]        fetch_lane,
  input  logic        [1:0]        fetch_hypothesis,
  output logic        [7:0]        fetch_first_low,   // {Q, I} of (S >>> 10) & 15, first symbol
  output logic        [31:0]       fetch_second,      // {Q, I} of S >>> 10, second symbol
  output logic signed [28:0]       product_i,
  output logic signed [28:0]       product_q
);

  logic        [11:0] tap_subcarrier;
  logic        [3:0]  tap_symbol;
  logic        [4:0]  tap_slot;
  logic               tap_end;
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic signed [16:0] pilot_product_i;
  logic signed [16:0] pilot_product_q;
  logic               pilot_re;
  logic               symbol_first;
  logic               first_start;
  logic               first_end;
  logic               second_start;
  logic               second_trigger;
  logic               second_end;

  logic        [31:0] capture_data;
  logic               capture_pilot_i;
  logic               capture_pilot_q;
  logic        [11:0] capture_subcarrier;
  logic               capture_second;
  logic               capture_restart;
  logic               dispatch_valid;
  logic        [1:0]  dispatch_hypothesis;
  logic               multiply_valid;
  logic        [1:0]  multiply_hypothesis;
  logic               multiply_second;
  logic               multiply_restart;
  logic               add_valid;
  logic        [1:0]  add_hypothesis;
  logic               add_second;
  logic               add_restart;
  logic signed [16:0] operand_i;
  logic signed [16:0] operand_q;

  logic               first_open;
  logic               first_done;
  logic               second_open;
  logic        [4:0]  first_slot;
  logic               read_pending;
  logic               read_valid;
  logic        [3:0]  read_index;

  logic               ring_step;
  logic        [1:0]  ring_hypothesis;
  logic        [51:0] head_first  [NLANES];
  logic        [51:0] head_second [NLANES];
  logic signed [28:0] lane_product_i [NLANES];
  logic signed [28:0] lane_product_q [NLANES];
  logic        [31:0] selected_first;
  logic        [31:0] selected_second;

  // TAP FIELDS
  assign tap_subcarrier = tap_tag[11:0];
  assign tap_symbol = tap_tag[15:12];
  assign tap_slot = tap_tag[20:16];
  assign tap_end = tap_tag[21];
  assign symbol_first = tap_subcarrier == 12'd0 && tap_antenna == 2'd0;

  assign pilot_re = tap_valid && (tap_symbol == 4'd2 || tap_symbol == 4'd11) && !tap_subcarrier[0];
  assign first_start = tap_valid && tap_symbol == 4'd2 && symbol_first;
  assign first_end = tap_valid && tap_symbol == 4'd2 && tap_end && tap_antenna == 2'd3;
  assign second_start = tap_valid && tap_symbol == 4'd11 && symbol_first;
  assign second_trigger = tap_valid && tap_symbol == 4'd11 && tap_end && tap_antenna == 2'd0;
  assign second_end = tap_valid && tap_symbol == 4'd11 && tap_end && tap_antenna == 2'd3;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (pilot_re) begin
      capture_data <= tap_data;
      capture_pilot_i <= pilot_i;
      capture_pilot_q <= pilot_q;
      capture_subcarrier <= tap_subcarrier;
      capture_second <= tap_symbol == 4'd11;
      capture_restart <= tap_subcarrier == 12'd0;
    end
  end

  // DISPATCH
  // Each pilot RE dispatches its lane hypotheses 0, 1 and 2 in the three cycles after its capture. Every
  // stage then passes on every cycle, so the sums see no stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= 1'b0;
      dispatch_hypothesis <= 2'd0;
    end else if (pilot_re) begin
      dispatch_valid <= 1'b1;
      dispatch_hypothesis <= 2'd0;
    end else if (dispatch_valid) begin
      if (dispatch_hypothesis == 2'd2) begin
        dispatch_valid <= 1'b0;
      end else begin
        dispatch_hypothesis <= dispatch_hypothesis + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      multiply_valid <= dispatch_valid;
      add_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_hypothesis <= dispatch_hypothesis;
    multiply_second <= capture_second;
    multiply_restart <= capture_restart;
    add_hypothesis <= multiply_hypothesis;
    add_second <= multiply_second;
    add_restart <= multiply_restart;
  end

  // PILOT PRODUCT
  // z = x * conj(p) with p_I = 1 - 2 * pilot_i and p_Q = 1 - 2 * pilot_q, beside the table lookup.
  assign sample_i = 17'(signed'(capture_data[15:0]));
  assign sample_q = 17'(signed'(capture_data[31:16]));
  assign rotated_i = capture_pilot_i ? -sample_i : sample_i;
  assign rotated_q = capture_pilot_i ? -sample_q : sample_q;
  assign pilot_product_i = rotated_i + (capture_pilot_q ? -sample_q : sample_q);
  assign pilot_product_q = rotated_q - (capture_pilot_q ? -sample_i : sample_i);

  // The phase product at the peak borrows the operands of the multipliers.
  always_ff @(posedge clk) begin
    if (fetch) begin
      operand_i <= 17'(signed'(selected_second[15:0]));
      operand_q <= 17'(signed'(selected_second[31:16]));
    end else begin
      operand_i <= pilot_product_i;
      operand_q <= pilot_product_q;
    end
  end

  // SLOT STATE
  // The sums of a slot are complete when symbol 2 was seen from its first to its last RE and
  // symbol 11 of the same slot from its first RE.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_open <= 1'b0;
      first_done <= 1'b0;
      second_open <= 1'b0;
      first_slot <= 5'd0;
      corr_complete <= 1'b0;
    end else begin
      if (first_start) begin
        first_open <= 1'b1;
        first_done <= 1'b0;
        second_open <= 1'b0;
        first_slot <= tap_slot;
      end else if (first_end) begin
        first_open <= 1'b0;
        first_done <= first_open && tap_slot == first_slot;
      end else if (second_start) begin
        second_open <= first_done && tap_slot == first_slot;
      end else if (second_end) begin
        first_done <= 1'b0;
        second_open <= 1'b0;
      end
      if (second_trigger) begin
        corr_complete <= second_open && tap_slot == first_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_last <= 1'b0;
    end else begin
      corr_last <= second_end;
    end
  end

  // READOUT FOR THE ENERGIES
  // The first RE of the last subcarrier of symbol 11 is never a pilot, so every sum is final once
  // the multiply-accumulate stages have drained. Each ring is then read in four steps, lane hypothesis
  // 0 first.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      read_index <= 4'd0;
    end else begin
      if (second_trigger) begin
        read_pending <= 1'b1;
      end else if (read_pending && !pilot_re && !dispatch_valid && !multiply_valid) begin
        read_pending <= 1'b0;
        read_valid <= 1'b1;
        read_index <= 4'd0;
      end
      if (read_valid) begin
        read_index <= read_index + 4'd1;
        if (read_index == 4'd11) begin
          read_valid <= 1'b0;
        end
      end
    end
  end

  assign sum_valid = read_valid;
  assign sum_hypothesis = read_index[3:2];
  assign sum_antenna = read_index[1:0];

  // RING CONTROL
  assign ring_step = add_valid || read_valid || fetch;

  always_comb begin
    if (add_valid) begin
      ring_hypothesis = add_hypothesis;
    end else if (read_valid) begin
      ring_hypothesis = read_index[3:2];
    end else begin
      ring_hypothesis = fetch_hypothesis;
    end
  end

  // LANES
  for (genvar l = 0; l < NLANES; l++) begin : g_lane
    corr_lane #(
      .LANE   (l),
      .NLANES (NLANES)
    ) u_lane (
      .clk             (clk),
      .load            (pilot_re),
      .subcarrier      (tap_subcarrier),
      .phase_step      (17'(capture_subcarrier * 14)),
      .operand_i       (operand_i),
      .operand_q       (operand_q),
      .override        (l == 0 ? fetch : 1'b0),
      .override_cosine (signed'(selected_first[15:4])),
      .override_sine   (signed'(selected_first[31:20])),
      .ring_step       (ring_step),
      .ring_hypothesis (ring_hypothesis),
      .add_first       (add_valid && !add_second),
      .add_second      (add_valid && add_second),
      .restart         (add_restart),
      .head_first      (head_first[l]),
      .head_second     (head_second[l]),
      .product_i       (lane_product_i[l]),
      .product_q       (lane_product_q[l])
    );

    assign sum_first[52 * l +: 52] = head_first[l];
    assign sum_second[52 * l +: 52] = head_second[l];
  end

  // PHASE PRODUCT AT THE PEAK
  // Lane 0 multiplies q1 by the upper 12 bits of q0 while the rings of the peak hypothesis turn.
  // The lower 4 bits of q0 are left to the loop.
  always_comb begin
    selected_first = {head_first[0][51:36], head_first[0][25:10]};
    selected_second = {head_second[0][51:36], head_second[0][25:10]};
    for (int l = 1; l < NLANES; l++) begin
      if (fetch_lane == 2'(l)) begin
        selected_first = {head_first[l][51:36], head_first[l][25:10]};
        selected_second = {head_second[l][51:36], head_second[l][25:10]};
      end
    end
  end

  assign fetch_first_low = {selected_first[19:16], selected_first[3:0]};
  assign fetch_second = selected_second;
  assign product_i = lane_product_i[0];
  assign product_q = lane_product_q[0];

  // CHECKS
  // The readout and the fetch share the ring adders with the multiply-accumulate.
  ring_sharing: assert property (@(posedge clk) disable iff (rst) add_valid |-> !read_valid && !fetch);
  re_spacing: assert property (@(posedge clk) disable iff (rst) pilot_re |-> !dispatch_valid || dispatch_hypothesis == 2'd2);

endmodule
