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

  // tx-side registers, one access at a time through a toggle handshake
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        tx_access,
  output logic        tx_write,
  output logic [7:0]  tx_addr,
  output logic [31:0] tx_wdata,
  input  logic [31:0] tx_rdata
);

  // both sides of the handshake are emptied by a reset of either domain
  logic core_open;
  logic core_clear;
  logic tx_open;
  logic tx_clear;

  cdc_reset_handshake #(.SETTLE(4)) u_handshake (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_open(core_open), .a_clear(core_clear),
    .b_clk(tx_clk), .b_rst_n(tx_rst_n), .b_open(tx_open), .b_clear(tx_clear)
  );

  // Each request toggles request, and the tx side toggles answer_toggle back
  // once it has written answer. The request registers change only while no
  // request is outstanding, and answer only when a request arrives, so each
  // bus is stable from its toggle until the far side has captured it.
  logic        request;
  logic        request_write;
  logic [2:0]  request_addr;
  logic [15:0] request_wdata;
  logic        answer_toggle;
  logic [31:0] answer;
  logic        request_seen;
  logic        answer_seen;

  cdc_sync #(.WIDTH(1)) u_request_sync (.clk(tx_clk), .d(request), .q(request_seen));
  cdc_sync #(.WIDTH(1)) u_answer_sync (.clk(core_clk), .d(answer_toggle), .q(answer_seen));

  // core side
  typedef enum logic [1:0] {IDLE, WAIT_ANSWER, REPLY, GAP} state_t;
  state_t      state;
  logic [6:0]  wait_count;
  logic        local_hit;
  logic        remote_hit;
  logic        outstanding;
  logic        issue;
  logic        answered;
  logic [31:0] answer_core;

  assign local_hit = rb_addr == 8'h00;
  assign remote_hit = rb_addr >= 8'h01 && rb_addr <= 8'h05;
  assign outstanding = request != answer_seen;
  assign issue = state == IDLE && rb_valid && remote_hit && core_open && !outstanding;
  assign answered = state == WAIT_ANSWER && core_open && !outstanding;

  // the request toggle is cleared only by the flush, so a core reset alone
  // never looks like a new request to the tx side
  always_ff @(posedge core_clk) begin
    if (core_clear)
      request <= 1'b0;
    else if (issue)
      request <= ~request;
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      request_write <= rb_write;
      request_addr <= rb_addr[2:0];
      request_wdata <= rb_wdata[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (answered)
      answer_core <= answer;
  end

  // a tx domain in reset or without a clock answers nothing, so the access
  // ends after a timeout with the unmapped value
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      rb_ack <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (rb_valid && local_hit) begin
            rb_ack <= 1'b1;
            rb_rdata <= rb_write ? '0 : status;
            state <= GAP;
          end else if (rb_valid && !remote_hit) begin
            rb_ack <= 1'b1;
            rb_rdata <= UNMAPPED_DATA;
            state <= GAP;
          end else if (issue) begin
            wait_count <= '0;
            state <= WAIT_ANSWER;
          end else if (rb_valid && wait_count == 7'(TIMEOUT)) begin
            rb_ack <= 1'b1;
            rb_rdata <= UNMAPPED_DATA;
            state <= GAP;
          end else if (rb_valid) begin
            wait_count <= wait_count + 1'b1;
          end
        end

        WAIT_ANSWER: begin
          wait_count <= wait_count + 1'b1;
          if (answered) begin
            state <= REPLY;
          end else if (!core_open || wait_count == 7'(TIMEOUT)) begin
            rb_ack <= 1'b1;
            rb_rdata <= UNMAPPED_DATA;
            state <= GAP;
          end
        end

        REPLY: begin
          rb_ack <= 1'b1;
          rb_rdata <= answer_core;
          state <= GAP;
        end

        default: begin
          wait_count <= '0;
          state <= IDLE;
        end
      endcase
    end
  end

  // tx side
  // A request that arrives while the tx side is not open waits, and one left
  // over from before a flush is cleared with the flush.
  logic       request_last;
  logic       arrived;
  logic       access;
  logic       taken_write;
  logic [2:0] taken_addr;
  logic [15:0] taken_wdata;

  assign arrived = tx_open && request_seen != request_last;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n)
      access <= 1'b0;
    else
      access <= arrived;
  end

  // like the request toggle, these are cleared only by the flush, since an
  // answer toggle that a tx reset moved could complete an access in flight
  always_ff @(posedge tx_clk) begin
    if (tx_clear) begin
      request_last <= 1'b0;
      answer_toggle <= 1'b0;
    end else begin
      if (arrived)
        request_last <= request_seen;
      if (access)
        answer_toggle <= request_last;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (arrived) begin
      taken_write <= request_write;
      taken_addr <= request_addr;
      taken_wdata <= request_wdata;
    end
    if (access)
      answer <= tx_rdata;
  end

  assign tx_access = access;
  assign tx_write = taken_write;
  assign tx_addr = {5'b0, taken_addr};
  assign tx_wdata = {16'b0, taken_wdata};

endmodule
