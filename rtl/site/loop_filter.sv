// Loop filter: frequency, phase and ramp increments of the NCO from the measured angle.
module loop_filter #(
  parameter int NLANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               slot_start,
  input  logic        [7:0]  cfg_kp,
  input  logic        [7:0]  cfg_ki,
  input  logic               load,              // increments are taken this cycle
  input  logic               apply,             // else the increments are zero
  input  logic signed [15:0] angle,
  input  logic        [3:0]  delay,             // peak hypothesis d*
  output logic        [23:0] dfreq,
  output logic        [23:0] delta,
  output logic        [23:0] dramp
);

  localparam int HYPOTHESES = 3 * NLANES;
  localparam int RAMP_LIMIT = 448;

  logic        [7:0]  gain_p;
  logic        [7:0]  gain_i;
  logic signed [23:0] ramp_step;

  // GAINS FOR THE SLOT
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_p <= 8'd0;
      gain_i <= 8'd0;
    end else if (slot_start) begin
      gain_p <= cfg_kp;
      gain_i <= cfg_ki;
    end
  end

  // RAMP STEP
  // h_d >>> 2 is (2d - D + 1) * 224, clamped to a quarter hypothesis.
  always_comb begin
    int step;
    step = (2 * int'(delay) - HYPOTHESES + 1) * 224;
    if (step > RAMP_LIMIT) begin
      step = RAMP_LIMIT;
    end
    if (step < -RAMP_LIMIT) begin
      step = -RAMP_LIMIT;
    end
    ramp_step = 24'(step);
  end

  // INCREMENTS
  always_ff @(posedge clk) begin
    if (load) begin
      if (apply) begin
        dfreq <= 24'(angle * signed'({1'b0, gain_i}));
        delta <= 24'(angle * signed'({1'b0, gain_p}));
        dramp <= ramp_step;
      end else begin
        dfreq <= 24'd0;
        delta <= 24'd0;
        dramp <= 24'd0;
      end
    end
  end

endmodule
