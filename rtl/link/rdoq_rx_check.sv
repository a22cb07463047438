module rdoq_rx_check (
  input  logic         clk,
  input  logic         rst_n,
  // the store side keeps its state through a reset of the framing side
  input  logic         store_rst_n,

  input  logic [63:0]  word,
  input  logic         word_valid,
  output logic         marker_good,
  output logic         marker_bad,

  // block store writes, one store per candidate
  output logic [1:0]   store_write,
  output logic [8:0]   store_address,
  output logic [63:0]  store_data,
  // words read from each store and the end of the block being read, with a wrap bit
  input  logic [9:0]   read_position [2],
  input  logic [9:0]   read_limit [2],

  // block records, one queue per candidate
  output logic [1:0]   record_push,
  output logic [19:0]  record,
  input  logic [1:0]   records_held,

  // counter events per candidate
  output logic [1:0]   count_accepted,
  output logic [1:0]   count_header_error,
  output logic [1:0]   count_crc_error,
  output logic [1:0]   count_error_flag,
  output logic [1:0]   count_missing,
  output logic [15:0]  missing_blocks,
  output logic [1:0]   count_protocol,
  output logic [1:0]   count_overflow
);

  import rdoq_pkg::*;

  // The checks are linear, so each crc bit is the parity of a constant mask over the
  // register and the word. Masks give balanced xor trees, where the bit-serial loop
  // left chains of eleven levels.
  localparam logic [31:0] POLY32 = 32'h04C11DB7;

  // The trailer word goes through the same step as the payload. Its low half is the
  // inverted crc of what came before, so a good block always leaves this residue.
  localparam logic [31:0] RESIDUE = 32'hC704DD7B;

  // the register after `bits` zero data bits, 32 bits of mask for each crc bit
  function automatic logic [32*32-1:0] register_masks(input int bits);
    logic [32*32-1:0] masks;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] c;
      c = 32'(1) << j;
      for (int i = 0; i < bits; i++)
        c = {c[30:0], 1'b0} ^ (c[31] ? POLY32 : 32'h0);
      for (int k = 0; k < 32; k++)
        masks[32*k + j] = c[k];
    end
    return masks;
  endfunction

  // a zero register after `bits` data bits, most significant first, 64 bits of mask each
  function automatic logic [32*64-1:0] data_masks(input int bits);
    logic [32*64-1:0] masks;
    masks = '0;
    for (int j = 0; j < bits; j++) begin
      logic [31:0] c;
      c = '0;
      for (int i = bits - 1; i >= 0; i--)
        c = {c[30:0], 1'b0} ^ ((c[31] ^ (i == j)) ? POLY32 : 32'h0);
      for (int k = 0; k < 32; k++)
        masks[64*k + j] = c[k];
    end
    return masks;
  endfunction

  function automatic logic [8*56-1:0] header_masks();
    logic [8*56-1:0] masks;
    for (int j = 0; j < 56; j++) begin
      logic [7:0] c;
      c = '0;
      for (int i = 55; i >= 0; i--)
        c = {c[6:0], 1'b0} ^ ((c[7] ^ (i == j)) ? 8'h07 : 8'h0);
      for (int k = 0; k < 8; k++)
        masks[56*k + j] = c[k];
    end
    return masks;
  endfunction

  localparam logic [32*32-1:0] REGISTER_64 = register_masks(64);
  localparam logic [32*64-1:0] DATA_64 = data_masks(64);
  localparam logic [8*56-1:0] HEADER = header_masks();

  // Word checks and the data term of the low half word, two stages ahead. The high half
  // enters the crc register directly, because feeding 32 bits through the register
  // equals adding them to it, so only the low half needs a matrix of its own.
  logic [63:0] a_word;
  logic        a_valid;
  logic        a_sync;
  logic        a_length_ok;
  logic [7:0]  a_crc8;
  logic [31:0] a_crc_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_word <= '0;
      a_valid <= 1'b0;
      a_sync <= 1'b0;
      a_length_ok <= 1'b0;
      a_crc8 <= '0;
      a_crc_low <= '0;
    end else begin
      a_word <= word;
      a_valid <= word_valid;
      a_sync <= word[63:48] == HEADER_SYNC;
      a_length_ok <= word[28:20] != 9'd0 && word[28:20] <= 9'd256;
      for (int k = 0; k < 8; k++)
        a_crc8[k] <= ^(word[63:8] & HEADER[56*k +: 56]);
      for (int k = 0; k < 32; k++)
        a_crc_low[k] <= ^(word[31:0] & DATA_64[64*k +: 32]);
    end

  logic [63:0] b_word;
  logic        b_valid;
  logic        b_crc_error;
  logic        b_header;
  logic [31:0] b_crc_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_word <= '0;
      b_valid <= 1'b0;
      b_crc_error <= 1'b0;
      b_header <= 1'b0;
      b_crc_low <= '0;
    end else begin
      b_word <= a_word;
      b_valid <= a_valid;
      b_crc_error <= a_sync && a_crc8 != a_word[7:0];
      b_header <= a_sync && a_crc8 == a_word[7:0] && a_length_ok;
      b_crc_low <= a_crc_low;
    end

  // The register holds the crc before the word in stage b with that word's high half
  // already added, and takes the high half of the word behind it at each step.
  logic [31:0] crc;
  logic [31:0] crc_next;

  always_comb
    for (int k = 0; k < 32; k++)
      crc_next[k] = ^(crc & REGISTER_64[32*k +: 32]) ^ b_crc_low[k];

  // marker check outside blocks: a mostly zero word after a training word
  // starts a marker, and every lane of the next three words must follow it
  logic a_train;
  logic a_mark0;
  logic a_mark1;
  logic [2:0] a_zero_group [4];
  logic b_train;
  logic b_mark0;
  logic b_mark1;
  logic b_mostly_zero;
  logic b_train_1;
  logic [1:0] marker_step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_train <= 1'b0;
      a_mark0 <= 1'b0;
      a_mark1 <= 1'b0;
      for (int g = 0; g < 4; g++)
        a_zero_group[g] <= '0;
      b_train <= 1'b0;
      b_mark0 <= 1'b0;
      b_mark1 <= 1'b0;
      b_mostly_zero <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        logic [2:0] count;
        count = '0;
        for (int k = 0; k < 4; k++)
          count = count + 3'(word[16*g + 4*k +: 4] == 4'h0);
        a_zero_group[g] <= count;
      end
      a_train <= word == WORD_TRAIN;
      a_mark0 <= word == WORD_MARK0;
      a_mark1 <= word == WORD_MARK1;
      b_train <= a_train;
      b_mark0 <= a_mark0;
      b_mark1 <= a_mark1;
      b_mostly_zero <= (5'(a_zero_group[0]) + 5'(a_zero_group[1])) + (5'(a_zero_group[2]) + 5'(a_zero_group[3])) >=
                       5'd14;
    end

  // candidate state and block outcomes
  logic [1:0]  expected_valid;
  logic [15:0] expected_seq [2];
  logic [1:0]  epoch_valid;
  logic [2:0]  epoch [2];
  logic [1:0]  missed;
  logic [1:0]  error_known;
  logic [1:0]  error_bit;
  logic [9:0]  write_pointer [2];
  logic [9:0]  store_room [2];
  logic [9:0]  store_used [2];
  logic        ring_full;
  logic        d_trailer_good;
  logic [1:0]  d_cut;
  logic [1:0]  d_zero;
  logic [1:0]  pending_cut;
  logic [1:0]  queue_idle;
  logic [1:0]  pending_zero;
  logic        open_zero;
  logic        framing_up;

  logic        block_cand;
  logic [9:0]  write_address;
  logic        block_store;
  logic        block_overrun;
  logic        prior_valid;
  logic [15:0] prior_seq;
  logic [7:0]  block_last;
  logic [8:0]  block_first;
  logic        block_cut;
  logic        block_zero;
  logic        block_open;

  // block framing
  typedef enum logic [1:0] {OUTSIDE, PAYLOAD, TRAILER} frame_t;

  frame_t frame;
  logic [8:0] words_left;
  logic last_word;
  logic b_valid_1;

  logic c_header;
  logic c_payload;
  logic c_trailer;
  logic c_abort;
  logic c_link_down;
  logic c_header_error;
  logic c_error_cand;
  logic [63:0] c_word;
  logic [3:0] c_crc_bad;
  logic c_seq_match;
  logic [15:0] c_seq_gap;
  logic c_restart;
  logic c_missed;
  logic c_expected;
  logic c_store_fits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame <= OUTSIDE;
      words_left <= '0;
      last_word <= 1'b0;
      crc <= '1;
      b_valid_1 <= 1'b0;
      b_train_1 <= 1'b0;
      marker_step <= '0;
      marker_good <= 1'b0;
      marker_bad <= 1'b0;
      c_header <= 1'b0;
      c_payload <= 1'b0;
      c_trailer <= 1'b0;
      c_abort <= 1'b0;
      c_link_down <= 1'b0;
      c_header_error <= 1'b0;
      c_error_cand <= 1'b0;
      c_word <= '0;
      c_crc_bad <= '0;
      c_seq_match <= 1'b0;
      c_seq_gap <= '0;
      c_restart <= 1'b0;
      c_missed <= 1'b0;
      c_expected <= 1'b0;
      c_store_fits <= 1'b0;
    end else begin
      c_header <= 1'b0;
      c_payload <= 1'b0;
      c_trailer <= 1'b0;
      c_abort <= 1'b0;
      c_header_error <= 1'b0;
      c_link_down <= 1'b0;
      c_word <= b_word;

      // Header comparisons against the candidate tables, which no header changes for two
      // more cycles. The match is an equality test of its own, so that no zero test
      // follows the gap's subtraction.
      c_seq_match <= b_word[47:32] == expected_seq[b_word[31]];
      c_seq_gap <= b_word[47:32] - expected_seq[b_word[31]];
      // rule 2 and the parts of rule 3 that no trailer changes
      c_restart <= b_word[30] || epoch_valid[b_word[31]] && b_word[10:8] != epoch[b_word[31]];
      c_missed <= missed[b_word[31]];
      c_expected <= expected_valid[b_word[31]];
      // both candidates are compared and the header's candidate selects
      begin
        logic [1:0] fits;
        for (int c = 0; c < 2; c++)
          fits[c] = {1'b0, b_word[28:20]} <= store_room[c];
        c_store_fits <= fits[b_word[31]];
      end
      b_valid_1 <= b_valid;
      marker_good <= 1'b0;
      marker_bad <= 1'b0;
      b_train_1 <= b_valid && b_train;

      if (!b_valid || frame != OUTSIDE)
        marker_step <= '0;
      else if (marker_step == 2'd0) begin
        if (b_train_1 && b_mostly_zero) begin
          marker_step <= 2'd1;
          if (!b_mark0) begin
            marker_bad <= 1'b1;
            marker_step <= 2'd0;
          end
        end
      end else begin
        marker_step <= marker_step + 1'b1;
        if (!(marker_step == 2'd1 ? b_mark0 : b_mark1)) begin
          marker_bad <= 1'b1;
          marker_step <= 2'd0;
        end else if (marker_step == 2'd3)
          marker_good <= 1'b1;
      end

      if (!b_valid) begin
        c_abort <= frame != OUTSIDE;
        c_link_down <= b_valid_1;
        frame <= OUTSIDE;
      end else
        case (frame)
          OUTSIDE:
            if (b_header) begin
              c_header <= 1'b1;
              frame <= PAYLOAD;
              words_left <= b_word[28:20] - 1'b1;
              last_word <= b_word[28:20] == 9'd1;
              crc <= ~a_word[63:32];
            end else if (b_crc_error) begin
              c_header_error <= 1'b1;
              c_error_cand <= b_word[31];
            end

          PAYLOAD: begin
            c_payload <= 1'b1;
            crc <= crc_next ^ a_word[63:32];
            words_left <= words_left - 1'b1;
            last_word <= words_left == 9'd1;
            if (last_word)
              frame <= TRAILER;
          end

          default: begin
            c_trailer <= 1'b1;
            for (int g = 0; g < 4; g++)
              c_crc_bad[g] <= crc_next[8*g +: 8] != RESIDUE[8*g +: 8];
            frame <= OUTSIDE;
          end
        endcase
    end

  logic        crc_good;
  logic        trailer_error;
  logic        trailer_bad;
  logic        cand_c;
  logic        header_restart;
  logic        header_gap;
  logic        header_admit;
  logic [15:0] header_missing;

  assign crc_good = c_crc_bad == '0;
  assign trailer_error = c_word[32];
  assign trailer_bad = !crc_good || trailer_error;
  assign cand_c = c_word[31];

  // rules 2 and 3 from the comparisons made a stage earlier
  assign header_restart = c_restart;
  assign header_gap = c_missed || c_expected && !c_seq_match;
  assign header_missing = c_expected && !c_seq_match ? c_seq_gap : 16'd1;

  // The count is read only with count_missing, so it needs no reset, and the
  // single missing block maps onto the synchronous set and reset of the flops.
  always_ff @(posedge clk)
    if (c_header && !header_restart && header_gap)
      missing_blocks <= header_missing;

  // a block is refused when its words would not fit
  assign header_admit = c_store_fits;

  // Room per candidate: the free words plus the words of the block being read that are
  // not read yet, because those leave ahead of the words that would overwrite them. The
  // open block counts up to its write address. Every term only lags, except the write
  // address by one word, which the overrun check below covers.
  always_ff @(posedge clk or negedge store_rst_n)
    if (!store_rst_n) begin
      store_room[0] <= 10'd512;
      store_room[1] <= 10'd512;
      store_used[0] <= '0;
      store_used[1] <= '0;
    end else
      for (int c = 0; c < 2; c++) begin
        logic [9:0] written;
        written = block_open && block_store && block_cand == c[0] ? write_address : write_pointer[c];
        store_room[c] <= 10'(read_limit[c] - written) ^ 10'h200;
        store_used[c] <= written - read_position[c];
      end

  // A block admitted against the words still being read stops at the word that would
  // overwrite one of them. The flag is registered from a count a cycle old, so it
  // allows for two writes in flight.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_full <= 1'b0;
    else
      ring_full <= store_used[c_header ? cand_c : block_cand] >= 10'd510;

  assign block_overrun = c_payload && block_open && block_store && ring_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      error_known <= '0;
      error_bit <= '0;
      write_address <= '0;
      block_store <= 1'b0;
      block_open <= 1'b0;
      prior_valid <= 1'b0;
      prior_seq <= '0;
      store_write <= '0;
      store_address <= '0;
      store_data <= '0;
      count_accepted <= '0;
      count_header_error <= '0;
      count_crc_error <= '0;
      count_error_flag <= '0;
      count_missing <= '0;
      count_protocol <= '0;
      count_overflow <= '0;
    end else begin
      store_write <= '0;
      count_accepted <= '0;
      count_header_error <= '0;
      count_crc_error <= '0;
      count_error_flag <= '0;
      count_missing <= '0;
      count_protocol <= '0;
      count_overflow <= '0;
      store_address <= write_address[8:0];
      store_data <= c_word;

      if (c_header_error)
        count_header_error[c_error_cand] <= 1'b1;

      // header: rules 2 to 5
      if (c_header) begin
        block_open <= 1'b1;
        block_store <= header_admit;
        write_address <= write_pointer[cand_c];
        prior_valid <= expected_valid[cand_c];
        prior_seq <= expected_seq[cand_c];
        if (header_restart)
          error_known[cand_c] <= 1'b0;
        else if (header_gap) begin
          count_missing[cand_c] <= 1'b1;
        end else if (c_expected && error_known[cand_c] && c_word[29] != error_bit[cand_c])
          count_protocol[cand_c] <= 1'b1;
        if (!header_admit)
          count_overflow[cand_c] <= 1'b1;
      end

      // payload words go to consecutive addresses, and a good block moves the candidate's
      // write pointer past them at its trailer, so a dropped block leaves it in place
      if (c_payload && block_open && block_store && !ring_full) begin
        store_write[block_cand] <= 1'b1;
        write_address <= write_address + 1'b1;
      end

      // overrun: refused as at its header
      if (block_overrun) begin
        block_store <= 1'b0;
        count_overflow[block_cand] <= 1'b1;
      end

      // trailer: rule 6, then release or drop
      if (c_trailer && block_open) begin
        block_open <= 1'b0;
        if (block_store) begin
          if (!crc_good) begin
            count_crc_error[block_cand] <= 1'b1;
            error_known[block_cand] <= 1'b0;
          end else begin
            error_known[block_cand] <= 1'b1;
            error_bit[block_cand] <= trailer_error;
            if (trailer_error)
              count_error_flag[block_cand] <= 1'b1;
          end

          if (!trailer_bad)
            count_accepted[block_cand] <= 1'b1;
        end
      end

      // alignment lost inside a block or between blocks
      if (c_abort && block_open)
        block_open <= 1'b0;
      if (c_link_down)
        error_known <= '0;
    end

  // Sequence state and block outcomes take the store-side reset, so a reset of the framing
  // side keeps E(c), R(c) and the missed flag as a loss of alignment does. The outcomes
  // are registered here because that reset can follow the edge that decided them.
  always_ff @(posedge clk or negedge store_rst_n)
    if (!store_rst_n) begin
      expected_valid <= '0;
      expected_seq[0] <= '0;
      expected_seq[1] <= '0;
      epoch_valid <= '0;
      epoch[0] <= '0;
      epoch[1] <= '0;
      missed <= '0;
      d_cut <= '0;
      d_zero <= '0;
    end else begin
      logic [1:0] add_cut;
      logic [1:0] add_zero;
      add_cut = '0;
      add_zero = '0;

      // header: rules 2, 3 and 5
      if (c_header) begin
        epoch_valid[cand_c] <= 1'b1;
        epoch[cand_c] <= c_word[10:8];
        missed[cand_c] <= !header_admit;
        if (header_admit) begin
          expected_valid[cand_c] <= 1'b1;
          expected_seq[cand_c] <= c_word[47:32] + 1'b1;
        end else begin
          add_cut[cand_c] = header_restart || header_gap;
          add_zero[cand_c] = header_restart;
        end
      end

      // overrun: E(c) put back
      if (block_overrun) begin
        missed[block_cand] <= 1'b1;
        expected_valid[block_cand] <= prior_valid;
        expected_seq[block_cand] <= prior_seq;
        add_cut[block_cand] = block_cut;
        add_zero[block_cand] = block_zero;
      end

      // failed trailer
      if (c_trailer && block_open && block_store && trailer_bad) begin
        add_cut[block_cand] = 1'b1;
        add_zero[block_cand] = block_zero;
      end

      // alignment lost
      if (c_abort && block_open) begin
        add_cut[block_cand] = block_cut;
        add_zero[block_cand] = block_zero;
      end
      if (c_link_down)
        add_cut = 2'b11;

      d_cut <= add_cut;
      d_zero <= add_zero;
    end

  // Store side. A good block moves its write pointer and becomes a record in one step, so
  // a reset of the framing side leaves every stored block with its record.
  always_ff @(posedge clk or negedge store_rst_n)
    if (!store_rst_n) begin
      write_pointer[0] <= '0;
      write_pointer[1] <= '0;
      d_trailer_good <= 1'b0;
      block_cand <= 1'b0;
      block_last <= '0;
      block_first <= '0;
      block_cut <= 1'b0;
      block_zero <= 1'b0;
      open_zero <= 1'b0;
    end else begin
      d_trailer_good <= 1'b0;
      if (c_header) begin
        block_cand <= cand_c;
        // words_left still holds the length less one here
        block_last <= words_left[7:0];
        block_first <= c_word[19:11];
        block_cut <= header_restart || header_gap;
        block_zero <= header_restart;
      end

      // Keep the tag restart of an admitted block until its outcome, because a reset of the
      // framing side abandons the block without one.
      if (c_header)
        open_zero <= header_restart && header_admit;
      else if (!block_open || block_overrun || c_trailer || c_abort)
        open_zero <= 1'b0;

      if (c_trailer && block_open && block_store && !trailer_bad) begin
        write_pointer[block_cand] <= write_address;
        d_trailer_good <= 1'b1;
      end
    end

  // record flags: 10 cut, 11 cut and tag restart
  function automatic logic [1:0] record_flags(input logic cut, input logic zero);
    return {cut || zero, zero};
  endfunction

  // Records, a stage after the block outcomes. The block's own fields still hold here,
  // because the next header writes them at the end of this cycle at the earliest.
  always_ff @(posedge clk or negedge store_rst_n)
    if (!store_rst_n) begin
      pending_cut <= '0;
      pending_zero <= '0;
      framing_up <= 1'b0;
      queue_idle <= '0;
      record_push <= '0;
      record <= '0;
    end else begin
      logic [1:0] take;
      logic [1:0] abandoned_zero;
      take = '0;
      abandoned_zero = '0;
      record_push <= '0;

      if (d_trailer_good) begin
        record_push[block_cand] <= 1'b1;
        record <= {1'b1, block_last, block_first,
                   record_flags(block_cut | pending_cut[block_cand], block_zero | pending_zero[block_cand])};
        take[block_cand] = 1'b1;
      end else begin
        // A cut with no payload waits for an empty queue or rides on the next block. The
        // queue test is a cycle old, which only delays the record.
        logic pushed;
        pushed = 1'b0;
        for (int c = 0; c < 2; c++)
          if ((pending_cut[c] || pending_zero[c]) && queue_idle[c] && !pushed) begin
            pushed = 1'b1;
            record_push[c] <= 1'b1;
            record <= {18'd0, record_flags(pending_cut[c], pending_zero[c])};
            take[c] = 1'b1;
          end
      end

      for (int c = 0; c < 2; c++) begin
        queue_idle[c] <= !records_held[c] && record_push == '0 && !take[c];
      end

      // A reset of the framing side abandons the open block and cuts both candidates once
      // the stored blocks are out, and T(c) is kept. Its assertion is seen here only in a
      // cycle edge of its own source or with rx_sclk stopped, so it is safe to sample.
      framing_up <= rst_n;
      if (framing_up && !rst_n)
        abandoned_zero[block_cand] = open_zero;

      pending_cut <= pending_cut & ~take | d_cut | (framing_up && !rst_n ? 2'b11 : 2'b00);
      pending_zero <= pending_zero & ~take | d_zero | abandoned_zero;
    end

endmodule
