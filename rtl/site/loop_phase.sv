// Phase product at the peak over the four antennas, normalized for the CORDIC.
module loop_phase (
  input  logic               clk,
  input  logic               rst,
  input  logic               fetch,               // q0 and q1 of one antenna this cycle
  input  logic               fetch_start,         // antenna 0
  input  logic               fetch_end,           // antenna 3
  input  logic        [7:0]  fetch_first_low,     // {Q, I} of q0[3:0]
  input  logic        [31:0] fetch_second,        // {Q, I} of q1
  input  logic signed [28:0] product_i,           // q1 * conj(q0 >>> 4) from lane 0
  input  logic signed [28:0] product_q,
  output logic               vector_valid,        // the normalized product, for one cycle
  output logic signed [17:0] vector_x,
  output logic signed [17:0] vector_y
);

  logic signed [15:0] second_i;
  logic signed [15:0] second_q;
  logic signed [4:0]  first_low_i;
  logic signed [4:0]  first_low_q;
  logic               low_valid;
  logic               low_start;
  logic               low_end;
  logic signed [21:0] low_i;
  logic signed [21:0] low_q;
  logic               sum_valid;
  logic               sum_start;
  logic               sum_end;
  logic signed [34:0] phase_i;
  logic signed [34:0] phase_q;
  logic        [34:0] sign_change;
  logic        [4:0]  shift;

  // LOWER BITS OF Q0
  // q0 = 16 * (q0 >>> 4) + q0[3:0]. Lane 0 takes the upper part, the lower part is done here.
  always_ff @(posedge clk) begin
    second_i <= signed'(fetch_second[15:0]);
    second_q <= signed'(fetch_second[31:16]);
    first_low_i <= signed'({1'b0, fetch_first_low[3:0]});
    first_low_q <= signed'({1'b0, fetch_first_low[7:4]});
  end

  always_ff @(posedge clk) begin
    low_i <= second_i * first_low_i + second_q * first_low_q;
    low_q <= second_q * first_low_i - second_i * first_low_q;
  end

  // SUM OVER THE ANTENNAS
  // The sums run on every cycle. The normalization reads them in the cycle after antenna 3.
  always_ff @(posedge clk) begin
    phase_i <= (sum_start ? 35'sd0 : phase_i) + 35'(product_i) * 16 + 35'(low_i);
    phase_q <= (sum_start ? 35'sd0 : phase_q) + 35'(product_q) * 16 + 35'(low_q);
  end

  // NORMALIZATION
  // The shift n is the number of equal top bits of both components less one, at most 17.
  assign sign_change = (phase_i ^ (phase_i <<< 1)) | (phase_q ^ (phase_q <<< 1));

  always_comb begin
    shift = 5'd17;
    for (int b = 18; b <= 34; b++) begin
      if (sign_change[b]) begin
        shift = 5'(34 - b);
      end
    end
  end

  assign vector_x = 18'((phase_i <<< shift) >>> 17);
  assign vector_y = 18'((phase_q <<< shift) >>> 17);

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      sum_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else begin
      low_valid <= fetch;
      sum_valid <= low_valid;
      vector_valid <= sum_valid && sum_end;
    end
  end

  always_ff @(posedge clk) begin
    low_start <= fetch_start;
    low_end <= fetch_end;
    sum_start <= low_start;
    sum_end <= low_end;
  end

endmodule
