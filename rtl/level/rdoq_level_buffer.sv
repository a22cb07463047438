module rdoq_level_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic         lvl_commit,
  input  logic [5:0]   lvl_index,
  input  logic [255:0] lvl_levels,
  input  logic [63:0]  lvl_record,

  output logic [1:0]   out_valid,
  input  logic         out_ready,
  output logic [143:0] out_data,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  import rdoq_pkg::*;
  import rdoq_scan_pkg::*;

  localparam int SLOTS = 1024;
  localparam int RECORDS = 256;

  // record fields
  localparam int REC_LOST = 32;
  localparam int REC_DMG = 33;
  localparam int REC_CODED = 34;
  localparam int REC_ORDER = 35;

  // write side
  logic        accept, write_accept, commit_accept;
  logic [10:0] write_base, release_base;
  logic [10:0] slots_used;
  logic [8:0]  record_wptr, record_done, record_release;
  logic [8:0]  resident;
  logic        commit_low, commit_high;
  logic [63:0] commit_record;
  logic [7:0]  commit_index;
  logic [1:0]  commit_scan;
  logic [1:0]  tu_scan;

  assign slots_used = write_base - release_base;
  assign resident = record_wptr - record_release;
  logic running;

  assign lvl_ready = running && !(commit_low && lvl_commit) && resident != 9'(RECORDS) &&
                     at_most(12'(slots_used), 12'(SLOTS - 64));
  assign accept = lvl_valid && lvl_ready;
  assign write_accept = accept && !lvl_commit;
  assign commit_accept = accept && lvl_commit;

  // level writes carry the TU descriptor in lvl_record, which gives the
  // size and scan that place the group
  logic        write_valid;
  logic [5:0]  write_index;
  logic [255:0] write_levels;
  logic [1:0]  write_size, write_scan;
  logic [9:0]  write_slot;
  logic [7:0]  write_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_base <= '0;
      record_wptr <= '0;
      record_done <= '0;
      commit_low <= 1'b0;
      commit_high <= 1'b0;
      tu_scan <= '0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      write_valid <= write_accept;
      commit_low <= commit_accept;
      commit_high <= commit_low;
      // commits are at least two cycles apart, so the pointer is one step on
      if (commit_high)
        record_done <= record_wptr;
      if (write_accept)
        tu_scan <= lvl_record[44:43];
      if (commit_accept) begin
        record_wptr <= record_wptr + 1'b1;
        if (!lvl_record[REC_LOST])
          write_base <= write_base + 11'(groups_of(lvl_record[37:36]));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_index <= lvl_index;
    write_levels <= lvl_levels;
    write_size <= lvl_record[47:46];
    write_scan <= lvl_record[44:43];
    write_slot <= write_base[9:0] + 10'(lvl_index);
    write_tag <= record_wptr[7:0];
    if (commit_accept) begin
      commit_record <= lvl_record;
      commit_scan <= tu_scan;
      commit_index <= record_wptr[7:0];
    end
  end

  // group rows in raster order, row i of group column x in bank (i + x) mod 4
  logic [1:0]  write_rotation;
  logic [63:0] write_rows [4];
  logic [63:0] write_half [4];
  logic [71:0] bank_wdata [4];

  always_comb begin
    write_rotation = 2'(grid_position(write_size, write_scan, write_index)) & 2'(column_mask(write_size));
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++) begin
        logic [3:0] lane;
        lane = group_lane(write_scan, 4'(4 * row + column));
        write_rows[row][16*column +: 16] = write_levels[16*lane +: 16];
      end
    for (int b = 0; b < 4; b++)
      write_half[b] = write_rotation[1] ? write_rows[(b + 2) % 4] : write_rows[b];
    for (int b = 0; b < 4; b++)
      bank_wdata[b] = {write_tag, write_rotation[0] ? write_half[(b + 3) % 4] : write_half[b]};
  end

  // record store, two 36-bit halves per record
  logic        record_we;
  logic [8:0]  record_waddr;
  logic [35:0] record_wdata;
  logic        record_re;
  logic [8:0]  record_raddr;
  logic [35:0] record_rdata;

  assign record_we = commit_low || commit_high;
  assign record_waddr = {commit_index, commit_high};
  assign record_wdata = commit_high ? {6'd0, commit_scan, commit_record[63:36]}
                                    : commit_record[35:0];

  sram_1r1w #(.DEPTH(2 * RECORDS), .WIDTH(36)) records (
    .clk,
    .we(record_we), .waddr(record_waddr), .wdata(record_wdata),
    .re(record_re), .raddr(record_raddr), .rdata(record_rdata)
  );

  // record prefetch
  logic [8:0]  record_rptr;
  logic        fetch_start, fetch_high, fetch_capture;
  logic [35:0] fetch_low;
  logic [1:0][65:0] prefetch;
  logic        prefetch_head, prefetch_tail;
  logic [1:0]  prefetch_count;
  logic        prefetch_pop;

  logic prefetch_room;
  logic [1:0] prefetch_next;

  always_comb begin
    prefetch_room = 1'b0;
    prefetch_next = prefetch_count;
    for (int count = 0; count < 3; count++)
      for (int capture = 0; capture < 2; capture++)
        for (int pop = 0; pop < 2; pop++)
          if (prefetch_count == 2'(count) && fetch_capture == capture[0] && prefetch_pop == pop[0]) begin
            prefetch_room = count + capture < 2;
            prefetch_next = 2'(count + capture - pop);
          end
  end

  assign fetch_start = !fetch_high && record_done != record_rptr && prefetch_room;
  assign record_re = fetch_start || fetch_high;
  assign record_raddr = {record_rptr[7:0], fetch_high};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_rptr <= '0;
      fetch_high <= 1'b0;
      fetch_capture <= 1'b0;
      prefetch_head <= 1'b0;
      prefetch_tail <= 1'b0;
      prefetch_count <= '0;
    end else begin
      fetch_high <= fetch_start;
      fetch_capture <= fetch_high;
      if (fetch_high)
        record_rptr <= record_rptr + 1'b1;
      if (fetch_capture)
        prefetch_tail <= !prefetch_tail;
      if (prefetch_pop)
        prefetch_head <= !prefetch_head;
      prefetch_count <= prefetch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_high)
      fetch_low <= record_rdata;
    if (fetch_capture)
      prefetch[prefetch_tail] <= {record_rdata[29:0], fetch_low};
  end

  // packer issue, one record or one aligned pair of level words per cycle
  logic        advance;
  logic        raster_order;
  logic        cur_valid, cur_levels;
  logic [63:0] cur_record;
  logic [1:0]  cur_scan, cur_size;
  logic [9:0]  cur_base;
  logic [7:0]  cur_tag;
  logic        cur_raster;
  logic [6:0]  cur_op, cur_last_op;
  logic        cur_odd;
  logic [15:0] cur_kept;
  logic [10:0] pack_base;
  logic [8:0]  pack_tag;
  logic        issue, issue_done;
  logic [65:0] head;
  logic        head_lost, head_coded, head_raster;
  logic [1:0]  head_size;
  logic [9:0]  head_last;
  logic [6:0]  head_last_op;
  logic        head_odd;

  assign head = prefetch[prefetch_head];
  assign head_lost = head[REC_LOST];
  assign head_coded = head[REC_CODED];
  assign head_size = head[37:36];
  assign head_last = head[47:38];
  assign head_raster = raster_order;

  // last pair of level words and whether it holds a single word, without
  // counting the words: a raster TU always has an even count, and a scan TU
  // ends with the word that holds K
  always_comb begin
    head_last_op = 7'h7f;
    head_odd = 1'b0;
    if (!head_lost && head_coded) begin
      if (head_raster) begin
        case (head_size)
          2'd0: head_last_op = 7'd1;
          2'd1: head_last_op = 7'd7;
          2'd2: head_last_op = 7'd31;
          default: head_last_op = 7'd127;
        endcase
      end else begin
        head_last_op = head_last[9:3];
        head_odd = !head_last[2];
      end
    end
  end

  assign issue = advance && cur_valid;
  assign issue_done = issue && (cur_levels ? cur_op == cur_last_op
                                           : cur_record[REC_LOST] || !cur_record[REC_CODED]);
  assign prefetch_pop = advance && (!cur_valid || issue_done) && prefetch_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_levels <= 1'b0;
      pack_base <= '0;
      pack_tag <= '0;
      release_base <= '0;
      record_release <= '0;
    end else begin
      // nothing is popped between a TU's pop and its last issue, so the
      // packer's counts already stand past it
      if (issue_done) begin
        record_release <= pack_tag;
        if (!cur_record[REC_LOST])
          release_base <= pack_base;
      end
      if (prefetch_pop) begin
        cur_valid <= 1'b1;
        cur_levels <= 1'b0;
        pack_tag <= pack_tag + 1'b1;
        if (!head_lost)
          pack_base <= pack_base + 11'(groups_of(head_size));
      end else if (issue_done) begin
        cur_valid <= 1'b0;
      end else if (issue) begin
        cur_levels <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      cur_record <= head[63:0];
      cur_scan <= head[65:64];
      cur_size <= head_size;
      cur_base <= pack_base[9:0];
      cur_tag <= pack_tag[7:0];
      cur_raster <= head_raster;
      cur_op <= '0;
      cur_last_op <= head_last_op;
      cur_odd <= head_odd;
      for (int position = 0; position < 16; position++)
        cur_kept[position] <= at_most(12'(group_lane(head[65:64], 4'(position))), 12'(head_last[3:0]));
    end else if (issue && cur_levels) begin
      cur_op <= cur_op + 1'b1;
    end
  end

  // read addresses and the levels each word keeps
  logic [9:0]  last_position;
  logic [5:0]  last_group;
  logic [9:0]  bank_raddr [4];
  logic [1:0]  read_rotation;
  logic [7:0]  read_keep;
  logic [7:0]  raster_word;
  logic [7:0]  raster_row;
  logic [2:0]  raster_column;
  logic [5:0]  raster_group [2];
  logic [5:0]  scan_group;
  logic [1:0]  raster_bank;

  logic [7:0] raster_keep;
  logic [1:0] keep_row [2];

  assign last_position = cur_record[47:38];
  assign last_group = last_position[9:4];

  always_comb begin
    raster_word = {cur_op, 1'b0};
    raster_row = raster_word >> cur_size;
    raster_column = raster_word[2:0] & column_mask(cur_size);
    raster_bank = add2(raster_row[1:0], raster_column[1:0]);
    scan_group = cur_op[6:1];
    for (int w = 0; w < 2; w++)
      raster_group[w] = cur_size == 2'd0 ? 6'd0 :
                        grid_index(cur_size, cur_scan,
                                   6'(({2'b00, raster_row[7:2]} << cur_size) | 8'({raster_column[2:1], 1'(w)})));
  end

  // one slot adder for each word of a raster pair, shared by a scan read
  logic [9:0] read_slot [2];
  logic       scan_before, scan_at;

  assign scan_before = !at_most(12'(last_position[9:3]), 12'(cur_op));
  assign scan_at = cur_op == last_position[9:3];

  always_comb begin
    for (int w = 0; w < 2; w++)
      read_slot[w] = cur_base + 10'(cur_raster ? raster_group[w] : scan_group);
    for (int b = 0; b < 4; b++)
      bank_raddr[b] = cur_raster && add2(raster_bank, 2'd1) == 2'(b) ? read_slot[1] : read_slot[0];
    if (cur_raster) begin
      read_rotation = raster_bank;
      read_keep = raster_keep;
    end else begin
      read_rotation = add2(2'(grid_position(cur_size, cur_scan, scan_group)) & 2'(column_mask(cur_size)),
                           scan_offset(cur_scan, cur_op[0]));
      for (int lane = 0; lane < 8; lane++)
        read_keep[lane] = scan_before || (scan_at && 3'(lane) <= last_position[2:0]);
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      keep_row[w] = cur_size == 2'd0 ? {raster_row[1], 1'(w)} : raster_row[1:0];
      for (int column = 0; column < 4; column++) begin
        raster_keep[4*w + column] = !at_most(12'(last_group), 12'(raster_group[w])) ||
                                    (raster_group[w] == last_group && cur_kept[{keep_row[w], 2'(column)}]);
      end
    end
  end

  // level store
  logic [71:0] bank_rdata [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_1r1w #(.DEPTH(SLOTS), .WIDTH(72)) bank (
      .clk,
      .we(write_valid),
      .waddr(write_slot),
      .wdata(bank_wdata[b]),
      .re(issue && cur_levels),
      .raddr(bank_raddr[b]),
      .rdata(bank_rdata[b])
    );
  end

  // The second half of a scan group is read with the rows turned by a further
  // offset, so that its lanes come from the same rows as far as possible and
  // every output column selects among fewer sources.
  function automatic logic [1:0] scan_offset(input logic [1:0] scan, input logic half);
    return !half ? 2'd0 : scan == 2'd1 || scan == 2'd2 ? 2'd2 : 2'd3;
  endfunction

  // sources of each output column, indexed by word, column and row position,
  // as a mask of the modes raster, diagonal, horizontal and vertical by half
  localparam int MODES = 7;
  typedef logic [1:0][3:0][15:0][MODES-1:0] source_table_t;

  function automatic source_table_t make_sources();
    source_table_t sources;
    sources = '0;
    for (int w = 0; w < 2; w++)
      for (int column = 0; column < 4; column++) begin
        sources[w][column][4*w + column][0] = 1'b1;
        for (int scan = 0; scan < 3; scan++)
          for (int half = 0; half < 2; half++) begin
            logic [3:0] position;
            logic [1:0] row;
            position = group_position(2'(scan), 4'(8*half + 4*w + column));
            row = position[3:2] - scan_offset(2'(scan), half[0]);
            sources[w][column][{row, position[1:0]}][1 + 2*scan + half] = 1'b1;
          end
      end
    return sources;
  endfunction

  localparam source_table_t SOURCES = make_sources();

  // read pipeline
  typedef struct packed {
    logic        levels;
    logic        raster;
    logic        half;
    logic [1:0]  scan;
    logic [1:0]  rotation;
    logic [7:0]  keep;
    logic [7:0]  tag;
    logic [1:0]  count;
    logic [71:0] record;
    logic        last_eot;
  } op_t;

  op_t         read_op, rows_op;
  logic        read_valid, rows_valid;
  logic [3:0]  bank_written;
  logic [63:0] half_rows [4];
  logic [3:0][63:0] rows;
  logic [MODES-1:0] read_mode;
  logic [1:0]  read_written;
  logic [1:0][3:0][15:0] pick;
  logic [71:0] record_word;
  logic        record_last;

  assign record_last = cur_record[REC_LOST] || !cur_record[REC_CODED];
  // damage travels in the record, so the outbound dmg flag stays clear; the
  // transmitter reserves it for TUs cut by a reset, which it sends with err set
  assign record_word = {4'd0, cur_record[REC_LOST], 1'b0, record_last, 1'b1,
                        cur_record[63:36], cur_raster, cur_record[34:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
      rows_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_op.levels <= cur_levels;
      read_op.raster <= cur_raster;
      read_op.half <= cur_op[0];
      read_op.scan <= cur_scan;
      read_op.rotation <= read_rotation;
      read_op.keep <= read_keep;
      read_op.tag <= cur_tag;
      read_op.count <= cur_levels && cur_op == cur_last_op && cur_odd ? 2'd1 : cur_levels ? 2'd2 : 2'd1;
      read_op.record <= record_word;
      read_op.last_eot <= cur_levels && cur_op == cur_last_op;

      rows_op <= read_op;
      for (int row = 0; row < 4; row++)
        rows[row] <= read_op.rotation[0] ? half_rows[(row + 1) % 4] : half_rows[row];

      // levels past the last position and groups never written for this TU
      // select no source, so they read as zero
      for (int w = 0; w < 2; w++)
        for (int column = 0; column < 4; column++)
          for (int position = 0; position < 16; position++)
            pick[w][column][position] <= read_op.levels && read_op.keep[4*w + column] && read_written[w] &&
                                         |(read_mode & SOURCES[w][column][position]);
    end
  end

  // tags compared per bank, then the skew undone in two steps
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_written[b] = bank_rdata[b][71:64] == read_op.tag;
      half_rows[b] = read_op.rotation[1] ? bank_rdata[(b + 2) % 4][63:0] : bank_rdata[b][63:0];
    end

    read_mode[0] = read_op.raster;
    for (int scan = 0; scan < 3; scan++)
      for (int half = 0; half < 2; half++)
        read_mode[1 + 2*scan + half] = !read_op.raster && read_op.half == half[0] &&
                                       (read_op.scan == 2'(scan) || (scan == 0 && read_op.scan == 2'd3));
    read_written = read_op.raster ? {bank_written[add2(read_op.rotation, 2'd1)], bank_written[read_op.rotation]}
                                  : {2{&bank_written}};
  end

  // Each output column is an OR of its picked sources. A record op picks no
  // level, so the record is ORed into the first word.
  logic [71:0] op_words [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [63:0] levels;
      logic        last_word;
      levels = '0;
      for (int column = 0; column < 4; column++)
        for (int position = 0; position < 16; position++)
          levels[16*column +: 16] |= rows[position / 4][16*(position % 4) +: 16] &
                                     {16{pick[w][column][position]}};
      last_word = rows_op.last_eot && rows_op.count == 2'(w + 1);
      op_words[w] = {4'd0, 1'b0, 1'b0, last_word, 1'b0, levels};
    end
    op_words[0] |= rows_op.levels ? '0 : rows_op.record;
  end

  // each op leaves as one output beat, a record or a lone last word as 01
  assign advance = out_valid == 2'b00 || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 2'b00;
    else if (advance)
      out_valid <= !rows_valid ? 2'b00 : rows_op.count == 2'd2 ? 2'b11 : 2'b01;
  end

  always_ff @(posedge clk)
    if (advance)
      out_data <= {op_words[1], op_words[0]};

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      raster_order <= 1'b0;
    end else begin
      rb_ack <= rb_valid && !rb_ack;
      if (rb_valid && !rb_ack) begin
        case (rb_addr)
          10'h000: rb_rdata <= {31'd0, raster_order};
          10'h001: rb_rdata <= {5'd0, slots_used, 7'd0, resident};
          default: rb_rdata <= UNMAPPED_DATA;
        endcase
        if (rb_write && rb_addr == 10'h000)
          raster_order <= rb_wdata[0];
      end
    end
  end

endmodule
