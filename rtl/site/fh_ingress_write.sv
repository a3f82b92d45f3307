// Fronthaul side of the ingress: tag check, beat pairing and FIFO writes.
module fh_ingress_write #(
  parameter int ENTRIES = 8
) (
  // fronthaul clock and raw reset
  input  logic                           fh_clk,
  input  logic                           fh_rst_n,

  // fronthaul stream
  input  logic [63:0]                    fh_tdata,
  input  logic                           fh_tvalid,
  input  logic                           fh_tlast,
  input  logic [23:0]                    fh_tuser,
  output logic                           fh_tready,

  // restart and enable levels from the ring node, and the write side's view of them back
  input  logic                           fifo_restart,
  input  logic                           pass_enable,
  output logic                           write_restart,
  output logic                           write_enabled,

  // FIFO pointers in Gray code, one entry per subcarrier
  output logic [$clog2(ENTRIES):0]       write_pointer,
  input  logic [$clog2(ENTRIES):0]       read_pointer,

  // count of beats dropped on a tag error, in Gray code
  output logic [3:0]                     error_count,

  // FIFO storage: antennas 0 and 1, antennas 2 and 3, tag, antennas 0 and 1 only
  output logic [ENTRIES-1:0][63:0]       entry_low,
  output logic [ENTRIES-1:0][63:0]       entry_high,
  output logic [ENTRIES-1:0][21:0]       entry_tag,
  output logic [ENTRIES-1:0]             entry_half
);

  localparam int INDEX = $clog2(ENTRIES);

  // RESET AND CONTROL SYNCHRONIZERS
  logic fh_rst;
  logic restart_sync;
  logic enable_sync;
  logic in_restart;

  reset_sync u_reset (
    .clk         (fh_clk),
    .rst_n_async (fh_rst_n),
    .rst         (fh_rst)
  );

  // Not reset, so that the levels are already valid when the fronthaul reset ends.
  synchronizer #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_control (
    .clk (fh_clk),
    .rst (1'b0),
    .d   ({fifo_restart, pass_enable}),
    .q   ({restart_sync, enable_sync})
  );

  assign in_restart = fh_rst || restart_sync;

  always_ff @(posedge fh_clk) begin
    write_restart <= in_restart;
    write_enabled <= enable_sync;
  end

  // FULL FLAG
  logic [INDEX:0] read_pointer_sync;
  logic [INDEX:0] write_binary;
  logic           full;

  synchronizer #(
    .WIDTH  (INDEX + 1),
    .STAGES (2)
  ) u_read_pointer (
    .clk (fh_clk),
    .rst (in_restart),
    .d   (read_pointer),
    .q   (read_pointer_sync)
  );

  assign full = write_pointer == {~read_pointer_sync[INDEX:INDEX-1], read_pointer_sync[INDEX-2:0]};

  // BEAT FIELDS
  logic [3:0] beat_symbol;
  logic [8:0] beat_prb;
  logic       beat_pair;
  logic [4:0] beat_slot;

  assign beat_symbol = fh_tuser[3:0];
  assign beat_prb = fh_tuser[12:4];
  assign beat_pair = fh_tuser[13];
  assign beat_slot = fh_tuser[18:14];

  // TAG CHECK
  logic        waiting;
  logic        error_mode;
  logic        symbol_start;
  logic        expected_pair;
  logic [8:0]  prb_count;
  logic [3:0]  prb_subcarrier;
  logic [11:0] subcarrier;
  logic [3:0]  symbol;
  logic [4:0]  slot;

  logic take;
  logic check_ok;
  logic slot_start_fields;
  logic after_last;
  logic start_beat;
  logic pass_beat;
  logic fail_beat;
  logic accept_beat;
  logic error_beat;

  // A beat right after a tlast may be a slot start, which needs a free entry, so it waits for one even while
  // the ingress drops beats.
  assign fh_tready = !in_restart && (!enable_sync || (waiting && !after_last) || !full);
  assign take = fh_tvalid && fh_tready;

  assign check_ok = beat_pair == expected_pair
                 && beat_prb == prb_count
                 && (symbol_start || (beat_symbol == symbol && beat_slot == slot));
  assign slot_start_fields = beat_symbol == 4'd0 && beat_prb == 9'd0 && !beat_pair;

  assign start_beat = take && enable_sync && waiting && slot_start_fields && after_last;
  assign pass_beat = take && enable_sync && !waiting && check_ok;
  assign fail_beat = take && enable_sync && !waiting && !check_ok;
  assign accept_beat = start_beat || pass_beat;
  assign error_beat = fail_beat || (take && enable_sync && error_mode && !start_beat);

  // STREAM STATE
  // Tags carry no subcarrier within a PRB, so only a beat right after a symbol's last beat can start a slot.
  always_ff @(posedge fh_clk) begin
    if (in_restart) begin
      after_last <= 1'b0;
    end else if (take) begin
      after_last <= fh_tlast;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (in_restart || !enable_sync) begin
      waiting <= 1'b1;
      error_mode <= 1'b0;
    end else if (fail_beat) begin
      waiting <= 1'b1;
      error_mode <= 1'b1;
    end else if (start_beat) begin
      waiting <= 1'b0;
      error_mode <= 1'b0;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (in_restart || waiting) begin
      symbol_start <= 1'b1;
      expected_pair <= 1'b0;
      prb_count <= '0;
      prb_subcarrier <= '0;
      subcarrier <= '0;
    end
    if (accept_beat && !beat_pair) begin
      expected_pair <= 1'b1;
      symbol_start <= 1'b0;
      if (symbol_start || start_beat) begin
        symbol <= beat_symbol;
        slot <= beat_slot;
      end
    end
    if (accept_beat && beat_pair) begin
      expected_pair <= 1'b0;
      if (fh_tlast) begin
        symbol_start <= 1'b1;
        prb_count <= '0;
        prb_subcarrier <= '0;
        subcarrier <= '0;
      end else begin
        subcarrier <= subcarrier + 12'd1;
        if (prb_subcarrier == 4'd11) begin
          prb_subcarrier <= '0;
          prb_count <= prb_count + 9'd1;
        end else begin
          prb_subcarrier <= prb_subcarrier + 4'd1;
        end
      end
    end
  end

  // FIFO WRITE
  logic [INDEX-1:0] write_index;
  logic             half_beat;
  logic             complete;

  // A subcarrier whose second beat fails the check still delivers its first beat's REs.
  assign write_index = write_binary[INDEX-1:0];
  assign half_beat = fail_beat && expected_pair;
  assign complete = (accept_beat && beat_pair) || half_beat;

  always_ff @(posedge fh_clk) begin
    if (accept_beat && !beat_pair) begin
      entry_low[write_index] <= fh_tdata;
    end
    if (accept_beat && beat_pair) begin
      entry_high[write_index] <= fh_tdata;
      entry_tag[write_index] <= {fh_tlast, slot, symbol, subcarrier};
      entry_half[write_index] <= 1'b0;
    end
    if (half_beat) begin
      entry_tag[write_index] <= {1'b0, slot, symbol, subcarrier};
      entry_half[write_index] <= 1'b1;
    end
  end

  always_ff @(posedge fh_clk) begin
    if (in_restart) begin
      write_binary <= '0;
      write_pointer <= '0;
    end else if (complete) begin
      write_binary <= write_binary + 1'b1;
      write_pointer <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  // ERROR COUNT
  logic [3:0] error_binary;

  // Cleared one cycle after write_restart rises, so that the core side sees the restart first.
  always_ff @(posedge fh_clk) begin
    if (write_restart) begin
      error_binary <= '0;
      error_count <= '0;
    end else if (error_beat) begin
      error_binary <= error_binary + 4'd1;
      error_count <= (error_binary + 4'd1) ^ ((error_binary + 4'd1) >> 1);
    end
  end

endmodule
