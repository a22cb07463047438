`timescale 1ns/1ps
module tb_regs;

  logic clk = 0, rst_n = 0;

  always #9.259 clk = ~clk;

  // bus master side
  logic valid = 0, write = 0, ack;
  logic [15:0] addr = 0;
  logic [31:0] wdata = 0, rdata;
  logic [11:0] target_valid, target_ack;
  logic target_write, timeout;
  logic [15:0] target_addr;
  logic [31:0] target_wdata;
  logic [31:0] target_rdata [12];

  rdoq_reg_decoder decoder (
    .clk, .rst_n, .valid, .write, .addr, .wdata, .ack, .rdata,
    .target_valid, .target_write, .target_addr, .target_wdata, .target_ack, .target_rdata,
    .timeout
  );

  logic [1:0] inject_select;
  logic [3:0] test_select;
  logic hold_rx, hold_tx, hold_sdram, pulse_usb;
  logic [3:0] in_reset = 4'b0000;

  rdoq_global_regs global_regs (
    .clk, .rst_n,
    .rb_valid(target_valid[0]), .rb_write(target_write), .rb_addr(target_addr[7:0]), .rb_wdata(target_wdata),
    .rb_ack(target_ack[0]), .rb_rdata(target_rdata[0]),
    .core_locked(1'b1), .tx_locked(1'b1), .sdram_locked(1'b0), .usb_locked(1'b1),
    .rx_clock_lost(1'b0), .in_reset, .bus_timeout(timeout),
    .inject_select, .test_select, .hold_rx, .hold_tx, .hold_sdram, .pulse_usb
  );

  logic [11:0] in_high_water [2];
  logic [11:0] out_high_water [2];
  logic [1:0] high_water_clear;

  assign in_high_water[0] = 12'h123;
  assign in_high_water[1] = 12'h456;
  assign out_high_water[0] = 12'h789;
  assign out_high_water[1] = 12'hABC;

  rdoq_bridge_regs bridge_regs (
    .clk, .rst_n,
    .rb_valid(target_valid[3]), .rb_write(target_write), .rb_addr(target_addr[7:0]), .rb_wdata(target_wdata),
    .rb_ack(target_ack[3]), .rb_rdata(target_rdata[3]),
    .in_high_water, .out_high_water, .high_water_clear
  );

  // other units answer after two cycles with their index and offset, except engine 1, which never answers
  for (genvar t = 0; t < 12; t++) begin : g_stub
    if (t != 0 && t != 3) begin : g_unit
      logic [1:0] delay;

      always_ff @(posedge clk) begin
        target_ack[t] <= 1'b0;
        delay <= target_valid[t] ? delay + 1'b1 : 2'd0;
        if (target_valid[t] && delay == 2'd2 && t != 9) begin
          target_ack[t] <= 1'b1;
          target_rdata[t] <= {8'(t), 8'h00, target_addr};
        end
      end
    end
  end

  int errors = 0;
  bit plant = $test$plusargs("plant");

  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result, output int cycles);
    @(posedge clk);
    valid <= 1;
    write <= is_write;
    addr <= address;
    wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!ack);
    result = rdata;
    valid <= 0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] result;
    int cycles;
    access(0, address, 0, result, cycles);
    if (result !== value) begin
      $display("FAIL %s: read %04h gave %08h, expected %08h", what, address, result, value);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] result;
    int cycles;

    repeat (5) @(posedge clk);
    rst_n = 1;
    repeat (5) @(posedge clk);

    // global block
    expect_read(16'h0000, plant ? 32'h5244_4F52 : 32'h5244_4F51, "ID");
    expect_read(16'h0001, 32'h0001_0000, "VERSION");
    access(1, 16'h0005, 32'hCAFE_F00D, result, cycles);
    expect_read(16'h0005, 32'hCAFE_F00D, "SCRATCH");
    expect_read(16'h0004, 32'h0000_000B, "STATUS locks");
    access(1, 16'h0002, 32'h0000_0302, result, cycles);
    if (inject_select !== 2'b10 || test_select !== 4'h3) begin
      $display("FAIL CONTROL outputs %b %h", inject_select, test_select);
      errors++;
    end
    expect_read(16'h0006, 32'hBAD0_ADD5, "unimplemented global offset");

    // domain resets, and the usb pulse
    access(1, 16'h0003, 32'h0000_0005, result, cycles);
    if (!hold_rx || hold_tx || !hold_sdram) begin
      $display("FAIL DOMAIN_RESET holds %b%b%b", hold_rx, hold_tx, hold_sdram);
      errors++;
    end
    access(1, 16'h0003, 32'h0000_0008, result, cycles);
    cycles = 0;
    while (pulse_usb) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles < 60 || cycles > 66 || hold_rx) begin
      $display("FAIL usb reset pulse of %0d cycles, hold_rx %b", cycles, hold_rx);
      errors++;
    end

    // bridge registers
    expect_read(16'h0300, 32'h0000_0123, "bridge 0 in");
    expect_read(16'h0311, 32'h0000_0ABC, "bridge 1 out");

    // every unit range reaches its own unit
    expect_read(16'h0142, 32'h0100_0142, "rx link");
    expect_read(16'h02FF, 32'h0200_02FF, "tx link");
    expect_read(16'h0401, 32'h0400_0401, "trace");
    expect_read(16'h0503, 32'h0500_0503, "host");
    expect_read(16'h17FF, 32'h0600_17FF, "engine 0");
    expect_read(16'h1800, 32'h0700_1800, "tile buffer 0");
    expect_read(16'h1FFF, 32'h0800_1FFF, "level buffer 0");
    expect_read(16'h2800, 32'h0A00_2800, "tile buffer 1");
    expect_read(16'h2C00, 32'h0B00_2C00, "level buffer 1");

    // unmapped: acknowledged in the sixteenth cycle after valid rises
    access(0, 16'h0600, 0, result, cycles);
    if (result !== 32'hBAD0_ADD5 || cycles != 16) begin
      $display("FAIL unmapped read: %08h after %0d cycles", result, cycles);
      errors++;
    end
    access(0, 16'h3000, 0, result, cycles);
    if (result !== 32'hBAD0_ADD5 || cycles != 16) begin
      $display("FAIL unmapped read at 0x3000: %08h after %0d cycles", result, cycles);
      errors++;
    end

    // a silent unit times out and is flagged
    access(0, 16'h2000, 0, result, cycles);
    if (result !== 32'hBAD0_ADD5 || cycles != 1024) begin
      $display("FAIL silent engine 1: %08h after %0d cycles", result, cycles);
      errors++;
    end
    expect_read(16'h0004, 32'h0000_004B, "STATUS timeout flag");
    access(1, 16'h0004, 32'h0000_0040, result, cycles);
    expect_read(16'h0004, 32'h0000_000B, "STATUS timeout cleared");

    // an access in the first cycle after reset
    rst_n = 0;
    repeat (2) @(posedge clk);
    rst_n = 1;
    expect_read(16'h0005, 32'h0000_0000, "SCRATCH after reset");

    if (errors == 0)
      $display("PASS register path");
    else
      $display("FAIL register path, %0d errors", errors);
    $finish;
  end

endmodule
