// Toggle handshake that copies a ring node's register set to core_clk.
module ring_crossing_settings #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // ring side: clock, ring reset, and the core reset synchronized to ring_clk
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             ring_core_rst,

  // ring side: live register set, send request after a write, capture pulse
  input  logic [WIDTH-1:0] ring_settings,
  input  logic             ring_send,
  output logic             ring_capture,

  // core side: clock and reset
  input  logic             core_clk,
  input  logic             core_rst,

  // core side: register copies and a pulse in the first cycle they hold a new set
  output logic [WIDTH-1:0] core_settings,
  output logic             core_loaded
);

  // RING SIDE
  logic             handshake_rst;
  logic             ring_alive;
  logic             request;
  logic             pending;
  logic [WIDTH-1:0] held;
  logic             acknowledge_ring;
  logic             ask_ring;
  logic             busy;

  assign handshake_rst = ring_rst || ring_core_rst;
  assign busy = request != acknowledge_ring;
  assign ring_capture = (pending || ask_ring) && !busy && !handshake_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
      held <= RESET_VALUE;
    end else begin
      pending <= (pending && !ring_capture) || ring_send;
      if (ring_capture) begin
        held <= ring_settings;
        request <= !request;
      end
    end
  end

  // CORE SIDE
  logic request_core;
  logic alive_core;
  logic acknowledge;
  logic ask;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      ask <= 1'b1;
      core_settings <= RESET_VALUE;
      core_loaded <= 1'b0;
    end else if (!alive_core) begin
      acknowledge <= request_core;
      ask <= 1'b1;
      core_settings <= RESET_VALUE;
      core_loaded <= 1'b0;
    end else if (request_core != acknowledge) begin
      acknowledge <= request_core;
      ask <= 1'b0;
      core_settings <= held;
      core_loaded <= 1'b1;
    end else begin
      core_loaded <= 1'b0;
    end
  end

  // SYNCHRONIZERS
  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_to_core (
    .clk (core_clk),
    .rst (core_rst),
    .d   ({ring_alive, request}),
    .q   ({alive_core, request_core})
  );

  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_to_ring (
    .clk (ring_clk),
    .rst (handshake_rst),
    .d   ({ask, acknowledge}),
    .q   ({ask_ring, acknowledge_ring})
  );

endmodule
