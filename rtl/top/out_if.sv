// AXI4-Stream master to the demodulator with a skid register.
module out_if (
  input  logic        clk,
  input  logic        rst,

  // combined REs, never held back: the start logic keeps a credit for each entry here
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_last,
  input  logic [24:0] result_user,
  input  logic [7:0]  result_age,
  input  logic        result_held,

  // demodulator stream
  output logic [63:0] dmd_tdata,
  output logic        dmd_tvalid,
  input  logic        dmd_tready,
  output logic        dmd_tlast,
  output logic [24:0] dmd_tuser,

  // credits and status
  output logic        beat_taken,
  output logic        holding,

  // combining latency of each RE, in the cycle that dmd_tvalid first shows it
  output logic        latency_valid,
  output logic [7:0]  latency
);

  logic        pop;
  logic        out_free;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [24:0] skid_user;
  logic [7:0]  skid_age;
  logic [7:0]  next_age;
  logic        latency_held;

  // dmd_tready arrives late in the cycle, so it only enables registers whose inputs are already chosen.
  assign pop = dmd_tvalid && dmd_tready;
  assign out_free = !dmd_tvalid || dmd_tready;
  assign beat_taken = pop;
  assign holding = dmd_tvalid;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      dmd_tvalid <= 1'b0;
    end else if (out_free) begin
      dmd_tvalid <= skid_valid || result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        dmd_tdata <= skid_data;
        dmd_tuser <= skid_user;
      end else begin
        dmd_tdata <= result_data;
        dmd_tuser <= result_user;
      end
    end
  end

  // tlast is a control output, so it is reset and only set with a valid beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      dmd_tlast <= 1'b0;
    end else if (out_free) begin
      dmd_tlast <= skid_valid ? skid_last : result_valid && result_last;
    end
  end

  // SKID REGISTER
  // It takes every result. The credits make sure that one arriving while it is full is never needed there.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !out_free || result_valid;
    end else begin
      skid_valid <= result_valid && !out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      skid_data <= result_data;
      skid_last <= result_last;
      skid_user <= result_user;
      skid_age <= result_age == 8'd255 ? result_age : result_age + 8'd1;
    end else begin
      skid_age <= skid_age == 8'd255 ? skid_age : skid_age + 8'd1;
    end
  end

  // LATENCY
  always_comb begin
    if (skid_valid) begin
      next_age = skid_age == 8'd255 ? skid_age : skid_age + 8'd1;
    end else begin
      next_age = result_age == 8'd255 ? result_age : result_age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_valid <= 1'b0;
    end else begin
      latency_valid <= out_free && (skid_valid || result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      latency <= next_age;
      latency_held <= skid_valid || result_held;
    end
  end

  // CHECKS
  // An RE that waited for a credit or behind a stalled beat is exempt, and so is one whose completing word came from the SRAM.
  combine_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0) latency_valid && !latency_held |-> latency <= 8'd16);
  no_skid_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0) result_valid && skid_valid |-> out_free);

endmodule
