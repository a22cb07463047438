module rdoq_bridge #(
  parameter int IN_DEPTH = 2048,
  parameter int OUT_DEPTH = 1024
) (
  // inbound, rx to core
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [71:0]  rx_word,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [1:0]   core_in_valid,
  input  logic         core_in_ready,
  output logic [143:0] core_in_data,

  // outbound, core to tx
  input  logic [1:0]   core_out_valid,
  output logic         core_out_ready,
  input  logic [143:0] core_out_data,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [71:0]  tx_word,

  // core-domain status
  output logic [11:0]  in_high_water,
  output logic [11:0]  out_high_water,
  input  logic         high_water_clear
);

  import rdoq_pkg::*;

  localparam int IN_LW = $clog2(IN_DEPTH) + 1;
  localparam int OUT_LW = $clog2(OUT_DEPTH) + 1;

  // inbound capture
  // The link's word is registered before any decision, and rx_ready is a
  // register formed from the bank fills with room for the words in flight,
  // so neither direction of the link interface sees logic of the other unit.
  logic          in_take;
  logic [71:0]   in_word;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      in_take <= 1'b0;
    else
      in_take <= rx_valid && rx_ready;
  end

  always_ff @(posedge rx_clk)
    in_word <= rx_word;

  // inbound writer drops the tail of a TU cut by a flush
  logic          in_w_open;
  logic          in_skip;
  logic          in_keep;
  logic [IN_LW-1:0] in_w_level;

  assign in_keep = in_take && (!in_skip || in_word[FLAG_SOT]);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      in_skip <= 1'b1;
    else if (!in_w_open)
      in_skip <= 1'b1;
    else if (in_take && in_word[FLAG_SOT])
      in_skip <= 1'b0;
  end

  logic         in_r_clear;
  logic         in_r_open;
  logic [1:0]   in_r_valid;
  logic [1:0]   in_r_take;
  logic [143:0] in_r_data;
  logic [IN_LW:0] in_r_level;
  logic         in_r_blank;

  cdc_fifo #(
    .WIDTH(72), .DEPTH(IN_DEPTH), .WRITE_LANES(1), .READ_LANES(2), .WRITE_LEVEL(1'b0), .BLANK(1'b1),
    .READY_LAG(1)
  ) u_inbound (
    .wclk(rx_clk), .wrst_n(rx_rst_n), .w_open(in_w_open),
    .w_valid(in_keep), .w_ready(rx_ready), .w_data(in_word), .w_level(in_w_level),
    .rclk(core_clk), .rrst_n(core_rst_n), .r_open(in_r_open), .r_clear(in_r_clear),
    .r_valid(in_r_valid), .r_take(in_r_take), .r_data(in_r_data), .r_level(in_r_level),
    .r_blank(in_r_blank)
  );

  rdoq_bridge_tail #(.LANES(2), .RECORD(1'b0)) u_inbound_tail (
    .clk(core_clk), .rst_n(core_rst_n),
    .fifo_clear(in_r_clear), .fifo_valid(in_r_valid), .fifo_take(in_r_take),
    .fifo_data(in_r_data), .fifo_blank(in_r_blank),
    .out_valid(core_in_valid), .out_ready(core_in_ready), .out_data(core_in_data)
  );

  // outbound writer, the same skip per lane; the FIFO takes lane 1 alone as
  // the next word
  logic          out_w_open;
  logic          out_w_ready;
  logic          out_skip;
  logic          out_skip_mid;
  logic [1:0]    out_keep;
  logic [OUT_LW-1:0] out_w_level;

  assign core_out_ready = out_w_ready;
  assign out_keep[0] = core_out_valid[0] && (!out_skip || core_out_data[FLAG_SOT]);
  assign out_skip_mid = out_skip && !(core_out_valid[0] && core_out_data[FLAG_SOT]);
  assign out_keep[1] = core_out_valid[1] && (!out_skip_mid || core_out_data[72 + FLAG_SOT]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      out_skip <= 1'b1;
    else if (!out_w_open)
      out_skip <= 1'b1;
    else if (core_out_ready && core_out_valid[0])
      out_skip <= out_skip_mid && !(core_out_valid[1] && core_out_data[72 + FLAG_SOT]);
  end

  logic        out_r_clear;
  logic        out_r_open;
  logic        out_r_valid;
  logic        out_r_take;
  logic [71:0] out_r_data;
  logic [OUT_LW:0] out_r_level;
  logic        out_r_blank;

  cdc_fifo #(
    .WIDTH(72), .DEPTH(OUT_DEPTH), .WRITE_LANES(2), .READ_LANES(1), .READ_LEVEL(1'b0), .BLANK(1'b1)
  ) u_outbound (
    .wclk(core_clk), .wrst_n(core_rst_n), .w_open(out_w_open),
    .w_valid(out_keep), .w_ready(out_w_ready), .w_data(core_out_data), .w_level(out_w_level),
    .rclk(tx_clk), .rrst_n(tx_rst_n), .r_open(out_r_open), .r_clear(out_r_clear),
    .r_valid(out_r_valid), .r_take(out_r_take), .r_data(out_r_data), .r_level(out_r_level),
    .r_blank(out_r_blank)
  );

  rdoq_bridge_tail #(.LANES(1), .RECORD(1'b1), .PORT_REGISTER(1'b1)) u_outbound_tail (
    .clk(tx_clk), .rst_n(tx_rst_n),
    .fifo_clear(out_r_clear), .fifo_valid(out_r_valid), .fifo_take(out_r_take),
    .fifo_data(out_r_data), .fifo_blank(out_r_blank),
    .out_valid(tx_valid), .out_ready(tx_ready), .out_data(tx_word)
  );

  // high-water marks; a fill never exceeds the depth + 4 words
  logic [11:0] in_level;
  logic [11:0] out_level;

  if (IN_DEPTH + 4 > 4095 || OUT_DEPTH + 4 > 4095) begin : g_too_deep
    $error("rdoq_bridge reports fill levels in 12 bits");
  end

  // While a side is closed the flush clears the pointers one side at a
  // time, and their difference is no fill. A core reset closes both sides.
  always_ff @(posedge core_clk) begin
    in_level <= in_r_open ? 12'(in_r_level) : '0;
    out_level <= out_w_open ? 12'(out_w_level) : '0;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_high_water <= '0;
      out_high_water <= '0;
    end else begin
      if (high_water_clear || in_level > in_high_water)
        in_high_water <= in_level;
      if (high_water_clear || out_level > out_high_water)
        out_high_water <= out_level;
    end
  end

endmodule
