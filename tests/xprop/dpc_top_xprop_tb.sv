module dpc_top_xprop_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic fh_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  initial forever #0.444444 core_clk = ~core_clk;
  initial forever #5.0 ring_clk = ~ring_clk;
  initial begin #0.37; forever #1.28 fh_clk[0] = ~fh_clk[0]; end
  initial begin #1.05; forever #1.2801 fh_clk[1] = ~fh_clk[1]; end
  initial begin #1.91; forever #1.2799 fh_clk[2] = ~fh_clk[2]; end
  initial begin #0.66; forever #1.2802 fh_clk[3] = ~fh_clk[3]; end

  // PORTS
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        fh_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [63:0] fh_tdata = 'x;
  logic [23:0] fh_tuser = 'x;
  logic        fh_tvalid = 1'b0;
  logic        fh_tlast = 1'b0;
  logic        fh_tready [4];
  logic [63:0] dmd_tdata;
  logic        dmd_tvalid;
  logic        dmd_tready = 1'b1;
  logic        dmd_tlast;
  logic [24:0] dmd_tuser;
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic        scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;

  dpc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fh_clk0    (fh_clk[0]),
    .fh_rst_n0  (fh_rst_n[0]),
    .fh0_tdata  (fh_tdata),
    .fh0_tvalid (fh_tvalid),
    .fh0_tready (fh_tready[0]),
    .fh0_tlast  (fh_tlast),
    .fh0_tuser  (fh_tuser),
    .fh_clk1    (fh_clk[1]),
    .fh_rst_n1  (fh_rst_n[1]),
    .fh1_tdata  (fh_tdata),
    .fh1_tvalid (fh_tvalid),
    .fh1_tready (fh_tready[1]),
    .fh1_tlast  (fh_tlast),
    .fh1_tuser  (fh_tuser),
    .fh_clk2    (fh_clk[2]),
    .fh_rst_n2  (fh_rst_n[2]),
    .fh2_tdata  (fh_tdata),
    .fh2_tvalid (fh_tvalid),
    .fh2_tready (fh_tready[2]),
    .fh2_tlast  (fh_tlast),
    .fh2_tuser  (fh_tuser),
    .fh_clk3    (fh_clk[3]),
    .fh_rst_n3  (fh_rst_n[3]),
    .fh3_tdata  (fh_tdata),
    .fh3_tvalid (fh_tvalid),
    .fh3_tready (fh_tready[3]),
    .fh3_tlast  (fh_tlast),
    .fh3_tuser  (fh_tuser),
    .dmd_tdata  (dmd_tdata),
    .dmd_tvalid (dmd_tvalid),
    .dmd_tready (dmd_tready),
    .dmd_tlast  (dmd_tlast),
    .dmd_tuser  (dmd_tuser),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESET LENGTHS
  // The minimum lengths of the specification, section Resets, unless a plusarg shortens one.
  real core_reset_ns = 40.0;
  real ring_reset_ns = 40.0;
  real fh_reset_ns = 20.48;
  int  unknown_count = 0;
  int  samples = 0;
  bit  core_checked = 1'b0;
  bit  ring_checked = 1'b0;
  bit  fh_checked = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("fh_reset_ns=%f", fh_reset_ns));
    // The design's assertions judge nothing before the first resets have acted
    $assertoff;
    fork
      begin #(core_reset_ns); core_rst_n = 1'b1; end
      begin #(ring_reset_ns); ring_rst_n = 1'b1; end
      begin #(fh_reset_ns); fh_rst_n = '{1'b1, 1'b1, 1'b1, 1'b1}; end
    join
    $asserton;
    #3000;
    if (samples == 0 || !core_checked || !ring_checked || !fh_checked) begin
      $display("ERROR no output was sampled after reset");
      unknown_count++;
    end
    if (unknown_count == 0)
      $display("control outputs known in all %0d samples after reset", samples);
    else
      $error("control outputs unknown in %0d of %0d samples after reset", unknown_count, samples);
    $finish;
  end

  // CHECKS
  // Each output is sampled on its own clock from the first edge after its reset ends.
  function automatic void report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("ERROR %0.3f ns: %s is unknown after reset", $realtime, name);
    end
    samples++;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      report_unknown("dmd_tvalid", dmd_tvalid);
      report_unknown("dmd_tlast", dmd_tlast);
      core_checked = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      for (int b = 0; b < 8; b++)
        report_unknown($sformatf("ring_out[%0d]", b), ring_out[b]);
      ring_checked = 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : fronthaul
    always @(posedge fh_clk[k]) begin
      if (fh_rst_n[k] === 1'b1 && core_rst_n === 1'b1) begin
        report_unknown($sformatf("fh%0d_tready", k), fh_tready[k]);
        fh_checked = 1'b1;
      end
    end
  end

endmodule
