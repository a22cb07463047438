module rdoq_tx_regs
  import rdoq_pkg::*;
#(
  parameter int TIMEOUT = 64
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  input  logic [31:0] status,

  // tx-side registers, reached through a four-phase request
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        tx_access,
  output logic        tx_write,
  output logic [7:0]  tx_addr,
  output logic [31:0] tx_wdata,
  input  logic [31:0] tx_rdata
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack;
  logic        ack_seen;
  logic        request_seen;
  logic [31:0] tx_rdata_held;

  typedef enum logic [1:0] {IDLE, WAIT_ACK, WAIT_DROP, GAP} state_t;
  state_t state;
  logic [6:0] wait_count;
  logic       local_hit;
  logic       remote_hit;

  assign local_hit = rb_addr == 8'h00;
  assign remote_hit = rb_addr >= 8'h01 && rb_addr <= 8'h05;

  cdc_sync_reset #(.WIDTH(1)) u_ack_sync (.clk(core_clk), .rst_n(core_rst_n), .d(ack), .q(ack_seen));
  cdc_sync_reset #(.WIDTH(1)) u_request_sync (.clk(tx_clk), .rst_n(tx_rst_n), .d(request), .q(request_seen));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      wait_count <= '0;
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= 1'b0;
      wait_count <= wait_count + 1'b1;
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (rb_valid && local_hit) begin
            rb_ack <= 1'b1;
            rb_rdata <= rb_write ? '0 : status;
            state <= GAP;
          end else if (rb_valid && remote_hit && !ack_seen) begin
            request <= 1'b1;
            request_write <= rb_write;
            request_addr <= rb_addr;
            request_wdata <= rb_wdata;
            state <= WAIT_ACK;
          end else if (rb_valid && !remote_hit) begin
            rb_ack <= 1'b1;
            rb_rdata <= UNMAPPED_DATA;
            state <= GAP;
          end
        end

        // a tx domain in reset or without a clock answers nothing, so the
        // access ends after a timeout with the unmapped value
        WAIT_ACK: begin
          if (ack_seen || wait_count == 7'(TIMEOUT)) begin
            rb_ack <= 1'b1;
            rb_rdata <= ack_seen ? tx_rdata_held : UNMAPPED_DATA;
            request <= 1'b0;
            wait_count <= '0;
            state <= WAIT_DROP;
          end
        end

        WAIT_DROP: begin
          if (!ack_seen || wait_count == 7'(TIMEOUT))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the held read value is written with ack and stays put until the next
  // request, so the core side samples it as a stable bus
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      ack <= 1'b0;
      tx_rdata_held <= '0;
    end else if (request_seen && !ack) begin
      ack <= 1'b1;
      tx_rdata_held <= tx_rdata;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  assign tx_access = request_seen && !ack;
  assign tx_write = request_write;
  assign tx_addr = request_addr;
  assign tx_wdata = request_wdata;

endmodule
