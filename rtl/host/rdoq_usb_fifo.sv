module rdoq_usb_fifo (
  input  logic        clk,
  input  logic        rst_n,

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

  // pad registers
  // These sit in the i/o cells, so each output register drives only its pad,
  // loads without an enable and has a fabric twin where the logic needs the value.
  (* syn_useioff *) logic [31:0] data_in;
  (* syn_useioff *) logic [31:0] data_out;
  (* syn_useioff *) logic txe_in, rxf_in;
  (* syn_useioff *) logic write_pad_n, read_pad_n, enable_pad_n;
  logic write_strobe, read_strobe, output_enable, drive;
  logic read_next, enable_next;

  always_ff @(posedge clk) begin
    data_in <= usb_data;
    txe_in <= usb_txe_n;
    rxf_in <= usb_rxf_n;
  end

  assign usb_data = drive ? data_out : 'z;
  assign usb_be = drive ? 4'b1111 : 'z;
  assign usb_wr_n = write_pad_n;
  assign usb_rd_n = read_pad_n;
  assign usb_oe_n = enable_pad_n;

  // what the chip saw at the last edge
  logic write_seen, read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= write_strobe;
      read_seen <= read_strobe;
    end
  end

  // received words, one edge behind the capture
  logic word_taken;

  assign word_taken = read_seen && !rxf_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_valid <= 1'b0;
    else
      rx_valid <= word_taken;
  end

  always_ff @(posedge clk) begin
    if (word_taken)
      rx_data <= data_in;
  end

  // transmit window
  // Words are presented before the previous one is known to be taken, so up
  // to two are unresolved. A refused word rewinds the window to the oldest,
  // and the word already on the pads behind it is ignored when it resolves.
  logic [31:0] queue [4];
  logic [2:0] queued, kept;
  logic [1:0] presented, open_words;
  logic ignore_next, accepted, refused, load, present;

  typedef enum logic [2:0] {IDLE, READ_OPEN, READ, READ_CLOSE, WRITE, WRITE_CLOSE} state_t;
  state_t state;
  logic [5:0] burst;

  assign accepted = write_seen && !txe_in && !ignore_next;
  assign refused = write_seen && txe_in && !ignore_next;
  assign tx_ready = queued != 3'd4 || accepted;
  assign load = tx_valid && tx_ready;
  assign kept = queued - 3'(accepted);
  assign open_words = refused ? 2'd0 : presented - 2'(accepted);
  assign present = state == WRITE && !txe_in && open_words < 2'd2 && 3'(open_words) < kept && !burst[5];

  // a word loaded while no strobe follows is never sampled by the chip
  always_ff @(posedge clk) begin
    if (accepted) begin
      for (int i = 0; i < 3; i++)
        queue[i] <= queue[i+1];
    end
    if (load)
      queue[kept[1:0]] <= tx_data;
    data_out <= queue[open_words + 2'(accepted)];
  end

  // read strobe and output enable one edge ahead
  assign read_next = state == READ_OPEN || (state == READ && !rxf_in && !rx_almost_full);
  assign enable_next = state == READ_CLOSE ? 1'b0 :
                       state == IDLE && !(queued != 0 && !txe_in) && !rxf_in && !rx_almost_full ? 1'b1 :
                       output_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pad_n <= 1'b1;
      read_pad_n <= 1'b1;
      enable_pad_n <= 1'b1;
    end else begin
      write_pad_n <= !present;
      read_pad_n <= !read_next;
      enable_pad_n <= !enable_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
      output_enable <= 1'b0;
      drive <= 1'b0;
      queued <= '0;
      presented <= '0;
      ignore_next <= 1'b0;
      burst <= '0;
      order_error <= 1'b0;
    end else begin
      queued <= kept + 3'(load);
      presented <= open_words + 2'(present);
      write_strobe <= present;
      read_strobe <= read_next;
      output_enable <= enable_next;
`ifndef SYNTHESIS
      if ({write_pad_n, read_pad_n, enable_pad_n} != ~{write_strobe, read_strobe, output_enable})
        $error("rdoq_usb_fifo: strobe pad register differs from its fabric copy");
`endif

      if (refused)
        ignore_next <= write_strobe;
      else if (write_seen)
        ignore_next <= 1'b0;
      if (write_seen && ignore_next && !txe_in)
        order_error <= 1'b1;

      case (state)
        IDLE: begin
          burst <= '0;
          if (queued != 0 && !txe_in) begin
            drive <= 1'b1;
            state <= WRITE;
          end else if (!rxf_in && !rx_almost_full) begin
            state <= READ_OPEN;
          end
        end

        READ_OPEN: state <= READ;

        READ: begin
          if (rxf_in || rx_almost_full)
            state <= READ_CLOSE;
        end

        READ_CLOSE: state <= IDLE;

        WRITE: begin
          if (present)
            burst <= burst + 1'b1;
          else if (open_words == 0 && !write_strobe && !ignore_next)
            state <= WRITE_CLOSE;
        end

        WRITE_CLOSE: begin
          drive <= 1'b0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
