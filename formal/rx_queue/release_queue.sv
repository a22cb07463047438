module release_queue #(
  // records pushed and not yet taken, at most
  parameter int HELD_LIMIT = 513,
  // 1: follow one record from its push to its pop
  parameter bit TRACK = 1'b0,
  // 1: the check side is described by its store words instead of a record count, and the
  // count is proven (needs TRACK)
  parameter bit WORDS = 1'b0,
  // 0: the stated properties alone, without the invariants that make them inductive
  parameter bit INVARIANTS = 1'b1,
  // 1: the ports are ignored and a record is pushed in every cycle with the bridge stopped,
  // a run for simulation that reaches a deep fault quickly
  parameter bit FILL = 1'b0,
  // 1: an assertion that no followed record passes the block RAM and is taken, which must
  // fail, so that its trace shows that path under the assumptions (needs TRACK)
  parameter bit PASSAGE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store_write,
  input  logic [8:0]   store_address,
  input  logic [63:0]  store_data,
  input  logic         record_push,
  input  logic [19:0]  record,
  input  logic         out_ready,

  // picks the pushed record to follow
  input  logic         track
);

  logic        records_held;
  logic [9:0]  read_position;
  logic [9:0]  read_limit;
  logic        out_valid;
  logic [71:0] out_word;
  logic        count_damaged;
  logic        count_lost;
  logic [15:0] lost_tags;
  logic        count_protocol;
  logic        count_resync;

  logic        push;
  logic [19:0] pushed;
  logic        ready;

  rdoq_rx_release dut (
    .clk(clk),
    .rst_n(rst_n),
    .store_write(store_write && !FILL),
    .store_address(store_address),
    .store_data(store_data),
    .record_push(push),
    .record(pushed),
    .records_held(records_held),
    .read_position(read_position),
    .read_limit(read_limit),
    .out_valid(out_valid),
    .out_ready(ready),
    .out_word(out_word),
    .count_damaged(count_damaged),
    .count_lost(count_lost),
    .lost_tags(lost_tags),
    .count_protocol(count_protocol),
    .count_resync(count_resync)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // records pushed and not yet taken
  logic [9:0] held;
  logic [9:0] held_next;

  assign held_next = held + 10'(push) - 10'(dut.queue_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held <= '0;
    else
      held <= held_next;

  // The word form assumes the count only as it stands, because it proves the next count
  // itself. An assumption on the next count would hide the step that breaks it.
  always_comb
    if (rst_n) begin
      if (WORDS)
        assume (held <= 10'(HELD_LIMIT));
      else
        assume (held_next <= 10'(HELD_LIMIT));
    end

  // one-word blocks while the count allows
  assign push = FILL ? held < 10'(HELD_LIMIT) : record_push;
  assign pushed = FILL ? {1'b1, 19'd0} : record;
  assign ready = FILL ? 1'b0 : out_ready;

  // queue state
  logic [4:0] claimed;
  logic [4:0] entries;
  logic [4:0] in_flight;

  assign claimed = dut.queue_claim - dut.queue_head;
  assign entries = dut.queue_tail - dut.queue_head;
  assign in_flight = dut.queue_claim - dut.queue_tail;

  // stated properties
  always_comb
    if (rst_n) begin
      spill_room: assert (!dut.spill_push || dut.spill_count < 10'(dut.spill.DEPTH));
      // 499 records for a count of 513
      spill_bound: assert (dut.spill_count <= 10'(HELD_LIMIT - 14));
      queue_bound: assert (entries <= 5'd16);
    end

  // invariants
  always_comb
    if (rst_n && INVARIANTS) begin
      assert (held == 10'(claimed) + dut.spill_count);
      assert (held <= 10'(HELD_LIMIT));

      // block RAM
      assert (dut.spill_count <= 10'd512);
      assert (dut.spill_held == (dut.spill_count != 10'd0));
      assert (9'(dut.spill_write - dut.spill_read) == dut.spill_count[8:0]);

      // small queue
      assert (claimed <= 5'd16);
      assert (in_flight == 5'(dut.fetch_stage[0]) + 5'(dut.fetch_stage[1]));
      assert (!dut.head_ready || entries != 5'd0);
      assert (!dut.queue_room || claimed <= 5'd15);
      assert (!dut.queue_direct || claimed <= 5'd15);

      // a direct write never passes a record in the block RAM or in flight
      direct_in_order: assert (!dut.queue_direct || dut.spill_count == 10'd0 && dut.fetch_stage == 2'd0);
    end

  if (TRACK) begin : order
    // The block RAM is cut at its read data. One address is modelled: a read of it that
    // meets no write returns the word last written there.
    logic [8:0]  watched_address;
    logic [19:0] watched_word;
    logic [1:0]  read_watched;
    logic [19:0] read_word [2];

    always_ff @(posedge clk)
      watched_address <= watched_address;

    always_ff @(posedge clk)
      if (dut.spill.we && dut.spill.waddr == watched_address)
        watched_word <= dut.spill.wdata;

    always_ff @(posedge clk) begin
      read_watched <= {read_watched[0], dut.spill.re && dut.spill.raddr == watched_address &&
                       !(dut.spill.we && dut.spill.waddr == dut.spill.raddr)};
      read_word[0] <= watched_word;
      read_word[1] <= read_word[0];
    end

    always_comb
      if (read_watched[1])
        assume (dut.spill.rdata == read_word[1]);

    // the followed record and the records ahead of it
    logic        tracked;
    logic [19:0] tracked_record;
    logic [9:0]  ahead;
    logic        take;

    assign take = !tracked && push && track;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        tracked <= 1'b0;
      else if (take)
        tracked <= 1'b1;
      else if (tracked && dut.queue_pop && ahead == 10'd0)
        tracked <= 1'b0;

    always_ff @(posedge clk)
      if (take) begin
        tracked_record <= pushed;
        ahead <= held - 10'(dut.queue_pop);
      end else if (tracked && dut.queue_pop)
        ahead <= ahead - 1'b1;

    // a record that goes to the block RAM is followed only at the watched address
    always_comb
      if (rst_n && take && dut.spill_push)
        assume (dut.spill.waddr == watched_address);

    always_comb
      if (rst_n && tracked && dut.queue_pop && ahead == 10'd0)
        push_order: assert (dut.head == tracked_record);

    // where the record is
    always_comb
      if (rst_n && INVARIANTS && tracked) begin
        assert (ahead < held);
        if (ahead < 10'(entries))
          assert (dut.queue[4'(dut.queue_head + 5'(ahead))] == tracked_record);
        else if (ahead < 10'(claimed)) begin
          if (ahead == 10'(entries) && dut.fetch_stage[1])
            assert (read_watched[1] && read_word[1] == tracked_record);
          else
            assert (dut.fetch_stage[0] && read_watched[0] && read_word[0] == tracked_record);
        end else begin
          assert (9'(dut.spill_read + 9'(ahead - 10'(claimed))) == watched_address);
          assert (watched_word == tracked_record);
        end
      end

    always_comb
      if (rst_n && INVARIANTS && dut.head_ready)
        assert (dut.head == dut.queue[dut.queue_head[3:0]]);

    if (PASSAGE) begin : passage
      logic spilled;

      always_ff @(posedge clk)
        if (take)
          spilled <= dut.spill_push;

      always_comb
        if (rst_n)
          spill_passage: assert (!(tracked && spilled && dut.queue_pop && ahead == 10'd0));
    end

    if (WORDS) begin : words
      // words of the pushed records, which the check side has written into the store
      logic [9:0] written;
      logic [9:0] written_next;
      logic [8:0] length;

      assign length = pushed[19] ? 9'(pushed[18:11]) + 9'd1 : 9'd0;
      assign written_next = written + (push ? 10'(length) : 10'd0);

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          written <= '0;
        else
          written <= written_next;

      // check side: the store never holds more than 512 words, and a record without
      // payload goes only into an empty queue
      always_comb
        if (rst_n) begin
          assume (10'(written_next - read_position) <= 10'd512);
          if (push && !pushed[19])
            assume (!records_held);
        end

      // The followed record starts at its block, the end of the record ahead of it, so the
      // release side reads no word of it before taking it. That is the property below,
      // proven for the records ahead, so the proof runs by induction over the records.
      logic [9:0]  start;
      logic [9:0]  finish;
      logic [9:0]  behind;
      logic [17:0] behind_words;
      logic        closing;

      always_ff @(posedge clk)
        if (take) begin
          start <= written;
          finish <= written + 10'(length);
          behind <= '0;
          behind_words <= '0;
        end else if (tracked && push) begin
          behind <= behind + 1'b1;
          behind_words <= behind_words + 18'(length);
        end

      // settled: every pushed record taken, the last of them followed to its end
      logic        settled;

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          closing <= 1'b0;
          settled <= 1'b1;
        end else begin
          closing <= tracked && dut.queue_pop && ahead == 10'd0;
          settled <= !push && (settled || closing && behind == 10'd0);
        end

      always_comb
        if (rst_n && tracked) begin
          assume (10'(start - read_limit) <= 10'd512);
          if (ahead == 10'd0)
            assume (read_limit == start);
        end

      // stated properties: the record's words are read exactly, the count holds, and the
      // read limit stays within the words written
      always_comb
        if (rst_n) begin
          if (closing)
            read_exact: assert (read_limit == finish);
          if (tracked && ahead == 10'd0) begin
            held_bound: assert (held_next <= 10'(HELD_LIMIT));
            limit_within: assert (10'(written - read_limit) <= 10'd512);
          end
          if (settled)
            limit_settled: assert (read_limit == written);
        end

      // a payload record leaves with two records behind it
      always_comb
        record_taken: cover (rst_n && closing && behind == 10'd2 && tracked_record[19]);

      // read side of the release
      always_comb
        if (rst_n && INVARIANTS) begin
          case (2'(dut.state))
            2'd0:
              assert (dut.read_pointer == dut.record_end);
            2'd1:
              assert (dut.issue_offset == 8'd0 && dut.record_end == dut.read_pointer +
                      (dut.rec_payload ? 10'(dut.rec_last) + 10'd1 : 10'd0));
            2'd2:
              assert (dut.rec_payload && dut.issue_offset <= dut.rec_last &&
                      dut.record_end == dut.read_pointer + 10'(dut.rec_last) + 10'd1 -
                      10'(dut.issue_offset));
            default:
              assert (1'b0);
          endcase
          assert (records_held == (held != 10'd0));
          assert (10'(read_limit - read_position) <= 10'd256);
          assert (!settled || held == 10'd0);
        end

      // words behind the followed record
      always_comb
        if (rst_n && INVARIANTS && tracked) begin
          assert (held == ahead + 10'd1 + behind);
          assert (18'(behind) <= behind_words);
          assert (behind_words <= 18'(behind) * 18'd256);
          assert (finish == start + (tracked_record[19] ? 10'(tracked_record[18:11]) + 10'd1 : 10'd0));
          assert (written == finish + 10'(behind_words));
          assert (18'(tracked_record[19] ? 10'(tracked_record[18:11]) + 10'd1 : 10'd0) +
                  behind_words + 18'(10'(start - read_position)) <= 18'd512);
        end
    end
  end

endmodule
