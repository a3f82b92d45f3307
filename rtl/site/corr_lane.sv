// One correlator lane: three delay hypotheses, one complex multiply-accumulate per cycle.
module corr_lane #(
  parameter int LANE   = 0,
  parameter int NLANES = 2
) (
  input  logic               clk,

  // HYPOTHESIS PHASE
  input  logic               load,              // pilot RE captured this cycle
  input  logic        [11:0] subcarrier,        // of the RE being captured
  input  logic        [16:0] phase_step,        // phase between neighbouring hypotheses

  // MULTIPLIER OPERANDS
  input  logic signed [16:0] operand_i,
  input  logic signed [16:0] operand_q,
  input  logic               override,
  input  logic signed [11:0] override_cosine,
  input  logic signed [11:0] override_sine,

  // SUMS
  input  logic               ring_step,
  input  logic        [1:0]  ring_hypothesis,
  input  logic               add_first,
  input  logic               add_second,
  input  logic               restart,
  output logic        [51:0] head_first,
  output logic        [51:0] head_second,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  // Hypothesis d = 3 * LANE + h has the ramp (2d - D + 1) * 896 per subcarrier. Since 896 = 7 * 128,
  // bits 23:14 of k * ramp are bits 16:7 of k * 7 * (2d - D + 1), so 17 bits of phase are enough.
  localparam int HYPOTHESES = 3 * NLANES;
  localparam int BASE_RAMP  = 7 * (6 * LANE - HYPOTHESES + 1);

  logic        [16:0] phase;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic        [51:0] ring_first  [3][4];
  logic        [51:0] ring_second [3][4];
  logic        [51:0] next_first;
  logic        [51:0] next_second;

  // PHASE
  // The phase steps to the next hypothesis on every cycle. Only the three cycles after a load count.
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= 17'(signed'({1'b0, subcarrier}) * BASE_RAMP);
    end else begin
      phase <= phase + phase_step;
    end
  end

  // TABLE
  trig_table u_table (
    .address (phase[16:7]),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  always_ff @(posedge clk) begin
    if (override) begin
      cosine <= override_cosine;
      sine <= override_sine;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // MULTIPLY
  always_ff @(posedge clk) begin
    product_i <= operand_i * cosine + operand_q * sine;
    product_q <= operand_q * cosine - operand_i * sine;
  end

  assign weight_i = 16'(product_i >>> 13);
  assign weight_q = 16'(product_q >>> 13);

  // ACCUMULATE
  always_comb begin
    case (ring_hypothesis)
      2'd0: begin
        head_first = ring_first[0][0];
        head_second = ring_second[0][0];
      end
      2'd1: begin
        head_first = ring_first[1][0];
        head_second = ring_second[1][0];
      end
      default: begin
        head_first = ring_first[2][0];
        head_second = ring_second[2][0];
      end
    endcase
  end

  always_comb begin
    next_first = head_first;
    next_second = head_second;
    if (add_first && restart) begin
      next_first = '0;
    end
    if (add_second && restart) begin
      next_second = '0;
    end
    if (add_first) begin
      next_first[25:0] = next_first[25:0] + {{10{weight_i[15]}}, weight_i};
      next_first[51:26] = next_first[51:26] + {{10{weight_q[15]}}, weight_q};
    end
    if (add_second) begin
      next_second[25:0] = next_second[25:0] + {{10{weight_i[15]}}, weight_i};
      next_second[51:26] = next_second[51:26] + {{10{weight_q[15]}}, weight_q};
    end
  end

  // SUM RINGS
  // Ring h holds the sums of hypothesis 3 * LANE + h for antennas 0 to 3, the head first. A step
  // takes the head through the adders and writes it at the tail, so four steps restore the order.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 3; h++) begin
      if (ring_step && ring_hypothesis == 2'(h)) begin
        for (int a = 0; a < 3; a++) begin
          ring_first[h][a] <= ring_first[h][a + 1];
          ring_second[h][a] <= ring_second[h][a + 1];
        end
        ring_first[h][3] <= next_first;
        ring_second[h][3] <= next_second;
      end
    end
  end

endmodule
