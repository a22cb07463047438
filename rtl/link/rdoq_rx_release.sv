module rdoq_rx_release (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store_write,
  input  logic [8:0]   store_address,
  input  logic [63:0]  store_data,

  // payload flag, last offset, first TU offset and two flags: cut, or cut and tag restart
  input  logic         record_push,
  input  logic [19:0]  record,
  output logic         records_held,

  // words read from the store, and the end of the last block taken for reading, with a
  // wrap bit
  output logic [9:0]   read_position,
  output logic [9:0]   read_limit,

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

  // Record queue. A record goes into the 16-entry queue in front of the head while the
  // block RAM behind it is empty and no refill is in flight, and into the block RAM
  // otherwise. The block RAM refills the queue a record a cycle, so a record pushed into a
  // short queue reaches the head as fast as with the small queue alone.
  logic [19:0] queue [16];
  logic [19:0] head;
  logic head_ready;
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [4:0] queue_claim;
  logic [4:0] queue_claimed;
  logic queue_pop;
  logic queue_room;
  logic queue_direct;
  logic queue_write;
  logic [19:0] queue_data;

  logic [8:0] spill_write;
  logic [8:0] spill_read;
  logic [9:0] spill_count;
  logic spill_held;
  logic spill_next;
  logic spill_push;
  logic spill_fetch;
  logic [1:0] fetch_stage;
  logic [19:0] spill_data;

  // queue_claim counts the entries and the refills in flight, so a pop moves a pointer
  // only. The room and direct flags are registered from pointers a cycle old, which
  // leaves a place for the claim that can come meanwhile.
  assign queue_claimed = queue_claim - queue_head;
  assign spill_push = record_push && !queue_direct;
  assign spill_fetch = spill_held && queue_room;
  assign spill_next = spill_push || spill_count > 10'd1 || spill_count == 10'd1 && !spill_fetch;

  // the read latch and output register, two cycles from read to queue
  sram_1r1w #(.DEPTH(512), .WIDTH(20), .OUTPUT_REGISTER(1'b1)) spill (
    .clk(clk),
    .we(spill_push),
    .waddr(spill_write),
    .wdata(record),
    .re(spill_fetch),
    .raddr(spill_read),
    .oce(1'b1),
    .rdata(spill_data)
  );

  assign queue_write = record_push && queue_direct || fetch_stage[1];
  assign queue_data = fetch_stage[1] ? spill_data : record;

  always_ff @(posedge clk)
    if (queue_write)
      queue[queue_tail[3:0]] <= queue_data;

  always_ff @(posedge clk)
    head <= queue[queue_head[3:0]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      head_ready <= 1'b0;
    else
      head_ready <= queue_tail != queue_head && !queue_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_claim <= '0;
      queue_room <= 1'b1;
      queue_direct <= 1'b1;
      spill_write <= '0;
      spill_read <= '0;
      spill_count <= '0;
      spill_held <= 1'b0;
      fetch_stage <= '0;
    end else begin
      if (queue_write)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      if (record_push && queue_direct || spill_fetch)
        queue_claim <= queue_claim + 1'b1;
      queue_room <= queue_claimed <= 5'd14;
      queue_direct <= queue_claimed <= 5'd14 && !spill_next && !spill_fetch && !fetch_stage[0];

      if (spill_push)
        spill_write <= spill_write + 1'b1;
      if (spill_fetch)
        spill_read <= spill_read + 1'b1;
      spill_count <= spill_count + 10'(spill_push) - 10'(spill_fetch);
      spill_held <= spill_next;
      fetch_stage <= {fetch_stage[0], spill_fetch};
    end

  assign records_held = queue_claim != queue_head || spill_held;

`ifndef SYNTHESIS
  // Every queued payload record holds a store word between the read limit and the write
  // pointer, and a record without payload enters only an empty queue, so a push never
  // finds the block RAM full.
  always_ff @(posedge clk)
    if (rst_n && spill_push && spill_count == 10'd512)
      $error("rdoq_rx_release: record pushed into a full queue");
`endif

  // Block store, a ring of 512 words that admitted blocks fill in order. Its read latch
  // and output register are the first two pipeline stages, because the latch alone has
  // a clock to output of about 5 ns.
  logic        read_enable;
  logic [9:0]  read_pointer;
  logic [9:0]  record_end;
  logic        data_load;
  logic [63:0] data_word;

  sram_1r1w #(.DEPTH(512), .WIDTH(64), .OUTPUT_REGISTER(1'b1)) store (
    .clk(clk),
    .we(store_write),
    .waddr(store_address),
    .wdata(store_data),
    .re(read_enable),
    .raddr(read_pointer[8:0]),
    .oce(data_load),
    .rdata(data_word)
  );

  // Output queue. The descriptor behind a lost report is written a slot ahead of the
  // tail and counted with the report a cycle later, so no word is held for it.
  logic [67:0] out_queue [16];
  logic [3:0] out_head;
  logic [3:0] out_tail;
  logic [4:0] out_count;
  logic out_push;
  logic out_ahead;
  logic out_pair;
  logic [67:0] out_push_word;
  logic out_pop;

  assign out_pop = out_valid && out_ready;

  always_ff @(posedge clk)
    if (out_push)
      out_queue[out_tail + 4'(out_ahead)] <= out_push_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_head <= '0;
      out_tail <= '0;
      out_count <= '0;
    end else begin
      if (out_push && !out_ahead)
        out_tail <= out_tail + (out_pair ? 4'd2 : 4'd1);
      if (out_pop)
        out_head <= out_head + 1'b1;
      out_count <= out_count + (out_push && !out_ahead ? (out_pair ? 5'd2 : 5'd1) : 5'd0) - 5'(out_pop);
    end

  assign out_valid = out_count != 0;
  assign out_word = {4'h0, out_queue[out_head]};

  // read side: one record at a time, payload blocks back to back
  typedef enum logic [1:0] {IDLE, PAD, READ} state_t;

  state_t state;
  logic        rec_payload;
  logic [7:0]  rec_last;
  logic [8:0]  rec_first;
  logic        rec_cut;
  logic        rec_zero;
  logic [7:0]  issue_offset;
  logic        record_plain;

  logic        resync;
  logic        tag_valid;
  logic [15:0] tag_expected;
  logic [8:0]  tu_remaining;
  logic        tu_open;
  logic        tu_last;
  logic        tu_started;

  // Words pass the store's latch and output register and the rule 7 register. Each
  // carries two flags: the block's first word, and the word at the block's first TU
  // offset. A stage holds while the one after it is full, which only a lost report causes.
  logic        room;
  logic        pipe_empty;
  logic        store_valid;
  logic [1:0]  store_flags;
  logic        data_valid;
  logic [1:0]  data_flags;

  logic [63:0] word;
  logic        word_valid;
  logic        word_first;
  logic        word_at_first;
  logic        word_tag_ok;
  logic        word_taken;
  logic        word_load;

  logic        lost_report;
  logic        tag_advance;
  logic [15:0] last_tag;

  // Up to eight words can follow a read into the 16-word queue: the three stages, the
  // read itself, the descriptor written ahead of a lost report, the report, and the push
  // register.
  // The queue grows by one word a cycle at most, so the room flags are registered against
  // limits one lower.
  logic pad_room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room <= 1'b1;
      pad_room <= 1'b1;
    end else begin
      room <= out_count <= 5'd7;
      pad_room <= out_count <= 5'd12;
    end

  assign record_plain = !head[1] && head[19];
  assign queue_pop = state == IDLE && head_ready && (record_plain || pipe_empty);

  // registered, because nothing enters the pipeline while the state is not READ
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pipe_empty <= 1'b1;
    else
      pipe_empty <= !store_valid && !data_valid && !word_valid && !lost_report &&
                    !tag_advance && state != READ;

  assign word_taken = word_valid && !lost_report;
  assign word_load = data_valid && (!word_valid || word_taken);
  assign data_load = store_valid && (!data_valid || word_load);
  assign read_enable = state == READ && room && (!store_valid || data_load);
  assign read_position = read_pointer;
  assign read_limit = record_end;

  // the latch keeps its word while no read is issued, the output register while oce is low
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_flags <= '0;
      data_valid <= 1'b0;
      data_flags <= '0;
    end else begin
      if (read_enable) begin
        store_valid <= 1'b1;
        store_flags <= {issue_offset == 8'd0, {1'b0, issue_offset} == rec_first};
      end else if (data_load)
        store_valid <= 1'b0;
      if (data_load) begin
        data_valid <= 1'b1;
        data_flags <= store_flags;
      end else if (word_load)
        data_valid <= 1'b0;
    end

  // the word for rule 7, with its tag compared on the way in
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_at_first <= 1'b0;
      word_tag_ok <= 1'b0;
    end else if (word_load) begin
      // The expected tag is settled here, because descriptors are at least five words
      // apart and it moves a cycle after a descriptor is used.
      word_valid <= 1'b1;
      {word_first, word_at_first} <= data_flags;
      word_tag_ok <= data_word[63:48] == tag_expected;
    end else if (word_taken)
      word_valid <= 1'b0;

  always_ff @(posedge clk)
    if (word_load)
      word <= data_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      rec_payload <= 1'b0;
      rec_last <= '0;
      rec_first <= '0;
      rec_cut <= 1'b0;
      rec_zero <= 1'b0;
      issue_offset <= '0;
      read_pointer <= '0;
      record_end <= '0;
      resync <= 1'b1;
      tag_valid <= 1'b0;
      tag_expected <= '0;
      tu_remaining <= '0;
      tu_open <= 1'b0;
      tu_last <= 1'b0;
      tu_started <= 1'b0;
      lost_report <= 1'b0;
      tag_advance <= 1'b0;
      last_tag <= '0;
      out_push <= 1'b0;
      out_ahead <= 1'b0;
      out_pair <= 1'b0;
      count_damaged <= 1'b0;
      count_lost <= 1'b0;
      lost_tags <= '0;
      count_protocol <= 1'b0;
      count_resync <= 1'b0;
    end else begin
      out_push <= 1'b0;
      out_ahead <= 1'b0;
      out_pair <= 1'b0;
      count_damaged <= 1'b0;
      count_lost <= 1'b0;
      count_protocol <= 1'b0;
      count_resync <= 1'b0;

      case (state)
        // a record with a cut waits until the words ahead of it are out
        IDLE:
          if (queue_pop) begin
            {rec_payload, rec_last, rec_first, rec_cut, rec_zero} <= head;
            record_end <= read_pointer + 10'(head[18:11] & {8{head[19]}}) + 10'(head[19]);
            issue_offset <= '0;
            state <= record_plain ? READ : PAD;
          end

        // damaged completion of the open TU, then the record's own flags
        PAD:
          if (rec_cut && tu_open) begin
            if (pad_room) begin
              out_push <= 1'b1;
              tu_remaining <= tu_remaining - 1'b1;
              tu_open <= !tu_last;
              tu_last <= tu_remaining == 9'd2;
              count_damaged <= tu_last;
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
            read_pointer <= read_pointer + 1'b1;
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

      // Release stage, rule 7 word by word. A lost report is formed a cycle after its
      // descriptor, from the expected tag, which moves a cycle later, and the tag kept.
      if (lost_report) begin
        out_push <= 1'b1;
        out_pair <= 1'b1;
        count_lost <= 1'b1;
        lost_tags <= last_tag - tag_expected;
        lost_report <= 1'b0;
      end else if (word_taken) begin
        logic start;
        logic started;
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
          last_tag <= word[63:48];
          tu_remaining <= 9'd4 << (2 * word[47:46]);
          tu_open <= 1'b1;
          tu_last <= 1'b0;
          out_push <= 1'b1;
          if (tag_valid && !word_tag_ok) begin
            lost_report <= 1'b1;
            out_ahead <= 1'b1;
          end
        end
      end
    end

  // The pushed word is a data register without reset. Zero fill and the report's zero
  // middle use the flops' synchronous clear.
  logic push_zero;
  logic push_report;

  always_comb begin
    push_zero = state == PAD && !lost_report;
    push_report = lost_report;
  end

  always_ff @(posedge clk) begin
    out_push_word[67:64] <= '0;
    if (push_zero) begin
      out_push_word[63:0] <= '0;
      out_push_word[FLAG_EOT] <= tu_last;
      out_push_word[FLAG_DMG] <= tu_last;
    end else if (push_report) begin
      out_push_word[63:0] <= {tag_expected, 32'h0, last_tag - tag_expected};
      out_push_word[67:64] <= 4'b1011;
    end else begin
      out_push_word[63:0] <= word;
      out_push_word[FLAG_SOT] <= !tu_open && !resync || resync && word_at_first;
      out_push_word[FLAG_EOT] <= !resync && tu_open && tu_last;
    end
  end

endmodule
