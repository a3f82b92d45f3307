// Byte stage of a control ring node with a register access port.
module ring_stage (
  // ring clock and its synchronized reset
  input  logic       clk,
  input  logic       rst,

  // bytes from the previous node and to the next one
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  // register file of this node, read combinationally from reg_address
  output logic       reg_write,
  output logic [7:0] reg_address,
  output logic [7:0] reg_write_data,
  input  logic [7:0] reg_read_data
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] DATA    = 2'd2;

  logic [1:0] position;
  logic       target;
  logic       write;
  logic [7:0] header;

  // HEADER DECODE
  logic       header_start;
  logic       header_done;
  logic [2:0] header_hops;

  assign header_start = ring_in[7];
  assign header_done = ring_in[5];
  assign header_hops = ring_in[2:0];

  always_comb begin
    header = ring_in;
    if (!header_done) begin
      if (header_hops == 3'd0) begin
        header[5] = 1'b1;
      end else begin
        header[2:0] = header_hops - 3'd1;
      end
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= IDLE;
      target <= 1'b0;
      write <= 1'b0;
      reg_address <= '0;
    end else begin
      case (position)
        IDLE: begin
          if (header_start) begin
            position <= ADDRESS;
            target <= !header_done && header_hops == 3'd0;
            write <= ring_in[6];
          end
        end
        ADDRESS: begin
          position <= DATA;
          reg_address <= ring_in;
        end
        default: begin
          position <= IDLE;
          target <= 1'b0;
        end
      endcase
    end
  end

  // REGISTER ACCESS
  assign reg_write = position == DATA && target && write;
  assign reg_write_data = ring_in;

  // OUTPUT BYTE
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= '0;
    end else if (position == IDLE && header_start) begin
      ring_out <= header;
    end else if (position == DATA && target && !write) begin
      ring_out <= reg_read_data;
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
