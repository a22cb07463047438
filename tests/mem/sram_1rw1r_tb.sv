`timescale 1ns / 1ps

module sram_1rw1r_tb;

  parameter int DEPTH = 64;
  parameter int WIDTH = 18;
  parameter int CYCLES = 20000;
  // 1: the view must return x where the value is undefined (asic view, four-state run)
  parameter bit X_ON_HAZARD = 1'b0;

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam real PERIOD = 10.0;

  // what a read must return
  localparam int SKIP = 0, VALUE = 1, UNKNOWN = 2;

  logic clk = 0;
  logic we_a = 0;
  logic [ADDR_WIDTH-1:0] addr_a = 0, addr_b = 0;
  logic [WIDTH-1:0] wdata_a = 0;
  logic [WIDTH-1:0] rdata_a, rdata_b;

  always #(PERIOD / 2) clk = ~clk;

  sram_1rw1r #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .clk, .we_a, .addr_a, .wdata_a, .rdata_a, .addr_b, .rdata_b);

  // reference contents
  logic [WIDTH-1:0] model [DEPTH];
  logic             known [DEPTH];

  int passed = 0, failed = 0, skipped = 0;
  int reads_a = 0, reads_b = 0, after_write_a = 0, after_write_b = 0;
  int same_address = 0, collisions = 0, writes_a = 0, held = 0;

  logic [WIDTH-1:0] expected_a, expected_b;
  int mode_a = SKIP, mode_b = SKIP;
  logic [ADDR_WIDTH-1:0] last_written = 0;
  logic was_written = 0;
  int cycle;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] value;
    for (int i = 0; i < WIDTH; i += 32)
      value[i +: 32] = $urandom;
    return value[WIDTH-1:0];
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] random_address();
    return ADDR_WIDTH'($urandom % DEPTH);
  endfunction

  task automatic check(input string what, input logic [WIDTH-1:0] got,
                       input logic [WIDTH-1:0] expected, input int mode);
    if (mode == SKIP) begin
      skipped++;
    end else if (mode == VALUE ? got === expected : got === 'x) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10 && mode == VALUE)
        $display("%s at %t: got %h expected %h", what, $realtime, got, expected);
      else if (failed < 10)
        $display("%s at %t: got %h expected x", what, $realtime, got);
    end
  endtask

  initial begin
    for (int i = 0; i < DEPTH; i++)
      known[i] = 0;

    repeat (2) @(posedge clk);
    for (cycle = 0; cycle < CYCLES; cycle++) begin

      // stimulus, with addresses drawn so that the orderings of interest occur often
      @(negedge clk);
      we_a = ($urandom % 3) == 0;
      wdata_a = random_word();
      addr_a = ($urandom % 4) == 0 ? last_written : random_address();
      case ($urandom % 4)
        0: addr_b = addr_a;
        1: addr_b = last_written;
        default: addr_b = random_address();
      endcase

      // previous read still held after the inputs change
      #(PERIOD / 2 - 0.1);
      if (cycle > 0) begin
        check("port a changed before the next edge", rdata_a, expected_a, mode_a);
        check("port b changed before the next edge", rdata_b, expected_b, mode_b);
        held++;
      end

      // reference at the sampling edge
      @(posedge clk);
      expected_a = model[addr_a];
      expected_b = model[addr_b];
      if (we_a) begin
        mode_a = X_ON_HAZARD ? UNKNOWN : SKIP;
        writes_a++;
      end else if (known[addr_a]) begin
        mode_a = VALUE;
        reads_a++;
        if (was_written && addr_a == last_written)
          after_write_a++;
      end else begin
        mode_a = SKIP;
      end
      if (we_a && addr_b == addr_a) begin
        mode_b = X_ON_HAZARD ? UNKNOWN : SKIP;
        collisions++;
      end else if (known[addr_b]) begin
        mode_b = VALUE;
        reads_b++;
        if (was_written && addr_b == last_written)
          after_write_b++;
        if (!we_a && addr_b == addr_a && known[addr_a])
          same_address++;
      end else begin
        mode_b = SKIP;
      end
      was_written = we_a;
      if (we_a) begin
        model[addr_a] = wdata_a;
        known[addr_a] = 1;
        last_written = addr_a;
      end

      // data one edge after the address
      #0.1;
      check("port a read", rdata_a, expected_a, mode_a);
      check("port b read", rdata_b, expected_b, mode_b);
    end

    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    $display("port a reads %0d, writes %0d, reads after a write %0d", reads_a, writes_a,
             after_write_a);
    $display("port b reads %0d, reads after a write %0d, same address as port a %0d, collisions %0d",
             reads_b, after_write_b, same_address, collisions);
    if (failed != 0)
      $fatal(1, "sram_1rw1r test failed");
    if (reads_a < CYCLES / 4 || reads_b < CYCLES / 4 || held < CYCLES - 1 ||
        after_write_a < CYCLES / 50 || after_write_b < CYCLES / 50 ||
        same_address < CYCLES / 50 || collisions < CYCLES / 50)
      $fatal(1, "sram_1rw1r test too thin");
    $finish;
  end

endmodule
