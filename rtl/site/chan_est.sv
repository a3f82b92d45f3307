// Least-squares channel estimator per antenna and group of 4 PRBs.
module chan_est (
  // gated core clock and restart
  input  logic        clk,
  input  logic        rst,

  // tap of the symbol buffer stream and its pilot bits
  input  logic        tap_valid,
  input  logic [31:0] tap_data,
  input  logic [1:0]  tap_antenna,
  input  logic [21:0] tap_tag,
  input  logic        pilot_i,
  input  logic        pilot_q,

  // estimate stream
  output logic        ce_valid,
  output logic [31:0] ce_data,
  output logic [1:0]  ce_antenna,
  output logic [12:0] ce_tag,
  output logic        idle
);

  // TAP REGISTER
  logic        valid_1;
  logic [31:0] data_1;
  logic [1:0]  antenna_1;
  logic [11:0] subcarrier_1;
  logic [3:0]  symbol_1;
  logic [4:0]  slot_1;
  logic        last_1;
  logic        pilot_i_1;
  logic        pilot_q_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      data_1 <= tap_data;
      antenna_1 <= tap_antenna;
      subcarrier_1 <= tap_tag[11:0];
      symbol_1 <= tap_tag[15:12];
      slot_1 <= tap_tag[20:16];
      last_1 <= tap_tag[21];
      pilot_i_1 <= pilot_i;
      pilot_q_1 <= pilot_q;
    end
  end

  // GROUP POSITION
  logic [5:0] position;
  logic [6:0] group;

  always_ff @(posedge clk) begin
    if (tap_valid && tap_antenna == 2'd0) begin
      if (tap_tag[11:0] == 12'd0) begin
        position <= '0;
        group <= '0;
      end else if (position == 6'd47) begin
        position <= '0;
        group <= group + 7'd1;
      end else begin
        position <= position + 6'd1;
      end
    end
  end

  // PILOT PRODUCT
  logic               dmrs_1;
  logic signed [16:0] x_i;
  logic signed [16:0] x_q;
  logic signed [16:0] signed_i;
  logic signed [16:0] signed_q;
  logic               valid_2;
  logic               pilot_2;
  logic               first_2;
  logic               emit_2;
  logic        [1:0]  antenna_2;
  logic        [12:0] tag_2;
  logic signed [16:0] z_i;
  logic signed [16:0] z_q;

  assign dmrs_1 = symbol_1 == 4'd2 || symbol_1 == 4'd11;
  assign x_i = 17'(signed'(data_1[15:0]));
  assign x_q = 17'(signed'(data_1[31:16]));

  // z = x conj(p) with p = (1 - 2 pilot_i) + j (1 - 2 pilot_q)
  assign signed_i = pilot_i_1 ? -x_i : x_i;
  assign signed_q = pilot_i_1 ? -x_q : x_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    z_i <= signed_i + (pilot_q_1 ? -x_q : x_q);
    z_q <= signed_q - (pilot_q_1 ? -x_i : x_i);
    pilot_2 <= dmrs_1 && !subcarrier_1[0];
    first_2 <= position == 6'd0;
    // Sent after the last pilot (position 46), or after the last subcarrier of a shorter last group
    emit_2 <= dmrs_1 && antenna_1 == 2'd3 && (position == 6'd46 || (last_1 && position != 6'd47));
    antenna_2 <= antenna_1;
    tag_2 <= {slot_1, symbol_1 == 4'd11, group};
  end

  // ACCUMULATION
  logic signed [21:0] sum_i [4];
  logic signed [21:0] sum_q [4];

  always_ff @(posedge clk) begin
    if (valid_2 && pilot_2) begin
      sum_i[antenna_2] <= first_2 ? 22'(z_i) : sum_i[antenna_2] + 22'(z_i);
      sum_q[antenna_2] <= first_2 ? 22'(z_q) : sum_q[antenna_2] + 22'(z_q);
    end
  end

  // OUTPUT SEQUENCE
  logic        sending;
  logic [1:0]  send_antenna;
  logic [12:0] send_tag;

  // The next group's first pilot of antenna a lands at least 3 cycles after antenna a is selected.
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      send_antenna <= '0;
    end else if (valid_2 && emit_2) begin
      sending <= 1'b1;
      send_antenna <= '0;
    end else if (sending) begin
      sending <= send_antenna != 2'd3;
      send_antenna <= send_antenna + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2 && emit_2) begin
      send_tag <= tag_2;
    end
  end

  // SELECTION
  logic               select_valid;
  logic        [1:0]  select_antenna;
  logic        [12:0] select_tag;
  logic signed [21:0] select_i;
  logic signed [21:0] select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    select_i <= sum_i[send_antenna];
    select_q <= sum_q[send_antenna];
    select_antenna <= send_antenna;
    select_tag <= send_tag;
  end

  // SCALING
  logic               scale_valid;
  logic        [1:0]  scale_antenna;
  logic        [12:0] scale_tag;
  logic signed [31:0] scaled_i;
  logic signed [31:0] scaled_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_i <= 32'(select_i) * 32'sd965;
    scaled_q <= 32'(select_q) * 32'sd965;
    scale_antenna <= select_antenna;
    scale_tag <= select_tag;
  end

  // ROUNDING AND SATURATION
  logic signed [31:0] rounded_i;
  logic signed [31:0] rounded_q;

  assign rounded_i = (scaled_i + 32'sd16384) >>> 15;
  assign rounded_q = (scaled_q + 32'sd16384) >>> 15;

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_valid <= 1'b0;
    end else begin
      ce_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    ce_data <= {saturate(rounded_q), saturate(rounded_i)};
    ce_antenna <= scale_antenna;
    ce_tag <= scale_tag;
  end

  assign idle = !valid_1 && !valid_2 && !sending && !select_valid && !scale_valid && !ce_valid;

endmodule
