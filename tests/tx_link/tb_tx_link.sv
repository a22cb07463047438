`timescale 1ps/1ps

module tb_tx_link;

  int seed = 1;
  string out_dir = ".";

  // board clocks and resets
  logic osc = 1'b0;
  logic core_clk = 1'b0;
  logic board_rst_n = 1'b0;
  logic tx_reset_request = 1'b0;

  always #20000 osc = ~osc;
  always #9259 core_clk = ~core_clk;

  logic tx_pll_clk;
  logic tx_pll_lock;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(48), .CLKOP_DIV(2), .FEEDBK_PATH("CLKOP")
  ) u_pll (
    .CLKI(osc), .CLKFB(tx_pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic tx_sclk;
  logic tx_rst_n;
  logic core_rst_n;

  // delayed so that the synchronizers see a falling edge after time zero
  wire tx_arst_n;
  wire core_arst_n;
  assign #1 tx_arst_n = board_rst_n && tx_pll_lock && !tx_reset_request;
  assign #1 core_arst_n = board_rst_n;

  reset_sync u_tx_reset (.clk(tx_sclk), .arst_n(tx_arst_n), .rst_n(tx_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  logic        cand_valid [2];
  logic        cand_ready [2];
  logic [71:0] cand_word [2];
  logic        tx_clk_pad;
  logic [15:0] tx_data_pad;
  logic        rb_valid = 1'b0;
  logic        rb_write = 1'b0;
  logic [7:0]  rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  rdoq_tx_link dut (
    .tx_pll_clk(tx_pll_clk), .tx_pll_lock(tx_pll_lock), .tx_sclk(tx_sclk), .tx_rst_n(tx_rst_n),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .cand0_valid(cand_valid[0]), .cand0_ready(cand_ready[0]), .cand0_word(cand_word[0]),
    .cand1_valid(cand_valid[1]), .cand1_ready(cand_ready[1]), .cand1_word(cand_word[1]),
    .tx_clk_pad(tx_clk_pad), .tx_data_pad(tx_data_pad),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata)
  );

  int samples_file;
  int input_file;
  int failures = 0;

  // the far end samples every lane on both clock edges
  realtime last_data_change = 0;
  realtime edge_delay_min = 1.0e9;
  realtime edge_delay_max = 0;
  int      measured_edges = 0;

  for (genvar i = 0; i < 16; i++) begin : g_lane_edge
    always @(posedge tx_data_pad[i] or negedge tx_data_pad[i])
      last_data_change = $realtime;
  end

  always @(tx_clk_pad) begin
    if (tx_pll_lock && dut.u_gearing.started && $realtime - last_data_change < 2000.0) begin
      measured_edges++;
      if ($realtime - last_data_change < edge_delay_min)
        edge_delay_min = $realtime - last_data_change;
      if ($realtime - last_data_change > edge_delay_max)
        edge_delay_max = $realtime - last_data_change;
    end
    if (dut.u_gearing.started)
      $fdisplay(samples_file, "%h", tx_data_pad);
  end

  // the block queue never runs dry inside a block
  int underruns = 0;
  always @(posedge tx_sclk)
    if (dut.u_control.u_framer.queue_pop && !dut.u_control.u_framer.head_valid)
      underruns++;

  // traffic
  int  busy_percent [2] = '{100, 100};
  int  tu_left [2] = '{0, 0};
  int  damage_next [2] = '{0, 0};
  int  accepted [2] = '{0, 0};
  bit  saw_ready_in_reset = 1'b0;

  // result records with their level words, tags counted per candidate
  logic [15:0] tag [2] = '{16'd0, 16'd0};

  function automatic logic [71:0] next_word(input int c);
    logic [71:0] word;
    int size;
    int kind;
    word = {8'h00, $urandom, $urandom};
    if (tu_left[c] == 0) begin
      size = $urandom_range(0, 3);
      kind = $urandom_range(0, 9);
      word[63:48] = tag[c];
      word[47:38] = $urandom_range(0, (16 << (2 * size)) - 1);
      word[37:36] = size;
      word[35] = kind >= 6;
      word[34] = kind >= 1;
      word[33:32] = 2'b00;
      word[64] = 1'b1;
      tag[c]++;
      tu_left[c] = !word[34] ? 0 : word[35] ? 4 << (2 * size) : (word[47:38] >> 2) + 1;
      if (tu_left[c] == 0)
        word[65] = 1'b1;
    end else begin
      tu_left[c]--;
      if (tu_left[c] == 0)
        word[65] = 1'b1;
    end
    if (damage_next[c] > 0 && word[65]) begin
      word[66] = 1'b1;
      damage_next[c]--;
    end
    return word;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_source
    initial begin
      cand_valid[c] = 1'b0;
      cand_word[c] = '0;
    end

    always @(posedge tx_sclk) begin
      logic        valid;
      logic [71:0] word;
      valid = cand_valid[c];
      word = cand_word[c];
      if (!tx_rst_n && cand_ready[c])
        saw_ready_in_reset = 1'b1;
      // the bridge hands over whole TUs only after a tx reset
      if (!tx_rst_n && tu_left[c] != 0) begin
        tu_left[c] = 0;
        valid = 1'b0;
      end
      if (cand_valid[c] && cand_ready[c]) begin
        $fdisplay(input_file, "W %0d %h", c, cand_word[c]);
        accepted[c]++;
        valid = 1'b0;
      end
      if (!valid && $urandom_range(0, 99) >= busy_percent[c]) begin
        word = next_word(c);
        valid = 1'b1;
      end
      cand_valid[c] <= valid;
      cand_word[c] <= word;
    end
  end

  // the tx side must capture exactly the request that was held when its
  // toggle left, and the answer must not move before the core side takes it
  logic        sent_request = 1'b0;
  logic [19:0] sent_fields = '0;
  logic        sent_answer_toggle = 1'b0;
  logic [31:0] sent_answer = '0;
  int          hold_violations = 0;
  int          held_captures = 0;

  always @(posedge core_clk) begin
    #1;
    if (dut.u_control.u_regs.request !== sent_request) begin
      sent_request = dut.u_control.u_regs.request;
      sent_fields = {dut.u_control.u_regs.request_write, dut.u_control.u_regs.request_addr,
                     dut.u_control.u_regs.request_wdata};
    end
  end

  always @(posedge tx_sclk) begin
    if (dut.u_control.u_regs.arrived) begin
      held_captures++;
      if ({dut.u_control.u_regs.request_write, dut.u_control.u_regs.request_addr,
           dut.u_control.u_regs.request_wdata} !== sent_fields)
        hold_violations++;
    end
  end

  always @(posedge tx_sclk) begin
    #1;
    if (dut.u_control.u_regs.answer_toggle !== sent_answer_toggle) begin
      sent_answer_toggle = dut.u_control.u_regs.answer_toggle;
      sent_answer = dut.u_control.u_regs.answer;
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_control.u_regs.answered) begin
      held_captures++;
      if (dut.u_control.u_regs.answer !== sent_answer)
        hold_violations++;
    end
  end

  // register bus
  task automatic register_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                 output logic [31:0] value);
    // driven and sampled on the falling edge, clear of the bus registers
    @(negedge core_clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = data;
    do @(negedge core_clk); while (!rb_ack);
    value = rb_rdata;
    rb_valid = 1'b0;
  endtask

  task automatic report_registers(input string when);
    logic [31:0] value;
    for (int a = 1; a <= 5; a++) begin
      register_access(1'b0, 8'(a), '0, value);
      $fdisplay(input_file, "REG %s %0d %h", when, a, value);
    end
    register_access(1'b0, 8'h00, '0, value);
    $fdisplay(input_file, "REG %s 0 %h", when, value);
    register_access(1'b0, 8'h40, '0, value);
    $fdisplay(input_file, "REG %s 64 %h", when, value);
  endtask

  task automatic wait_words(input int count);
    repeat (count) @(posedge tx_sclk);
  endtask

  task automatic phase(input string name);
    $fdisplay(input_file, "PHASE %s", name);
    $fdisplay(samples_file, "PHASE %s", name);
  endtask

  logic [31:0] value;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("out=%s", out_dir));
    void'($urandom(seed));
    samples_file = $fopen({out_dir, "/samples.txt"}, "w");
    input_file = $fopen({out_dir, "/input.txt"}, "w");

    // sources already offer words while the link is held in reset
    busy_percent = '{97, 97};
    #200000;
    board_rst_n = 1'b1;
    wait (tx_rst_n);
    phase("sparse");
    wait_words(8192 + 6000);

    phase("saturated");
    busy_percent = '{0, 0};
    wait_words(16000);

    phase("single");
    busy_percent = '{0, 100};
    wait_words(4000);

    phase("damaged");
    busy_percent = '{60, 60};
    damage_next = '{0, 1};
    wait_words(3000);
    register_access(1'b1, 8'h01, 32'd20, value);
    register_access(1'b0, 8'h01, '0, value);
    $fdisplay(input_file, "REG close_idle 1 %h", value);
    wait_words(3000);
    report_registers("before_reset");

    // a tx reset in mid-block, with the words offered again in the first
    // cycle after it ends
    busy_percent = '{0, 0};
    wait_words(1000);
    @(negedge tx_sclk);
    phase("reset");
    $fdisplay(samples_file, "RESET");
    $fdisplay(input_file, "RESET");
    tx_reset_request = 1'b1;
    fork
      begin
        register_access(1'b0, 8'h02, '0, value);
        $fdisplay(input_file, "REG in_reset 2 %h", value);
      end
      wait_words(40);
    join
    tx_reset_request = 1'b0;
    wait (tx_rst_n);
    phase("after_reset");
    busy_percent = '{30, 30};
    wait_words(8192 + 4000);
    busy_percent = '{0, 0};
    wait_words(14000);
    busy_percent = '{100, 100};
    wait_words(2000);
    report_registers("end");
    phase("end");

    $fdisplay(input_file, "EDGES %0d %0t %0t", measured_edges, edge_delay_min, edge_delay_max);
    $fdisplay(input_file, "READY_IN_RESET %0d", saw_ready_in_reset);
    $fdisplay(input_file, "HELD_BUSES %0d %0d", held_captures, hold_violations);
    $fdisplay(input_file, "UNDERRUNS %0d", underruns);
    $fclose(samples_file);
    $fclose(input_file);
    $finish;
  end

endmodule
