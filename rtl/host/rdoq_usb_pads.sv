module rdoq_usb_pads #(
  parameter int WIDTH = 10,
  parameter int SLOTS = 16,
  parameter logic [WIDTH-1:0] FABRIC_BITS = '0,
  localparam int IW = $clog2(SLOTS)
) (
  input  logic             clk,
  input  logic             arst_n,

  inout  wire  [WIDTH-1:0] usb_data,
  output logic             drive,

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
  logic [WIDTH-1:0] data_in, data_out, next_out;

  assign next_out = slots[present_index];

  for (genvar i = 0; i < WIDTH; i++) begin : pad
    if (FABRIC_BITS[i]) begin : fabric
      logic captured, presented;

      always_ff @(posedge clk) begin
        captured <= usb_data[i];
        presented <= next_out[i];
      end

      assign data_in[i] = captured;
      assign data_out[i] = presented;
    end else begin : io_cell
      (* syn_useioff *) logic captured;
      (* syn_useioff *) logic presented;

      always_ff @(posedge clk) begin
        captured <= usb_data[i];
        presented <= next_out[i];
      end

      assign data_in[i] = captured;
      assign data_out[i] = presented;
    end
  end

  always_ff @(posedge clk) begin
    received <= data_in;
  end

  // The enable takes the domain reset itself, so the bus is released even
  // while reset_n, which follows it, has not changed, and is held until
  // reset_n rises.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      drive <= 1'b0;
    else if (!reset_n)
      drive <= 1'b0;
    else
      drive <= present_drive;
  end

  // each pin has an enable flop of its own, which follows drive exactly
  logic [WIDTH-1:0] pin_drive;

  rdoq_flop_bank #(.COPIES(WIDTH)) pin_enable (.clk, .reset(!arst_n), .d({WIDTH{reset_n && present_drive}}), .q(pin_drive));

  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    assign usb_data[i] = pin_drive[i] ? data_out[i] : 1'bz;
  end

`ifndef SYNTHESIS
  // not checked at time 0, where Verilator runs this block once on power-up values
  always_ff @(posedge clk) begin
    if ($time != 0 && reset_n && pin_drive != {WIDTH{drive}})
      $error("rdoq_usb_pads: a pin enable differs from the group's enable");
  end
`endif

endmodule
