module rdoq_rx_link (
  input  logic         rx_clk_pad,
  input  logic [15:0]  rx_data_pad,

  // the gearing start sequence and the clock monitor run on core_clk
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rx_clock_lost,

  output logic         rx_sclk,
  input  logic         rx_rst_n,

  output logic         cand0_valid,
  input  logic         cand0_ready,
  output logic [71:0]  cand0_word,
  output logic         cand1_valid,
  input  logic         cand1_ready,
  output logic [71:0]  cand1_word,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  logic        rx_eclk;
  logic        eclk_stop;
  logic        gear_reset;
  logic [63:0] raw;
  logic        delay_loadn;
  logic [15:0] delay_move;
  logic [15:0] delay_direction;

  // edge clock and word clock
  ECLKSYNCB eclk_sync (
    .ECLKI(rx_clk_pad),
    .STOP(eclk_stop),
    .ECLKO(rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) word_divider (
    .CLKI(rx_eclk),
    .RST(gear_reset),
    .ALIGNWD(1'b0),
    .CDIVX(rx_sclk)
  );

  // lane delay and 4:1 capture
  for (genvar i = 0; i < 16; i++) begin : lane
    logic delayed;
    logic unused_flag;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(rx_data_pad[i]),
      .LOADN(delay_loadn),
      .MOVE(delay_move[i]),
      .DIRECTION(delay_direction[i]),
      .Z(delayed),
      .CFLAG(unused_flag)
    );

    IDDRX2F capture (
      .D(delayed),
      .SCLK(rx_sclk),
      .ECLK(rx_eclk),
      .RST(gear_reset),
      .ALIGNWD(1'b0),
      .Q0(raw[4*i]),
      .Q1(raw[4*i+1]),
      .Q2(raw[4*i+2]),
      .Q3(raw[4*i+3])
    );
  end

  rdoq_rx_fabric #(.LANES(16)) fabric (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clock_lost(rx_clock_lost),
    .eclk_stop(eclk_stop),
    .gear_reset(gear_reset),
    .rx_sclk(rx_sclk),
    .rx_rst_n(rx_rst_n),
    .raw(raw),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .cand0_valid(cand0_valid),
    .cand0_ready(cand0_ready),
    .cand0_word(cand0_word),
    .cand1_valid(cand1_valid),
    .cand1_ready(cand1_ready),
    .cand1_word(cand1_word),
    .rb_valid(rb_valid),
    .rb_write(rb_write),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_rdata(rb_rdata)
  );

endmodule
