module check_store #(
  // 0: the stated properties alone, without the invariants that make them inductive
  parameter bit INVARIANTS = 1'b1
) (
  input  logic         clk,
  // framing side and store side, as rdoq_rx_fabric gives them
  input  logic         link_rst_n,
  input  logic         store_rst_n,

  input  logic [63:0]  word,
  input  logic         word_valid,
  input  logic [1:0]   out_ready
);

  logic        marker_good;
  logic        marker_bad;
  logic [1:0]  store_write;
  logic [8:0]  store_address;
  logic [63:0] store_data;
  logic [9:0]  read_position [2];
  logic [9:0]  read_limit [2];
  logic [1:0]  record_push;
  logic [19:0] record;
  logic [1:0]  records_held;
  logic [1:0]  count_accepted;
  logic [1:0]  count_header_error;
  logic [1:0]  count_crc_error;
  logic [1:0]  count_error_flag;
  logic [1:0]  count_missing;
  logic [15:0] missing_blocks;
  logic [1:0]  count_protocol_check;
  logic [1:0]  count_overflow;

  rdoq_rx_check dut (
    .clk(clk),
    .rst_n(link_rst_n),
    .store_rst_n(store_rst_n),
    .word(word),
    .word_valid(word_valid),
    .marker_good(marker_good),
    .marker_bad(marker_bad),
    .store_write(store_write),
    .store_address(store_address),
    .store_data(store_data),
    .read_position(read_position),
    .read_limit(read_limit),
    .record_push(record_push),
    .record(record),
    .records_held(records_held),
    .count_accepted(count_accepted),
    .count_header_error(count_header_error),
    .count_crc_error(count_crc_error),
    .count_error_flag(count_error_flag),
    .count_missing(count_missing),
    .missing_blocks(missing_blocks),
    .count_protocol(count_protocol_check),
    .count_overflow(count_overflow)
  );

  for (genvar c = 0; c < 2; c++) begin : candidate
    logic        out_valid;
    logic [71:0] out_word;
    logic        count_damaged;
    logic        count_lost;
    logic [15:0] lost_tags;
    logic        count_protocol;
    logic        count_resync;

    rdoq_rx_release release_unit (
      .clk(clk),
      .rst_n(store_rst_n),
      .store_write(store_write[c]),
      .store_address(store_address),
      .store_data(store_data),
      .record_push(record_push[c]),
      .record(record),
      .records_held(records_held[c]),
      .read_position(read_position[c]),
      .read_limit(read_limit[c]),
      .out_valid(out_valid),
      .out_ready(out_ready[c]),
      .out_word(out_word),
      .count_damaged(count_damaged),
      .count_lost(count_lost),
      .lost_tags(lost_tags),
      .count_protocol(count_protocol),
      .count_resync(count_resync)
    );
  end

  // Both sides in reset in the first cycle. A core reset holds the framing side in reset
  // too, through the clock monitor, and an rx reset alone leaves the store side running.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!store_rst_n);
    if (!store_rst_n)
      assume (!link_rst_n);
  end

  // the address of the store write in this cycle, with its wrap bit
  logic [9:0] write_at;

  always_ff @(posedge clk)
    write_at <= dut.write_address;

  logic [8:0] pushed_length;

  assign pushed_length = record[19] ? 9'(record[18:11]) + 9'd1 : 9'd0;

  // framing of the open block
  always_comb
    if (link_rst_n && INVARIANTS) begin
      assert (!dut.block_open || 2'(dut.frame) != 2'd0 || dut.c_trailer || dut.c_abort);
      assert (2'(dut.frame) == 2'd0 || dut.block_open || dut.c_header);
      assert (!dut.c_header || !dut.block_open);
      assert (2'(dut.frame) != 2'd1 || dut.words_left <= 9'd255);
    end

  for (genvar c = 0; c < 2; c++) begin : account
    // words of the records pushed
    logic [9:0] written;
    logic [9:0] written_next;
    logic [9:0] pending;
    logic [9:0] slack;
    logic [9:0] spilled;
    logic [1:0] recent;
    logic       open;
    logic [9:0] written_at;
    logic [9:0] used;

    assign written_next = written + (record_push[c] ? 10'(pushed_length) : 10'd0);
    assign pending = dut.d_trailer_good && dut.block_cand == c[0] ? 10'(dut.block_last) + 10'd1 : 10'd0;

    // the words the store holds, as the room and overrun checks count them
    assign open = dut.block_open && dut.block_store && dut.block_cand == c[0];
    assign written_at = open ? dut.write_address : dut.write_pointer[c];

    always_ff @(posedge clk or negedge store_rst_n)
      if (!store_rst_n) begin
        written <= '0;
        slack <= '0;
        spilled <= '0;
        recent <= '0;
        used <= '0;
      end else begin
        written <= written_next;
        slack <= 10'(written - read_limit[c]);
        spilled <= candidate[c].release_unit.spill_count;
        recent <= {recent[0], record_push[c]};
        used <= 10'(written_at - read_position[c]);
      end

    // The release side takes a record only after its words, so its read limit stays within
    // the words of the records pushed, and its block RAM holds at most 512 records. Both
    // are proven on the release side, under the properties below, and are used here a
    // cycle late.
    always_comb
      if (store_rst_n) begin
        assume (slack <= 10'd512);
        assume (spilled <= 10'd512);
      end

    // stated properties
    always_comb
      if (store_rst_n) begin
        // a record without payload goes only into an empty queue
        empty_for_cut: assert (!record_push[c] || record[19] || !records_held[c]);

        // a payload record covers exactly the words written since the record before it
        record_words: assert (!record_push[c] || !record[19] || written_next == dut.write_pointer[c]);

        // no word is written over one not yet read, and the records stay within 512 words
        write_free: assert (!store_write[c] || 10'(write_at - read_position[c]) < 10'd512);
        store_bound: assert (10'(dut.write_pointer[c] - read_position[c]) <= 10'd512);
        words_bound: assert (10'(written_next - read_position[c]) <= 10'd512);
      end

    // payload words of the open block still to come
    logic [9:0] coming;

    assign coming = (2'(dut.frame) == 2'd1 ? 10'(dut.words_left) + 10'd1 : 10'd0) + 10'(dut.c_payload);

    // invariants
    always_comb
      if (store_rst_n && INVARIANTS) begin
        assert (dut.write_pointer[c] == written + pending +
                (record_push[c] ? 10'(pushed_length) : 10'd0));
        assert (dut.store_used[c] == used);
        assert (10'(written_at - read_position[c]) <= 10'd512);
        assert (!open || dut.c_abort || 12'(10'(dut.write_address - dut.write_pointer[c])) + 12'(coming) ==
                12'(dut.block_last) + 12'd1);
        assert (!dut.queue_idle[c] || !records_held[c] && !record_push[c]);
      end

    // record queue of the release side, as proven there
    logic [4:0] claimed;
    logic [4:0] entries;
    logic [4:0] in_flight;

    assign entries = candidate[c].release_unit.queue_tail - candidate[c].release_unit.queue_head;
    assign claimed = candidate[c].release_unit.queue_claim - candidate[c].release_unit.queue_head;
    assign in_flight = candidate[c].release_unit.queue_claim - candidate[c].release_unit.queue_tail;

    always_comb
      if (store_rst_n && INVARIANTS) begin
        assert (candidate[c].release_unit.spill_held == (candidate[c].release_unit.spill_count != 10'd0));
        assert (in_flight == 5'(candidate[c].release_unit.fetch_stage[0]) +
                5'(candidate[c].release_unit.fetch_stage[1]));
        assert (claimed <= 5'd16);
        assert (entries <= 5'd16);
        assert (!candidate[c].release_unit.head_ready || entries != 5'd0);
        assert (!candidate[c].release_unit.queue_room || claimed <= 5'd15);
        assert (!candidate[c].release_unit.queue_direct || claimed <= 5'd15);
        assert (!candidate[c].release_unit.queue_direct ||
                candidate[c].release_unit.spill_count == 10'd0 && candidate[c].release_unit.fetch_stage == 2'd0);

        case (2'(candidate[c].release_unit.state))
          2'd0:
            assert (candidate[c].release_unit.read_pointer == candidate[c].release_unit.record_end);
          2'd1:
            assert (candidate[c].release_unit.issue_offset == 8'd0 &&
                    candidate[c].release_unit.record_end == candidate[c].release_unit.read_pointer +
                    (candidate[c].release_unit.rec_payload ? 10'(candidate[c].release_unit.rec_last) + 10'd1 : 10'd0));
          2'd2:
            assert (candidate[c].release_unit.rec_payload &&
                    candidate[c].release_unit.issue_offset <= candidate[c].release_unit.rec_last &&
                    candidate[c].release_unit.record_end == candidate[c].release_unit.read_pointer +
                    10'(candidate[c].release_unit.rec_last) + 10'd1 - 10'(candidate[c].release_unit.issue_offset));
          default:
            assert (1'b0);
        endcase
      end

    // two records of one candidate closer than three cycles
    always_comb
      close_records: cover (store_rst_n && record_push[c] && recent != 2'd0);
  end

endmodule
