`timescale 1ps/1fs

module tb_top;

  import "DPI-C" function int tb_setup(input string scenario, input int seed, input int tus);
  import "DPI-C" function longint unsigned tb_upstream_word();
  import "DPI-C" function void tb_upstream_restart(input longint wire_words);
  import "DPI-C" function void tb_downstream_word(input longint unsigned word);
  import "DPI-C" function int tb_host_pending();
  import "DPI-C" function int tb_host_busy();
  import "DPI-C" function int unsigned tb_host_word();
  import "DPI-C" function void tb_host_response(input int unsigned word);
  import "DPI-C" function int tb_command(output longint unsigned argument);
  import "DPI-C" function void tb_event(input string name, input real time_ns);
  import "DPI-C" function int tb_done();
  import "DPI-C" function void tb_stall_seen();
  import "DPI-C" function void tb_admission(input int candidate, input int admitted, input real time_us);
  import "DPI-C" function void tb_admission_withdrawn();
  import "DPI-C" function int tb_finish();

  // tb_command codes
  localparam int COMMAND_DONE = 0;
  localparam int COMMAND_WAIT_NS = 1;
  localparam int COMMAND_UPSTREAM_STOP_NS = 2;
  localparam int COMMAND_UPSTREAM_RESTART = 3;
  localparam int COMMAND_UPSTREAM_SLIP_BITS = 4;
  localparam int COMMAND_UPSTREAM_PPM = 5;
  localparam int COMMAND_BOARD_RESET = 6;
  localparam int COMMAND_WAIT_DONE = 7;
  localparam int COMMAND_WAIT_HOST = 8;
  localparam int COMMAND_WAIT_ALIGNED = 9;
  localparam int COMMAND_WAIT_REALIGNED = 14;
  localparam int COMMAND_SAMPLE_TEST = 16;
  localparam int COMMAND_USB_STOP_NS = 18;
  localparam int COMMAND_UPSTREAM_STOP_DUE = 25;

  // tb_power_up flags
  localparam int POWER_LONG_RESET = 1;
  localparam int POWER_USB_CLOCK_LATE = 2;
  localparam int POWER_UPSTREAM_OFF = 4;
  localparam int POWER_HOST_READY = 8;
  localparam int POWER_RESET_EDGES = 16;

  import "DPI-C" function int tb_power_up();
  import "DPI-C" function int tb_stop_due(input longint wire_words);
  import "DPI-C" function void tb_accepted(input int candidate, input int rep, input int seq);
  import "DPI-C" function void tb_plant_drop();
  import "DPI-C" function void tb_outbound(input int candidate, input longint unsigned record);
  import "DPI-C" function void tb_usb_reset_fault(input string name, input real time_us);

  import "DPI-C" function void tb_test_pins(input int value);
  import "DPI-C" function void tb_bus_access(input int address, input int write, input int latency);
  import "DPI-C" function void tb_no_bus_probe();

  // board
  logic        osc_25m = 1'b0;
  logic        reset_n = 1'b0;
  wire  [3:0]  led;
  wire  [7:0]  test;
  logic        rx_clk = 1'b0;
  logic [15:0] rx_data = '0;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         sdram_clk;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire         sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        usb_clk = 1'b0;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_txe_n = 1'b1;
  logic        usb_rxf_n = 1'b1;
  wire         usb_wr_n;
  wire         usb_rd_n;
  wire         usb_oe_n;

  rdoq_top dut (.*);

  // The synthesized netlist is flat and keeps a net under its hierarchical
  // name as one escaped identifier, so it is probed by that name.
`ifdef NETLIST
  wire [31:0] sdram_write_data = dut.\trace.ctrl.dq_out ;
  wire        rx_aligned = dut.\rx_link.fabric.train.aligned ;
