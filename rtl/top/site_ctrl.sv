// Site enable and restart, the set of combined sites and the gate requests.
module site_ctrl (
  input  logic            clk,
  input  logic            rst,

  // ring settings and partition status
  input  logic [3:0]      site_enable,
  input  logic [3:0]      st_idle,
  input  logic [3:0]      st_restart,
  output logic [3:0]      core_site_en,

  // top state of each site
  output logic [3:0]      clear,
  output logic [3:0]      active,
  output logic [3:0]      joining,
  output logic [3:0]      join_blocked,
  input  logic [3:0]      ready_valid,
  input  logic [3:0][4:0] ready_slot,

  // events from the alignment
  input  logic [3:0]      join_now,
  input  logic [3:0]      mismatch_drop,
  input  logic [3:0]      waiting,
  input  logic [3:0]      stale_arrival,

  // top logic still working
  input  logic            combine_busy,
  input  logic            output_holding,

  // gate requests, registered in the ring master
  output logic [3:0]      site_gate_request,
  output logic            top_gate_request,

  // status
  output logic [7:0]      late_count,
  output logic [7:0]      mismatch_count,
  output logic [7:0]      overrun_count
);

  localparam logic [12:0] LATE_LIMIT = 13'd6800;

  logic [3:0]      usable;
  logic [3:0]      combined;
  logic [3:0]      late_drop;
  logic [3:0]      overrun_drop;
  logic [3:0]      restart_pending;
  logic [3:0]      ready_seen_valid;
  logic [3:0][4:0] ready_seen_slot;

  // ENABLE AND RESTART
  always_ff @(posedge clk) begin
    if (rst) begin
      core_site_en <= '0;
      usable <= '0;
    end else begin
      core_site_en <= site_enable;
      usable <= site_enable & ~st_restart;
    end
  end

  // A disable takes effect in the cycle that the ring setting changes, so no RE starts with the site after it.
  assign clear = ~usable;
  assign active = combined & site_enable;
  assign joining = usable & site_enable & ~combined;

  // A partition keeps its gate until it has been seen idle in restart, so that the restart reaches its flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= '1;
    end else begin
      restart_pending <= site_enable | (restart_pending & ~(st_restart & st_idle));
    end
  end

  // LATE TIMEOUT
  for (genvar k = 0; k < 4; k++) begin : timer
    logic [12:0] waited;

    always_ff @(posedge clk) begin
      if (rst || !waiting[k]) begin
        waited <= '0;
      end else begin
        waited <= waited + 13'd1;
      end
    end

    assign late_drop[k] = waiting[k] && waited == LATE_LIMIT - 13'd1;
  end

  // ESTIMATE OVERRUN
  // A combined site whose word arrives with stale estimates leaves before the word reaches a start.
  assign overrun_drop = stale_arrival & combined;

  // ACTIVE SET
  // A site dropped as late may not wait again for the same slot, until its estimates of a newer slot are complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      combined <= '0;
      join_blocked <= '0;
      ready_seen_valid <= '0;
    end else begin
      combined <= usable & site_enable & (combined | join_now) & ~mismatch_drop & ~late_drop & ~overrun_drop;
      ready_seen_valid <= ready_valid;
      ready_seen_slot <= ready_slot;
      for (int k = 0; k < 4; k++) begin
        if (!usable[k] || (ready_valid[k] && (!ready_seen_valid[k] || ready_slot[k] != ready_seen_slot[k]))) begin
          join_blocked[k] <= 1'b0;
        end else if (late_drop[k]) begin
          join_blocked[k] <= 1'b1;
        end
      end
    end
  end

  // STATUS COUNTS
  // Each count holds at 255. The sum of up to four drops is taken one bit wider than the count.
  logic [8:0] late_sum;
  logic [8:0] mismatch_sum;
  logic [8:0] overrun_sum;

  assign late_sum = {1'b0, late_count} + 9'(late_drop[0]) + 9'(late_drop[1]) + 9'(late_drop[2]) + 9'(late_drop[3]);
  assign mismatch_sum = {1'b0, mismatch_count} + 9'(mismatch_drop[0]) + 9'(mismatch_drop[1])
                      + 9'(mismatch_drop[2]) + 9'(mismatch_drop[3]);
  assign overrun_sum = {1'b0, overrun_count} + 9'(overrun_drop[0]) + 9'(overrun_drop[1]) + 9'(overrun_drop[2])
                     + 9'(overrun_drop[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_count <= '0;
      mismatch_count <= '0;
      overrun_count <= '0;
    end else begin
      late_count <= late_sum[8] ? 8'hFF : late_sum[7:0];
      mismatch_count <= mismatch_sum[8] ? 8'hFF : mismatch_sum[7:0];
      overrun_count <= overrun_sum[8] ? 8'hFF : overrun_sum[7:0];
    end
  end

  // GATE REQUESTS
  // The top gate also waits for every pending restart, so that a disabled site's buffers here are cleared.
  assign site_gate_request = site_enable | ~st_idle | restart_pending;
  assign top_gate_request = site_enable != 4'd0 || st_idle != 4'hF || restart_pending != 4'd0
                         || combine_busy || output_holding;

endmodule
