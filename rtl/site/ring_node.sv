// Ring node of the site partition with its registers, restart control and monitors.
module ring_node (
  // ring clock, raw reset and bytes
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  // always-enabled core clock and raw core reset
  input  logic        clk,
  input  logic        core_rst_n,

  // site enable from the top
  input  logic        core_site_en,

  // restart of the gated logic
  output logic        rst_gated,
  output logic        st_restart,

  // ingress FIFO restart handshake, write side state on fh_clk
  output logic        fifo_restart,
  output logic        pass_enable,
  input  logic        write_restart,
  input  logic        write_enabled,

  // settings for the gated logic
  output logic [7:0]  cfg_kp,
  output logic [7:0]  cfg_ki,
  output logic [15:0] cfg_seed,
  output logic        seed_event,
  output logic [15:0] cfg_nid,

  // events and values for the monitors
  input  logic        corr_last,
  input  logic        nco_loaded,
  input  logic        st_error,
  input  logic [23:0] nco_freq,
  input  logic [23:0] nco_ramp,
  input  logic [3:0]  peak_delay,
  input  logic [1:0]  peak_point,

  // idle flags of the gated units
  input  logic        units_idle,
  output logic        st_idle
);

  localparam int SETTINGS = 49;
  localparam int SNAPSHOT = 54;
  localparam int LOOP_LIMIT = 27;

  localparam logic [7:0] SITE_ID = 8'h51;
  localparam logic [7:0] KP_RESET = 8'h10;
  localparam logic [7:0] KI_RESET = 8'h1C;

  // RESET SYNCHRONIZERS
  logic ring_rst;
  logic ring_core_rst;
  logic core_rst;

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  reset_sync u_ring_core_reset (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .rst         (ring_core_rst)
  );

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  // RING STAGE
  logic       reg_write;
  logic [7:0] reg_address;
  logic [7:0] reg_write_data;
  logic [7:0] reg_read_data;

  ring_stage u_stage (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // RING REGISTERS
  logic [7:0]  kp;
  logic [7:0]  ki;
  logic [7:0]  seed_low;
  logic [15:0] seed;
  logic [7:0]  nid_low;
  logic [15:0] nid;
  logic        seed_written;
  logic        settings_capture;
  logic        settings_send;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      kp <= KP_RESET;
      ki <= KI_RESET;
      seed_low <= '0;
      seed <= '0;
      nid_low <= '0;
      nid <= '0;
      seed_written <= 1'b0;
    end else begin
      if (settings_capture) begin
        seed_written <= 1'b0;
      end
      if (reg_write) begin
        case (reg_address)
          8'h01: kp <= reg_write_data;
          8'h02: ki <= reg_write_data;
          8'h03: seed_low <= reg_write_data;
          8'h04: begin
            seed <= {reg_write_data, seed_low};
            seed_written <= 1'b1;
          end
          8'h05: nid_low <= reg_write_data;
          8'h06: nid <= {reg_write_data, nid_low};
          default: ;
        endcase
      end
    end
  end

  assign settings_send = reg_write && reg_address >= 8'h01 && reg_address <= 8'h06;

  // READ-ONLY SNAPSHOT
  logic [7:0]          loop_latency;
  logic [7:0]          loop_late_count;
  logic [7:0]          error_count;
  logic [SNAPSHOT-1:0] core_values;
  logic [SNAPSHOT-1:0] ring_values;
  logic [7:0]          ring_latency;
  logic [7:0]          ring_late_count;
  logic [7:0]          ring_error_count;
  logic [15:0]         ring_freq;
  logic [7:0]          ring_ramp;
  logic [5:0]          ring_peak;

  assign core_values = {loop_latency, loop_late_count, error_count, nco_freq[23:8], nco_ramp[15:8],
                        peak_point, peak_delay};
  assign {ring_latency, ring_late_count, ring_error_count, ring_freq, ring_ramp, ring_peak} = ring_values;

  ring_crossing_snapshot #(
    .WIDTH (SNAPSHOT)
  ) u_snapshot (
    .core_clk    (clk),
    .core_rst    (core_rst),
    .core_values (core_values),
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_values (ring_values)
  );

  // REGISTER READ
  always_comb begin
    case (reg_address)
      8'h00: reg_read_data = SITE_ID;
      8'h01: reg_read_data = kp;
      8'h02: reg_read_data = ki;
      8'h03: reg_read_data = seed_low;
      8'h04: reg_read_data = seed[15:8];
      8'h05: reg_read_data = nid_low;
      8'h06: reg_read_data = nid[15:8];
      8'h07: reg_read_data = ring_latency;
      8'h08: reg_read_data = ring_late_count;
      8'h09: reg_read_data = ring_error_count;
      8'h0A: reg_read_data = ring_freq[7:0];
      8'h0B: reg_read_data = ring_freq[15:8];
      8'h0C: reg_read_data = ring_ramp;
      8'h0D: reg_read_data = {2'b00, ring_peak};
      default: reg_read_data = '0;
    endcase
  end

  // SETTINGS CROSSING
  logic [SETTINGS-1:0] core_settings;
  logic                settings_loaded;
  logic                seed_flag;

  ring_crossing_settings #(
    .WIDTH       (SETTINGS),
    .RESET_VALUE ({1'b0, 16'h0000, 16'h0000, KI_RESET, KP_RESET})
  ) u_settings (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_core_rst (ring_core_rst),
    .ring_settings ({seed_written, nid, seed, ki, kp}),
    .ring_send     (settings_send),
    .ring_capture  (settings_capture),
    .core_clk      (clk),
    .core_rst      (core_rst),
    .core_settings (core_settings),
    .core_loaded   (settings_loaded)
  );

  assign {seed_flag, cfg_nid, cfg_seed, cfg_ki, cfg_kp} = core_settings;
  assign seed_event = settings_loaded && seed_flag;

  // After a core reset the top's enable can return before this node's settings do. The site waits for
  // them, so that the NCO never loads the reset value of the seed.
  logic settings_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      settings_valid <= 1'b0;
    end else if (settings_loaded) begin
      settings_valid <= 1'b1;
    end
  end

  // RESTART CONTROL
  localparam logic [2:0] ENTER    = 3'd0;
  localparam logic [2:0] ARM      = 3'd1;
  localparam logic [2:0] LEAVE    = 3'd2;
  localparam logic [2:0] DISABLED = 3'd3;
  localparam logic [2:0] RUN      = 3'd4;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       site_enabled;
  logic       write_in_restart;
  logic       write_passes;

  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_write_state (
    .clk (clk),
    .rst (core_rst),
    .d   ({write_restart, write_enabled}),
    .q   ({write_in_restart, write_passes})
  );

  // The write side must show the new enable before its restart ends, or it could drop a slot start.
  always_comb begin
    state_next = state;
    case (state)
      ENTER: begin
        if (write_in_restart) begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (write_passes == pass_enable) begin
          state_next = LEAVE;
        end
      end
      LEAVE: begin
        if (!write_in_restart) begin
          state_next = site_enabled && pass_enable ? RUN : DISABLED;
        end
      end
      DISABLED: begin
        if (site_enabled) begin
          state_next = ENTER;
        end
      end
      default: begin
        if (!site_enabled) begin
          state_next = DISABLED;
        end else if (write_in_restart) begin
          state_next = ENTER;
        end
      end
    endcase
  end

  // A fronthaul reset shows as the write side in restart while the site runs.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= ENTER;
      site_enabled <= 1'b0;
      rst_gated <= 1'b1;
      fifo_restart <= 1'b1;
      pass_enable <= 1'b0;
    end else begin
      state <= state_next;
      site_enabled <= core_site_en && settings_valid;
      rst_gated <= state_next != RUN;
      fifo_restart <= state_next == ENTER || state_next == ARM;
      if (state_next == ENTER || state_next == DISABLED) begin
        pass_enable <= 1'b0;
      end else if (state == ENTER) begin
        pass_enable <= site_enabled;
      end
    end
  end

  assign st_restart = rst_gated;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      st_idle <= 1'b1;
    end else begin
      st_idle <= units_idle;
    end
  end

  // LOOP LATENCY MONITOR
  logic       loop_running;
  logic [7:0] loop_count;

  // The count starts at 2 because corr_last follows the correlator's last RE by one cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      loop_running <= 1'b0;
      loop_count <= '0;
      loop_latency <= '0;
      loop_late_count <= '0;
    end else if (rst_gated) begin
      loop_running <= 1'b0;
    end else if (corr_last) begin
      loop_running <= 1'b1;
      loop_count <= 8'd2;
    end else if (loop_running && nco_loaded) begin
      loop_running <= 1'b0;
      loop_latency <= loop_count;
      if (loop_count > 8'(LOOP_LIMIT) && loop_late_count != 8'hFF) begin
        loop_late_count <= loop_late_count + 8'd1;
      end
    end else if (loop_running && loop_count != 8'hFF) begin
      loop_count <= loop_count + 8'd1;
    end
  end

  loop_latency_bound: assert property (@(posedge clk) disable iff (core_rst || rst_gated)
    loop_running |-> loop_count <= 8'(LOOP_LIMIT));

  // ERROR COUNT
  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_count <= '0;
    end else if (st_error && error_count != 8'hFF) begin
      error_count <= error_count + 8'd1;
    end
  end

endmodule
