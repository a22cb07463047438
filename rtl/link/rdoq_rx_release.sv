module rdoq_rx_release (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store_write,
  input  logic [8:0]   store_address,
  input  logic [63:0]  store_data,

  input  logic         record_push,
  input  logic [21:0]  record,
  output logic         record_empty,
  output logic [1:0]   slot_done,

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
  logic [21:0] queue [4];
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

  assign record_empty = queue_count == 0;

  // block store, two slots of 256 words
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

  // release sequencer
  typedef enum logic [1:0] {IDLE, PAD, READ} state_t;

  state_t state;
  logic        rec_payload;
  logic        rec_slot;
  logic [8:0]  rec_last;
  logic [8:0]  rec_first;
  logic        rec_cut;
  logic        rec_clear;

  logic        resync;
  logic        tag_valid;
  logic [15:0] tag_expected;
  logic [8:0]  tu_remaining;
  logic        tu_started;

  logic [8:0]  issue_offset;
  logic        issue_done;
  logic        generation;
  logic        read_valid_1;
  logic        read_gen_1;
  logic [8:0]  read_offset_1;
  logic        word_valid;
  logic        word_gen;
  logic [8:0]  word_offset;
  logic [63:0] word;
  logic        hold_valid;
  logic [63:0] hold_word;
  logic        last_done;

  logic        use_word;
  logic        room;

  assign room = out_count <= 5'd11;
  assign use_word = word_valid && word_gen == generation;
  assign queue_pop = state == IDLE && queue_count != 0;
  assign read_enable = state == READ && !issue_done && room;
  assign read_address = {rec_slot, issue_offset[7:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_gen_1 <= 1'b0;
      read_offset_1 <= '0;
      word_valid <= 1'b0;
      word_gen <= 1'b0;
      word_offset <= '0;
      word <= '0;
    end else begin
      read_valid_1 <= read_enable;
      read_gen_1 <= generation;
      read_offset_1 <= issue_offset;
      word_valid <= read_valid_1;
      word_gen <= read_gen_1;
      word_offset <= read_offset_1;
      word <= read_data;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      rec_payload <= 1'b0;
      rec_slot <= 1'b0;
      rec_last <= '0;
      rec_first <= '0;
      rec_cut <= 1'b0;
      rec_clear <= 1'b0;
      resync <= 1'b1;
      tag_valid <= 1'b0;
      tag_expected <= '0;
      tu_remaining <= '0;
      tu_started <= 1'b0;
      issue_offset <= '0;
      issue_done <= 1'b0;
      generation <= 1'b0;
      hold_valid <= 1'b0;
      hold_word <= '0;
      last_done <= 1'b0;
      slot_done <= '0;
      out_push <= 1'b0;
      out_push_word <= '0;
      count_damaged <= 1'b0;
      count_lost <= 1'b0;
      lost_tags <= '0;
      count_protocol <= 1'b0;
      count_resync <= 1'b0;
    end else begin
      slot_done <= '0;
      out_push <= 1'b0;
      count_damaged <= 1'b0;
      count_lost <= 1'b0;
      count_protocol <= 1'b0;
      count_resync <= 1'b0;

      case (state)
        IDLE:
          if (queue_count != 0) begin
            {rec_payload, rec_slot, rec_last, rec_first, rec_cut, rec_clear} <= queue[queue_head];
            rec_last <= queue[queue_head][19:11] - 1'b1;
            state <= PAD;
          end

        // damaged completion of the open TU, then the record's own flags
        PAD:
          if (rec_cut && tu_remaining != 0) begin
            if (out_count <= 5'd13) begin
              out_push <= 1'b1;
              out_push_word <= '0;
              tu_remaining <= tu_remaining - 1'b1;
              if (tu_remaining == 9'd1) begin
                out_push_word[FLAG_EOT] <= 1'b1;
                out_push_word[FLAG_DMG] <= 1'b1;
                count_damaged <= 1'b1;
              end
            end
          end else begin
            if (rec_cut)
              resync <= 1'b1;
            if (rec_clear)
              tag_valid <= 1'b0;
            if (rec_payload) begin
              state <= READ;
              issue_offset <= '0;
              issue_done <= 1'b0;
              tu_started <= 1'b0;
              last_done <= 1'b0;
            end else
              state <= IDLE;
          end

        READ: begin
          if (read_enable) begin
            issue_offset <= issue_offset + 1'b1;
            if (issue_offset == rec_last)
              issue_done <= 1'b1;
          end

          // a lost report goes out ahead of the descriptor held back here
          if (hold_valid) begin
            out_push <= 1'b1;
            out_push_word <= {8'h01, hold_word};
            hold_valid <= 1'b0;
          end else if (use_word) begin
            logic [15:0] tag;
            logic start;
            tag = word[63:48];
            start = 1'b0;
            if (resync) begin
              if (rec_first != FIRST_NONE && word_offset == rec_first) begin
                resync <= 1'b0;
                count_resync <= 1'b1;
                start = 1'b1;
              end
            end else if (tu_remaining != 0) begin
              out_push <= 1'b1;
              out_push_word <= {6'b0, tu_remaining == 9'd1, 1'b0, word};
              tu_remaining <= tu_remaining - 1'b1;
            end else begin
              start = 1'b1;
              if (!tu_started && word_offset != rec_first)
                count_protocol <= 1'b1;
            end

            if (start) begin
              tu_started <= 1'b1;
              tag_valid <= 1'b1;
              tag_expected <= tag + 1'b1;
              tu_remaining <= 9'd4 << (2 * word[47:46]);
              if (tag_valid && tag != tag_expected) begin
                out_push <= 1'b1;
                out_push_word <= {4'h0, 4'b1011, tag_expected, 32'h0, tag - tag_expected};
                count_lost <= 1'b1;
                lost_tags <= tag - tag_expected;
                hold_valid <= 1'b1;
                hold_word <= word;
                generation <= ~generation;
                issue_offset <= word_offset + 1'b1;
                issue_done <= word_offset == rec_last;
              end else begin
                out_push <= 1'b1;
                out_push_word <= {8'h01, word};
              end
            end

            if (word_offset == rec_last)
              last_done <= 1'b1;
          end

          // block end
          if (last_done && !hold_valid) begin
            slot_done[rec_slot] <= 1'b1;
            state <= IDLE;
          end
        end

        default:
          state <= IDLE;
      endcase
    end

endmodule
