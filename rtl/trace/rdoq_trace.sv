module rdoq_trace #(
  parameter int RING_LOG2 = 24,
  parameter int INIT_CYCLES = 25000,
  parameter int READ_LATENCY = 6
) (
  input  logic         clk_core,
  input  logic         core_rst_n,

  // records from the engines
  input  logic         trc0_valid,
  input  logic [63:0]  trc0_data,
  input  logic         trc1_valid,
  input  logic [63:0]  trc1_data,

  // readback to the host bridge
  input  logic         readback_start,
  input  logic [15:0]  readback_words,
  output logic         readback_valid,
  input  logic         readback_ready,
  output logic [31:0]  readback_data,
  output logic         readback_last,
  output logic         present,

  input  logic         clk_sdram,
  input  logic         sdram_rst_n,

  // sdram pins, cs_n tied low and cke tied high on the board
  output logic [12:0]  sdram_a,
  output logic [1:0]   sdram_ba,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic         sdram_dqm,
  inout  wire  [31:0]  sdram_dq,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  // record fifo, two lanes in, one record or command out
  localparam int RECORD_DEPTH = 2048;
  localparam int LEVEL_WIDTH = $clog2(RECORD_DEPTH) + 1;

  logic record_open, record_ready, ring_open, ring_clear, ring_valid, ring_ready;
  logic [1:0] record_valid;
  logic [129:0] record_data;
  logic [LEVEL_WIDTH-1:0] record_level;
  logic [64:0] ring_data;
  logic [LEVEL_WIDTH:0] ring_level;

  cdc_fifo #(
    .WIDTH(65), .DEPTH(RECORD_DEPTH), .WRITE_LANES(2), .READ_LANES(1)
  ) records (
    .wclk(clk_core), .wrst_n(core_rst_n), .w_open(record_open),
    .w_valid(record_valid), .w_ready(record_ready), .w_data(record_data), .w_level(record_level),
    .rclk(clk_sdram), .rrst_n(sdram_rst_n), .r_open(ring_open), .r_clear(ring_clear),
    .r_valid(ring_valid), .r_take(ring_ready), .r_data(ring_data), .r_level(ring_level)
  );

  // readback fifo, in distributed ram, with room for a chunk above the slack mark
  localparam int READ_CHUNK = 32;

  logic words_push, words_room, words_sdram_open;
  logic [31:0] words_in;
  logic words_valid, words_take, words_core_reset_n, words_sdram_reset_n, words_core_open;
  logic [31:0] words_out;

  rdoq_trace_readback_fifo #(.WIDTH(32), .DEPTH(2 * READ_CHUNK), .SLACK(READ_CHUNK + 4)) words (
    .wr_clk(clk_sdram), .wr_domain_rst_n(sdram_rst_n),
    .wr_valid(words_push), .wr_data(words_in), .wr_room(words_room),
    .rd_clk(clk_core), .rd_domain_rst_n(core_rst_n),
    .rd_valid(words_valid), .rd_ready(words_take), .rd_data(words_out),
    .wr_rst_n(words_sdram_reset_n), .rd_rst_n(words_core_reset_n)
  );

  // the fifo side resets are seen as plain flags
  reset_sync #(.STAGES(2)) words_core_flag (
    .clk(clk_core), .arst_n(words_core_reset_n), .rst_n(words_core_open)
  );

  reset_sync #(.STAGES(2)) words_sdram_flag (
    .clk(clk_sdram), .arst_n(words_sdram_reset_n), .rst_n(words_sdram_open)
  );

  // sdram side
  logic ctrl_ready, wr_valid, wr_take, rd_request, rd_accept, rd_valid, rd_last;
  logic [23:0] wr_address, rd_address;
  logic [31:0] wr_data, rd_data;
  logic [6:0] rd_length;

  logic capturing, frozen, wrapped, reading;
  logic [7:0] commands_done;
  logic [31:0] records_written, wrap_count;
  logic [24:0] end_pointer, trace_words, position;

  rdoq_trace_ring #(.RING_LOG2(RING_LOG2), .CHUNK(READ_CHUNK)) ring (
    .clk(clk_sdram), .rst_n(sdram_rst_n),
    .fifo_open(ring_open), .fifo_valid(ring_valid), .fifo_data(ring_data), .fifo_ready(ring_ready),
    .ctrl_ready, .wr_valid, .wr_address, .wr_data, .wr_take,
    .rd_request, .rd_address, .rd_length, .rd_accept, .rd_valid, .rd_last, .rd_data,
    .readback_open(words_sdram_open), .readback_push(words_push), .readback_word(words_in),
    .readback_room(words_room),
    .capturing, .frozen, .wrapped, .reading, .commands_done,
    .records(records_written), .end_pointer, .wrap_count, .trace_words, .position
  );

  rdoq_sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .READ_LATENCY(READ_LATENCY)) ctrl (
    .clk(clk_sdram), .rst_n(sdram_rst_n), .ready(ctrl_ready),
    .wr_valid, .wr_address, .wr_data, .wr_take,
    .rd_request, .rd_address, .rd_length, .rd_accept, .rd_valid, .rd_last, .rd_data,
    .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm, .sdram_dq
  );

  // status to the core side
  // The snapshot register loads only while the toggle and its acknowledge
  // agree, and the core side samples it only after the toggle has crossed its
  // two flops, so the bus is stable when sampled.
  localparam int STATUS_WIDTH = 5 + 8 + 32 + 25 + 32 + 25 + 25;

  logic [STATUS_WIDTH-1:0] status_live, status_sdram, status_core;
  logic publish, publish_seen, taken, taken_seen, load_status, take_status, status_open;

  assign status_live = {ctrl_ready, capturing, frozen, wrapped, reading, commands_done,
                        records_written, end_pointer, wrap_count, trace_words, position};

  cdc_sync_reset #(.WIDTH(1)) taken_sync (
    .clk(clk_sdram), .rst_n(sdram_rst_n), .d(taken), .q(taken_seen)
  );

  // The snapshot register has no reset and stands still while the domain is
  // in reset, so that an sdram reset never changes the bus under a sample.
  logic status_running;

  always_ff @(posedge clk_sdram or negedge sdram_rst_n) begin
    if (!sdram_rst_n)
      status_running <= 1'b0;
    else
      status_running <= 1'b1;
  end

  assign load_status = status_running && taken_seen == publish;

  always_ff @(posedge clk_sdram or negedge sdram_rst_n) begin
    if (!sdram_rst_n)
      publish <= 1'b0;
    else if (load_status)
      publish <= !publish;
  end

  always_ff @(posedge clk_sdram) begin
    if (load_status)
      status_sdram <= status_live;
  end

  cdc_sync_reset #(.WIDTH(1)) publish_sync (
    .clk(clk_core), .rst_n(core_rst_n), .d(publish), .q(publish_seen)
  );

  assign take_status = publish_seen != taken;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken <= 1'b0;
      status_core <= '0;
    end else if (take_status) begin
      taken <= publish_seen;
      status_core <= status_sdram;
    end
  end

  // a closed record fifo means the other side may hold stale state, so the
  // copy counts only once a snapshot has been taken with the fifo open
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      status_open <= 1'b0;
    else if (!record_open)
      status_open <= 1'b0;
    else if (take_status)
      status_open <= 1'b1;
  end

  logic sdram_ready, sdram_capturing, sdram_frozen, sdram_wrapped, sdram_reading;
  logic [7:0] sdram_commands;
  logic [31:0] sdram_records, sdram_wrap_count;
  logic [24:0] sdram_end_pointer, sdram_trace_words, sdram_position;

  assign {sdram_ready, sdram_capturing, sdram_frozen, sdram_wrapped, sdram_reading, sdram_commands,
          sdram_records, sdram_end_pointer, sdram_wrap_count, sdram_trace_words,
          sdram_position} = status_open ? status_core : '0;

  // core side
  rdoq_trace_capture #(.RING_LOG2(RING_LOG2), .LEVEL_WIDTH(LEVEL_WIDTH)) capture (
    .clk(clk_core), .rst_n(core_rst_n),
    .trc0_valid, .trc0_data, .trc1_valid, .trc1_data,
    .fifo_open(record_open), .fifo_ready(record_ready), .fifo_valid(record_valid),
    .fifo_data(record_data), .fifo_level(record_level),
    .words_open(words_core_open), .words_valid, .words_data(words_out), .words_ready(words_take),
    .readback_start, .readback_words, .readback_valid, .readback_ready, .readback_data,
    .readback_last, .present,
    .sdram_ready, .sdram_capturing, .sdram_frozen, .sdram_wrapped, .sdram_reading,
    .sdram_commands, .sdram_records, .sdram_end_pointer, .sdram_wrap_count,
    .sdram_trace_words, .sdram_position,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata
  );

endmodule
