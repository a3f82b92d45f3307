// Channel estimate store of one site, with two slot banks in one SRAM.
module cest_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  // estimates from the partition
  input  logic         ce_valid,
  input  logic [31:0]  ce_data,
  input  logic [1:0]   ce_antenna,
  input  logic [12:0]  ce_tag,

  // estimate SRAM
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data,

  // combining read, answered in the next cycle
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         read_direct,         // the read is for a direct word, else for a refill
  input  logic [4:0]   read_slot_direct,    // slot of the word whose estimates are read
  input  logic [4:0]   read_slot_refill,
  input  logic [6:0]   read_group_direct,   // group of the word whose estimates are read
  input  logic [6:0]   read_group_refill,
  output logic [127:0] read_data,
  output logic         read_stale,          // the bank does not hold the group of the complete previous slot

  // newest slot whose bank holds both DMRS symbols
  output logic         ready_valid,
  output logic [4:0]   ready_slot
);

  logic              restart;
  logic [3:0][31:0]  lane;
  logic              complete;
  logic              first_symbol_word;
  logic              second_symbol_word;

  logic              write_held;
  logic              update_pending;
  logic              update_read;
  logic              update_reading;
  logic [7:0]        word_address;
  logic [6:0]        word_group;
  logic [4:0]        word_slot;
  logic [127:0]      average;

  logic              track_valid;
  logic [4:0]        track_slot;
  logic [6:0]        track_first_count;
  logic [6:0]        track_second_count;
  logic              track_complete;

  logic              any_read;
  logic [7:0]        any_read_address;
  logic              read_hit;

  assign restart = rst || clear;

  // ASSEMBLY
  // The assembled word also serves as the write buffer, because groups are hundreds of cycles apart.
  assign complete = ce_valid && ce_antenna == 2'd3;
  assign first_symbol_word = complete && !ce_tag[7];
  assign second_symbol_word = complete && ce_tag[7];

  always_ff @(posedge clk) begin
    if (update_reading) begin
      lane <= average;
    end else if (ce_valid) begin
      lane[ce_antenna] <= ce_data;
    end
    if (complete) begin
      word_address <= {ce_tag[8], ce_tag[6:0]};
      word_group <= ce_tag[6:0];
      word_slot <= ce_tag[12:8];
    end
  end

  // SECOND SYMBOL READ, AVERAGE AND WRITE BACK
  // The combining read has the port first, so the update read waits for a free cycle.
  assign update_read = update_pending && !read;

  for (genvar c = 0; c < 8; c++) begin : component
    logic signed [16:0] sum;

    assign sum = 17'(signed'(sram_read_data[16*c +: 16])) + 17'(signed'(lane[c/2][16*(c%2) +: 16]));
    assign average[16*c +: 16] = 16'(sum >>> 1);
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      write_held <= 1'b0;
      update_pending <= 1'b0;
      update_reading <= 1'b0;
    end else begin
      write_held <= first_symbol_word || update_reading || (write_held && !sram_write);
      update_pending <= second_symbol_word || (update_pending && !update_read);
      update_reading <= update_read;
    end
  end

  // SRAM PORT
  assign any_read = read || update_read;
  assign any_read_address = read ? read_address : word_address;
  assign sram_write = write_held && !any_read;
  assign sram_enable = any_read || sram_write;
  assign sram_address = any_read ? any_read_address : word_address;
  assign sram_write_data = lane;

  // COMBINING READ DATA
  // A read of the held word, or of one written in this cycle, is answered from the assembly register.
  always_ff @(posedge clk) begin
    if (read) begin
      read_hit <= ((write_held || update_reading) && word_address == read_address)
               || (first_symbol_word && {ce_tag[8], ce_tag[6:0]} == read_address);
    end
  end

  assign read_data = read_hit ? lane : sram_read_data;

  // BANK OWNERS
  // A read of group g for slot n expects bank (n - 1) mod 2 to hold the complete estimates of slot n - 1,
  // written since the restart, with at least g + 1 groups. Anything else, a newer slot that the site ran ahead
  // to, an older one left by a skipped slot, estimates never written or a slot with fewer PRBs, marks the
  // estimates read as stale.
  logic [1:0]      bank_complete;
  logic [1:0][4:0] bank_reader;          // slot whose REs read the bank
  logic [1:0][6:0] bank_groups;
  logic [1:0]      owner_complete;
  logic [1:0][4:0] candidate_slot;
  logic [1:0][6:0] candidate_group;
  logic [1:0]      candidate_stale;

  always_ff @(posedge clk) begin
    if (restart) begin
      bank_complete <= '0;
    end else if (first_symbol_word) begin
      bank_complete[ce_tag[8]] <= 1'b0;
    end else if (track_complete) begin
      bank_complete[track_slot[0]] <= 1'b1;
      bank_reader[track_slot[0]] <= track_slot == 5'd19 ? 5'd0 : track_slot + 5'd1;
      bank_groups[track_slot[0]] <= track_first_count;
    end
  end

  // A first word taken in the read's own cycle already counts, because the read can be answered from it.
  always_comb begin
    owner_complete = bank_complete;
    if (first_symbol_word) begin
      owner_complete[ce_tag[8]] = 1'b0;
    end
  end

  // The comparison is made for both possible reads, and the late choice between a direct word and a
  // refill only selects the result. Slot n reads bank (n - 1) mod 2.
  assign candidate_slot[0] = read_slot_direct;
  assign candidate_slot[1] = read_slot_refill;
  assign candidate_group[0] = read_group_direct;
  assign candidate_group[1] = read_group_refill;

  for (genvar r = 0; r < 2; r++) begin : candidate
    logic bank;

    assign bank = !candidate_slot[r][0];
    assign candidate_stale[r] = !owner_complete[bank] || bank_reader[bank] != candidate_slot[r]
                             || candidate_group[r] >= bank_groups[bank];
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_stale <= read_direct ? candidate_stale[0] : candidate_stale[1];
    end
  end

  // BANK COMPLETION
  // Groups must arrive in order from 0 in both DMRS symbols, or the slot is not offered for joining.
  assign track_complete = update_reading && word_slot == track_slot && word_group == track_second_count
                       && word_group == track_first_count - 7'd1 && track_valid;

  always_ff @(posedge clk) begin
    if (restart) begin
      track_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      if (first_symbol_word && ce_tag[6:0] == 7'd0) begin
        track_valid <= 1'b1;
        track_slot <= ce_tag[12:8];
        track_first_count <= 7'd1;
        track_second_count <= 7'd0;
        if (ready_slot[0] == ce_tag[8]) begin
          ready_valid <= 1'b0;
        end
      end else if (first_symbol_word) begin
        if (ce_tag[12:8] == track_slot && ce_tag[6:0] == track_first_count && track_second_count == 7'd0) begin
          track_first_count <= track_first_count + 7'd1;
        end else begin
          track_valid <= 1'b0;
        end
      end else if (update_reading) begin
        if (word_slot == track_slot && word_group == track_second_count) begin
          track_second_count <= track_second_count + 7'd1;
          if (track_complete) begin
            track_valid <= 1'b0;
            ready_valid <= 1'b1;
            ready_slot <= track_slot;
          end
        end else begin
          track_valid <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  no_word_overrun: assert property (@(posedge clk) disable iff (restart !== 1'b0)
    ce_valid |-> !(write_held || update_pending || update_reading));

endmodule
