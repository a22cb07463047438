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
  logic [SW-1:0] head, tail, next_write, launch;
  logic ignore_next;

  // words on their way to the pads
  // The slot registers are the command that leaves for the pad groups. Each
  // line stage follows one edge behind, so line[2] is the slot whose word the
  // pad groups load into their output registers at the next edge.
  typedef enum logic [2:0] {IDLE, READ_OPEN, READ, READ_CLOSE, WRITE, WRITE_CLOSE} state_t;
  state_t state;
  logic slot_drive, slot_valid;
  logic [SW-1:0] slot_sequence;
  logic [2:0] line_valid, line_drive;
  logic [SW-1:0] line_sequence [3];
  logic [5:0] burst;
  logic [1:0] settle;

  typedef struct packed {
    state_t        state;
    logic          drive;
    logic          enable;
    logic          write;
    logic          accepted;
    logic          refused;
    logic          launch_valid;
    logic [SW-1:0] launch_from;
    logic [SW-1:0] launch;
    logic [SW-1:0] next_write;
  } step_t;

  // compares and increments of the registered sequence numbers
  logic [SW-1:0] head_up, next_up, launch_up;
  logic due_head, due_next, next_at_head, next_past_head, head_at_tail, next_at_tail, launch_at_tail;

  assign head_up = head + 1'b1;
  assign next_up = next_write + 1'b1;
  assign launch_up = launch + 1'b1;
  assign due_head = line_valid[2] && line_sequence[2] == head;
  assign due_next = line_valid[2] && line_sequence[2] == next_write;
  assign next_at_head = next_write == head;
  assign next_past_head = next_write == head_up;
  assign head_at_tail = head == tail;
  assign next_at_tail = next_write == tail;
  assign launch_at_tail = launch == tail;

  // txe_in comes from its pad register over the longest route of the domain,
  // so the next values are worked out for both of its levels from the
  // compares above, and txe_in only picks one of them at the end.
  function automatic step_t step(input logic txe);
    step_t next;
    logic accepting, refusing, from_head, due, writing, passed, restart, closing;
    logic [SW-1:0] launch_from;

    accepting = write_seen && !txe && !ignore_next;
    refusing = write_seen && txe && !ignore_next;

    // the word due is the head after a refusal and next_write otherwise
    from_head = refusing;
    due = from_head ? due_head : due_next;
    writing = state == WRITE && !txe && !burst[5] && due;

    // A word that reaches the pads while it is due but is not written, and a
    // refused word, restart the stream from the word due, because every word
    // behind it in the line is out of order.
    passed = due && !writing;
    restart = refusing || passed || state != WRITE;
    launch_from = restart ? (from_head ? head : next_write) : launch;
    closing = state == WRITE && !writing && (from_head || (accepting ? next_past_head : next_at_head)) &&
              !write_strobe && !ignore_next && (txe || burst[5] || (from_head ? head_at_tail : next_at_tail));

    next.write = writing;
    next.accepted = accepting;
    next.refused = refusing;
    next.launch_from = launch_from;
    next.launch_valid = state == WRITE && !closing &&
                        !(restart ? (from_head ? head_at_tail : next_at_tail) : launch_at_tail);
    next.launch = !next.launch_valid ? launch_from : restart ? (from_head ? head_up : next_up) : launch_up;
    next.next_write = from_head ? head : writing ? next_up : next_write;

    next.state = state;
    next.drive = slot_drive;
    case (state)
      IDLE: begin
        if (head != tail && !txe) begin
          next.state = WRITE;
          next.drive = 1'b1;
        end else if (!rxf_in && !almost_full) begin
          next.state = READ_OPEN;
        end
      end

      READ_OPEN: next.state = READ;

      READ: begin
        if (rxf_in || almost_full)
          next.state = READ_CLOSE;
      end

      READ_CLOSE: next.state = IDLE;

      WRITE: begin
        if (closing) begin
          next.state = WRITE_CLOSE;
          next.drive = 1'b0;
        end
      end

      // the drive command needs four edges to reach every pad group's enable
      WRITE_CLOSE: begin
        if (settle == 2'd3)
          next.state = IDLE;
      end

      default: next.state = IDLE;
    endcase

    // output enable one edge ahead
    next.enable = state == READ_CLOSE ? 1'b0 :
                  state == IDLE && !(head != tail && !txe) && !rxf_in && !almost_full ? 1'b1 :
                  output_enable;
    return next;
  endfunction

  step_t ready_step, busy_step, taken;
  logic accepted, refused;

  always_comb begin
    ready_step = step(1'b0);
    busy_step = step(1'b1);
  end

  assign taken = txe_in ? busy_step : ready_step;
  assign write = taken.write;
  assign enable_next = taken.enable;
  assign accepted = taken.accepted;
  assign refused = taken.refused;

  // read strobe one edge ahead
  assign read_next = state == READ_OPEN || (state == READ && !rxf_in && !almost_full);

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
      state <= taken.state;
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
      next_write <= taken.next_write;
      freed <= accepted;

      slot_drive <= taken.drive;
      slot_valid <= taken.launch_valid;
      slot_sequence <= taken.launch_from;
      launch <= taken.launch;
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
