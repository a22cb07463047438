`timescale 1ps/1ps
module tb_rx_link;

  import "DPI-C" function void tb_setup(input int seed, input int tus, input int idle_words,
                                        input int min_length, input string faults, input int exact_mode);
  import "DPI-C" function longint unsigned tb_tx_next();
  import "DPI-C" function void tb_tx_restart();
  import "DPI-C" function void tb_reference_start();
  import "DPI-C" function void tb_reference_stop();
  import "DPI-C" function void tb_output(input int candidate, input longint unsigned data, input int flags);
  import "DPI-C" function int tb_finish(input int check_counts);
  import "DPI-C" function longint unsigned tb_reference_count(input int index);
  import "DPI-C" function void tb_fail(input string what);
  import "DPI-C" function int tb_tx_busy();

  localparam int CORE_HALF_PS = 9259;

  // scenario
  string scenario;
  int seed = 1;
  int planted = 0;

  // pads and clocks
  logic rx_clk_pad = 1'b0;
  logic [15:0] rx_data_pad = '0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic rx_clock_lost;
  logic rx_sclk;
  logic cand0_valid, cand1_valid;
  logic cand0_ready = 1'b1, cand1_ready = 1'b1;
  logic [71:0] cand0_word, cand1_word;
  logic rb_valid = 1'b0, rb_write = 1'b0;
  logic [7:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic rb_ack;
  logic [31:0] rb_rdata;

  rdoq_rx_link dut (.*);

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // transmitter: lane skew up to two bit periods, edge jitter and a wandering bit period
  int skew_ps [16];
  int bit_ps = 2083;
  int jitter_ps = 60;
  bit tx_running = 1'b1;
  bit tx_stopped = 1'b0;
  longint unsigned words_sent = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 16; i++)
      skew_ps[i] = $urandom(seed * 16 + i) % 4167;
  end

  // each lane replays its bits through its own queue, so skew may exceed a bit period
  typedef struct { time at; logic value; } lane_event_t;
  lane_event_t lane_queue [16][$];

  for (genvar i = 0; i < 16; i++) begin : lane_driver
    always begin
      lane_event_t next;
      wait (lane_queue[i].size() != 0);
      next = lane_queue[i].pop_front();
      if (next.at > $time)
        #(next.at - $time);
      rx_data_pad[i] = next.value;
    end
  end

  task automatic send_word(input logic [63:0] word);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        lane_event_t entry;
        entry.at = $time + time'(skew_ps[i]) + time'($urandom_range(2 * jitter_ps));
        entry.value = word[4 * i + b];
        lane_queue[i].push_back(entry);
      end
      #(bit_ps / 2);
      rx_clk_pad = ~rx_clk_pad;
      #(bit_ps - bit_ps / 2);
    end
  endtask

  initial begin
    int drift_words;
    drift_words = 0;
    #(100_000);
    forever begin
      if (tx_running) begin
        send_word(tb_tx_next());
        words_sent++;
        drift_words++;
        if (drift_words == 500) begin
          drift_words = 0;
          bit_ps = bit_ps + int'($urandom_range(2)) - 1;
          if (bit_ps < 2080) bit_ps = 2080;
          if (bit_ps > 2086) bit_ps = 2086;
        end
      end else begin
        tx_stopped = 1'b1;
        #(1000);
      end
    end
  end

  // bridge side
  logic [1:0] ready_mode = 2'd0;
  int ready_percent = 100;

  always @(posedge rx_sclk) begin
    cand0_ready <= ready_mode == 2'd1 ? 1'b0 : ($urandom_range(99) < ready_percent);
    cand1_ready <= $urandom_range(99) < ready_percent;
  end

  longint unsigned output_words = 0;
  longint unsigned cand0_count = 0;
  time first_output_after = 0;
  time first_output_at = 0;

  always @(posedge rx_sclk) begin
    if (cand0_valid && cand0_ready) begin
      logic [71:0] word;
      word = cand0_word;
      if (planted != 0 && cand0_count == 500)
        word[17] = ~word[17];
      tb_output(0, word[63:0], int'(word[71:64]));
      cand0_count++;
      if (debug == 4 && cand0_count == 21984)
        $display("%0d ns: candidate 0 word 21984", $time / 1000);
      output_words++;
      if (first_output_after != 0 && first_output_at == 0)
        first_output_at = $time;
    end
    if (cand1_valid && cand1_ready) begin
      tb_output(1, cand1_word[63:0], int'(cand1_word[71:64]));
      output_words++;
      if (first_output_after != 0 && first_output_at == 0)
        first_output_at = $time;
    end
  end

  // no transfer may be offered while the rx domain is held in reset
  always @(posedge rx_sclk)
    if (!dut.fabric.link_rst_n && (cand0_valid || cand1_valid))
      tb_fail("output valid during rx reset");

  // the reference follows the receiver's own alignment
  logic aligned_seen = 1'b0;

  always @(posedge rx_sclk) begin
    aligned_seen <= dut.fabric.aligned;
    if (dut.fabric.aligned && !aligned_seen)
      tb_reference_start();
  end

  // training trace
  int debug = 0;
  logic [3:0] debug_state = 4'hF;

  always @(posedge rx_sclk)
    if (debug != 0 && 4'(dut.fabric.train.state) != debug_state) begin
      debug_state <= 4'(dut.fabric.train.state);
      $display("%0d ns: train state %0d stage %0d lane0 tap %0d eval %0d edge %0d ref %0d/%0d found %b fail %b",
               $time / 1000, dut.fabric.train.state, dut.fabric.train.stage, dut.fabric.train.tap[0],
               dut.fabric.train.eval_tap[0], dut.fabric.train.edge_tap[0], dut.fabric.train.ref_valid[0],
               dut.fabric.train.ref_phase[0], ~dut.fabric.train.searching, dut.fabric.train.failed);
    end

  initial begin
    #(5_000_000);
    if (debug == 3) begin
      repeat (4) begin @(posedge rx_clk_pad); $display("pad %t", $realtime); end
      repeat (4) begin @(posedge dut.rx_eclk); $display("eclk %t", $realtime); end
      repeat (4) begin @(posedge rx_sclk); $display("sclk %t", $realtime); end
      repeat (4) begin @(posedge core_clk); $display("core %t", $realtime); end
    end
  end

  always @(posedge rx_sclk)
    if (debug == 2 && dut.fabric.train.state == 2 && $time < 12_000_000)
      $display("%0d ns: end %b tap %0d eval %0d sample %h all5 %b allA %b conf %b lanes %0d nib %h",
               $time / 1000, dut.fabric.train.slot_end, dut.fabric.train.tap[10], dut.fabric.train.eval_tap[10],
               dut.fabric.train.sample_pipe[10][2], dut.fabric.train.slot_all5[10], dut.fabric.train.slot_allA[10],
               dut.fabric.train.confirmed, dut.fabric.train.train_lanes, dut.fabric.train.ref_valid[10]);

  always @(posedge core_clk)
    if (debug == 6 && (rb_valid || rb_ack) && $time < 68600_000)
      $display("%0d ns: core valid %b addr %h ack %b rdata %h busy %b issued %b toggle %b ack_sync %b", $time / 1000,
               rb_valid, rb_addr, rb_ack, rb_rdata, dut.fabric.regs.busy, dut.fabric.regs.issued,
               dut.fabric.regs.request_toggle, dut.fabric.regs.acknowledge_sync);

  always @(posedge rx_sclk)
    if (debug == 6 && dut.fabric.regs.serve)
      $display("%0d ns: serve address %h selected %h ack %b sync %b", $time / 1000, dut.fabric.regs.request_address,
               dut.fabric.regs.selected, dut.fabric.regs.acknowledge, dut.fabric.regs.request_sync);

  always @(posedge rx_sclk)
    if (debug == 4) begin
      if (dut.fabric.check.c_header)
        $display("%0d ns: header %h", $time / 1000, dut.fabric.check.c_word);
      if (dut.fabric.check.c_trailer)
        $display("%0d ns: trailer %h crc %h", $time / 1000, dut.fabric.check.c_word, dut.fabric.check.c_crc);
      if (dut.fabric.check.c_header_error)
        $display("%0d ns: header error %h", $time / 1000, dut.fabric.check.c_word);
      if (dut.fabric.check.record_push != 0)
        $display("%0d ns: record %b %h", $time / 1000, dut.fabric.check.record_push, dut.fabric.check.record);
      if (dut.fabric.check.count_overflow != 0 || dut.fabric.check.count_missing != 0 || dut.fabric.check.count_crc_error != 0)
        $display("%0d ns: overflow %b missing %b crc %b", $time / 1000, dut.fabric.check.count_overflow,
                 dut.fabric.check.count_missing, dut.fabric.check.count_crc_error);
      if (dut.fabric.check.marker_good || dut.fabric.check.marker_bad)
        $display("%0d ns: marker %b%b", $time / 1000, dut.fabric.check.marker_good, dut.fabric.check.marker_bad);
      if ($time > 68340_000 && $time < 68460_000) $display("%0d raw12 %b raw13 %b hit %b%b line12 %h lane13 %h ws %0d state %0d", $time/1000, dut.fabric.train.nibble[12], dut.fabric.train.nibble[13], dut.fabric.train.marker_hit[12], dut.fabric.train.marker_hit[13], dut.fabric.train.lane_nibble[12], dut.fabric.train.lane_nibble[13], dut.fabric.train.window_count, dut.fabric.train.state);
      if (dut.fabric.train.word_valid && $time < 68600_000)
        $display("%0d ns: valid, word %h", $time / 1000, dut.fabric.train.word);
    end

  // register bus
  task automatic bus(input logic write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] result);
    // driven and sampled on the falling edge, away from the flops
    @(negedge core_clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    do @(negedge core_clk); while (!rb_ack);
    result = rb_rdata;
    rb_valid = 1'b0;
  endtask

  function automatic void expect_equal(input string what, input longint unsigned got,
                                       input longint unsigned want);
    if (got != want) begin
      $display("FAIL %s: register %0d, reference %0d", what, got, want);
      tb_fail(what);
    end else
      $display("     %s: %0d", what, got);
  endfunction

  task automatic check_counters();
    logic [31:0] value [2];
    string names [8];
    names = '{"blocks accepted", "header errors", "payload CRC errors", "payload-error flags",
              "missing blocks", "TUs damaged", "TUs lost", "protocol errors"};
    for (int k = 0; k < 8; k++) begin
      bus(1'b0, 8'h10 + 8'(k), 32'h0, value[0]);
      bus(1'b0, 8'h20 + 8'(k), 32'h0, value[1]);
      if (debug != 0)
        $display("     read %h %h", value[0], value[1]);
      expect_equal(names[k], value[0] + value[1], tb_reference_count(k));
    end
  endtask

  task automatic wait_aligned(input time limit);
    time start;
    start = $time;
    while (!dut.fabric.aligned && $time - start < limit)
      @(posedge core_clk);
    if (!dut.fabric.aligned)
      tb_fail("no alignment within the limit");
  endtask

  task automatic wait_words(input longint unsigned count);
    longint unsigned target;
    target = words_sent + count;
    while (words_sent < target)
      @(posedge core_clk);
  endtask

  task automatic measure(input string what, input time start);
    time limit;
    limit = start + 64'd1_000_000_000;
    first_output_after = start;
    first_output_at = 0;
    while (first_output_at == 0 && $time < limit)
      @(posedge core_clk);
    if (first_output_at == 0) begin
      $display("FAIL %s: no payload word within 1 ms", what);
      tb_fail(what);
    end else
      $display("     %s: first payload word after %0d ns", what, (first_output_at - start) / 1000);
    first_output_after = 0;
  endtask

  initial begin
    logic [31:0] value;
    int failures;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "faults";
    void'($value$plusargs("planted=%d", planted));
    void'($value$plusargs("debug=%d", debug));

    case (scenario)
      "faults":
        tb_setup(seed, 900, 80, 1,
                 {"drop:0:5,header-bit:1:7:12,payload-bit:0:9:3:17,trailer-flag:1:11,",
                  "payload-error:0:14,skip-sequence:1:16:3,truncate:0:20:5,restart:1:40,",
                  "header-bit:0:24:40,payload-bit:1:28:0:63,drop:1:30,drop:1:31"}, 1);
      "clock_stop", "rx_reset":
        tb_setup(seed, scenario == "rx_reset" ? 4000 : 1600, scenario == "rx_reset" ? 0 : 40, 200, "", 1);
      "overflow":
        tb_setup(seed, 2600, 0, 200, "", 0);
      "retrain":
        tb_setup(seed, 1600, 40, 100, "", 0);
      default: begin
        $display("FAIL unknown scenario %s", scenario);
        $finish;
      end
    endcase

    ready_percent = scenario == "faults" ? 97 : 100;

    #(200_000);
    core_rst_n = 1'b1;
    #(300_000);
    rx_rst_n = 1'b1;

    wait_aligned(64'd300_000_000);
    $display("     aligned at %0d ns, lane 0 tap %0d", $time / 1000, dut.fabric.train.tap[0]);
    if (debug != 0)
      for (int i = 0; i < 16; i++)
        $display("     lane %0d tap %0d slip %0d arrival %0d delay %0d skew %0d ps", i, dut.fabric.train.tap[i],
                 dut.fabric.train.slip[i], dut.fabric.train.arrival[i], dut.fabric.train.skew_delay[i], skew_ps[i]);

    // unmapped offset and status read
    bus(1'b0, 8'hF0, 32'h0, value);
    if (value != 32'hBAD0_ADD5)
      tb_fail("unmapped offset");
    bus(1'b0, 8'h00, 32'h0, value);
    if (debug == 6)
      for (int k = 0; k < 4; k++) begin
        logic [31:0] probe;
        bus(1'b0, 8'h10 + 8'(k), 32'h0, probe);
        $display("     probe %h %h at %0d ns", 8'h10 + 8'(k), probe, $time / 1000);
      end
    if (value[1:0] != 2'b10)
      tb_fail("status after alignment");

    case (scenario)
      "faults": ;

      "clock_stop": begin
        time back;
        wait_words(20_000);
        tx_running = 1'b0;
        wait (tx_stopped);
        #(3_000_000);
        if (!rx_clock_lost)
          tb_fail("clock loss not reported");
        tb_reference_stop();
        bus(1'b0, 8'h10, 32'h0, value);
        if (value != 0)
          tb_fail("read with the rx clock stopped");
        tb_tx_restart();
        tx_stopped = 1'b0;
        tx_running = 1'b1;
        back = $time;
        wait (!rx_clock_lost);
        $display("     clock loss released after %0d ns", ($time - back) / 1000);
        measure("clock return", back);
      end

      "rx_reset": begin
        time released;
        wait_words(30_000);
        rx_rst_n = 1'b0;
        tb_reference_stop();
        #(1_000_000);
        @(posedge core_clk);
        rx_rst_n = 1'b1;
        released = $time;
        // access in the first cycle after the reset ends
        bus(1'b0, 8'h12, 32'h0, value);
        measure("rx reset alone, bursts only", released);
      end

      "overflow": begin
        wait_words(10_000);
        ready_mode = 2'd1;
        wait_words(4_000);
        ready_mode = 2'd0;
        wait_words(20_000);
        bus(1'b0, 8'h18, 32'h0, value);
        $display("     overflow drops: %0d", value);
        if (value == 0)
          tb_fail("no overflow drop counted");
      end

      "retrain": begin
        wait_words(15_000);
        bus(1'b1, 8'h01, 32'h2, value);
        wait_aligned(64'd1_000_000_000);
        wait_words(40_000);
        bus(1'b0, 8'h02, 32'h0, value);
        $display("     realignments: %0d", value[15:0]);
        if (value[15:0] != 1)
          tb_fail("realignment count");
      end

      default: ;
    endcase

    // let the last blocks drain, then compare
    tx_running = 1'b1;
    while (tb_tx_busy() != 0)
      @(posedge core_clk);
    #(20_000_000);
    if (scenario != "overflow" && scenario != "retrain")
      check_counters();
    for (int i = 0; i < 16; i++)
      bus(1'b0, 8'h40 + 8'(i), 32'h0, value);
    $display("     lane 15: tap %0d slip %0d delay %0d", value[6:0], value[9:8], value[13:12]);
    failures = tb_finish(1);
    if (failures == 0)
      $display("PASS %s", scenario);
    else
      $display("FAIL %s: %0d failures", scenario, failures);
    $finish;
  end

  initial begin
    #(64'd6_000_000_000);
    $display("FAIL %s: time-out", scenario);
    $finish;
  end

endmodule
