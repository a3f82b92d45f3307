// Toggle handshake that repeatedly copies core_clk read-only values to ring_clk.
module ring_crossing_snapshot #(
  parameter int WIDTH = 8
) (
  // core side: clock, reset and the live values
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] core_values,

  // ring side: clock, reset and the snapshot that the ring reads
  input  logic             ring_clk,
  input  logic             ring_rst,
  output logic [WIDTH-1:0] ring_values
);

  // CORE SIDE
  logic             request;
  logic             acknowledge_core;
  logic [WIDTH-1:0] held;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request <= 1'b0;
      held <= '0;
    end else if (request == acknowledge_core) begin
      request <= !request;
      held <= core_values;
    end
  end

  // RING SIDE
  logic request_ring;
  logic acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acknowledge <= 1'b0;
      ring_values <= '0;
    end else if (request_ring != acknowledge) begin
      acknowledge <= request_ring;
      ring_values <= held;
    end
  end

  // SYNCHRONIZERS
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_to_ring (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (request),
    .q   (request_ring)
  );

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_to_core (
    .clk (core_clk),
    .rst (core_rst),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

endmodule
