module rdoq_rx_release (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store_write,
  input  logic [8:0]   store_address,
  input  logic [63:0]  store_data,

  input  logic         record_push,
  input  logic [29:0]  record,
  output logic         record_taken,
  output logic         word_released,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [71:0]  out_word,

  output logic         count_damaged,
  output logic         count_lost,
  output logic [15:0]  lost_tags,
  output logic         count_protocol,
  output logic         count_resync
);

  import rdoq_pkg::*;

  localparam logic [8:0] FIRST_NONE = 9'h1FF;

  // record queue
  logic [29:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (record_push) begin
        queue[queue_tail] <= record;
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(record_push) - 3'(queue_pop);
    end

  assign record_taken = queue_pop;

  // block store, a ring of 512 words
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_data;

  sram_1r1w #(.DEPTH(512), .WIDTH(64)) store (
    .clk(clk),
    .we(store_write),
    .waddr(store_address),
    .wdata(store_data),
    .re(read_enable),
    .raddr(read_address),
    .rdata(read_data)
  );

  // output queue
  logic [71:0] out_queue [16];
  logic [3:0] out_head;
  logic [3:0] out_tail;
  logic [4:0] out_count;
  logic out_push;
  logic [71:0] out_push_word;
  logic out_pop;

  assign out_pop = out_valid && out_ready;

  always_ff @(posedge clk)
    if (out_push)
      out_queue[out_tail] <= out_push_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else begin
      if (out_push)
        out_tail <= out_tail + 1'b1;
      if (out_pop)
        out_head <= out_head + 1'b1;
      out_count <= out_count + 5'(out_push) - 5'(out_pop);
    end

  assign out_valid = out_count != 0;
  assign out_word = out_queue[out_head];

  // read side: one record at a time, payload blocks back to back
  typedef enum logic [1:0] {IDLE, PAD, READ} state_t;

  state_t state;
  logic        rec_payload;
  logic [8:0]  rec_start;
  logic [8:0]  rec_last;
  logic [8:0]  rec_first;
  logic        rec_cut;
  logic        rec_zero;
  logic [8:0]  issue_offset;

  logic        resync;
  logic        tag_valid;
  logic [15:0] tag_expected;
  logic [8:0]  tu_remaining;
  logic        tu_open;
  logic        tu_last;
  logic        tu_started;

  // words in flight from the store to the release stage, with two flags each: the
  // block's first word, and the word at the block's first TU offset
  localparam int TAG_BITS = 2;

  logic        read_valid_1;
  logic        read_valid_2;
  logic [63:0] read_data_2;
  logic [TAG_BITS-1:0] read_tag_1;
  logic [TAG_BITS-1:0] read_tag_2;
  logic [TAG_BITS-1:0] read_tag;
  logic [63+TAG_BITS:0] in_queue [4];
  logic [1:0]  in_head;
  logic [1:0]  in_tail;
  logic [2:0]  in_count;
  logic        in_pop;
  logic        pipe_empty;
  logic        hold_valid;
  logic [63:0] hold_word;

  logic [63:0] word;
  logic        word_first;
  logic        word_at_first;
  logic        word_valid;
  logic        word_taken;
  logic        word_tag_ok;
  logic        room;
  logic        lost_report;
  logic [15:0] lost_from;
  logic [15:0] lost_to;
  logic        tag_advance;
  logic [15:0] last_tag;
  logic        record_plain;

  // Seven words can follow a read into the 16-word queue: three ahead of it, the read,
  // the rule 7 register, the push register and one lost report.
  assign room = out_count <= 5'd9 && in_count + 3'(read_valid_1) + 3'(read_valid_2) <= 3'd3;
  assign record_plain = !queue[queue_head][1] && !queue[queue_head][0] && queue[queue_head][29];
  assign pipe_empty = !read_valid_1 && !read_valid_2 && in_count == 0 && !word_valid && !hold_valid && !lost_report && !tag_advance &&
                      state != READ;
  assign queue_pop = state == IDLE && queue_count != 0 && (record_plain || pipe_empty);
  assign read_enable = state == READ && room;
  assign read_address = rec_start + issue_offset;
  assign read_tag = {issue_offset == 9'd0, issue_offset == rec_first};

  // The block RAM has no output register and a long clock to output, so its data is
  // registered before it goes anywhere.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_tag_1 <= '0;
      read_tag_2 <= '0;
      read_data_2 <= '0;
      in_head <= '0;
      in_tail <= '0;
      in_count <= '0;
    end else begin
      read_valid_1 <= read_enable;
      read_tag_1 <= read_tag;
      read_valid_2 <= read_valid_1;
      read_tag_2 <= read_tag_1;
      read_data_2 <= read_data;
      if (read_valid_2) begin
        in_queue[in_tail] <= {read_tag_2, read_data_2};
        in_tail <= in_tail + 1'b1;
      end
      if (in_pop)
        in_head <= in_head + 1'b1;
      in_count <= in_count + 3'(read_valid_2) - 3'(in_pop);
    end

  // the word for rule 7 is registered out of the queue
  assign word_taken = word_valid && !hold_valid && !lost_report;
  assign in_pop = in_count != 0 && (!word_valid || word_taken);
  assign word_released = in_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_at_first <= 1'b0;
      word_tag_ok <= 1'b0;
      word <= '0;
    end else if (in_pop) begin
      // The expected tag is settled here, because descriptors are at least five words
      // apart and it moves a cycle after a descriptor is used.
      word_valid <= 1'b1;
      {word_first, word_at_first, word} <= in_queue[in_head];
      word_tag_ok <= in_queue[in_head][63:48] == tag_expected;
    end else if (word_taken)
      word_valid <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      rec_payload <= 1'b0;
      rec_start <= '0;
      rec_last <= '0;
      rec_first <= '0;
      rec_cut <= 1'b0;
      rec_zero <= 1'b0;
      issue_offset <= '0;
      resync <= 1'b1;
      tag_valid <= 1'b0;
      tag_expected <= '0;
      tu_remaining <= '0;
      tu_open <= 1'b0;
      tu_last <= 1'b0;
      tu_started <= 1'b0;
      hold_valid <= 1'b0;
      hold_word <= '0;
      lost_report <= 1'b0;
      lost_from <= '0;
      lost_to <= '0;
      tag_advance <= 1'b0;
      last_tag <= '0;
      out_push <= 1'b0;
      out_push_word <= '0;
      count_damaged <= 1'b0;
      count_lost <= 1'b0;
      lost_tags <= '0;
      count_protocol <= 1'b0;
      count_resync <= 1'b0;
    end else begin
      out_push <= 1'b0;
      count_damaged <= 1'b0;
      count_lost <= 1'b0;
      count_protocol <= 1'b0;
      count_resync <= 1'b0;

      case (state)
        // a record with a cut or tag restart waits until the words ahead of it are out
        IDLE:
          if (queue_pop) begin
            {rec_payload, rec_start, rec_last, rec_first, rec_cut, rec_zero} <= queue[queue_head];
            issue_offset <= '0;
            state <= record_plain ? READ : PAD;
          end

        // damaged completion of the open TU, then the record's own flags
        PAD:
          if (rec_cut && tu_open) begin
            if (out_count <= 5'd13) begin
              out_push <= 1'b1;
              out_push_word <= '0;
              tu_remaining <= tu_remaining - 1'b1;
              tu_open <= !tu_last;
              tu_last <= tu_remaining == 9'd2;
              if (tu_last) begin
                out_push_word[FLAG_EOT] <= 1'b1;
                out_push_word[FLAG_DMG] <= 1'b1;
                count_damaged <= 1'b1;
              end
            end
          end else begin
            if (rec_cut)
              resync <= 1'b1;
            if (rec_zero) begin
              tag_valid <= 1'b1;
              tag_expected <= '0;
            end
            state <= rec_payload ? READ : IDLE;
          end

        READ:
          if (read_enable) begin
            issue_offset <= issue_offset + 1'b1;
            if (issue_offset == rec_last)
              state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase

      // A descriptor advances the expected tag a cycle later. The next one is at least
      // four coefficient words behind, so it always sees the new value.
      tag_advance <= 1'b0;
      if (tag_advance)
        tag_expected <= last_tag + 1'b1;

      // release stage, rule 7 word by word
      // a lost report goes out a cycle after its descriptor arrives and the descriptor after it
      if (lost_report) begin
        out_push <= 1'b1;
        out_push_word <= {4'h0, 4'b1011, lost_from, 32'h0, lost_to - lost_from};
        count_lost <= 1'b1;
        lost_tags <= lost_to - lost_from;
        lost_report <= 1'b0;
        hold_valid <= 1'b1;
      end else if (hold_valid) begin
        out_push <= 1'b1;
        out_push_word <= {8'h01, hold_word};
        hold_valid <= 1'b0;
      end else if (word_taken) begin
        logic [15:0] tag;
        logic start;
        logic started;
        tag = word[63:48];
        start = 1'b0;
        started = tu_started && !word_first;
        tu_started <= started;
        if (resync) begin
          if (word_at_first) begin
            resync <= 1'b0;
            count_resync <= 1'b1;
            start = 1'b1;
          end
        end else if (tu_open) begin
          out_push <= 1'b1;
          out_push_word <= {6'b0, tu_last, 1'b0, word};
          tu_remaining <= tu_remaining - 1'b1;
          tu_open <= !tu_last;
          tu_last <= tu_remaining == 9'd2;
        end else begin
          start = 1'b1;
          if (!started && !word_at_first)
            count_protocol <= 1'b1;
        end

        if (start) begin
          tu_started <= 1'b1;
          tag_valid <= 1'b1;
          tag_advance <= 1'b1;
          last_tag <= tag;
          tu_remaining <= 9'd4 << (2 * word[47:46]);
          tu_open <= 1'b1;
          tu_last <= 1'b0;
          if (tag_valid && !word_tag_ok) begin
            lost_report <= 1'b1;
            lost_from <= tag_expected;
            lost_to <= tag;
            hold_word <= word;
          end else begin
            out_push <= 1'b1;
            out_push_word <= {8'h01, word};
          end
        end
      end
    end

endmodule
