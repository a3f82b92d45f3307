// Vectoring CORDIC: the angle of the phase product in 2^-16 cycle.
module loop_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic signed [17:0] vector_x,
  input  logic signed [17:0] vector_y,
  output logic               angle_valid,
  output logic signed [15:0] angle
);

  // Two iterations a cycle on one pair of stages, seven cycles for the fourteen.
  localparam int LAST_STEP = 6;

  // round(65536 * atan(2^-i) / (2 pi)). The step stops at 6, so entries 14 and 15 are never read; they keep the table free of unknowns.
  localparam logic [15:0] STEP_ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd0, 16'd0
  };

  logic               busy;
  logic        [2:0]  step;
  logic        [3:0]  first_shift;
  logic        [3:0]  second_shift;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic        [15:0] turned;
  logic signed [20:0] middle_x;
  logic signed [20:0] middle_y;
  logic        [15:0] middle_angle;
  logic signed [20:0] next_x;
  logic signed [20:0] next_y;
  logic        [15:0] next_angle;

  // ITERATIONS
  assign first_shift = {step, 1'b0};
  assign second_shift = {step, 1'b1};

  always_comb begin
    if (y >= 0) begin
      middle_x = x + (y >>> first_shift);
      middle_y = y - (x >>> first_shift);
      middle_angle = turned + STEP_ANGLE[first_shift];
    end else begin
      middle_x = x - (y >>> first_shift);
      middle_y = y + (x >>> first_shift);
      middle_angle = turned - STEP_ANGLE[first_shift];
    end
    if (middle_y >= 0) begin
      next_x = middle_x + (middle_y >>> second_shift);
      next_y = middle_y - (middle_x >>> second_shift);
      next_angle = middle_angle + STEP_ANGLE[second_shift];
    end else begin
      next_x = middle_x - (middle_y >>> second_shift);
      next_y = middle_y + (middle_x >>> second_shift);
      next_angle = middle_angle - STEP_ANGLE[second_shift];
    end
  end

  // LOAD INTO THE RIGHT HALF-PLANE
  always_ff @(posedge clk) begin
    if (load) begin
      if (vector_x < 0) begin
        x <= -21'(vector_x);
        y <= -21'(vector_y);
        turned <= 16'd32768;
      end else begin
        x <= 21'(vector_x);
        y <= 21'(vector_y);
        turned <= 16'd0;
      end
    end else begin
      x <= next_x;
      y <= next_y;
      turned <= next_angle;
    end
  end

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 3'd0;
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= busy && step == 3'(LAST_STEP);
      if (load) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        if (step == 3'(LAST_STEP)) begin
          busy <= 1'b0;
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

  assign angle = signed'(turned);

endmodule
