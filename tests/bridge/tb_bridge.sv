`timescale 1ns/1ps

module tb_bridge;

  localparam int MAX_WORDS = 1 << 17;
  localparam int INBOUND = 0;
  localparam int OUTBOUND = 1;

  // clock periods in ns, drifted below
  real rx_period = 8.333;
  real core_period = 18.5;
  real tx_period = 8.333;
  real drift = 0.03;
  int  seed = 1;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  logic         rx_valid;
  logic         rx_ready;
  logic [71:0]  rx_word;
  logic [1:0]   core_in_valid;
  logic         core_in_ready;
  logic [143:0] core_in_data;
  logic [1:0]   core_out_valid;
  logic         core_out_ready;
  logic [143:0] core_out_data;
  logic         tx_valid;
  logic         tx_ready;
  logic [71:0]  tx_word;
  logic [11:0]  in_high_water;
  logic [11:0]  out_high_water;
  logic         high_water_clear = 1'b0;

  rdoq_bridge dut (.*);

  // drifting clocks, each on its own triangle so they slide past each other
  bit rx_stopped = 1'b0;

  function automatic real drifted(input real nominal, input real span_ns, input real phase);
    real t;
    real position;
    t = $realtime + phase;
    position = (t - span_ns * $floor(t / span_ns)) / span_ns;
    return nominal * (1.0 + drift * (position < 0.5 ? 4.0 * position - 1.0 : 3.0 - 4.0 * position)) / 2.0;
  endfunction

  always begin
    #(drifted(rx_period, 7310.0, 0.0));
    if (!rx_stopped)
      rx_clk = ~rx_clk;
  end

  always #(drifted(core_period, 11930.0, 2000.0)) core_clk = ~core_clk;
  always #(drifted(tx_period, 5170.0, 4100.0)) tx_clk = ~tx_clk;

  initial begin
    void'($value$plusargs("rx_period=%f", rx_period));
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("tx_period=%f", tx_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // scoreboard, one per direction
  logic [71:0] sent [2][MAX_WORDS];
  int  sent_count [2];
  int  expect_index [2];
  int  fence [2];
  bit  writer_reset [2];
  bit  reader_reset [2];
  int  tu_remaining [2];
  bit  in_tu [2];
  int  filler_remaining [2];
  int  received [2];
  int  fillers [2];
  int  jumps [2];
  int  skipped [2];
  int  passed = 0;
  int  failed = 0;

  function automatic int tu_length(input int direction, input logic [71:0] word);
    int size;
    if (direction == INBOUND) begin
      size = word[47:46];
      return word[67] ? 0 : 4 << (2 * size);
    end
    size = word[37:36];
    if (word[32] || !word[34])
      return 0;
    if (word[35])
      return 4 << (2 * size);
    return (word[47:38] >> 2) + 1;
  endfunction

  function automatic void track(input int direction, input logic [71:0] word);
    if (word[64]) begin
      tu_remaining[direction] = tu_length(direction, word);
      in_tu[direction] = tu_remaining[direction] != 0;
    end else if (tu_remaining[direction] > 0) begin
      tu_remaining[direction]--;
    end
    if (word[65]) begin
      tu_remaining[direction] = 0;
      in_tu[direction] = 1'b0;
    end
  endfunction

  function automatic void fail(input string text);
    failed++;
    if (failed <= 20)
      $display("FAIL %0t: %s", $realtime, text);
  endfunction

  function automatic void check_word(input int direction, input logic [71:0] word);
    int j;
    bit found;
    received[direction]++;

    if (filler_remaining[direction] > 0) begin
      if (word[63:0] != 0 || word[64] || word[67] ||
          word[65] != (filler_remaining[direction] == 1) ||
          word[66] != (filler_remaining[direction] == 1))
        fail($sformatf("dir %0d bad filler word %h, %0d left", direction, word,
                       filler_remaining[direction]));
      filler_remaining[direction]--;
      fillers[direction]++;
      if (filler_remaining[direction] == 0)
        in_tu[direction] = 1'b0;
      return;
    end

    if (expect_index[direction] < sent_count[direction] &&
        word === sent[direction][expect_index[direction]]) begin
      track(direction, word);
      if (expect_index[direction] >= fence[direction]) begin
        writer_reset[direction] = 1'b0;
        reader_reset[direction] = 1'b0;
      end
      expect_index[direction]++;
      return;
    end

    // a flush cut the open TU, the reader owes its zero tail
    if (writer_reset[direction] && in_tu[direction] && word[63:0] == 0 && !word[64]) begin
      filler_remaining[direction] = tu_remaining[direction];
      check_word(direction, word);
      received[direction]--;
      return;
    end

    if ((writer_reset[direction] || reader_reset[direction]) && !in_tu[direction]) begin
      found = 1'b0;
      for (j = expect_index[direction] + 1; j < sent_count[direction]; j++) begin
        if (sent[direction][j] === word) begin
          found = 1'b1;
          break;
        end
        if (j >= fence[direction] && sent[direction][j][64])
          break;
      end
      if (found && word[64]) begin
        jumps[direction]++;
        skipped[direction] += j - expect_index[direction];
        expect_index[direction] = j + 1;
        track(direction, word);
        return;
      end
    end

    fail($sformatf("dir %0d word %h at index %0d, expected %h (sent %0d)", direction, word,
                   expect_index[direction], sent[direction][expect_index[direction]],
                   sent_count[direction]));
    expect_index[direction]++;
  endfunction

  // traffic control
  int  rx_busy_percent = 10;
  int  core_in_busy_percent = 10;
  int  core_out_busy_percent = 10;
  int  tx_busy_percent = 10;
  bit  sources_on = 1'b0;
  bit  core_hold = 1'b0;
  int  rx_force = 0;
  int  core_force = 0;
  int  tx_force = 0;

  // inbound source, TUs of descriptors and coefficient words
  logic [15:0] in_tag = 0;
  int          in_left = 0;

  function automatic logic [71:0] next_inbound();
    logic [71:0] word;
    int size;
    word = {8'h0, $urandom, $urandom};
    if (in_left == 0) begin
      if ($urandom_range(0, 19) == 0) begin
        word = {4'h0, 4'b1011, in_tag, 32'h0, 16'd1};
        in_tag++;
        return word;
      end
      size = $urandom_range(0, 9);
      size = size < 6 ? 0 : size < 8 ? 1 : size < 9 ? 2 : 3;
      word[71:64] = 8'h01;
      word[63:48] = in_tag;
      word[47:46] = size;
      word[35:0] = 0;
      in_tag++;
      in_left = 4 << (2 * size);
    end else begin
      in_left--;
      word[71:64] = in_left == 0 ? 8'h02 : 8'h00;
    end
    return word;
  endfunction

  always @(posedge rx_clk) begin
    logic        valid;
    logic [71:0] word;
    valid = rx_valid;
    word = rx_word;
    if (rx_valid && rx_ready) begin
      sent[INBOUND][sent_count[INBOUND]] = rx_word;
      sent_count[INBOUND]++;
      valid = 1'b0;
    end
    // the upstream link restarts at a TU boundary after its reset
    if (!rx_rst_n && in_left != 0) begin
      in_left = 0;
      word = next_inbound();
      valid = 1'b1;
    end
    if (!valid && sources_on && (rx_force > 0 || $urandom_range(0, 99) >= rx_busy_percent)) begin
      word = next_inbound();
      valid = 1'b1;
    end
    if (rx_force > 0)
      rx_force--;
    rx_valid <= valid;
    rx_word <= word;
  end

  // outbound source, result records and level words, one or two per cycle
  logic [15:0] out_tag = 0;
  int          out_left = 0;

  function automatic logic [71:0] next_outbound();
    logic [71:0] word;
    int size;
    int kind;
    word = {8'h0, $urandom, $urandom};
    if (out_left == 0) begin
      size = $urandom_range(0, 3);
      kind = $urandom_range(0, 9);
      word[71:64] = 8'h01;
      word[63:48] = out_tag;
      word[47:38] = $urandom_range(0, (16 << (2 * size)) - 1);
      word[37:36] = size;
      word[35] = kind >= 6;
      word[34] = kind >= 2;
      word[33] = 1'b0;
      word[32] = kind == 0;
      out_tag++;
      out_left = tu_length(OUTBOUND, word);
      if (out_left == 0)
        word[65] = 1'b1;
      if (kind == 0)
        word[67] = 1'b1;
    end else begin
      out_left--;
      word[71:64] = out_left == 0 ? 8'h02 : 8'h00;
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    logic [1:0]   valid;
    logic [143:0] data;
    valid = core_out_valid;
    data = core_out_data;
    if (core_out_ready && core_out_valid[0]) begin
      sent[OUTBOUND][sent_count[OUTBOUND]] = core_out_data[71:0];
      sent_count[OUTBOUND]++;
      if (core_out_valid[1]) begin
        sent[OUTBOUND][sent_count[OUTBOUND]] = core_out_data[143:72];
        sent_count[OUTBOUND]++;
      end
      valid = 2'b00;
    end
    // the packer restarts at a TU boundary after a core reset
    if (!core_rst_n && (out_left != 0 || valid != 0)) begin
      out_left = 0;
      valid = 2'b00;
    end
    if (valid == 0 && sources_on &&
        (core_force > 0 || $urandom_range(0, 99) >= core_out_busy_percent)) begin
      data[71:0] = next_outbound();
      valid = 2'b01;
      if ($urandom_range(0, 3) != 0) begin
        data[143:72] = next_outbound();
        valid = 2'b11;
      end else begin
        data[143:72] = {8'h0, $urandom, $urandom};
      end
    end
    core_out_valid <= valid;
    core_out_data <= data;
  end

  // sinks
  always @(posedge core_clk) begin
    if (core_in_ready && core_in_valid[0]) begin
      check_word(INBOUND, core_in_data[71:0]);
      if (core_in_valid[1])
        check_word(INBOUND, core_in_data[143:72]);
    end
    if (core_in_valid == 2'b10)
      fail("core_in_valid 10");
    core_in_ready <= !core_hold && (core_force > 0 || $urandom_range(0, 99) >= core_in_busy_percent);
    if (core_force > 0)
      core_force--;
  end

  always @(posedge tx_clk) begin
    if (tx_ready && tx_valid)
      check_word(OUTBOUND, tx_word);
    tx_ready <= tx_force > 0 || $urandom_range(0, 99) >= tx_busy_percent;
    if (tx_force > 0)
      tx_force--;
  end

  // delivered words per reader cycle while measuring
  bit measuring = 1'b0;
  int core_cycles = 0;
  int core_words = 0;
  int tx_cycles = 0;
  int tx_words = 0;

  always @(posedge core_clk) begin
    if (measuring) begin
      core_cycles++;
      if (core_in_ready && core_in_valid[0])
        core_words += core_in_valid[1] ? 2 : 1;
    end
  end

  always @(posedge tx_clk) begin
    if (measuring) begin
      tx_cycles++;
      if (tx_ready && tx_valid)
        tx_words++;
    end
  end

  // no transfer while either side of a crossing is in reset; the far side
  // gets a few of its own cycles to see the request
  int rx_in_core_reset = 0;
  int core_in_rx_reset = 0;
  int core_in_tx_reset = 0;
  int tx_in_core_reset = 0;
  int reset_violations = 0;
  int high_water_peak [2] = '{0, 0};
  realtime high_water_time [2];

  // a fill never exceeds the depth + 4 words, whatever the resets do
  always @(posedge core_clk) begin
    if (in_high_water > high_water_peak[INBOUND]) begin
      high_water_peak[INBOUND] = in_high_water;
      high_water_time[INBOUND] = $realtime;
    end
    if (out_high_water > high_water_peak[OUTBOUND]) begin
      high_water_peak[OUTBOUND] = out_high_water;
      high_water_time[OUTBOUND] = $realtime;
    end
  end

  function automatic void violation(input string text);
    reset_violations++;
    if (reset_violations <= 10)
      $display("VIOLATION %0t: %s", $realtime, text);
  endfunction

  always @(posedge rx_clk) begin
    rx_in_core_reset = core_rst_n ? 0 : rx_in_core_reset + 1;
    if (rx_valid && rx_ready && (!rx_rst_n || rx_in_core_reset > 4))
      violation("rx accepted during a reset");
  end

  always @(posedge core_clk) begin
    core_in_rx_reset = rx_rst_n ? 0 : core_in_rx_reset + 1;
    core_in_tx_reset = tx_rst_n ? 0 : core_in_tx_reset + 1;
    if (core_in_ready && core_in_valid != 0 && !core_rst_n)
      violation("core_in delivered during core reset");
    if (core_out_ready && core_out_valid != 0 && (!core_rst_n || core_in_tx_reset > 4))
      violation("core_out accepted during a reset");
    // fillers carry zero data and are allowed
    if (core_in_ready && core_in_valid[0] && core_in_rx_reset > 4 && core_in_data[63:0] != 0)
      violation("core_in delivered data during rx reset");
  end

  always @(posedge tx_clk) begin
    tx_in_core_reset = core_rst_n ? 0 : tx_in_core_reset + 1;
    if (tx_ready && tx_valid && !tx_rst_n)
      violation("tx delivered during tx reset");
    if (tx_ready && tx_valid && tx_in_core_reset > 4 && tx_word[63:0] != 0)
      violation("tx delivered data during core reset");
  end

  // reset scenarios
  task automatic pulse_reset(input int which, input real length_ns);
    case (which)
      0: begin
        writer_reset[INBOUND] = 1'b1;
        fence[INBOUND] = MAX_WORDS;
        rx_rst_n = 1'b0;
        #(length_ns);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        rx_force = 3;
        fence[INBOUND] = sent_count[INBOUND];
      end
      1: begin
        reader_reset[INBOUND] = 1'b1;
        writer_reset[OUTBOUND] = 1'b1;
        fence[INBOUND] = MAX_WORDS;
        fence[OUTBOUND] = MAX_WORDS;
        filler_remaining[INBOUND] = 0;
        core_rst_n = 1'b0;
        in_tu[INBOUND] = 1'b0;
        tu_remaining[INBOUND] = 0;
        #(length_ns);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_force = 3;
        fence[INBOUND] = sent_count[INBOUND];
        fence[OUTBOUND] = sent_count[OUTBOUND];
      end
      default: begin
        reader_reset[OUTBOUND] = 1'b1;
        fence[OUTBOUND] = MAX_WORDS;
        filler_remaining[OUTBOUND] = 0;
        tx_rst_n = 1'b0;
        in_tu[OUTBOUND] = 1'b0;
        tu_remaining[OUTBOUND] = 0;
        #(length_ns);
        @(negedge tx_clk);
        tx_rst_n = 1'b1;
        tx_force = 3;
        fence[OUTBOUND] = sent_count[OUTBOUND];
      end
    endcase
  endtask

  task automatic result(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic drain();
    sources_on = 1'b0;
    core_hold = 1'b0;
    #(40000.0);
  endtask

  int failed_before;
  int violations_before;
  int hold_high_water;

  initial begin
    for (int d = 0; d < 2; d++) begin
      sent_count[d] = 0;
      expect_index[d] = 0;
      fence[d] = 0;
      writer_reset[d] = 1'b1;
      reader_reset[d] = 1'b1;
      tu_remaining[d] = 0;
      in_tu[d] = 1'b0;
      filler_remaining[d] = 0;
      received[d] = 0;
      fillers[d] = 0;
      jumps[d] = 0;
      skipped[d] = 0;
    end
    rx_valid = 1'b0;
    rx_word = '0;
    core_out_valid = 2'b00;
    core_out_data = '0;
    core_in_ready = 1'b0;
    tx_ready = 1'b0;

    // board reset with every source active
    sources_on = 1'b1;
    #200;
    rx_rst_n = 1'b1;
    #37;
    tx_rst_n = 1'b1;
    #51;
    core_rst_n = 1'b1;

    // steady traffic with random stalls
    #60000;
    failed_before = failed;
    result("steady traffic in order", failed == failed_before && received[0] > 1000 && received[1] > 1000);

    // fill the inbound FIFO behind a stalled core side
    core_hold = 1'b1;
    rx_busy_percent = 0;
    #40000;
    hold_high_water = in_high_water;
    result($sformatf("inbound high water at full (%0d)", hold_high_water),
           hold_high_water >= 2040 && hold_high_water <= 2056 && !rx_ready);
    core_hold = 1'b0;
    rx_busy_percent = 95;
    #30000;
    rx_busy_percent = 10;
    @(negedge core_clk) high_water_clear = 1'b1;
    @(negedge core_clk) high_water_clear = 1'b0;
    #2000;
    result($sformatf("high water clear (%0d)", in_high_water), in_high_water < hold_high_water);

    // both FIFOs filled behind stalled readers, then read at full rate
    core_hold = 1'b1;
    tx_busy_percent = 100;
    rx_busy_percent = 0;
    core_out_busy_percent = 0;
    #40000;
    result($sformatf("outbound high water at full (%0d)", out_high_water),
           out_high_water >= 1016 && out_high_water <= 1028 && !core_out_ready);
    core_in_busy_percent = 0;
    tx_busy_percent = 0;
    core_hold = 1'b0;
    #500;
    measuring = 1'b1;
    #4000;
    measuring = 1'b0;
    result($sformatf("inbound rate, %0d words in %0d core cycles", core_words, core_cycles),
           core_words >= 2 * core_cycles - 2);
    result($sformatf("outbound rate, %0d words in %0d tx cycles", tx_words, tx_cycles),
           tx_words >= tx_cycles - 1);
    rx_busy_percent = 10;
    core_out_busy_percent = 10;
    core_in_busy_percent = 10;
    tx_busy_percent = 10;
    #10000;

    // each side reset alone in mid-traffic, several times at odd offsets
    for (int round = 0; round < 6; round++) begin
      failed_before = failed;
      #($urandom_range(3000, 9000));
      pulse_reset(0, 200.0 + $urandom_range(0, 400));
      #($urandom_range(3000, 9000));
      result($sformatf("rx reset alone, round %0d", round), failed == failed_before);

      failed_before = failed;
      pulse_reset(1, 300.0 + $urandom_range(0, 400));
      #($urandom_range(3000, 9000));
      result($sformatf("core reset alone, round %0d", round), failed == failed_before);

      failed_before = failed;
      pulse_reset(2, 200.0 + $urandom_range(0, 400));
      #($urandom_range(3000, 9000));
      result($sformatf("tx reset alone, round %0d", round), failed == failed_before);
    end

    // a core reset while the tx reader is stalled with words in hand
    failed_before = failed;
    violations_before = reset_violations;
    tx_busy_percent = 100;
    #3000;
    fork
      pulse_reset(1, 1500.0);
    join_none
    #800 tx_busy_percent = 10;
    #($urandom_range(3000, 9000));
    result("core reset with the tx side stalled",
           failed == failed_before && reset_violations == violations_before);

    // a long rx reset with the clock stopped, as the clock monitor sees it
    failed_before = failed;
    #5000;
    fork
      pulse_reset(0, 20000.0);
    join_none
    #200 rx_stopped = 1'b1;
    #800;
    result($sformatf("core side closed during rx reset"), core_in_valid == 0 || core_in_data[63:0] == 0);
    #18000 rx_stopped = 1'b0;
    #7000;
    result("long rx reset", failed == failed_before);

    // drain and account for every word
    failed_before = failed;
    drain();
    result($sformatf("inbound drained, %0d of %0d sent words, %0d jumps skipping %0d, %0d fillers",
                     expect_index[0], sent_count[0], jumps[0], skipped[0], fillers[0]),
           expect_index[0] == sent_count[0] && filler_remaining[0] == 0 && failed == failed_before);
    result($sformatf("outbound drained, %0d of %0d sent words, %0d jumps skipping %0d, %0d fillers",
                     expect_index[1], sent_count[1], jumps[1], skipped[1], fillers[1]),
           expect_index[1] == sent_count[1] && filler_remaining[1] == 0 && failed == failed_before);
    result($sformatf("fillers seen in both directions"), fillers[0] > 0 && fillers[1] > 0);
    result($sformatf("no transfer during a reset (%0d violations)", reset_violations), reset_violations == 0);
    result($sformatf("outbound high water seen (%0d)", out_high_water), out_high_water > 0);
    result($sformatf("high water marks within 2,052 and 1,028 (peaks %0d at %0t, %0d at %0t)",
                     high_water_peak[INBOUND], high_water_time[INBOUND],
                     high_water_peak[OUTBOUND], high_water_time[OUTBOUND]),
           high_water_peak[INBOUND] <= 2052 && high_water_peak[OUTBOUND] <= 1028);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
