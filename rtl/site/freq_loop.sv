// Frequency loop: Doppler energies, peak, phase, filter and the NCO update.
module freq_loop #(
  parameter int NLANES = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     slot_start,
  input  logic        [7:0]        cfg_kp,
  input  logic        [7:0]        cfg_ki,

  // CORRELATOR
  input  logic                     corr_last,
  input  logic                     corr_complete,
  input  logic                     sum_valid,
  input  logic        [1:0]        sum_hypothesis,
  input  logic        [1:0]        sum_antenna,
  input  logic        [NLANES*52-1:0] sum_first,
  input  logic        [NLANES*52-1:0] sum_second,
  output logic                     fetch,
  output logic        [1:0]        fetch_lane,
  output logic        [1:0]        fetch_hypothesis,
  input  logic        [7:0]        fetch_first_low,
  input  logic        [31:0]       fetch_second,
  input  logic signed [28:0]       product_i,
  input  logic signed [28:0]       product_q,

  // NCO UPDATE
  output logic                     loop_valid,
  output logic        [23:0]       loop_dfreq,
  output logic        [23:0]       loop_delta,
  output logic        [23:0]       loop_dramp,
  output logic        [3:0]        peak_delay,
  output logic        [1:0]        peak_point
);

  logic                   level_valid;
  logic [1:0]             level_antenna;
  logic [1:0]             level_hypothesis;
  logic                   group_valid;
  logic [1:0]             group_hypothesis;
  logic [NLANES*90-1:0]   energy;
  logic                   best_valid;
  logic [1:0]             best_point;
  logic [2:0]             fetch_later;
  logic [3:0]             best_delay;
  logic                   vector_valid;
  logic signed [17:0]     vector_x;
  logic signed [17:0]     vector_y;
  logic                   angle_valid;
  logic signed [15:0]     angle;

  logic                   run_active;
  logic                   last_seen;
  logic                   result_ready;
  logic                   result_apply;
  logic                   orphan;
  logic                   filter_load;
  logic                   filter_apply;
  logic                   ready_now;
  logic                   last_now;
  logic                   fire;

  // ENERGIES
  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      level_valid <= sum_valid;
      group_valid <= level_valid && level_antenna == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    level_antenna <= sum_antenna;
    level_hypothesis <= sum_hypothesis;
    group_hypothesis <= level_hypothesis;
  end

  for (genvar l = 0; l < NLANES; l++) begin : g_energy
    loop_energy u_energy (
      .clk        (clk),
      .sum_first  (sum_first[52 * l +: 52]),
      .sum_second (sum_second[52 * l +: 52]),
      .restart    (level_antenna == 2'd0),
      .energy     (energy[90 * l +: 90])
    );
  end

  // PEAK
  loop_peak #(
    .NLANES (NLANES)
  ) u_peak (
    .clk              (clk),
    .rst              (rst),
    .group_valid      (group_valid),
    .group_hypothesis (group_hypothesis),
    .energy           (energy),
    .peak_valid       (best_valid),
    .peak_lane        (fetch_lane),
    .peak_hypothesis  (fetch_hypothesis),
    .peak_point       (best_point)
  );

  assign best_delay = 4'(3 * fetch_lane + fetch_hypothesis);

  // PHASE AT THE PEAK
  // The rings of the peak hypothesis turn for four cycles, antenna 0 first.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_later <= 3'd0;
    end else begin
      fetch_later <= {fetch_later[1:0], best_valid};
    end
  end

  assign fetch = best_valid || fetch_later != 3'd0;

  loop_phase u_phase (
    .clk             (clk),
    .rst             (rst),
    .fetch           (fetch),
    .fetch_start     (best_valid),
    .fetch_end       (fetch_later[2]),
    .fetch_first_low (fetch_first_low),
    .fetch_second    (fetch_second),
    .product_i       (product_i),
    .product_q       (product_q),
    .vector_valid    (vector_valid),
    .vector_x        (vector_x),
    .vector_y        (vector_y)
  );

  loop_cordic u_cordic (
    .clk         (clk),
    .rst         (rst),
    .load        (vector_valid),
    .vector_x    (vector_x),
    .vector_y    (vector_y),
    .angle_valid (angle_valid),
    .angle       (angle)
  );

  // FILTER
  // A last RE of symbol 11 without a readout before it gets a zero update, so the hold of the
  // derotator is always released.
  assign orphan = corr_last && !run_active && !result_ready;
  assign filter_load = angle_valid || orphan;
  assign filter_apply = angle_valid && corr_complete;

  loop_filter #(
    .NLANES (NLANES)
  ) u_filter (
    .clk        (clk),
    .rst        (rst),
    .slot_start (slot_start),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .load       (filter_load),
    .apply      (filter_apply),
    .angle      (angle),
    .delay      (best_delay),
    .dfreq      (loop_dfreq),
    .delta      (loop_delta),
    .dramp      (loop_dramp)
  );

  // UPDATE
  // The update waits for the last RE of symbol 11, so the derotator has rotated the whole symbol
  // with the old ramp.
  assign ready_now = filter_load || result_ready;
  assign last_now = corr_last || last_seen;
  assign fire = ready_now && last_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      last_seen <= 1'b0;
      result_ready <= 1'b0;
      result_apply <= 1'b0;
      loop_valid <= 1'b0;
      peak_delay <= 4'd0;
      peak_point <= 2'd0;
    end else begin
      loop_valid <= fire;
      if (sum_valid && !level_valid) begin
        run_active <= 1'b1;
        last_seen <= 1'b0;
        result_ready <= 1'b0;
      end else if (fire) begin
        run_active <= 1'b0;
        last_seen <= 1'b0;
        result_ready <= 1'b0;
      end else begin
        if (corr_last) begin
          last_seen <= 1'b1;
        end
        if (filter_load) begin
          result_ready <= 1'b1;
        end
      end
      if (filter_load) begin
        result_apply <= filter_apply;
      end
      if (fire && (filter_load ? filter_apply : result_apply)) begin
        peak_delay <= best_delay;
        peak_point <= best_point;
      end
    end
  end

  // CHECKS
  // The derotator loads the NCO at most 2 cycles after loop_valid, inside the loop's 27 cycles.
`ifndef SYNTHESIS
  logic [4:0] update_wait;

  always_ff @(posedge clk) begin
    if (rst || loop_valid) begin
      update_wait <= 5'd0;
    end else if (corr_last || update_wait != 5'd0) begin
      update_wait <= update_wait + 5'd1;
    end
  end

  loop_latency: assert property (@(posedge clk) disable iff (rst) update_wait <= 5'd24);
`endif

endmodule
