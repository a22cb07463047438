module rdoq_tx_control
  import rdoq_pkg::*;
#(
  parameter int PREAMBLE = PREAMBLE_WORDS,
  parameter int INTERVAL = BURST_INTERVAL,
  parameter logic [15:0] CLOSE_IDLE_RESET = 16'd128
) (
  input  logic         tx_sclk,
  input  logic         tx_rst_n,
  input  logic         tx_pll_lock,
  input  logic         started,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cand0_valid,
  output logic         cand0_ready,
  input  logic [71:0]  cand0_word,
  input  logic         cand1_valid,
  output logic         cand1_ready,
  input  logic [71:0]  cand1_word,

  output logic [63:0]  link_word,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  logic        running;
  logic [1:0]  block_sent;
  logic        error_sent;
  logic        marker_sent;
  logic [15:0] close_idle;

  rdoq_tx_framer #(.PREAMBLE(PREAMBLE), .INTERVAL(INTERVAL)) u_framer (
    .clk(tx_sclk), .rst_n(tx_rst_n),
    .cand_valid({cand1_valid, cand0_valid}), .cand_ready({cand1_ready, cand0_ready}),
    .cand_word({cand1_word, cand0_word}),
    .close_idle(close_idle), .link_word(link_word), .running(running),
    .block_sent(block_sent), .error_sent(error_sent), .marker_sent(marker_sent)
  );

  // tx-side counters and settings
  logic [31:0] blocks [2];
  logic [31:0] markers;
  logic [31:0] error_blocks;
  logic        tx_access;
  logic        tx_write;
  logic [7:0]  tx_addr;
  logic [31:0] tx_wdata;
  logic [31:0] tx_rdata;

  always_ff @(posedge tx_sclk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      blocks[0] <= '0;
      blocks[1] <= '0;
      markers <= '0;
      error_blocks <= '0;
      close_idle <= CLOSE_IDLE_RESET;
    end else begin
      blocks[0] <= blocks[0] + block_sent[0];
      blocks[1] <= blocks[1] + block_sent[1];
      markers <= markers + marker_sent;
      error_blocks <= error_blocks + error_sent;
      if (tx_access && tx_write && tx_addr == 8'h01)
        close_idle <= tx_wdata[15:0];
    end
  end

  always_comb begin
    case (tx_addr)
      8'h01: tx_rdata = {16'b0, close_idle};
      8'h02: tx_rdata = blocks[0];
      8'h03: tx_rdata = blocks[1];
      8'h04: tx_rdata = markers;
      8'h05: tx_rdata = error_blocks;
      default: tx_rdata = UNMAPPED_DATA;
    endcase
  end

  // status answered in the core domain, so it reads even without a tx clock
  logic lock_seen;
  logic running_seen;

  cdc_sync_reset #(.WIDTH(2)) u_status_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d({tx_pll_lock, running}), .q({lock_seen, running_seen})
  );

  rdoq_tx_regs u_regs (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata),
    .status({29'b0, running_seen, started, lock_seen}),
    .tx_clk(tx_sclk), .tx_rst_n(tx_rst_n),
    .tx_access(tx_access), .tx_write(tx_write), .tx_addr(tx_addr), .tx_wdata(tx_wdata),
    .tx_rdata(tx_rdata)
  );

endmodule
