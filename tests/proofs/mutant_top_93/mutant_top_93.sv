// Proof that dpc_top mutant 93 changes no output: one site's buffers and transport stage as wired in dpc_top.
module mutant_top_93 (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               sb_valid,
  input  logic [31:0]        sb_data,
  input  logic [1:0]         sb_antenna,
  input  logic [21:0]        sb_tag,
  input  logic [1:0][127:0]  symbol_read_data,
  input  logic               ce_valid,
  input  logic [31:0]        ce_data,
  input  logic [1:0]         ce_antenna,
  input  logic [12:0]        ce_tag,
  input  logic [127:0]       estimate_read_data,
  input  logic               consume,
  input  logic               consume_far
);
  logic               sb_ready;
  logic [1:0]         symbol_enable, symbol_write;
  logic [1:0][7:0]    symbol_address;
  logic [1:0][127:0]  symbol_write_data;
  logic               estimate_read, estimate_read_direct;
  logic [7:0]         estimate_read_address;
  logic [4:0]         estimate_read_slot_direct, estimate_read_slot_refill;
  logic               word_valid, word_direct;
  logic [127:0]       word, estimate;
  logic [21:0]        word_tag;
  logic [7:0]         word_age;
  logic               estimate_enable, estimate_write;
  logic [7:0]         estimate_address;
  logic [127:0]       estimate_write_data;
  logic               estimate_stale, estimate_stale_mutant;
  logic               ready_valid;
  logic [4:0]         ready_slot;

  // SITE BUFFERS
  // The SRAM read data, the estimates and the consume pulses are free inputs, as are reset and clear
  // after the first cycle.
  sbuf_ctrl u_sbuf_ctrl (
    .clk (clk), .rst (rst), .clear (clear),
    .sb_valid (sb_valid), .sb_ready (sb_ready), .sb_data (sb_data), .sb_antenna (sb_antenna), .sb_tag (sb_tag),
    .sram_enable (symbol_enable), .sram_write (symbol_write), .sram_address (symbol_address),
    .sram_write_data (symbol_write_data), .sram_read_data (symbol_read_data),
    .estimate_read (estimate_read), .estimate_address (estimate_read_address),
    .estimate_direct (estimate_read_direct), .estimate_slot_direct (estimate_read_slot_direct),
    .estimate_slot_refill (estimate_read_slot_refill),
    .word_valid (word_valid), .word (word), .word_tag (word_tag), .word_age (word_age),
    .word_direct (word_direct), .consume (consume_far)
  );

  cest_ctrl_shadow u_cest_ctrl (
    .clk (clk), .rst (rst), .clear (clear),
    .ce_valid (ce_valid), .ce_data (ce_data), .ce_antenna (ce_antenna), .ce_tag (ce_tag),
    .sram_enable (estimate_enable), .sram_write (estimate_write), .sram_address (estimate_address),
    .sram_write_data (estimate_write_data), .sram_read_data (estimate_read_data),
    .read (estimate_read), .read_address (estimate_read_address), .read_direct (estimate_read_direct),
    .read_slot_direct (estimate_read_slot_direct), .read_slot_refill (estimate_read_slot_refill),
    .read_data (estimate), .read_stale (estimate_stale), .read_stale_mutant (estimate_stale_mutant),
    .ready_valid (ready_valid), .ready_slot (ready_slot)
  );

  // TRANSPORT STAGES
  logic arrive_valid, arrive_stale, arrive_stale_mutant;

  transport_stage u_transport (
    .clk (clk), .rst (rst), .clear (clear),
    .word_valid_in (word_valid), .word_in (word), .estimate_in (estimate), .stale_in (estimate_stale),
    .tag_in (word_tag), .age_in (word_age), .direct_in (word_direct),
    .word_valid_out (arrive_valid), .word_out (), .estimate_out (), .stale_out (arrive_stale),
    .tag_out (), .age_out (), .direct_out (), .consume_in (consume), .consume_out ()
  );

  transport_stage u_transport_mutant (
    .clk (clk), .rst (rst), .clear (clear),
    .word_valid_in (word_valid), .word_in (word), .estimate_in (estimate), .stale_in (estimate_stale_mutant),
    .tag_in (word_tag), .age_in (word_age), .direct_in (word_direct),
    .word_valid_out (), .word_out (), .estimate_out (), .stale_out (arrive_stale_mutant),
    .tag_out (), .age_out (), .direct_out (), .consume_in (consume), .consume_out ()
  );

  // START IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // PROPERTY
  // The stale flag is read only by site_ctrl, as arrive_valid & arrive_stale, so the proof compares it
  // only while arrive_valid is high.
`ifdef FAIL_DEMO
  // A reader of cest_ctrl's flag itself, one cycle later, sees the mutant's extra loads.
  always_comb
    if (!first)
      assert (!arrive_valid || estimate_stale == estimate_stale_mutant);
`else
  always_comb
    if (!first)
      assert (!arrive_valid || arrive_stale == arrive_stale_mutant);
`endif
endmodule
