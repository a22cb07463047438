`timescale 1ps/1ps
module tb_fourstate;

  int end_us = 80;
  string plant = "";

  // board clocks
  logic osc_25m = 0, usb_clk = 0;

  always #20000 osc_25m = ~osc_25m;
  always #5000 usb_clk = ~usb_clk;

  // board reset, held until the oscillator has run a while
  logic reset_n = 0;

  initial begin
    void'($value$plusargs("end_us=%d", end_us));
    void'($value$plusargs("plant=%s", plant));
    #(1us);
    if (plant != "no_release")
      reset_n = 1;
  end

  // upstream link: TRAIN words with the 8192-word preamble's marker and then
  // one marker per burst, sent as a transmitter would after its own reset
  localparam int BIT_PS = 2083;
  localparam logic [63:0] TRAIN = 64'h5555_5555_5555_5555;
  localparam logic [63:0] MARK0 = 64'h0;
  localparam logic [63:0] MARK1 = 64'hFFFF_FFFF_FFFF_FFFF;

  logic rx_clk = 0;
  logic [15:0] lane_bit = '0;
  wire [15:0] rx_data;
  int unsigned word_count = 0;
  logic [63:0] word = TRAIN;

  function automatic logic [63:0] word_at(input int unsigned index);
    int unsigned position;
    position = 4;
    if (index >= 8192 && index < 8196)
      position = index - 8192;
    else if (index >= 8196 && (index - 8196) % 12064 >= 12060)
      position = (index - 8196) % 12064 - 12060;
    case (position)
      0, 1: return MARK0;
      2, 3: return MARK1;
      default: return TRAIN;
    endcase
  endfunction

  initial
    forever begin
      word = word_at(word_count);
      for (int b = 0; b < 4; b++) begin
        for (int lane = 0; lane < 16; lane++)
          lane_bit[lane] = word[4 * lane + b];
        #(BIT_PS / 2);
        rx_clk = !b[0];
        #(BIT_PS - BIT_PS / 2);
      end
      word_count++;
    end

  // cable skew, lane i late by i x 97 ps
  for (genvar lane = 0; lane < 16; lane++) begin : g_skew
    assign #(97 * lane) rx_data[lane] = lane_bit[lane];
  end

  // ft601 at rest: no data to read, no room to write
  wire [31:0] usb_data;
  wire [3:0] usb_be;
  logic usb_txe_n = 1, usb_rxf_n = 1;
  logic usb_wr_n, usb_rd_n, usb_oe_n;

  pullup usb_data_pull [31:0] (usb_data);
  pullup usb_be_pull [3:0] (usb_be);
  assign usb_data = usb_oe_n === 1'b0 ? 32'h0000_0000 : 'z;
  assign usb_be = usb_oe_n === 1'b0 ? 4'hF : 'z;

  // sdram data has no pull on the board and the chip drives it only for a
  // read, so the idle bus floats and the input registers take x
  wire [31:0] sdram_dq;
  logic sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  logic [12:0] sdram_a;
  logic [1:0] sdram_ba;

  logic [3:0] led;
  logic [7:0] test;
  logic tx_clk;
  logic [15:0] tx_data;

  rdoq_top dut (
    .osc_25m, .reset_n, .led, .test,
    .rx_clk, .rx_data, .tx_clk, .tx_data,
    .sdram_clk, .sdram_a, .sdram_ba, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n
  );

  // planted faults: a strobe forced unknown, or the heartbeat counter left
  // unknown after a short force so that its own increment keeps it so
  initial begin
    #(2us);
    if ($test$plusargs("plant=x_strobe"))
      force dut.sdram_ras_n = 1'bx;
    if ($test$plusargs("plant=x_state")) begin
`ifdef NETLIST
      // the netlist keeps no name for the counter, so its top flop, which
      // drives led[0], is the one left unknown
      force dut.`HEARTBEAT_FLOP.Q = 1'bx;
      #(1ns);
      release dut.`HEARTBEAT_FLOP.Q;
