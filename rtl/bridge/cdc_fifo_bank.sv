module cdc_fifo_bank #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 1024,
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

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // pointers have no reset and change only by one gray step or by a clear
  // while the other side is closed
  logic [AW:0] wptr;
  logic [AW:0] wptr_gray;
  logic [AW:0] wptr_gray_ahead;
  logic [AW:0] wptr_published;
  logic [AW:0] rptr;
  logic [AW:0] rptr_gray;
  logic [AW:0] rptr_gray_ahead;
  logic [AW:0] rptr_gray_wside;
  logic [AW:0] wptr_gray_rside;

  cdc_sync #(.WIDTH(AW + 1)) u_rptr_sync (.clk(wclk), .d(rptr_gray), .q(rptr_gray_wside));
  cdc_sync #(.WIDTH(AW + 1)) u_wptr_sync (.clk(rclk), .d(wptr_published), .q(wptr_gray_rside));

  // write side
  // the gray code of the pointer after the next step is kept ready
  always_ff @(posedge wclk) begin
    if (wclear) begin
      wptr <= '0;
      wptr_gray <= '0;
      wptr_gray_ahead <= to_gray((AW+1)'(1));
    end else if (wen) begin
      wptr <= wptr + 1'b1;
      wptr_gray <= wptr_gray_ahead;
      wptr_gray_ahead <= to_gray(wptr + 2'd2);
    end
  end

  // full is registered from the pointer after this cycle's write, with both
  // outcomes compared ahead so that wen only picks one
  logic [AW:0] full_pattern;
  logic        full_after_write;
  logic        full_after_hold;

  assign full_pattern = {~rptr_gray_wside[AW:AW-1], rptr_gray_wside[AW-2:0]};
  assign full_after_write = wptr_gray_ahead == full_pattern;
  assign full_after_hold = wptr_gray == full_pattern;

  always_ff @(posedge wclk) begin
    wfull <= wen ? full_after_write : full_after_hold;
    wlevel <= wptr - from_gray(rptr_gray_wside);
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
  logic             read_issue;
  logic [WIDTH-1:0] ram_data;

  sram_1r1w_2clk #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_ram (
    .wclk(wclk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .rclk(rclk), .re(read_issue), .raddr(rptr[AW-1:0]), .rdata(ram_data)
  );

  // read side prefetch queue
  logic [WIDTH-1:0] queue [4];
  logic [2:0]       count;
  logic [1:0]       head;
  logic             inflight;
  logic             captured;
  logic [WIDTH-1:0] capture;
  logic             empty;
  logic             empty_after_issue;
  logic             empty_after_hold;

  assign empty_after_issue = rptr_gray_ahead == wptr_gray_rside;
  assign empty_after_hold = rptr_gray == wptr_gray_rside;
  assign read_issue = ropen && !empty && (count + inflight + captured < 3'd4);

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
      rptr_gray <= '0;
      rptr_gray_ahead <= to_gray((AW+1)'(1));
    end else if (read_issue) begin
      rptr <= rptr + 1'b1;
      rptr_gray <= rptr_gray_ahead;
      rptr_gray_ahead <= to_gray(rptr + 2'd2);
    end
  end

  logic pop;
  assign pop = rpop && rvalid;

  // the block RAM output goes straight into a capture register, because
  // its clock-to-output leaves no room for logic at the link clock
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      count <= '0;
      head <= '0;
      inflight <= 1'b0;
      captured <= 1'b0;
    end else if (rclear) begin
      count <= '0;
      head <= '0;
      inflight <= 1'b0;
      captured <= 1'b0;
    end else begin
      inflight <= read_issue;
      captured <= inflight;
      count <= count + captured - pop;
      if (pop)
        head <= head + 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    capture <= ram_data;
    if (captured)
      queue[head + count[1:0]] <= capture;
  end

  assign rvalid = ropen && (count != 0);
  assign rdata = queue[head];
  // levels are statistics, so they are registered and a cycle late
  logic [AW:0] ram_level;
  assign ram_level = from_gray(wptr_gray_rside) - rptr;

  always_ff @(posedge rclk)
    rlevel <= ram_level + (AW+2)'(count) + (AW+2)'(inflight) + (AW+2)'(captured);

endmodule
