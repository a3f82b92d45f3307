// Top level of the receiver with its four site partitions.
module dpc_top (
  // fronthaul of site 0
  input  logic        fh_clk0,
  input  logic        fh_rst_n0,
  input  logic [63:0] fh0_tdata,
  input  logic        fh0_tvalid,
  output logic        fh0_tready,
  input  logic        fh0_tlast,
  input  logic [23:0] fh0_tuser,

  // fronthaul of site 1
  input  logic        fh_clk1,
  input  logic        fh_rst_n1,
  input  logic [63:0] fh1_tdata,
  input  logic        fh1_tvalid,
  output logic        fh1_tready,
  input  logic        fh1_tlast,
  input  logic [23:0] fh1_tuser,

  // fronthaul of site 2
  input  logic        fh_clk2,
  input  logic        fh_rst_n2,
  input  logic [63:0] fh2_tdata,
  input  logic        fh2_tvalid,
  output logic        fh2_tready,
  input  logic        fh2_tlast,
  input  logic [23:0] fh2_tuser,

  // fronthaul of site 3
  input  logic        fh_clk3,
  input  logic        fh_rst_n3,
  input  logic [63:0] fh3_tdata,
  input  logic        fh3_tvalid,
  output logic        fh3_tready,
  input  logic        fh3_tlast,
  input  logic [23:0] fh3_tuser,

  // demodulator stream
  output logic [63:0] dmd_tdata,
  output logic        dmd_tvalid,
  input  logic        dmd_tready,
  output logic        dmd_tlast,
  output logic [24:0] dmd_tuser,

  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // control ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // scan
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out
);

  logic                 rst;
  logic                 top_clk;
  logic                 master_clk;
  logic [4:0]           enable_clk;
  logic [3:0]           site_gate_enable;
  logic                 top_gate_enable;
  logic [3:0]           site_gate_request;
  logic                 top_gate_request;
  logic [3:0]           site_enable;
  logic [3:0]           core_site_en;
  logic [5:0][7:0]      ring_chain;

  logic [3:0]           sb_valid;
  logic [3:0]           sb_ready;
  logic [3:0]           held_off;
  logic [3:0][31:0]     sb_data;
  logic [3:0][1:0]      sb_antenna;
  logic [3:0][21:0]     sb_tag;
  logic [3:0]           ce_valid;
  logic [3:0][31:0]     ce_data;
  logic [3:0][1:0]      ce_antenna;
  logic [3:0][12:0]     ce_tag;
  logic [3:0]           st_idle;
  logic [3:0]           st_restart;

  logic [3:0]           clear;
  logic [3:0]           active;
  logic [3:0]           joining;
  logic [3:0]           join_blocked;
  logic [3:0]           join_now;
  logic [3:0]           mismatch_drop;
  logic [3:0]           waiting;
  logic [3:0]           ready_valid;
  logic [3:0][4:0]      ready_slot;
  logic [7:0]           late_count;
  logic [7:0]           mismatch_count;
  logic [7:0]           overrun_count;

  logic [3:0]           arrive_valid;
  logic [3:0][127:0]    arrive_word;
  logic [3:0][127:0]    arrive_estimate;
  logic [3:0]           arrive_stale;
  logic [3:0][21:0]     arrive_tag;
  logic [3:0][7:0]      arrive_age;
  logic [3:0]           arrive_direct;
  logic [3:0]           consume;

  logic                 align_busy;
  logic                 beat_taken;
  logic                 output_holding;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic                 step_include;
  logic [127:0]         step_word;
  logic [127:0]         step_estimate;
  logic [21:0]          re_tag;
  logic [3:0]           re_sites;
  logic [7:0]           re_age;
  logic                 re_held;

  logic                 result_valid;
  logic [63:0]          result_data;
  logic                 result_last;
  logic [24:0]          result_user;
  logic [7:0]           result_age;
  logic                 result_held;
  logic                 combiner_busy;
  logic                 latency_valid;
  logic [7:0]           latency;

  // CLOCK GATES
  clock_gate u_top_gate (
    .clk         (core_clk),
    .enable      (top_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  clock_gate u_master_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (master_clk)
  );

  clock_gate u_enable_gate_site0 (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (enable_clk[0])
  );

  clock_gate u_enable_gate_site1 (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (enable_clk[1])
  );

  clock_gate u_enable_gate_site2 (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (enable_clk[2])
  );

  clock_gate u_enable_gate_site3 (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (enable_clk[3])
  );

  clock_gate u_enable_gate_top (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (enable_clk[4])
  );

  // RING MASTER
  assign ring_chain[0] = ring_in;
  assign ring_out = ring_chain[5];

  ring_master u_ring_master (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_chain[0]),
    .ring_out          (ring_chain[1]),
    .core_clk          (master_clk),
    .enable_clk        (enable_clk),
    .core_rst_n        (core_rst_n),
    .rst               (rst),
    .site_enable       (site_enable),
    .site_gate_request (site_gate_request),
    .top_gate_request  (top_gate_request),
    .site_gate_enable  (site_gate_enable),
    .top_gate_enable   (top_gate_enable),
    .site_active       (active),
    .late_count        (late_count),
    .mismatch_count    (mismatch_count),
    .overrun_count     (overrun_count),
    .latency_valid     (latency_valid),
    .latency           (latency)
  );

  // SITE PARTITIONS
  dpc_site u_site0 (
    .fh_clk       (fh_clk0),
    .fh_rst_n     (fh_rst_n0),
    .fh_tdata     (fh0_tdata),
    .fh_tvalid    (fh0_tvalid),
    .fh_tready    (fh0_tready),
    .fh_tlast     (fh0_tlast),
    .fh_tuser     (fh0_tuser),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_gate_en (site_gate_enable[0]),
    .core_site_en (core_site_en[0]),
    .sb_valid     (sb_valid[0]),
    .sb_ready     (sb_ready[0]),
    .sb_data      (sb_data[0]),
    .sb_antenna   (sb_antenna[0]),
    .sb_tag       (sb_tag[0]),
    .ce_valid     (ce_valid[0]),
    .ce_data      (ce_data[0]),
    .ce_antenna   (ce_antenna[0]),
    .ce_tag       (ce_tag[0]),
    .st_idle      (st_idle[0]),
    .st_restart   (st_restart[0]),
    .st_error     (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_chain[1]),
    .ring_out     (ring_chain[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  dpc_site u_site1 (
    .fh_clk       (fh_clk1),
    .fh_rst_n     (fh_rst_n1),
    .fh_tdata     (fh1_tdata),
    .fh_tvalid    (fh1_tvalid),
    .fh_tready    (fh1_tready),
    .fh_tlast     (fh1_tlast),
    .fh_tuser     (fh1_tuser),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_gate_en (site_gate_enable[1]),
    .core_site_en (core_site_en[1]),
    .sb_valid     (sb_valid[1]),
    .sb_ready     (sb_ready[1]),
    .sb_data      (sb_data[1]),
    .sb_antenna   (sb_antenna[1]),
    .sb_tag       (sb_tag[1]),
    .ce_valid     (ce_valid[1]),
    .ce_data      (ce_data[1]),
    .ce_antenna   (ce_antenna[1]),
    .ce_tag       (ce_tag[1]),
    .st_idle      (st_idle[1]),
    .st_restart   (st_restart[1]),
    .st_error     (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_chain[2]),
    .ring_out     (ring_chain[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  dpc_site u_site2 (
    .fh_clk       (fh_clk2),
    .fh_rst_n     (fh_rst_n2),
    .fh_tdata     (fh2_tdata),
    .fh_tvalid    (fh2_tvalid),
    .fh_tready    (fh2_tready),
    .fh_tlast     (fh2_tlast),
    .fh_tuser     (fh2_tuser),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_gate_en (site_gate_enable[2]),
    .core_site_en (core_site_en[2]),
    .sb_valid     (sb_valid[2]),
    .sb_ready     (sb_ready[2]),
    .sb_data      (sb_data[2]),
    .sb_antenna   (sb_antenna[2]),
    .sb_tag       (sb_tag[2]),
    .ce_valid     (ce_valid[2]),
    .ce_data      (ce_data[2]),
    .ce_antenna   (ce_antenna[2]),
    .ce_tag       (ce_tag[2]),
    .st_idle      (st_idle[2]),
    .st_restart   (st_restart[2]),
    .st_error     (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_chain[3]),
    .ring_out     (ring_chain[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  dpc_site u_site3 (
    .fh_clk       (fh_clk3),
    .fh_rst_n     (fh_rst_n3),
    .fh_tdata     (fh3_tdata),
    .fh_tvalid    (fh3_tvalid),
    .fh_tready    (fh3_tready),
    .fh_tlast     (fh3_tlast),
    .fh_tuser     (fh3_tuser),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_gate_en (site_gate_enable[3]),
    .core_site_en (core_site_en[3]),
    .sb_valid     (sb_valid[3]),
    .sb_ready     (sb_ready[3]),
    .sb_data      (sb_data[3]),
    .sb_antenna   (sb_antenna[3]),
    .sb_tag       (sb_tag[3]),
    .ce_valid     (ce_valid[3]),
    .ce_data      (ce_data[3]),
    .ce_antenna   (ce_antenna[3]),
    .ce_tag       (ce_tag[3]),
    .st_idle      (st_idle[3]),
    .st_restart   (st_restart[3]),
    .st_error     (),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_chain[4]),
    .ring_out     (ring_chain[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  // SITE BUFFERS
  for (genvar k = 0; k < 4; k++) begin : buffers
    logic [1:0]         symbol_enable;
    logic [1:0]         symbol_write;
    logic [1:0][7:0]    symbol_address;
    logic [1:0][127:0]  symbol_write_data;
    logic [1:0][127:0]  symbol_read_data;
    logic               estimate_enable;
    logic               estimate_write;
    logic [7:0]         estimate_address;
    logic [127:0]       estimate_write_data;
    logic [127:0]       estimate_read_data;
    logic               estimate_read;
    logic [7:0]         estimate_read_address;
    logic               estimate_read_direct;
    logic [4:0]         estimate_read_slot_direct;
    logic [4:0]         estimate_read_slot_refill;
    logic [6:0]         estimate_read_group_direct;
    logic [6:0]         estimate_read_group_refill;
    logic               estimate_stale;
    logic [127:0]       estimate;
    logic               word_valid;
    logic [127:0]       word;
    logic [21:0]        word_tag;
    logic [7:0]         word_age;
    logic               word_direct;
    logic               consume_far;
    logic               held_off_near;

    // The site's buffer is full while the partition offers an RE: the block holds off the site's stream. The
    // flag is registered here, beside the buffer, and again in align_ctrl.
    always_ff @(posedge top_clk) begin
      if (rst) begin
        held_off_near <= 1'b0;
      end else begin
        held_off_near <= sb_valid[k] && !sb_ready[k];
      end
    end

    assign held_off[k] = held_off_near;

    sbuf_ctrl u_sbuf_ctrl (
      .clk              (top_clk),
      .rst              (rst),
      .clear            (clear[k]),
      .sb_valid         (sb_valid[k]),
      .sb_ready         (sb_ready[k]),
      .sb_data          (sb_data[k]),
      .sb_antenna       (sb_antenna[k]),
      .sb_tag           (sb_tag[k]),
      .sram_enable      (symbol_enable),
      .sram_write       (symbol_write),
      .sram_address     (symbol_address),
      .sram_write_data  (symbol_write_data),
      .sram_read_data   (symbol_read_data),
      .estimate_read    (estimate_read),
      .estimate_address (estimate_read_address),
      .estimate_direct      (estimate_read_direct),
      .estimate_slot_direct (estimate_read_slot_direct),
      .estimate_slot_refill (estimate_read_slot_refill),
      .estimate_group_direct (estimate_read_group_direct),
      .estimate_group_refill (estimate_read_group_refill),
      .word_valid       (word_valid),
      .word             (word),
      .word_tag         (word_tag),
      .word_age         (word_age),
      .word_direct      (word_direct),
      .consume          (consume_far)
    );

    sram_256x128 u_sram_even (
      .clk        (top_clk),
      .test_enable (scan_en),
      .enable     (symbol_enable[0]),
      .write      (symbol_write[0]),
      .address    (symbol_address[0]),
      .write_data (symbol_write_data[0]),
      .read_data  (symbol_read_data[0])
    );

    sram_256x128 u_sram_odd (
      .clk        (top_clk),
      .test_enable (scan_en),
      .enable     (symbol_enable[1]),
      .write      (symbol_write[1]),
      .address    (symbol_address[1]),
      .write_data (symbol_write_data[1]),
      .read_data  (symbol_read_data[1])
    );

    cest_ctrl u_cest_ctrl (
      .clk             (top_clk),
      .rst             (rst),
      .clear           (clear[k]),
      .ce_valid        (ce_valid[k]),
      .ce_data         (ce_data[k]),
      .ce_antenna      (ce_antenna[k]),
      .ce_tag          (ce_tag[k]),
      .sram_enable     (estimate_enable),
      .sram_write      (estimate_write),
      .sram_address    (estimate_address),
      .sram_write_data (estimate_write_data),
      .sram_read_data  (estimate_read_data),
      .read            (estimate_read),
      .read_address    (estimate_read_address),
      .read_direct      (estimate_read_direct),
      .read_slot_direct (estimate_read_slot_direct),
      .read_slot_refill (estimate_read_slot_refill),
      .read_group_direct (estimate_read_group_direct),
      .read_group_refill (estimate_read_group_refill),
      .read_data       (estimate),
      .read_stale      (estimate_stale),
      .ready_valid     (ready_valid[k]),
      .ready_slot      (ready_slot[k])
    );

    sram_256x128 u_sram_estimate (
      .clk        (top_clk),
      .test_enable (scan_en),
      .enable     (estimate_enable),
      .write      (estimate_write),
      .address    (estimate_address),
      .write_data (estimate_write_data),
      .read_data  (estimate_read_data)
    );

    transport_stage u_transport (
      .clk            (top_clk),
      .rst            (rst),
      .clear          (clear[k]),
      .word_valid_in  (word_valid),
      .word_in        (word),
      .estimate_in    (estimate),
      .stale_in       (estimate_stale),
      .tag_in         (word_tag),
      .age_in         (word_age),
      .direct_in      (word_direct),
      .word_valid_out (arrive_valid[k]),
      .word_out       (arrive_word[k]),
      .estimate_out   (arrive_estimate[k]),
      .stale_out      (arrive_stale[k]),
      .tag_out        (arrive_tag[k]),
      .age_out        (arrive_age[k]),
      .direct_out     (arrive_direct[k]),
      .consume_in     (consume[k]),
      .consume_out    (consume_far)
    );
  end

  // SITE CONTROL
  site_ctrl u_site_ctrl (
    .clk               (top_clk),
    .rst               (rst),
    .site_enable       (site_enable),
    .st_idle           (st_idle),
    .st_restart        (st_restart),
    .core_site_en      (core_site_en),
    .clear             (clear),
    .active            (active),
    .joining           (joining),
    .join_blocked      (join_blocked),
    .ready_valid       (ready_valid),
    .ready_slot        (ready_slot),
    .join_now              (join_now),
    .mismatch_drop     (mismatch_drop),
    .waiting           (waiting),
    .stale_arrival     (arrive_valid & arrive_stale),
    .combine_busy      (align_busy || combiner_busy),
    .output_holding    (output_holding),
    .site_gate_request (site_gate_request),
    .top_gate_request  (top_gate_request),
    .late_count        (late_count),
    .mismatch_count    (mismatch_count),
    .overrun_count     (overrun_count)
  );

  // ALIGNMENT
  align_ctrl u_align_ctrl (
    .clk             (top_clk),
    .rst             (rst),
    .clear           (clear),
    .arrive_valid    (arrive_valid),
    .arrive_word     (arrive_word),
    .arrive_estimate (arrive_estimate),
    .arrive_tag      (arrive_tag),
    .arrive_age      (arrive_age),
    .arrive_direct   (arrive_direct),
    .held_off        (held_off),
    .consume         (consume),
    .active          (active),
    .joining         (joining),
    .join_blocked    (join_blocked),
    .ready_valid     (ready_valid),
    .ready_slot      (ready_slot),
    .join_now            (join_now),
    .mismatch_drop   (mismatch_drop),
    .waiting         (waiting),
    .beat_taken      (beat_taken),
    .busy            (align_busy),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_include    (step_include),
    .step_word       (step_word),
    .step_estimate   (step_estimate),
    .re_tag          (re_tag),
    .re_sites        (re_sites),
    .re_age          (re_age),
    .re_held         (re_held)
  );

  // COMBINER
  combiner u_combiner (
    .clk           (top_clk),
    .rst           (rst),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_include  (step_include),
    .step_word     (step_word),
    .step_estimate (step_estimate),
    .re_tag        (re_tag),
    .re_sites      (re_sites),
    .re_age        (re_age),
    .re_held       (re_held),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_user   (result_user),
    .result_age    (result_age),
    .result_held   (result_held),
    .busy          (combiner_busy)
  );

  // DEMODULATOR OUTPUT
  out_if u_out_if (
    .clk           (top_clk),
    .rst           (rst),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_user   (result_user),
    .result_age    (result_age),
    .result_held   (result_held),
    .dmd_tdata     (dmd_tdata),
    .dmd_tvalid    (dmd_tvalid),
    .dmd_tready    (dmd_tready),
    .dmd_tlast     (dmd_tlast),
    .dmd_tuser     (dmd_tuser),
    .beat_taken    (beat_taken),
    .holding       (output_holding),
    .latency_valid (latency_valid),
    .latency       (latency)
  );

  // SCAN
  // The top's own chains on bits 64 to 79 are stitched after placement.
  assign scan_out[79:64] = '0;

endmodule
