// First node of the control ring, holding the block registers and the gate enable registers.
module ring_master (
  // control ring
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  // core clock from an always-enabled gate, one such clock for each enable register, and the core reset
  input  logic       core_clk,
  input  logic [4:0] enable_clk,
  input  logic       core_rst_n,
  output logic       rst,

  // settings and gate enables
  output logic [3:0] site_enable,
  input  logic [3:0] site_gate_request,
  input  logic       top_gate_request,
  output logic [3:0] site_gate_enable,
  output logic       top_gate_enable,

  // status
  input  logic [3:0] site_active,
  input  logic [7:0] late_count,
  input  logic [7:0] mismatch_count,
  input  logic [7:0] overrun_count,
  input  logic       latency_valid,
  input  logic [7:0] latency
);

  localparam logic [7:0] BLOCK_ID = 8'hD5;

  localparam logic [7:0] ADDRESS_BLOCK_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_SITE_ENABLE     = 8'h01;
  localparam logic [7:0] ADDRESS_SITE_ACTIVE     = 8'h02;
  localparam logic [7:0] ADDRESS_LATE_COUNT      = 8'h03;
  localparam logic [7:0] ADDRESS_COMBINE_LATENCY = 8'h04;
  localparam logic [7:0] ADDRESS_GATE_STATUS     = 8'h05;
  localparam logic [7:0] ADDRESS_MISMATCH_COUNT  = 8'h06;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT   = 8'h07;

  logic ring_rst;
  logic ring_core_rst;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  reset_sync u_ring_core_reset (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .rst         (ring_core_rst)
  );

  // RING STAGE
  logic       register_write;
  logic [7:0] register_address;
  logic [7:0] register_write_data;
  logic [7:0] register_read_data;

  ring_stage u_ring_stage (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .reg_write      (register_write),
    .reg_address    (register_address),
    .reg_write_data (register_write_data),
    .reg_read_data  (register_read_data)
  );

  // RING REGISTERS
  logic [3:0] ring_site_enable;
  logic       ring_site_enable_write;

  assign ring_site_enable_write = register_write && register_address == ADDRESS_SITE_ENABLE;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_site_enable <= '0;
    end else if (ring_site_enable_write) begin
      ring_site_enable <= register_write_data[3:0];
    end
  end

  // SETTINGS TO CORE_CLK
  ring_crossing_settings #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_settings (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_core_rst (ring_core_rst),
    .ring_settings (ring_site_enable),
    .ring_send     (ring_site_enable_write),
    .ring_capture  (),
    .core_clk      (core_clk),
    .core_rst      (rst),
    .core_settings (site_enable),
    .core_loaded   ()
  );

  // COMBINING LATENCY MONITOR
  logic [7:0] combine_latency;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      combine_latency <= '0;
    end else if (latency_valid) begin
      combine_latency <= latency;
    end
  end

  // GATE ENABLE REGISTERS
  // Each register has its own always-enabled clock so that it can be placed beside the gate it drives.
  for (genvar k = 0; k < 4; k++) begin : site_gate
    logic enable;

    always_ff @(posedge enable_clk[k]) begin
      if (rst) begin
        enable <= 1'b1;
      end else begin
        enable <= site_gate_request[k];
      end
    end

    assign site_gate_enable[k] = enable;
  end

  always_ff @(posedge enable_clk[4]) begin
    if (rst) begin
      top_gate_enable <= 1'b1;
    end else begin
      top_gate_enable <= top_gate_request;
    end
  end

  // READ-ONLY VALUES TO RING_CLK
  // The gate status crosses inverted, so that the ring side reads 0x1F from its reset on.
  logic [3:0] ring_site_active;
  logic [7:0] ring_late_count;
  logic [7:0] ring_combine_latency;
  logic [4:0] ring_gate_closed;
  logic [7:0] ring_mismatch_count;
  logic [7:0] ring_overrun_count;

  ring_crossing_snapshot #(
    .WIDTH (41)
  ) u_snapshot (
    .core_clk    (core_clk),
    .core_rst    (rst),
    .core_values ({overrun_count, mismatch_count, ~{top_gate_enable, site_gate_enable}, combine_latency, late_count,
                   site_active}),
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_values ({ring_overrun_count, ring_mismatch_count, ring_gate_closed, ring_combine_latency, ring_late_count,
                   ring_site_active})
  );

  // REGISTER READ
  always_comb begin
    case (register_address)
      ADDRESS_BLOCK_ID:        register_read_data = BLOCK_ID;
      ADDRESS_SITE_ENABLE:     register_read_data = {4'd0, ring_site_enable};
      ADDRESS_SITE_ACTIVE:     register_read_data = {4'd0, ring_site_active};
      ADDRESS_LATE_COUNT:      register_read_data = ring_late_count;
      ADDRESS_COMBINE_LATENCY: register_read_data = ring_combine_latency;
      ADDRESS_GATE_STATUS:     register_read_data = {3'd0, ~ring_gate_closed};
      ADDRESS_MISMATCH_COUNT:  register_read_data = ring_mismatch_count;
      ADDRESS_OVERRUN_COUNT:   register_read_data = ring_overrun_count;
      default:                 register_read_data = 8'd0;
    endcase
  end

endmodule
