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
  output logic        fifo_take,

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
  input  logic [31:0] rd_data,

  // readback words to the core side
  input  logic        readback_open,
  output logic        readback_push,
  output logic [31:0] readback_word,
  input  logic        readback_ready,
  input  logic        readback_almost_full,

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

  // The low word goes out of the record and the high word out of its own
  // register, so the record refills while the high word waits and the
  // controller's take reaches only a few flops.
  logic filled, upper, pending, took_record, crossed_end;
  logic [63:0] record;
  logic [31:0] high_word;
  logic [23:0] write_address;

  assign pending = filled || upper;
  assign wr_valid = capturing && pending;
  assign wr_address = write_address;
  assign wr_data = upper ? high_word : record[31:0];
  assign end_pointer = {1'b0, write_address};

  // the fifo head is staged in a register, which keeps the fifo read logic
  // out of the paths into the controller
  logic staged, is_record, is_start, is_stop, is_read, is_seek;
  logic [64:0] stage;
  logic head_record, head_command, command_go, load, discard;

  assign fifo_take = fifo_valid && !staged;
  assign head_record = staged && is_record;
  assign head_command = staged && !is_record;
  assign command_go = head_command && !pending && !reading;
  assign load = head_record && capturing && !filled && fifo_open;

  // records that reach an idle ring cannot occur, because the core side
  // writes records only after a start, but they are dropped to keep the fifo moving
  assign discard = head_record && !capturing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      stage <= '0;
      is_record <= 1'b0;
      is_start <= 1'b0;
      is_stop <= 1'b0;
      is_read <= 1'b0;
      is_seek <= 1'b0;
    end else if (fifo_take) begin
      staged <= 1'b1;
      stage <= fifo_data;
      is_record <= !fifo_data[64];
      is_start <= fifo_data[64] && fifo_data[63:60] == COMMAND_START;
      is_stop <= fifo_data[64] && fifo_data[63:60] == COMMAND_STOP;
      is_read <= fifo_data[64] && fifo_data[63:60] == COMMAND_READ && fifo_data[16:0] != 0;
      is_seek <= fifo_data[64] && fifo_data[63:60] == COMMAND_SEEK;
    end else if (load || command_go || discard || !fifo_open) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      record <= stage[63:0];
    if (!upper)
      high_word <= record[63:32];
  end

  // a fifo flush while capturing stops the capture as a command would, and
  // the staged word is dropped with the rest of the fifo
  logic close_stop;

  assign close_stop = !fifo_open && capturing && !pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
      upper <= 1'b0;
      write_address <= '0;
      took_record <= 1'b0;
      crossed_end <= 1'b0;
      capturing <= 1'b0;
      frozen <= 1'b0;
      wrapped <= 1'b0;
      wrap_count <= '0;
      records <= '0;
      commands_done <= '0;
    end else begin
      // words out, counted a cycle later
      if (wr_take) begin
        upper <= !upper;
        write_address <= (write_address + 1'b1) & RING_MASK;
        if (!upper)
          filled <= 1'b0;
      end
      if (load)
        filled <= 1'b1;
      took_record <= wr_take && upper;
      crossed_end <= wr_take && write_address == RING_MASK;
      if (took_record)
        records <= records + 1'b1;
      if (crossed_end) begin
        wrapped <= 1'b1;
        wrap_count <= wrap_count + 1'b1;
      end

      if (!fifo_open)
        commands_done <= '0;

      if (close_stop) begin
        capturing <= 1'b0;
        frozen <= 1'b1;
      end

      // commands in order with the records
      if (command_go) begin
        commands_done <= commands_done + 1'b1;
        if (is_start) begin
          capturing <= 1'b1;
          frozen <= 1'b0;
          wrapped <= 1'b0;
          write_address <= '0;
          wrap_count <= '0;
          records <= '0;
        end
        if (is_stop) begin
          if (capturing)
            frozen <= 1'b1;
          capturing <= 1'b0;
        end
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
      trace_words <= !frozen ? '0 : wrapped ? RING_WORDS : end_pointer;
    end
  end

  // readback
  typedef enum logic [2:0] {
    RB_IDLE, RB_PLAN, RB_CLAMP, RB_LIMIT, RB_SIZE, RB_REQUEST, RB_WAIT, RB_ZERO
  } rb_state_t;
  rb_state_t rb_state;

  logic [16:0] words_left, zeros_left;
  logic [6:0] chunk, in_flight, step;
  logic [23:0] chunk_address;
  logic [24:0] available, new_position;
  logic [9:0] page_left;
  logic [6:0] words_clamped, available_clamped, page_clamped, limit;
  logic set_position, stepping;

  assign reading = rb_state != RB_IDLE;
  assign rd_request = rb_state == RB_REQUEST;
  assign rd_address = chunk_address;
  assign rd_length = chunk;

  logic [6:0] first_limit;

  assign limit = page_clamped < first_limit ? page_clamped : first_limit;

  // Words reach the fifo from flops, and its level mark is sampled a cycle
  // late. Only this side adds words, so the late mark can hide at most one
  // word, which the slack above a chunk covers.
  logic almost_full, zero_push;

  assign zero_push = rb_state == RB_ZERO && zeros_left != 0 && !almost_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      almost_full <= 1'b1;
      readback_push <= 1'b0;
      readback_word <= '0;
    end else begin
      almost_full <= readback_almost_full || !readback_ready;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_state <= RB_IDLE;
      words_left <= '0;
      zeros_left <= '0;
      chunk <= '0;
      in_flight <= '0;
      chunk_address <= '0;
      available <= '0;
      page_left <= '0;
      words_clamped <= '0;
      available_clamped <= '0;
      page_clamped <= '0;
      first_limit <= '0;
    end else begin
      if (rd_valid && in_flight != 0)
        in_flight <= in_flight - 1'b1;

      case (rb_state)
        RB_IDLE: begin
          if (command_go && is_read) begin
            words_left <= stage[16:0];
            rb_state <= RB_PLAN;
          end
        end

        RB_PLAN: begin
          chunk_address <= (oldest + position[23:0]) & RING_MASK;
          available <= trace_words > position ? trace_words - position : '0;
          page_left <= 10'd512 - 10'((oldest[8:0] + position[8:0]) & 9'h1FF);
          rb_state <= RB_CLAMP;
        end

        RB_CLAMP: begin
          words_clamped <= words_left < 17'(CHUNK) ? 7'(words_left) : 7'(CHUNK);
          available_clamped <= available < 25'(CHUNK) ? 7'(available) : 7'(CHUNK);
          page_clamped <= page_left < 10'(CHUNK) ? 7'(page_left) : 7'(CHUNK);
          rb_state <= RB_LIMIT;
        end

        RB_LIMIT: begin
          first_limit <= available_clamped < words_clamped ? available_clamped : words_clamped;
          rb_state <= RB_SIZE;
        end

        // words past the end of the trace read as zero
        RB_SIZE: begin
          if (words_left == 0) begin
            rb_state <= RB_IDLE;
          end else if (available == 0) begin
            zeros_left <= words_left;
            words_left <= '0;
            rb_state <= RB_ZERO;
          end else if (!almost_full) begin
            chunk <= limit;
            rb_state <= RB_REQUEST;
          end
        end

        RB_REQUEST: begin
          if (rd_accept) begin
            in_flight <= chunk;
            words_left <= words_left - 17'(chunk);
            rb_state <= RB_WAIT;
          end
        end

        RB_WAIT: begin
          if (in_flight == 0 || (in_flight == 7'd1 && rd_valid))
            rb_state <= RB_PLAN;
        end

        RB_ZERO: begin
          if (zero_push)
            zeros_left <= zeros_left - 1'b1;
          if (zeros_left == 0)
            rb_state <= RB_IDLE;
        end

        default: rb_state <= RB_IDLE;
      endcase

      // a core side reset ends the readback, and words still due are dropped
      if (!readback_open && rb_state != RB_IDLE && rb_state != RB_WAIT) begin
        rb_state <= RB_IDLE;
        words_left <= '0;
        zeros_left <= '0;
      end
    end
  end

endmodule
