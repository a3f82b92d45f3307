// DMRS pilot generator from the NR Gold sequence.
module dmrs_pilot (
  // gated core clock and restart
  input  logic        clk,
  input  logic        rst,

  // tap of the symbol buffer stream
  input  logic        tap_valid,
  input  logic [1:0]  tap_antenna,
  input  logic [21:0] tap_tag,

  // scrambling identity, taken at each slot start
  input  logic [15:0] cfg_nid,
  input  logic        slot_start,

  // pilot bits c(2m) and c(2m + 1) of the tap RE's subcarrier 2m
  output logic        pilot_i,
  output logic        pilot_q
);

  localparam int WARMUP_CYCLES = 200;

  // TAP FIELDS
  logic [11:0] subcarrier;
  logic [3:0]  symbol;
  logic [4:0]  slot;
  logic        symbol_begins;
  logic        start;
  logic        advance;

  assign subcarrier = tap_tag[11:0];
  assign symbol = tap_tag[15:12];
  assign slot = tap_tag[20:16];
  assign symbol_begins = tap_valid && tap_antenna == 2'd0 && subcarrier == 12'd0;

  // The sequence for symbol 2 or 11 is started by the first RE of the symbol before it.
  assign start = symbol_begins && (symbol == 4'd1 || symbol == 4'd10);

  // SCRAMBLING IDENTITY
  logic [15:0] nid;

  always_ff @(posedge clk) begin
    if (rst) begin
      nid <= '0;
    end else if (slot_start) begin
      nid <= cfg_nid;
    end
  end

  // C_INIT
  logic [3:0]  dmrs_symbol;
  logic [8:0]  symbol_index;
  logic [13:0] identity_factor;
  logic [13:0] product_low;
  logic [6:0]  product_high;
  logic [13:0] product;
  logic [2:0]  product_step;
  logic        load;

  // Only the product modulo 2^14 is needed, since it is scaled by 2^17 in a 31-bit value.
  // It is formed from two partial products over two cycles.
  assign identity_factor = {nid[12:0], 1'b1};

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_index <= 9'(14 * slot) + 9'(symbol) + 9'd2;
      dmrs_symbol <= symbol + 4'd1;
    end
    product_low <= 14'(symbol_index * identity_factor[6:0]);
    product_high <= 7'(symbol_index * identity_factor[13:7]);
    product <= product_low + {product_high, 7'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_step <= '0;
    end else begin
      product_step <= {product_step[1:0], start};
    end
  end

  assign load = product_step[2];

  // GOLD SEQUENCE
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_eight;
  logic [30:0] x2_eight;
  logic [30:0] x1_two;
  logic [30:0] x2_two;
  logic [7:0]  warmup;

  always_comb begin
    x1_eight = x1;
    x2_eight = x2;
    for (int i = 0; i < 8; i++) begin
      x1_eight = {x1_eight[3] ^ x1_eight[0], x1_eight[30:1]};
      x2_eight = {x2_eight[3] ^ x2_eight[2] ^ x2_eight[1] ^ x2_eight[0], x2_eight[30:1]};
    end
  end

  always_comb begin
    x1_two = x1;
    x2_two = x2;
    for (int i = 0; i < 2; i++) begin
      x1_two = {x1_two[3] ^ x1_two[0], x1_two[30:1]};
      x2_two = {x2_two[3] ^ x2_two[2] ^ x2_two[1] ^ x2_two[0], x2_two[30:1]};
    end
  end

  // Each even subcarrier of the DMRS symbol takes two bits, after its last antenna.
  assign advance = tap_valid && tap_antenna == 2'd3 && !subcarrier[0] && symbol == dmrs_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      warmup <= '0;
    end else if (load) begin
      warmup <= 8'(WARMUP_CYCLES);
    end else if (warmup != 8'd0) begin
      warmup <= warmup - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= {product, nid, 1'b0};
    end else if (warmup != 8'd0) begin
      x1 <= x1_eight;
      x2 <= x2_eight;
    end else if (advance) begin
      x1 <= x1_two;
      x2 <= x2_two;
    end
  end

  assign pilot_i = x1[0] ^ x2[0];
  assign pilot_q = x1[1] ^ x2[1];

endmodule
