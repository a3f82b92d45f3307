// Fronthaul ingress with its clock-crossing FIFO of 16 beats.
module fh_ingress (
  // fronthaul clock, raw reset and stream
  input  logic        fh_clk,
  input  logic        fh_rst_n,
  input  logic [63:0] fh_tdata,
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic [23:0] fh_tuser,
  output logic        fh_tready,

  // gated core clock and restart
  input  logic        clk,
  input  logic        rst,

  // FIFO restart handshake and enable with the ring node
  input  logic        fifo_restart,
  input  logic        pass_enable,
  output logic        write_restart,
  output logic        write_enabled,

  // RE stream to the derotator
  output logic        re_valid,
  input  logic        re_ready,
  output logic [31:0] re_data,
  output logic [1:0]  re_antenna,
  output logic [21:0] re_tag,

  // status
  output logic        st_error,
  output logic        idle
);

  localparam int ENTRIES = 8;
  localparam int INDEX = $clog2(ENTRIES);

  logic [INDEX:0]            write_pointer;
  logic [INDEX:0]            read_pointer;
  logic [3:0]                error_count;
  logic [ENTRIES-1:0][63:0]  entry_low;
  logic [ENTRIES-1:0][63:0]  entry_high;
  logic [ENTRIES-1:0][21:0]  entry_tag;
  logic [ENTRIES-1:0]        entry_half;

  fh_ingress_write #(
    .ENTRIES (ENTRIES)
  ) u_write (
    .fh_clk        (fh_clk),
    .fh_rst_n      (fh_rst_n),
    .fh_tdata      (fh_tdata),
    .fh_tvalid     (fh_tvalid),
    .fh_tlast      (fh_tlast),
    .fh_tuser      (fh_tuser),
    .fh_tready     (fh_tready),
    .fifo_restart  (fifo_restart),
    .pass_enable   (pass_enable),
    .write_restart (write_restart),
    .write_enabled (write_enabled),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .error_count   (error_count),
    .entry_low     (entry_low),
    .entry_high    (entry_high),
    .entry_tag     (entry_tag),
    .entry_half    (entry_half)
  );

  fh_ingress_read #(
    .ENTRIES (ENTRIES)
  ) u_read (
    .clk           (clk),
    .rst           (rst),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .entry_low     (entry_low),
    .entry_high    (entry_high),
    .entry_tag     (entry_tag),
    .entry_half    (entry_half),
    .error_count   (error_count),
    .write_restart (write_restart),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_antenna    (re_antenna),
    .re_tag        (re_tag),
    .st_error      (st_error),
    .idle          (idle)
  );

endmodule
