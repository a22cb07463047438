module rdoq_top (
  input  logic        osc_25m,
  input  logic        reset_n,
  output logic [3:0]  led,
  output logic [7:0]  test,

  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  output logic        tx_clk,
  output logic [15:0] tx_data,

  output logic        sdram_clk,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n
);

  // clocks
  logic clk_core, clk_tx_pll, clk_sdram, clk_sdram_shift, clk_usb;
  logic core_locked, tx_locked, sdram_locked, usb_locked;

  rdoq_clocks clocks (
    .osc_25m, .usb_clk,
    .clk_core, .clk_tx_pll, .clk_sdram, .clk_sdram_shift, .clk_usb,
    .core_locked, .tx_locked, .sdram_locked, .usb_locked
  );

  // the sdram clock leaves from its i/o cell
  ODDRX1F sdram_clock_out (.D0(1'b1), .D1(1'b0), .SCLK(clk_sdram_shift), .RST(1'b0), .Q(sdram_clk));

  // resets
  logic rx_sclk, tx_sclk, rx_clock_lost;
  logic core_rst_n, rx_rst_n, rx_store_rst_n, tx_rst_n, sdram_rst_n, usb_rst_n, usb_arst_n;
  logic hold_rx, hold_tx, hold_sdram, pulse_usb;
  logic [3:0] in_reset;

  rdoq_reset_block resets (
    .reset_n,
    .clk_core, .rx_sclk, .tx_sclk, .clk_sdram, .clk_usb,
    .core_locked, .tx_locked, .sdram_locked, .usb_locked,
    .rx_clock_lost, .hold_rx, .hold_tx, .hold_sdram, .pulse_usb,
    .core_rst_n, .rx_rst_n, .rx_store_rst_n, .tx_rst_n, .sdram_rst_n, .usb_rst_n, .usb_arst_n,
    .in_reset
  );

  // register bus
  logic bus_valid, bus_write, bus_ack, bus_timeout;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [11:0] rb_valid, rb_ack;
  logic rb_write;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] rb_rdata [12];

  rdoq_reg_decoder decoder (
    .clk(clk_core), .rst_n(core_rst_n),
    .valid(bus_valid), .write(bus_write), .addr(bus_addr), .wdata(bus_wdata),
    .ack(bus_ack), .rdata(bus_rdata),
    .target_valid(rb_valid), .target_write(rb_write), .target_addr(rb_addr),
    .target_wdata(rb_wdata), .target_ack(rb_ack), .target_rdata(rb_rdata),
    .timeout(bus_timeout)
  );

  logic [1:0] inject_select;
  logic [3:0] test_select;

  rdoq_global_regs global_regs (
    .clk(clk_core), .rst_n(core_rst_n),
    .rb_valid(rb_valid[0]), .rb_write, .rb_addr(rb_addr[7:0]), .rb_wdata,
    .rb_ack(rb_ack[0]), .rb_rdata(rb_rdata[0]),
    .core_locked, .tx_locked, .sdram_locked, .usb_locked,
    .rx_clock_lost, .in_reset, .bus_timeout,
    .inject_select, .test_select,
    .hold_rx, .hold_tx, .hold_sdram, .pulse_usb
  );

  // receive link
  logic [1:0] rx_valid, rx_ready;
  logic [71:0] rx_word [2];

  rdoq_rx_link rx_link (
    .rx_clk_pad(rx_clk), .rx_data_pad(rx_data),
    .core_clk(clk_core), .core_rst_n, .rx_clock_lost,
    .rx_sclk, .rx_rst_n,
    .cand0_valid(rx_valid[0]), .cand0_ready(rx_ready[0]), .cand0_word(rx_word[0]),
    .cand1_valid(rx_valid[1]), .cand1_ready(rx_ready[1]), .cand1_word(rx_word[1]),
    .rb_valid(rb_valid[1]), .rb_write, .rb_addr(rb_addr[7:0]), .rb_wdata,
    .rb_ack(rb_ack[1]), .rb_rdata(rb_rdata[1])
  );

  // transmit link
  logic [1:0] tx_valid, tx_ready;
  logic [71:0] tx_word [2];

  rdoq_tx_link tx_link (
    .tx_pll_clk(clk_tx_pll), .tx_pll_lock(tx_locked),
    .tx_sclk, .tx_rst_n,
    .core_clk(clk_core), .core_rst_n,
    .cand0_valid(tx_valid[0]), .cand0_ready(tx_ready[0]), .cand0_word(tx_word[0]),
    .cand1_valid(tx_valid[1]), .cand1_ready(tx_ready[1]), .cand1_word(tx_word[1]),
    .tx_clk_pad(tx_clk), .tx_data_pad(tx_data),
    .rb_valid(rb_valid[2]), .rb_write, .rb_addr(rb_addr[7:0]), .rb_wdata,
    .rb_ack(rb_ack[2]), .rb_rdata(rb_rdata[2])
  );

  // host bridge
  logic [1:0] inject_valid [2];
  logic [1:0] inject_ready;
  logic [143:0] inject_data [2];
  logic trace_present, readback_start, readback_valid, readback_ready, readback_last;
  logic [15:0] readback_words;
  logic [31:0] readback_data;

  rdoq_host host (
    .clk_usb, .usb_rst_n, .usb_arst_n, .clk_core, .core_rst_n,
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .inject_select,
    .inject0_valid(inject_valid[0]), .inject0_ready(inject_ready[0]), .inject0_data(inject_data[0]),
    .inject1_valid(inject_valid[1]), .inject1_ready(inject_ready[1]), .inject1_data(inject_data[1]),
    .trace_present, .readback_start, .readback_words,
    .readback_valid, .readback_ready, .readback_data, .readback_last,
    .rb_valid(rb_valid[5]), .rb_write, .rb_addr(rb_addr[7:0]), .rb_wdata,
    .rb_ack(rb_ack[5]), .rb_rdata(rb_rdata[5])
  );

  // engines and their buffers
  logic [11:0] in_high_water [2];
  logic [11:0] out_high_water [2];
  logic [1:0] high_water_clear;
  logic [1:0] trc_valid;
  logic [63:0] trc_data [2];

  for (genvar e = 0; e < 2; e++) begin : g_lane

    // speed bridge
    logic [1:0] core_in_valid, core_out_valid;
    logic core_in_ready, core_out_ready;
    logic [143:0] core_in_data, core_out_data;

    rdoq_bridge bridge (
      .rx_clk(rx_sclk), .rx_rst_n(rx_store_rst_n),
      .rx_valid(rx_valid[e]), .rx_ready(rx_ready[e]), .rx_word(rx_word[e]),
      .core_clk(clk_core), .core_rst_n,
      .core_in_valid, .core_in_ready, .core_in_data,
      .core_out_valid, .core_out_ready, .core_out_data,
      .tx_clk(tx_sclk), .tx_rst_n,
      .tx_valid(tx_valid[e]), .tx_ready(tx_ready[e]), .tx_word(tx_word[e]),
      .in_high_water(in_high_water[e]), .out_high_water(out_high_water[e]),
      .high_water_clear(high_water_clear[e])
    );

    // test tiles replace the bridge while selected
    logic [1:0] tile_in_valid;
    logic tile_in_ready;
    logic [143:0] tile_in_data;

    assign tile_in_valid = inject_select[e] ? inject_valid[e] : core_in_valid;
    assign tile_in_data = inject_select[e] ? inject_data[e] : core_in_data;
    assign core_in_ready = !inject_select[e] && tile_in_ready;
    assign inject_ready[e] = inject_select[e] && tile_in_ready;

    // tile buffer
    logic grp_valid, grp_ready, grp_first, grp_last, grp_dmg, grp_lost;
    logic [255:0] grp_coeff;
    logic [5:0] grp_index;
    logic [63:0] grp_desc;

    rdoq_tile_buffer tile_buffer (
      .clk(clk_core), .rst_n(core_rst_n),
      .in_valid(tile_in_valid), .in_ready(tile_in_ready), .in_data(tile_in_data),
      .grp_valid, .grp_ready, .grp_coeff, .grp_index, .grp_first, .grp_last,
      .grp_desc, .grp_dmg, .grp_lost,
      .rb_valid(rb_valid[7 + 3 * e]), .rb_write, .rb_addr(rb_addr[9:0]), .rb_wdata,
      .rb_ack(rb_ack[7 + 3 * e]), .rb_rdata(rb_rdata[7 + 3 * e])
    );

    // engine
    logic lvl_valid, lvl_ready, lvl_commit;
    logic [5:0] lvl_index;
    logic [255:0] lvl_levels;
    logic [63:0] lvl_record;

    rdoq_engine #(.ENGINE_ID(e)) engine (
      .clk(clk_core), .rst_n(core_rst_n),
      .grp_valid, .grp_ready, .grp_coeff, .grp_index, .grp_first, .grp_last,
      .grp_desc, .grp_dmg, .grp_lost,
      .lvl_valid, .lvl_ready, .lvl_commit, .lvl_index, .lvl_levels, .lvl_record,
      .trc_valid(trc_valid[e]), .trc_data(trc_data[e]),
      .rb_valid(rb_valid[6 + 3 * e]), .rb_write, .rb_addr(rb_addr[10:0]), .rb_wdata,
      .rb_ack(rb_ack[6 + 3 * e]), .rb_rdata(rb_rdata[6 + 3 * e])
    );

    // level buffer and packer
    rdoq_level_buffer level_buffer (
      .clk(clk_core), .rst_n(core_rst_n),
      .lvl_valid, .lvl_ready, .lvl_commit, .lvl_index, .lvl_levels, .lvl_record,
      .out_valid(core_out_valid), .out_ready(core_out_ready), .out_data(core_out_data),
      .rb_valid(rb_valid[8 + 3 * e]), .rb_write, .rb_addr(rb_addr[9:0]), .rb_wdata,
      .rb_ack(rb_ack[8 + 3 * e]), .rb_rdata(rb_rdata[8 + 3 * e])
    );
  end

  rdoq_bridge_regs bridge_regs (
    .clk(clk_core), .rst_n(core_rst_n),
    .rb_valid(rb_valid[3]), .rb_write, .rb_addr(rb_addr[7:0]), .rb_wdata,
    .rb_ack(rb_ack[3]), .rb_rdata(rb_rdata[3]),
    .in_high_water, .out_high_water, .high_water_clear
  );

  // trace
  rdoq_trace trace (
    .clk_core, .core_rst_n,
    .trc0_valid(trc_valid[0]), .trc0_data(trc_data[0]),
    .trc1_valid(trc_valid[1]), .trc1_data(trc_data[1]),
    .readback_start, .readback_words,
    .readback_valid, .readback_ready, .readback_data, .readback_last,
    .present(trace_present),
    .clk_sdram, .sdram_rst_n,
    .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm, .sdram_dq,
    .rb_valid(rb_valid[4]), .rb_write, .rb_addr(rb_addr[7:0]), .rb_wdata,
    .rb_ack(rb_ack[4]), .rb_rdata(rb_rdata[4])
  );

  // status
  logic [24:0] heartbeat;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      heartbeat <= '0;
    else
      heartbeat <= heartbeat + 1'b1;
  end

  assign led = {usb_locked, core_locked & tx_locked & sdram_locked, !rx_clock_lost, heartbeat[24]};

  always_comb begin
    case (test_select)
      4'd1: test = {rx_valid, rx_ready, tx_valid, tx_ready};
      4'd2: test = {inject_select, inject_ready, trc_valid, bus_valid, bus_ack};
      default: test = {in_reset, usb_locked, sdram_locked, tx_locked, core_locked};
    endcase
  end

endmodule
