// Register stage halfway between a site's buffers and the centre.
module transport_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  // towards the centre
  input  logic         word_valid_in,
  input  logic [127:0] word_in,
  input  logic [127:0] estimate_in,
  input  logic         stale_in,
  input  logic [21:0]  tag_in,
  input  logic [7:0]   age_in,
  input  logic         direct_in,
  output logic         word_valid_out,
  output logic [127:0] word_out,
  output logic [127:0] estimate_out,
  output logic         stale_out,
  output logic [21:0]  tag_out,
  output logic [7:0]   age_out,
  output logic         direct_out,

  // back to the buffer
  input  logic         consume_in,
  output logic         consume_out
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_valid_out <= 1'b0;
      consume_out <= 1'b0;
    end else begin
      word_valid_out <= word_valid_in;
      consume_out <= consume_in;
    end
  end

  // TRANSPORT WORD
  // Loaded only with a valid word, which is all the centre reads, so that the stage takes a clock gate.
  always_ff @(posedge clk) begin
    if (word_valid_in) begin
      word_out <= word_in;
      estimate_out <= estimate_in;
      stale_out <= stale_in;
      tag_out <= tag_in;
      age_out <= age_in == 8'd255 ? age_in : age_in + 8'd1;
      direct_out <= direct_in;
    end
  end

endmodule
