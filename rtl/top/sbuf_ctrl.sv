// Symbol buffer of one site, kept in two SRAMs as one ring of 512 words.
module sbuf_ctrl (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,

  // derotated REs from the partition
  input  logic               sb_valid,
  output logic               sb_ready,
  input  logic [31:0]        sb_data,
  input  logic [1:0]         sb_antenna,
  input  logic [21:0]        sb_tag,

  // even and odd SRAMs
  output logic [1:0]         sram_enable,
  output logic [1:0]         sram_write,
  output logic [1:0][7:0]    sram_address,
  output logic [1:0][127:0]  sram_write_data,
  input  logic [1:0][127:0]  sram_read_data,

  // estimate read for the word sent to the centre, answered in the next cycle
  output logic               estimate_read,
  output logic [7:0]         estimate_address,
  output logic               estimate_direct,
  output logic [4:0]         estimate_slot_direct,
  output logic [4:0]         estimate_slot_refill,
  output logic [6:0]         estimate_group_direct,
  output logic [6:0]         estimate_group_refill,

  // word to the centre and the notice that the centre used it
  output logic               word_valid,
  output logic [127:0]       word,
  output logic [21:0]        word_tag,
  output logic [7:0]         word_age,
  output logic               word_direct,
  input  logic               consume
);

  localparam int RECORDS = 8;
  localparam int AGE_WORDS = 22;

  logic              restart;
  logic              take;
  logic              complete;
  logic              symbol_start;
  logic [2:0][31:0]  lane;
  logic [11:0]       first_subcarrier;
  logic [4:0]        first_slot;
  logic [6:0]        first_group;

  logic [8:0]        write_pointer;
  logic [8:0]        read_pointer;
  logic [9:0]        unread;
  logic [9:0]        unread_next;
  logic              direct_now;
  logic              direct_pending;
  logic [21:0]       send_tag;
  logic [7:0]        send_age;

  logic              refill_now;
  logic              refill_valid;
  logic              refill_bank;
  logic              refill_hit;
  logic [7:0]        head_age;

  logic [AGE_WORDS-1:0][7:0] newest_age;   // newest word first

  logic              buffer_read;
  logic              buffer_write;
  logic              buffer_hit;
  logic [8:0]        buffer_address;
  logic [127:0]      buffer_data;
  logic [127:0]      complete_word;

  assign restart = rst || clear;

  // TAKE AND ASSEMBLY
  assign take = sb_valid && sb_ready;
  assign complete = take && sb_antenna == 2'd3;
  assign symbol_start = take && sb_antenna == 2'd0 && sb_tag[11:0] == 12'd0;
  assign complete_word = {sb_data, lane[2], lane[1], lane[0]};

  always_ff @(posedge clk) begin
    if (take && sb_antenna != 2'd3) begin
      lane[sb_antenna] <= sb_data;
    end
    if (take && sb_antenna == 2'd0) begin
      first_subcarrier <= sb_tag[11:0];
      first_slot <= sb_tag[20:16];
    end
    first_group <= 7'(first_subcarrier / 12'd48);
  end

  // POINTERS
  assign unread_next = unread + 10'(complete) - 10'(consume);

  always_ff @(posedge clk) begin
    if (restart) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unread <= '0;
    end else begin
      write_pointer <= write_pointer + 9'(complete);
      read_pointer <= read_pointer + 9'(consume);
      unread <= unread_next;
    end
  end

  // AGES OF THE NEWEST WORDS
  // Words complete at least 12 cycles apart, so a word with 22 newer ones behind it is at least 264 cycles
  // old and needs no age of its own. Only unread words' ages are read, so the others hold, which keeps
  // most of the counters' clocks gated.
  always_ff @(posedge clk) begin
    if (complete) begin
      newest_age[0] <= 8'd1;
    end else if (unread != 10'd0 && newest_age[0] != 8'd255) begin
      newest_age[0] <= newest_age[0] + 8'd1;
    end
    for (int i = 1; i < AGE_WORDS; i++) begin
      if (complete) begin
        if (unread > 10'(i - 1)) begin
          newest_age[i] <= newest_age[i-1] == 8'd255 ? newest_age[i-1] : newest_age[i-1] + 8'd1;
        end
      end else if (unread > 10'(i) && newest_age[i] != 8'd255) begin
        newest_age[i] <= newest_age[i] + 8'd1;
      end
    end
  end

  // SYMBOL RECORDS
  logic [RECORDS-1:0][4:0]  record_slot;
  logic [RECORDS-1:0][3:0]  record_symbol;
  logic [RECORDS-1:0]       record_closed;
  logic [RECORDS-1:0]       record_whole;     // closed by the symbol's last RE
  logic [RECORDS-1:0][11:0] record_length;
  logic [2:0]               record_head;
  logic [2:0]               record_tail;
  logic [3:0]               record_count;
  logic [3:0]               record_count_next;
  logic [2:0]               record_last;
  logic [11:0]              tail_words;
  logic [11:0]              head_index;
  logic [11:0]              head_index_next;
  logic [6:0]               head_group;
  logic [5:0]               head_group_phase;
  logic                     head_last;
  logic                     pop;

  assign record_last = record_tail - 3'd1;
  assign head_index_next = head_index + 12'(consume);
  assign pop = record_count != 4'd0 && record_closed[record_head] && head_index_next == record_length[record_head];
  assign record_count_next = record_count + 4'(symbol_start) - 4'(pop);
  assign head_last = record_closed[record_head] && record_whole[record_head]
                  && head_index == record_length[record_head] - 12'd1;

  always_ff @(posedge clk) begin
    if (restart) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      record_closed <= '0;
      tail_words <= '0;
      head_index <= '0;
      head_group <= '0;
      head_group_phase <= '0;
    end else begin
      record_count <= record_count_next;

      // A symbol cut short by an ingress drop is closed by the next symbol's first RE, and its last word
      // is not the symbol's last.
      if (symbol_start) begin
        if (record_count != 4'd0 && !record_closed[record_last]) begin
          record_closed[record_last] <= 1'b1;
          record_whole[record_last] <= 1'b0;
          record_length[record_last] <= tail_words;
        end
        record_slot[record_tail] <= sb_tag[20:16];
        record_symbol[record_tail] <= sb_tag[15:12];
        record_closed[record_tail] <= 1'b0;
        record_whole[record_tail] <= 1'b0;
        record_tail <= record_tail + 3'd1;
        tail_words <= '0;
      end else if (complete) begin
        tail_words <= tail_words + 12'd1;
        if (sb_tag[21]) begin
          record_closed[record_last] <= 1'b1;
          record_whole[record_last] <= 1'b1;
          record_length[record_last] <= tail_words + 12'd1;
        end
      end

      if (pop) begin
        record_head <= record_head + 3'd1;
        head_index <= '0;
        head_group <= '0;
        head_group_phase <= '0;
      end else if (consume) begin
        head_index <= head_index_next;
        if (head_group_phase == 6'd47) begin
          head_group <= head_group + 7'd1;
          head_group_phase <= '0;
        end else begin
          head_group_phase <= head_group_phase + 6'd1;
        end
      end
    end
  end

  // DIRECT PATH
  assign direct_now = complete && unread == 10'd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      direct_pending <= 1'b0;
    end else begin
      direct_pending <= direct_now;
    end
  end

  // REFILL FROM THE SRAM
  always_ff @(posedge clk) begin
    if (restart) begin
      refill_now <= 1'b0;
      refill_valid <= 1'b0;
    end else begin
      refill_now <= consume && unread_next != 10'd0;
      refill_valid <= refill_now;
    end
  end

  always_comb begin
    head_age = 8'd255;
    for (int i = 0; i < AGE_WORDS; i++) begin
      if (unread == 10'(i + 1)) begin
        head_age = newest_age[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_now) begin
      refill_bank <= read_pointer[0];
      refill_hit <= buffer_hit;
    end
  end

  // TAG AND AGE OF THE WORD SENT
  // A direct word and a refill never start in the same cycle, because a refill needs an unread word.
  always_ff @(posedge clk) begin
    if (direct_now) begin
      send_tag <= sb_tag;
      send_age <= 8'd1;
    end else if (refill_now) begin
      send_tag <= {head_last, record_slot[record_head], record_symbol[record_head], head_index};
      send_age <= head_age == 8'd255 ? head_age : head_age + 8'd1;
    end
  end

  // ESTIMATE READ
  assign estimate_read = direct_now || refill_now;
  assign estimate_address = direct_now ? {!first_slot[0], first_group}
                                       : {!record_slot[record_head][0], head_group};
  assign estimate_direct = direct_now;
  assign estimate_slot_direct = first_slot;
  assign estimate_slot_refill = record_slot[record_head];
  assign estimate_group_direct = first_group;
  assign estimate_group_refill = head_group;

  // WRITE BUFFER AND SRAM PORTS
  // Words complete at most once in 12 cycles, so one buffer serves both SRAMs.
  assign buffer_read = refill_now && read_pointer[0] == buffer_address[0];

  sram_write_buffer #(
    .ADDRESS_WIDTH (9)
  ) u_write_buffer (
    .clk           (clk),
    .rst           (restart),
    .load          (complete),
    .load_address  (write_pointer),
    .load_data     (complete_word),
    .read          (buffer_read),
    .read_address  (read_pointer),
    .read_hit      (buffer_hit),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (buffer_data)
  );

  for (genvar b = 0; b < 2; b++) begin : bank
    logic read;

    assign read = refill_now && read_pointer[0] == 1'(b);
    assign sram_write[b] = buffer_write && buffer_address[0] == 1'(b);
    assign sram_enable[b] = read || sram_write[b];
    assign sram_address[b] = read ? read_pointer[8:1] : buffer_address[8:1];
    assign sram_write_data[b] = buffer_data;
  end

  // WORD TO THE CENTRE
  assign word_valid = direct_pending || refill_valid;
  assign word_direct = direct_pending;
  assign word_tag = send_tag;
  assign word_age = send_age;

  always_comb begin
    if (direct_pending || refill_hit) begin
      word = buffer_data;
    end else begin
      word = sram_read_data[refill_bank];
    end
  end

  // READY
  // The RE on offer is looked at only while it waits, because sb_ready is a register and may not see the next RE in time.
  logic offer_opens_symbol;

  assign offer_opens_symbol = sb_antenna == 2'd0 && sb_tag[11:0] == 12'd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      sb_ready <= 1'b0;
    end else begin
      sb_ready <= unread_next != 10'd512
               && (record_count_next != 4'(RECORDS) || (sb_valid && !take && !offer_opens_symbol));
    end
  end

  // CHECKS
  no_lost_consume: assert property (@(posedge clk) disable iff (restart !== 1'b0) consume |-> unread != 10'd0);
  one_sender: assert property (@(posedge clk) disable iff (restart !== 1'b0) !(direct_now && refill_now));
  no_overfill: assert property (@(posedge clk) disable iff (restart !== 1'b0) complete |-> unread != 10'd512);
  no_record_overflow: assert property (@(posedge clk) disable iff (restart !== 1'b0) symbol_start |-> record_count != 4'(RECORDS) || pop);

`ifndef SYNTHESIS
  // The ages of the newest words and the single write buffer need words at least 12 cycles apart.
  logic [3:0] since_complete;

  always_ff @(posedge clk) begin
    if (restart) begin
      since_complete <= 4'd15;
    end else if (complete) begin
      since_complete <= 4'd0;
    end else if (since_complete != 4'd15) begin
      since_complete <= since_complete + 4'd1;
    end
  end

  words_apart: assert property (@(posedge clk) disable iff (restart !== 1'b0) complete |-> since_complete >= 4'd11);
`endif

endmodule
