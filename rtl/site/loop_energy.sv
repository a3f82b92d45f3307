// Doppler points of one lane's sums and their energies over the four antennas.
module loop_energy (
  input  logic        clk,
  input  logic [51:0] sum_first,        // {Q, I} of S[d][a][0]
  input  logic [51:0] sum_second,       // {Q, I} of S[d][a][1]
  input  logic        restart,          // antenna 0 at the energy stage
  output logic [89:0] energy            // E[d][j] in bits 30j + 29 to 30j
);

  logic signed [25:0] first_i;
  logic signed [25:0] first_q;
  logic signed [25:0] second_i;
  logic signed [25:0] second_q;
  logic signed [27:0] base_i;
  logic signed [27:0] base_q;
  logic signed [27:0] quarter_i;
  logic signed [27:0] quarter_q;
  logic signed [27:0] point_i [3];
  logic signed [27:0] point_q [3];
  logic signed [13:0] level_i [3];
  logic signed [13:0] level_q [3];
  logic        [29:0] energy_next [3];

  function automatic logic signed [13:0] saturate_14(input logic signed [27:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value >>> 11);
    if (shifted > 17'sd8191) begin
      return 14'sd8191;
    end else if (shifted < -17'sd8192) begin
      return -14'sd8192;
    end else begin
      return 14'(shifted);
    end
  endfunction

  // DOPPLER POINTS
  assign first_i = signed'(sum_first[25:0]);
  assign first_q = signed'(sum_first[51:26]);
  assign second_i = signed'(sum_second[25:0]);
  assign second_q = signed'(sum_second[51:26]);
  assign base_i = 28'(first_i) + 28'(second_i);
  assign base_q = 28'(first_q) + 28'(second_q);
  assign quarter_i = 28'(second_i >>> 2);
  assign quarter_q = 28'(second_q >>> 2);

  assign point_i[0] = base_i - quarter_q;
  assign point_q[0] = base_q + quarter_i;
  assign point_i[1] = base_i;
  assign point_q[1] = base_q;
  assign point_i[2] = base_i + quarter_q;
  assign point_q[2] = base_q - quarter_i;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      level_i[j] <= saturate_14(point_i[j]);
      level_q[j] <= saturate_14(point_q[j]);
    end
  end

  // ENERGIES
  // The sums run on every cycle. Each total is final in the cycle after its antenna 3, which is
  // when the peak search takes it, and the next restart overwrites it at the end of that cycle.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic signed [27:0] square_i;
      logic signed [27:0] square_q;
      square_i = level_i[j] * level_i[j];
      square_q = level_q[j] * level_q[j];
      energy_next[j] = (restart ? 30'd0 : energy[30 * j +: 30]) + 30'(unsigned'(square_i)) + 30'(unsigned'(square_q));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      energy[30 * j +: 30] <= energy_next[j];
    end
  end

endmodule
