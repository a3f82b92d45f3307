// Derotator with the NCO, removing each RE's Doppler and ramp phase.
module derotator (
  // gated core clock and restart
  input  logic        clk,
  input  logic        rst,

  // RE stream from the ingress
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [31:0] re_data,
  input  logic [1:0]  re_antenna,
  input  logic [21:0] re_tag,

  // symbol buffer stream
  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [31:0] sb_data,
  output logic [1:0]  sb_antenna,
  output logic [21:0] sb_tag,

  // loop update
  input  logic        loop_valid,
  input  logic [23:0] loop_dfreq,
  input  logic [23:0] loop_delta,
  input  logic [23:0] loop_dramp,

  // Doppler seed and its write pulse
  input  logic [15:0] cfg_seed,
  input  logic        seed_event,

  // events and NCO state
  output logic        slot_start,
  output logic        nco_loaded,
  output logic [23:0] nco_freq,
  output logic [23:0] nco_ramp,
  output logic        idle
);

  localparam int DEPTH = 3;

  // INPUT
  logic [1:0] in_flight;
  logic       hold;
  logic       take;
  logic       first_of_symbol;
  logic       first_of_slot;
  logic       last_of_dmrs;

  assign re_ready = !rst && !hold && !loop_valid && in_flight < 2'(DEPTH);
  assign take = re_valid && re_ready;
  assign first_of_symbol = re_antenna == 2'd0 && re_tag[11:0] == 12'd0;
  assign first_of_slot = first_of_symbol && re_tag[15:12] == 4'd0;
  assign last_of_dmrs = re_antenna == 2'd3 && re_tag[21] && re_tag[15:12] == 4'd11;

  // NCO
  logic [23:0] symbol_phase;
  logic [23:0] ramp_phase;
  logic [23:0] freq;
  logic [23:0] ramp;
  logic [23:0] delta;
  logic        seed_pending;
  logic [23:0] seed_freq;
  logic [23:0] symbol_freq;

  assign seed_freq = {cfg_seed, 8'h00};
  assign symbol_freq = first_of_slot && seed_pending ? seed_freq : freq;

  // The restart holds F at the seed, so releasing it is the enable-time load.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_phase <= '0;
      ramp_phase <= '0;
      freq <= seed_freq;
      ramp <= '0;
      delta <= '0;
      seed_pending <= 1'b0;
      hold <= 1'b0;
      nco_loaded <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      nco_loaded <= loop_valid;
      slot_start <= take && first_of_slot;

      if (loop_valid) begin
        freq <= freq + loop_dfreq;
        delta <= loop_delta;
        ramp <= ramp + loop_dramp;
        hold <= 1'b0;
      end else if (take && first_of_symbol) begin
        freq <= symbol_freq;
        symbol_phase <= symbol_phase + symbol_freq + delta;
        delta <= '0;
      end

      if (take && last_of_dmrs) begin
        hold <= 1'b1;
      end

      if (seed_event) begin
        seed_pending <= 1'b1;
      end else if (take && first_of_slot) begin
        seed_pending <= 1'b0;
      end

      if (take && re_antenna == 2'd0) begin
        ramp_phase <= re_tag[11:0] == 12'd0 ? '0 : ramp_phase + ramp;
      end
    end
  end

  assign nco_freq = freq;
  assign nco_ramp = ramp;

  // PIPELINE VALIDS
  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], take};
    end
  end

  // PHASE
  logic        [31:0] data_1;
  logic        [1:0]  antenna_1;
  logic        [21:0] tag_1;
  logic        [23:0] theta;
  logic        [9:0]  address_2;
  logic        [31:0] data_2;
  logic        [1:0]  antenna_2;
  logic        [21:0] tag_2;

  assign theta = symbol_phase + ramp_phase;

  always_ff @(posedge clk) begin
    data_1 <= re_data;
    antenna_1 <= re_antenna;
    tag_1 <= re_tag;

    address_2 <= theta[23:14];
    data_2 <= data_1;
    antenna_2 <= antenna_1;
    tag_2 <= tag_1;
  end

  // TABLE
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] cosine_3;
  logic signed [11:0] sine_3;
  logic        [31:0] data_3;
  logic        [1:0]  antenna_3;
  logic        [21:0] tag_3;

  trig_table u_table (
    .address (address_2),
    .cosine  (cosine),
    .sine    (sine)
  );

  always_ff @(posedge clk) begin
    cosine_3 <= cosine;
    sine_3 <= sine;
    data_3 <= data_2;
    antenna_3 <= antenna_2;
    tag_3 <= tag_2;
  end

  // PARTIAL PRODUCTS
  // Each 16 x 12 product is split at bit 6 of the table value and summed in the next stage.
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [6:0]  cosine_low;
  logic signed [6:0]  sine_low;
  logic signed [5:0]  cosine_high;
  logic signed [5:0]  sine_high;
  logic signed [22:0] i_cosine_low;
  logic signed [22:0] q_sine_low;
  logic signed [22:0] q_cosine_low;
  logic signed [22:0] i_sine_low;
  logic signed [21:0] i_cosine_high;
  logic signed [21:0] q_sine_high;
  logic signed [21:0] q_cosine_high;
  logic signed [21:0] i_sine_high;
  logic        [1:0]  antenna_4;
  logic        [21:0] tag_4;

  assign y_i = data_3[15:0];
  assign y_q = data_3[31:16];
  assign cosine_low = {1'b0, cosine_3[5:0]};
  assign sine_low = {1'b0, sine_3[5:0]};
  assign cosine_high = cosine_3[11:6];
  assign sine_high = sine_3[11:6];

  always_ff @(posedge clk) begin
    i_cosine_low <= y_i * cosine_low;
    q_sine_low <= y_q * sine_low;
    q_cosine_low <= y_q * cosine_low;
    i_sine_low <= y_i * sine_low;
    i_cosine_high <= y_i * cosine_high;
    q_sine_high <= y_q * sine_high;
    q_cosine_high <= y_q * cosine_high;
    i_sine_high <= y_i * sine_high;
    antenna_4 <= antenna_3;
    tag_4 <= tag_3;
  end

  // SUMS
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic        [1:0]  antenna_5;
  logic        [21:0] tag_5;

  always_ff @(posedge clk) begin
    sum_i <= (29'(i_cosine_high) <<< 6) + 29'(i_cosine_low) + (29'(q_sine_high) <<< 6) + 29'(q_sine_low)
           + 29'sd1024;
    sum_q <= (29'(q_cosine_high) <<< 6) + 29'(q_cosine_low) - (29'(i_sine_high) <<< 6) - 29'(i_sine_low)
           + 29'sd1024;
    antenna_5 <= antenna_4;
    tag_5 <= tag_4;
  end

  // SATURATION
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic        [15:0] x_i;
  logic        [15:0] x_q;

  assign shifted_i = sum_i[28:11];
  assign shifted_q = sum_q[28:11];
  assign x_i = saturate(shifted_i);
  assign x_q = saturate(shifted_q);

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // OUTPUT QUEUE
  logic [DEPTH-1:0][31:0] queue_data;
  logic [DEPTH-1:0][1:0]  queue_antenna;
  logic [DEPTH-1:0][21:0] queue_tag;
  logic [1:0]             queue_count;
  logic [1:0]             count_after_pop;
  logic [1:0]             since_transfer;
  logic                   push;
  logic                   pop;

  assign push = stage_valid[4];
  assign pop = sb_valid && sb_ready;
  assign count_after_pop = queue_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && count_after_pop == 2'(i)) begin
        queue_data[i] <= {x_q, x_i};
        queue_antenna[i] <= antenna_5;
        queue_tag[i] <= tag_5;
      end else if (pop && i < DEPTH - 1) begin
        queue_data[i] <= queue_data[i+1];
        queue_antenna[i] <= queue_antenna[i+1];
        queue_tag[i] <= queue_tag[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      in_flight <= '0;
      since_transfer <= 2'd2;
    end else begin
      queue_count <= count_after_pop + {1'b0, push};
      in_flight <= in_flight + {1'b0, take} - {1'b0, pop};
      if (pop) begin
        since_transfer <= '0;
      end else if (since_transfer != 2'd2) begin
        since_transfer <= since_transfer + 2'd1;
      end
    end
  end

  // Transfers are spaced by at least 3 cycles, the correlator's rate.
  assign sb_valid = queue_count != 2'd0 && since_transfer == 2'd2;
  assign sb_data = queue_data[0];
  assign sb_antenna = queue_antenna[0];
  assign sb_tag = queue_tag[0];

  assign idle = in_flight == 2'd0 && !hold;

endmodule
