module rdoq_usb_fifo #(
  parameter int SLOTS = 16,
  localparam int IW = $clog2(SLOTS)
) (
  input  logic        clk,
  input  logic        rst_n,
  // the domain's asynchronous reset, ahead of its release in clk_usb
  input  logic        arst_n,

  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

  // words from the host
  output logic        rx_valid,
  output logic [31:0] rx_data,
  input  logic        rx_almost_full,

  // words to the host
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,

  output logic        order_error
);

  // The parts of the bridge sit beside their own pins in three corners of
  // the device, and every signal between two of them goes through a hop,
  // because a route across the device takes longer than a cycle.

  // reset
  // Every part leaves reset at the same edge, four edges after rst_n, so that
  // no load or credit in flight is counted on one side only.
  logic [3:0] ready_chain;
  logic ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_chain <= '0;
    else
      ready_chain <= {ready_chain[2:0], 1'b1};
  end

  assign ready = ready_chain[3];

`ifndef SYNTHESIS
  // the hops flush only while the reset lasts longer than they are deep
  int reset_length;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_length <= reset_length + 1;
    end else if (reset_length != 0) begin
      if (reset_length < 6)
        $error("rdoq_usb_fifo: reset of %0d edges is shorter than the hops need", reset_length);
      reset_length <= 0;
    end
  end
`endif

  // feeder
  // A word is taken from the response FIFO only into a free slot, and the
  // control part returns a slot once its word is known to be taken.
  logic [IW:0] credits;
  logic load, almost_full, freed_in;
  logic [31:0] load_data;

  assign tx_ready = ready && credits != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= (IW + 1)'(SLOTS);
      load <= 1'b0;
    end else if (!ready) begin
      credits <= (IW + 1)'(SLOTS);
      load <= 1'b0;
    end else begin
      credits <= credits - (IW + 1)'(tx_valid && tx_ready) + (IW + 1)'(freed_in);
      load <= tx_valid && tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= tx_data;
    almost_full <= rx_almost_full;
  end

  // hops out of the feeder
  logic top_reset_n, top_load, top_almost_full, left_reset_n, left_load, right_reset_n, right_load;
  logic [7:0] top_data;
  logic [9:0] left_data;
  logic [13:0] right_data;

  rdoq_usb_reset_hop hop_reset_top (.clk, .arst_n, .d(ready_chain[0]), .q(top_reset_n));
  rdoq_usb_reset_hop hop_reset_left (.clk, .arst_n, .d(ready_chain[0]), .q(left_reset_n));
  rdoq_usb_reset_hop hop_reset_right (.clk, .arst_n, .d(ready_chain[0]), .q(right_reset_n));

  rdoq_usb_hop #(.WIDTH(10)) hop_feed_top (
    .clk, .d({load, almost_full, load_data[31:24]}), .q({top_load, top_almost_full, top_data})
  );

  rdoq_usb_hop #(.WIDTH(11)) hop_feed_left (
    .clk, .d({load, load_data[9:0]}), .q({left_load, left_data})
  );

  rdoq_usb_hop #(.WIDTH(15)) hop_feed_right (
    .clk, .d({load, load_data[23:10]}), .q({right_load, right_data})
  );

  // control part and bits 31:24
  logic command_drive, near_drive, received, freed, order_seen;
  logic [IW-1:0] command_index, near_index;
  logic [7:0] near_received;

  rdoq_usb_control #(.SLOTS(SLOTS)) control (
    .clk, .arst_n,
    .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .feed_reset_n(top_reset_n), .feed_load(top_load), .feed_almost_full(top_almost_full),
    .command_drive, .command_index, .near_drive, .near_index,
    .received, .freed, .order_error(order_seen)
  );

  rdoq_usb_pads #(.WIDTH(8), .SLOTS(SLOTS), .BYTE_ENABLES(1'b1)) near (
    .clk, .arst_n,
    .usb_data(usb_data[31:24]), .usb_be,
    .command_drive(near_drive), .command_index(near_index),
    .feed_reset_n(top_reset_n), .feed_load(top_load), .feed_data(top_data),
    .received(near_received)
  );

  // far pad groups
  logic left_drive, right_drive;
  logic [IW-1:0] left_index, right_index;
  logic [9:0] left_received;
  logic [13:0] right_received;

  rdoq_usb_hop #(.WIDTH(IW + 1)) hop_command_left (
    .clk, .d({command_drive, command_index}), .q({left_drive, left_index})
  );

  rdoq_usb_hop #(.WIDTH(IW + 1)) hop_command_right (
    .clk, .d({command_drive, command_index}), .q({right_drive, right_index})
  );

  // usb_data[9] is on AD3, whose tile (SPICB0) has no I/O logic in the
  // bitstream database, so its registers stay in the fabric
  rdoq_usb_pads #(.WIDTH(10), .SLOTS(SLOTS), .FABRIC_BITS(10'b10_0000_0000)) left (
    .clk, .arst_n,
    .usb_data(usb_data[9:0]), .usb_be(),
    .command_drive(left_drive), .command_index(left_index),
    .feed_reset_n(left_reset_n), .feed_load(left_load), .feed_data(left_data),
    .received(left_received)
  );

  rdoq_usb_pads #(.WIDTH(14), .SLOTS(SLOTS)) right (
    .clk, .arst_n,
    .usb_data(usb_data[23:10]), .usb_be(),
    .command_drive(right_drive), .command_index(right_index),
    .feed_reset_n(right_reset_n), .feed_load(right_load), .feed_data(right_data),
    .received(right_received)
  );

  // hops into the collector
  logic word_valid, freed_in_hop, order_in;
  logic [31:0] word;

  rdoq_usb_hop #(.WIDTH(11)) hop_back_top (
    .clk, .d({received, freed, order_seen, near_received}), .q({word_valid, freed_in_hop, order_in, word[31:24]})
  );

  rdoq_usb_hop #(.WIDTH(10)) hop_back_left (
    .clk, .d(left_received), .q(word[9:0])
  );

  rdoq_usb_hop #(.WIDTH(14)) hop_back_right (
    .clk, .d(right_received), .q(word[23:10])
  );

  // collector
  // A word taken at edge n leaves here as rx_valid after edge n + 4, with
  // its data, which every pad group delays alike.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      freed_in <= 1'b0;
      order_error <= 1'b0;
    end else begin
      rx_valid <= ready && word_valid;
      freed_in <= ready && freed_in_hop;
      order_error <= ready && order_in;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= word;
  end

endmodule
