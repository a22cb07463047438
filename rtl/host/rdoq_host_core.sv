module rdoq_host_core (
  input  logic         clk,
  input  logic         rst_n,
  // command side reset, also asserted while the usb domain is in reset
  input  logic         link_rst_n,

  // words from the host
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,

  // words to the host
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [31:0]  resp_data,

  // register bus master
  output logic         bus_valid,
  output logic         bus_write,
  output logic [15:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic         bus_ack,
  input  logic [31:0]  bus_rdata,

  // test tiles, one core-side word pair per engine
  input  logic [1:0]   inject_select,
  output logic [1:0]   inject0_valid,
  input  logic         inject0_ready,
  output logic [143:0] inject0_data,
  output logic [1:0]   inject1_valid,
  input  logic         inject1_ready,
  output logic [143:0] inject1_data,

  // trace readback
  input  logic         trace_present,
  output logic         readback_start,
  output logic [15:0]  readback_words,
  input  logic         readback_valid,
  output logic         readback_ready,
  input  logic [31:0]  readback_data,
  input  logic         readback_last,

  // host registers
  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,

  input  logic         order_error
);

  import rdoq_pkg::*;

  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_TILE = 4'h3;
  localparam logic [3:0] OP_TRACE = 4'h4;
  localparam logic [3:0] OP_ECHO = 4'h5;
  localparam logic [3:0] OP_ERROR = 4'hF;

  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_REFUSED = 4'h1;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'h2;

  typedef enum logic [2:0] {HEADER, WRITE_DATA, BUS, REPLY_HEADER, REPLY_DATA, TILE_LOW, TILE_HIGH, TRACE_DATA} state_t;
  state_t state;

  logic [31:0] header, reply_data, write_data;
  logic [15:0] tile_words;
  logic tile_engine, tile_refused, bus_busy, bus_done;
  logic [31:0] tile_low;
  logic [9:0] remaining [2];
  logic header_hold;

  // tile words
  logic [63:0] tile_word;
  logic [71:0] link_word;
  logic tile_ready, tile_start, tile_end;

  assign tile_word = {cmd_data, tile_low};
  assign tile_start = remaining[tile_engine] == 0;
  assign tile_end = tile_start ? 1'b0 : remaining[tile_engine] == 10'd1;
  assign link_word = {4'b0, 1'b0, 1'b0, tile_end, tile_start, tile_word};
  assign tile_ready = tile_engine ? inject1_ready : inject0_ready;

  always_comb begin
    inject0_valid = 2'b00;
    inject1_valid = 2'b00;
    if (state == TILE_HIGH && cmd_valid && !tile_refused) begin
      inject0_valid = {1'b0, !tile_engine};
      inject1_valid = {1'b0, tile_engine};
    end
  end

  assign inject0_data = {72'b0, link_word};
  assign inject1_data = {72'b0, link_word};

  always_comb begin
    case (state)
      HEADER: cmd_ready = !header_hold;
      WRITE_DATA, TILE_LOW: cmd_ready = 1'b1;
      TILE_HIGH: cmd_ready = tile_ready || tile_refused;
      default: cmd_ready = 1'b0;
    endcase
  end

  // trace readback
  // The start leaves a register a cycle after the header, and the trace unit
  // judges it against the present of that header cycle, so a request sent
  // here is always taken. Words arrive through a two-word buffer whose ready
  // is a register.
  logic trace_accept, trace_commit, receiving, push_word, pop_word, receiving_next;
  logic [32:0] held_even, held_odd, held_head;
  logic [1:0] held_count, held_count_next;
  logic held_write, held_read;

  // The readback side runs on the core reset. When the command side is reset
  // under a readback, the words still due are taken and dropped, because the
  // trace unit cannot end a request early. Until then a TRACE command and a
  // write to the trace registers wait in the header, and for SETTLE cycles
  // after it a TRACE command waits for present, which returns once the trace
  // unit has seen the ring idle.
  localparam int SETTLE = 64;

  logic dropping, dropping_next, trace_header, trace_write;
  logic [6:0] settle;

  assign trace_header = cmd_data[31:28] == OP_TRACE;
  assign trace_write = cmd_data[31:28] == OP_WRITE && cmd_data[15:8] == 8'h04;
  assign header_hold = state == HEADER && cmd_valid &&
                       (dropping && (trace_header || trace_write) ||
                        trace_header && settle != 0 && !trace_present);

  assign trace_accept = trace_present && cmd_data[15:0] != 0;
  assign trace_commit = link_rst_n && state == HEADER && cmd_valid && trace_header && !header_hold &&
                        trace_accept;
  assign push_word = readback_valid && readback_ready;
  assign pop_word = held_count != 0 && (dropping || state == TRACE_DATA && resp_ready);
  assign held_count_next = held_count + 2'(push_word) - 2'(pop_word);
  assign receiving_next = trace_commit || (receiving && !(push_word && readback_last));
  assign dropping_next = (dropping || !link_rst_n) && (receiving_next || held_count_next != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      settle <= '0;
    end else begin
      dropping <= dropping_next;
      if (dropping)
        settle <= 7'(SETTLE);
      else if (settle != 0)
        settle <= settle - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_start <= 1'b0;
      readback_words <= '0;
      readback_ready <= 1'b0;
      receiving <= 1'b0;
      held_count <= '0;
      held_write <= 1'b0;
      held_read <= 1'b0;
    end else begin
      readback_start <= trace_commit;
      if (trace_commit)
        readback_words <= cmd_data[15:0];

      receiving <= receiving_next;
      readback_ready <= receiving_next && held_count_next != 2'd2;
      held_count <= held_count_next;
      if (push_word)
        held_write <= !held_write;
      if (pop_word)
        held_read <= !held_read;
    end
  end

  always_ff @(posedge clk) begin
    if (push_word && !held_write)
      held_even <= {readback_last, readback_data};
    if (push_word && held_write)
      held_odd <= {readback_last, readback_data};
  end

  assign held_head = held_read ? held_odd : held_even;
  assign resp_valid = state == REPLY_HEADER || state == REPLY_DATA || (state == TRACE_DATA && held_count != 0);
  assign resp_data = state == REPLY_HEADER ? header : state == TRACE_DATA ? held_head[31:0] : reply_data;

  // coefficient words of a TU of size code s
  function automatic logic [9:0] tu_words(input logic [1:0] size);
    return 10'd4 << (2 * size);
  endfunction

  // counters
  logic [31:0] commands, bad_commands, injected;
  logic clear_counts;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state <= HEADER;
      header <= '0;
      reply_data <= '0;
      write_data <= '0;
      tile_words <= '0;
      tile_engine <= 1'b0;
      tile_refused <= 1'b0;
      tile_low <= '0;
      remaining[0] <= '0;
      remaining[1] <= '0;
      commands <= '0;
      bad_commands <= '0;
      injected <= '0;
    end else begin
      if (clear_counts) begin
        commands <= '0;
        bad_commands <= '0;
        injected <= '0;
      end

      case (state)
        HEADER: begin
          if (cmd_valid && !header_hold) begin
            header <= cmd_data;
            commands <= commands + 1'b1;
            case (cmd_data[31:28])
              OP_NOP: ;
              OP_WRITE: state <= WRITE_DATA;
              OP_READ: state <= BUS;
              // A tile for an engine that is not selected is refused, and its
              // words are read and dropped to keep the command stream in step.
              OP_TILE: begin
                tile_engine <= cmd_data[24];
                tile_words <= cmd_data[15:0];
                tile_refused <= !inject_select[cmd_data[24]];
                if (!inject_select[cmd_data[24]]) begin
                  header <= {OP_TILE, STATUS_REFUSED, 8'h00, cmd_data[15:0]};
                  state <= REPLY_HEADER;
                end else if (cmd_data[15:0] != 0) begin
                  state <= TILE_LOW;
                end
              end
              OP_TRACE: begin
                header <= {OP_TRACE, trace_accept ? STATUS_OK : STATUS_REFUSED, 8'h00, cmd_data[15:0]};
                state <= REPLY_HEADER;
              end
              OP_ECHO: state <= REPLY_HEADER;
              default: begin
                header <= {OP_ERROR, STATUS_BAD_COMMAND, cmd_data[31:28], 4'h0, cmd_data[15:0]};
                bad_commands <= bad_commands + 1'b1;
                state <= REPLY_HEADER;
              end
            endcase
          end
        end

        WRITE_DATA: begin
          if (cmd_valid) begin
            write_data <= cmd_data;
            state <= BUS;
          end
        end

        BUS: begin
          if (bus_done) begin
            reply_data <= bus_rdata;
            if (header[31:28] == OP_READ) begin
              header <= {OP_READ, STATUS_OK, 8'h00, header[15:0]};
              state <= REPLY_HEADER;
            end else begin
              state <= HEADER;
            end
          end
        end

        REPLY_HEADER: begin
          if (resp_ready) begin
            if (header[31:28] == OP_READ)
              state <= REPLY_DATA;
            else if (header[31:28] == OP_TRACE && header[27:24] == STATUS_OK)
              state <= TRACE_DATA;
            else if (header[31:28] == OP_TILE && tile_words != 0)
              state <= TILE_LOW;
            else
              state <= HEADER;
          end
        end

        TRACE_DATA: begin
          if (pop_word && held_head[32])
            state <= HEADER;
        end

        REPLY_DATA: begin
          if (resp_ready)
            state <= HEADER;
        end

        TILE_LOW: begin
          if (cmd_valid) begin
            tile_low <= cmd_data;
            state <= TILE_HIGH;
          end
        end

        TILE_HIGH: begin
          if (cmd_valid && cmd_ready) begin
            tile_words <= tile_words - 1'b1;
            if (!tile_refused) begin
              injected <= injected + 1'b1;
              if (tile_start)
                remaining[tile_engine] <= tu_words(cmd_data[15:14]);
              else
                remaining[tile_engine] <= remaining[tile_engine] - 1'b1;
            end
            state <= tile_words == 16'd1 ? HEADER : TILE_LOW;
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

  // bus master
  // An access in flight is finished even when the command side is reset,
  // because the bus protocol holds valid until the ack. Its result is then
  // marked stale so that it never completes a later command.
  logic issue, stale;

  assign issue = (state == BUS) && !bus_busy && !bus_done;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)
      stale <= 1'b1;
    else if (issue)
      stale <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_busy <= 1'b0;
      bus_done <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_done <= 1'b0;
      if (issue) begin
        bus_valid <= 1'b1;
        bus_busy <= 1'b1;
        bus_write <= header[31:28] == OP_WRITE;
        bus_addr <= header[15:0];
        bus_wdata <= write_data;
      end else if (bus_valid && bus_ack) begin
        bus_valid <= 1'b0;
        bus_busy <= 1'b0;
        bus_done <= !stale;
      end
    end
  end

  // host registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      clear_counts <= 1'b0;
    end else begin
      rb_ack <= 1'b0;
      clear_counts <= 1'b0;
      if (rb_valid && !rb_ack) begin
        rb_ack <= 1'b1;
        case (rb_addr)
          8'h00: rb_rdata <= {30'b0, trace_present, order_error};
          8'h01: rb_rdata <= commands;
          8'h02: rb_rdata <= bad_commands;
          8'h03: rb_rdata <= injected;
          default: rb_rdata <= UNMAPPED_DATA;
        endcase
        if (rb_write && rb_addr == 8'h00)
          clear_counts <= 1'b1;
      end
    end
  end

endmodule
