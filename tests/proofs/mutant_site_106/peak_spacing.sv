// Invariant for dpc_site mutant 106: peak readouts at least 13 cycles apart, correlator and loop as wired in dpc_site.
module peak_spacing #(
  parameter int NLANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_start,
  input  logic [7:0]  cfg_kp,
  input  logic [7:0]  cfg_ki,
  input  logic        tap_valid,
  input  logic [31:0] tap_data,
  input  logic [1:0]  tap_antenna,
  input  logic [21:0] tap_tag,
  input  logic        pilot_i,
  input  logic        pilot_q
);
  logic                   corr_last;
  logic                   corr_complete;
  logic                   sum_valid;
  logic [1:0]             sum_hypothesis;
  logic [1:0]             sum_antenna;
  logic [NLANES*52-1:0]   sum_first;
  logic [NLANES*52-1:0]   sum_second;
  logic                   fetch;
  logic [1:0]             fetch_lane;
  logic [1:0]             fetch_hypothesis;
  logic [7:0]             fetch_first_low;
  logic [31:0]            fetch_second;
  logic signed [28:0]     product_i;
  logic signed [28:0]     product_q;
  logic                   peak_readout;

  // The tap stream is free: no order of the interface document is assumed.
  dmrs_corr #(
    .NLANES (NLANES)
  ) u_corr (
    .clk              (clk),
    .rst              (rst),
    .tap_valid        (tap_valid),
    .tap_data         (tap_data),
    .tap_antenna      (tap_antenna),
    .tap_tag          (tap_tag),
    .pilot_i          (pilot_i),
    .pilot_q          (pilot_q),
    .corr_last        (corr_last),
    .corr_complete    (corr_complete),
    .sum_valid        (sum_valid),
    .sum_hypothesis   (sum_hypothesis),
    .sum_antenna      (sum_antenna),
    .sum_first        (sum_first),
    .sum_second       (sum_second),
    .fetch            (fetch),
    .fetch_lane       (fetch_lane),
    .fetch_hypothesis (fetch_hypothesis),
    .fetch_first_low  (fetch_first_low),
    .fetch_second     (fetch_second),
    .product_i        (product_i),
    .product_q        (product_q)
  );

  freq_loop_shadow #(
    .NLANES (NLANES)
  ) u_loop (
    .clk               (clk),
    .rst               (rst),
    .slot_start        (slot_start),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .corr_last         (corr_last),
    .corr_complete     (corr_complete),
    .sum_valid         (sum_valid),
    .sum_hypothesis    (sum_hypothesis),
    .sum_antenna       (sum_antenna),
    .sum_first         (sum_first),
    .sum_second        (sum_second),
    .fetch             (fetch),
    .fetch_lane        (fetch_lane),
    .fetch_hypothesis  (fetch_hypothesis),
    .fetch_first_low   (fetch_first_low),
    .fetch_second      (fetch_second),
    .product_i         (product_i),
    .product_q         (product_q),
    .loop_valid        (),
    .loop_dfreq        (),
    .loop_delta        (),
    .loop_dramp        (),
    .peak_delay        (),
    .peak_point        (),
    .peak_readout      (peak_readout)
  );

  // START IN RESET
  // Reset and every input stay free after the first cycle, so resets in mid-readout are covered.
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (rst);

  // SPACING
`ifdef FAIL_DEMO
  // One cycle more than the readout control allows must give a counterexample.
  localparam int SPACING = 14;
`else
  localparam int SPACING = 13;
`endif

  logic [15:1] recent;                                 // recent[k]: a readout k cycles ago

  always_ff @(posedge clk) begin
    if (first) begin
      recent <= '0;
    end else begin
      recent <= {recent[14:1], peak_readout};
    end
  end

  // PROPERTY
  always_comb
    if (!first && peak_readout)
      assert (recent[SPACING-1:1] == '0);
endmodule
