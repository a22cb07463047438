module rdoq_tx_gearing #(
  // half a bit at the planning tap of 25 ps
  parameter int CLOCK_DELAY_TAPS = 42
) (
  input  logic        tx_pll_clk,
  input  logic        tx_pll_lock,
  input  logic        core_clk,
  output logic        tx_sclk,
  output logic        started,

  input  logic [63:0] link_word,

  output logic        tx_clk_pad,
  output logic [15:0] tx_data_pad
);

  // start sequence: stop, reset the divider, release it, then restart the
  // edge clock, so every ODDRX2F sees the same sclk phase
  logic       lock_seen;
  logic [4:0] start_count;
  logic       eclk_stop;
  logic       gear_reset;

  cdc_sync_reset #(.WIDTH(1)) u_lock_sync (
    .clk(core_clk), .rst_n(tx_pll_lock), .d(1'b1), .q(lock_seen)
  );

  always_ff @(posedge core_clk or negedge tx_pll_lock) begin
    if (!tx_pll_lock) begin
      start_count <= '0;
      eclk_stop <= 1'b1;
      gear_reset <= 1'b1;
    end else if (lock_seen) begin
      if (start_count != 5'd31)
        start_count <= start_count + 1'b1;
      if (start_count == 5'd15)
        gear_reset <= 1'b0;
      if (start_count == 5'd23)
        eclk_stop <= 1'b0;
    end
  end

  assign started = !eclk_stop;

  logic tx_eclk;

  ECLKSYNCB u_eclk (.ECLKI(tx_pll_clk), .STOP(eclk_stop), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) u_sclk (.CLKI(tx_eclk), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk));

  // data lanes, bit 4i first
  for (genvar i = 0; i < 16; i++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(gear_reset),
      .D0(link_word[4*i]), .D1(link_word[4*i+1]), .D2(link_word[4*i+2]), .D3(link_word[4*i+3]),
      .Q(tx_data_pad[i])
    );
  end

  // forwarded clock, delayed by half a bit so its edges sit mid-bit
  logic clock_lane;

  ODDRX2F u_clock_oddr (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(gear_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(clock_lane)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY_TAPS)) u_clock_delay (
    .A(clock_lane), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
    .Z(tx_clk_pad), .CFLAG()
  );

endmodule
