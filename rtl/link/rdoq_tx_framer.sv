module rdoq_tx_framer
  import rdoq_pkg::*;
#(
  parameter int PREAMBLE = PREAMBLE_WORDS,
  parameter int INTERVAL = BURST_INTERVAL,
  parameter int BURST = BURST_WORDS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   cand_valid,
  output logic [1:0]   cand_ready,
  input  logic [143:0] cand_word,

  input  logic [15:0]  close_idle,

  output logic [63:0]  link_word,
  output logic         running,
  output logic [1:0]   block_sent,
  output logic         error_sent,
  output logic         marker_sent
);

  localparam logic [8:0] NO_FIRST = 9'h1FF;

  // serial reference forms, used only to build the XOR masks below
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [63:0] data,
                                               input int bits);
    logic [31:0] value;
    value = crc;
    for (int i = bits - 1; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    return value;
  endfunction

  function automatic logic [7:0] crc8_serial(input logic [55:0] data);
    logic [7:0] value;
    value = '0;
    for (int i = 55; i >= 0; i--)
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? 8'h07 : 8'h00);
    return value;
  endfunction

  // bit i of each mask selects the inputs that feed output bit k
  function automatic logic [63:0] data_mask(input int k, input int bits);
    logic [63:0] mask;
    logic [31:0] value;
    mask = '0;
    for (int i = 0; i < bits; i++) begin
      value = crc32_serial(32'h0, 64'(1) << i, bits);
      mask[i] = value[k];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input int k, input int bits);
    logic [31:0] mask;
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value = crc32_serial(32'(1) << i, 64'h0, bits);
      mask[i] = value[k];
    end
    return mask;
  endfunction

  function automatic logic [55:0] header_mask(input int k);
    logic [55:0] mask;
    logic [7:0] value;
    for (int i = 0; i < 56; i++) begin
      value = crc8_serial(56'(1) << i);
      mask[i] = value[k];
    end
    return mask;
  endfunction

  // data term of a payload word followed by 32 zero bits
  function automatic logic [63:0] ahead_mask(input int k);
    logic [63:0] mask;
    logic [31:0] value;
    for (int i = 0; i < 64; i++) begin
      value = crc32_serial(crc32_serial(32'h0, 64'(1) << i, 64), 64'h0, 32);
      mask[i] = value[k];
    end
    return mask;
  endfunction

  typedef logic [63:0] mask_table_t [32];

  function automatic mask_table_t data_masks();
    mask_table_t table_value;
    for (int k = 0; k < 32; k++)
      table_value[k] = ahead_mask(k);
    return table_value;
  endfunction

  localparam mask_table_t DATA_MASKS = data_masks();

  // The running CRC is kept stepped over 32 zero bits beyond the words sent,
  // which is where the trailer flags end, so the trailer adds only its error
  // bit. The payload data terms and the start value carry the same step.
  localparam logic [31:0] CRC_START = crc32_serial('1, 64'h0, 32);

  logic [7:0]  header_crc;
  logic [31:0] crc;
  logic [2:0]  restart_epoch = 3'd0;

  // candidate buffers, two 256-word block slots each
  logic       slot_closed [2][2];
  logic       slot_taken [2][2];
  logic [8:0] slot_length [2][2];
  logic [8:0] slot_first [2][2];
  logic       slot_error [2][2];

  logic       fill_slot [2];
  logic [8:0] fill_count [2];
  logic [8:0] fill_first [2];
  logic       fill_error [2];
  // idle cycles of the fill slot plus one, saturating in bit 16
  logic [16:0] idle_count [2];
  // registered forms of fill_first == NO_FIRST, fill_count == 0,
  // fill_count == 255 and idle_count >= close_idle, which keep the compares
  // off the accept path
  logic       fill_unset [2];
  logic       fill_empty [2];
  logic       fill_last [2];
  logic       idle_reached [2];

  // a new limit takes effect a cycle late
  logic [15:0] idle_limit;
  logic        idle_limit_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_limit <= 16'hFFFF;
      idle_limit_zero <= 1'b0;
    end else begin
      idle_limit <= close_idle;
      idle_limit_zero <= close_idle == 0;
    end
  end

  logic       send_slot [2];
  logic       prepare_go;
  logic       prepare_cand;

  logic       free_valid;
  logic       free_cand;
  logic       free_slot;

  logic       read_enable [2];
  logic [8:0] read_address;
  logic [63:0] read_data [2];

  logic       fill_ready [2];

  for (genvar c = 0; c < 2; c++) begin : g_cand
    logic [FLAG_DMG:0] word;
    logic        accept;
    logic        full_close;
    logic        idle_close;
    logic [8:0]  first_next;
    logic        error_next;

    // intake
    // The bridge sits far from the framer in the full image, so its word is
    // registered before any decision. A spare entry takes the word offered
    // while the held one waits, and cand_ready is a register that falls only
    // when the spare entry fills.
    logic [FLAG_DMG:0] port_word;
    logic        take;
    logic        held_valid;
    logic        spare_valid;
    logic        spare_next;
    logic [FLAG_DMG:0] spare_word;
    logic        advance;

    assign port_word = cand_word[c*72 +: FLAG_DMG + 1];
    assign take = cand_valid[c] && cand_ready[c];
    assign advance = !held_valid || fill_ready[c];
    assign spare_next = !advance && (spare_valid || take);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        spare_valid <= 1'b0;
        cand_ready[c] <= 1'b0;
      end else begin
        spare_valid <= spare_next;
        cand_ready[c] <= !spare_next;
        if (advance)
          held_valid <= spare_valid || take;
      end
    end

    always_ff @(posedge clk) begin
      if (advance)
        word <= spare_valid ? spare_word : port_word;
      if (!spare_valid)
        spare_word <= port_word;
    end

    assign accept = held_valid && fill_ready[c];
    assign first_next = (accept && word[FLAG_SOT] && fill_unset[c]) ? fill_count[c] : fill_first[c];
    assign error_next = fill_error[c] || (accept && word[FLAG_DMG]);
    assign full_close = accept && fill_last[c];
    assign idle_close = !accept && !fill_empty[c] && idle_reached[c];

    // the output register takes the place of a capture flop, because the
    // block RAM clock-to-output takes most of the link clock period
    sram_1r1w_2clk #(.DEPTH(512), .WIDTH(64), .OUTPUT_REGISTER(1'b1)) u_buffer (
      .wclk(clk), .we(accept), .waddr({fill_slot[c], fill_count[c][7:0]}),
      .wdata(word[63:0]),
      .rclk(clk), .re(read_enable[c]), .raddr(read_address), .rdata(read_data[c])
    );

    // The idle count has no reset of its own, so its clear maps onto the
    // synchronous reset of the flops. The count is read only while the slot
    // holds a word, and an empty slot clears it in every cycle.
    always_ff @(posedge clk)
      if (accept || fill_empty[c])
        idle_count[c] <= 17'd1;
      else
        idle_count[c] <= idle_count[c] + !idle_count[c][16];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_slot[c] <= 1'b0;
        fill_count[c] <= '0;
        fill_first[c] <= NO_FIRST;
        fill_error[c] <= 1'b0;
        fill_unset[c] <= 1'b1;
        fill_empty[c] <= 1'b1;
        fill_last[c] <= 1'b0;
        idle_reached[c] <= 1'b0;
        fill_ready[c] <= 1'b0;
        for (int s = 0; s < 2; s++) begin
          slot_closed[c][s] <= 1'b0;
          slot_taken[c][s] <= 1'b0;
          slot_length[c][s] <= '0;
          slot_first[c][s] <= NO_FIRST;
          slot_error[c][s] <= 1'b0;
        end
      end else begin
        idle_reached[c] <= idle_limit_zero ||
                           (!accept && !fill_empty[c] && (idle_count[c][16] || idle_count[c][15:0] >= idle_limit));

        // ready is registered from the fill slot of the next cycle, which a
        // close moves to the other slot and a read may hand back now
        if (full_close || idle_close)
          fill_ready[c] <= !slot_closed[c][!fill_slot[c]] ||
                           (free_valid && free_cand == c && free_slot == !fill_slot[c]);
        else
          fill_ready[c] <= !slot_closed[c][fill_slot[c]] ||
                           (free_valid && free_cand == c && free_slot == fill_slot[c]);

        if (full_close || idle_close) begin
          slot_closed[c][fill_slot[c]] <= 1'b1;
          slot_length[c][fill_slot[c]] <= fill_count[c] + accept;
          slot_first[c][fill_slot[c]] <= first_next;
          slot_error[c][fill_slot[c]] <= error_next;
          fill_slot[c] <= ~fill_slot[c];
          fill_count[c] <= '0;
          fill_first[c] <= NO_FIRST;
          fill_error[c] <= 1'b0;
          fill_unset[c] <= 1'b1;
          fill_empty[c] <= 1'b1;
          fill_last[c] <= 1'b0;
        end else begin
          fill_count[c] <= fill_count[c] + accept;
          fill_first[c] <= first_next;
          fill_error[c] <= error_next;
          if (accept && word[FLAG_SOT])
            fill_unset[c] <= 1'b0;
          if (accept) begin
            fill_empty[c] <= 1'b0;
            fill_last[c] <= fill_count[c] == 9'd254;
          end
        end

        // the slot is handed back once its last payload word has been read
        if (free_valid && free_cand == c) begin
          slot_closed[c][free_slot] <= 1'b0;
          slot_taken[c][free_slot] <= 1'b0;
        end
        if (prepare_go && prepare_cand == c)
          slot_taken[c][send_slot[c]] <= 1'b1;
      end
    end
  end

  // block choice, alternating when both candidates have a closed block
  logic [1:0] available;
  logic       last_cand;
  logic [15:0] sequence_number [2];
  logic [15:0] chosen_sequence;
  logic [1:0] restart;
  logic [1:0] last_error;

  // The choice works from a registered copy of the send slots, a cycle old.
  // Two choices are at least two cycles apart, so the copy always shows the
  // outcome of the previous choice.
  logic [8:0] offer_length [2];
  logic [8:0] offer_first [2];
  logic       offer_error [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 2'b00;
      for (int c = 0; c < 2; c++) begin
        offer_length[c] <= '0;
        offer_first[c] <= NO_FIRST;
        offer_error[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        available[c] <= slot_closed[c][send_slot[c]] && !slot_taken[c][send_slot[c]] &&
                        !(prepare_go && prepare_cand == 1'(c));
        offer_length[c] <= slot_length[c][send_slot[c]];
        offer_first[c] <= slot_first[c][send_slot[c]];
        offer_error[c] <= slot_error[c][send_slot[c]];
      end
    end
  end

  assign prepare_cand = (available == 2'b11) ? ~last_cand : available[1];

  // one incrementer serves both candidates, from the number that the header takes
  assign chosen_sequence = sequence_number[prepare_cand];

  logic        stage_valid;
  logic        stage_cand;
  logic        stage_slot;
  logic [8:0]  stage_length;
  logic        stage_error;
  logic [52:0] stage_fields;

  logic        next_valid;
  logic        next_cand;
  logic        next_slot;
  logic [8:0]  next_length;
  logic        next_error;
  logic [63:0] next_header;
  logic        next_take;

  // a block is chosen only into an empty stage, which keeps the choice off
  // the reader's timing
  assign prepare_go = (available != 2'b00) && !stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_slot[0] <= 1'b0;
      send_slot[1] <= 1'b0;
      last_cand <= 1'b1;
      sequence_number[0] <= '0;
      sequence_number[1] <= '0;
      restart <= 2'b11;
      last_error <= 2'b00;
      stage_valid <= 1'b0;
      stage_cand <= 1'b0;
      stage_slot <= 1'b0;
      stage_length <= '0;
      stage_error <= 1'b0;
      stage_fields <= '0;
      next_valid <= 1'b0;
      next_cand <= 1'b0;
      next_slot <= 1'b0;
      next_length <= '0;
      next_error <= 1'b0;
      next_header <= '0;
    end else begin
      if (prepare_go) begin
        stage_valid <= 1'b1;
        stage_cand <= prepare_cand;
        stage_slot <= send_slot[prepare_cand];
        stage_length <= offer_length[prepare_cand];
        stage_error <= offer_error[prepare_cand];
        stage_fields <= {HEADER_SYNC, chosen_sequence, prepare_cand,
                         restart[prepare_cand], last_error[prepare_cand],
                         offer_length[prepare_cand], offer_first[prepare_cand]};
        for (int c = 0; c < 2; c++) begin
          if (prepare_cand == 1'(c)) begin
            send_slot[c] <= ~send_slot[c];
            sequence_number[c] <= chosen_sequence + 1'b1;
            restart[c] <= 1'b0;
            last_error[c] <= slot_error[c][send_slot[c]];
          end
        end
        last_cand <= prepare_cand;
      end else if (stage_valid && (!next_valid || next_take)) begin
        stage_valid <= 1'b0;
      end

      if (stage_valid && (!next_valid || next_take)) begin
        next_valid <= 1'b1;
        next_cand <= stage_cand;
        next_slot <= stage_slot;
        next_length <= stage_length;
        next_error <= stage_error;
        next_header <= {stage_fields, restart_epoch, header_crc};
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  // restart epoch: counts the releases of the tx reset and is cleared only by
  // configuration, because the downstream board must see it change when a
  // block carrying rst is lost
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_reset <= 1'b1;
    else
      in_reset <= 1'b0;

  always_ff @(posedge clk)
    if (in_reset && rst_n)
      restart_epoch <= restart_epoch + 3'd1;

  for (genvar k = 0; k < 8; k++) begin : g_header_crc
    localparam logic [55:0] MASK = header_mask(k);
    assign header_crc[k] = ^({stage_fields, restart_epoch} & MASK);
  end

  // block reader
  localparam logic [1:0] ITEM_HEADER = 2'd0;
  localparam logic [1:0] ITEM_PAYLOAD = 2'd1;
  localparam logic [1:0] ITEM_TRAILER = 2'd2;

  logic        reader_active;
  logic        reader_payload;
  logic        reader_cand;
  logic        reader_slot;
  logic [8:0]  reader_length;
  logic [8:0]  reader_index;
  logic        reader_last;
  logic        reader_error;

  logic        issue;
  logic [1:0]  issue_type;
  logic        pending_valid;
  logic [1:0]  pending_type;
  logic [63:0] pending_header;
  logic        pending_error;
  logic        pending_cand;
  logic        arrive_valid;
  logic [1:0]  arrive_type;
  logic [63:0] arrive_header;
  logic        arrive_error;

  logic        ready_valid;
  logic [65:0] ready_item;
  logic        staged_valid;
  logic [65:0] staged_item;
  logic [31:0] ready_term;
  logic [97:0] queue [8];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  queue_count;
  logic [3:0]  trailers_queued;
  logic        head_valid;
  logic [65:0] head;
  logic [31:0] head_term;
  logic        head_load;
  logic        queue_pop;

  // items queued or on their way after this cycle's issue
  logic [3:0]  items_ahead;
  logic        queue_room;

  assign items_ahead = queue_count + 4'(pending_valid) + 4'(arrive_valid) + 4'(ready_valid) +
                       4'(staged_valid) + 4'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_room <= 1'b0;
    else
      queue_room <= !items_ahead[3];
  end

  assign next_take = queue_room && next_valid && !reader_active;
  assign issue = queue_room && (reader_active || next_valid);

  always_comb begin
    issue_type = ITEM_HEADER;
    if (reader_active && reader_payload)
      issue_type = ITEM_PAYLOAD;
    else if (reader_active)
      issue_type = ITEM_TRAILER;
  end

  assign read_address = {reader_slot, reader_index[7:0]};
  assign read_enable[0] = issue && reader_active && reader_payload && reader_cand == 1'b0;
  assign read_enable[1] = issue && reader_active && reader_payload && reader_cand == 1'b1;
  assign free_valid = issue && reader_active && reader_payload && reader_last;
  assign free_cand = reader_cand;
  assign free_slot = reader_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_payload <= 1'b0;
      reader_cand <= 1'b0;
      reader_slot <= 1'b0;
      reader_length <= '0;
      reader_index <= '0;
      reader_last <= 1'b0;
      reader_error <= 1'b0;
    end else if (issue) begin
      if (reader_active && reader_payload) begin
        reader_index <= reader_index + 1'b1;
        reader_last <= reader_index + 9'd2 == reader_length;
        if (free_valid)
          reader_payload <= 1'b0;
      end else if (reader_active) begin
        reader_active <= 1'b0;
      end else begin
        reader_active <= 1'b1;
        reader_payload <= 1'b1;
        reader_cand <= next_cand;
        reader_slot <= next_slot;
        reader_length <= next_length;
        reader_index <= '0;
        reader_last <= next_length == 9'd1;
        reader_error <= next_error;
      end
    end
  end

  // item pipeline, level with the two-cycle buffer read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_type <= ITEM_HEADER;
      pending_cand <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_type <= ITEM_HEADER;
    end else begin
      pending_valid <= issue;
      pending_type <= issue_type;
      pending_cand <= reader_cand;
      arrive_valid <= pending_valid;
      arrive_type <= pending_type;
    end
  end

  // the header and the trailer's error bit travel apart, and the item type
  // picks one of them or the buffer word at the queue input
  always_ff @(posedge clk) begin
    pending_header <= next_header;
    pending_error <= reader_error;
    arrive_header <= pending_header;
    arrive_error <= pending_error;
  end

  logic arrive_cand;
  always_ff @(posedge clk)
    arrive_cand <= pending_cand;

  // payload words get their CRC data term on the way into the queue, so the
  // running CRC only folds in its own state at the link clock
  logic [65:0] arrive_item;

  always_comb begin
    arrive_item = {arrive_type, read_data[arrive_cand]};
    if (arrive_type == ITEM_HEADER)
      arrive_item[63:0] = arrive_header;
    else if (arrive_type == ITEM_TRAILER)
      arrive_item[63:0] = {63'b0, arrive_error};
  end

  // the 64-input data terms are split over two stages, four partial
  // parities and then their sum
  logic [3:0]  partial [32];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++)
      for (int g = 0; g < 4; g++)
        partial[k][g] <= ^(ready_item[16*g +: 16] & DATA_MASKS[k][16*g +: 16]);
    staged_item <= ready_item;
  end

  for (genvar k = 0; k < 32; k++) begin : g_data_term
    assign ready_term[k] = ^partial[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      ready_valid <= arrive_valid;
      staged_valid <= ready_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_item <= arrive_item;
    if (staged_valid)
      queue[write_index] <= {ready_term, staged_item};
  end

  // the head is a register of its own, loaded from the queue
  assign head_load = queue_count != 0 && (!head_valid || queue_pop);

  logic [3:0] trailers_next;
  logic       trailer_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
      trailers_queued <= '0;
      trailer_waiting <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (staged_valid)
        write_index <= write_index + 1'b1;
      if (head_load)
        read_index <= read_index + 1'b1;
      queue_count <= queue_count + staged_valid - head_load;
      trailers_queued <= trailers_next;
      trailer_waiting <= trailers_next != 0;
      if (head_load)
        head_valid <= 1'b1;
      else if (queue_pop)
        head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      {head_term, head} <= queue[read_index];
  end

  // payload CRC step as flat XOR trees
  logic [31:0] crc_payload;
  logic [31:0] crc_trailer;

  for (genvar k = 0; k < 32; k++) begin : g_crc
    localparam logic [31:0] PAYLOAD_STATE = state_mask(k, 64);
    localparam logic [63:0] TRAILER_DATA = data_mask(k, 32);
    assign crc_payload[k] = head_term[k] ^ ^(crc & PAYLOAD_STATE);
    assign crc_trailer[k] = (head[0] & TRAILER_DATA[0]) ^ crc[k];
  end

  // word sequencer
  typedef enum logic [2:0] {
    SEND_PREAMBLE,
    SEND_MARKER,
    SEND_IDLE,
    SEND_BLOCK,
    SEND_BURST
  } send_state_t;

  send_state_t send_state;

  // a trailer leaves the head only inside a block, since a block starts on
  // a header, so the count after this cycle needs no pop decision
  assign trailers_next = trailers_queued + (staged_valid && staged_item[65:64] == ITEM_TRAILER)
                         - (send_state == SEND_BLOCK && head[65:64] == ITEM_TRAILER);

  logic [13:0] send_count;
  logic [14:0] burst_wait;
  logic        block_start;
  logic        burst_due;

  // A block starts once its trailer is queued, or once enough items are
  // queued and on their way that the head can be reloaded on every pop. The
  // head needs one item queued behind it and one more at each stage back to
  // the issue, and since every stage adds at most one, that holds exactly
  // when the items behind the head number at least five. Both conditions are
  // registered, with the head load of this cycle chosen last.
  logic enough_behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enough_behind <= 1'b0;
    else
      enough_behind <= items_ahead >= (head_load ? 4'd6 : 4'd5);
  end

  assign block_start = send_state == SEND_IDLE && !burst_due && head_valid &&
                       head[65:64] == ITEM_HEADER && (trailer_waiting || enough_behind);
  assign queue_pop = block_start || send_state == SEND_BLOCK;

  // Every block loads the CRC at its start before any use, so it needs no
  // reset, and the load maps onto the synchronous set and reset of the flops.
  always_ff @(posedge clk)
    if (block_start)
      crc <= CRC_START;
    else if (send_state == SEND_BLOCK && head[65:64] != ITEM_TRAILER)
      crc <= crc_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_PREAMBLE;
      send_count <= '0;
      burst_wait <= 15'(INTERVAL - 1);
      burst_due <= 1'b0;
      link_word <= WORD_TRAIN;
      running <= 1'b0;
      block_sent <= 2'b00;
      error_sent <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      link_word <= WORD_TRAIN;
      block_sent <= 2'b00;
      error_sent <= 1'b0;
      marker_sent <= 1'b0;
      if (burst_wait != 0)
        burst_wait <= burst_wait - 1'b1;
      burst_due <= burst_wait == 0;

      case (send_state)
        SEND_PREAMBLE: begin
          send_count <= send_count + 1'b1;
          if (send_count == 14'(PREAMBLE - 1)) begin
            send_state <= SEND_MARKER;
            send_count <= '0;
          end
        end

        SEND_BURST: begin
          send_count <= send_count + 1'b1;
          if (send_count == 14'(BURST - 1)) begin
            send_state <= SEND_MARKER;
            send_count <= '0;
          end
        end

        SEND_MARKER: begin
          link_word <= send_count[1] ? WORD_MARK1 : WORD_MARK0;
          send_count <= send_count + 1'b1;
          if (send_count == 14'd3) begin
            send_state <= SEND_IDLE;
            send_count <= '0;
            burst_wait <= 15'(INTERVAL - 1);
            burst_due <= 1'b0;
            running <= 1'b1;
            marker_sent <= 1'b1;
          end
        end

        SEND_IDLE: begin
          if (burst_due) begin
            send_state <= SEND_BURST;
            send_count <= 14'd1;
          end else if (block_start) begin
            link_word <= head[63:0];
            send_state <= SEND_BLOCK;
            block_sent[head[31]] <= 1'b1;
          end
        end

        SEND_BLOCK: begin
          if (head[65:64] == ITEM_TRAILER) begin
            link_word <= {31'b0, head[0], ~crc_trailer};
            error_sent <= head[0];
            send_state <= SEND_IDLE;
          end else begin
            link_word <= head[63:0];
          end
        end

        default: send_state <= SEND_IDLE;
      endcase
    end
  end

endmodule
