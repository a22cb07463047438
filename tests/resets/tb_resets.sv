`timescale 1ns/1ps
module tb_resets;

  logic clk_core = 0, rx_sclk = 0, tx_sclk = 0, clk_sdram = 0, clk_usb = 0;
  logic rx_running = 1;

  always #9.259 clk_core = ~clk_core;
  always #4.167 if (rx_running) rx_sclk = ~rx_sclk;
  always #4.166 tx_sclk = ~tx_sclk;
  always #4.0 clk_sdram = ~clk_sdram;
  always #5.0 clk_usb = ~clk_usb;

  logic reset_n = 0;
  logic core_locked = 1, tx_locked = 1, sdram_locked = 1, usb_locked = 1;
  logic rx_clock_lost = 0, hold_rx = 0, hold_tx = 0, hold_sdram = 0, pulse_usb = 0;
  logic core_rst_n, rx_rst_n, tx_rst_n, sdram_rst_n, usb_rst_n;
  logic [3:0] in_reset;

  rdoq_reset_block dut (
    .reset_n, .clk_core, .rx_sclk, .tx_sclk, .clk_sdram, .clk_usb,
    .core_locked, .tx_locked, .sdram_locked, .usb_locked,
    .rx_clock_lost, .hold_rx, .hold_tx, .hold_sdram, .pulse_usb,
    .core_rst_n, .rx_rst_n, .tx_rst_n, .sdram_rst_n, .usb_rst_n, .in_reset
  );

  int errors = 0;
  bit plant = $test$plusargs("plant");

  // releases must come on a rising edge of the domain's own clock
  always @(posedge rx_rst_n) if (!rx_sclk) begin $display("FAIL rx released off its clock edge"); errors++; end
  always @(posedge tx_rst_n) if (!tx_sclk) begin $display("FAIL tx released off its clock edge"); errors++; end
  always @(posedge sdram_rst_n) if (!clk_sdram) begin $display("FAIL sdram released off its clock edge"); errors++; end
  always @(posedge usb_rst_n) if (!clk_usb) begin $display("FAIL usb released off its clock edge"); errors++; end
  always @(posedge core_rst_n) if (!clk_core) begin $display("FAIL core released off its clock edge"); errors++; end

  task automatic expect_state(input logic [4:0] released, input string what);
    logic [4:0] state;
    state = {usb_rst_n, sdram_rst_n, tx_rst_n, rx_rst_n, core_rst_n};
    if (plant && what == "all released")
      released = ~released;
    if (state !== released) begin
      $display("FAIL %s: usb sdram tx rx core = %b, expected %b", what, state, released);
      errors++;
    end
  endtask

  initial begin
    #1;
    expect_state(5'b00000, "board reset");
    #200 reset_n = 1;
    #200 expect_state(5'b11111, "all released");

    // each request resets its own domain alone, asserted at once
    hold_rx = 1;
    #1 expect_state(5'b11101, "rx hold, asserted asynchronously");
    #100 hold_rx = 0;
    #100 expect_state(5'b11111, "rx released");

    hold_tx = 1;
    #1 expect_state(5'b11011, "tx hold");
    #100 hold_tx = 0;
    #100 hold_sdram = 1;
    #1 expect_state(5'b10111, "sdram hold");
    #100 hold_sdram = 0;
    #100 pulse_usb = 1;
    #1 expect_state(5'b01111, "usb pulse");
    #100 pulse_usb = 0;
    #100 expect_state(5'b11111, "all back");

    // pll loss
    tx_locked = 0;
    #1 expect_state(5'b11011, "tx pll lost");
    #100 tx_locked = 1;
    #100 core_locked = 0;
    #1 expect_state(5'b11110, "core pll lost");
    #100 core_locked = 1;
    #200 expect_state(5'b11111, "after pll loss");

    // a stopped rx clock holds the rx reset until edges return
    rx_running = 0;
    rx_clock_lost = 1;
    #1 expect_state(5'b11101, "rx clock lost");
    #500 rx_clock_lost = 0;
    #200 expect_state(5'b11101, "rx held while its clock is stopped");
    rx_running = 1;
    #100 expect_state(5'b11111, "rx released when edges return");

    // status seen in the core
    hold_sdram = 1;
    #100 if (in_reset !== 4'b0100) begin $display("FAIL in_reset %b", in_reset); errors++; end
    hold_sdram = 0;

    #100;
    if (errors == 0)
      $display("PASS reset block");
    else
      $display("FAIL reset block, %0d errors", errors);
    $finish;
  end

endmodule
