module rdoq_rx_check (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  word,
  input  logic         word_valid,
  output logic         marker_good,
  output logic         marker_bad,

  // block store writes, one store per candidate
  output logic [1:0]   store_write,
  output logic [8:0]   store_address,
  output logic [63:0]  store_data,
  input  logic [1:0]   word_released,

  // block records, one queue per candidate
  output logic [1:0]   record_push,
  output logic [29:0]  record,
  input  logic [1:0]   record_empty,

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

  function automatic logic [31:0] crc32_64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 63; i >= 0; i--)
      c = {c[30:0], 1'b0} ^ ((c[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
    return c;
  endfunction

  function automatic logic [31:0] crc32_32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--)
      c = {c[30:0], 1'b0} ^ ((c[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
    return c;
  endfunction

  function automatic logic [7:0] crc8_56(input logic [55:0] data);
    logic [7:0] c;
    c = '0;
    for (int i = 55; i >= 0; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? 8'h07 : 8'h0);
    return c;
  endfunction

  // word checks and the data half of the crc, one stage ahead
  logic [63:0] b_word;
  logic        b_valid;
  logic        b_sync;
  logic        b_header;
  logic [31:0] b_crc_data;
  logic [31:0] b_crc_tail;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      b_word <= '0;
      b_valid <= 1'b0;
      b_sync <= 1'b0;
      b_header <= 1'b0;
      b_crc_data <= '0;
      b_crc_tail <= '0;
    end else begin
      b_word <= word;
      b_valid <= word_valid;
      b_sync <= word[63:48] == HEADER_SYNC;
      b_header <= word[63:48] == HEADER_SYNC && crc8_56(word[63:8]) == word[7:0] &&
                  word[28:20] != 9'd0 && word[28:20] <= 9'd256;
      b_crc_data <= crc32_64(32'h0, word);
      b_crc_tail <= crc32_32(32'h0, word[63:32]);
    end

  // marker check outside blocks: a mostly zero word after a training word
  // starts a marker, and every lane of the next three words must follow it
  logic [4:0] zero_nibbles;
  logic b_train_1;
  logic [1:0] marker_step;

  logic [2:0] zero_group [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      zero_group[g] = '0;
      for (int k = 0; k < 4; k++)
        zero_group[g] = zero_group[g] + 3'(b_word[16*g + 4*k +: 4] == 4'h0);
    end
    zero_nibbles = (5'(zero_group[0]) + 5'(zero_group[1])) + (5'(zero_group[2]) + 5'(zero_group[3]));
  end

  // block framing
  typedef enum logic [1:0] {OUTSIDE, PAYLOAD, TRAILER} frame_t;

  frame_t frame;
  logic [8:0] offset;
  logic [8:0] last_offset;
  logic [31:0] crc;
  logic b_valid_1;

  logic c_header;
  logic c_payload;
  logic c_trailer;
  logic c_abort;
  logic c_link_down;
  logic c_header_error;
  logic c_error_cand;
  logic [63:0] c_word;
  logic [7:0] c_offset;
  logic [31:0] c_crc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame <= OUTSIDE;
      offset <= '0;
      last_offset <= '0;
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
      c_offset <= '0;
      c_crc <= '0;
    end else begin
      c_header <= 1'b0;
      c_payload <= 1'b0;
      c_trailer <= 1'b0;
      c_abort <= 1'b0;
      c_header_error <= 1'b0;
      c_link_down <= 1'b0;
      c_word <= b_word;
      c_offset <= offset[7:0];
      b_valid_1 <= b_valid;
      marker_good <= 1'b0;
      marker_bad <= 1'b0;
      b_train_1 <= b_valid && b_word == WORD_TRAIN;

      if (!b_valid || frame != OUTSIDE)
        marker_step <= '0;
      else if (marker_step == 2'd0) begin
        if (b_train_1 && zero_nibbles >= 5'd14) begin
          marker_step <= 2'd1;
          if (b_word != WORD_MARK0) begin
            marker_bad <= 1'b1;
            marker_step <= 2'd0;
          end
        end
      end else begin
        marker_step <= marker_step + 1'b1;
        if (b_word != (marker_step == 2'd1 ? WORD_MARK0 : WORD_MARK1)) begin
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
              offset <= '0;
              last_offset <= b_word[28:20] - 1'b1;
              crc <= '1;
            end else if (b_sync) begin
              c_header_error <= 1'b1;
              c_error_cand <= b_word[31];
            end

          PAYLOAD: begin
            c_payload <= 1'b1;
            crc <= crc32_64(crc, 64'h0) ^ b_crc_data;
            offset <= offset + 1'b1;
            if (offset == last_offset)
              frame <= TRAILER;
          end

          default: begin
            c_trailer <= 1'b1;
            c_crc <= ~(crc32_32(crc, 32'h0) ^ b_crc_tail);
            frame <= OUTSIDE;
          end
        endcase
    end

  // candidate state and block outcomes
  logic [1:0] expected_valid;
  logic [15:0] expected_seq [2];
  logic [1:0] last_error;
  logic [8:0] write_pointer [2];
  logic [9:0] store_used [2];
  logic [1:0] pending_cut;
  logic [1:0] pending_clear;

  logic        block_cand;
  logic [15:0] block_seq;
  logic [8:0]  block_start;
  logic        block_store;
  logic [8:0]  block_len;
  logic [8:0]  block_first;
  logic        block_cut;
  logic        block_clear;
  logic        block_open;

  logic        header_gap;
  logic [15:0] gap;
  logic        crc_good;
  logic        trailer_error;
  logic        trailer_bad;

  logic [15:0] field_seq_c;
  logic cand_c;

  assign gap = field_seq_c - expected_seq[cand_c];
  assign crc_good = c_crc == c_word[31:0];
  assign trailer_error = c_word[32];
  assign trailer_bad = !crc_good || trailer_error;
  assign field_seq_c = c_word[47:32];
  assign cand_c = c_word[31];
  assign header_gap = expected_valid[cand_c] && field_seq_c != expected_seq[cand_c];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected_valid <= '0;
      expected_seq[0] <= '0;
      expected_seq[1] <= '0;
      last_error <= '0;
      write_pointer[0] <= '0;
      write_pointer[1] <= '0;
      store_used[0] <= '0;
      store_used[1] <= '0;
      pending_cut <= '0;
      pending_clear <= '0;
      block_cand <= 1'b0;
      block_seq <= '0;
      block_start <= '0;
      block_store <= 1'b0;
      block_len <= '0;
      block_first <= '0;
      block_cut <= 1'b0;
      block_clear <= 1'b0;
      block_open <= 1'b0;
      record_push <= '0;
      record <= '0;
      store_write <= '0;
      store_address <= '0;
      store_data <= '0;
      count_accepted <= '0;
      count_header_error <= '0;
      count_crc_error <= '0;
      count_error_flag <= '0;
      count_missing <= '0;
      missing_blocks <= '0;
      count_protocol <= '0;
      count_overflow <= '0;
    end else begin
      record_push <= '0;
      store_write <= '0;
      count_accepted <= '0;
      count_header_error <= '0;
      count_crc_error <= '0;
      count_error_flag <= '0;
      count_missing <= '0;
      count_protocol <= '0;
      count_overflow <= '0;
      store_address <= block_start + {1'b0, c_offset};
      store_data <= c_word;

      // store space per candidate, reserved at the header and freed word by word on release
      for (int c = 0; c < 2; c++) begin
        logic [9:0] used;
        used = store_used[c] - 10'(word_released[c]);
        if (c_header && cand_c == c[0] && store_used[c] + {1'b0, c_word[28:20]} <= 10'd512)
          used = used + {1'b0, c_word[28:20]};
        if ((c_trailer && trailer_bad || c_abort && block_open) && block_store && block_cand == c[0])
          used = used - {1'b0, block_len};
        store_used[c] <= used;
      end

      if (c_header_error)
        count_header_error[c_error_cand] <= 1'b1;

      // header, rules on reset, sequence and the previous error bit
      if (c_header) begin
        block_open <= 1'b1;
        block_cand <= cand_c;
        block_len <= c_word[28:20];
        block_first <= c_word[19:11];
        block_cut <= 1'b0;
        block_clear <= 1'b0;
        if (c_word[30]) begin
          block_cut <= 1'b1;
          block_clear <= 1'b1;
        end else if (header_gap) begin
          block_cut <= 1'b1;
          count_missing[cand_c] <= 1'b1;
          missing_blocks <= gap;
        end else if (c_word[29] != last_error[cand_c])
          count_protocol[cand_c] <= 1'b1;
        block_seq <= field_seq_c;
        block_start <= write_pointer[cand_c];
        block_store <= store_used[cand_c] + {1'b0, c_word[28:20]} <= 10'd512;
        if (store_used[cand_c] + {1'b0, c_word[28:20]} <= 10'd512)
          write_pointer[cand_c] <= write_pointer[cand_c] + c_word[28:20];
      end

      if (c_payload && block_store)
        store_write[block_cand] <= 1'b1;

      // trailer, rule on crc and error bit, then release or drop
      if (c_trailer) begin
        block_open <= 1'b0;
        expected_valid[block_cand] <= 1'b1;
        expected_seq[block_cand] <= block_seq + 1'b1;
        if (!crc_good)
          count_crc_error[block_cand] <= 1'b1;
        else if (trailer_error) begin
          count_error_flag[block_cand] <= 1'b1;
          last_error[block_cand] <= 1'b1;
        end else
          last_error[block_cand] <= 1'b0;

        if (!trailer_bad && block_store) begin
          count_accepted[block_cand] <= 1'b1;
          record_push[block_cand] <= 1'b1;
          record <= {1'b1, block_start, block_len, block_first[8:0],
                     block_cut | pending_cut[block_cand], block_clear | pending_clear[block_cand]};
          pending_cut[block_cand] <= 1'b0;
          pending_clear[block_cand] <= 1'b0;
        end else begin
          if (!trailer_bad)
            count_overflow[block_cand] <= 1'b1;
          if (block_store)
            write_pointer[block_cand] <= block_start;
          pending_cut[block_cand] <= 1'b1;
          pending_clear[block_cand] <= pending_clear[block_cand] | block_clear;
        end
      end else begin
        // a cut with no payload waits for an empty queue or rides on the next block
        if ((pending_cut[0] || pending_clear[0]) && record_empty[0] && record_push == '0) begin
          record_push[0] <= 1'b1;
          record <= {28'd0, pending_cut[0], pending_clear[0]};
          pending_cut[0] <= 1'b0;
          pending_clear[0] <= 1'b0;
        end else if ((pending_cut[1] || pending_clear[1]) && record_empty[1] && record_push == '0) begin
          record_push[1] <= 1'b1;
          record <= {28'd0, pending_cut[1], pending_clear[1]};
          pending_cut[1] <= 1'b0;
          pending_clear[1] <= 1'b0;
        end
      end

      // link lost inside a block or while idle
      if (c_abort && block_open) begin
        block_open <= 1'b0;
        if (block_store)
          write_pointer[block_cand] <= block_start;
      end
      if (c_link_down) begin
        pending_cut <= 2'b11;
        pending_clear <= pending_clear | (block_open && block_clear ? 2'b01 << block_cand : 2'b00);
      end
    end

endmodule
