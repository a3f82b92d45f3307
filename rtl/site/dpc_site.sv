// Site partition: ingress, derotator, pilots, correlator, loop, estimator and ring node.
module dpc_site #(
  parameter int NLANES = 2
) (
  // fronthaul
  input  logic        fh_clk,
  input  logic        fh_rst_n,
  input  logic [63:0] fh_tdata,
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic [23:0] fh_tuser,
  output logic        fh_tready,

  // core clock, reset and control from the top
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_gate_en,
  input  logic        core_site_en,

  // symbol buffer stream
  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [31:0] sb_data,
  output logic [1:0]  sb_antenna,
  output logic [21:0] sb_tag,

  // estimate stream
  output logic        ce_valid,
  output logic [31:0] ce_data,
  output logic [1:0]  ce_antenna,
  output logic [12:0] ce_tag,

  // status
  output logic        st_idle,
  output logic        st_restart,
  output logic        st_error,

  // control ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCK GATES
  logic clk;
  logic node_clk;

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  // RING NODE
  logic        rst;
  logic        fifo_restart;
  logic        pass_enable;
  logic        write_restart;
  logic        write_enabled;
  logic [7:0]  cfg_kp;
  logic [7:0]  cfg_ki;
  logic [15:0] cfg_seed;
  logic        seed_event;
  logic [15:0] cfg_nid;
  logic        corr_last;
  logic        nco_loaded;
  logic [23:0] nco_freq;
  logic [23:0] nco_ramp;
  logic [3:0]  peak_delay;
  logic [1:0]  peak_point;
  logic        units_idle;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .clk           (node_clk),
    .core_rst_n    (core_rst_n),
    .core_site_en  (core_site_en),
    .rst_gated     (rst),
    .st_restart    (st_restart),
    .fifo_restart  (fifo_restart),
    .pass_enable   (pass_enable),
    .write_restart (write_restart),
    .write_enabled (write_enabled),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .cfg_seed      (cfg_seed),
    .seed_event    (seed_event),
    .cfg_nid       (cfg_nid),
    .corr_last     (corr_last),
    .nco_loaded    (nco_loaded),
    .st_error      (st_error),
    .nco_freq      (nco_freq),
    .nco_ramp      (nco_ramp),
    .peak_delay    (peak_delay),
    .peak_point    (peak_point),
    .units_idle    (units_idle),
    .st_idle       (st_idle)
  );

  // INGRESS
  logic        re_valid;
  logic        re_ready;
  logic [31:0] re_data;
  logic [1:0]  re_antenna;
  logic [21:0] re_tag;
  logic        ingress_idle;

  fh_ingress u_ingress (
    .fh_clk        (fh_clk),
    .fh_rst_n      (fh_rst_n),
    .fh_tdata      (fh_tdata),
    .fh_tvalid     (fh_tvalid),
    .fh_tlast      (fh_tlast),
    .fh_tuser      (fh_tuser),
    .fh_tready     (fh_tready),
    .clk           (clk),
    .rst           (rst),
    .fifo_restart  (fifo_restart),
    .pass_enable   (pass_enable),
    .write_restart (write_restart),
    .write_enabled (write_enabled),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_antenna    (re_antenna),
    .re_tag        (re_tag),
    .st_error      (st_error),
    .idle          (ingress_idle)
  );

  // DEROTATOR
  logic        loop_valid;
  logic [23:0] loop_dfreq;
  logic [23:0] loop_delta;
  logic [23:0] loop_dramp;
  logic        slot_start;
  logic        derotator_idle;

  derotator u_derotator (
    .clk          (clk),
    .rst          (rst),
    .re_valid     (re_valid),
    .re_ready     (re_ready),
    .re_data      (re_data),
    .re_antenna   (re_antenna),
    .re_tag       (re_tag),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready),
    .sb_data      (sb_data),
    .sb_antenna   (sb_antenna),
    .sb_tag       (sb_tag),
    .loop_valid   (loop_valid),
    .loop_dfreq   (loop_dfreq),
    .loop_delta   (loop_delta),
    .loop_dramp   (loop_dramp),
    .cfg_seed     (cfg_seed),
    .seed_event   (seed_event),
    .slot_start   (slot_start),
    .nco_loaded   (nco_loaded),
    .nco_freq     (nco_freq),
    .nco_ramp     (nco_ramp),
    .idle         (derotator_idle)
  );

  // TAP
  logic tap_valid;

  assign tap_valid = sb_valid && sb_ready;

  // PILOTS
  logic pilot_i;
  logic pilot_q;

  dmrs_pilot u_pilot (
    .clk         (clk),
    .rst         (rst),
    .tap_valid   (tap_valid),
    .tap_antenna (sb_antenna),
    .tap_tag     (sb_tag),
    .cfg_nid     (cfg_nid),
    .slot_start  (slot_start),
    .pilot_i     (pilot_i),
    .pilot_q     (pilot_q)
  );

  // CORRELATOR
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

  dmrs_corr #(
    .NLANES (NLANES)
  ) u_corr (
    .clk              (clk),
    .rst              (rst),
    .tap_valid        (tap_valid),
    .tap_data         (sb_data),
    .tap_antenna      (sb_antenna),
    .tap_tag          (sb_tag),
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

  // FREQUENCY LOOP
  freq_loop #(
    .NLANES (NLANES)
  ) u_loop (
    .clk              (clk),
    .rst              (rst),
    .slot_start       (slot_start),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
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
    .product_q        (product_q),
    .loop_valid       (loop_valid),
    .loop_dfreq       (loop_dfreq),
    .loop_delta       (loop_delta),
    .loop_dramp       (loop_dramp),
    .peak_delay       (peak_delay),
    .peak_point       (peak_point)
  );

  // ESTIMATOR
  logic estimator_idle;

  chan_est u_estimator (
    .clk         (clk),
    .rst         (rst),
    .tap_valid   (tap_valid),
    .tap_data    (sb_data),
    .tap_antenna (sb_antenna),
    .tap_tag     (sb_tag),
    .pilot_i     (pilot_i),
    .pilot_q     (pilot_q),
    .ce_valid    (ce_valid),
    .ce_data     (ce_data),
    .ce_antenna  (ce_antenna),
    .ce_tag      (ce_tag),
    .idle        (estimator_idle)
  );

  // The derotator holds its input from the last RE of symbol 11 until the loop update, so its idle
  // flag also covers the loop.
  assign units_idle = ingress_idle && derotator_idle && estimator_idle;

  // SCAN
  // The chains are stitched after placement, so the outputs are tied off until then.
  assign scan_out = '0;

endmodule
