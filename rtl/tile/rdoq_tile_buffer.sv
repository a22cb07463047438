module rdoq_tile_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   in_valid,
  output logic         in_ready,
  input  logic [143:0] in_data,

  output logic         grp_valid,
  input  logic         grp_ready,
  output logic [255:0] grp_coeff,
  output logic [5:0]   grp_index,
  output logic         grp_first,
  output logic         grp_last,
  output logic [63:0]  grp_desc,
  output logic         grp_dmg,
  output logic         grp_lost,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  import rdoq_pkg::*;
  import rdoq_scan_pkg::*;
  import rdoq_secded_pkg::*;

  localparam int SLOTS = 1024;
  localparam int QUEUE_DEPTH = 256;

  // Small sums and compares are written out as bits or tables, because each
  // costs more as a carry chain than as luts.
  function automatic logic [7:0] last_word_of(input logic [1:0] size);
    case (size)
      2'd0: return 8'd3;
      2'd1: return 8'd15;
      2'd2: return 8'd63;
      default: return 8'd255;
    endcase
  endfunction

  // queue entries: {lost, dmg, 6'b0, descriptor[63:36]} or
  // {lost, 3'b0, count[15:12], tag, count[11:0]}, so the tag sits under descriptor[63:48]
  typedef logic [35:0] entry_t;

  logic accept;
  assign accept = |in_valid && in_ready;

  // receive state
  logic        open_tu;
  logic [7:0]  word_index;
  logic [1:0]  open_size;
  logic [27:0] open_desc;
  logic [10:0] write_base;
  logic [10:0] release_base;
  logic        held_valid;
  logic [63:0] held_word;

  // next receive state and what this word pair produces
  logic        next_open;
  logic [7:0]  next_index;
  logic [1:0]  next_size;
  logic [27:0] next_desc;
  logic [10:0] next_base;
  logic        next_held_valid;
  logic        held_load, held_second;
  logic        pair_valid, pair_first;
  logic [6:0]  pair_index;
  logic [9:0]  pair_base;
  logic [1:0]  pair_size;
  logic [1:0]  entry_count;
  entry_t      entries [2];
  logic [1:0]  framing_count;

  // A TU opened by word 0 has at least four words, and a word after a TU's
  // last word opens the next one, so at most one TU ends in a cycle and it is
  // the one open at the start. The word index therefore runs from the index
  // held or from zero, at most two steps, on a single incrementer, and the
  // base takes a single adder.
  logic [6:0]  index_pair_next;
  logic        index_zero, base_step;
  logic [1:0]  index_steps;

  assign index_pair_next = word_index[7:1] + 1'b1;

  function automatic logic [7:0] index_after(input logic zero, input logic [1:0] steps,
                                             input logic [7:0] index, input logic [6:0] pair_next);
    if (zero)
      return 8'(steps);
    case (steps)
      2'd0: return index;
      2'd1: return index[0] ? {pair_next, 1'b0} : {index[7:1], 1'b1};
      default: return {pair_next, index[0]};
    endcase
  endfunction

  always_comb begin
    next_open = open_tu;
    index_zero = 1'b0;
    index_steps = 2'd0;
    base_step = 1'b0;
    next_size = open_size;
    next_desc = open_desc;
    next_base = write_base;
    next_held_valid = held_valid;
    held_load = 1'b0;
    held_second = 1'b0;
    pair_valid = 1'b0;
    pair_first = 1'b0;
    pair_index = '0;
    pair_base = write_base[9:0];
    pair_size = open_size;
    entry_count = '0;
    entries[0] = '0;
    entries[1] = '0;
    framing_count = '0;

    for (int w = 0; w < 2; w++) begin
      logic [71:0] word;
      logic        last;
      logic [7:0]  index;
      word = in_data[72*w +: 72];
      last = 1'b0;
      index = index_after(index_zero, index_steps, word_index, index_pair_next);
      if (accept && in_valid[w]) begin
        if (!next_open && word[FLAG_LOST]) begin
          entries[entry_count[0]] = {1'b1, 3'b000, word[15:12], word[63:48], word[11:0]};
          entry_count = add2(entry_count, 2'd1);
          if (!word[FLAG_SOT] || !word[FLAG_EOT])
            framing_count = add2(framing_count, 2'd1);
        end else if (!next_open) begin
          next_open = 1'b1;
          index_zero = 1'b1;
          index_steps = 2'd0;
          next_size = word[47:46];
          next_desc = word[63:36];
          if (!word[FLAG_SOT] || word[FLAG_EOT])
            framing_count = add2(framing_count, 2'd1);
        end else begin
          // even words wait for their odd neighbour, so every bank write is
          // an aligned pair and the two words never share a bank
          last = index == last_word_of(next_size);
          if (!index[0]) begin
            next_held_valid = 1'b1;
            held_load = 1'b1;
            held_second = w == 1;
          end else begin
            pair_valid = 1'b1;
            pair_first = w == 0;
            pair_index = index[7:1];
            pair_size = next_size;
            next_held_valid = 1'b0;
          end
          if (word[FLAG_SOT] || word[FLAG_EOT] != last)
            framing_count = add2(framing_count, 2'd1);
          index_steps = index_steps == 2'd0 ? 2'd1 : 2'd2;
          if (last) begin
            next_open = 1'b0;
            entries[entry_count[0]] = {1'b0, word[FLAG_DMG], 6'd0, next_desc};
            entry_count = add2(entry_count, 2'd1);
            base_step = 1'b1;
          end
        end
      end
    end

    next_index = index_after(index_zero, index_steps, word_index, index_pair_next);
    if (base_step)
      next_base = write_base + 11'(groups_of(open_size));
  end

  // descriptor queue writes, with one entry held back when a pair completes two
  logic        queue_write_valid, queue_hold_valid;
  entry_t      queue_write_entry, queue_hold_entry;
  logic [8:0]  queue_wptr, queue_rptr;
  logic [8:0]  queue_used;
  logic [10:0] slots_used;

  assign queue_used = queue_wptr - queue_rptr;
  assign slots_used = write_base - release_base;

  // The limits are registered to keep the counters off the path from in_ready
  // into the word parse. Being a cycle late, they leave room for two 32x32 TUs
  // and six queue entries.
  logic        slots_ok, queue_ok;

  assign in_ready = !queue_hold_valid && slots_ok && queue_ok;

  logic       pair_valid_q;
  logic [63:0] pair_even_q, pair_odd_q;
  logic [6:0] pair_index_q;
  logic [9:0] pair_base_q;
  logic [1:0] pair_size_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_tu <= 1'b0;
      word_index <= '0;
      open_size <= '0;
      write_base <= '0;
      held_valid <= 1'b0;
      queue_write_valid <= 1'b0;
      queue_hold_valid <= 1'b0;
      queue_wptr <= '0;
      pair_valid_q <= 1'b0;
      slots_ok <= 1'b0;
      queue_ok <= 1'b0;
    end else begin
      slots_ok <= at_most(12'(slots_used), 12'(SLOTS - 128));
      queue_ok <= at_most(12'(queue_used), 12'(QUEUE_DEPTH - 6));
      open_tu <= next_open;
      word_index <= next_index;
      open_size <= next_size;
      write_base <= next_base;
      held_valid <= next_held_valid;
      pair_valid_q <= pair_valid;

      if (queue_write_valid)
        queue_wptr <= queue_wptr + 1'b1;
      if (entry_count != 0) begin
        queue_write_valid <= 1'b1;
        queue_hold_valid <= entry_count == 2'd2;
      end else begin
        queue_write_valid <= queue_hold_valid;
        queue_hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    open_desc <= next_desc;
    if (held_load)
      held_word <= held_second ? in_data[135:72] : in_data[63:0];

    // a pair completed by the first word takes the held word with it
    pair_even_q <= pair_first ? held_word : in_data[63:0];
    pair_odd_q <= pair_first ? in_data[63:0] : in_data[135:72];
    pair_index_q <= pair_index;
    pair_base_q <= pair_base;
    pair_size_q <= pair_size;
    if (entry_count != 0) begin
      queue_write_entry <= entries[0];
      queue_hold_entry <= entries[1];
    end else begin
      queue_write_entry <= queue_hold_entry;
    end
  end

  // bank writes
  logic [7:0]  even_word;
  logic [7:0]  even_row;
  logic [2:0]  even_column;
  logic [5:0]  even_position;
  logic [1:0]  even_bank, odd_bank;
  logic [9:0]  even_slot, odd_slot;
  logic [71:0] even_code, odd_code;

  always_comb begin
    even_word = {pair_index_q, 1'b0};
    even_row = even_word >> pair_size_q;
    even_column = even_word[2:0] & column_mask(pair_size_q);
    even_position = 6'(({2'b00, even_row[7:2]} << pair_size_q) | {5'd0, even_column});
    even_bank = add2(even_row[1:0], even_column[1:0]);
    odd_bank = add2(even_bank, 2'd1);
    even_slot = pair_base_q + 10'(even_position);
    // the even word of a wider TU sits in an even group column, so its odd
    // neighbour is one slot on
    odd_slot = pair_base_q + 10'({even_position[5:1], even_position[0] || pair_size_q != 2'd0});
  end

  // Error injection for tests. Each bank has its own flip mask, zero except
  // in the selected bank while the injection is armed, so the flip shares the
  // lut of the bank steering. The masks are cleared synchronously until the
  // first edge after reset, unless written then, and no bank is written
  // before that edge.
  logic [31:0] inject;
  logic [3:0]  bank_we;
  logic [9:0]  bank_waddr [4];
  logic [71:0] bank_wdata [4];
  logic [3:0][71:0] inject_mask;
  logic [71:0] written_mask;
  logic        inject_write, inject_now;
  logic        register_access;
  logic        running;

  assign register_access = rb_valid && !rb_ack;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  assign inject_write = register_access && rb_write && rb_addr == 10'h003;
  assign inject_now = inject[31] && bank_we[inject[17:16]];

  // the two bit positions are decoded as 16 bits by 5 before the mask is formed
  logic [4:0]  flip_high [2];
  logic [15:0] flip_low [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int value = 0; value < 5; value++)
        flip_high[k][value] = rb_wdata[8*k + 7] && rb_wdata[8*k + 4 +: 3] == 3'(value);
      for (int value = 0; value < 16; value++)
        flip_low[k][value] = rb_wdata[8*k +: 4] == 4'(value);
    end
    for (int i = 0; i < 72; i++)
      written_mask[i] = (flip_high[0][i / 16] && flip_low[0][i % 16]) ^
                        (flip_high[1][i / 16] && flip_low[1][i % 16]);
  end

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (inject_write ? !rb_wdata[31] || rb_wdata[17:16] != 2'(b) : !running || inject_now)
        inject_mask[b] <= '0;
      else if (inject_write)
        inject_mask[b] <= written_mask;

  always_comb begin
    even_code = encode(pair_even_q);
    odd_code = encode(pair_odd_q);
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = pair_valid_q && (2'(b) == even_bank || 2'(b) == odd_bank);
      bank_waddr[b] = 2'(b) == even_bank ? even_slot : odd_slot;
      bank_wdata[b] = (2'(b) == even_bank ? even_code : odd_code) ^ inject_mask[b];
    end
  end

  // descriptor queue and its prefetch
  logic        queue_read, queue_read_pending;
  entry_t      queue_rdata;
  entry_t [1:0] fifo;
  logic        fifo_head, fifo_tail;
  logic [1:0]  fifo_count;
  logic        fifo_pop;

  // a read is issued when the entry it brings will find room, counting the pop of this cycle
  logic fifo_room;
  logic [1:0] fifo_next;

  always_comb begin
    fifo_room = 1'b0;
    fifo_next = fifo_count;
    for (int count = 0; count < 3; count++)
      for (int pending = 0; pending < 2; pending++)
        for (int pop = 0; pop < 2; pop++)
          if (fifo_count == 2'(count) && queue_read_pending == pending[0] && fifo_pop == pop[0]) begin
            fifo_room = count + pending - pop < 2;
            fifo_next = 2'(count + pending - pop);
          end
  end

  assign queue_read = queue_used != '0 && fifo_room;

  sram_1r1w #(.DEPTH(QUEUE_DEPTH), .WIDTH(36)) queue (
    .clk,
    .we(queue_write_valid),
    .waddr(queue_wptr[7:0]),
    .wdata(queue_write_entry),
    .re(queue_read),
    .raddr(queue_rptr[7:0]),
    .rdata(queue_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rptr <= '0;
      queue_read_pending <= 1'b0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (queue_read)
        queue_rptr <= queue_rptr + 1'b1;
      queue_read_pending <= queue_read;
      if (queue_read_pending)
        fifo_tail <= !fifo_tail;
      if (fifo_pop)
        fifo_head <= !fifo_head;
      fifo_count <= fifo_next;
    end
  end

  always_ff @(posedge clk)
    if (queue_read_pending)
      fifo[fifo_tail] <= queue_rdata;

  // reader, one group per cycle in reverse scan order
  logic        advance;
  logic        cur_valid, cur_lost, cur_dmg, cur_first;
  logic [31:0] cur_word;
  logic [5:0]  cur_group;
  logic [9:0]  cur_base;
  logic [10:0] read_base;
  logic        issue, issue_done;
  logic [1:0]  cur_size, cur_scan;
  logic [5:0]  issue_position;
  logic [9:0]  issue_slot;
  entry_t      head;

  assign advance = !grp_valid || grp_ready;
  assign issue = advance && cur_valid;
  assign issue_done = issue && (cur_lost || cur_group == '0);
  assign fifo_pop = advance && (!cur_valid || issue_done) && fifo_count != '0;
  assign head = fifo[fifo_head];
  assign cur_size = cur_word[11:10];
  assign cur_scan = cur_word[8:7];
  assign issue_position = grid_position(cur_size, cur_scan, cur_group);
  assign issue_slot = cur_base + 10'(issue_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      read_base <= '0;
      release_base <= '0;
    end else begin
      // nothing is popped between a TU's pop and its last issue, so the
      // read base already stands past it
      if (issue_done && !cur_lost)
        release_base <= read_base;
      if (fifo_pop) begin
        cur_valid <= 1'b1;
        if (!head[35])
          read_base <= read_base + 11'(groups_of(head[11:10]));
      end else if (issue_done) begin
        cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      cur_lost <= head[35];
      cur_dmg <= head[34];
      cur_first <= 1'b1;
      cur_word <= head[31:0];
      cur_group <= grid_mask(head[11:10]);
      cur_base <= read_base[9:0];
    end else if (issue) begin
      cur_first <= 1'b0;
      cur_group <= cur_group - 1'b1;
    end
  end

  // banks
  logic [71:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_1r1w #(.DEPTH(SLOTS), .WIDTH(72)) bank (
      .clk,
      .we(bank_we[b]),
      .waddr(bank_waddr[b]),
      .wdata(bank_wdata[b]),
      .re(issue && !cur_lost),
      .raddr(issue_slot),
      .rdata(bank_rdata[b])
    );
  end

  // read stage
  typedef struct packed {
    logic        lost;
    logic        dmg;
    logic        first;
    logic        last;
    logic [5:0]  index;
    logic [31:0] word;
    logic [1:0]  rotation;
    logic [1:0]  scan;
  } meta_t;

  logic  read_valid, raw_valid, decode_valid;
  meta_t read_meta, raw_meta, decode_meta;
  logic [3:0][71:0] raw_data;
  logic [63:0] decoded [4];
  logic [3:0]  bank_corrected, bank_uncorrectable;
  logic [3:0][63:0] decode_data;
  logic [3:0]  decode_corrected;
  logic [3:0]  decode_uncorrectable;

  for (genvar b = 0; b < 4; b++) begin : g_decode
    rdoq_secded_decode decode (
      .word(raw_data[b]),
      .data(decoded[b]),
      .corrected(bank_corrected[b]),
      .uncorrectable(bank_uncorrectable[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
      decode_valid <= 1'b0;
      grp_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
      raw_valid <= read_valid;
      decode_valid <= raw_valid;
      grp_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_meta.lost <= cur_lost;
      read_meta.dmg <= cur_dmg;
      read_meta.first <= cur_first;
      read_meta.last <= cur_lost || cur_group == '0;
      read_meta.index <= cur_lost ? '0 : cur_group;
      read_meta.word <= cur_word;
      read_meta.rotation <= issue_position[1:0] & 2'(column_mask(cur_size));
      read_meta.scan <= cur_scan;

      // The tile output has no register of its own, so it is registered
      // before the check bits are decoded. A lost report reads no bank and
      // is cleared here.
      raw_meta <= read_meta;
      for (int b = 0; b < 4; b++)
        raw_data[b] <= read_meta.lost ? '0 : bank_rdata[b];

      decode_meta <= raw_meta;
      for (int b = 0; b < 4; b++)
        decode_data[b] <= decoded[b];
      decode_corrected <= bank_corrected;
      decode_uncorrectable <= bank_uncorrectable;
    end
  end

  // undo the bank skew in two steps, then put the group into in-group scan order
  logic [63:0]  half_rows [4];
  logic [63:0]  group_rows [4];
  logic [255:0] group_lanes;
  logic         ecc_damaged;

  always_comb begin
    for (int row = 0; row < 4; row++)
      half_rows[row] = decode_meta.rotation[1] ? decode_data[(row + 2) % 4] : decode_data[row];
    for (int row = 0; row < 4; row++)
      group_rows[row] = decode_meta.rotation[0] ? half_rows[(row + 1) % 4] : half_rows[row];
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] position;
      position = group_position(decode_meta.scan, 4'(lane));
      group_lanes[16*lane +: 16] = group_rows[position[3:2]][16*position[1:0] +: 16];
    end
  end

  // an uncorrectable group damages the rest of its TU, and the last beat is final
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ecc_damaged <= 1'b0;
    else if (advance && decode_valid)
      ecc_damaged <= (ecc_damaged || |decode_uncorrectable) && !decode_meta.last;
  end

  always_ff @(posedge clk) begin
    if (advance && decode_valid) begin
      grp_coeff <= group_lanes;
      grp_index <= decode_meta.index;
      grp_first <= decode_meta.first;
      grp_last <= decode_meta.last;
      grp_desc <= {decode_meta.word[27:12], decode_meta.lost ? 12'd0 : decode_meta.word[11:0], 20'd0,
                   decode_meta.lost ? {decode_meta.word[31:28], decode_meta.word[11:0]} : 16'd0};
      grp_dmg <= decode_meta.dmg || |decode_uncorrectable || ecc_damaged;
      grp_lost <= decode_meta.lost;
    end
  end

  // registers and counters
  logic [31:0] corrected_count, uncorrectable_count, framing_errors;
  logic [2:0]  corrected_now, uncorrectable_now;

  assign corrected_now = advance && decode_valid ? 3'($countones(decode_corrected)) : '0;
  assign uncorrectable_now = advance && decode_valid ? 3'($countones(decode_uncorrectable)) : '0;

  // An increment is cut to what is left below all ones, so the counters
  // saturate without a mux behind the adder. They are cleared synchronously
  // until the first edge after reset, which leaves the adder output straight
  // on the flops.
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] increment);
    logic [2:0] room;
    room = &count[31:3] ? ~count[2:0] : 3'd7;
    return count + 32'(at_most(12'(increment), 12'(room)) ? increment : room);
  endfunction

  always_ff @(posedge clk) begin
    if (!running || (register_access && rb_write && rb_addr == 10'h001))
      corrected_count <= '0;
    else
      corrected_count <= saturating_add(corrected_count, corrected_now);
    if (!running || (register_access && rb_write && rb_addr == 10'h002))
      uncorrectable_count <= '0;
    else
      uncorrectable_count <= saturating_add(uncorrectable_count, uncorrectable_now);
    if (!running || (register_access && rb_write && rb_addr == 10'h004))
      framing_errors <= '0;
    else
      framing_errors <= saturating_add(framing_errors, 3'(framing_count));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      inject <= '0;
    end else begin
      if (inject_now)
        inject[31] <= 1'b0;

      rb_ack <= register_access;
      if (register_access) begin
        case (rb_addr)
          10'h000: rb_rdata <= {5'd0, slots_used, 7'd0, queue_used};
          10'h001: rb_rdata <= corrected_count;
          10'h002: rb_rdata <= uncorrectable_count;
          10'h003: rb_rdata <= inject;
          10'h004: rb_rdata <= framing_errors;
          default: rb_rdata <= UNMAPPED_DATA;
        endcase
        // bits that the register does not name read as 0
        if (rb_write && rb_addr == 10'h003)
          inject <= rb_wdata & 32'h8003_FFFF;
      end
    end
  end

endmodule
