module top_ports #(
  parameter real CORE_PERIOD_NS = 0.888888
);

  timeunit 1ns;
  timeprecision 1fs;

  import dpc_model_pkg::*;
  import top_bench_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real FH_PERIOD_NS = 2.56;
  localparam real RESET_NS = 40.0;
  localparam real FH_RESET_NS = 20.48;
  localparam int  MASTER = 0;

  // Ring addresses
  localparam bit [7:0] SITE_ENABLE = 8'h01;
  localparam bit [7:0] SITE_ACTIVE = 8'h02;
  localparam bit [7:0] LATE_COUNT = 8'h03;
  localparam bit [7:0] COMBINE_LATENCY = 8'h04;
  localparam bit [7:0] MISMATCH_COUNT = 8'h06;
  localparam bit [7:0] OVERRUN_COUNT = 8'h07;
  localparam bit [7:0] LOOP_KP = 8'h01;
  localparam bit [7:0] LOOP_KI = 8'h02;
  localparam bit [7:0] SEED_LO = 8'h03;
  localparam bit [7:0] SEED_HI = 8'h04;
  localparam bit [7:0] SCRAMBLE_ID_LO = 8'h05;
  localparam bit [7:0] SCRAMBLE_ID_HI = 8'h06;

  // CLOCKS AND PORTS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        fh_clk0 = 1'b0;
  logic        fh_clk1 = 1'b0;
  logic        fh_clk2 = 1'b0;
  logic        fh_clk3 = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        fh_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [63:0] fh_tdata [4];
  logic        fh_tvalid [4];
  logic        fh_tready [4];
  logic        fh_tlast [4];
  logic [23:0] fh_tuser [4];
  logic [63:0] dmd_tdata;
  logic        dmd_tvalid;
  logic        dmd_tready = 1'b1;
  logic        dmd_tlast;
  logic [24:0] dmd_tuser;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic [79:0] scan_out;
  longint      core_cycle = 0;
  bit          running = 1'b1;

  dpc_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .fh_clk0 (fh_clk0), .fh_rst_n0 (fh_rst_n[0]), .fh0_tdata (fh_tdata[0]), .fh0_tvalid (fh_tvalid[0]),
    .fh0_tready (fh_tready[0]), .fh0_tlast (fh_tlast[0]), .fh0_tuser (fh_tuser[0]),
    .fh_clk1 (fh_clk1), .fh_rst_n1 (fh_rst_n[1]), .fh1_tdata (fh_tdata[1]), .fh1_tvalid (fh_tvalid[1]),
    .fh1_tready (fh_tready[1]), .fh1_tlast (fh_tlast[1]), .fh1_tuser (fh_tuser[1]),
    .fh_clk2 (fh_clk2), .fh_rst_n2 (fh_rst_n[2]), .fh2_tdata (fh_tdata[2]), .fh2_tvalid (fh_tvalid[2]),
    .fh2_tready (fh_tready[2]), .fh2_tlast (fh_tlast[2]), .fh2_tuser (fh_tuser[2]),
    .fh_clk3 (fh_clk3), .fh_rst_n3 (fh_rst_n[3]), .fh3_tdata (fh_tdata[3]), .fh3_tvalid (fh_tvalid[3]),
    .fh3_tready (fh_tready[3]), .fh3_tlast (fh_tlast[3]), .fh3_tuser (fh_tuser[3]),
    .dmd_tdata (dmd_tdata), .dmd_tvalid (dmd_tvalid), .dmd_tready (dmd_tready), .dmd_tlast (dmd_tlast),
    .dmd_tuser (dmd_tuser),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_in (ring_in), .ring_out (ring_out),
    .scan_en (1'b0), .scan_in (80'd0), .scan_out (scan_out)
  );

  fronthaul_source #(.SITE (0)) u_source0 (.clk (fh_clk0), .tdata (fh_tdata[0]), .tvalid (fh_tvalid[0]),
                                           .tready (fh_tready[0]), .tlast (fh_tlast[0]), .tuser (fh_tuser[0]));
  fronthaul_source #(.SITE (1)) u_source1 (.clk (fh_clk1), .tdata (fh_tdata[1]), .tvalid (fh_tvalid[1]),
                                           .tready (fh_tready[1]), .tlast (fh_tlast[1]), .tuser (fh_tuser[1]));
  fronthaul_source #(.SITE (2)) u_source2 (.clk (fh_clk2), .tdata (fh_tdata[2]), .tvalid (fh_tvalid[2]),
                                           .tready (fh_tready[2]), .tlast (fh_tlast[2]), .tuser (fh_tuser[2]));
  fronthaul_source #(.SITE (3)) u_source3 (.clk (fh_clk3), .tdata (fh_tdata[3]), .tvalid (fh_tvalid[3]),
                                           .tready (fh_tready[3]), .tlast (fh_tlast[3]), .tuser (fh_tuser[3]));

  ring_driver ring (.clk (ring_clk), .rst_n (ring_rst_n), .ring_in (ring_in), .ring_out (ring_out));

  // The fronthaul clocks are a few ppm apart and start at different phases.
  localparam real PPM [4] = '{-60.0, 35.0, 90.0, -20.0};
  localparam real PHASE_NS [4] = '{0.37, 1.21, 0.83, 2.05};

  initial begin
    fork
      while (running) #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      while (running) #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      begin #(PHASE_NS[0]); while (running) #(FH_PERIOD_NS * (1.0 + PPM[0] * 1.0e-6) / 2.0) fh_clk0 = ~fh_clk0; end
      begin #(PHASE_NS[1]); while (running) #(FH_PERIOD_NS * (1.0 + PPM[1] * 1.0e-6) / 2.0) fh_clk1 = ~fh_clk1; end
      begin #(PHASE_NS[2]); while (running) #(FH_PERIOD_NS * (1.0 + PPM[2] * 1.0e-6) / 2.0) fh_clk2 = ~fh_clk2; end
      begin #(PHASE_NS[3]); while (running) #(FH_PERIOD_NS * (1.0 + PPM[3] * 1.0e-6) / 2.0) fh_clk3 = ~fh_clk3; end
    join_none
  end

  always @(posedge core_clk)
    core_cycle++;

  // SET-UP
  // The design's assertions judge nothing before the first resets have acted. Every reset together, then each site's loop gains, seed and scrambling identity. The sources stand
  // at the given positions, and the bench starts them.
  task automatic power_up(input int prbs, input longint position [4]);
    $assertoff;
    allocation_prbs = prbs;
    for (int k = 0; k < 4; k++) begin
      trackers[k] = new(k, 2);
      source_reset(k, position[k]);
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int k = 0; k < 4; k++)
      fh_rst_n[k] = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int k = 0; k < 4; k++)
      fh_rst_n[k] = 1'b1;
    repeat (4) @(posedge ring_clk);
    $asserton;
    for (int k = 0; k < 4; k++) begin
      bit [15:0] seed = 16'($rtoi(site_doppler[k] * 65536.0) + 24 * k - 30);
      ring.write(k + 1, LOOP_KP, 8'h10);
      ring.write(k + 1, LOOP_KI, 8'h1C);
      ring.write(k + 1, SEED_LO, seed[7:0]);
      ring.write(k + 1, SEED_HI, seed[15:8]);
      ring.write(k + 1, SCRAMBLE_ID_LO, site_scramble_id[k][7:0]);
      ring.write(k + 1, SCRAMBLE_ID_HI, site_scramble_id[k][15:8]);
    end
  endtask

  task automatic set_enable(input bit [3:0] mask);
    ring.write(MASTER, SITE_ENABLE, {4'h0, mask});
  endtask

  task automatic read_master(input bit [7:0] address, output bit [7:0] value);
    ring.read(MASTER, address, value);
  endtask

  task automatic fh_reset_pulse(input int site);
    fh_rst_n[site] = 1'b0;
    #(FH_RESET_NS);
    fh_rst_n[site] = 1'b1;
  endtask

  // Output key with the slot counted on from the previous output's, as the bench's checker counts it
  function automatic longint output_key(longint previous_slot, bit [24:0] user, output longint slot);
    slot = previous_slot - 10;
    while (slot_tag(slot) != int'(user[20:16]))
      slot++;
    return word_key(slot, int'(user[15:12]), int'(user[11:0]));
  endfunction

  task automatic stop();
    bench_finished = 1;
    running = 1'b0;
  endtask

endmodule
