module rdoq_sdram_ctrl #(
  parameter int INIT_CYCLES = 25000,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_INTERVAL = 880,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RFC = 9,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int READ_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  // write stream, word address {row, bank, column}
  input  logic        wr_valid,
  input  logic [23:0] wr_address,
  input  logic [31:0] wr_data,
  output logic        wr_take,

  // read chunk inside one page, length 1 to 64
  input  logic        rd_request,
  input  logic [23:0] rd_address,
  input  logic [6:0]  rd_length,
  output logic        rd_accept,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [31:0] rd_data,

  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // {ras_n, cas_n, we_n}
  localparam logic [2:0] CMD_NOP = 3'b111;
  localparam logic [2:0] CMD_ACTIVE = 3'b011;
  localparam logic [2:0] CMD_READ = 3'b101;
  localparam logic [2:0] CMD_WRITE = 3'b100;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH = 3'b001;
  localparam logic [2:0] CMD_MODE = 3'b000;

  // full page, sequential, cas latency 3, programmed write bursts
  localparam logic [12:0] MODE_VALUE = 13'b000_0_00_011_0_111;

  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE,
    IDLE, WRITE, READ, READ_DRAIN
  } state_t;

  state_t state, state_next;

  logic [4:0] delay, delay_next;
  logic waited;
  logic [14:0] init_count;
  logic [3:0] refreshes_left, refreshes_left_next;
  logic [9:0] refresh_timer;
  logic refresh_due, refresh_done;
  logic [2:0] ras_wait, recovery_wait;
  logic activated, wrote;

  logic row_open, row_open_next;
  logic [14:0] open_page, open_page_next;
  logic [6:0] read_left, read_left_next;
  logic [READ_LATENCY-1:0] read_pipe, last_pipe;
  logic read_beat, last_beat, page_full;

  logic [2:0] command;
  logic [12:0] address;
  logic [1:0] bank;
  logic dqm, drive;

  // requests against the open row
  logic [14:0] write_page, read_page;
  logic [12:0] write_row, read_row;
  logic [8:0] write_column, read_column;
  logic [1:0] write_bank, read_bank;
  logic write_hit, read_hit;

  assign {write_page, write_column} = wr_address;
  assign {read_page, read_column} = rd_address;
  assign {write_row, write_bank} = write_page;
  assign {read_row, read_bank} = read_page;

  // The next command is planned in the cycle before IDLE may issue it, from
  // requests and row compares registered a cycle earlier, and issued from the
  // plan registers. Neither can be stale: a request falls only when it is
  // served, a write address moves only on a take, the ring never raises
  // wr_valid in the cycle that restarts its address, no command goes out while
  // a plan is made, and every activate and precharge is followed by a delay of
  // at least one cycle. A request that has just risen waits a cycle.
  logic write_request, read_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
      write_hit <= 1'b0;
      read_hit <= 1'b0;
    end else begin
      write_request <= wr_valid && !wr_take;
      read_request <= rd_request && !rd_accept;
      write_hit <= row_open && open_page == write_page;
      read_hit <= row_open && open_page == read_page;
    end
  end

  // plan in IDLE when the wait ends at the next edge, writes ahead of reads
  logic plan, planned, want_write, want_read, hit, miss;
  logic plan_refresh, plan_precharge, plan_activate, plan_write, plan_read, plan_single, plan_timed;
  logic [4:0] plan_wait;
  logic [12:0] plan_address;
  logic [1:0] plan_bank;
  logic [14:0] plan_page;

  // A plan is made only in IDLE and nothing leaves IDLE before it is issued,
  // so a plan flag is high exactly in its issue cycle.
  assign plan = state == IDLE && !planned && (waited || delay == 5'd1);

  assign want_write = !refresh_due && write_request;
  assign want_read = !refresh_due && !write_request && read_request;
  assign hit = write_request ? write_hit : read_hit;
  assign miss = refresh_due || ((write_request || read_request) && !hit);

  // the activate and write timers are read as they will be at the issue
  logic next_refresh, next_precharge, next_activate, next_write, next_read;

  assign next_refresh = !row_open && refresh_due;
  assign next_precharge = row_open && miss && ras_wait <= 3'd1 && recovery_wait <= 3'd1;
  assign next_activate = !row_open && (want_write || want_read);
  assign next_write = want_write && write_hit;
  assign next_read = want_read && read_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_refresh <= 1'b0;
      plan_precharge <= 1'b0;
      plan_activate <= 1'b0;
      plan_write <= 1'b0;
      plan_read <= 1'b0;
      plan_timed <= 1'b0;
      planned <= 1'b0;
    end else if (plan) begin
      plan_refresh <= next_refresh;
      plan_precharge <= next_precharge;
      plan_activate <= next_activate;
      plan_write <= next_write;
      plan_read <= next_read;
      plan_timed <= next_refresh || next_precharge || next_activate;
      planned <= next_refresh || next_precharge || next_activate || next_write || next_read;
    end else begin
      plan_refresh <= 1'b0;
      plan_precharge <= 1'b0;
      plan_activate <= 1'b0;
      plan_write <= 1'b0;
      plan_read <= 1'b0;
      plan_timed <= 1'b0;
      planned <= 1'b0;
    end
  end

  // A10 stays high for precharge all
  always_ff @(posedge clk) begin
    if (plan) begin
      plan_wait <= next_refresh ? 5'(T_RFC - 1) : next_precharge ? 5'(T_RP - 1) : 5'(T_RCD - 1);
      plan_single <= rd_length == 7'd1;
      plan_bank <= write_request ? write_bank : read_bank;
      plan_page <= write_request ? write_page : read_page;
      if (!row_open)
        plan_address <= write_request ? write_row : read_row;
      else if (!miss)
        plan_address <= {4'b0, write_request ? write_column : read_column};
      else
        plan_address <= 13'h400;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (plan) begin
      if (write_request && !wr_valid)
        $error("rdoq_sdram_ctrl: registered write request is stale");
      if (read_request && !rd_request)
        $error("rdoq_sdram_ctrl: registered read request is stale");
      if (write_request && write_hit != (row_open && open_page == write_page))
        $error("rdoq_sdram_ctrl: registered write row compare is stale");
      if (read_request && read_hit != (row_open && open_page == read_page))
        $error("rdoq_sdram_ctrl: registered read row compare is stale");
    end
    if (planned) begin
      if (int'(plan_refresh) + int'(plan_precharge) + int'(plan_activate) + int'(plan_write) + int'(plan_read) > 1)
        $error("rdoq_sdram_ctrl: more than one command planned");
      if (state != IDLE)
        $error("rdoq_sdram_ctrl: plan held outside IDLE");
      if (!waited)
        $error("rdoq_sdram_ctrl: plan issued before the wait ended");
      if (plan_write && !(wr_valid && row_open && wr_address == {open_page, plan_address[8:0]}))
        $error("rdoq_sdram_ctrl: planned write is stale");
      if (plan_read && !(rd_request && row_open && rd_address == {open_page, plan_address[8:0]}))
        $error("rdoq_sdram_ctrl: planned read is stale");
      if ((plan_activate || plan_refresh) && row_open)
        $error("rdoq_sdram_ctrl: planned activate or refresh with a row open");
      if (plan_precharge && (ras_wait != 0 || recovery_wait != 0))
        $error("rdoq_sdram_ctrl: planned precharge before tRAS or tWR");
    end
  end
`endif

  always_comb begin
    bank = plan_bank;
    address = plan_address;
    if (state == INIT_MODE) begin
      bank = 2'b00;
      address = MODE_VALUE;
    end else if (state == INIT_WAIT || state == INIT_PRECHARGE || state == INIT_REFRESH) begin
      address = 13'h400;
    end
  end

  // every command that sets a delay sets one of a cycle or more
  logic load_delay, init_delay;
  logic [4:0] init_wait;

  assign init_delay = state == INIT_PRECHARGE || state == INIT_MODE ||
                      (state == INIT_REFRESH && waited && refreshes_left != 0);
  assign init_wait = state == INIT_PRECHARGE ? 5'(T_RP - 1) : state == INIT_MODE ? 5'(T_MRD - 1) :
                     5'(T_RFC - 1);
  assign load_delay = init_delay || plan_timed;

  always_comb begin
    delay_next = delay;
    if (plan_timed)
      delay_next = plan_wait;
    else if (init_delay)
      delay_next = init_wait;
    else if (!waited)
      delay_next = delay - 1'b1;
  end

  assign wr_take = plan_write || (state == WRITE && wr_valid && !refresh_due && !page_full);
  assign rd_accept = plan_read;
  assign activated = plan_activate;
  assign wrote = wr_take;

  always_comb begin
    state_next = state;
    refreshes_left_next = refreshes_left;
    row_open_next = row_open;
    open_page_next = open_page;
    read_left_next = read_left;
    command = CMD_NOP;
    dqm = 1'b1;
    drive = 1'b0;
    refresh_done = 1'b0;
    read_beat = 1'b0;
    last_beat = 1'b0;

    case (state)
      INIT_WAIT: begin
        if (init_count == 0)
          state_next = INIT_PRECHARGE;
      end

      INIT_PRECHARGE: begin
        command = CMD_PRECHARGE;
        refreshes_left_next = 4'(INIT_REFRESHES);
        state_next = INIT_REFRESH;
      end

      INIT_REFRESH: begin
        if (waited) begin
          if (refreshes_left == 0) begin
            state_next = INIT_MODE;
          end else begin
            command = CMD_REFRESH;
            refreshes_left_next = refreshes_left - 1'b1;
          end
        end
      end

      INIT_MODE: begin
        command = CMD_MODE;
        state_next = IDLE;
      end

      // the plan flags are exclusive
      IDLE: begin
        if (plan_refresh) begin
          command = CMD_REFRESH;
          refresh_done = 1'b1;
        end
        if (plan_precharge) begin
          command = CMD_PRECHARGE;
          row_open_next = 1'b0;
        end
        if (plan_activate) begin
          command = CMD_ACTIVE;
          row_open_next = 1'b1;
          open_page_next = plan_page;
        end
        if (plan_write) begin
          command = CMD_WRITE;
          dqm = 1'b0;
          drive = 1'b1;
          state_next = WRITE;
        end
        if (plan_read) begin
          command = CMD_READ;
          dqm = 1'b0;
          read_beat = 1'b1;
          last_beat = plan_single;
          read_left_next = rd_length;
          state_next = READ;
        end
      end

      // one beat a cycle until the stream stops, the page ends or a refresh is
      // due, and a terminate after the last column so the burst never wraps
      WRITE: begin
        if (wr_take) begin
          dqm = 1'b0;
          drive = 1'b1;
        end else begin
          command = CMD_TERMINATE;
          state_next = IDLE;
        end
      end

      // the terminate goes out as many cycles after the read as there are words
      READ: begin
        dqm = 1'b0;
        if (read_left == 7'd1) begin
          command = CMD_TERMINATE;
          state_next = READ_DRAIN;
        end else begin
          read_beat = 1'b1;
          last_beat = read_left == 7'd2;
          read_left_next = read_left - 1'b1;
        end
      end

      // the bus turns round only after the last word is in
      READ_DRAIN: begin
        dqm = 1'b0;
        if (read_pipe == '0)
          state_next = IDLE;
      end

      default: state_next = IDLE;
    endcase
  end

  // state and timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT_WAIT;
      delay <= '0;
      waited <= 1'b1;
      init_count <= 15'(INIT_CYCLES);
      refreshes_left <= '0;
      row_open <= 1'b0;
      open_page <= '0;
      read_left <= '0;
      ras_wait <= '0;
      recovery_wait <= '0;
      page_full <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      delay <= delay_next;
      waited <= load_delay ? 1'b0 : waited || delay == 5'd1;
      refreshes_left <= refreshes_left_next;
      row_open <= row_open_next;
      open_page <= open_page_next;
      read_left <= read_left_next;
      if (init_count != 0)
        init_count <= init_count - 1'b1;

      // activate to precharge, and last write beat to precharge
      if (activated)
        ras_wait <= 3'(T_RAS - 1);
      else if (ras_wait != 0)
        ras_wait <= ras_wait - 1'b1;
      if (wrote)
        recovery_wait <= 3'(T_WR - 1);
      else if (recovery_wait != 0)
        recovery_wait <= recovery_wait - 1'b1;

      if (wr_take)
        page_full <= write_column == 9'h1FF;
      if (state == INIT_MODE)
        ready <= 1'b1;
    end
  end

  // refresh every interval, counted from the end of initialization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_timer <= 10'(REFRESH_INTERVAL);
      refresh_due <= 1'b0;
    end else if (!ready) begin
      refresh_timer <= 10'(REFRESH_INTERVAL);
    end else begin
      if (refresh_timer == 0) begin
        refresh_timer <= 10'(REFRESH_INTERVAL);
        refresh_due <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
      end
      if (refresh_done)
        refresh_due <= 1'b0;
    end
  end

  // pad registers
  // Every register here sits in an i/o cell, so each drives only its own pad or
  // is the only load of its pad, and none has a clock enable. They take an
  // active-high reset from a register of their own, which reaches the i/o
  // cells without a lut.
  (* syn_useioff *) logic [2:0] command_pad;
  (* syn_useioff *) logic [12:0] address_pad;
  (* syn_useioff *) logic [1:0] bank_pad;
  (* syn_useioff *) logic dqm_pad;
  (* syn_useioff *) logic [31:0] dq_out;
  logic pad_reset;
  logic [31:0] dq_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pad_reset <= 1'b1;
    else
      pad_reset <= 1'b0;
  end

  always_ff @(posedge clk or posedge pad_reset) begin
    if (pad_reset) begin
      command_pad <= CMD_NOP;
      address_pad <= '0;
      bank_pad <= '0;
      dqm_pad <= 1'b1;
    end else begin
      command_pad <= command;
      address_pad <= address;
      bank_pad <= bank;
      dqm_pad <= dqm;
    end
  end

  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pad;
  assign sdram_a = address_pad;
  assign sdram_ba = bank_pad;
  assign sdram_dqm = dqm_pad;

  // the data register loads in every cycle, since the release flops decide
  // whether a word reaches the bus, and so the take drives no enable here
  always_ff @(posedge clk)
    dq_out <= wr_data;

  // Data pins, each with a release flop of its own. The bus is driven from
  // the cycle before WRITE, in which the plan of the write is made and no
  // command goes out, so the release's path to the pins has a whole cycle
  // more than the first data word. The last read word was captured at least
  // two cycles earlier.
  rdoq_tristate_pads #(.WIDTH(32)) dq_pins (
    .clk, .reset(pad_reset), .release_next({32{!(drive || plan && next_write)}}), .data_out(dq_out),
    .data_in(dq_pin), .released(), .pad(sdram_dq)
  );

  // read capture on the falling edge, where the data eye of the shifted sdram clock sits
  (* syn_useioff *) logic [31:0] dq_fall;
  logic [31:0] dq_in;

  always_ff @(negedge clk)
    dq_fall <= dq_pin;

  always_ff @(posedge clk)
    dq_in <= dq_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      last_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_beat};
      last_pipe <= {last_pipe[READ_LATENCY-2:0], last_beat};
    end
  end

  assign rd_valid = read_pipe[READ_LATENCY-1];
  assign rd_last = last_pipe[READ_LATENCY-1];
  assign rd_data = dq_in;

endmodule
