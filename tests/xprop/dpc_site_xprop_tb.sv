module dpc_site_xprop_tb;

  localparam real CORE_PERIOD_NS = 0.833333;
  localparam real FH_PERIOD_NS = 2.56;
  localparam real RING_PERIOD_NS = 10.0;

  logic        fh_clk = 0;
  logic        fh_rst_n = 0;
  logic [63:0] fh_tdata = '0;
  logic        fh_tvalid = 0;
  logic        fh_tlast = 0;
  logic [23:0] fh_tuser = '0;
  logic        fh_tready;
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        core_gate_en = 1;
  logic        core_site_en = 0;
  logic        sb_valid;
  logic        sb_ready = 1;
  logic [31:0] sb_data;
  logic [1:0]  sb_antenna;
  logic [21:0] sb_tag;
  logic        ce_valid;
  logic [31:0] ce_data;
  logic [1:0]  ce_antenna;
  logic [12:0] ce_tag;
  logic        st_idle;
  logic        st_restart;
  logic        st_error;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dpc_site dut (
    .fh_clk       (fh_clk),
    .fh_rst_n     (fh_rst_n),
    .fh_tdata     (fh_tdata),
    .fh_tvalid    (fh_tvalid),
    .fh_tlast     (fh_tlast),
    .fh_tuser     (fh_tuser),
    .fh_tready    (fh_tready),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_gate_en (core_gate_en),
    .core_site_en (core_site_en),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready),
    .sb_data      (sb_data),
    .sb_antenna   (sb_antenna),
    .sb_tag       (sb_tag),
    .ce_valid     (ce_valid),
    .ce_data      (ce_data),
    .ce_antenna   (ce_antenna),
    .ce_tag       (ce_tag),
    .st_idle      (st_idle),
    .st_restart   (st_restart),
    .st_error     (st_error),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FH_PERIOD_NS / 2.0) fh_clk = ~fh_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  int  unknown_cycles = 0;
  int  checked_cycles = 0;
  bit  checking = 0;

  always @(posedge core_clk)
    if (checking) begin
      checked_cycles++;
      if ($isunknown({fh_tready, sb_valid, ce_valid, st_idle, st_restart, st_error, ring_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("unknown at %0.3f ns: fh_tready %b sb_valid %b ce_valid %b st_idle %b st_restart %b st_error %b ring_out %b",
                   $realtime, fh_tready, sb_valid, ce_valid, st_idle, st_restart, st_error, ring_out);
      end
    end

  // Every reset held from time 0 for its minimum length, as the specification gives it
  initial begin
    // The design's assertions judge nothing before the first resets have acted
    $assertoff;
    fork
      #40.0 core_rst_n = 1;
      #20.48 fh_rst_n = 1;
      #40.0 ring_rst_n = 1;
    join

    // Synchronizers, restart and the ring's first full transfer
    #100.0;
    $asserton;
    checking = 1;
    #400.0;

    // Site enabled, then a few beats that the ingress drops until a slot start
    core_site_en = 1;
    #400.0;
    repeat (8) begin
      @(posedge fh_clk);
      fh_tvalid <= 1;
      fh_tuser <= 24'h000005;
    end
    @(posedge fh_clk);
    fh_tvalid <= 0;
    #400.0;

    if (unknown_cycles == 0 && checked_cycles > 1000)
      $display("control outputs known in all %0d core cycles after reset", checked_cycles);
    else
      $error("control outputs unknown in %0d of %0d core cycles after reset", unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
