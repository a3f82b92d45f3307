// Peak search over the delay hypotheses and Doppler points, one lane hypothesis at a time.
module loop_peak #(
  parameter int NLANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 group_valid,        // energies of lane hypothesis h are final
  input  logic [1:0]           group_hypothesis,
  input  logic [NLANES*90-1:0] energy,             // lane l, point j in bits 90l + 30j + 29 to 90l + 30j
  output logic                 peak_valid,         // the best of every group is known
  output logic [1:0]           peak_lane,
  output logic [1:0]           peak_hypothesis,
  output logic [1:0]           peak_point
);

  // Lanes beyond NLANES count as zero energy. They come last, so they never win a tie.
  localparam int TREE = 4;

  logic        [29:0] lane_energy [TREE];
  logic        [1:0]  lane_point  [TREE];
  logic               lane_valid;
  logic        [1:0]  lane_hypothesis;
  logic        [29:0] best_energy;
  logic        [1:0]  best_lane;
  logic        [1:0]  best_hypothesis;
  logic        [1:0]  best_point;
  logic        [1:0]  pair_low;
  logic        [1:0]  pair_high;
  logic        [1:0]  winner;
  logic        [5:0]  best_index;
  logic               beats_best [TREE];

  // BEST POINT OF EACH LANE
  always_ff @(posedge clk) begin
    for (int l = 0; l < TREE; l++) begin
      logic [29:0] point_energy [3];
      logic [29:0] top_energy;
      logic [1:0]  top_point;
      for (int j = 0; j < 3; j++) begin
        point_energy[j] = l < NLANES ? energy[90 * l + 30 * j +: 30] : 30'd0;
      end
      top_energy = point_energy[0];
      top_point = 2'd0;
      if (point_energy[1] > top_energy) begin
        top_energy = point_energy[1];
        top_point = 2'd1;
      end
      if (point_energy[2] > top_energy) begin
        top_energy = point_energy[2];
        top_point = 2'd2;
      end
      lane_energy[l] <= top_energy;
      lane_point[l] <= top_point;
    end
  end

  // BEST OF THE GROUP AND RUNNING BEST
  // Every lane is compared with the running best beside the lane tree, and the winner's result is
  // picked. A later group with equal energy still wins with a lower lane, as 3d + j is then lower.
  assign pair_low = lane_energy[1] > lane_energy[0] ? 2'd1 : 2'd0;
  assign pair_high = lane_energy[3] > lane_energy[2] ? 2'd3 : 2'd2;
  assign winner = lane_energy[pair_high] > lane_energy[pair_low] ? pair_high : pair_low;
  assign best_index = 6'(9 * best_lane + 3 * best_hypothesis + best_point);

  always_comb begin
    for (int l = 0; l < TREE; l++) begin
      logic [5:0] index;
      index = 6'(9 * l + 3 * lane_hypothesis + lane_point[l]);
      beats_best[l] = lane_energy[l] > best_energy || (lane_energy[l] == best_energy && index < best_index);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid && (lane_hypothesis == 2'd0 || beats_best[winner])) begin
      best_energy <= lane_energy[winner];
      best_lane <= winner;
      best_hypothesis <= lane_hypothesis;
      best_point <= lane_point[winner];
    end
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      lane_valid <= group_valid;
      peak_valid <= lane_valid && lane_hypothesis == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    lane_hypothesis <= group_hypothesis;
  end

  assign peak_lane = best_lane;
  assign peak_hypothesis = best_hypothesis;
  assign peak_point = best_point;

endmodule
