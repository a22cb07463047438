module rdoq_usb_control #(
  parameter int SLOTS = 16,
  localparam int IW = $clog2(SLOTS),
  localparam int SW = IW + 1
) (
  input  logic          clk,
  input  logic          arst_n,

  input  logic          usb_txe_n,
  input  logic          usb_rxf_n,
  output logic          usb_wr_n,
  output logic          usb_rd_n,
  output logic          usb_oe_n,

  // from the feeder
  input  logic          feed_reset_n,
  input  logic          feed_load,
  input  logic          feed_almost_full,

  // word to present, to the far pad groups now and to the near group two edges later
  output logic          command_drive,
  output logic [IW-1:0] command_index,
  output logic          near_drive,
  output logic [IW-1:0] near_index,

  // to the collector
  output logic          received,
  output logic          freed,
  output logic          order_error
);

  // arrival registers
  // reset_n is cleared by the domain reset at once and released through the hop
  logic reset_n, loaded, almost_full;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      reset_n <= 1'b0;
    else
      reset_n <= feed_reset_n;
  end

  always_ff @(posedge clk) begin
    loaded <= feed_load;
    almost_full <= feed_almost_full;
  end

  // pad registers
  (* syn_useioff *) logic txe_in, rxf_in;
  (* syn_useioff *) logic write_pad_n, read_pad_n, enable_pad_n;
  logic write_strobe, read_strobe, output_enable;
  logic write, read_next, enable_next;

  always_ff @(posedge clk) begin
    txe_in <= usb_txe_n;
    rxf_in <= usb_rxf_n;
  end

  assign usb_wr_n = write_pad_n;
  assign usb_rd_n = read_pad_n;
  assign usb_oe_n = enable_pad_n;

  // the strobes take the domain reset itself, as the data enables do
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      write_pad_n <= 1'b1;
      read_pad_n <= 1'b1;
      enable_pad_n <= 1'b1;
    end else if (!reset_n) begin
      write_pad_n <= 1'b1;
      read_pad_n <= 1'b1;
      enable_pad_n <= 1'b1;
    end else begin
      write_pad_n <= !write;
      read_pad_n <= !read_next;
      enable_pad_n <= !enable_next;
    end
  end

  // what the chip saw at the last edge
  logic write_seen, read_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      received <= 1'b0;
    end else begin
      write_seen <= write_strobe;
      read_seen <= read_strobe;
      received <= read_seen && !rxf_in;
    end
  end

  // queue, by sequence number
  // head is the oldest word not known to be taken, next_write the next word
  // to write and tail the end of what the pad groups hold. Sequence numbers
  // carry one bit more than a slot index, so that a full queue differs from
  // an empty one.
  logic [SW-1:0] head, tail, next_write, expected, launch, launch_from;
  logic ignore_next, accepted, refused, passed, closing, launch_valid;

  assign accepted = write_seen && !txe_in && !ignore_next;
  assign refused = write_seen && txe_in && !ignore_next;
  assign expected = refused ? head : next_write;

  // words on their way to the pads
  // The slot registers are the command that leaves for the pad groups. Each
  // line stage follows one edge behind, so line[2] is the slot whose word the
  // pad groups load into their output registers at the next edge.
  typedef enum logic [2:0] {IDLE, READ_OPEN, READ, READ_CLOSE, WRITE, WRITE_CLOSE} state_t;
  state_t state, state_next;
  logic slot_drive, slot_valid, drive_next;
  logic [SW-1:0] slot_sequence;
  logic [2:0] line_valid, line_drive;
  logic [SW-1:0] line_sequence [3];
  logic [5:0] burst;
  logic [1:0] settle;

  assign write = state == WRITE && !txe_in && !burst[5] && line_valid[2] && line_sequence[2] == expected;

  // A word that reaches the pads while it is due but is not written, and a
  // refused word, restart the stream from the word due, because every word
  // behind it in the line is out of order.
  assign passed = line_valid[2] && line_sequence[2] == expected && !write;
  assign launch_from = refused || passed || state != WRITE ? expected : launch;
  assign launch_valid = state == WRITE && !closing && launch_from != tail;

  assign closing = state == WRITE && !write && expected == head + SW'(accepted) && !write_strobe && !ignore_next &&
                   (txe_in || burst[5] || expected == tail);

  always_comb begin
    state_next = state;
    drive_next = slot_drive;
    case (state)
      IDLE: begin
        if (head != tail && !txe_in) begin
          state_next = WRITE;
          drive_next = 1'b1;
        end else if (!rxf_in && !almost_full) begin
          state_next = READ_OPEN;
        end
      end

      READ_OPEN: state_next = READ;

      READ: begin
        if (rxf_in || almost_full)
          state_next = READ_CLOSE;
      end

      READ_CLOSE: state_next = IDLE;

      WRITE: begin
        if (closing) begin
          state_next = WRITE_CLOSE;
          drive_next = 1'b0;
        end
      end

      // the drive command needs four edges to reach every pad group's enable
      WRITE_CLOSE: begin
        if (settle == 2'd3)
          state_next = IDLE;
      end

      default: state_next = IDLE;
    endcase
  end

  // read strobe and output enable one edge ahead
  assign read_next = state == READ_OPEN || (state == READ && !rxf_in && !almost_full);
  assign enable_next = state == READ_CLOSE ? 1'b0 :
                       state == IDLE && !(head != tail && !txe_in) && !rxf_in && !almost_full ? 1'b1 :
                       output_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
      output_enable <= 1'b0;
      head <= '0;
      tail <= '0;
      next_write <= '0;
      launch <= '0;
      slot_drive <= 1'b0;
      slot_valid <= 1'b0;
      slot_sequence <= '0;
      line_valid <= '0;
      line_drive <= '0;
      for (int i = 0; i < 3; i++)
        line_sequence[i] <= '0;
      ignore_next <= 1'b0;
      burst <= '0;
      settle <= '0;
      freed <= 1'b0;
      order_error <= 1'b0;
    end else begin
      state <= state_next;
      write_strobe <= write;
      read_strobe <= read_next;
      output_enable <= enable_next;
`ifndef SYNTHESIS
      // Not checked at time 0, where Verilator with --x-initial-edge runs this
      // branch once on power-up values before the reset reaches it.
      if ($time != 0 && {write_pad_n, read_pad_n, enable_pad_n} != ~{write_strobe, read_strobe, output_enable})
        $error("rdoq_usb_control: strobe pad register differs from its fabric copy");
`endif

      head <= head + SW'(accepted);
      tail <= tail + SW'(loaded);
      next_write <= expected + SW'(write);
      freed <= accepted;

      slot_drive <= drive_next;
      slot_valid <= launch_valid;
      slot_sequence <= launch_from;
      launch <= launch_from + SW'(launch_valid);
      line_valid <= {line_valid[1:0], slot_valid};
      line_drive <= {line_drive[1:0], slot_drive};
      line_sequence[0] <= slot_sequence;
      line_sequence[1] <= line_sequence[0];
      line_sequence[2] <= line_sequence[1];

      if (refused)
        ignore_next <= write_strobe;
      else if (write_seen)
        ignore_next <= 1'b0;
      if (write_seen && ignore_next && !txe_in)
        order_error <= 1'b1;

      if (state == IDLE)
        burst <= '0;
      else if (write)
        burst <= burst + 1'b1;
      settle <= state == WRITE_CLOSE ? settle + 1'b1 : 2'd0;
    end
  end

  assign command_drive = slot_drive;
  assign command_index = slot_sequence[IW-1:0];
  assign near_drive = line_drive[1];
  assign near_index = line_sequence[1][IW-1:0];

endmodule
