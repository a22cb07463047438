module rdoq_rx_train #(
  parameter int LANES = 16,
  // rx_sclk cycles from a move pulse to the first captured nibble taken at the new tap
  parameter int MOVE_LATENCY = 3,
  // half a bit period in taps, 2083 ps / 25 ps / 2
  parameter int HALF_BIT_TAPS = 42,
  parameter int ALIGN_TIMEOUT = 30000,
  // words without a confirmed training word before a coarse search jumps ahead
  parameter int WAIT_LIMIT = 16383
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
  output logic                  training,
  output logic                  realign_event,
  output logic                  train_fail_event,
  output logic [7*LANES-1:0]    lane_tap,
  output logic [2*LANES-1:0]    lane_slip,
  output logic [2*LANES-1:0]    lane_delay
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

  // captured nibbles and history
  logic [3:0] nibble [LANES];
  logic [3:0] nibble_1 [LANES];
  logic [3:0] nibble_2 [LANES];
  logic [3:0] nibble_3 [LANES];
  logic [3:0] sample_pipe [LANES][SAMPLE+1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      nibble[i] <= raw[4*i +: 4];
      nibble_1[i] <= nibble[i];
      nibble_2[i] <= nibble_1[i];
      nibble_3[i] <= nibble_2[i];
      sample_pipe[i][0] <= nibble[i];
      for (int k = 1; k <= SAMPLE; k++)
        sample_pipe[i][k] <= sample_pipe[i][k-1];
    end
  end

  // training word detection across lanes
  logic [LANES-1:0] lane_train;
  logic train_now;
  logic [HISTORY-1:0] train_history;
  logic confirmed;
  logic train_recent;

  // lanes in their fine search sit on an edge, so only the others are counted
  logic [LANES-1:0] detect_mask;
  logic [4:0] detect_threshold;

  // counted in four-lane groups, then summed a cycle later
  logic [2:0] group_count [4];

  always_comb
    for (int i = 0; i < LANES; i++)
      lane_train[i] = (nibble[i] == 4'h5 || nibble[i] == 4'hA) && nibble[i] == nibble_1[i];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int g = 0; g < 4; g++)
        group_count[g] <= '0;
      train_now <= 1'b0;
      train_history <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        logic [2:0] count;
        count = '0;
        for (int k = 0; k < LANES / 4; k++)
          count = count + 3'(lane_train[4*g + k] && detect_mask[4*g + k]);
        group_count[g] <= count;
      end
      train_now <= (5'(group_count[0]) + 5'(group_count[1])) + (5'(group_count[2]) + 5'(group_count[3])) >=
                   detect_threshold;
      train_history <= {train_history[HISTORY-2:0], train_now};
    end

  assign confirmed = train_now && &train_history;
  assign train_recent = |train_history;

  // marker search, eight zeros then a one at the nibble boundary
  // The four bits before the zeros must be the end of a training word, because a descriptor
  // (bits 35:0 zero) and zero coefficients give the same zeros and a one on most lanes.
  // hits are registered twice, so that their union is ready with the second copy
  logic [LANES-1:0] lane_hit;
  logic [1:0] lane_slip_found [LANES];
  logic [LANES-1:0] marker_hit;
  logic [1:0] marker_slip [LANES];
  logic marker_any;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [15:0] window;
      window = {nibble[i], nibble_1[i], nibble_2[i], nibble_3[i]};
      lane_hit[i] <= 1'b0;
      lane_slip_found[i] <= 2'd0;
      for (int s = 0; s < 4; s++)
        if (window[s +: 4] == 4'h5 && window[s + 4 +: 8] == 8'h00 && window[s + 12]) begin
          lane_hit[i] <= train_recent;
          lane_slip_found[i] <= 2'(s);
        end
    end
    marker_hit <= lane_hit;
    marker_slip <= lane_slip_found;
    marker_any <= |lane_hit;
  end

  // per-lane search state
  logic [6:0] tap [LANES];
  logic [6:0] target [LANES];
  logic [6:0] edge_tap [LANES];
  logic [LANES-1:0] searching;
  logic [LANES-1:0] failed;
  logic [LANES-1:0] ref_valid;
  logic [LANES-1:0] ref_phase;
  logic [LANES-1:0] slot_all5;
  logic [LANES-1:0] slot_allA;
  logic [3:0] count_ref [LANES];
  logic [3:0] count_mixed [LANES];

  // alignment state
  logic [1:0] slip [LANES];
  logic [1:0] arrival [LANES];
  logic [1:0] skew_delay [LANES];
  logic [LANES-1:0] arrived;

  typedef enum logic [3:0] {
    LOAD, RAMP_WAIT, RAMP_RUN, RAMP_DRAIN, PLAN, SEEK, SETTLE, ALIGN, ALIGN_CLOSE, ALIGN_CHECK, ALIGNED
  } state_t;

  typedef enum logic [1:0] {COARSE, FINE, CENTRE} stage_t;

  // what the planner computes for each lane in turn
  typedef enum logic [1:0] {STEP_BACK, STEP_AHEAD, TO_WINDOW, TO_CENTRE} plan_t;

  state_t state;
  stage_t stage;
  plan_t plan;
  logic fine_group;
  logic [LANES-1:0] even_lanes;

  always_comb
    for (int i = 0; i < LANES; i++)
      even_lanes[i] = i % 2 == 0;

  assign detect_mask = stage == FINE ? (fine_group ? even_lanes : ~even_lanes) : '1;
  assign detect_threshold = stage == FINE ? 5'(LANES / 4) : 5'(LANES / 2);

  logic stage_done;
  logic run_progress;
  logic skip;
  logic [13:0] wait_words;
  logic [3:0] wait_count;
  logic [PIPE:0] move_pipe;
  logic move_strobe;
  logic [1:0] dwell_count;
  logic [3:0] fine_moves;
  logic [3:0] fine_slots;
  logic [6:0] coarse_tap;
  logic [14:0] marker_timer;
  logic [1:0] window_count;

  // planner, one lane a cycle, then a cycle to write the result
  logic [4:0] plan_lane;
  logic [3:0] plan_write_lane;
  logic plan_write;
  logic [6:0] plan_target;
  logic plan_window;

  logic slot_end;
  logic sample_fail;
  logic [LANES-1:0] event_ref;
  logic [LANES-1:0] event_edge;
  logic [LANES-1:0] event_fail;
  logic [LANES-1:0] event_count_ref;
  logic [LANES-1:0] event_count_mixed;
  logic [LANES-1:0] slot_phase;
  logic [6:0] event_tap;
  logic [LANES-1:0] tap_top;
  logic ramp_move;
  logic seek_move;
  logic step_ramp;
  logic step_seek;
  logic seek_ready;
  logic [LANES-1:0] lane_down;
  logic [LANES-1:0] lane_at_target;
  logic [LANES-1:0] lane_below_target;
  logic all_at_target;
  logic targets_settling;
  logic timer_reset;
  logic timer_near;
  logic retrain;
  logic retrain_requested;

  assign slot_end = move_pipe[PIPE];
  assign sample_fail = state == RAMP_RUN && !confirmed;

  // Compares are registered. Moves come every other cycle, so a compare is never stale
  // when a move is decided, and a new target is seen two cycles after it is written.
  always_ff @(posedge clk)
    for (int i = 0; i < LANES; i++) begin
      lane_at_target[i] <= tap[i] == target[i];
      lane_below_target[i] <= tap[i] < target[i];
      tap_top[i] <= tap[i] == 7'd127;
      lane_down[i] <= state == SEEK && !(tap[i] < target[i]);
      if (slot_end)
        slot_phase[i] <= slot_allA[i];
    end

  // A registered union is two steps behind the taps. It is only true when no lane has
  // stepped in those two cycles, so the seek never ends early.
  always_ff @(posedge clk)
    all_at_target <= &lane_at_target;

  // A retrain acts a cycle after its cause, and the marker timeout is compared two
  // cycles early to keep its 30,000 words exact.
  assign timer_reset = !(state == ALIGN || state == ALIGN_CLOSE || state == ALIGN_CHECK || state == ALIGNED) ||
                       (state == ALIGN_CHECK && &arrived) || (state == ALIGNED && marker_good);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      timer_near <= 1'b0;
      retrain <= 1'b0;
      retrain_requested <= 1'b0;
    end else begin
      retrain_requested <= retrain_request;
      timer_near <= marker_timer == 15'(ALIGN_TIMEOUT - 3) && !timer_reset;
      retrain <= retrain_request || (state == ALIGNED && marker_bad) || (timer_near && !timer_reset);
    end

  // shared target arithmetic: lane n is read through two 4:1 stages in cycles n and
  // n + 1, summed in n + 2, finished in n + 3 and written in n + 4
  logic [3:0] quad_lane;
  logic quad_valid;
  logic [6:0] quad_edge [4];
  logic [6:0] quad_tap [4];
  logic [3:0] quad_ref [4];
  logic [2:0] quad_mixed [4];
  logic [3:0] quad_searching;
  logic [3:0] read_lane;
  logic read_valid;
  logic [6:0] read_edge;
  logic [6:0] read_tap;
  logic [3:0] read_ref;
  logic [2:0] read_mixed;
  logic read_searching;
  logic [3:0] sum_lane;
  logic sum_valid;
  logic [7:0] sum;
  logic sum_low;
  logic [6:0] sum_tap;
  logic sum_searching;
  logic [6:0] plan_next;
  logic plan_busy;

  assign plan_busy = quad_valid || read_valid || sum_valid || plan_write || targets_settling;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      quad_edge[g] <= edge_tap[4*g + int'(plan_lane[1:0])];
      quad_tap[g] <= tap[4*g + int'(plan_lane[1:0])];
      quad_ref[g] <= count_ref[4*g + int'(plan_lane[1:0])];
      quad_mixed[g] <= count_mixed[4*g + int'(plan_lane[1:0])][3:1];
      quad_searching[g] <= searching[4*g + int'(plan_lane[1:0])];
    end
    read_edge <= quad_edge[quad_lane[3:2]];
    read_tap <= quad_tap[quad_lane[3:2]];
    read_ref <= quad_ref[quad_lane[3:2]];
    read_mixed <= quad_mixed[quad_lane[3:2]];
    read_searching <= quad_searching[quad_lane[3:2]];

    case (plan)
      STEP_BACK: sum <= stage == COARSE ? {1'b0, coarse_tap} : {1'b0, read_edge} + 8'(fine_slots);
      STEP_AHEAD: sum <= {1'b0, coarse_tap} + 8'(SKIP_TAPS);
      TO_WINDOW: sum <= {1'b0, read_edge} - 8'(FINE_BACK);
      default: sum <= {1'b0, read_edge} + {4'b0, read_ref} + {5'b0, read_mixed};
    endcase
    sum_low <= plan == TO_WINDOW && read_edge < 7'(FINE_BACK);
    sum_tap <= read_tap;
    sum_searching <= read_searching;
  end

  always_comb begin
    plan_next = sum_tap;
    case (plan)
      STEP_BACK:
        if (sum_searching)
          plan_next = sum[6:0];
      STEP_AHEAD:
        if (sum_searching)
          plan_next = sum > 8'd127 ? 7'd127 : sum[6:0];
      TO_WINDOW:
        plan_next = sum_low ? 7'd0 : sum > 8'(127 - FINE_TAPS) ? 7'(127 - FINE_TAPS) : sum[6:0];
      default:
        if (sum_searching)
          plan_next = sum < 8'd64 ? 7'(sum + 8'(HALF_BIT_TAPS)) : 7'(sum - 8'(HALF_BIT_TAPS));
    endcase
  end

  // the seek starts a cycle after the planner is idle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      seek_ready <= 1'b0;
    else
      seek_ready <= state == SEEK && !plan_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_ramp <= 1'b0;
      step_seek <= 1'b0;
    end else begin
      step_ramp <= ramp_move && !retrain;
      step_seek <= seek_move && !retrain;
    end

  // moves of the ramp and of the seek, every other cycle
  assign ramp_move = state == RAMP_RUN && !move_strobe && (stage == COARSE || dwell_count == 2'd2 && fine_moves < 4'(FINE_TAPS));
  assign seek_move = state == SEEK && !move_strobe && seek_ready;

  // search sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= LOAD;
      stage <= COARSE;
      plan <= STEP_BACK;
      fine_group <= 1'b0;
      stage_done <= 1'b0;
      run_progress <= 1'b0;
      skip <= 1'b0;
      wait_words <= '0;
      wait_count <= '0;
      move_pipe <= '0;
      move_strobe <= 1'b0;
      dwell_count <= '0;
      fine_moves <= '0;
      fine_slots <= '0;
      coarse_tap <= '0;
      marker_timer <= '0;
      window_count <= '0;
      plan_lane <= '0;
      quad_lane <= '0;
      quad_valid <= 1'b0;
      read_lane <= '0;
      read_valid <= 1'b0;
      sum_lane <= '0;
      sum_valid <= 1'b0;
      plan_write_lane <= '0;
      plan_write <= 1'b0;
      targets_settling <= 1'b0;
      plan_target <= '0;
      plan_window <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= '0;
      delay_direction <= '0;
      realign_event <= 1'b0;
      train_fail_event <= 1'b0;
      searching <= '0;
      failed <= '0;
      ref_valid <= '0;
      ref_phase <= '0;
      slot_all5 <= '0;
      slot_allA <= '0;
      arrived <= '0;
      event_ref <= '0;
      event_edge <= '0;
      event_fail <= '0;
      event_count_ref <= '0;
      event_count_mixed <= '0;
      event_tap <= '0;
      for (int i = 0; i < LANES; i++) begin
        tap[i] <= '0;
        target[i] <= '0;
        edge_tap[i] <= '0;
        count_ref[i] <= '0;
        count_mixed[i] <= '0;
        slip[i] <= '0;
        arrival[i] <= '0;
        skew_delay[i] <= '0;
      end
    end else begin
      delay_move <= '0;
      move_strobe <= 1'b0;
      realign_event <= 1'b0;
      train_fail_event <= 1'b0;
      move_pipe <= {move_pipe[PIPE-1:0], 1'b0};

      targets_settling <= plan_write;

      // planner results land four cycles after their lane is read
      read_valid <= quad_valid;
      read_lane <= quad_lane;
      sum_valid <= read_valid;
      sum_lane <= read_lane;
      plan_write <= sum_valid;
      plan_write_lane <= sum_lane;
      plan_target <= plan_next;
      quad_valid <= 1'b0;
      if (plan_write) begin
        target[plan_write_lane] <= plan_target;
        if (plan_window)
          edge_tap[plan_write_lane] <= plan_target;
      end

      // lane steps, one tap each
      for (int i = 0; i < LANES; i++)
        if (step_ramp && searching[i] && !tap_top[i] || step_seek && !lane_at_target[i]) begin
          delay_move[i] <= 1'b1;
          delay_direction[i] <= lane_down[i];
          tap[i] <= lane_down[i] ? tap[i] - 1'b1 : tap[i] + 1'b1;
        end

      // classification of a closed slot, applied a cycle later
      event_ref <= '0;
      event_edge <= '0;
      event_fail <= '0;
      event_count_ref <= '0;
      event_count_mixed <= '0;
      for (int i = 0; i < LANES; i++) begin
        if (event_ref[i]) begin
          ref_valid[i] <= 1'b1;
          ref_phase[i] <= slot_phase[i];
        end
        if (event_edge[i]) begin
          searching[i] <= 1'b0;
          edge_tap[i] <= event_tap;
        end
        if (event_fail[i]) begin
          searching[i] <= 1'b0;
          failed[i] <= 1'b1;
        end
        if (event_count_ref[i])
          count_ref[i] <= count_ref[i] + 1'b1;
        if (event_count_mixed[i])
          count_mixed[i] <= count_mixed[i] + 1'b1;
      end

      if (retrain) begin
        state <= LOAD;
        wait_count <= '0;
        realign_event <= state == ALIGNED;
        train_fail_event <= !retrain_requested && state != ALIGNED && state != LOAD;
      end else
      case (state)

        // all taps to zero
        LOAD: begin
          delay_loadn <= 1'b0;
          wait_count <= wait_count + 1'b1;
          stage <= COARSE;
          fine_group <= 1'b0;
          searching <= '1;
          failed <= '0;
          ref_valid <= '0;
          marker_timer <= '0;
          coarse_tap <= '0;
          wait_words <= '0;
          for (int i = 0; i < LANES; i++) begin
            tap[i] <= '0;
            target[i] <= '0;
            count_ref[i] <= '0;
            count_mixed[i] <= '0;
          end
          if (wait_count == 4'd7) begin
            delay_loadn <= 1'b1;
            state <= SETTLE;
            stage_done <= 1'b0;
            wait_count <= '0;
          end
        end

        // When every lane sits on its edge, as on a cable with matched lanes, no training
        // word is confirmed there. A coarse search then jumps SKIP_TAPS ahead and leaves
        // those taps unclassified, and the fine window still spans the edge.
        RAMP_WAIT: begin
          wait_words <= wait_words + 1'b1;
          if (confirmed) begin
            state <= RAMP_RUN;
            dwell_count <= '0;
            run_progress <= 1'b0;
            wait_words <= '0;
            for (int i = 0; i < LANES; i++) begin
              slot_all5[i] <= sample_pipe[i][SAMPLE] == 4'h5;
              slot_allA[i] <= sample_pipe[i][SAMPLE] == 4'hA;
            end
          end else if (stage == COARSE && wait_words == 14'(WAIT_LIMIT)) begin
            state <= RAMP_DRAIN;
            stage_done <= 1'b0;
            skip <= 1'b1;
            wait_words <= '0;
          end
        end

        RAMP_RUN: begin
          // move issue, one tap per dwell
          if (!move_strobe) begin
            dwell_count <= dwell_count + 1'b1;
            if (stage == COARSE || dwell_count == 2'd2) begin
              dwell_count <= '0;
              if (stage == COARSE || fine_moves < 4'(FINE_TAPS)) begin
                move_strobe <= 1'b1;
                move_pipe[0] <= 1'b1;
                if (stage == FINE)
                  fine_moves <= fine_moves + 1'b1;
              end
            end
          end

          // slot close and classification
          for (int i = 0; i < LANES; i++) begin
            logic is5, isA, clean_ref, clean_opp;
            is5 = sample_pipe[i][SAMPLE] == 4'h5;
            isA = sample_pipe[i][SAMPLE] == 4'hA;
            clean_ref = ref_phase[i] ? slot_allA[i] : slot_all5[i];
            clean_opp = ref_phase[i] ? slot_all5[i] : slot_allA[i];
            if (slot_end) begin
              slot_all5[i] <= is5;
              slot_allA[i] <= isA;
              if (searching[i]) begin
                if (stage == COARSE) begin
                  event_ref[i] <= !ref_valid[i] && (slot_all5[i] || slot_allA[i]);
                  event_edge[i] <= ref_valid[i] && clean_opp;
                  event_fail[i] <= coarse_tap == 7'd127 && !(ref_valid[i] && clean_opp);
                end else begin
                  event_count_ref[i] <= clean_ref;
                  event_count_mixed[i] <= !clean_ref && !clean_opp;
                end
              end
            end else begin
              slot_all5[i] <= slot_all5[i] && is5;
              slot_allA[i] <= slot_allA[i] && isA;
            end
          end
          if (slot_end) begin
            event_tap <= coarse_tap;
            run_progress <= 1'b1;
            if (stage == FINE)
              fine_slots <= fine_slots + 1'b1;
            else if (coarse_tap != 7'd127)
              coarse_tap <= coarse_tap + 1'b1;
          end

          // end of stage, or training words ran out
          if ((stage == COARSE && searching == '0) ||
              (stage == FINE && fine_slots == 4'(FINE_TAPS))) begin
            state <= RAMP_DRAIN;
            stage_done <= 1'b1;
          end else if (sample_fail) begin
            state <= RAMP_DRAIN;
            stage_done <= 1'b0;
            skip <= stage == COARSE && !run_progress && !slot_end;
          end
        end

        // let moves in flight land, then plan the step back or on
        RAMP_DRAIN:
          if (move_pipe == '0 && !move_strobe) begin
            state <= PLAN;
            plan_lane <= '0;
            skip <= 1'b0;
            if (!stage_done) begin
              plan <= skip ? STEP_AHEAD : STEP_BACK;
              if (stage == FINE)
                fine_moves <= fine_slots;
            end else if (stage == COARSE) begin
              plan <= TO_WINDOW;
              if (failed != '0) begin
                state <= LOAD;
                wait_count <= '0;
                train_fail_event <= 1'b1;
              end
            end else
              plan <= TO_CENTRE;
          end

        PLAN: begin
          plan_lane <= plan_lane + 1'b1;
          quad_lane <= plan_lane[3:0];
          quad_valid <= !plan_lane[4];
          plan_window <= plan == TO_WINDOW;

          // the stage moves on only when the last lane has left the pipeline
          if (plan_lane == 5'd20) begin
            state <= SEEK;
            case (plan)
              STEP_AHEAD:
                coarse_tap <= coarse_tap > 7'(127 - SKIP_TAPS) ? 7'd127 : coarse_tap + 7'(SKIP_TAPS);
              TO_WINDOW: begin
                stage <= FINE;
                fine_group <= 1'b0;
                searching <= even_lanes;
                fine_moves <= '0;
                fine_slots <= '0;
                for (int i = 0; i < LANES; i++) begin
                  count_ref[i] <= '0;
                  count_mixed[i] <= '0;
                end
              end
              // one half of the lanes is centred, then the other half searches
              TO_CENTRE: begin
                fine_group <= 1'b1;
                searching <= ~even_lanes;
                fine_moves <= '0;
                fine_slots <= '0;
                if (fine_group)
                  stage <= CENTRE;
              end
              default: ;
            endcase
          end
        end

        // every lane steps towards its own target
        SEEK:
          if (all_at_target && seek_ready) begin
            state <= SETTLE;
            wait_count <= '0;
          end else if (!move_strobe && seek_ready)
            move_strobe <= 1'b1;

        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(PIPE + 2)) begin
            wait_count <= '0;
            if (stage == CENTRE) begin
              state <= ALIGN;
              arrived <= '0;
              marker_timer <= '0;
            end else
              state <= RAMP_WAIT;
          end
        end

        // first marker opens a four-word window for every lane
        ALIGN: begin
          marker_timer <= marker_timer + 1'b1;
          if (marker_any) begin
            state <= ALIGN_CLOSE;
            window_count <= 2'd1;
            arrived <= marker_hit;
            for (int i = 0; i < LANES; i++) begin
              slip[i] <= marker_slip[i];
              arrival[i] <= '0;
            end
          end
        end

        ALIGN_CLOSE: begin
          marker_timer <= marker_timer + 1'b1;
          window_count <= window_count + 1'b1;
          for (int i = 0; i < LANES; i++)
            if (marker_hit[i] && !arrived[i]) begin
              arrived[i] <= 1'b1;
              slip[i] <= marker_slip[i];
              arrival[i] <= window_count;
            end
          if (window_count == 2'd3)
            state <= ALIGN_CHECK;
        end

        ALIGN_CHECK: begin
          marker_timer <= marker_timer + 1'b1;
          if (&arrived) begin
            logic [1:0] latest;
            logic [3:0] seen;
            seen = '0;
            for (int i = 0; i < LANES; i++)
              seen[arrival[i]] = 1'b1;
            latest = seen[3] ? 2'd3 : seen[2] ? 2'd2 : seen[1] ? 2'd1 : 2'd0;
            for (int i = 0; i < LANES; i++)
              skew_delay[i] <= latest - arrival[i];
            state <= ALIGNED;
            marker_timer <= '0;
          end else
            state <= ALIGN;
        end

        ALIGNED:
          marker_timer <= marker_good ? 15'd0 : marker_timer + 1'b1;

        default:
          state <= LOAD;
      endcase
    end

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

  always_comb
    for (int i = 0; i < LANES; i++)
      deskewed[4*i +: 4] = lane_line[i][HOLD - 1 + int'(skew_delay[i])];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
    end else begin
      word <= deskewed;
      word_valid <= state == ALIGNED && !retrain;
    end

  // status
  assign aligned = state == ALIGNED;
  assign training = state != ALIGNED;

  always_comb
    for (int i = 0; i < LANES; i++) begin
      lane_tap[7*i +: 7] = tap[i];
      lane_slip[2*i +: 2] = slip[i];
      lane_delay[2*i +: 2] = skew_delay[i];
    end

endmodule
