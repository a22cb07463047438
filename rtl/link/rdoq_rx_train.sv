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
  localparam int PIPE = MOVE_LATENCY + CONFIRM;
  localparam int FINE_TAPS = 10;
  localparam int FINE_BACK = 8;
  localparam int SKIP_TAPS = 8;

  // captured nibbles and history
  logic [3:0] nibble [LANES];
  logic [3:0] nibble_1 [LANES];
  logic [3:0] nibble_2 [LANES];
  logic [3:0] nibble_3 [LANES];
  logic [3:0] sample_pipe [LANES][CONFIRM];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      nibble[i] <= raw[4*i +: 4];
      nibble_1[i] <= nibble[i];
      nibble_2[i] <= nibble_1[i];
      nibble_3[i] <= nibble_2[i];
      sample_pipe[i][0] <= nibble[i];
      for (int k = 1; k < CONFIRM; k++)
        sample_pipe[i][k] <= sample_pipe[i][k-1];
    end
  end

  // training word detection across lanes
  logic [LANES-1:0] lane_train;
  logic [4:0] train_lanes;
  logic train_now;
  logic [HISTORY-1:0] train_history;
  logic confirmed;
  logic train_recent;

  // lanes in their fine search sit on an edge, so only the others are counted
  logic [LANES-1:0] detect_mask;
  logic [4:0] detect_threshold;

  // counted as a tree of four-lane groups to keep the adder depth low
  logic [2:0] group_count [4];

  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_train[i] = (nibble[i] == 4'h5 || nibble[i] == 4'hA) && nibble[i] == nibble_1[i];
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int k = 0; k < LANES / 4; k++)
        group_count[g] = group_count[g] + 3'(lane_train[4*g + k] && detect_mask[4*g + k]);
    end
    train_lanes = (5'(group_count[0]) + 5'(group_count[1])) + (5'(group_count[2]) + 5'(group_count[3]));
  end

  assign train_now = train_lanes >= detect_threshold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      train_history <= '0;
    else
      train_history <= {train_history[HISTORY-2:0], train_now};

  assign confirmed = train_now && &train_history;
  assign train_recent = |train_history;

  // marker search, eight zeros then a one at the nibble boundary
  // The four bits before the zeros must be the end of a training word, because a descriptor
  // (bits 35:0 zero) and zero coefficients give the same zeros and a one on most lanes.
  logic [LANES-1:0] marker_hit;
  logic [1:0] marker_slip [LANES];

  always_comb
    for (int i = 0; i < LANES; i++) begin
      logic [15:0] window;
      window = {nibble[i], nibble_1[i], nibble_2[i], nibble_3[i]};
      marker_hit[i] = 1'b0;
      marker_slip[i] = 2'd0;
      for (int s = 0; s < 4; s++)
        if (window[s +: 4] == 4'h5 && window[s + 4 +: 8] == 8'h00 && window[s + 12]) begin
          marker_hit[i] = train_recent;
          marker_slip[i] = 2'(s);
        end
    end

  // per-lane search state
  logic [6:0] tap [LANES];
  logic [6:0] target [LANES];
  logic [6:0] eval_tap [LANES];
  logic [6:0] edge_tap [LANES];
  logic [LANES-1:0] searching;
  logic [LANES-1:0] failed;
  logic [LANES-1:0] ref_valid;
  logic [LANES-1:0] ref_phase;
  logic [LANES-1:0] slot_all5;
  logic [LANES-1:0] slot_allA;
  logic [4:0] count_ref [LANES];
  logic [4:0] count_mixed [LANES];

  // alignment state
  logic [1:0] slip [LANES];
  logic [1:0] arrival [LANES];
  logic [1:0] skew_delay [LANES];
  logic [LANES-1:0] arrived;

  typedef enum logic [3:0] {
    LOAD, RAMP_WAIT, RAMP_RUN, RAMP_DRAIN, SEEK, SETTLE, ALIGN, ALIGN_CLOSE, ALIGN_CHECK, ALIGNED
  } state_t;

  typedef enum logic [1:0] {COARSE, FINE, CENTRE} stage_t;

  state_t state;
  stage_t stage;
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
  logic [4:0] fine_moves;
  logic [4:0] fine_slots;
  logic [14:0] marker_timer;
  logic [1:0] window_count;

  logic slot_end;
  logic sample_fail;
  logic [LANES-1:0] lane_at_target;
  logic all_at_target;
  logic retrain;
  logic misaligned;

  assign slot_end = move_pipe[PIPE];
  assign sample_fail = state == RAMP_RUN && !confirmed;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_at_target[i] = tap[i] == target[i];
    all_at_target = &lane_at_target;
  end

  // markers are checked on the word stream outside blocks while aligned
  assign misaligned = marker_bad || marker_timer == 15'(ALIGN_TIMEOUT - 1);

  assign retrain = retrain_request ||
                   (state == ALIGNED && misaligned) ||
                   ((state == ALIGN || state == ALIGN_CLOSE || state == ALIGN_CHECK) && marker_timer == 15'(ALIGN_TIMEOUT - 1));

  // search sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= LOAD;
      stage <= COARSE;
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
      marker_timer <= '0;
      window_count <= '0;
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
      for (int i = 0; i < LANES; i++) begin
        tap[i] <= '0;
        target[i] <= '0;
        eval_tap[i] <= '0;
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

      if (retrain && state != LOAD) begin
        state <= LOAD;
        wait_count <= '0;
        realign_event <= state == ALIGNED;
        train_fail_event <= !retrain_request && state != ALIGNED;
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
          for (int i = 0; i < LANES; i++) begin
            tap[i] <= '0;
            target[i] <= '0;
            eval_tap[i] <= '0;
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

        // start a ramp on confirmed training words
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
              slot_all5[i] <= sample_pipe[i][CONFIRM-1] == 4'h5;
              slot_allA[i] <= sample_pipe[i][CONFIRM-1] == 4'hA;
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
              if (stage == COARSE || fine_moves < 5'(FINE_TAPS)) begin
                move_strobe <= 1'b1;
                move_pipe[0] <= 1'b1;
                if (stage == FINE)
                  fine_moves <= fine_moves + 1'b1;
                for (int i = 0; i < LANES; i++)
                  if (searching[i] && tap[i] != 7'd127) begin
                    delay_move[i] <= 1'b1;
                    delay_direction[i] <= 1'b0;
                    tap[i] <= tap[i] + 1'b1;
                  end
              end
            end
          end

          // slot close and classification
          for (int i = 0; i < LANES; i++) begin
            logic is5, isA, clean_ref, clean_opp;
            is5 = sample_pipe[i][CONFIRM-1] == 4'h5;
            isA = sample_pipe[i][CONFIRM-1] == 4'hA;
            clean_ref = ref_phase[i] ? slot_allA[i] : slot_all5[i];
            clean_opp = ref_phase[i] ? slot_all5[i] : slot_allA[i];
            if (slot_end) begin
              slot_all5[i] <= is5;
              slot_allA[i] <= isA;
              if (searching[i]) begin
                eval_tap[i] <= eval_tap[i] + 1'b1;
                if (stage == COARSE) begin
                  if (!ref_valid[i]) begin
                    if (slot_all5[i] || slot_allA[i]) begin
                      ref_valid[i] <= 1'b1;
                      ref_phase[i] <= slot_allA[i];
                    end
                  end else if (clean_opp) begin
                    searching[i] <= 1'b0;
                    edge_tap[i] <= eval_tap[i];
                  end
                  if (eval_tap[i] == 7'd127 && !(ref_valid[i] && clean_opp)) begin
                    searching[i] <= 1'b0;
                    failed[i] <= 1'b1;
                  end
                end else begin
                  if (clean_ref)
                    count_ref[i] <= count_ref[i] + 1'b1;
                  else if (!clean_opp)
                    count_mixed[i] <= count_mixed[i] + 1'b1;
                end
              end
            end else begin
              slot_all5[i] <= slot_all5[i] && is5;
              slot_allA[i] <= slot_allA[i] && isA;
            end
          end
          if (slot_end && stage == FINE)
            fine_slots <= fine_slots + 1'b1;
          if (slot_end)
            run_progress <= 1'b1;

          // end of stage, or training words ran out
          if ((stage == COARSE && searching == '0) ||
              (stage == FINE && fine_slots == 5'(FINE_TAPS))) begin
            state <= RAMP_DRAIN;
            stage_done <= 1'b1;
          end else if (sample_fail) begin
            state <= RAMP_DRAIN;
            stage_done <= 1'b0;
            skip <= stage == COARSE && !run_progress && !slot_end;
          end
        end

        // let moves in flight land, then step back or on
        RAMP_DRAIN:
          if (move_pipe == '0 && !move_strobe) begin
            state <= SEEK;
            skip <= 1'b0;
            if (!stage_done) begin
              for (int i = 0; i < LANES; i++)
                if (searching[i] && skip) begin
                  logic [7:0] ahead;
                  ahead = {1'b0, eval_tap[i]} + 8'(SKIP_TAPS);
                  target[i] <= ahead > 8'd127 ? 7'd127 : ahead[6:0];
                  eval_tap[i] <= ahead > 8'd127 ? 7'd127 : ahead[6:0];
                end else
                  target[i] <= searching[i] ? eval_tap[i] : tap[i];
              if (stage == FINE)
                fine_moves <= fine_slots;
            end else if (stage == COARSE) begin
              if (failed != '0) begin
                state <= LOAD;
                wait_count <= '0;
                train_fail_event <= 1'b1;
              end
              stage <= FINE;
              fine_group <= 1'b0;
              searching <= even_lanes;
              fine_moves <= '0;
              fine_slots <= '0;
              for (int i = 0; i < LANES; i++) begin
                logic [6:0] start;
                start = edge_tap[i] < 7'(FINE_BACK) ? 7'd0 : edge_tap[i] - 7'(FINE_BACK);
                if (start > 7'(127 - FINE_TAPS))
                  start = 7'(127 - FINE_TAPS);
                target[i] <= start;
                eval_tap[i] <= start;
                edge_tap[i] <= start;
                count_ref[i] <= '0;
                count_mixed[i] <= '0;
              end
            end else begin
              // one half of the lanes is centred, then the other half searches
              fine_group <= 1'b1;
              searching <= ~even_lanes;
              fine_moves <= '0;
              fine_slots <= '0;
              if (fine_group)
                stage <= CENTRE;
              for (int i = 0; i < LANES; i++) begin
                logic [7:0] edge_fine;
                edge_fine = {1'b0, edge_tap[i]} + {3'b0, count_ref[i]} + {4'b0, count_mixed[i][4:1]};
                target[i] <= tap[i];
                if (searching[i])
                  target[i] <= edge_fine < 8'd64 ? 7'(edge_fine + 8'(HALF_BIT_TAPS))
                                                 : 7'(edge_fine - 8'(HALF_BIT_TAPS));
              end
            end
          end

        // every lane steps towards its own target
        SEEK:
          if (all_at_target) begin
            state <= SETTLE;
            wait_count <= '0;
          end else if (!move_strobe) begin
            move_strobe <= 1'b1;
            for (int i = 0; i < LANES; i++)
              if (!lane_at_target[i]) begin
                delay_move[i] <= 1'b1;
                delay_direction[i] <= target[i] < tap[i];
                tap[i] <= target[i] < tap[i] ? tap[i] - 1'b1 : tap[i] + 1'b1;
              end
          end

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
          if (|marker_hit) begin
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
  // every lane is held back three words more than its skew needs, because the
  // words after the marker pass only once the window has closed
  localparam int HOLD = 3;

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
