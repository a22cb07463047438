module cdc_fifo_bank #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 1024,
  // 1: a pop frees the capture register in the same cycle
  parameter bit FAST_POP = 1'b1,
  parameter bit WRITE_LEVEL = 1'b1,
  // 1: the read pointer is decoded a cycle before the write level is formed
  parameter bit LEVEL_PIPE = 1'b0,
  parameter bit READ_LEVEL = 1'b1,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wclk,
  input  logic             wclear,
  input  logic             wen,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  output logic [AW:0]      wlevel,

  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rclear,
  input  logic             ropen,
  output logic             rvalid,
  output logic [WIDTH-1:0] rdata,
  input  logic             rpop,
  output logic [AW+1:0]    rlevel
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit is the parity of the gray bits at and above it, formed on its
  // own so that synthesis builds a shallow tree instead of a serial chain
  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    for (int i = 0; i <= AW; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // pointers have no reset and change only by one gray step or by a clear
  // while the other side is closed
  logic [AW:0] wptr;
  logic [AW:0] wptr_next;
  logic [AW:0] wptr_gray;
  logic [AW:0] wptr_gray_next;
  logic [AW:0] wptr_published;
  logic [AW:0] rptr;
  logic [AW:0] rptr_next;
  logic [AW:0] rptr_gray;
  logic [AW:0] rptr_gray_next;
  logic [AW:0] rptr_gray_synced;
  logic [AW:0] wptr_gray_synced;
  logic [AW:0] rptr_gray_wside;
  logic [AW:0] wptr_gray_rside;

  cdc_sync #(.WIDTH(AW + 1)) u_rptr_sync (.clk(wclk), .d(rptr_gray), .q(rptr_gray_synced));
  cdc_sync #(.WIDTH(AW + 1)) u_wptr_sync (.clk(rclk), .d(wptr_published), .q(wptr_gray_synced));

  // Each synchronized pointer is registered once more before its compares,
  // so the last synchronizer stage drives a single flop and may sit far from
  // the logic. The far pointer is then a cycle older, which only holds full
  // or empty a cycle longer.
  always_ff @(posedge wclk)
    rptr_gray_wside <= rptr_gray_synced;

  always_ff @(posedge rclk)
    wptr_gray_rside <= wptr_gray_synced;

  // write side
  // the pointer after the next step is kept ready in binary and gray, so one
  // incrementer serves both
  always_ff @(posedge wclk) begin
    if (wclear) begin
      wptr <= '0;
      wptr_next <= (AW+1)'(1);
      wptr_gray <= '0;
      wptr_gray_next <= to_gray((AW+1)'(1));
    end else if (wen) begin
      wptr <= wptr_next;
      wptr_next <= wptr_next + 1'b1;
      wptr_gray <= wptr_gray_next;
      wptr_gray_next <= to_gray(wptr_next + 1'b1);
    end
  end

  // full is registered from the pointer after this cycle's write, with both
  // outcomes compared ahead so that wen only picks one
  logic [AW:0] full_pattern;
  logic        full_after_write;
  logic        full_after_hold;

  assign full_pattern = {~rptr_gray_wside[AW:AW-1], rptr_gray_wside[AW-2:0]};
  assign full_after_write = wptr_gray_next == full_pattern;
  assign full_after_hold = wptr_gray == full_pattern;

  always_ff @(posedge wclk)
    wfull <= wen ? full_after_write : full_after_hold;

  if (WRITE_LEVEL && LEVEL_PIPE) begin : g_write_level_pipe
    // a staler read pointer only overstates the level
    logic [AW:0] rptr_wside;

    always_ff @(posedge wclk) begin
      rptr_wside <= from_gray(rptr_gray_wside);
      wlevel <= wptr - rptr_wside;
    end
  end else if (WRITE_LEVEL) begin : g_write_level
    always_ff @(posedge wclk)
      wlevel <= wptr - from_gray(rptr_gray_wside);
  end else begin : g_no_write_level
    assign wlevel = '0;
  end

  // writes reach the block RAM a cycle late to keep its long enable route
  // off the ready path, so the pointer is published a cycle late as well
  logic             ram_we;
  logic [AW-1:0]    ram_waddr;
  logic [WIDTH-1:0] ram_wdata;

  always_ff @(posedge wclk) begin
    ram_we <= wen;
    ram_waddr <= wptr[AW-1:0];
    ram_wdata <= wdata;
    wptr_published <= wptr_gray;
  end

  // storage
  // The memory's output register is the capture register, because the
  // block RAM clock-to-output leaves no room for routing at the link clock.
  logic read_issue;
  logic move;

  sram_1r1w_2clk #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REGISTER(1'b1)) u_ram (
    .wclk(wclk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .rclk(rclk), .re(read_issue), .raddr(rptr[AW-1:0]), .oce(move), .rdata(rdata)
  );

  // read side
  // A word waits in the block RAM output latch (held) until the capture
  // register is free. The latch keeps its value while no read is issued, so
  // the bank buffers two words without a queue.
  logic held;
  logic captured;
  logic pop;
  logic empty;
  logic empty_after_issue;
  logic empty_after_hold;

  assign pop = rpop && rvalid;
  if (FAST_POP) begin : g_fast_pop
    assign move = held && (!captured || pop);
  end else begin : g_registered_pop
    assign move = held && !captured;
  end

  assign empty_after_issue = rptr_gray_next == wptr_gray_rside;
  assign empty_after_hold = rptr_gray == wptr_gray_rside;
  assign read_issue = ropen && !empty && (!held || move);

  // a cycle late to see new words, which is the safe side
  always_ff @(posedge rclk) begin
    if (rclear)
      empty <= 1'b1;
    else
      empty <= read_issue ? empty_after_issue : empty_after_hold;
  end

  always_ff @(posedge rclk) begin
    if (rclear) begin
      rptr <= '0;
      rptr_next <= (AW+1)'(1);
      rptr_gray <= '0;
      rptr_gray_next <= to_gray((AW+1)'(1));
    end else if (read_issue) begin
      rptr <= rptr_next;
      rptr_next <= rptr_next + 1'b1;
      rptr_gray <= rptr_gray_next;
      rptr_gray_next <= to_gray(rptr_next + 1'b1);
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      held <= 1'b0;
      captured <= 1'b0;
    end else if (rclear) begin
      held <= 1'b0;
      captured <= 1'b0;
    end else begin
      if (read_issue)
        held <= 1'b1;
      else if (move)
        held <= 1'b0;
      if (move)
        captured <= 1'b1;
      else if (pop)
        captured <= 1'b0;
    end
  end

  assign rvalid = ropen && captured;

  // levels are statistics, so they are registered and a cycle late
  if (READ_LEVEL) begin : g_read_level
    logic [AW:0] ram_level;
    assign ram_level = from_gray(wptr_gray_rside) - rptr;

    always_ff @(posedge rclk)
      rlevel <= (AW+2)'(ram_level) + (AW+2)'(held) + (AW+2)'(captured);
  end else begin : g_no_read_level
    assign rlevel = '0;
  end

endmodule
