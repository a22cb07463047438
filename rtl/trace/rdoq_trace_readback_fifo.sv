module rdoq_trace_readback_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 64,
  parameter int SLACK = 36,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_domain_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_room,

  input  logic             rd_clk,
  input  logic             rd_domain_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  // both sides held in reset, seen in each clock
  output logic             wr_rst_n,
  output logic             rd_rst_n
);

  // A reset of either domain resets both sides at once and each side leaves
  // reset in its own clock, so no pointer survives on one side alone.
  logic both_rst_n;

  assign both_rst_n = wr_domain_rst_n & rd_domain_rst_n;

  reset_sync #(.STAGES(3)) wr_reset (.clk(wr_clk), .arst_n(both_rst_n), .rst_n(wr_rst_n));
  reset_sync #(.STAGES(3)) rd_reset (.clk(rd_clk), .arst_n(both_rst_n), .rst_n(rd_rst_n));

  function automatic logic [ADDR_WIDTH:0] to_gray(input logic [ADDR_WIDTH:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit is the parity of the gray bits at and above it, formed on its
  // own so that synthesis builds a shallow tree instead of a serial chain
  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] value);
    logic [ADDR_WIDTH:0] result;
    for (int i = 0; i <= ADDR_WIDTH; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // distributed ram, written in wr_clk and read without a clock
  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_WIDTH:0] wr_pointer, wr_gray, rd_gray_synced, rd_pointer_seen;
  logic [ADDR_WIDTH:0] rd_pointer, rd_gray, wr_gray_synced;

  // write side
  // The fill level and both flags are registered in two steps, so they lag
  // the writes by up to three words. The thresholds allow for that, and the
  // write enable sees only the full flop.
  localparam int LAG = 3;

  logic write, full;
  logic [ADDR_WIDTH:0] used;

  assign write = wr_valid && !full;

  cdc_sync_reset #(.WIDTH(ADDR_WIDTH + 1)) rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_synced)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      rd_pointer_seen <= '0;
      used <= '0;
      full <= 1'b1;
      wr_room <= 1'b0;
    end else begin
      if (write) begin
        wr_pointer <= wr_pointer + 1'b1;
        wr_gray <= to_gray(wr_pointer + 1'b1);
      end
      rd_pointer_seen <= from_gray(rd_gray_synced);
      used <= wr_pointer - rd_pointer_seen;
      full <= used > (ADDR_WIDTH + 1)'(DEPTH - LAG);
      wr_room <= used <= (ADDR_WIDTH + 1)'(DEPTH - SLACK - LAG);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write)
      memory[wr_pointer[ADDR_WIDTH-1:0]] <= wr_data;
  end

`ifndef SYNTHESIS
  // words offered to a closed fifo are dropped by design, to a full one never
  logic opened;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)
      opened <= 1'b0;
    else
      opened <= 1'b1;
  end

  always_ff @(posedge wr_clk) begin
    if (opened && wr_valid && full)
      $error("rdoq_trace_readback_fifo: word written while full");
  end
`endif

  // read side, one output register
  // The word at the read pointer was written at least two read clocks before
  // its pointer step is seen here, so the ram output is stable when sampled.
  logic fetch;

  cdc_sync_reset #(.WIDTH(ADDR_WIDTH + 1)) wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_synced)
  );

  assign fetch = rd_gray != wr_gray_synced && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray <= to_gray(rd_pointer + 1'b1);
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch)
      rd_data <= memory[rd_pointer[ADDR_WIDTH-1:0]];
  end

endmodule
