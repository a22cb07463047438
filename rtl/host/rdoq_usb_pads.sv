module rdoq_usb_pads #(
  parameter int WIDTH = 10,
  parameter int SLOTS = 16,
  parameter logic [WIDTH-1:0] FABRIC_BITS = '0,
  // the group that also drives the byte enables, high in every written word
  parameter bit BYTE_ENABLES = 1'b0,
  localparam int IW = $clog2(SLOTS)
) (
  input  logic             clk,
  input  logic             arst_n,

  inout  wire  [WIDTH-1:0] usb_data,
  inout  wire  [3:0]       usb_be,

  // word to present, from the control part
  input  logic             command_drive,
  input  logic [IW-1:0]    command_index,

  // queue loads and reset, from the feeder
  input  logic             feed_reset_n,
  input  logic             feed_load,
  input  logic [WIDTH-1:0] feed_data,

  output logic [WIDTH-1:0] received
);

  // Arrival registers. The groups' registers take equal inputs, and banks
  // keep each group's own beside its pins. reset_n is cleared by the domain
  // reset at once and released through the hop.
  logic reset_n, load, present_drive;
  logic [WIDTH-1:0] load_data;
  logic [IW-1:0] present_index;

  rdoq_flop_bank #(.COPIES(1)) arrival_reset (.clk, .reset(!arst_n), .d(feed_reset_n), .q(reset_n));

  rdoq_flop_bank #(.COPIES(IW + 2), .RESET(1'b0)) arrival (
    .clk, .reset(1'b0), .d({feed_load, command_drive, command_index}), .q({load, present_drive, present_index})
  );

  always_ff @(posedge clk) begin
    load_data <= feed_data;
  end

  // queue slice
  logic [WIDTH-1:0] slots [SLOTS];
  logic [IW-1:0] fill;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      fill <= '0;
    else
      fill <= fill + IW'(load);
  end

  always_ff @(posedge clk) begin
    if (load)
      slots[fill] <= load_data;
  end

  // pad registers
  // A bit set in FABRIC_BITS keeps both of its registers in the fabric, for a
  // pin whose I/O logic ecppack cannot configure.
  logic [WIDTH-1:0] data_in, data_out, next_out, pin_in;

  assign next_out = slots[present_index];

  for (genvar i = 0; i < WIDTH; i++) begin : pad
    if (FABRIC_BITS[i]) begin : fabric
      logic captured, presented;

      always_ff @(posedge clk) begin
        captured <= pin_in[i];
        presented <= next_out[i];
      end

      assign data_in[i] = captured;
      assign data_out[i] = presented;
    end else begin : io_cell
      (* syn_useioff *) logic captured;
      (* syn_useioff *) logic presented;

      always_ff @(posedge clk) begin
        captured <= pin_in[i];
        presented <= next_out[i];
      end

      assign data_in[i] = captured;
      assign data_out[i] = presented;
    end
  end

  always_ff @(posedge clk) begin
    received <= data_in;
  end

  // Each pin has a release flop of its own. The flops take the domain reset
  // itself, so the bus is released even while reset_n, which follows it, has
  // not changed, and stay released until reset_n rises.
  logic release_next;
  logic [WIDTH-1:0] pin_released;

  assign release_next = !(reset_n && present_drive);

  rdoq_tristate_pads #(.WIDTH(WIDTH)) pins (
    .clk, .reset(!arst_n), .release_next({WIDTH{release_next}}), .data_out, .data_in(pin_in),
    .released(pin_released), .pad(usb_data)
  );

  // the byte enables follow the data pins of this group
  logic [3:0] be_released;

  if (BYTE_ENABLES) begin : g_be
    rdoq_tristate_pads #(.WIDTH(4)) be_pins (
      .clk, .reset(!arst_n), .release_next({4{release_next}}), .data_out(4'b1111), .data_in(),
      .released(be_released), .pad(usb_be)
    );
  end else begin : g_no_be
    assign be_released = '1;
  end

`ifndef SYNTHESIS
  // not checked at time 0, where Verilator runs this block once on power-up values
  always_ff @(posedge clk) begin
    if ($time != 0 && pin_released != {WIDTH{pin_released[0]}})
      $error("rdoq_usb_pads: the release flops of a group differ");
    if ($time != 0 && BYTE_ENABLES && be_released != {4{pin_released[0]}})
      $error("rdoq_usb_pads: a byte enable differs from the group's data pins");
  end
`endif

endmodule
