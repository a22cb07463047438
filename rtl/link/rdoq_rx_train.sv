module rdoq_rx_train #(
  parameter int LANES = 16,
  // rx_sclk cycles from a move pulse to the first captured nibble taken at the new tap
  parameter int MOVE_LATENCY = 3,
  // half a bit period in taps, 2083 ps / 25 ps / 2
  parameter int HALF_BIT_TAPS = 42,
  parameter int ALIGN_TIMEOUT = 30000,
  // words without a confirmed training word before a coarse search jumps ahead
  parameter int WAIT_LIMIT = 16383,
  // the same, counting only words on which a quarter of the lanes show training nibbles
  parameter int WEAK_LIMIT = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [4*LANES-1:0]    raw,
  output logic                  delay_loadn,
  output logic [LANES-1:0]      delay_move,
  output logic [LANES-1:0]      delay_direction,

  input  logic                  retrain_request,
  input  logic                  marker_good,
  input  logic                  marker_bad,

  output logic [63:0]           word,
  output logic                  word_valid,

  output logic                  aligned,
  output logic                  realign_event,
  output logic                  train_fail_event,

  // lane register read port, two cycles behind the select, 0 unless aligned
  input  logic [3:0]            lane_select,
  output logic [13:0]           lane_status
);

  localparam int CONFIRM = 3;
  localparam int PRIOR = 2;
  localparam int HISTORY = CONFIRM + PRIOR;
  // the lane count takes two registered stages, so a sample is taken that much later
  localparam int DETECT = 2;
  localparam int SAMPLE = CONFIRM + DETECT - 1;
  // the lanes step a cycle after the move is decided
  localparam int PIPE = MOVE_LATENCY + SAMPLE + 2;
  localparam int FINE_TAPS = 10;
  localparam int FINE_BACK = 8;
  localparam int SKIP_TAPS = 8;

  // captured nibbles and their classes
  logic [3:0] nibble [LANES];
  logic [3:0] nibble_1 [LANES];
  logic [LANES-1:0] is5;
  logic [LANES-1:0] isA;
  logic [LANES-1:0] five_pipe [SAMPLE+1];
  logic [LANES-1:0] ten_pipe [SAMPLE+1];
  logic [LANES-1:0] zero_1;
  logic [LANES-1:0] lead_valid;
  logic [1:0] lead_slip [LANES];

  // the classes are registered beside the nibbles, which keeps a lookup off the lane count
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      nibble[i] <= raw[4*i +: 4];
      is5[i] <= raw[4*i +: 4] == 4'h5;
      isA[i] <= raw[4*i +: 4] == 4'hA;
      nibble_1[i] <= nibble[i];
      zero_1[i] <= nibble[i] == 4'h0;
      // The training nibble and the start of the zeros a word later fit at most one
      // slip, so it is kept as a number: 0x5 then 0x0 or 0x1 for slips 0 and 2, 0xA then
      // 0x0 or 0x2 for slips 1 and 3.
      lead_valid[i] <= ten_pipe[1][i] && (zero_1[i] || nibble_1[i] == 4'h2) ||
                       five_pipe[1][i] && (zero_1[i] || nibble_1[i] == 4'h1);
      lead_slip[i] <= {!zero_1[i], ten_pipe[1][i]};
    end
    five_pipe[0] <= is5;
    ten_pipe[0] <= isA;
    for (int k = 1; k <= SAMPLE; k++) begin
      five_pipe[k] <= five_pipe[k-1];
      ten_pipe[k] <= ten_pipe[k-1];
    end
  end

  // training word detection across lanes
  logic [LANES-1:0] lane_train;
  logic train_now;
  logic [HISTORY-1:0] train_history;
  logic confirmed;
  logic train_recent;
  logic train_weak;

  // Lanes in their fine search sit on an edge, so only the others are counted. Groups
  // 0 and 1 hold the even lanes and groups 2 and 3 the odd ones, so the count of one
  // half is the pair level of its two groups and no lane is masked.
  logic fine_count;
  logic fine_group;
  // training lanes of each group of four as a level, bit j set for at least j + 1
  logic [3:0] group_level [4];

  assign lane_train = is5 & five_pipe[0] | isA & ten_pipe[0];

  // bit k - 1 set when two levels of four add up to at least k
  function automatic logic [7:0] pair_level(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] a_at, b_at;
    logic [7:0] level;
    a_at = {a, 1'b1};
    b_at = {b, 1'b1};
    level = '0;
    for (int k = 1; k <= 8; k++)
      for (int i = 0; i <= 4; i++)
        if (k - i >= 0 && k - i <= 4)
          level[k-1] = level[k-1] | a_at[i] & b_at[k-i];
    return level;
  endfunction

  // The count is compared as levels rather than added, which keeps carry chains off
  // the path from the group registers.
  logic [7:0] level_low;
  logic [7:0] level_high;
  logic [8:0] low_at;
  logic [8:0] high_at;
  logic [16:0] reached;

  assign level_low = pair_level(group_level[0], group_level[1]);
  assign level_high = pair_level(group_level[2], group_level[3]);
  assign low_at = {level_low, 1'b1};
  assign high_at = {level_high, 1'b1};

  always_comb
    for (int t = 0; t <= 16; t++) begin
      reached[t] = 1'b0;
      for (int k = 0; k <= 8; k++)
        if (t - k >= 0 && t - k <= 8)
          reached[t] = reached[t] | low_at[k] & high_at[t-k];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int g = 0; g < 4; g++)
        group_level[g] <= '0;
      train_now <= 1'b0;
      train_history <= '0;
      train_recent <= 1'b0;
      train_weak <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        logic [3:0] lanes;
        for (int k = 0; k < 4; k++)
          lanes[k] = lane_train[8 * (g % 2) + 2 * k + g / 2];
        group_level[g] <= {&lanes,
                           lanes[0] & lanes[1] & (lanes[2] | lanes[3]) | lanes[2] & lanes[3] & (lanes[0] | lanes[1]),
                           lanes[0] & (lanes[1] | lanes[2] | lanes[3]) | lanes[1] & (lanes[2] | lanes[3]) |
                           lanes[2] & lanes[3],
                           |lanes};
      end
      train_now <= !fine_count ? reached[LANES / 2] : fine_group ? level_low[LANES / 4 - 1] : level_high[LANES / 4 - 1];
      train_weak <= reached[LANES / 4];
      train_history <= {train_history[HISTORY-2:0], train_now};
      train_recent <= train_now || |train_history[HISTORY-2:0];
    end

  assign confirmed = train_now && &train_history;

  // Marker search: a whole training nibble, eight zeros, then a one. The nibble before the
  // zeros is 0x5 for an even slip and 0xA for an odd one, and the next holds the slip's
  // leading bits. Training bits are required because a descriptor (bits 35:0 zero) and a
  // zero coefficient word give the same zeros and a one on most lanes.
  logic [LANES-1:0] lane_hit;
  logic [1:0] lane_slip_found [LANES];
  logic [LANES-1:0] marker_hit;
  logic [1:0] marker_slip [LANES];
  logic marker_any;

  // A lane's slip reads 0 until its own marker is seen. The last marker word, which is
  // the first word released, is then still right, because the ones fill both nibbles
  // that the slip selects from.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] s;
      logic hit;
      s = nibble[i][0] ? 2'd0 : nibble[i][1] ? 2'd1 : nibble[i][2] ? 2'd2 : 2'd3;
      hit = train_recent && zero_1[i] && lead_valid[i] && nibble[i] != 4'h0 && s == lead_slip[i];
      lane_hit[i] <= hit;
      lane_slip_found[i] <= lead_slip[i];
      marker_slip[i] <= lane_hit[i] ? lane_slip_found[i] : 2'd0;
    end
    marker_hit <= lane_hit;
    marker_any <= |lane_hit;
  end

  // per-lane search state: the edge (coarse) or the first non-reference and first
  // other-phase slots (fine) are loaded from a shared bus
  logic [LANES-1:0] searching;
  logic [LANES-1:0] ref_valid;
  logic [LANES-1:0] ref_phase;
  logic [LANES-1:0] left_ref;
  logic [LANES-1:0] slot_all5;
  logic [LANES-1:0] slot_allA;
  logic [7:0] result [LANES];
  logic [LANES-1:0] lane_failed;
  logic failed;

  // alignment state
  logic [1:0] slip [LANES];
  logic [1:0] arrival [LANES];
  logic [1:0] skew_delay [LANES];
  logic [LANES-1:0] arrived;

  // taps of the lanes outside a ramp, written as each lane is sought
  logic [6:0] tap [LANES];

  // sequencer states, held one-hot so that every decode is a single flop
  typedef enum int {
    LOAD, RAMP_WAIT, RAMP_RUN, RAMP_DRAIN, STEP, SEEK, SETTLE, ALIGN, ALIGN_CLOSE, ALIGN_CHECK, ALIGNED, STATES
  } state_t;

  typedef enum logic [1:0] {COARSE, FINE, CENTRE} stage_t;

  logic [STATES-1:0] state;
  stage_t stage;
  logic [LANES-1:0] even_lanes;
  logic [LANES-1:0] group_lanes;

  always_comb
    for (int i = 0; i < LANES; i++)
      even_lanes[i] = i % 2 == 0;

  assign group_lanes = stage == COARSE ? '1 : fine_group ? ~even_lanes : even_lanes;
  assign fine_count = stage == FINE;

  logic stage_complete;
  logic slot_top;
  logic ramp_top;
  logic fine_room;
  logic drained;
  logic run_progress;
  logic skip;
  logic [13:0] wait_words;
  logic [$clog2(WEAK_LIMIT)-1:0] weak_words;
  logic wait_full;
  logic [3:0] wait_count;
  logic [PIPE:0] move_pipe;
  logic move_strobe;
  logic [1:0] dwell_count;
  // ramp_tap is the tap of every lane in the coarse stage and the offset of the
  // searching lanes from their window start in the fine stage
  logic [6:0] ramp_tap;
  logic [6:0] slot_tap;
  logic [6:0] step_target;
  logic [14:0] stage_timer;
  logic [1:0] window_count;
  // window count of the last lane to arrive
  logic [1:0] latest;

  logic slot_end;
  logic sample_fail;
  logic slot_restart;
  logic classify;
  logic lanes_load;
  logic group_start;
  logic result_init;
  logic [7:0] result_value;
  logic ramp_move;
  logic ramp_pulse;
  logic step_group;
  logic step_lane;
  logic step_down;
  logic ramp_above;
  logic ramp_at_target;
  logic seek_above;
  logic timer_reset;
  logic timer_near;
  logic retrain;
  logic retrain_requested;

  assign slot_end = move_pipe[PIPE];
  assign sample_fail = state[RAMP_RUN] && !confirmed;

  // A retrain acts a cycle after its cause, and the timeout is compared two cycles early
  // to keep its 30,000 words exact. The same timer bounds each fine stage, from its start
  // to the end of the seek that follows it, so a stage that stops making progress ends in
  // a training failure and a retrain.
  assign timer_reset = !(stage == FINE || state[ALIGN] || state[ALIGN_CLOSE] || state[ALIGN_CHECK] ||
                         state[ALIGNED]) ||
                       group_start || (state[ALIGN_CHECK] && &arrived) || (state[ALIGNED] && marker_good);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timer_near <= 1'b0;
      retrain <= 1'b0;
      retrain_requested <= 1'b0;
    end else begin
      retrain_requested <= retrain_request;
      timer_near <= stage_timer == 15'(ALIGN_TIMEOUT - 3) && !timer_reset;
      retrain <= retrain_request || (state[ALIGNED] && marker_bad) || (timer_near && !timer_reset);
    end

  // serial seek, one lane at a time: read its result and tap, form the target, then move it
  logic [3:0] seek_lane;
  logic [2:0] seek_phase;
  logic seek_window;
  logic seek_to_window;
  logic seek_coarse;
  logic seek_ramped;
  logic [7:0] seek_result;
  logic [6:0] seek_tap;
  logic [3:0] seek_half;
  logic [7:0] seek_sum;
  logic [6:0] seek_position;
  logic [6:0] seek_target;
  logic seek_arrived;
  logic seek_last;
  logic [3:0] lane_picked;
  logic [3:0] tap_address;
  logic [6:0] tap_read;

  assign tap_address = aligned ? lane_picked : seek_lane;
  assign tap_read = tap[tap_address];
  assign seek_last = fine_group ? seek_lane >= 4'(LANES - 2) : seek_lane == 4'(LANES - 1);

  // Word timers: the wait for a confirmed training word, and the time in a fine stage or
  // since the last good marker. They are cleared in every cycle of the load state that
  // follows a reset, so they need no reset and the clear maps onto the synchronous reset
  // of the flops. The end of the wait is compared a cycle early, which keeps the compare
  // off the sequencer and the wait exact.
  // A coarse wait also ends after WEAK_LIMIT words on which a quarter of the lanes show
  // training nibbles. Training words are then plainly there, but more than half of the
  // lanes sit in one transition under jitter and a confirmation may not come for the
  // rest of the preamble or burst.
  always_ff @(posedge clk) begin
    if (state[RAMP_WAIT] && !confirmed && !wait_full) begin
      wait_words <= wait_words + 1'b1;
      weak_words <= weak_words + $bits(weak_words)'(train_weak);
    end else begin
      wait_words <= '0;
      weak_words <= '0;
    end
    wait_full <= state[RAMP_WAIT] && !confirmed && !wait_full && stage == COARSE &&
                 (wait_words == 14'(WAIT_LIMIT - 1) || weak_words == $bits(weak_words)'(WEAK_LIMIT - 1) && train_weak);
    if (timer_reset)
      stage_timer <= '0;
    else
      stage_timer <= stage_timer + 1'b1;
  end

  // The end of a stage and the top tap compares are registered. Slots and moves are two
  // cycles apart at least, so a compare is fresh when it is used, and the drain waits a
  // cycle more than the moves in flight to see the classification of the last slot.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_complete <= 1'b0;
      slot_top <= 1'b0;
      ramp_top <= 1'b0;
      fine_room <= 1'b0;
      drained <= 1'b0;
    end else begin
      stage_complete <= stage == COARSE && searching == '0 || stage == FINE && slot_tap == 7'(FINE_TAPS);
      slot_top <= slot_tap == 7'd127;
      ramp_top <= ramp_tap == 7'd127;
      fine_room <= ramp_tap < 7'(FINE_TAPS);
      drained <= state[RAMP_DRAIN] && move_pipe == '0 && !move_strobe;
    end

  // Directions of the next move. The compares are registered, and moves come every other
  // cycle at most, so a compare always sees the position after the last move.
  always_ff @(posedge clk) begin
    ramp_above <= ramp_tap > step_target;
    ramp_at_target <= ramp_tap == step_target;
    seek_above <= seek_position > seek_target;
    step_down <= state[STEP] ? ramp_above : state[SEEK] && seek_above;
  end

  // moves of the ramp, every other cycle in the coarse stage and every fourth in the fine
  assign ramp_move = state[RAMP_RUN] && !move_strobe && (stage == COARSE || dwell_count == 2'd2 && fine_room);
  assign ramp_pulse = stage != COARSE || !ramp_top;

  // search sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= STATES'(1) << LOAD;
      stage <= COARSE;
      fine_group <= 1'b0;
      run_progress <= 1'b0;
      skip <= 1'b0;
      wait_count <= '0;
      move_pipe <= '0;
      move_strobe <= 1'b0;
      dwell_count <= '0;
      ramp_tap <= '0;
      slot_tap <= '0;
      step_target <= '0;
      window_count <= '0;
      latest <= '0;
      seek_lane <= '0;
      seek_phase <= '0;
      seek_window <= 1'b0;
      seek_to_window <= 1'b0;
      seek_coarse <= 1'b0;
      seek_ramped <= 1'b0;
      seek_result <= '0;
      seek_tap <= '0;
      seek_half <= '0;
      seek_sum <= '0;
      seek_position <= '0;
      seek_target <= '0;
      seek_arrived <= 1'b0;
      step_group <= 1'b0;
      step_lane <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= '0;
      delay_direction <= '0;
      realign_event <= 1'b0;
      train_fail_event <= 1'b0;
      aligned <= 1'b0;
      group_start <= 1'b0;
      result_init <= 1'b0;
    end else begin
      move_strobe <= 1'b0;
      step_group <= 1'b0;
      step_lane <= 1'b0;
      realign_event <= 1'b0;
      train_fail_event <= 1'b0;
      group_start <= 1'b0;
      result_init <= 1'b0;
      move_pipe <= {move_pipe[PIPE-1:0], 1'b0};

      // lane steps, one tap each
      for (int i = 0; i < LANES; i++)
        delay_move[i] <= step_group && group_lanes[i] || step_lane && seek_lane == 4'(i);
      delay_direction <= {LANES{step_down}};

      unique case (1'b1)

        // all taps to zero
        state[LOAD]: begin
          delay_loadn <= 1'b0;
          wait_count <= wait_count + 1'b1;
          stage <= COARSE;
          fine_group <= 1'b0;
          ramp_tap <= '0;
          slot_tap <= '0;
          if (wait_count == 4'd7) begin
            delay_loadn <= 1'b1;
            state <= STATES'(1) << SETTLE;
            wait_count <= '0;
          end
        end

        // When every lane sits on its edge, as on a cable with matched lanes, no training
        // word is confirmed there. A coarse search then jumps SKIP_TAPS ahead and leaves
        // those taps unclassified, and the fine window still spans the edge.
        state[RAMP_WAIT]: begin
          if (confirmed) begin
            state <= STATES'(1) << RAMP_RUN;
            dwell_count <= '0;
            run_progress <= 1'b0;
          end else if (wait_full) begin
            state <= STATES'(1) << RAMP_DRAIN;
            skip <= 1'b1;
          end
        end

        state[RAMP_RUN]: begin
          // move issue, one tap per dwell
          if (!move_strobe) begin
            dwell_count <= dwell_count + 1'b1;
            if (stage == COARSE || dwell_count == 2'd2)
              dwell_count <= '0;
          end
          if (ramp_move) begin
            move_strobe <= 1'b1;
            move_pipe[0] <= 1'b1;
            if (ramp_pulse) begin
              step_group <= 1'b1;
              ramp_tap <= ramp_tap + 1'b1;
            end
          end

          // slot close, classified below
          if (slot_end) begin
            run_progress <= 1'b1;
            if (stage != COARSE || !slot_top)
              slot_tap <= slot_tap + 1'b1;
          end

          // end of stage, or training words ran out
          if (stage_complete)
            state <= STATES'(1) << RAMP_DRAIN;
          else if (sample_fail) begin
            state <= STATES'(1) << RAMP_DRAIN;
            skip <= stage == COARSE && !run_progress && !slot_end;
          end
        end

        // let moves in flight land, then step back, jump ahead or seek the lanes
        state[RAMP_DRAIN]:
          if (drained) begin
            skip <= 1'b0;
            seek_lane <= stage == COARSE ? 4'd0 : 4'(fine_group);
            seek_phase <= '0;
            seek_window <= stage == COARSE;
            if (!stage_complete) begin
              // the first step waits a cycle for the compare with the new target
              state <= STATES'(1) << STEP;
              move_strobe <= 1'b1;
              step_target <= slot_tap;
              if (skip) begin
                slot_tap <= slot_tap > 7'(127 - SKIP_TAPS) ? 7'd127 : slot_tap + 7'(SKIP_TAPS);
                step_target <= slot_tap > 7'(127 - SKIP_TAPS) ? 7'd127 : slot_tap + 7'(SKIP_TAPS);
              end
            end else if (stage == COARSE && failed) begin
              state <= STATES'(1) << LOAD;
              wait_count <= '0;
              train_fail_event <= 1'b1;
            end else
              state <= STATES'(1) << SEEK;
          end

        // the ramping lanes together, one tap every other cycle
        state[STEP]:
          if (ramp_at_target) begin
            if (!move_strobe) begin
              state <= STATES'(1) << SETTLE;
              wait_count <= '0;
            end
          end else if (!move_strobe) begin
            move_strobe <= 1'b1;
            step_group <= 1'b1;
            ramp_tap <= ramp_tap + {{6{ramp_above}}, 1'b1};
          end

        // Each lane in turn. A lane goes to its fine window, which starts FINE_BACK taps
        // before its coarse edge, just before its own fine stage, and to the eye centre
        // after it, half a bit from the middle of the other-phase transition. The odd lanes
        // wait out the fine stage of the even lanes half a bit from their coarse edge,
        // because that stage counts training words on them and a coarse edge found after a
        // jump ahead can put the window start inside the transition.
        state[SEEK]:
          case (seek_phase)
            3'd0: begin
              seek_result <= result[seek_lane];
              seek_tap <= tap_read;
              seek_to_window <= seek_window ? !seek_lane[0] : seek_lane[0] && !fine_group;
              seek_coarse <= seek_window && seek_lane[0];
              seek_ramped <= !seek_window && seek_lane[0] == fine_group;
              seek_phase <= 3'd1;
            end
            3'd1: begin
              seek_half <= 4'((5'(seek_result[3:0]) + 5'(seek_result[7:4])) >> 1);
              seek_position <= seek_window ? ramp_tap : seek_ramped ? seek_tap + ramp_tap : seek_tap;
              seek_phase <= 3'd2;
            end
            3'd2: begin
              seek_sum <= seek_to_window ? {1'b0, seek_result[6:0]} - 8'(FINE_BACK) :
                          seek_coarse ? {1'b0, seek_result[6:0]} : {1'b0, seek_tap} + 8'(seek_half);
              seek_phase <= 3'd3;
            end
            3'd3: begin
              if (seek_to_window)
                seek_target <= seek_sum[7] ? 7'd0 : seek_sum[6:0] > 7'(127 - FINE_TAPS) ? 7'(127 - FINE_TAPS) :
                               seek_sum[6:0];
              else
                seek_target <= seek_sum[6:0] + (seek_sum[6] ? 7'(-HALF_BIT_TAPS) : 7'(HALF_BIT_TAPS));
              seek_phase <= 3'd4;
            end
            3'd4: begin
              seek_arrived <= seek_position == seek_target;
              seek_phase <= 3'd5;
            end
            3'd5:
              if (!move_strobe) begin
                if (seek_arrived) begin
                  seek_phase <= '0;
                  seek_lane <= seek_lane + (fine_group ? 4'd2 : 4'd1);
                  if (seek_last) begin
                    state <= STATES'(1) << SETTLE;
                    wait_count <= '0;
                    ramp_tap <= '0;
                    slot_tap <= '0;
                    if (seek_window) begin
                      stage <= FINE;
                      fine_group <= 1'b0;
                      group_start <= 1'b1;
                      result_init <= 1'b1;
                    end else if (!fine_group) begin
                      fine_group <= 1'b1;
                      group_start <= 1'b1;
                      result_init <= 1'b1;
                    end else
                      stage <= CENTRE;
                  end
                end else begin
                  move_strobe <= 1'b1;
                  step_lane <= 1'b1;
                  seek_position <= seek_position + {{6{seek_above}}, 1'b1};
                  seek_phase <= 3'd4;
                end
              end
            default:
              seek_phase <= '0;
          endcase

        state[SETTLE]: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(PIPE + 2)) begin
            wait_count <= '0;
            state <= STATES'(1) << (stage == CENTRE ? ALIGN : RAMP_WAIT);
          end
        end

        // first marker opens a four-word window for every lane
        state[ALIGN]: begin
          if (marker_any) begin
            state <= STATES'(1) << ALIGN_CLOSE;
            window_count <= 2'd1;
            latest <= '0;
          end
        end

        state[ALIGN_CLOSE]: begin
          window_count <= window_count + 1'b1;
          if ((marker_hit & ~arrived) != '0)
            latest <= window_count;
          if (window_count == 2'd3)
            state <= STATES'(1) << ALIGN_CHECK;
        end

        state[ALIGN_CHECK]: begin
          if (&arrived) begin
            state <= STATES'(1) << ALIGNED;
            aligned <= 1'b1;
          end else
            state <= STATES'(1) << ALIGN;
        end

        state[ALIGNED]: ;

        default:
          state <= STATES'(1) << LOAD;
      endcase

      // A retrain overrides the state. Whatever else the state did in that cycle is
      // undone by the load, which clears the taps and the search.
      if (retrain) begin
        state <= STATES'(1) << LOAD;
        wait_count <= '0;
        aligned <= 1'b0;
        realign_event <= state[ALIGNED];
        train_fail_event <= !retrain_requested && !state[ALIGNED] && !state[LOAD];
      end
    end

  // Slot classification. Before its reference phase is set a lane takes the first clean
  // slot of either phase. The coarse stage ends a lane at the first clean slot of the
  // other phase (its edge), and the fine stage records the first slot that is not clean
  // reference and the first clean other-phase slot.
  assign slot_restart = state[RAMP_WAIT] && confirmed || state[RAMP_RUN] && slot_end;
  // A slot is classified only while the ramp runs, so the flag for the next cycle
  // leaves out the causes that end the ramp in this one.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      classify <= 1'b0;
    else
      classify <= state[RAMP_RUN] && move_pipe[PIPE-1] && !retrain && !stage_complete && confirmed;

  assign lanes_load = state[LOAD];
  assign result_value = result_init ? {2{4'(FINE_TAPS)}} :
                        stage == COARSE ? {1'b0, slot_tap} : {2{slot_tap[3:0]}};

  always_ff @(posedge clk) begin
    slot_all5 <= (slot_all5 | {LANES{slot_restart}}) & five_pipe[SAMPLE];
    slot_allA <= (slot_allA | {LANES{slot_restart}}) & ten_pipe[SAMPLE];
  end

  // The load state follows every reset and sets these before a ramp reads them, so
  // they need no reset of their own.
  always_ff @(posedge clk)
    if (lanes_load) begin
      searching <= '1;
      ref_valid <= '0;
      lane_failed <= '0;
    end else if (group_start) begin
      searching <= fine_group ? ~even_lanes : even_lanes;
      left_ref <= '0;
    end else if (classify)
      for (int i = 0; i < LANES; i++) begin
        logic clean_ref, clean_opposite;
        clean_ref = ref_phase[i] ? slot_allA[i] : slot_all5[i];
        clean_opposite = ref_phase[i] ? slot_all5[i] : slot_allA[i];
        if (searching[i]) begin
          if (stage == COARSE) begin
            if (!ref_valid[i] && (slot_all5[i] || slot_allA[i])) begin
              ref_valid[i] <= 1'b1;
              ref_phase[i] <= slot_allA[i];
            end
            if (ref_valid[i] && clean_opposite)
              searching[i] <= 1'b0;
            else if (slot_top) begin
              searching[i] <= 1'b0;
              lane_failed[i] <= 1'b1;
            end
          end else begin
            if (!clean_ref)
              left_ref[i] <= 1'b1;
            if (clean_opposite)
              searching[i] <= 1'b0;
          end
        end
      end

  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++) begin
      logic clean_ref, clean_opposite, edge_now, left_now;
      clean_ref = ref_phase[i] ? slot_allA[i] : slot_all5[i];
      clean_opposite = ref_phase[i] ? slot_all5[i] : slot_allA[i];
      edge_now = classify && searching[i] && clean_opposite && (ref_valid[i] || stage != COARSE);
      left_now = classify && searching[i] && stage != COARSE && !left_ref[i] && !clean_ref;
      if (result_init && group_lanes[i] || edge_now && stage == COARSE || left_now)
        result[i][3:0] <= result_value[3:0];
      if (result_init && group_lanes[i] || edge_now)
        result[i][7:4] <= result_value[7:4];
    end

  // Lane alignment. The first marker seen opens the window and sets every lane, and a
  // lane that sees its marker later in the window sets it again with its arrival.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arrived <= '0;
      for (int i = 0; i < LANES; i++) begin
        slip[i] <= '0;
        arrival[i] <= '0;
        skew_delay[i] <= '0;
      end
    end else
      for (int i = 0; i < LANES; i++) begin
        if (state[SETTLE])
          arrived[i] <= 1'b0;
        else if (state[ALIGN] && marker_any || state[ALIGN_CLOSE] && marker_hit[i] && !arrived[i]) begin
          arrived[i] <= marker_hit[i];
          slip[i] <= marker_slip[i];
          arrival[i] <= state[ALIGN] ? 2'd0 : window_count;
        end
        if (state[ALIGN_CHECK] && &arrived)
          skew_delay[i] <= {latest[1] ^ arrival[i][1] ^ (!latest[0] && arrival[i][0]), latest[0] ^ arrival[i][0]};
      end

  // the drain decides a cycle after the stage ends, when this union is settled
  always_ff @(posedge clk)
    failed <= |lane_failed;

  always_ff @(posedge clk)
    if (state[SEEK] && seek_phase == 3'd5 && !move_strobe && seek_arrived && !retrain)
      tap[seek_lane] <= seek_target;

  // aligned nibbles, then lane deskew
  // every lane is held back four words more than its skew needs, because the
  // words after the marker pass only once the window has closed
  localparam int HOLD = 4;

  logic [3:0] lane_nibble [LANES];
  logic [3:0] lane_line [LANES][HOLD+3];
  logic [63:0] deskewed;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] pair;
      pair = {nibble[i], nibble_1[i]};
      lane_nibble[i] = pair[{1'b0, slip[i]} +: 4];
    end

  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++) begin
      lane_line[i][0] <= lane_nibble[i];
      for (int k = 1; k < HOLD + 3; k++)
        lane_line[i][k] <= lane_line[i][k-1];
    end

  // the skew selects among four fixed taps of the line, so no index is added
  always_comb
    for (int i = 0; i < LANES; i++)
      case (skew_delay[i])
        2'd0: deskewed[4*i +: 4] = lane_line[i][HOLD - 1];
        2'd1: deskewed[4*i +: 4] = lane_line[i][HOLD];
        2'd2: deskewed[4*i +: 4] = lane_line[i][HOLD + 1];
        default: deskewed[4*i +: 4] = lane_line[i][HOLD + 2];
      endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
    end else begin
      word <= deskewed;
      word_valid <= state[ALIGNED] && !retrain;
    end

  always_ff @(posedge clk) begin
    lane_picked <= lane_select;
    lane_status <= aligned ? {skew_delay[lane_picked], 2'b0, slip[lane_picked], 1'b0, tap_read} : '0;
  end

endmodule