`else
      force dut.heartbeat = 'x;
      #(1ns);
      release dut.heartbeat;
`endif
    end
  end

  // each domain is judged from the release of its own reset
  logic core_armed, tx_armed, sdram_armed, sdram_clock_armed, usb_armed;

  assign core_armed = dut.core_rst_n === 1'b1;
  assign tx_armed = dut.tx_rst_n === 1'b1;
  assign sdram_armed = dut.sdram_rst_n === 1'b1;
  assign sdram_clock_armed = dut.sdram_locked === 1'b1;
  assign usb_armed = dut.usb_rst_n === 1'b1;

  // address and bank bits that the command uses, the rest masked to 0: all of
  // them for ACTIVE and MODE REGISTER SET, bank, A10 and the 9 column bits for
  // READ and WRITE, A10 for PRECHARGE and the bank too when A10 is low
  logic [2:0] command;
  logic [14:0] address_used;

  function automatic logic [14:0] used_bits(input logic [2:0] code, input logic [1:0] bank,
                                            input logic [12:0] address);
    case (code)
      3'b011, 3'b000: return {bank, address};
      3'b101, 3'b100: return {bank, 2'b00, address[10], 1'b0, address[8:0]};
      3'b010: return address[10] === 1'b1 ? 15'h0400 : {bank, 2'b00, address[10], 10'b0};
      default: return 15'd0;
    endcase
  endfunction

  assign command = {sdram_ras_n, sdram_cas_n, sdram_we_n};
  assign address_used = used_bits(command, sdram_ba, sdram_a);

  int commands = 0;

  always @(posedge dut.clk_sdram)
    if (sdram_armed && command !== 3'b111)
      commands++;

  x_check #(4, "led") led_check (dut.clk_core, core_armed, led);
  x_check #(8, "test") test_check (dut.clk_core, core_armed, test);
  x_check #(1, "tx_clk") tx_clk_check (dut.clk_tx_pll, tx_armed, tx_clk);
  x_check #(16, "tx_data") tx_data_check (dut.clk_tx_pll, tx_armed, tx_data);
  x_check #(1, "sdram_clk") sdram_clk_check (dut.clk_sdram, sdram_clock_armed, sdram_clk);
  x_check #(3, "sdram_ras_n/cas_n/we_n") command_check (dut.clk_sdram, sdram_armed, command);
  x_check #(1, "sdram_dqm") dqm_check (dut.clk_sdram, sdram_armed, sdram_dqm);
  x_check #(15, "sdram_ba/a at a command") address_check (dut.clk_sdram, sdram_armed, address_used);
  x_check #(32, "sdram_dq", 1) dq_check (dut.clk_sdram, sdram_armed, sdram_dq);
  x_check #(3, "usb_wr_n/rd_n/oe_n") strobe_check (dut.clk_usb, usb_armed, {usb_wr_n, usb_rd_n, usb_oe_n});
  x_check #(32, "usb_data", 1) usb_data_check (dut.clk_usb, usb_armed, usb_data);
  x_check #(4, "usb_be", 1) usb_be_check (dut.clk_usb, usb_armed, usb_be);

  // release times
  realtime core_at = 0, rx_at = 0, tx_at = 0, sdram_at = 0, usb_at = 0;

  always @(posedge dut.core_rst_n) if (core_at == 0) core_at = $realtime;
  always @(posedge dut.rx_rst_n) if (rx_at == 0) rx_at = $realtime;
  always @(posedge dut.tx_rst_n) if (tx_at == 0) tx_at = $realtime;
  always @(posedge dut.sdram_rst_n) if (sdram_at == 0) sdram_at = $realtime;
  always @(posedge dut.usb_rst_n) if (usb_at == 0) usb_at = $realtime;

  // a port that was never sampled has not been checked
  int starved = 0;

  task automatic need(input string name, input int samples);
    if (samples < 100) begin
      starved++;
      $display("FAIL %0s was sampled %0d times", name, samples);
    end
  endtask

  // verdict
  initial begin
    int errors;
    #(end_us * 1us);
    errors = led_check.errors + test_check.errors + tx_clk_check.errors + tx_data_check.errors +
             sdram_clk_check.errors + command_check.errors + dqm_check.errors + address_check.errors +
             dq_check.errors + strobe_check.errors + usb_data_check.errors + usb_be_check.errors;

    need("led and test", led_check.samples);
    need("tx_clk and tx_data", tx_data_check.samples);
    need("sdram_clk", sdram_clk_check.samples);
    need("sdram commands, dqm and dq", command_check.samples);
    need("usb strobes and bus", strobe_check.samples);
    if (dut.rx_rst_n !== 1'b1) begin
      starved++;
      $display("FAIL rx domain not out of reset at the end");
    end

    $display("released (ns): core %0.1f, rx %0.1f, tx %0.1f, sdram %0.1f, usb %0.1f",
             core_at / 1ns, rx_at / 1ns, tx_at / 1ns, sdram_at / 1ns, usb_at / 1ns);
    $display("samples: core %0d, tx %0d, sdram %0d, usb %0d; rx words sent %0d, sdram commands %0d, led %b",
             led_check.samples, tx_data_check.samples, command_check.samples, strobe_check.samples, word_count,
             commands, led);
    if (errors == 0 && starved == 0) begin
      $display("PASS four-state: no unknown control output over %0d us", end_us);
      $finish;
    end
    $display("FAIL four-state: %0d unknown samples, %0d ports or domains unchecked", errors, starved);
    $fatal(1, "four-state check failed");
  end

endmodule
