module rdoq_cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int SLACK = 4,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_domain_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_almost_full,
  input  logic [WIDTH-1:0] wr_data,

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

  function automatic logic [ADDR_WIDTH:0] from_gray(input logic [ADDR_WIDTH:0] value);
    logic [ADDR_WIDTH:0] result;
    result[ADDR_WIDTH] = value[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [ADDR_WIDTH:0] wr_pointer, wr_gray, rd_gray_synced, rd_pointer_seen;
  logic [ADDR_WIDTH:0] rd_pointer, rd_gray, wr_gray_synced, wr_pointer_seen;

  // write side
  logic write;

  cdc_sync_reset #(.WIDTH(ADDR_WIDTH + 1)) rd_gray_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_synced)
  );

  assign rd_pointer_seen = from_gray(rd_gray_synced);
  assign wr_ready = wr_rst_n && (wr_pointer - rd_pointer_seen) != (ADDR_WIDTH + 1)'(DEPTH);
  assign wr_almost_full = !wr_rst_n || (wr_pointer - rd_pointer_seen) >= (ADDR_WIDTH + 1)'(DEPTH - SLACK);
  assign write = wr_valid && wr_ready;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // storage
  logic fetch;
  logic [WIDTH-1:0] memory_data;

  sram_1r1w_2clk #(.DEPTH(DEPTH), .WIDTH(WIDTH)) storage (
    .wclk(wr_clk),
    .we(write),
    .waddr(wr_pointer[ADDR_WIDTH-1:0]),
    .wdata(wr_data),
    .rclk(rd_clk),
    .re(fetch),
    .raddr(rd_pointer[ADDR_WIDTH-1:0]),
    .rdata(memory_data)
  );

  // read side with a two-word prefetch
  cdc_sync_reset #(.WIDTH(ADDR_WIDTH + 1)) wr_gray_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_synced)
  );

  assign wr_pointer_seen = from_gray(wr_gray_synced);

  logic [WIDTH-1:0] held [2];
  logic [1:0] held_count;
  logic in_flight, pop;

  assign rd_valid = held_count != 0;
  assign rd_data = held[0];
  assign pop = rd_valid && rd_ready;
  assign fetch = rd_rst_n && rd_pointer != wr_pointer_seen &&
                 (2'(held_count) + 2'(in_flight) - 2'(pop)) < 2'd2;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      in_flight <= 1'b0;
      held_count <= '0;
    end else begin
      if (fetch) begin
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray <= to_gray(rd_pointer + 1'b1);
      end
      in_flight <= fetch;
      held_count <= held_count + 2'(in_flight) - 2'(pop);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop)
      held[0] <= held[1];
    // held_count + in_flight never exceeds two
    if (in_flight) begin
      if (held_count == 2'd0 || pop)
        held[0] <= memory_data;
      else
        held[1] <= memory_data;
    end
  end

endmodule
