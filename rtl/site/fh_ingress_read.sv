// Core side of the ingress: FIFO reads, RE split and tag error pulses.
module fh_ingress_read #(
  parameter int ENTRIES = 8
) (
  // gated core clock and restart
  input  logic                         clk,
  input  logic                         rst,

  // FIFO pointers in Gray code
  input  logic [$clog2(ENTRIES):0]     write_pointer,
  output logic [$clog2(ENTRIES):0]     read_pointer,

  // FIFO storage
  input  logic [ENTRIES-1:0][63:0]     entry_low,
  input  logic [ENTRIES-1:0][63:0]     entry_high,
  input  logic [ENTRIES-1:0][21:0]     entry_tag,
  input  logic [ENTRIES-1:0]           entry_half,

  // count of beats dropped on a tag error in Gray code, and the write side restart
  input  logic [3:0]                   error_count,
  input  logic                         write_restart,

  // RE stream to the derotator
  output logic                         re_valid,
  input  logic                         re_ready,
  output logic [31:0]                  re_data,
  output logic [1:0]                   re_antenna,
  output logic [21:0]                  re_tag,

  // status
  output logic                         st_error,
  output logic                         idle
);

  localparam int INDEX = $clog2(ENTRIES);

  // EMPTY FLAG
  logic [INDEX:0] write_pointer_sync;
  logic [INDEX:0] read_binary;
  logic           empty;

  synchronizer #(
    .WIDTH  (INDEX + 1),
    .STAGES (2)
  ) u_write_pointer (
    .clk (clk),
    .rst (rst),
    .d   (write_pointer),
    .q   (write_pointer_sync)
  );

  assign empty = read_pointer == write_pointer_sync;

  // RE SPLIT
  logic [INDEX-1:0] read_index;
  logic [1:0]       antenna;
  logic             load;
  logic [63:0]      beat;
  logic             entry_end;

  assign read_index = read_binary[INDEX-1:0];
  assign load = !empty && (!re_valid || re_ready);
  assign beat = antenna[1] ? entry_high[read_index] : entry_low[read_index];
  assign entry_end = antenna == 2'd3 || (antenna == 2'd1 && entry_half[read_index]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_binary <= '0;
      read_pointer <= '0;
      antenna <= '0;
      re_valid <= 1'b0;
    end else if (load) begin
      re_valid <= 1'b1;
      antenna <= entry_end ? 2'd0 : antenna + 2'd1;
      if (entry_end) begin
        read_binary <= read_binary + 1'b1;
        read_pointer <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
      end
    end else if (re_ready) begin
      re_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      re_data <= antenna[0] ? beat[63:32] : beat[31:0];
      re_antenna <= antenna;
      re_tag <= entry_tag[read_index];
    end
  end

  assign idle = empty && !re_valid;

  // ERROR PULSES
  logic [3:0] error_sync;
  logic [3:0] error_binary;
  logic [3:0] error_seen;
  logic       write_in_restart;

  // Not reset, so that the seen count can follow the write side's count through a restart.
  synchronizer #(
    .WIDTH  (5),
    .STAGES (2)
  ) u_error_count (
    .clk (clk),
    .rst (1'b0),
    .d   ({write_restart, error_count}),
    .q   ({write_in_restart, error_sync})
  );

  assign error_binary[3] = error_sync[3];
  assign error_binary[2] = error_binary[3] ^ error_sync[2];
  assign error_binary[1] = error_binary[2] ^ error_sync[1];
  assign error_binary[0] = error_binary[1] ^ error_sync[0];

  always_ff @(posedge clk) begin
    if (rst || write_in_restart) begin
      error_seen <= error_binary;
      st_error <= 1'b0;
    end else if (error_seen != error_binary) begin
      error_seen <= error_seen + 4'd1;
      st_error <= 1'b1;
    end else begin
      st_error <= 1'b0;
    end
  end

endmodule
