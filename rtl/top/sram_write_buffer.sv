// One-word write buffer in front of a single-port SRAM, with read forwarding.
module sram_write_buffer #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // new word to write
  input  logic                     load,
  input  logic [ADDRESS_WIDTH-1:0] load_address,
  input  logic [127:0]             load_data,

  // read on the port of the held word in this cycle, which goes first
  input  logic                     read,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic                     read_hit,

  // held word and its write to the SRAM
  output logic                     write,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [127:0]             write_data
);

  logic held;

  assign write = held && !read;
  assign read_hit = (held && write_address == read_address) || (load && load_address == read_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (write) begin
      held <= 1'b0;
    end
  end

  // A hit reads write_data in the next cycle, which still holds the word because loads come far apart.
  always_ff @(posedge clk) begin
    if (load) begin
      write_address <= load_address;
      write_data <= load_data;
    end
  end

  // CHECKS
  no_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0) load && held |-> write);

endmodule
