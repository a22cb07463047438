module rdoq_trace_capture #(
  parameter int RING_LOG2 = 24,
  parameter int LEVEL_WIDTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   trc0_valid,
  input  logic [63:0]            trc0_data,
  input  logic                   trc1_valid,
  input  logic [63:0]            trc1_data,

  // record fifo, two lanes
  input  logic                   fifo_open,
  input  logic                   fifo_ready,
  output logic [1:0]             fifo_valid,
  output logic [129:0]           fifo_data,
  input  logic [LEVEL_WIDTH-1:0] fifo_level,

  // readback fifo
  input  logic                   words_open,
  input  logic                   words_valid,
  input  logic [31:0]            words_data,
  output logic                   words_ready,

  input  logic                   readback_start,
  input  logic [15:0]            readback_words,
  output logic                   readback_valid,
  input  logic                   readback_ready,
  output logic [31:0]            readback_data,
  output logic                   readback_last,
  output logic                   present,

  // sdram side status, already in this clock
  input  logic                   sdram_ready,
  input  logic                   sdram_capturing,
  input  logic                   sdram_frozen,
  input  logic                   sdram_wrapped,
  input  logic                   sdram_reading,
  input  logic [7:0]             sdram_commands,
  input  logic [31:0]            sdram_records,
  input  logic [24:0]            sdram_end_pointer,
  input  logic [31:0]            sdram_wrap_count,
  input  logic [24:0]            sdram_trace_words,
  input  logic [24:0]            sdram_position,

  input  logic                   rb_valid,
  input  logic                   rb_write,
  input  logic [7:0]             rb_addr,
  input  logic [31:0]            rb_wdata,
  output logic                   rb_ack,
  output logic [31:0]            rb_rdata
);

  import rdoq_pkg::*;

  localparam logic [3:0] COMMAND_START = 4'h1;
  localparam logic [3:0] COMMAND_STOP = 4'h2;
  localparam logic [3:0] COMMAND_READ = 4'h3;
  localparam logic [3:0] COMMAND_SEEK = 4'h4;

  localparam logic [31:0] PAD_WORD = 32'hFFFF_FFFF;

  // registers
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_DROPPED = 8'h01;
  localparam logic [7:0] REG_DROP_FIRST = 8'h02;
  localparam logic [7:0] REG_DROP_LAST = 8'h03;
  localparam logic [7:0] REG_RECORDS = 8'h04;
  localparam logic [7:0] REG_END_POINTER = 8'h05;
  localparam logic [7:0] REG_WRAP_COUNT = 8'h06;
  localparam logic [7:0] REG_TRACE_WORDS = 8'h07;
  localparam logic [7:0] REG_READ_POSITION = 8'h08;
  localparam logic [7:0] REG_RING_WORDS = 8'h09;
  localparam logic [7:0] REG_HIGH_WATER = 8'h0A;

  typedef enum logic [1:0] {IDLE, STARTING, RUNNING, STOPPING} state_t;
  state_t state;

  logic access, write_control, write_position, write_ring;
  logic start_request, stop_request, clear_flags, clear_counts;

  assign access = rb_valid && !rb_ack;
  assign write_control = access && rb_write && rb_addr == REG_STATUS;
  assign write_position = access && rb_write && rb_addr == REG_READ_POSITION;
  assign write_ring = access && rb_write && rb_addr == REG_RING_WORDS;
  assign start_request = write_control && rb_wdata[0];
  assign stop_request = write_control && rb_wdata[1];
  assign clear_flags = write_control && rb_wdata[2];
  assign clear_counts = write_control && rb_wdata[3];

  logic readback_busy, seek_pending;
  logic [24:0] seek_position;
  logic [7:0] commands_sent;
  logic in_sync, held_trace;

  // ring size of the next start, a power of two of at least one page
  localparam logic [24:0] RING_LIMIT = 25'd1 << RING_LOG2;

  logic [24:0] ring_words;
  logic ring_valid;

  assign ring_valid = rb_wdata[31:25] == 0 && (rb_wdata[24:0] & (rb_wdata[24:0] - 1'b1)) == 0 &&
                      rb_wdata[24:0] >= 25'd512 && rb_wdata[24:0] <= RING_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_words <= RING_LIMIT;
    else if (write_ring && ring_valid)
      ring_words <= rb_wdata[24:0];
  end

  // the status copy describes every command sent only when the counts agree
  assign in_sync = sdram_commands == commands_sent;
  assign held_trace = state == IDLE && in_sync && sdram_frozen;

  // readback request
  // present and the host's start both leave registers, so a start is judged
  // against the present that the host saw, one cycle old. A request taken
  // that way is kept even if a start, a seek or a reset has changed the state
  // since, and it waits in read_pending until its command enters the fifo.
  logic can_read, present_seen, take, read_pending;
  logic [15:0] read_words;

  assign can_read = held_trace && sdram_ready && !sdram_reading && fifo_ready && words_open &&
                    !readback_busy && !seek_pending && !read_pending;
  assign take = readback_start && present_seen && readback_words != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= 1'b0;
      present_seen <= 1'b0;
      read_pending <= 1'b0;
      read_words <= '0;
    end else begin
      present <= can_read && !take && !start_request && !write_position;
      present_seen <= present && !take;

      if (take) begin
        read_pending <= 1'b1;
        read_words <= readback_words;
      end else if (fifo_ready && !seek_pending) begin
        read_pending <= 1'b0;
      end

      if (!fifo_open)
        read_pending <= 1'b0;
    end
  end

  // fifo writes, commands before records
  logic [1:0] record_count;
  logic accept_records, drop;

  assign record_count = 2'(trc0_valid) + 2'(trc1_valid);
  assign accept_records = state == RUNNING && fifo_ready;

  always_comb begin
    fifo_valid = 2'b00;
    fifo_data = {65'b0, 1'b0, trc0_valid ? trc0_data : trc1_data};
    fifo_data[129:65] = {1'b0, trc1_data};
    if (seek_pending) begin
      if (fifo_ready) begin
        fifo_valid = 2'b01;
        fifo_data[64:0] = {1'b1, COMMAND_SEEK, 35'b0, seek_position};
      end
    end else if (read_pending) begin
      if (fifo_ready) begin
        fifo_valid = 2'b01;
        fifo_data[64:0] = {1'b1, COMMAND_READ, 44'b0, read_words};
      end
    end else if (state == STARTING && fifo_ready && !take) begin
      fifo_valid = 2'b01;
      fifo_data[64:0] = {1'b1, COMMAND_START, 36'b0, 24'(ring_words - 1'b1)};
    end else if (state == STOPPING && fifo_ready) begin
      fifo_valid = 2'b01;
      fifo_data[64:0] = {1'b1, COMMAND_STOP, 60'b0};
    end else if (accept_records) begin
      fifo_valid = {trc0_valid && trc1_valid, trc0_valid || trc1_valid};
    end
  end

  // records lost while running, or while an sdram reset has the fifo closed
  logic closed_in_capture, lost, refused, cut, command_free;

  assign drop = (state == RUNNING && !fifo_ready) || closed_in_capture;
  assign command_free = fifo_ready && !seek_pending && !read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      commands_sent <= '0;
      closed_in_capture <= 1'b0;
      lost <= 1'b0;
      refused <= 1'b0;
      seek_pending <= 1'b0;
      seek_position <= '0;
    end else begin
      if (clear_flags)
        refused <= 1'b0;

      case (state)
        IDLE: begin
          if (start_request) begin
            if (readback_busy || take) begin
              refused <= 1'b1;
            end else begin
              state <= STARTING;
              lost <= 1'b0;
            end
          end
        end
        STARTING: begin
          if (command_free && !take && stop_request)
            state <= STOPPING;
          else if (command_free && !take)
            state <= RUNNING;
          else if (stop_request)
            state <= IDLE;
        end
        RUNNING: begin
          if (stop_request)
            state <= STOPPING;
        end
        STOPPING: begin
          if (command_free)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase

      if (fifo_valid[0] && fifo_data[64])
        commands_sent <= commands_sent + 1'b1;

      // a readback request while a capture runs is refused, as is a seek
      if (readback_start && !present_seen)
        refused <= 1'b1;

      if (write_position) begin
        if (held_trace && !readback_busy && !take && !seek_pending) begin
          seek_pending <= 1'b1;
          seek_position <= rb_wdata[24:0];
        end else begin
          refused <= 1'b1;
        end
      end else if (seek_pending && fifo_ready) begin
        seek_pending <= 1'b0;
      end

      // the fifo closes for a reset of either side, which loses the ring
      if (!fifo_open) begin
        state <= IDLE;
        commands_sent <= '0;
        seek_pending <= 1'b0;
        if (state == RUNNING || state == STOPPING) begin
          closed_in_capture <= 1'b1;
          lost <= 1'b1;
        end
      end else begin
        closed_in_capture <= 1'b0;
      end
    end
  end

  // dropped records
  logic [31:0] dropped;
  logic [LEVEL_WIDTH-1:0] high_water;
  logic [22:0] first_dropped, last_dropped, cycle_first, cycle_last;
  logic first_valid;

  assign cycle_first = trc0_valid ? trc0_data[63:41] : trc1_data[63:41];
  assign cycle_last = trc1_valid ? trc1_data[63:41] : trc0_data[63:41];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      first_dropped <= '0;
      last_dropped <= '0;
      first_valid <= 1'b0;
      high_water <= '0;
    end else begin
      if (clear_counts) begin
        dropped <= '0;
        first_valid <= 1'b0;
        high_water <= '0;
      end else begin
        if (drop && record_count != 0) begin
          dropped <= dropped > 32'hFFFF_FFFD ? 32'hFFFF_FFFF : dropped + 32'(record_count);
          last_dropped <= cycle_last;
          if (!first_valid) begin
            first_valid <= 1'b1;
            first_dropped <= cycle_first;
          end
        end
        // the pointers of a closed fifo have no reset until the flush clears
        // them, so their difference is no fill
        if (fifo_open && fifo_level > high_water)
          high_water <= fifo_level;
      end
    end
  end

  // readback words
  // Words leave through one output register, loaded while it is empty or its
  // word is taken. words_left counts the words not yet loaded.
  logic [15:0] words_left;
  logic padding, load_word, closed, finish;

  assign closed = !words_open || !fifo_open;
  assign finish = readback_valid && readback_ready && readback_last;
  assign load_word = readback_busy && words_left != 0 && (padding || words_valid) &&
                     (!readback_valid || readback_ready);
  assign words_ready = readback_busy && words_left != 0 && !padding && (!readback_valid || readback_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_busy <= 1'b0;
      words_left <= '0;
      padding <= 1'b0;
      cut <= 1'b0;
      readback_valid <= 1'b0;
      readback_data <= '0;
      readback_last <= 1'b0;
    end else begin
      if (clear_flags)
        cut <= 1'b0;

      if (take) begin
        readback_busy <= 1'b1;
        words_left <= readback_words;
      end else begin
        if (load_word)
          words_left <= words_left - 1'b1;
        if (finish)
          readback_busy <= 1'b0;
      end

      if (load_word) begin
        readback_valid <= 1'b1;
        readback_data <= padding ? PAD_WORD : words_data;
        readback_last <= words_left == 16'd1;
      end else if (readback_ready) begin
        readback_valid <= 1'b0;
      end

      // an sdram reset in mid-readback still ends the transfer, with pad words
      if ((readback_busy || take) && closed)
        cut <= 1'b1;
      if ((take || readback_busy && !finish) && closed)
        padding <= 1'b1;
      else if (finish)
        padding <= 1'b0;
    end
  end

  // register reads
  logic [31:0] status;

  assign status = {21'b0, sdram_capturing, dropped != 0, present, cut, readback_busy, sdram_ready, lost, refused,
                   sdram_wrapped && held_trace, held_trace, state != IDLE};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= 1'b0;
      if (access) begin
        rb_ack <= 1'b1;
        case (rb_addr)
          REG_STATUS: rb_rdata <= status;
          REG_DROPPED: rb_rdata <= dropped;
          REG_DROP_FIRST: rb_rdata <= {first_dropped, 8'b0, first_valid};
          REG_DROP_LAST: rb_rdata <= {last_dropped, 8'b0, first_valid};
          REG_RECORDS: rb_rdata <= sdram_records;
          REG_END_POINTER: rb_rdata <= 32'(sdram_end_pointer);
          REG_WRAP_COUNT: rb_rdata <= sdram_wrap_count;
          REG_TRACE_WORDS: rb_rdata <= 32'(sdram_trace_words);
          REG_READ_POSITION: rb_rdata <= 32'(sdram_position);
          REG_RING_WORDS: rb_rdata <= 32'(ring_words);
          REG_HIGH_WATER: rb_rdata <= 32'(high_water);
          default: rb_rdata <= UNMAPPED_DATA;
        endcase
      end
    end
  end

endmodule
