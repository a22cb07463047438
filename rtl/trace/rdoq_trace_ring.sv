module rdoq_trace_ring #(
  parameter int RING_LOG2 = 24,
  parameter int CHUNK = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // records and commands from the core side
  input  logic        fifo_open,
  input  logic        fifo_valid,
  input  logic [64:0] fifo_data,
  output logic        fifo_ready,

  // controller
  input  logic        ctrl_ready,
  output logic        wr_valid,
  output logic [23:0] wr_address,
  output logic [31:0] wr_data,
  input  logic        wr_take,
  output logic        rd_request,
  output logic [23:0] rd_address,
  output logic [6:0]  rd_length,
  input  logic        rd_accept,
  input  logic        rd_valid,
  input  logic        rd_last,
  input  logic [31:0] rd_data,

  // readback words to the core side
  input  logic        readback_open,
  output logic        readback_push,
  output logic [31:0] readback_word,
  input  logic        readback_room,

  // status
  output logic        capturing,
  output logic        frozen,
  output logic        wrapped,
  output logic        reading,
  output logic [7:0]  commands_done,
  output logic [31:0] records,
  output logic [24:0] end_pointer,
  output logic [31:0] wrap_count,
  output logic [24:0] trace_words,
  output logic [24:0] position
);

  // command words, as written by rdoq_trace_capture
  localparam logic [3:0] COMMAND_START = 4'h1;
  localparam logic [3:0] COMMAND_STOP = 4'h2;
  localparam logic [3:0] COMMAND_READ = 4'h3;
  localparam logic [3:0] COMMAND_SEEK = 4'h4;

  localparam logic [24:0] RING_WORDS = 25'd1 << RING_LOG2;
  localparam logic [23:0] RING_MASK = 24'(RING_WORDS - 1);

  // a start carries the word mask of the ring that it opens
  logic [23:0] ring_mask;
  logic [24:0] ring_words;

  // The low word goes out of the record and the high word out of its own
  // register, so the record refills while the high word waits and the
  // controller's take reaches only a few flops.
  logic filled, upper, pending, took_record, crossed_end;
  logic filled_next, upper_next, capturing_next;
  logic [63:0] record;
  logic [31:0] high_word;
  logic [23:0] write_address;

  assign pending = filled || upper;
  assign wr_address = write_address;
  assign wr_data = upper ? high_word : record[31:0];
  assign end_pointer = {1'b0, write_address};

  // The fifo head is staged in a register, which keeps the fifo read logic
  // out of the paths into the controller. The stage loads in every cycle that
  // it is empty, so the fifo's valid drives a single flag, and the command
  // type is decoded from the stage.
  logic staged, is_record, is_start, is_stop, is_read, is_seek;
  logic [64:0] stage;
  logic head_record, head_command, command_go, load, discard;

  // the fifo pops only where it is valid, so its ready is the empty stage alone
  assign fifo_ready = !staged;
  assign head_record = staged && is_record;
  assign head_command = staged && !is_record;
  assign load = head_record && capturing && !filled && fifo_open;

  // A staged command waits until the ring has drained and no readback runs.
  // Neither can change back while the command is staged, so the test is
  // registered and the command goes a cycle later.
  logic command_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      command_ready <= 1'b0;
    else
      command_ready <= head_command && !pending && !reading && !command_go;
  end

  assign command_go = command_ready && staged;

  // a read of no words is dropped by the core side and needs no check here
  assign is_start = stage[63:60] == COMMAND_START;
  assign is_stop = stage[63:60] == COMMAND_STOP;
  assign is_read = stage[63:60] == COMMAND_READ;
  assign is_seek = stage[63:60] == COMMAND_SEEK;

  // records that reach an idle ring cannot occur, because the core side
  // writes records only after a start, but they are dropped to keep the fifo moving
  assign discard = head_record && !capturing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      staged <= 1'b0;
    else if (!staged)
      staged <= fifo_valid;
    else if (load || command_go || discard || !fifo_open)
      staged <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!staged) begin
      stage <= fifo_data;
      is_record <= !fifo_data[64];
    end
  end

  // The record is free whenever it is not filled, so it follows the stage
  // then and load drives no enable. A word in it that is not filled is never
  // taken, because wr_valid is low unless a record or its high word waits.
  always_ff @(posedge clk) begin
    if (!filled)
      record <= stage[63:0];
    if (!upper)
      high_word <= record[63:32];
  end

  // a fifo flush while capturing stops the capture as a command would, and
  // the staged word is dropped with the rest of the fifo
  logic close_stop;

  assign close_stop = !fifo_open && capturing && !pending;

  // wr_valid is a flop loaded from the next values of the flags it is made
  // of, which keeps the controller's burst decision short
  always_comb begin
    upper_next = wr_take ? !upper : upper;
    filled_next = load || (filled && !(wr_take && !upper));
    capturing_next = capturing;
    if (close_stop)
      capturing_next = 1'b0;
    if (command_go && is_start)
      capturing_next = 1'b1;
    if (command_go && is_stop)
      capturing_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
      upper <= 1'b0;
      capturing <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      filled <= filled_next;
      upper <= upper_next;
      capturing <= capturing_next;
      wr_valid <= capturing_next && (filled_next || upper_next);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (wr_valid != (capturing && pending))
      $error("rdoq_trace_ring: registered write request disagrees with its flags");
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      ring_mask <= RING_MASK;
      ring_words <= RING_WORDS;
      took_record <= 1'b0;
      crossed_end <= 1'b0;
      frozen <= 1'b0;
      wrapped <= 1'b0;
      wrap_count <= '0;
      records <= '0;
      commands_done <= '0;
    end else begin
      // words out, counted a cycle later
      if (wr_take)
        write_address <= (write_address + 1'b1) & ring_mask;
      took_record <= wr_take && upper;
      crossed_end <= wr_take && write_address == ring_mask;
      if (took_record)
        records <= records + 1'b1;
      if (crossed_end) begin
        wrapped <= 1'b1;
        wrap_count <= wrap_count + 1'b1;
      end

      if (!fifo_open)
        commands_done <= '0;

      if (close_stop)
        frozen <= 1'b1;

      // commands in order with the records
      if (command_go) begin
        commands_done <= commands_done + 1'b1;
        if (is_start) begin
          frozen <= 1'b0;
          wrapped <= 1'b0;
          write_address <= '0;
          ring_mask <= stage[23:0] & RING_MASK;
          ring_words <= 25'(stage[23:0] & RING_MASK) + 1'b1;
          wrap_count <= '0;
          records <= '0;
        end
        if (is_stop && capturing)
          frozen <= 1'b1;
      end
    end
  end

  // frozen ring, oldest word first
  logic [23:0] oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
      trace_words <= '0;
    end else begin
      oldest <= wrapped ? write_address : '0;
      trace_words <= !frozen ? '0 : wrapped ? ring_words : end_pointer;
    end
  end

  // readback
  typedef enum logic [2:0] {
    RB_IDLE, RB_PLAN, RB_CLAMP, RB_LIMIT, RB_SIZE, RB_REQUEST, RB_WAIT, RB_ZERO
  } rb_state_t;
  rb_state_t rb_state;

  logic [16:0] words_left, zeros_left;
  logic [6:0] chunk, step;
  logic [23:0] chunk_address;
  logic [24:0] available, new_position;
  logic [9:0] page_left;
  logic [6:0] words_clamped, available_clamped, page_clamped, first_limit, limit;
  logic set_position, stepping, zeros_pending, no_words, none_available, abort;

  assign reading = rb_state != RB_IDLE;
  assign rd_request = rb_state == RB_REQUEST;
  assign rd_address = chunk_address;
  assign rd_length = chunk;

  assign limit = page_clamped < first_limit ? page_clamped : first_limit;

  // Words reach the fifo a cycle after they are pushed here, and its room
  // flag is registered from the pointer after each write. Only this side adds
  // words, so the flag can miss at most the one word in the push register,
  // which the slack above a chunk covers.
  logic zero_push;

  assign zero_push = rb_state == RB_ZERO && zeros_pending && readback_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_push <= 1'b0;
      readback_word <= '0;
    end else begin
      readback_push <= (rb_state == RB_WAIT && rd_valid) || zero_push;
      readback_word <= zero_push ? '0 : rd_data;
    end
  end

  // position and word count move a cycle after the event, and the plan
  // states that read them follow a wait of several cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_position <= 1'b0;
      new_position <= '0;
      stepping <= 1'b0;
      step <= '0;
      position <= '0;
    end else begin
      set_position <= command_go && (is_seek || is_start || is_stop);
      new_position <= is_seek ? stage[24:0] : '0;
      stepping <= rd_accept || zero_push;
      step <= rd_accept ? chunk : 7'd1;
      if (set_position)
        position <= new_position;
      else if (stepping)
        position <= position + 25'(step);
    end
  end

  // A core side reset ends the readback, and words still due are dropped.
  // A chunk already requested is read first, so that a request never falls
  // before the controller serves it.
  assign abort = !readback_open && rb_state != RB_IDLE && rb_state != RB_REQUEST && rb_state != RB_WAIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_state <= RB_IDLE;
    end else if (abort) begin
      rb_state <= RB_IDLE;
    end else begin
      case (rb_state)
        RB_IDLE: if (command_go && is_read) rb_state <= RB_PLAN;
        RB_PLAN: rb_state <= RB_CLAMP;
        RB_CLAMP: rb_state <= RB_LIMIT;
        RB_LIMIT: rb_state <= RB_SIZE;

        // words past the end of the trace read as zero
        RB_SIZE: begin
          if (no_words)
            rb_state <= RB_IDLE;
          else if (none_available)
            rb_state <= RB_ZERO;
          else if (readback_room)
            rb_state <= RB_REQUEST;
        end

        RB_REQUEST: if (rd_accept) rb_state <= RB_WAIT;
        RB_WAIT: if (rd_valid && rd_last) rb_state <= RB_PLAN;
        RB_ZERO: if (!zeros_pending) rb_state <= RB_IDLE;
        default: rb_state <= RB_IDLE;
      endcase
    end
  end

  // chunk planning, one step per state, so every register has one load
  logic [25:0] past_end;

  // the borrow says whether the position is short of the end, on a carry chain
  assign past_end = {1'b0, position} - {1'b0, trace_words};

  always_ff @(posedge clk) begin
    if (rb_state == RB_IDLE)
      words_left <= 17'(stage[15:0]);
    else if (rd_accept)
      words_left <= words_left - 17'(chunk);

    // the difference counts only where the trace reaches past the position
    if (rb_state == RB_PLAN) begin
      chunk_address <= (oldest + position[23:0]) & ring_mask;
      available <= trace_words - position;
      none_available <= !past_end[25];
      no_words <= words_left == 0;
    end

    if (rb_state == RB_CLAMP) begin
      words_clamped <= words_left < 17'(CHUNK) ? 7'(words_left) : 7'(CHUNK);
      available_clamped <= available < 25'(CHUNK) ? 7'(available) : 7'(CHUNK);
      page_left <= 10'd512 - 10'(chunk_address[8:0]);
    end

    if (rb_state == RB_LIMIT) begin
      first_limit <= available_clamped < words_clamped ? available_clamped : words_clamped;
      page_clamped <= page_left < 10'(CHUNK) ? 7'(page_left) : 7'(CHUNK);
    end

    if (rb_state == RB_SIZE)
      zeros_left <= words_left;
    else if (zero_push)
      zeros_left <= zeros_left - 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chunk <= 7'd1;
    else if (rb_state == RB_SIZE)
      chunk <= limit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      zeros_pending <= 1'b0;
    else if (rb_state == RB_SIZE)
      zeros_pending <= 1'b1;
    else if (zero_push)
      zeros_pending <= zeros_left != 17'd1;
  end

endmodule
