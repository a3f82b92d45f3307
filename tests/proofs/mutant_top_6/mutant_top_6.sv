// Proof that dpc_top mutant 6 changes no output: dmrs_corr of site 3 fed with a tap stream in sb_ order.
module mutant_top_6 (
  input  logic        clk,
  input  logic        rst,
  input  logic        tap_valid,
  input  logic [31:0] tap_data,
  input  logic [1:0]  tap_antenna,
  input  logic [21:0] tap_tag,
  input  logic        pilot_i,
  input  logic        pilot_q,
  input  logic        fetch,
  input  logic [1:0]  fetch_lane,
  input  logic [1:0]  fetch_hypothesis
);
  logic                corr_last, corr_complete, corr_complete_mutant;
  logic                sum_valid;
  logic [1:0]          sum_hypothesis, sum_antenna;
  logic [2*52-1:0]     sum_first, sum_second;
  logic [7:0]          fetch_first_low;
  logic [31:0]         fetch_second;
  logic signed [28:0]  product_i, product_q;

  dmrs_corr_shadow #(.NLANES (2)) u_corr (.*);

  logic [11:0] subcarrier;
  logic [3:0]  symbol;
  logic [4:0]  slot;
  logic        last;

  assign subcarrier = tap_tag[11:0];
  assign symbol = tap_tag[15:12];
  assign slot = tap_tag[20:16];
  assign last = tap_tag[21];

  // START IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // STREAM ORDER
  // The proof rests on the sb_ order of the interface document (Fronthaul stream, Symbol buffer stream).
  // The antennas of a subcarrier come in turn from 0 to 3, the subcarriers of a symbol from 0 up, a
  // symbol has at least 2 PRBs, and after a reset the stream starts at a symbol's first RE. A symbol
  // may also break off after any RE and the stream go on at a symbol's first RE, as after beats that
  // the ingress drops.
  logic        seen;
  logic [11:0] seen_subcarrier;
  logic [3:0]  seen_symbol;
  logic [4:0]  seen_slot;
  logic [1:0]  seen_antenna;
  logic        seen_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (tap_valid) begin
      seen <= 1'b1;
      seen_subcarrier <= subcarrier;
      seen_symbol <= symbol;
      seen_slot <= slot;
      seen_antenna <= tap_antenna;
      seen_last <= last;
    end
  end

  logic symbol_start, next_antenna, next_subcarrier;

`ifdef FAIL_DEMO
  // A symbol that may start at subcarrier 4 and end anywhere gives a counterexample.
  assign symbol_start = (subcarrier == 12'd0 || subcarrier == 12'd4) && tap_antenna == 2'd0;
`else
  assign symbol_start = subcarrier == 12'd0 && tap_antenna == 2'd0;
`endif
  assign next_antenna = subcarrier == seen_subcarrier && tap_antenna == seen_antenna + 2'd1 &&
                        symbol == seen_symbol && slot == seen_slot && last == seen_last;
  assign next_subcarrier = subcarrier == seen_subcarrier + 12'd1 && tap_antenna == 2'd0 &&
                           symbol == seen_symbol && slot == seen_slot;

  always_comb begin
    if (!rst && tap_valid) begin
      if (!seen || (seen_last && seen_antenna == 2'd3))
        assume (symbol_start);
      else if (seen_antenna != 2'd3)
        assume (symbol_start || next_antenna);
      else
        assume (symbol_start || next_subcarrier);
`ifndef FAIL_DEMO
      if (last)
        assume (subcarrier >= 12'd23);
`endif
    end
  end

  // PROPERTY
  always_comb
    if (!first)
      assert (corr_complete == corr_complete_mutant);
endmodule
