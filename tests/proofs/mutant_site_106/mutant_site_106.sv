// Proof that dpc_site mutant 106 leaves the angles of freq_loop unchanged while peak readouts stand 13 cycles apart.
module mutant_site_106 #(
  parameter int NLANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     slot_start,
  input  logic        [7:0]        cfg_kp,
  input  logic        [7:0]        cfg_ki,
  input  logic                     corr_last,
  input  logic                     corr_complete,
  input  logic                     sum_valid,
  input  logic        [1:0]        sum_hypothesis,
  input  logic        [1:0]        sum_antenna,
  input  logic        [NLANES*52-1:0] sum_first,
  input  logic        [NLANES*52-1:0] sum_second,
  input  logic        [7:0]        fetch_first_low,
  input  logic        [31:0]       fetch_second,
  input  logic signed [28:0]       product_i,
  input  logic signed [28:0]       product_q
);
  logic peak_readout;

  // The sby script cuts the peak search and the phase vector free, so the readouts, the peak and the
  // vector that both CORDICs load are arbitrary but for the spacing assumed below.
  freq_loop_shadow #(
    .NLANES (NLANES)
  ) u_loop (
    .clk              (clk),
    .rst              (rst),
    .slot_start       (slot_start),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .corr_last        (corr_last),
    .corr_complete    (corr_complete),
    .sum_valid        (sum_valid),
    .sum_hypothesis   (sum_hypothesis),
    .sum_antenna      (sum_antenna),
    .sum_first        (sum_first),
    .sum_second       (sum_second),
    .fetch            (),
    .fetch_lane       (),
    .fetch_hypothesis (),
    .fetch_first_low  (fetch_first_low),
    .fetch_second     (fetch_second),
    .product_i        (product_i),
    .product_q        (product_q),
    .loop_valid       (),
    .loop_dfreq       (),
    .loop_delta       (),
    .loop_dramp       (),
    .peak_delay       (),
    .peak_point       (),
    .peak_readout     (peak_readout)
  );

  // START IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // INVARIANT
  // The spacing that peak_spacing proves on the correlator and loop together. recent[k] is a readout k
  // cycles ago, counted from the first cycle.
`ifdef FAIL_DEMO
  // At 10 cycles the mutant's early CORDIC loads cut off the previous angle, so a counterexample must follow.
  localparam int SPACING = 10;
`else
  localparam int SPACING = 13;
`endif

  logic [15:1] recent;

  always_ff @(posedge clk) begin
    if (first) begin
      recent <= '0;
    end else begin
      recent <= {recent[14:1], peak_readout};
    end
  end

  always_comb
    if (!first && peak_readout)
      assume (recent[SPACING-1:1] == '0);

  // LOAD AGES
  // Cycles since each CORDIC's last load, held at 15. Both load the same vector wire, so equal ages at
  // angle_valid mean equal angles (the shadow script checks that the CORDIC's data path reads nothing else).
  logic       vector_valid, vector_valid_mutant;
  logic [3:0] age, age_mutant;

  assign vector_valid = u_loop.u_phase.vector_valid;
  assign vector_valid_mutant = u_loop.u_phase.vector_valid_mutant;

  always_ff @(posedge clk) begin
    if (first) begin
      age <= 4'd15;
      age_mutant <= 4'd15;
    end else begin
      age <= vector_valid ? 4'd0 : age + 4'(age != 4'd15);
      age_mutant <= vector_valid_mutant ? 4'd0 : age_mutant + 4'(age_mutant != 4'd15);
    end
  end

  // PROPERTY
  // The loop reads the CORDIC only as angle_valid, and its angle only with angle_valid.
  logic angle_valid, angle_valid_mutant;

  assign angle_valid = u_loop.angle_valid;
  assign angle_valid_mutant = u_loop.angle_valid_mutant;

  always_comb begin
    if (!first) begin
      assert (angle_valid == angle_valid_mutant);
      if (angle_valid)
        assert (age == age_mutant);
    end
  end

  // STRENGTHENING INVARIANTS
  // Each stage from the readout to the angle, tied to the readout that started it, and the two CORDICs
  // in step whenever the original's runs. They hold in every reachable state and make the property
  // inductive in one step.
  logic [2:0] fetch_later;
  logic       low_valid, low_end, phase_valid, phase_end;
  logic       busy, busy_mutant;
  logic [2:0] step, step_mutant;

  assign fetch_later = u_loop.fetch_later;
  assign low_valid = u_loop.u_phase.low_valid;
  assign low_end = u_loop.u_phase.low_end;
  assign phase_valid = u_loop.u_phase.sum_valid;
  assign phase_end = u_loop.u_phase.sum_end;
  assign busy = u_loop.u_cordic.busy;
  assign busy_mutant = u_loop.u_cordic_mutant.busy;
  assign step = u_loop.u_cordic.step;
  assign step_mutant = u_loop.u_cordic_mutant.step;

  always_comb begin
    if (!first) begin
      for (int i = 1; i <= 15; i++)
        for (int j = i + 1; j <= 15; j++)
          if (j - i < SPACING)
            assert (!(recent[i] && recent[j]));
      assert (u_loop.u_phase.sum_end_mutant);
      for (int i = 0; i < 3; i++)
        if (fetch_later[i])
          assert (recent[i + 1]);
      if (low_valid)
        assert (recent[4:1] != '0);
      for (int i = 1; i <= 3; i++)
        if (low_valid && recent[i])
          assert (fetch_later[i - 1]);
      if (low_valid && low_end)
        assert (recent[4]);
      if (low_valid && recent[4])
        assert (low_end);
      if (phase_valid)
        assert (recent[5:2] != '0);
      if (phase_valid && recent[4:2] != '0)
        assert (low_valid);
      if (phase_valid && phase_end)
        assert (recent[5]);
      if (phase_valid && recent[5])
        assert (phase_end);
      if (vector_valid)
        assert (recent[6]);
      if (vector_valid_mutant)
        assert (recent[6:3] != '0);
      if (vector_valid_mutant && recent[6])
        assert (vector_valid);
      if (vector_valid_mutant && recent[5:3] != '0)
        assert (phase_valid);
      if (busy) begin
        assert (recent[7 + step]);
        assert (busy_mutant && step_mutant == step);
        assert (age == 4'(step) && age_mutant == age);
      end else if (busy_mutant) begin
        assert (step_mutant == 3'd0 && age_mutant == 4'd0);
        assert (recent[6:4] != '0);
        assert (vector_valid_mutant);
      end
      if (angle_valid)
        assert (recent[14] && age == 4'd7);
    end
  end
endmodule
