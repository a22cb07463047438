module rdoq_global_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  // asynchronous
  input  logic        core_locked,
  input  logic        tx_locked,
  input  logic        sdram_locked,
  input  logic        usb_locked,

  input  logic        rx_clock_lost,
  input  logic [3:0]  in_reset,
  input  logic        bus_timeout,

  output logic [1:0]  inject_select,
  output logic [3:0]  test_select,
  output logic        hold_rx,
  output logic        hold_tx,
  output logic        hold_sdram,
  output logic        pulse_usb
);

  import rdoq_pkg::*;

  localparam logic [31:0] ID = 32'h5244_4F51;
  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam int USB_RESET_CYCLES = 64;

  logic [3:0] locked;

  cdc_sync #(.WIDTH(4)) lock_sync (
    .clk, .d({usb_locked, sdram_locked, tx_locked, core_locked}), .q(locked)
  );

  logic [31:0] scratch;
  logic lost_seen, timeout_seen;
  logic [6:0] usb_reset_count;

  assign pulse_usb = usb_reset_count != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      inject_select <= '0;
      test_select <= '0;
      hold_rx <= 1'b0;
      hold_tx <= 1'b0;
      hold_sdram <= 1'b0;
      usb_reset_count <= '0;
      scratch <= '0;
      lost_seen <= 1'b0;
      timeout_seen <= 1'b0;
    end else begin
      rb_ack <= 1'b0;
      if (usb_reset_count != 0)
        usb_reset_count <= usb_reset_count - 1'b1;
      if (rx_clock_lost)
        lost_seen <= 1'b1;
      if (bus_timeout)
        timeout_seen <= 1'b1;

      if (rb_valid && !rb_ack) begin
        rb_ack <= 1'b1;
        case (rb_addr)
          8'h00: rb_rdata <= ID;
          8'h01: rb_rdata <= VERSION;
          8'h02: rb_rdata <= {20'b0, test_select, 6'b0, inject_select};
          8'h03: rb_rdata <= {20'b0, in_reset, 4'b0, pulse_usb, hold_sdram, hold_tx, hold_rx};
          8'h04: rb_rdata <= {20'b0, in_reset, 1'b0, timeout_seen, lost_seen, rx_clock_lost, locked};
          8'h05: rb_rdata <= scratch;
          default: rb_rdata <= UNMAPPED_DATA;
        endcase

        if (rb_write) begin
          case (rb_addr)
            8'h02: begin
              inject_select <= rb_wdata[1:0];
              test_select <= rb_wdata[11:8];
            end
            8'h03: begin
              hold_rx <= rb_wdata[0];
              hold_tx <= rb_wdata[1];
              hold_sdram <= rb_wdata[2];
              if (rb_wdata[3])
                usb_reset_count <= 7'(USB_RESET_CYCLES);
            end
            8'h04: begin
              if (rb_wdata[5])
                lost_seen <= rx_clock_lost;
              if (rb_wdata[6])
                timeout_seen <= bus_timeout;
            end
            8'h05: scratch <= rb_wdata;
            default: ;
          endcase
        end
      end
    end
  end

endmodule