`else
  wire [31:0] sdram_write_data = dut.trace.ctrl.dq_out;
  wire        rx_aligned = dut.rx_link.fabric.train.aligned;
`endif

  always #20000 osc_25m = ~osc_25m;
  // the FT601 clock can be stopped, which drops the USB PLL's lock and resets the USB domain alone
  bit usb_running = 1'b1;
  always #5000.05 usb_clk = usb_running ? ~usb_clk : 1'b0;

  // upstream transmitter
  realtime bit_period = 2083.333333;
  realtime lane_skew [0:15];
  bit      upstream_running = 1'b0;
  int      upstream_slip = 0;
  longint unsigned upstream_words [0:255];
  longint  upstream_count = 0;
  logic [63:0] upstream_word;

  // lane skew up to two bit periods, drawn per run
  initial begin
    int skew_seed;
    string run;
    if (!$value$plusargs("skew_seed=%d", skew_seed)) skew_seed = 1;
    // matched lanes: every lane at the same skew
    if ($value$plusargs("scenario=%s", run) && run == "matched") skew_seed = 0;
    for (int i = 0; i < 16; i++)
      lane_skew[i] = skew_seed == 0 ? 0.0 : real'($urandom(skew_seed * 16 + i) % 4167);
  end

  // each lane runs its own process so that its skew is a pure phase offset
  for (genvar lane = 0; lane < 16; lane++) begin : upstream_lane
    initial begin
      longint word_index;
      forever begin
        wait (upstream_running);
        #(lane_skew[lane]);
        word_index = upstream_count;
        while (upstream_running) begin
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            rx_data[lane] = upstream_bit(word_index, lane, bit_index);
            #(bit_period);
          end
          word_index++;
        end
      end
    end
  end

  function automatic logic upstream_bit(longint word_index, int lane, int bit_index);
    longint position;
    position = word_index * 4 + bit_index + upstream_slip;
    return upstream_words[(position / 4) % 256][4 * lane + int'(position % 4)];
  endfunction

  // clock edges at the centre of each bit; the word source stays a word ahead
  initial begin
    forever begin
      wait (upstream_running);
      for (int n = 0; n < 4; n++) upstream_words[(upstream_count + n) % 256] = tb_upstream_word();
      #(bit_period / 2);
      while (upstream_running) begin
        upstream_words[(upstream_count + 4) % 256] = tb_upstream_word();
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          rx_clk = ~rx_clk;
          #(bit_period);
        end
        upstream_count++;
      end
    end
  end

  // downstream receiver: the forwarded clock has its edges at bit centres
  realtime downstream_delay = 100.0;
  logic [3:0] downstream_nibble [0:15];
  logic [15:0] downstream_history [0:15];
  int downstream_phase = -1;
  int downstream_bits = 0;
  logic [63:0] downstream_word;
  longint downstream_words = 0;

  always @(tx_clk) begin
    logic [15:0] sample;
    #(downstream_delay);
    sample = tx_data;
    downstream_receive(sample);
  end

  task automatic downstream_receive(input logic [15:0] sample);
    bit marker_seen;
    for (int lane = 0; lane < 16; lane++)
      downstream_history[lane] = {sample[lane], downstream_history[lane][15:1]};

    // the last training bit, nine zeros and a one on every lane open a word;
    // payload can mimic this on a lane but not on all sixteen at once
    marker_seen = 1'b1;
    for (int lane = 0; lane < 16; lane++)
      if (!(downstream_history[lane][15] && downstream_history[lane][14:6] == 9'h000 && downstream_history[lane][5]))
        marker_seen = 1'b0;
    if (marker_seen)
      downstream_phase = 0;
    else if (downstream_phase >= 0)
      downstream_phase = (downstream_phase + 1) % 4;

    if (downstream_phase >= 0) begin
      for (int lane = 0; lane < 16; lane++)
        downstream_word[4 * lane + downstream_phase] = sample[lane];
      if (downstream_phase == 3) begin
        tb_downstream_word(downstream_word);
        downstream_words++;
      end
    end
  endtask

  // host side of the USB FIFO, modelled on a 32-bit synchronous FIFO
  logic [31:0] host_drive;
  logic        host_driving = 1'b0;
  assign usb_data = host_driving ? host_drive : 'z;
  assign usb_be = host_driving ? 4'hF : 'z;

  // with the reset watch on, a transfer while the usb domain is in reset is a fault, and a word
  // written then is kept out of the responses
  bit usb_reset_watch = 1'b0;
`ifdef NETLIST
  wire usb_in_reset = !reset_n;
  wire usb_driving = 1'b0;
`else
  wire usb_in_reset = !dut.resets.usb_arst_n || !dut.usb_rst_n;
  // a pin is driven while its release flop is low
  wire usb_driving = ~&dut.host.usb.near.pin_released || ~&dut.host.usb.near.be_released ||
                     ~&dut.host.usb.left.pin_released || ~&dut.host.usb.right.pin_released;
`endif

  always @(posedge usb_clk) begin
    if (!usb_wr_n && !usb_txe_n) begin
      if (usb_reset_watch && usb_in_reset)
        tb_usb_reset_fault("word written to the FT601", $realtime / 1000000.0);
      else
        tb_host_response(usb_data);
    end
    if (!usb_rd_n && !usb_rxf_n) begin
      if (usb_reset_watch && usb_in_reset)
        tb_usb_reset_fault("FT601 gave up a word", $realtime / 1000000.0);
      void'(tb_host_word());
    end
    #1000;
    usb_txe_n <= 1'b0;
    usb_rxf_n <= tb_host_pending() == 0;
    host_driving <= !usb_oe_n;
    host_drive <= tb_host_peek();
  end

  import "DPI-C" function int unsigned tb_host_peek();

  // strobes and data enables sampled every nanosecond while the usb domain is in reset;
  // each pin is reported when it enters its active state
  initial begin
    logic [3:0] active;
    logic [3:0] seen = '0;
    forever begin
      active = {usb_driving, !usb_oe_n, !usb_wr_n, !usb_rd_n};
      if (usb_reset_watch && usb_in_reset) begin
        if (active[0] && !seen[0]) tb_usb_reset_fault("RD_N low", $realtime / 1000000.0);
        if (active[1] && !seen[1]) tb_usb_reset_fault("WR_N low", $realtime / 1000000.0);
        if (active[2] && !seen[2]) tb_usb_reset_fault("OE_N low", $realtime / 1000000.0);
        if (active[3] && !seen[3]) tb_usb_reset_fault("usb_data driven", $realtime / 1000000.0);
        seen = active;
      end else begin
        seen = '0;
      end
      #1ns;
    end
  end

  // SDRAM, with the device's write data taken behind its pad
  logic [31:0] sdram_read_data;
  logic        sdram_read_enable;

  tb_sdram sdram (
    .clk(sdram_clk), .a(sdram_a), .ba(sdram_ba), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .dqm(sdram_dqm), .dq(sdram_write_data),
    .dq_out(sdram_read_data), .dq_enable(sdram_read_enable)
  );

  assign sdram_dq = sdram_read_enable ? sdram_read_data : 'z;

  // the engine's stall at 256 resident TUs, which the netlist cannot show
  int resident_peak = 0;
`ifndef NETLIST
  always @(posedge dut.clk_core) begin
    if (int'(dut.g_lane[0].level_buffer.resident) > resident_peak)
      resident_peak = int'(dut.g_lane[0].level_buffer.resident);
    if (dut.g_lane[0].level_buffer.resident == 9'd256 && !dut.g_lane[0].lvl_ready)
      tb_stall_seen();
  end
`endif

  // every block the receive check accepted, by candidate, restart epoch and sequence number
`ifndef NETLIST
  always @(posedge dut.rx_sclk)
    for (int c = 0; c < 2; c++)
      if (dut.rx_link.fabric.check.count_accepted[c])
        tb_accepted(c, int'(dut.rx_link.fabric.check.epoch[c]), int'(16'(dut.rx_link.fabric.check.expected_seq[c] - 1'b1)));
`endif

  // result records handed to the outbound bridges, which a transmit restart can flush
`ifndef NETLIST
  for (genvar e = 0; e < 2; e++) begin : outbound_probe
    always @(posedge dut.clk_core)
      if (dut.g_lane[e].core_out_ready)
        for (int w = 0; w < 2; w++)
          if (dut.g_lane[e].core_out_valid[w] && dut.g_lane[e].core_out_data[72 * w + 64])
            tb_outbound(e, dut.g_lane[e].core_out_data[72 * w +: 64]);
  end
`endif

  // every header decision of the receive check, which the model needs for rule 5
`ifndef NETLIST
  always @(posedge dut.rx_sclk) begin
    if (dut.rx_link.fabric.check.c_header)
      tb_admission(int'(dut.rx_link.fabric.check.cand_c), int'(dut.rx_link.fabric.check.header_admit),
                   $realtime / 1000000.0);
    if (dut.rx_link.fabric.check.block_overrun)
      tb_admission_withdrawn();
  end
`endif

  // register bus accesses, timed from the cycle in which valid rises. The
  // netlist, mapped flat, keeps no net for the bus's valid and acknowledge.
`ifndef NETLIST
  bit bus_counting = 1'b0;
  int bus_cycles = 0;
  always @(posedge dut.clk_core) begin
    if (!bus_counting && dut.bus_valid) begin
      bus_counting = 1'b1;
      bus_cycles = 0;
    end else if (bus_counting) begin
      bus_cycles++;
      if (dut.bus_ack) begin
        tb_bus_access(int'(dut.bus_addr), int'(dut.bus_write), bus_cycles);
        bus_counting = 1'b0;
      end
    end
  end
`endif

  // progress report for debugging, every 20 us with +verbose
  longint rx_words [2] = '{0, 0};
  longint tile_beats [2] = '{0, 0};
  longint level_commits [2] = '{0, 0};
  longint tx_words_out [2] = '{0, 0};
  bit verbose = 1'b0;

`ifndef NETLIST
  always @(posedge dut.rx_sclk) for (int c = 0; c < 2; c++)
    if (dut.rx_valid[c] && dut.rx_ready[c]) rx_words[c]++;
  always @(posedge dut.clk_core) begin
    if (dut.g_lane[0].grp_valid && dut.g_lane[0].grp_ready) tile_beats[0]++;
    if (dut.g_lane[1].grp_valid && dut.g_lane[1].grp_ready) tile_beats[1]++;
    if (dut.g_lane[0].lvl_valid && dut.g_lane[0].lvl_ready && dut.g_lane[0].lvl_commit) level_commits[0]++;
    if (dut.g_lane[1].lvl_valid && dut.g_lane[1].lvl_ready && dut.g_lane[1].lvl_commit) level_commits[1]++;
  end
  always @(posedge dut.tx_sclk) for (int c = 0; c < 2; c++)
    if (dut.tx_valid[c] && dut.tx_ready[c]) tx_words_out[c]++;

  initial begin
    verbose = $test$plusargs("verbose");
    forever begin
      #20us;
      if (verbose)
        $display("%0t ns: train state %0d aligned %b, resets core %b rx %b tx %b, locks %b%b%b, rx lost %b, rx words %0d/%0d, beats %0d/%0d, commits %0d/%0d, tx words %0d/%0d, downstream words %0d",
                 $realtime / 1000000.0, dut.rx_link.fabric.train.state, dut.rx_link.fabric.train.aligned, dut.core_rst_n, dut.rx_rst_n, dut.tx_rst_n, dut.core_locked, dut.tx_locked,
                 dut.sdram_locked, dut.rx_clock_lost, rx_words[0], rx_words[1], tile_beats[0], tile_beats[1],
                 level_commits[0], level_commits[1], tx_words_out[0], tx_words_out[1], downstream_words);
    end
  end

  initial if ($test$plusargs("verbose")) begin
    repeat (10) begin
      #37us;
      $display("train stage %0d state %0d taps %0d %0d %0d %0d slips %0d %0d %0d %0d searching %h failed %h",
               dut.rx_link.fabric.train.stage, dut.rx_link.fabric.train.state,
               dut.rx_link.fabric.train.tap[0], dut.rx_link.fabric.train.tap[1],
               dut.rx_link.fabric.train.tap[2], dut.rx_link.fabric.train.tap[15],
               dut.rx_link.fabric.train.slip[0], dut.rx_link.fabric.train.slip[1],
               dut.rx_link.fabric.train.slip[2], dut.rx_link.fabric.train.slip[15],
               dut.rx_link.fabric.train.searching, dut.rx_link.fabric.train.failed);
    end
  end
`endif

  // after a usb clock stop, the release of the usb reset and the first command word read behind it
  bit usb_watch = 1'b0;
  bit usb_released = 1'b0;

`ifndef NETLIST
  always @(posedge dut.usb_rst_n) if (usb_watch) begin
    usb_released = 1'b1;
    tb_event("usb_reset_release", $realtime / 1000000.0);
  end

  always @(posedge usb_clk) if (usb_released && !usb_rd_n && !usb_rxf_n) begin
    usb_released = 1'b0;
    usb_watch = 1'b0;
    tb_event("usb_first_read", $realtime / 1000000.0);
  end
`endif

  // cycles that the host parser held a header behind a dropped readback, and then waited for present
  int hold_dropping = 0;
  int hold_settle = 0;

`ifndef NETLIST
  always @(posedge dut.clk_core) if (dut.host.core.header_hold) begin
    if (dut.host.core.dropping)
      hold_dropping++;
    else
      hold_settle++;
  end
`endif

  // A reset asserted from power-up gives Verilator no edge, so flops with an asynchronous reset keep
  // a random power-up state until their clock runs. Each domain reset and the opens derived from
  // the usb and core resets are driven high and then low once, as a level-sensitive reset acts.
  // A reset that a flop further down produces still gets no edge when that flop powers up low.
  task automatic reset_edges();
`ifndef NETLIST
    force dut.resets.core_arst_n = 1'b1;
    force dut.resets.rx_arst_n = 1'b1;
    force dut.resets.tx_arst_n = 1'b1;
    force dut.resets.sdram_arst_n = 1'b1;
    force dut.resets.usb_arst_n = 1'b1;
    force dut.core_rst_n = 1'b1;
    force dut.rx_rst_n = 1'b1;
    force dut.tx_rst_n = 1'b1;
    force dut.sdram_rst_n = 1'b1;
    force dut.usb_rst_n = 1'b1;
    force dut.host.usb_open = 1'b1;
    force dut.host.core_open = 1'b1;
    #1;
    force dut.resets.core_arst_n = 1'b0;
    force dut.resets.rx_arst_n = 1'b0;
    force dut.resets.tx_arst_n = 1'b0;
    force dut.resets.sdram_arst_n = 1'b0;
    force dut.resets.usb_arst_n = 1'b0;
    force dut.core_rst_n = 1'b0;
    force dut.rx_rst_n = 1'b0;
    force dut.tx_rst_n = 1'b0;
    force dut.sdram_rst_n = 1'b0;
    force dut.usb_rst_n = 1'b0;
    force dut.host.usb_open = 1'b0;
    force dut.host.core_open = 1'b0;
    #1;
    release dut.resets.core_arst_n;
    release dut.resets.rx_arst_n;
    release dut.resets.tx_arst_n;
    release dut.resets.sdram_arst_n;
    release dut.resets.usb_arst_n;
    release dut.core_rst_n;
    release dut.rx_rst_n;
    release dut.tx_rst_n;
    release dut.sdram_rst_n;
    release dut.usb_rst_n;
    release dut.host.usb_open;
    release dut.host.core_open;
`endif
  endtask

  // scenario sequencer
  int seed;
  int tus;
  string scenario;
  int power_up;
  initial begin
    longint unsigned argument;
    int command;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "clean";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("tus=%d", tus)) tus = 0;
    if (tb_setup(scenario, seed, tus) != 0) $fatal(1, "unknown scenario %s", scenario);
`ifdef NETLIST
    tb_no_bus_probe();
`endif

    if ($test$plusargs("plant_drop")) tb_plant_drop();
    power_up = tb_power_up();
    if (power_up & POWER_HOST_READY) begin
      usb_reset_watch = 1'b1;
      usb_watch = 1'b1;
      usb_txe_n = 1'b0;
      usb_rxf_n = tb_host_pending() == 0;
    end
    usb_running = !(power_up & POWER_USB_CLOCK_LATE);

    reset_n = 1'b0;
    if (power_up & POWER_RESET_EDGES) reset_edges();
    if (power_up & POWER_LONG_RESET) #2us;
    else #1us;
    reset_n = 1'b1;
    usb_running = 1'b1;
    if (!(power_up & POWER_UPSTREAM_OFF)) upstream_running = 1'b1;

    forever begin
      command = tb_command(argument);
      case (command)
        COMMAND_DONE: break;
        COMMAND_WAIT_NS: #(real'(argument) * 1ns);
        COMMAND_UPSTREAM_STOP_NS: begin
          upstream_running = 1'b0;
          tb_event("upstream_stop", $realtime / 1000000.0);
          #(real'(argument) * 1ns);
        end
        COMMAND_UPSTREAM_RESTART: begin
          tb_upstream_restart(upstream_count);
          upstream_running = 1'b1;
          tb_event("upstream_start", $realtime / 1000000.0);
        end
        COMMAND_UPSTREAM_STOP_DUE: begin
          while (tb_stop_due(upstream_count) == 0)
            @(posedge rx_clk);
          upstream_running = 1'b0;
          tb_event("upstream_stop", $realtime / 1000000.0);
          #(real'(argument) * 1ns);
        end
        COMMAND_SAMPLE_TEST: tb_test_pins(int'(test));
        COMMAND_USB_STOP_NS: begin
          usb_running = 1'b0;
          usb_watch = 1'b1;
          tb_event("usb_stop", $realtime / 1000000.0);
          #(real'(argument) * 1ns);
          usb_running = 1'b1;
          tb_event("usb_start", $realtime / 1000000.0);
        end
        COMMAND_UPSTREAM_SLIP_BITS: upstream_slip = int'(argument);
        COMMAND_UPSTREAM_PPM: bit_period = 2083.333333 * (1.0 + real'(longint'(argument)) * 1e-6);
        COMMAND_BOARD_RESET: begin
          reset_n = 1'b0;
          #1us;
          reset_n = 1'b1;
        end
        COMMAND_WAIT_DONE: begin
          for (longint waited = 0; waited < longint'(argument) && tb_done() == 0; waited += 5000)
            #5us;
          tb_event("done", $realtime / 1000000.0);
        end
        COMMAND_WAIT_ALIGNED: begin
          for (longint waited = 0; waited < longint'(argument) && !rx_aligned; waited += 1000)
            #1us;
          tb_event("aligned", $realtime / 1000000.0);
        end
        COMMAND_WAIT_REALIGNED: begin
          for (longint waited = 0; waited < longint'(argument) && rx_aligned; waited += 100)
            #100ns;
          tb_event("alignment_lost", $realtime / 1000000.0);
          for (longint waited = 0; waited < longint'(argument) && !rx_aligned; waited += 100)
            #100ns;
          tb_event("realigned", $realtime / 1000000.0);
        end
        COMMAND_WAIT_HOST: begin
          for (longint waited = 0; waited < longint'(argument) && tb_host_busy() != 0; waited += 1000)
            #1us;
          #2us;
        end
        default: $fatal(1, "bad command %0d", command);
      endcase
    end

    $display("%s: level buffer 0 peak residency %0d TUs", scenario, resident_peak);
    $display("%s: sdram %0d words written, %0d read", scenario, sdram.writes, sdram.reads);
    if (hold_dropping + hold_settle != 0)
      $display("%s: host header held %0d cycles behind a dropped readback, then %0d waiting for present",
               scenario, hold_dropping, hold_settle);
    if (tb_finish() != 0) $fatal(1, "testbench checks failed");
    $finish;
  end

endmodule
