module rdoq_rx_fabric #(
  parameter int LANES = 16
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 rx_clock_lost,
  output logic                 eclk_stop,
  output logic                 gear_reset,

  input  logic                 rx_sclk,
  input  logic                 rx_rst_n,
  input  logic [4*LANES-1:0]   raw,
  output logic                 delay_loadn,
  output logic [LANES-1:0]     delay_move,
  output logic [LANES-1:0]     delay_direction,

  output logic                 cand0_valid,
  input  logic                 cand0_ready,
  output logic [71:0]          cand0_word,
  output logic                 cand1_valid,
  input  logic                 cand1_ready,
  output logic [71:0]          cand1_word,

  input  logic                 rb_valid,
  input  logic                 rb_write,
  input  logic [7:0]           rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata
);

  // free-running divider for the clock monitor, never reset
  logic [3:0] divider = 4'd0;

  always_ff @(posedge rx_sclk)
    divider <= divider + 1'b1;

  rdoq_rx_clock_monitor monitor (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_toggle(divider[3]),
    .eclk_stop(eclk_stop),
    .gear_reset(gear_reset),
    .clock_lost(rx_clock_lost)
  );

  // Resets on rx_sclk. The framing side (training, check) takes the rx reset and the clock
  // loss, the stores, release sides and counters only the core reset, so that blocks
  // already accepted leave once the clock runs. The rx reset is sampled first, which
  // asserts it just after an edge and keeps the store side's inputs steady. The clock
  // loss is asserted only with rx_sclk stopped.
  (* async_reg = "true" *) logic [1:0] rx_reset_seen;
  (* async_reg = "true" *) logic [1:0] link_reset_sync;
  (* async_reg = "true" *) logic [1:0] counter_reset_sync;
  logic link_rst_n;
  logic counter_rst_n;
  logic link_reset_source_n;

  always_ff @(posedge rx_sclk)
    rx_reset_seen <= {rx_reset_seen[0], rx_rst_n};

  assign link_reset_source_n = rx_reset_seen[1] && !rx_clock_lost;

  always_ff @(posedge rx_sclk or negedge link_reset_source_n)
    if (!link_reset_source_n)
      link_reset_sync <= '0;
    else
      link_reset_sync <= {link_reset_sync[0], 1'b1};

  always_ff @(posedge rx_sclk or negedge core_rst_n)
    if (!core_rst_n)
      counter_reset_sync <= '0;
    else
      counter_reset_sync <= {counter_reset_sync[0], 1'b1};

  assign link_rst_n = link_reset_sync[1];
  assign counter_rst_n = counter_reset_sync[1];

  // training, alignment and deskew
  logic        retrain_request;
  logic        marker_good;
  logic        marker_bad;
  logic [63:0] word;
  logic        word_valid;
  logic        aligned;
  logic        realign_event;
  logic        train_fail_event;
  logic [3:0]  lane_select;
  logic [13:0] lane_status;

  rdoq_rx_train #(.LANES(LANES)) train (
    .clk(rx_sclk),
    .rst_n(link_rst_n),
    .raw(raw),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .retrain_request(retrain_request),
    .marker_good(marker_good),
    .marker_bad(marker_bad),
    .word(word),
    .word_valid(word_valid),
    .aligned(aligned),
    .realign_event(realign_event),
    .train_fail_event(train_fail_event),
    .lane_select(lane_select),
    .lane_status(lane_status)
  );

  // block check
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

  rdoq_rx_check check (
    .clk(rx_sclk),
    .rst_n(link_rst_n),
    .store_rst_n(counter_rst_n),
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

  // release per candidate
  logic [1:0]  out_valid;
  logic [1:0]  out_ready;
  logic [71:0] out_word [2];
  logic [1:0]  count_damaged;
  logic [1:0]  count_lost;
  logic [31:0] lost_tags;
  logic [1:0]  count_protocol_release;
  logic [1:0]  count_resync;

  for (genvar c = 0; c < 2; c++) begin : candidate
    rdoq_rx_release release_unit (
      .clk(rx_sclk),
      .rst_n(counter_rst_n),
      .store_write(store_write[c]),
      .store_address(store_address),
      .store_data(store_data),
      .record_push(record_push[c]),
      .record(record),
      .records_held(records_held[c]),
      .read_position(read_position[c]),
      .read_limit(read_limit[c]),
      .out_valid(out_valid[c]),
      .out_ready(out_ready[c]),
      .out_word(out_word[c]),
      .count_damaged(count_damaged[c]),
      .count_lost(count_lost[c]),
      .lost_tags(lost_tags[16*c +: 16]),
      .count_protocol(count_protocol_release[c]),
      .count_resync(count_resync[c])
    );
  end

  assign cand0_valid = out_valid[0];
  assign cand0_word = out_word[0];
  assign cand1_valid = out_valid[1];
  assign cand1_word = out_word[1];
  assign out_ready = {cand1_ready, cand0_ready};

  rdoq_rx_regs regs (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rb_valid(rb_valid),
    .rb_write(rb_write),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata),
    .rx_clock_lost(rx_clock_lost),
    .rx_clk(rx_sclk),
    .counter_rst_n(counter_rst_n),
    .retrain_request(retrain_request),
    .count_accepted(count_accepted),
    .count_header_error(count_header_error),
    .count_crc_error(count_crc_error),
    .count_error_flag(count_error_flag),
    .count_missing(count_missing),
    .missing_blocks(missing_blocks),
    .count_damaged(count_damaged),
    .count_lost(count_lost),
    .lost_tags(lost_tags),
    .count_protocol_check(count_protocol_check),
    .count_protocol_release(count_protocol_release),
    .count_overflow(count_overflow),
    .count_resync(count_resync),
    .realign_event(realign_event),
    .train_fail_event(train_fail_event),
    .aligned(aligned),
    .lane_select(lane_select),
    .lane_status(lane_status)
  );

endmodule
