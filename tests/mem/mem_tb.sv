`timescale 1ns / 1ps

module mem_tb;

  parameter int DEPTH = 1024;
  parameter int WIDTH = 72;
  // 0 one clock, 1 two clocks, 2 narrow write and wide read, 3 wide write and
  // narrow read, 4 the PDPW16KD model alone
  parameter int KIND = 0;
  // 1: the output register is on and oce is driven at random
  parameter bit OUTREG = 1'b0;
  parameter int CYCLES = 20000;

  localparam int WRITE_WORDS = KIND == 3 ? 2 : 1;
  localparam int READ_WORDS = KIND == 2 ? 2 : 1;
  localparam int WADDR_WIDTH = $clog2(DEPTH / WRITE_WORDS);
  localparam int RADDR_WIDTH = $clog2(DEPTH / READ_WORDS);
  localparam real WRITE_PERIOD = 10.0;
  localparam real READ_PERIOD = KIND == 0 || KIND == 4 ? 10.0 : 7.3;

  logic wclk = 0, rclk = 0;
  logic we = 0, re = 0, oce = 1;
  logic [WADDR_WIDTH-1:0] waddr = 0;
  logic [RADDR_WIDTH-1:0] raddr = 0;
  logic [WRITE_WORDS*WIDTH-1:0] wdata = 0;
  logic [READ_WORDS*WIDTH-1:0] rdata;

  always #(WRITE_PERIOD / 2) wclk = ~wclk;
  if (KIND == 0 || KIND == 4) begin : g_one_clock
    assign rclk = wclk;
  end else begin : g_two_clocks
    always #(READ_PERIOD / 2) rclk = ~rclk;
  end

`ifdef NETLIST
  // a synthesized netlist carries its parameters in its own body
  `define MEM_PARAMS
  `define MIXED_PARAMS
`else
  `define MEM_PARAMS #(.DEPTH(DEPTH), .WIDTH(WIDTH), .OUTPUT_REGISTER(OUTREG))
  `define MIXED_PARAMS #(.DEPTH(DEPTH), .WIDTH(WIDTH), .WRITE_WORDS(WRITE_WORDS), .READ_WORDS(READ_WORDS))
`endif

  if (KIND == 0) begin : g_single
    if (OUTREG) begin : g_outreg
      sram_1r1w `MEM_PARAMS dut (
        .clk(wclk), .we, .waddr, .wdata, .re, .raddr, .oce, .rdata);
    end else begin : g_plain
      sram_1r1w `MEM_PARAMS dut (
        .clk(wclk), .we, .waddr, .wdata, .re, .raddr, .rdata);
    end
  end else if (KIND == 1) begin : g_dual
    if (OUTREG) begin : g_outreg
      sram_1r1w_2clk `MEM_PARAMS dut (
        .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .oce, .rdata);
    end else begin : g_plain
      sram_1r1w_2clk `MEM_PARAMS dut (
        .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .rdata);
    end
  end else if (KIND == 4) begin : g_pdpw
    pdpw_ram dut (.clk(wclk), .we, .waddr, .wdata, .re, .raddr, .rdata);
  end else begin : g_mixed
    sram_1r1w_2clk_mixed `MIXED_PARAMS dut (
      .wclk, .we, .waddr, .wdata, .rclk, .re, .raddr, .rdata);
  end

  // reference contents and the time each word was last written
  logic [WIDTH-1:0] model [DEPTH];
  logic             known [DEPTH];
  realtime          written_at [DEPTH];
  int passed = 0, failed = 0, skipped = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] value;
    for (int i = 0; i < WIDTH; i += 32)
      value[i +: 32] = $urandom;
    return value[WIDTH-1:0];
  endfunction

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      known[i] = 0;
      written_at[i] = 0;
    end
  end

  // write side
  initial begin
    repeat (2) @(posedge wclk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge wclk);
      we <= ($urandom % 4) != 0;
      waddr <= WADDR_WIDTH'($urandom);
      for (int w = 0; w < WRITE_WORDS; w++)
        wdata[w*WIDTH +: WIDTH] <= random_word();
      @(posedge wclk);
      if (we) begin
        for (int w = 0; w < WRITE_WORDS; w++) begin
          model[waddr * WRITE_WORDS + w] = wdata[w*WIDTH +: WIDTH];
          known[waddr * WRITE_WORDS + w] = 1;
          written_at[waddr * WRITE_WORDS + w] = $realtime;
        end
      end
    end
    @(negedge wclk);
    we <= 0;
  end

  // read side, checked just after the edge that samples the read
  logic [READ_WORDS*WIDTH-1:0] previous;
  realtime                     read_at;

  // with the output register, the words in the read latch and in the output
  // register as the reference sees them, and which of them are known
  logic [READ_WORDS*WIDTH-1:0] latch_word = 0, out_word = 0;
  logic [READ_WORDS-1:0]       latch_known = 0, out_known = 0;

  initial begin
    repeat (3) @(posedge rclk);
    forever begin
      @(negedge rclk);
      re <= ($urandom % 3) != 0;
      raddr <= RADDR_WIDTH'($urandom);
      oce <= OUTREG ? ($urandom % 4) != 0 : 1'b1;
      previous = rdata;
      @(posedge rclk);
      read_at = $realtime;
      #0.1;
      if (OUTREG) begin
        if (oce) begin
          out_word = latch_word;
          out_known = latch_known;
        end
        if (re) begin
          for (int w = 0; w < READ_WORDS; w++) begin
            automatic int index = raddr * READ_WORDS + w;
            latch_word[w*WIDTH +: WIDTH] = model[index];
            latch_known[w] = known[index] && written_at[index] <= read_at - WRITE_PERIOD;
          end
        end
        for (int w = 0; w < READ_WORDS; w++) begin
          if (!out_known[w]) begin
            skipped++;
          end else if (rdata[w*WIDTH +: WIDTH] === out_word[w*WIDTH +: WIDTH]) begin
            passed++;
          end else begin
            failed++;
            if (failed < 10)
              $display("output register mismatch at %t: got %h expected %h (re %b, oce %b)",
                       read_at, rdata[w*WIDTH +: WIDTH], out_word[w*WIDTH +: WIDTH], re, oce);
          end
        end
      end else if (!re) begin
        if (rdata === previous) begin
          passed++;
        end else begin
          failed++;
          if (failed < 10)
            $display("read data changed while idle: %h to %h", previous, rdata);
        end
      end else begin
        for (int w = 0; w < READ_WORDS; w++) begin
          automatic int index = raddr * READ_WORDS + w;
          if (!known[index] || written_at[index] > read_at - WRITE_PERIOD) begin
            skipped++;
          end else if (rdata[w*WIDTH +: WIDTH] === model[index]) begin
            passed++;
          end else begin
            failed++;
            if (failed < 10)
              $display("mismatch at %0d: got %h expected %h", index,
                       rdata[w*WIDTH +: WIDTH], model[index]);
          end
        end
      end
    end
  end

  initial begin
    #(WRITE_PERIOD * (CYCLES + 20));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < CYCLES / 4)
      $fatal(1, "memory test failed (%0d checks skipped)", skipped);
    $finish;
  end

endmodule
