`timescale 1ps/1ps
module tb_rx_link;

  import "DPI-C" function void tb_setup(input int seed, input int tus, input int small_tus,
                                        input string policy, input string faults);
  import "DPI-C" function void tb_feed(input int candidate, input int count);
  import "DPI-C" function void tb_feed_open(input int candidate, input int count);
  import "DPI-C" function int tb_pending(input int candidate);
  import "DPI-C" function longint unsigned tb_tx_next();
  import "DPI-C" function void tb_tx_restart();
  import "DPI-C" function void tb_tx_skip(input int candidate, input int count);
  import "DPI-C" function int tb_tx_busy();
  import "DPI-C" function void tb_tx_inject_header_errors(input int candidate, input int count);
  import "DPI-C" function void tb_tx_inject_bad_lengths(input int candidate, input int count);
  import "DPI-C" function void tb_tx_inject_short_blocks(input int seed, input int tus);
  import "DPI-C" function void tb_tx_inject_one_word_blocks(input int seed, input int candidate, input int count);
  import "DPI-C" function void tb_reference_admits_all();
  import "DPI-C" function void tb_one_word_check();
  import "DPI-C" function void tb_aligned(input int latest);
  import "DPI-C" function void tb_word(input longint unsigned data);
  import "DPI-C" function void tb_lost();
  import "DPI-C" function void tb_decision(input int admitted);
  import "DPI-C" function void tb_withdraw();
  import "DPI-C" function void tb_reference_restart(input longint checked);
  import "DPI-C" function void tb_reference_stop(input longint checked);
  import "DPI-C" function void tb_reference_clear();
  import "DPI-C" function void tb_output(input int candidate, input longint unsigned data, input int flags);
  import "DPI-C" function int tb_finish();
  import "DPI-C" function longint unsigned tb_reference_count(input int index);
  import "DPI-C" function void tb_set_wire_offset(input int offset);
  import "DPI-C" function void tb_fail(input string what);
  import "DPI-C" function void tb_tx_bad_length(input int candidate, input int length);
  import "DPI-C" function int tb_tx_bad_length_waiting();
  import "DPI-C" function int tb_bad_length_tags(input int candidate);
  import "DPI-C" function void tb_bad_length_check();
  import "DPI-C" function void tb_unseen_open();
  import "DPI-C" function void tb_unseen_check();

  localparam int CORE_HALF_PS = 9259;

  // scenario
  string scenario;
  int seed = 1;
  int planted = 0;
  int refused_blocks = 1;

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
  bit wander = 1'b1;
  bit tx_running = 1'b1;
  bit tx_stopped = 1'b0;
  longint unsigned words_sent = 0;

  // lane groups whose transitions move together, by a jitter drawn at every bit
  int lane_group [16];
  int group_jitter_ps [2] = '{0, 0};

  initial begin
    string skew;
    string plan;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 16; i++) begin
      skew_ps[i] = $urandom(seed * 16 + i) % 4167;
      lane_group[i] = 0;
    end
    // matched lanes: every lane with the same skew, and without jitter or wander in the first case
    if ($value$plusargs("scenario=%s", skew) && (skew == "matched" || skew == "matched_jitter"))
      for (int i = 0; i < 16; i++)
        skew_ps[i] = 0;
    if (skew == "matched") begin
      jitter_ps = 0;
      wander = 1'b0;
    end
    if (!$value$plusargs("lanes=%s", plan) && skew == "group_jitter")
      plan = "../cases/link/group_jitter.txt";
    if (plan != "")
      load_lane_plan(plan);
  end

  // Lane plan file: "lane L G O B" gives lane L group G, an offset of O ps after the
  // slot boundary and B late bits, and "group G J" gives group G J ps of jitter either way.
  task automatic load_lane_plan(input string file_name);
    int file;
    string line;
    int lane, group, offset, late, amount;
    bit [15:0] lanes_seen;
    bit [1:0] groups_seen;
    lanes_seen = '0;
    groups_seen = '0;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL lane plan %s cannot be read", file_name);
      $finish;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "lane %d %d %d %d", lane, group, offset, late) == 4) begin
        if (lane < 0 || lane > 15 || group < 0 || group > 1 || lanes_seen[lane]) begin
          $display("FAIL lane plan: bad line %s", line);
          $finish;
          return;
        end
        lanes_seen[lane] = 1'b1;
        lane_group[lane] = group;
        skew_ps[lane] = offset + late * bit_ps;
      end else if ($sscanf(line, "group %d %d", group, amount) == 2) begin
        if (group < 0 || group > 1 || groups_seen[group]) begin
          $display("FAIL lane plan: bad line %s", line);
          $finish;
          return;
        end
        groups_seen[group] = 1'b1;
        group_jitter_ps[group] = amount;
      end
    end
    $fclose(file);
    if (lanes_seen != '1 || groups_seen != '1) begin
      $display("FAIL lane plan %s: lanes %016b, groups %02b given", file_name, lanes_seen, groups_seen);
      $finish;
      return;
    end
    jitter_ps = 0;
    wander = 1'b0;
    $display("     lane plan %s: group jitter %0d and %0d ps either way", file_name, group_jitter_ps[0],
             group_jitter_ps[1]);
  endtask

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
      int shift [2];
      for (int g = 0; g < 2; g++)
        shift[g] = group_jitter_ps[g] == 0 ? 0 : int'($urandom_range(2 * group_jitter_ps[g])) - group_jitter_ps[g];
      for (int i = 0; i < 16; i++) begin
        lane_event_t entry;
        entry.at = $time + time'(skew_ps[i] + shift[lane_group[i]]) + time'($urandom_range(2 * jitter_ps));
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
        if (drift_words == 500 && wander) begin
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
  bit hold_cand0 = 1'b0;
  int ready_percent = 100;

  always @(posedge rx_sclk) begin
    cand0_ready <= !hold_cand0 && $urandom_range(99) < ready_percent;
    cand1_ready <= $urandom_range(99) < ready_percent;
  end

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
    end
    if (cand1_valid && cand1_ready)
      tb_output(1, cand1_word[63:0], int'(cand1_word[71:64]));
  end

  // the first payload word stored after a disturbance, because blocks stored before it
  // still leave while the link retrains
  always @(posedge rx_sclk)
    if (first_output_after != 0 && first_output_at == 0 && dut.fabric.check.store_write != 0)
      first_output_at = $time;

  // no transfer may be offered while the stores and release sides are held in reset
  always @(posedge rx_sclk)
    if (!dut.fabric.counter_rst_n && (cand0_valid || cand1_valid))
      tb_fail("output valid during store reset");

  // the output queues and record queues must never overflow
  always @(posedge rx_sclk) begin
    if (dut.fabric.candidate[0].release_unit.out_count > 16 || dut.fabric.candidate[1].release_unit.out_count > 16)
      tb_fail("output queue overflow");
    if (5'(dut.fabric.candidate[0].release_unit.queue_tail - dut.fabric.candidate[0].release_unit.queue_head) > 16 ||
        5'(dut.fabric.candidate[1].release_unit.queue_tail - dut.fabric.candidate[1].release_unit.queue_head) > 16)
      tb_fail("record queue overflow");
  end

  // the reference follows the receiver's aligned words and its header decisions
  logic word_valid_seen = 1'b0;
  int refusals = 0;
  int refusals0 = 0;
  int single_refusals = 0;

  // the refused run of refused_wrap and the decision on the next block of candidate 0
  bit refused_run_ended = 1'b0;
  int refused_run = 0;
  int after_run = -1;

  // words that reached a block outcome in the check, which survive a reset of its framing
  longint checked_words = 0;

  always @(posedge rx_sclk) begin
    if (dut.fabric.link_rst_n && dut.fabric.check.b_valid_1)
      checked_words++;
    if (dut.fabric.check.block_overrun) begin
      tb_withdraw();
      refusals++;
      if (!dut.fabric.check.block_cand)
        refusals0++;
    end
    word_valid_seen <= dut.fabric.train.word_valid;
    if (dut.fabric.train.word_valid) begin
      if (!word_valid_seen) begin
        int latest;
        latest = 0;
        for (int i = 0; i < 16; i++)
          if (int'(dut.fabric.train.arrival[i]) > latest)
            latest = int'(dut.fabric.train.arrival[i]);
        tb_aligned(latest);
      end
      tb_word(dut.fabric.train.word);
    end else if (word_valid_seen)
      tb_lost();
    if (dut.fabric.check.c_header) begin
      tb_decision(int'(dut.fabric.check.header_admit));
      if (refused_run_ended && after_run < 0 && !dut.fabric.check.cand_c)
        after_run = int'(dut.fabric.check.header_admit);
      if (!dut.fabric.check.header_admit) begin
        if (debug != 0)
          $display("%0d ns: block of candidate %0d refused, room %0d for %0d, records %0d %0d", $time / 1000,
                   dut.fabric.check.cand_c, dut.fabric.check.store_room[dut.fabric.check.cand_c],
                   dut.fabric.check.c_word[28:20], dut.fabric.check.records_held[0], dut.fabric.check.records_held[1]);
        refusals++;
        if (!dut.fabric.check.cand_c)
          refusals0++;
        if (dut.fabric.check.c_word[28:20] == 9'd1)
          single_refusals++;
      end
    end
  end

  // training trace
  int debug = 0;
  logic [15:0] debug_state = 16'hFFFF;

  always @(posedge rx_sclk)
    if (debug != 0 && 16'(dut.fabric.train.state) != debug_state) begin
      debug_state <= 16'(dut.fabric.train.state);
      $display("%0d ns: train state %b stage %0d lane 0 tap %0d", $time / 1000,
               dut.fabric.train.state, dut.fabric.train.stage, dut.fabric.train.tap[0]);
    end

  // states visited and steps back of the tap search, to show where a training stays
  logic [10:0] states_seen = '0;
  logic [10:0] state_before = '0;
  int steps_back = 0;

  always @(posedge rx_sclk) begin
    states_seen <= states_seen | 11'(dut.fabric.train.state);
    state_before <= 11'(dut.fabric.train.state);
    if (dut.fabric.train.state[4] && !state_before[4])
      steps_back++;
  end

  function automatic string state_names(input logic [10:0] states);
    string names [11];
    string text;
    names = '{"LOAD", "RAMP_WAIT", "RAMP_RUN", "RAMP_DRAIN", "STEP", "SEEK", "SETTLE", "ALIGN", "ALIGN_CLOSE",
              "ALIGN_CHECK", "ALIGNED"};
    text = "";
    for (int k = 0; k < 11; k++)
      if (states[k])
        text = {text, text == "" ? "" : " ", names[k]};
    return text;
  endfunction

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

  // Counter model from the events at the register block. A counter read in traffic must
  // return at least the model's value at its RAM slot, less the events still in the
  // store's input stages, and at most the model's value at the acknowledge.
  longint unsigned shadow [2][10];
  longint unsigned shadow_realign = 0;
  longint unsigned shadow_fail = 0;
  int checked_reads = 0;

  // model values of the address being read, two and three cycles back
  logic [7:0] reading_address = 8'h10;
  longint unsigned reading_history [2];
  bit slot_seen = 1'b0;
  longint unsigned slot_waiting;
  longint unsigned slot_staged;
  int waiting_reads = 0;

  initial
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 10; k++)
        shadow[c][k] = 0;

  always @(posedge rx_sclk) begin
    // Header errors and training events wait in counts that the read adds, so the read
    // sees every one before its slot. Other events reach the RAM two cycles after the
    // inputs, and an overflow three.
    if (dut.fabric.regs.read_grant) begin
      slot_seen = 1'b1;
      slot_waiting = shadow_value(reading_address);
      slot_staged = reading_history[1];
      if (reading_address[3:0] == 4'd1 && dut.fabric.regs.header_pending[reading_address[5]] != 0)
        waiting_reads++;
    end
    reading_history[1] = reading_history[0];
    reading_history[0] = shadow_value(reading_address);

    if (!dut.fabric.counter_rst_n || dut.fabric.regs.clear) begin
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 10; k++)
          shadow[c][k] = 0;
      shadow_realign = 0;
      shadow_fail = 0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        shadow[c][0] += longint'(dut.fabric.regs.count_accepted[c]);
        shadow[c][1] += longint'(dut.fabric.regs.count_header_error[c]);
        shadow[c][2] += longint'(dut.fabric.regs.count_crc_error[c]);
        shadow[c][3] += longint'(dut.fabric.regs.count_error_flag[c]);
        if (dut.fabric.regs.count_missing[c])
          shadow[c][4] += longint'(dut.fabric.regs.missing_blocks);
        shadow[c][5] += longint'(dut.fabric.regs.count_damaged[c]);
        if (dut.fabric.regs.count_lost[c])
          shadow[c][6] += longint'(dut.fabric.regs.lost_tags[16*c +: 16]);
        shadow[c][7] += longint'(dut.fabric.regs.count_protocol_check[c]) +
                        longint'(dut.fabric.regs.count_protocol_release[c]);
        shadow[c][8] += longint'(dut.fabric.regs.count_overflow[c]);
        shadow[c][9] += longint'(dut.fabric.regs.count_resync[c]);
      end
      shadow_realign += longint'(dut.fabric.regs.realign_event);
      shadow_fail += longint'(dut.fabric.regs.train_fail_event);
    end
  end

  function automatic longint unsigned shadow_value(input logic [7:0] address);
    longint unsigned value;
    if (address == 8'h02)
      return (shadow_fail > 64'hFFFF ? 64'hFFFF : shadow_fail) << 16 |
             (shadow_realign > 64'hFFFF ? 64'hFFFF : shadow_realign);
    value = shadow[address[5]][address[3:0]];
    if (address[3:0] == 4'd0)
      return value & 64'hFFFF_FFFF;
    return value > 64'hFFFF ? 64'hFFFF : value;
  endfunction

  time read_longest = 0;
  time read_shortest = 0;

  task automatic read_checked(input logic [7:0] address, output logic [31:0] value);
    longint unsigned low, high;
    time started;
    reading_address = address;
    slot_seen = 1'b0;
    started = $time;
    bus(1'b0, address, 32'h0, value);
    high = shadow_value(address);
    checked_reads++;
    if (!slot_seen)
      tb_fail("counter read without a RAM slot");
    low = address == 8'h02 || address[3:0] == 4'd1 ? slot_waiting : slot_staged;
    if ($time - started > read_longest)
      read_longest = $time - started;
    if (read_shortest == 0 || $time - started < read_shortest)
      read_shortest = $time - started;
    if (address == 8'h02 ? value[15:0] < low[15:0] || value[15:0] > high[15:0] ||
                           value[31:16] < low[31:16] || value[31:16] > high[31:16]
                         : longint'(value) < low || longint'(value) > high) begin
      $display("FAIL counter 0x%02h read %0d, outside %0d to %0d", address, value, low, high);
      tb_fail("counter read outside the events seen");
    end
  endtask

  task automatic check_counters();
    logic [31:0] value [2];
    string names [9];
    names = '{"blocks accepted", "header errors", "payload CRC errors", "payload-error flags",
              "missing blocks", "TUs damaged", "TUs lost", "protocol errors", "overflow drops"};
    for (int k = 0; k < 9; k++) begin
      bus(1'b0, 8'h10 + 8'(k), 32'h0, value[0]);
      bus(1'b0, 8'h20 + 8'(k), 32'h0, value[1]);
      // The reference counts both candidates together, so a saturated register is only
      // checked against a reference total at least as large.
      if (k != 0 && (value[0] == 32'hFFFF || value[1] == 32'hFFFF)) begin
        if (tb_reference_count(k) < value[0] + value[1])
          expect_equal(names[k], value[0] + value[1], tb_reference_count(k));
        else
          $display("     %s: saturated, reference %0d", names[k], tb_reference_count(k));
      end else
        expect_equal(names[k], value[0] + value[1], tb_reference_count(k));
    end
    bus(1'b0, 8'h02, 32'h0, value[0]);
    expect_equal("realignments", value[0][15:0], tb_reference_count(10));
  endtask

  task automatic wait_aligned(input time limit);
    time start;
    start = $time;
    while (!dut.fabric.aligned && $time - start < limit)
      @(posedge core_clk);
    if (!dut.fabric.aligned)
      tb_fail("no alignment within the limit");
  endtask

  // Alignment within the worst case of the receive link design, counted from the first word
  // sent. A training that has not ended is reported with what its sequencer did in the last
  // 100 us, and the run stops there.
  task automatic wait_trained(input time limit);
    while (!dut.fabric.aligned && $time < limit - 64'd100_000_000)
      @(posedge core_clk);
    states_seen = '0;
    steps_back = 0;
    while (!dut.fabric.aligned && $time < limit)
      @(posedge core_clk);
    if (!dut.fabric.aligned) begin
      logic [31:0] status, link;
      $display("FAIL not aligned %0d ns after the first word: state %s, stage %s, slot tap %0d",
               ($time - 64'd100_000) / 1000, state_names(11'(dut.fabric.train.state)),
               dut.fabric.train.stage == 2'd0 ? "coarse" : dut.fabric.train.stage == 2'd2 ? "centre" :
               dut.fabric.train.fine_group ? "fine, odd lanes" : "fine, even lanes", dut.fabric.train.slot_tap);
      $display("     last 100 us: %0d steps back, states %s", steps_back, state_names(states_seen));
      bus(1'b0, 8'h00, 32'h0, status);
      bus(1'b0, 8'h02, 32'h0, link);
      $display("     STATUS 0x%0h, %0d training failures", status, link[31:16]);
      for (int i = 0; i < 16; i++)
        $display("     lane %0d tap %0d result %02h", i, dut.fabric.train.tap[i], dut.fabric.train.result[i]);
      tb_fail("no alignment within the limit");
      $display("FAIL %s: %0d failures", scenario, tb_finish());
      $finish;
      wait (1'b0);
    end
    $display("     aligned %0d ns after the first word, %0d words sent", ($time - 64'd100_000) / 1000, words_sent);
  endtask

  task automatic wait_words(input longint unsigned count);
    longint unsigned target;
    target = words_sent + count;
    while (words_sent < target)
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    while (tb_tx_busy() != 0)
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

  task automatic retrain(input time limit);
    logic [31:0] value;
    time start;
    start = $time;
    bus(1'b1, 8'h01, 32'h2, value);
    while (dut.fabric.aligned)
      @(posedge core_clk);
    wait_aligned(limit);
    $display("     realigned after %0d ns", ($time - start) / 1000);
  endtask

  initial begin
    logic [31:0] value;
    int failures;
    string policy;
    string faults;
    int tus;
    int small_tus;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "faults";
    void'($value$plusargs("planted=%d", planted));
    void'($value$plusargs("debug=%d", debug));
    void'($value$plusargs("refused_blocks=%d", refused_blocks));

    policy = "random:1:256:1:80";
    faults = "";
    tus = 300;
    small_tus = 0;
    case (scenario)
      "faults": begin
        tus = 900;
        faults = {"drop:0:5,header-bit:1:7:12,payload-bit:0:9:3:17,trailer-flag:1:11,",
                  "payload-error:0:14,skip-sequence:1:16:3,truncate:0:20:5,restart:1:40,",
                  "header-bit:0:24:40,payload-bit:1:28:0:63,drop:1:30,drop:1:31"};
      end
      "clock_stop": begin
        tus = 1600;
        policy = "random:200:256:1:40";
      end
      "rx_reset", "rx_reset_lost", "rx_reset_restart", "core_reset": begin
        tus = 4000;
        policy = "random:200:256:1:0";
      end
      "overflow": begin
        tus = 2600;
        policy = "random:200:256:1:0";
      end
      "overflow_short": begin
        tus = 3000;
        small_tus = 1;
        policy = "random:1:4:1:0";
      end
      "retrain": begin
        tus = 1600;
        policy = "random:100:256:1:40";
      end
      "matched", "matched_jitter": begin
        tus = 4000;
        policy = "random:100:256:1:0";
      end
      "restart_dropped":
        faults = "restart:0:6,payload-error:0:6,payload-bit:1:7:0:5";
      "restart_lost": begin
        small_tus = 1;
        policy = "fixed:3:2";
        faults = "restart:0:1,drop:0:1,header-bit:1:1:40";
      end
      "error_unknown":
        faults = "payload-error:0:0,drop:0:0,trailer-flag:0:5,payload-error:1:8,trailer-flag:1:8";
      "retrain_open": begin
        tus = 200;
        policy = "fixed:256:0";
      end
      // a block of 256 words carries 8.5 TUs on average, so 9 per refused block keeps
      // candidate 0 sending until the wrap has been admitted
      "refused_wrap": begin
        tus = refused_blocks > 1 ? 600 + 9 * refused_blocks : 600;
        policy = "fixed:256:0";
      end
      "counters": begin
        tus = 900;
        policy = "random:1:64:1:40";
        faults = {"drop:0:5,header-bit:1:7:12,payload-bit:0:9:3:17,trailer-flag:1:11,",
                  "payload-error:0:14,skip-sequence:1:16:3,truncate:0:20:5,header-bit:0:24:40,",
                  "payload-bit:1:28:0:63,drop:1:30,drop:1:31,header-bit:0:150:12,",
                  "header-bit:1:200:40,drop:0:250,payload-bit:1:260:0:9"};
      end
      "waiting", "header_length_rounds": begin
        tus = 200;
        policy = "random:1:64:1:40";
      end
      "group_jitter": ;
      "header_length": begin
        tus = 600;
        small_tus = 1;
        policy = "random:8:64:1:40";
      end
      // candidate 0 alone, 256-word blocks back to back, bridge always ready
      "burst": begin
        tus = 300;
        policy = "fixed:256:0";
      end
      "short_blocks", "one_word_blocks":
        tus = 0;
      default: begin
        $display("FAIL unknown scenario %s", scenario);
        $finish;
      end
    endcase
    tb_setup(seed, tus, small_tus, policy, faults);
    tb_set_wire_offset(0);
    if (scenario == "one_word_blocks")
      tb_reference_admits_all();

    ready_percent = scenario == "faults" || scenario == "counters" ? 97 : 100;

    #(200_000);
    core_rst_n = 1'b1;
    #(300_000);
    rx_rst_n = 1'b1;

    // the first word leaves at 100 ns, and 963 us is the receive link design's worst case
    if (scenario == "group_jitter")
      wait_trained(64'd100_000 + 64'd963_000_000);
    else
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
    if (value[2:0] != 3'b010) begin
      $display("FAIL status 0x%0h after alignment", value);
      tb_fail("status after alignment");
    end

    // blocks start once the receiver is aligned, so it sees the first block of each candidate
    if (scenario == "retrain_open")
      tb_feed_open(0, 300);
    else if (scenario == "header_length_rounds") begin
      tb_feed(0, 100);
      tb_feed(1, 100);
    end else
      tb_feed(0, -1);
    if (scenario != "burst" && scenario != "header_length_rounds")
      tb_feed(1, -1);

    case (scenario)
      "clock_stop": begin
        time back;
        wait_words(20_000);
        tx_running = 1'b0;
        wait (tx_stopped);
        #(3_000_000);
        if (!rx_clock_lost)
          tb_fail("clock loss not reported");
        tb_reference_restart(checked_words);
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
        wait (!dut.fabric.link_rst_n);
        #1;
        tb_reference_restart(checked_words);
        #(1_000_000);
        @(posedge core_clk);
        rx_rst_n = 1'b1;
        released = $time;
        // access in the first cycle after the reset ends
        bus(1'b0, 8'h12, 32'h0, value);
        measure("rx reset alone, bursts only", released);
      end

      // both upstreams keep sending while the link retrains
      "rx_reset_lost": begin
        wait_words(30_000);
        rx_rst_n = 1'b0;
        wait (!dut.fabric.link_rst_n);
        #1;
        tb_reference_restart(checked_words);
        tb_unseen_open();
        #(1_000_000);
        @(posedge core_clk);
        rx_rst_n = 1'b1;
      end

      // the upstream restarts, and the link is reset while a block carrying rst is open
      "rx_reset_restart": begin
        wait_words(30_000);
        tb_tx_restart();
        wait (dut.fabric.check.block_open && dut.fabric.check.block_store && dut.fabric.check.block_zero);
        $display("     rx reset inside the restart block of candidate %0d", dut.fabric.check.block_cand);
        rx_rst_n = 1'b0;
        wait (!dut.fabric.link_rst_n);
        #1;
        tb_reference_restart(checked_words);
        #(1_000_000);
        @(posedge core_clk);
        rx_rst_n = 1'b1;
      end

      // the receive counters are core registers, so the reference counts start again
      "core_reset": begin
        time released;
        wait_words(30_000);
        core_rst_n = 1'b0;
        #1;
        tb_reference_stop(checked_words);
        tb_reference_clear();
        #(1_000_000);
        @(posedge core_clk);
        core_rst_n = 1'b1;
        released = $time;
        bus(1'b0, 8'h12, 32'h0, value);
        if (value != 0)
          tb_fail("counter after core reset");
        measure("core reset alone, bursts only", released);
      end

      "overflow", "overflow_short": begin
        wait_words(10_000);
        hold_cand0 = 1'b1;
        wait_words(4_000);
        hold_cand0 = 1'b0;
        $display("     blocks refused: %0d", refusals);
        if (refusals == 0)
          tb_fail("no block refused");
      end

      "retrain": begin
        time start;
        wait_words(15_000);
        start = $time;
        retrain(64'd1_000_000_000);
        measure("retrain request, bursts only", start);
      end

      "matched", "matched_jitter": begin
        time start;
        wait_words(2_000);
        start = $time;
        retrain(64'd1_000_000_000);
        measure("retrain request, bursts only", start);
      end

      // a TU left open by the last block of candidate 0, then a retrain between blocks
      // and one inside a block, with no block sent while the receiver trains
      "retrain_open": begin
        wait_idle();
        wait_words(100);
        retrain(64'd1_000_000_000);
        tb_feed_open(0, 200);
        while (!(dut.fabric.check.frame != 0 && dut.fabric.check.block_cand == 1'b0))
          @(posedge rx_sclk);
        retrain(64'd1_000_000_000);
        tb_feed(0, -1);
      end

      // Blocks of candidate 0 refused for a full store, followed by one whose sequence
      // number wraps to the expected value. The numbers skipped after the first refusal
      // make up the rest of 65,536, so a full-length run skips none.
      "refused_wrap": begin
        wait_words(6_000);
        hold_cand0 = 1'b1;
        while (refusals0 == 0)
          @(posedge rx_sclk);
        tb_tx_skip(0, (65536 - refused_blocks % 65536) % 65536);
        while (refusals0 < refused_blocks)
          @(posedge rx_sclk);
        refused_run = refusals0;
        refused_run_ended = 1'b1;
        hold_cand0 = 1'b0;
      end

      // every counter read again and again in traffic, with a clear, a retrain and a
      // sequence jump that saturates the missing count in between
      "counters": begin
        for (int round = 0; round < 60; round++) begin
          for (int k = 0; k < 10; k++) begin
            read_checked(8'h10 + 8'(k), value);
            read_checked(8'h20 + 8'(k), value);
          end
          read_checked(8'h02, value);
          if (round == 6 || round == 14) begin
            tb_tx_skip(0, 60000);
            tb_tx_skip(1, 60000);
          end
          if (round == 24) begin
            read_checked(8'h14, value);
            if (value != 32'hFFFF)
              tb_fail("missing blocks not saturated");
          end
          if (round == 25) begin
            bus(1'b1, 8'h01, 32'h1, value);
            bus(1'b0, 8'h14, 32'h0, value);
            if (value > 2)
              tb_fail("missing blocks not cleared");
          end
          if (round == 40)
            bus(1'b1, 8'h01, 32'h2, value);
        end
      end

      // Bursts of header errors between blocks, with the candidate's header error
      // counter read back to back while the burst lasts. Most reads then find events
      // waiting for a free slot, and must add them.
      "waiting": begin
        for (int burst = 0; burst < 4; burst++) begin
          int candidate;
          longint unsigned first;
          candidate = burst % 2;
          wait_idle();
          first = shadow[candidate][1];
          tb_tx_inject_header_errors(candidate, 640);
          while (shadow[candidate][1] == first)
            @(posedge rx_sclk);
          for (int i = 0; i < 24; i++)
            read_checked(8'h11 + 8'(candidate) * 8'h10, value);
          wait_idle();
          for (int i = 0; i < 2; i++)
            read_checked(8'h11 + 8'(candidate) * 8'h10, value);
        end
        $display("     %0d of %0d header error reads found events waiting", waiting_reads, checked_reads);
        if (waiting_reads < 72)
          tb_fail("too few reads found header errors waiting");
      end

      // a header of each candidate with a good CRC and a length outside 1 to 256, then good blocks
      "header_length": begin
        int length;
        length = 257 + int'($urandom_range(254));
        wait_words(2_000);
        tb_tx_bad_length(0, 0);
        tb_tx_bad_length(1, length);
        while (tb_tx_bad_length_waiting() != 0)
          @(posedge core_clk);
        $display("     header length 0 sent on candidate 0 and %0d on candidate 1", length);
      end

      // headers with a good CRC and a length of 0 or above 256 between good blocks
      "header_length_rounds": begin
        for (int round = 0; round < 4; round++) begin
          wait_idle();
          tb_tx_inject_bad_lengths(round % 2, 20);
        end
        tb_feed(0, -1);
        tb_feed(1, -1);
      end

      "short_blocks": begin
        wait_idle();
        tb_tx_inject_short_blocks(seed, 12);
      end

      // each candidate in turn sends a 32x32 TU as a block of 200 words, N blocks of one
      // word and a block with the rest, and the link then stays idle until both stores drain
      "one_word_blocks": begin
        int blocks [4];
        blocks = '{16, 17, 26, 40};
        for (int round = 0; round < 8; round++) begin
          int candidate;
          int refused;
          int singles;
          candidate = round % 2;
          wait_idle();
          wait_words(600);
          refused = refusals;
          singles = single_refusals;
          tb_tx_inject_one_word_blocks(seed, candidate, blocks[round / 2]);
          wait_idle();
          wait_words(300);
          $display("     candidate %0d: %0d of %0d one-word blocks refused, %0d blocks in all", candidate,
                   single_refusals - singles, blocks[round / 2], refusals - refused);
        end
      end

      default: ;
    endcase

    // let the last blocks drain, then compare
    tx_running = 1'b1;
    wait_idle();
    #(20_000_000);
    if (scenario == "counters") begin
      for (int k = 0; k < 10; k++) begin
        read_checked(8'h10 + 8'(k), value);
        read_checked(8'h20 + 8'(k), value);
      end
      read_checked(8'h02, value);
      $display("     %0d counter reads checked against the events, %0d to %0d core cycles each", checked_reads,
               read_shortest / (2 * CORE_HALF_PS), read_longest / (2 * CORE_HALF_PS));
    end else
      check_counters();
    // such a header is skipped without a count, and the TUs of its block are reported lost
    if (scenario == "header_length") begin
      for (int c = 0; c < 2; c++) begin
        bus(1'b0, 8'h11 + 8'(16 * c), 32'h0, value);
        if (value != 0) begin
          $display("FAIL candidate %0d header errors: register %0d, expected 0", c, value);
          tb_fail("header error counted for a bad length");
        end
        bus(1'b0, 8'h16 + 8'(16 * c), 32'h0, value);
        if (value != tb_bad_length_tags(c)) begin
          $display("FAIL candidate %0d TUs lost: register %0d, TUs of the skipped block %0d", c, value,
                   tb_bad_length_tags(c));
          tb_fail("TUs of the skipped block");
        end
      end
      tb_bad_length_check();
    end
    if (scenario == "rx_reset_lost")
      tb_unseen_check();
    if (scenario == "burst" || scenario == "short_blocks" || scenario == "one_word_blocks") begin
      $display("     blocks refused: %0d", refusals);
      if (refusals != 0)
        tb_fail("block refused with the store taking it");
    end
    if (scenario == "one_word_blocks") begin
      for (int c = 0; c < 2; c++) begin
        bus(1'b0, 8'h18 + 8'(16 * c), 32'h0, value);
        if (value != 0) begin
          $display("FAIL candidate %0d overflow drops: register %0d, expected 0", c, value);
          tb_fail("overflow drop counted");
        end
      end
      tb_one_word_check();
    end
    // candidate 0 may still be refused later, once candidate 1 has run out and it runs alone
    if (scenario == "refused_wrap") begin
      $display("     blocks of candidate 0 refused in a row: %0d, next block %s, %0d refused in all",
               refused_run, after_run == 1 ? "admitted" : after_run == 0 ? "refused" : "not seen", refusals0);
      if (refused_run != refused_blocks || after_run != 1)
        tb_fail("refused run");
    end
    for (int i = 0; i < 16; i++)
      bus(1'b0, 8'h40 + 8'(i), 32'h0, value);
    $display("     lane 15: tap %0d slip %0d delay %0d", value[6:0], value[9:8], value[13:12]);
    failures = tb_finish();
    if (failures == 0)
      $display("PASS %s", scenario);
    else
      $display("FAIL %s: %0d failures", scenario, failures);
    $finish;
  end

  // a long refused run sends two blocks of 258 words, 4.3 us, for every refused block
  initial begin
    int blocks;
    blocks = 1;
    void'($value$plusargs("refused_blocks=%d", blocks));
    #(64'd6_000_000_000 + (blocks > 1 ? 64'(blocks) * 64'd10_000_000 : 64'd0));
    $display("FAIL %s: time-out", scenario);
    $finish;
  end

endmodule
