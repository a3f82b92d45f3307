// Restart control of dpc_site's ring node, on which dpc_top mutant 104 depends to change no output.
`ifdef FAIL_DEMO
`define NODE ring_node_faulty
`else
`define NODE ring_node
`endif

module mutant_top_104 (
  input  logic        clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        core_rst_n,
  input  logic        core_site_en,
  input  logic        write_restart,
  input  logic        write_enabled,
  input  logic        corr_last,
  input  logic        nco_loaded,
  input  logic        st_error,
  input  logic [23:0] nco_freq,
  input  logic [23:0] nco_ramp,
  input  logic [3:0]  peak_delay,
  input  logic [1:0]  peak_point,
  input  logic        units_idle
);
  localparam logic [2:0] ENTER = 3'd0;

  logic rst_gated;
  logic fifo_restart;
  logic pass_enable;

  // The sby script cuts the settings crossing free, so the site's settings arrive at any time. The ring
  // side shares the core clock, since no property reads it.
  `NODE u_node (
    .ring_clk      (clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .core_site_en  (core_site_en),
    .rst_gated     (rst_gated),
    .st_restart    (),
    .fifo_restart  (fifo_restart),
    .pass_enable   (pass_enable),
    .write_restart (write_restart),
    .write_enabled (write_enabled),
    .cfg_kp        (),
    .cfg_ki        (),
    .cfg_seed      (),
    .seed_event    (),
    .cfg_nid       (),
    .corr_last     (corr_last),
    .nco_loaded    (nco_loaded),
    .st_error      (st_error),
    .nco_freq      (nco_freq),
    .nco_ramp      (nco_ramp),
    .peak_delay    (peak_delay),
    .peak_point    (peak_point),
    .units_idle    (units_idle),
    .st_idle       ()
  );

  // START IN RESET
  // The core reset stays free after the node's first reset, so resets at any point are covered.
  logic first = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (u_node.core_rst)
      started <= 1'b1;
  end

  always_comb
    if (first)
      assume (!core_rst_n);

  // WAITING FOR THE WRITE SIDE
  // From each fall of pass_enable until the node, in ENTER, has seen the write side in restart.
  logic enable_before = 1'b0;
  logic enable_fell;
  logic acknowledged;
  logic waiting = 1'b0;

  assign enable_fell = enable_before && !pass_enable;
  assign acknowledged = u_node.state == ENTER && u_node.write_in_restart && !u_node.core_rst;

  always_ff @(posedge clk) begin
    enable_before <= pass_enable;
    if (!started) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (waiting || enable_fell) && !acknowledged;
    end
  end

  // PROPERTY
  // The core side stays in restart until the write side has restarted after the enable fell, and while the
  // node waits in ENTER the write side is asked to restart with the enable low.
  always_comb begin
    if (started) begin
      if (waiting || enable_fell)
        assert (rst_gated);
      if (u_node.state == ENTER)
        assert (fifo_restart && !pass_enable);
    end
  end
endmodule
