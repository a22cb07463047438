module cdc_reset_handshake #(
  parameter int SETTLE = 4
) (
  input  logic a_clk,
  input  logic a_rst_n,
  output logic a_open,
  output logic a_clear,

  input  logic b_clk,
  input  logic b_rst_n,
  output logic b_open,
  output logic b_clear
);

  logic a_request;
  logic a_release;
  logic [SETTLE:0] a_settle;
  logic b_request;
  logic b_ack;
  logic [SETTLE:0] b_settle;
  logic b_request_seen;
  logic b_ack_seen;
  logic a_request_seen;

  cdc_sync_reset #(.WIDTH(2)) u_to_a (
    .clk(a_clk), .rst_n(a_rst_n),
    .d({b_request, b_ack}), .q({b_request_seen, b_ack_seen})
  );

  cdc_sync_reset #(.WIDTH(1)) u_to_b (
    .clk(b_clk), .rst_n(b_rst_n),
    .d(a_request), .q(a_request_seen)
  );

  // side a leads every flush, whichever side was reset
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_request <= 1'b1;
      a_release <= 1'b0;
    end else if (a_request) begin
      if (b_ack_seen) begin
        a_request <= 1'b0;
        a_release <= 1'b1;
      end
    end else if (a_release) begin
      if (b_request_seen) begin
        a_request <= 1'b1;
        a_release <= 1'b0;
      end else if (!b_ack_seen) begin
        a_release <= 1'b0;
      end
    end else if (b_request_seen) begin
      a_request <= 1'b1;
    end
  end

  // pointers on side a are zeroed only once side b has closed
  assign a_clear = a_request & b_ack_seen;

  // settle counts as a shift of ones, which needs no adder
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n)
      a_settle <= '0;
    else if (a_request || a_release || b_request_seen)
      a_settle <= '0;
    else
      a_settle <= {a_settle[SETTLE-1:0], 1'b1};
  end

  assign a_open = a_settle[SETTLE] && !b_request_seen;

  // b_request falls one cycle before b_ack rises, so a never sees a stale request
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_request <= 1'b1;
      b_ack <= 1'b0;
    end else begin
      if (a_request_seen)
        b_request <= 1'b0;
      if (!a_request_seen)
        b_ack <= 1'b0;
      else if (!b_request)
        b_ack <= 1'b1;
    end
  end

  assign b_clear = a_request_seen;

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n)
      b_settle <= '0;
    else if (b_request || b_ack || a_request_seen)
      b_settle <= '0;
    else
      b_settle <= {b_settle[SETTLE-1:0], 1'b1};
  end

  assign b_open = b_settle[SETTLE] && !a_request_seen;

endmodule
