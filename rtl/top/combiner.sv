// Maximum ratio combiner over 16 branches, one site of four antennas a cycle.
module combiner (
  input  logic         clk,
  input  logic         rst,

  // one site a cycle from the centre registers
  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_last,
  input  logic         step_include,
  input  logic [127:0] step_word,
  input  logic [127:0] step_estimate,

  // RE information, taken with the first step
  input  logic [21:0]  re_tag,
  input  logic [3:0]   re_sites,
  input  logic [7:0]   re_age,
  input  logic         re_held,

  // combined RE and gain
  output logic         result_valid,
  output logic [63:0]  result_data,
  output logic         result_last,
  output logic [24:0]  result_user,
  output logic [7:0]   result_age,
  output logic         result_held,
  output logic         busy
);

  // SELECTION
  // The site's word and estimate are registered before any arithmetic, because the select across the
  // four centre registers and the operand adders missed the clock together at SS.
  logic                      select_valid;
  logic                      select_first;
  logic                      select_last;
  logic [3:0]                select_sites;
  logic [21:0]               select_tag;
  logic [7:0]                select_age;
  logic                      select_held;
  logic signed [15:0]        select_y_i [4];
  logic signed [15:0]        select_y_q [4];
  logic signed [15:0]        select_h_i [4];
  logic signed [15:0]        select_h_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= step_valid;
    end
  end

  // Each stage's data loads only with its valid, which is all the next stage reads, so that the
  // pipeline takes clock gates.
  always_ff @(posedge clk) begin
    if (step_valid) begin
      select_first <= step_first;
      select_last <= step_last;
    end
    if (step_valid && step_first) begin
      select_sites <= re_sites;
      select_tag <= re_tag;
      select_age <= re_age == 8'd255 ? re_age : re_age + 8'd1;
      select_held <= re_held;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : selection
    always_ff @(posedge clk) begin
      if (step_valid) begin
        select_y_i[a] <= step_include ? step_word[32*a +: 16] : 16'sd0;
        select_y_q[a] <= step_include ? step_word[32*a+16 +: 16] : 16'sd0;
        select_h_i[a] <= step_include ? step_estimate[32*a +: 16] : 16'sd0;
        select_h_q[a] <= step_include ? step_estimate[32*a+16 +: 16] : 16'sd0;
      end
    end
  end

  // OPERANDS
  // The complex product uses three multipliers: k1 = yI (hI - hQ), k2 = hI (yQ - yI), k3 = hQ (yI + yQ).
  logic                      operand_valid;
  logic                      operand_first;
  logic                      operand_last;
  logic [3:0]                operand_sites;
  logic [21:0]               operand_tag;
  logic [7:0]                operand_age;
  logic                      operand_held;
  logic signed [15:0]        operand_y_i [4];
  logic signed [15:0]        operand_h_i [4];
  logic signed [15:0]        operand_h_q [4];
  logic signed [16:0]        operand_h_difference [4];
  logic signed [16:0]        operand_y_difference [4];
  logic signed [16:0]        operand_y_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      operand_first <= select_first;
      operand_last <= select_last;
    end
    if (select_valid && select_first) begin
      operand_sites <= select_sites;
      operand_tag <= select_tag;
      operand_age <= select_age == 8'd255 ? select_age : select_age + 8'd1;
      operand_held <= select_held;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : operand
    always_ff @(posedge clk) begin
      if (select_valid) begin
        operand_y_i[a] <= select_y_i[a];
        operand_h_i[a] <= select_h_i[a];
        operand_h_q[a] <= select_h_q[a];
        operand_h_difference[a] <= 17'(select_h_i[a]) - 17'(select_h_q[a]);
        operand_y_difference[a] <= 17'(select_y_q[a]) - 17'(select_y_i[a]);
        operand_y_sum[a] <= 17'(select_y_i[a]) + 17'(select_y_q[a]);
      end
    end
  end

  // PRODUCTS
  logic                      product_valid;
  logic                      product_first;
  logic                      product_last;
  logic [3:0]                product_sites;
  logic [21:0]               product_tag;
  logic [7:0]                product_age;
  logic                      product_held;
  logic signed [32:0]        product_k1 [4];
  logic signed [32:0]        product_k2 [4];
  logic signed [32:0]        product_k3 [4];
  logic [30:0]               product_square_i [4];
  logic [30:0]               product_square_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_first <= operand_first;
      product_last <= operand_last;
    end
    if (operand_valid && operand_first) begin
      product_sites <= operand_sites;
      product_tag <= operand_tag;
      product_age <= operand_age == 8'd255 ? operand_age : operand_age + 8'd1;
      product_held <= operand_held;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : product
    always_ff @(posedge clk) begin
      if (operand_valid) begin
        product_k1[a] <= 33'(operand_y_i[a]) * 33'(operand_h_difference[a]);
        product_k2[a] <= 33'(operand_h_i[a]) * 33'(operand_y_difference[a]);
        product_k3[a] <= 33'(operand_h_q[a]) * 33'(operand_y_sum[a]);
        product_square_i[a] <= 31'(32'(operand_h_i[a]) * 32'(operand_h_i[a]));
        product_square_q[a] <= 31'(32'(operand_h_q[a]) * 32'(operand_h_q[a]));
      end
    end
  end

  // SUM OVER THE SITES
  logic                 sum_done;
  logic [3:0]           sum_sites;
  logic [21:0]          sum_tag;
  logic [7:0]           sum_age;
  logic                 sum_held;
  logic signed [36:0]   sum_real;
  logic signed [36:0]   sum_imag;
  logic [35:0]          sum_gain;
  logic signed [36:0]   site_real;
  logic signed [36:0]   site_imag;
  logic [35:0]          site_gain;

  always_comb begin
    site_real = '0;
    site_imag = '0;
    site_gain = '0;
    for (int a = 0; a < 4; a++) begin
      site_real = site_real + 37'(product_k1[a]) + 37'(product_k3[a]);
      site_imag = site_imag + 37'(product_k1[a]) + 37'(product_k2[a]);
      site_gain = site_gain + 36'(product_square_i[a]) + 36'(product_square_q[a]);
    end
  end

  // SUM OVER THE ANTENNAS
  // Each site's sum is registered before the sum over the sites, because the two adder trees together
  // missed the clock at SS.
  logic                 site_valid;
  logic                 site_first;
  logic                 site_last;
  logic [3:0]           site_sites;
  logic [21:0]          site_tag;
  logic [7:0]           site_age;
  logic                 site_held;
  logic signed [36:0]   site_sum_real;
  logic signed [36:0]   site_sum_imag;
  logic [35:0]          site_sum_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      site_valid <= 1'b0;
    end else begin
      site_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      site_first <= product_first;
      site_last <= product_last;
      site_sum_real <= site_real;
      site_sum_imag <= site_imag;
      site_sum_gain <= site_gain;
    end
    if (product_valid && product_first) begin
      site_sites <= product_sites;
      site_tag <= product_tag;
      site_age <= product_age == 8'd255 ? product_age : product_age + 8'd1;
      site_held <= product_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= site_valid && site_last;
    end
  end

  always_ff @(posedge clk) begin
    if (site_valid) begin
      if (site_first) begin
        sum_real <= site_sum_real;
        sum_imag <= site_sum_imag;
        sum_gain <= site_sum_gain;
        sum_sites <= site_sites;
        sum_tag <= site_tag;
        sum_held <= site_held;
      end else begin
        sum_real <= sum_real + site_sum_real;
        sum_imag <= sum_imag + site_sum_imag;
        sum_gain <= sum_gain + site_sum_gain;
      end
    end
    if (site_valid && site_first) begin
      sum_age <= site_age == 8'd255 ? site_age : site_age + 8'd1;
    end else begin
      sum_age <= sum_age == 8'd255 ? sum_age : sum_age + 8'd1;
    end
  end

  // ROUNDING
  logic signed [22:0] rounded_real;
  logic signed [22:0] rounded_imag;
  logic signed [15:0] out_real;
  logic signed [15:0] out_imag;
  logic [31:0]        gain;

  assign rounded_real = 23'((38'(sum_real) + 38'sd16384) >>> 15);
  assign rounded_imag = 23'((38'(sum_imag) + 38'sd16384) >>> 15);
  assign out_real = rounded_real > 23'sd32767 ? 16'sd32767
                  : rounded_real < -23'sd32768 ? -16'sd32768
                  : 16'(rounded_real);
  assign out_imag = rounded_imag > 23'sd32767 ? 16'sd32767
                  : rounded_imag < -23'sd32768 ? -16'sd32768
                  : 16'(rounded_imag);
  assign gain = 32'(sum_gain >> 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      result_data <= {gain, out_imag, out_real};
      result_last <= sum_tag[21];
      result_user <= {sum_sites, sum_tag[20:0]};
      result_age <= sum_age == 8'd255 ? sum_age : sum_age + 8'd1;
      result_held <= sum_held;
    end
  end

  assign busy = select_valid || operand_valid || product_valid || site_valid || sum_done || result_valid;

endmodule
