module rdoq_rx_regs #(
  parameter int READ_TIMEOUT = 64
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rb_valid,
  input  logic                 rb_write,
  input  logic [7:0]           rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,
  input  logic                 rx_clock_lost,

  input  logic                 rx_clk,
  input  logic                 counter_rst_n,
  output logic                 retrain_request,

  // counter events, one bit per candidate
  input  logic [1:0]           count_accepted,
  input  logic [1:0]           count_header_error,
  input  logic [1:0]           count_crc_error,
  input  logic [1:0]           count_error_flag,
  input  logic [1:0]           count_missing,
  input  logic [15:0]          missing_blocks,
  input  logic [1:0]           count_damaged,
  input  logic [1:0]           count_lost,
  input  logic [31:0]          lost_tags,
  input  logic [1:0]           count_protocol_check,
  input  logic [1:0]           count_protocol_release,
  input  logic [1:0]           count_overflow,
  input  logic [1:0]           count_resync,
  input  logic                 realign_event,
  input  logic                 train_fail_event,

  input  logic                 aligned,
  output logic [3:0]           lane_select,
  input  logic [13:0]          lane_status
);

  import rdoq_pkg::*;

  // Counter RAMs, 16 x 16 each. The check side holds, by entry {kind, candidate}:
  // accepted (low half), header errors, CRC errors, error flags, missing blocks and
  // overflow drops, then realignments at entry 12. Each release side holds damaged,
  // lost, protocol (rule 7 and, folded in, rule 4) and resynchronizations, and the first
  // one training failures at entry 4.
  localparam logic [3:0] CHECK_REALIGN = 4'd12;
  localparam logic [3:0] RELEASE_PROTOCOL = 4'd2;
  localparam logic [3:0] RELEASE_FAIL = 4'd4;
  localparam logic [15:0] USED [3] = '{16'h1FFF, 16'h001F, 16'h000F};

  // request taken over from core_clk
  (* async_reg = "true" *) logic [2:0] request_sync;
  logic        acknowledge;
  logic        serving;
  logic [7:0]  held_address;
  logic        held_clear;
  logic        held_retrain;
  logic        held_read;
  logic [31:0] snapshot;

  logic request_toggle;
  logic [7:0] request_address;
  logic request_clear;
  logic request_retrain;

  logic serve_start;
  logic clear;

  assign serve_start = request_sync[2] != acknowledge && !serving;
  assign held_read = !held_clear && !held_retrain;
  assign clear = serving && held_clear;
  assign lane_select = held_address[3:0];

  // read target of the held address, decoded a cycle after it is taken
  logic       decoded;
  logic       read_cand;
  logic       read_link;
  logic       read_lane;
  logic       read_check;
  logic       read_release;
  logic       read_header;
  logic       read_protocol;
  logic       snap_link;
  logic       snap_accepted;
  logic       snap_check;
  logic [1:0] snap_release;
  logic       lane_take;
  logic       lane_ready;
  logic [3:0] read_check_entry;
  logic [3:0] read_release_entry;

  always_ff @(posedge rx_clk) begin
    logic [3:0] k;
    k = held_address[3:0];
    read_cand <= held_address[5];
    read_link <= held_address[7:4] == 4'h0;
    read_lane <= held_address[7:4] == 4'h4;
    read_check <= held_address[7:4] == 4'h0 || held_address[7:4] != 4'h4 && (k <= 4'd4 || k == 4'd8);
    read_release <= held_address[7:4] == 4'h0 || held_address[7:4] != 4'h4 && !(k <= 4'd4 || k == 4'd8);
    read_header <= held_address[7:4] != 4'h0 && k == 4'd1;
    read_protocol <= held_address[7:4] != 4'h0 && k == 4'd7;
    snap_link <= held_address[7:4] == 4'h0;
    snap_accepted <= held_address[7:4] != 4'h0 && k == 4'd0;
    snap_check <= held_address[7:4] == 4'h0 || k <= 4'd4 || k == 4'd8;
    snap_release[0] <= held_address[7:4] != 4'h0 && !held_address[5] && !(k <= 4'd4 || k == 4'd8);
    snap_release[1] <= held_address[7:4] != 4'h0 && held_address[5] && !(k <= 4'd4 || k == 4'd8);
    read_check_entry <= held_address[7:4] == 4'h0 ? CHECK_REALIGN : {k == 4'd8 ? 3'd5 : k[2:0], held_address[5]};
    case (k)
      4'd5: read_release_entry <= 4'd0;
      4'd6: read_release_entry <= 4'd1;
      4'd7: read_release_entry <= RELEASE_PROTOCOL;
      default: read_release_entry <= held_address[7:4] == 4'h0 ? RELEASE_FAIL : 4'd3;
    endcase
  end

  // Events are taken two cycles after their source, so that a read can be granted a
  // free slot a cycle ahead from registered flags. Rule 4, header error and training events wait in counts of their
  // own for a free slot, or for a read of their counter.
  logic [1:0]  accepted_event;
  logic [1:0]  crc_event;
  logic [1:0]  flag_event;
  logic [1:0]  missing_event;
  logic [1:0]  overflow_event;
  logic [15:0] missing_amount;
  logic [1:0]  damaged_event;
  logic [1:0]  lost_event;
  logic [1:0]  protocol_event;
  logic [1:0]  resync_event;
  logic [15:0] lost_amount [2];
  logic [17:0] early_events;
  logic        early_primary;
  logic [1:0]  early_release;
  logic [15:0] early_missing_amount;
  logic [15:0] early_lost_amount [2];
  logic        check_primary;
  logic [1:0]  release_event;

  logic       overflow_held;
  logic       overflow_cand;
  logic       overflow_next;
  logic [4:0] header_pending [2];
  logic [2:0] protocol_pending [2];
  logic       realign_pending;
  logic       fail_pending;

  // one operation per RAM and cycle: select, read, add and write back
  logic        read_ready;
  logic        read_grant;
  logic        read_done;
  logic        op_valid [3];
  logic [3:0]  op_entry [3];
  logic [15:0] op_amount [3];
  logic        op_wrap [3];
  logic        op_read [3];
  logic        op_fold_header [2];
  logic        op_fold_protocol [2];
  logic        op_fold_realign;
  logic        op_fold_fail;


  assign overflow_next = overflow_event != 0 || overflow_held && check_primary;
  assign read_ready = serving && held_read && decoded && !read_lane && !read_done && !read_grant;

  // The block outcomes and the deferred overflow never meet, and a read is granted only a
  // slot that they leave free, so the selects below are one-hot and need no priority.
  logic       take_overflow;
  logic       check_idle;
  logic       take_realign;
  logic [1:0] take_header;
  logic [1:0] fold_turn;
  logic       fail_turn;
  logic [1:0] release_primary;
  logic [1:0] take_read_release;
  logic [1:0] release_idle;
  logic [1:0] take_protocol;
  logic       take_fail;

  always_comb begin
    // Waiting events are folded in turn in every free slot, whether or not any wait, so
    // the choice is a register. A fold of nothing rewrites the counter unchanged.
    take_overflow = overflow_held && !check_primary;
    check_idle = !check_primary && !overflow_held && !(read_grant && read_check);
    take_realign = check_idle && fold_turn == 2'd2;
    take_header[0] = check_idle && fold_turn == 2'd0;
    take_header[1] = check_idle && fold_turn == 2'd1;

    op_valid[0] = 1'b1;
    op_wrap[0] = accepted_event != 0;
    op_read[0] = read_grant && read_check;
    op_entry[0] = (accepted_event != 0 ? {3'd0, accepted_event[1]} : 4'd0) |
                  (crc_event != 0 ? {3'd2, crc_event[1]} : 4'd0) |
                  (flag_event != 0 ? {3'd3, flag_event[1]} : 4'd0) |
                  (missing_event != 0 ? {3'd4, missing_event[1]} : 4'd0) |
                  (take_overflow ? {3'd5, overflow_cand} : 4'd0) |
                  (op_read[0] ? read_check_entry : 4'd0) |
                  (take_realign ? CHECK_REALIGN : 4'd0) |
                  (take_header[0] ? 4'd2 : 4'd0) |
                  (take_header[1] ? 4'd3 : 4'd0);
    op_amount[0] = missing_amount |
                   (accepted_event != 0 || crc_event != 0 || flag_event != 0 || take_overflow ? 16'd1 : 16'd0) |
                   (take_header[0] || op_read[0] && read_header && !read_cand ? 16'(header_pending[0]) : 16'd0) |
                   (take_header[1] || op_read[0] && read_header && read_cand ? 16'(header_pending[1]) : 16'd0) |
                   (take_realign || op_read[0] && read_link ? 16'(realign_pending) : 16'd0);
    op_fold_header[0] = take_header[0] || op_read[0] && read_header && !read_cand;
    op_fold_header[1] = take_header[1] || op_read[0] && read_header && read_cand;
    op_fold_realign = take_realign || op_read[0] && read_link;

    for (int c = 0; c < 2; c++) begin
      release_primary[c] = release_event[c];
      take_read_release[c] = read_grant && read_release && read_cand == c[0];
      release_idle[c] = !release_primary[c] && !take_read_release[c];
      take_protocol[c] = release_idle[c] && !(c == 0 && fail_turn);

      op_valid[c+1] = 1'b1;
      op_wrap[c+1] = 1'b0;
      op_read[c+1] = take_read_release[c];
      op_entry[c+1] = (lost_event[c] ? 4'd1 : 4'd0) |
                      (protocol_event[c] || take_protocol[c] ? RELEASE_PROTOCOL : 4'd0) |
                      (resync_event[c] ? 4'd3 : 4'd0) |
                      (take_read_release[c] ? read_release_entry : 4'd0);
      op_amount[c+1] = lost_amount[c] |
                       (damaged_event[c] || resync_event[c] ? 16'd1 : 16'd0) |
                       (protocol_event[c] ? 16'd1 : 16'd0) |
                       (take_protocol[c] || take_read_release[c] && read_protocol ?
                        16'(protocol_pending[c]) : 16'd0);
      op_fold_protocol[c] = take_protocol[c] || take_read_release[c] && read_protocol;
    end

    // training failures share the free slots of candidate 0 with rule 4 events
    take_fail = release_idle[0] && fail_turn;
    if (take_fail)
      op_entry[1] = op_entry[1] | RELEASE_FAIL;
    if (take_fail || take_read_release[0] && read_link)
      op_amount[1] = op_amount[1] | 16'(fail_pending);
    op_fold_fail = take_fail || take_read_release[0] && read_link;
  end

  // a reset or a clear drops the waiting events
  task automatic drop_events();
    accepted_event <= '0;
    crc_event <= '0;
    flag_event <= '0;
    missing_event <= '0;
    overflow_event <= '0;
    damaged_event <= '0;
    lost_event <= '0;
    protocol_event <= '0;
    resync_event <= '0;
    check_primary <= 1'b0;
    release_event <= '0;
    early_events <= '0;
    early_primary <= 1'b0;
    early_release <= '0;
    overflow_held <= 1'b0;
    header_pending[0] <= '0;
    header_pending[1] <= '0;
    protocol_pending[0] <= '0;
    protocol_pending[1] <= '0;
    realign_pending <= 1'b0;
    fail_pending <= 1'b0;
    read_grant <= 1'b0;
  endtask

  // events and waiting counts; a clear drops the events of its own cycle and before
  always_ff @(posedge rx_clk or negedge counter_rst_n)
    if (!counter_rst_n) begin
      drop_events();
      fold_turn <= '0;
      fail_turn <= 1'b0;
      overflow_cand <= 1'b0;
    end else if (clear) begin
      drop_events();
    end else begin
      early_events <= {count_accepted, count_crc_error, count_error_flag, count_missing, count_overflow,
                       count_damaged, count_lost, count_protocol_release, count_resync};
      early_primary <= count_accepted != 0 || count_crc_error != 0 || count_error_flag != 0 || count_missing != 0;
      early_release <= count_damaged | count_lost | count_protocol_release | count_resync;
      {accepted_event, crc_event, flag_event, missing_event, overflow_event,
       damaged_event, lost_event, protocol_event, resync_event} <= early_events;
      check_primary <= early_primary;
      release_event <= early_release;
      if (check_idle)
        fold_turn <= fold_turn == 2'd2 ? 2'd0 : fold_turn + 1'b1;
      if (release_idle[0])
        fail_turn <= !fail_turn;

      // an overflow comes with its header and waits for the next free slot
      overflow_held <= overflow_next;
      if (overflow_event != 0)
        overflow_cand <= overflow_event[1];

      // the fold selects between the count plus this cycle's event and the event alone
      for (int c = 0; c < 2; c++) begin
        logic [4:0] header_sum;
        logic [2:0] protocol_sum;
        header_sum = header_pending[c] + 5'(count_header_error[c]);
        protocol_sum = protocol_pending[c] + 3'(count_protocol_check[c]);
        header_pending[c] <= op_fold_header[c] ? 5'(count_header_error[c]) : header_sum;
        protocol_pending[c] <= op_fold_protocol[c] ? 3'(count_protocol_check[c]) : protocol_sum;
      end
      realign_pending <= !op_fold_realign && realign_pending || realign_event;
      fail_pending <= !op_fold_fail && fail_pending || train_fail_event;

      // a read takes a slot that no event of the next cycle claims
      read_grant <= read_ready && !(read_check && (early_primary || overflow_next)) &&
                    !(read_release && early_release[read_cand]);
    end

  // The amounts read zero in every cycle without their event, so the operation adds
  // them without a select. They load every cycle and are zero from the first edge on.
  always_ff @(posedge rx_clk) begin
    if (count_missing != 0)
      early_missing_amount <= missing_blocks;
    missing_amount <= early_events[11:10] != 0 && !clear ? early_missing_amount : 16'd0;
    for (int c = 0; c < 2; c++) begin
      if (count_lost[c])
        early_lost_amount[c] <= lost_tags[16*c +: 16];
      lost_amount[c] <= early_events[4 + c] && !clear ? early_lost_amount[c] : 16'd0;
    end
  end

  // read, then add and write back; an entry read while the one before writes it takes
  // the new value, and entries cleared since their last write read as zero
  logic [15:0] zero [3];
  logic [15:0] stored [3];
  logic        read_valid [3];
  logic [3:0]  read_entry [3];
  logic [15:0] read_amount [3];
  logic        read_wrap [3];
  logic        read_snap [3];
  logic        write_valid [3];
  logic [3:0]  write_entry [3];
  logic [15:0] write_base [3];
  logic [15:0] write_amount [3];
  logic        write_wrap [3];
  logic        write_snap [3];
  logic [16:0] write_sum [3];
  logic [15:0] write_result [3];
  logic [15:0] accepted_high [2];
  logic [15:0] read_result [3];
  logic        read_finished;

  always_comb
    for (int r = 0; r < 3; r++) begin
      write_sum[r] = {1'b0, write_base[r]} + {1'b0, write_amount[r]};
      write_result[r] = write_sum[r][16] && !write_wrap[r] ? 16'hFFFF : write_sum[r][15:0];
    end

  for (genvar r = 0; r < 3; r++) begin : bank
    logic [15:0] counter_ram [16];

    always_ff @(posedge rx_clk)
      if (write_valid[r])
        counter_ram[write_entry[r]] <= write_result[r];

    assign stored[r] = counter_ram[read_entry[r]];
  end

  always_ff @(posedge rx_clk or negedge counter_rst_n)
    if (!counter_rst_n) begin
      for (int r = 0; r < 3; r++) begin
        zero[r] <= USED[r];
        read_valid[r] <= 1'b0;
        read_entry[r] <= '0;
        read_amount[r] <= '0;
        read_wrap[r] <= 1'b0;
        read_snap[r] <= 1'b0;
        write_valid[r] <= 1'b0;
        write_entry[r] <= '0;
        write_base[r] <= '0;
        write_amount[r] <= '0;
        write_wrap[r] <= 1'b0;
        write_snap[r] <= 1'b0;
      end
      accepted_high[0] <= '0;
      accepted_high[1] <= '0;
      read_finished <= 1'b0;
      for (int r = 0; r < 3; r++)
        read_result[r] <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        read_valid[r] <= op_valid[r] && !clear;
        read_entry[r] <= op_entry[r];
        read_amount[r] <= op_amount[r];
        read_wrap[r] <= op_wrap[r];
        read_snap[r] <= op_read[r];

        write_valid[r] <= read_valid[r] && !clear;
        write_entry[r] <= read_entry[r];
        write_amount[r] <= read_amount[r];
        write_wrap[r] <= read_wrap[r];
        write_snap[r] <= read_snap[r];
        if (write_valid[r] && write_entry[r] == read_entry[r])
          write_base[r] <= write_result[r];
        else
          write_base[r] <= zero[r][read_entry[r]] ? 16'h0 : stored[r];

        if (clear)
          zero[r] <= USED[r];
        else if (write_valid[r])
          zero[r][write_entry[r]] <= 1'b0;
      end

      // a read's result is kept a cycle before it goes to the snapshot
      read_finished <= write_snap[0] || write_snap[1] || write_snap[2];
      for (int r = 0; r < 3; r++)
        if (write_snap[r])
          read_result[r] <= write_result[r];

      // the upper half of accepted blocks counts the carries of the lower half
      if (clear) begin
        accepted_high[0] <= '0;
        accepted_high[1] <= '0;
      end else if (write_valid[0] && write_wrap[0] && write_sum[0][16])
        accepted_high[write_entry[0][0]] <= accepted_high[write_entry[0][0]] + 1'b1;
    end

  // serve the core's request: a write at once, a read when its RAMs are free
  always_ff @(posedge rx_clk or negedge counter_rst_n)
    if (!counter_rst_n) begin
      request_sync <= '0;
      acknowledge <= 1'b0;
      serving <= 1'b0;
      held_address <= '0;
      held_clear <= 1'b0;
      held_retrain <= 1'b0;
      read_done <= 1'b0;
      decoded <= 1'b0;
      lane_ready <= 1'b0;
      retrain_request <= 1'b0;
    end else begin
      request_sync <= {request_sync[1:0], request_toggle};
      retrain_request <= 1'b0;

      // the core holds these while its toggle is in flight
      decoded <= serving;
      lane_ready <= decoded;
      if (read_grant)
        read_done <= 1'b1;
      if (serve_start) begin
        serving <= 1'b1;
        decoded <= 1'b0;
        lane_ready <= 1'b0;
        read_done <= 1'b0;
        held_address <= request_address;
        held_clear <= request_clear;
        held_retrain <= request_retrain;
      end

      if (serving) begin
        if (!held_read) begin
          retrain_request <= held_retrain;
          serving <= 1'b0;
          acknowledge <= request_sync[2];
        end else if (lane_take || read_finished) begin
          serving <= 1'b0;
          acknowledge <= request_sync[2];
        end
      end
    end

  // The snapshot is data held for the core, loaded from one source chosen when the
  // address was decoded.
  assign lane_take = serving && held_read && lane_ready && read_lane;

  always_ff @(posedge rx_clk)
    if (lane_take)
      snapshot <= {18'h0, lane_status};
    else if (read_finished)
      snapshot <= {snap_link ? read_result[1] : snap_accepted ? accepted_high[read_cand] : 16'h0,
                   (snap_check ? read_result[0] : 16'h0) | (snap_release[0] ? read_result[1] : 16'h0) |
                   (snap_release[1] ? read_result[2] : 16'h0)};

  // core_clk side
  (* async_reg = "true" *) logic [1:0] acknowledge_sync;
  (* async_reg = "true" *) logic [1:0] aligned_sync;
  logic [31:0] read_data;
  logic        busy;
  logic        issued;
  logic [31:0] local_rdata;
  logic        rdata_from_rx;
  logic [6:0]  timer;
  logic [7:0]  access_address;
  logic        access_clear;
  logic        access_retrain;
  logic        local_address;
  logic        rx_address;

  assign local_address = rb_addr == 8'h00 || rb_addr == 8'h01;
  assign rx_address = rb_addr == 8'h02 ||
                      ((rb_addr[7:4] == 4'h1 || rb_addr[7:4] == 4'h2) && rb_addr[3:0] <= 4'h9) ||
                      rb_addr[7:4] == 4'h4;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      acknowledge_sync <= '0;
      aligned_sync <= '0;
      request_toggle <= 1'b0;
      request_address <= '0;
      request_clear <= 1'b0;
      request_retrain <= 1'b0;
      read_data <= '0;
      access_address <= '0;
      access_clear <= 1'b0;
      access_retrain <= 1'b0;
      busy <= 1'b0;
      issued <= 1'b0;
      timer <= '0;
      rb_ack <= 1'b0;
      local_rdata <= '0;
      rdata_from_rx <= 1'b0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      aligned_sync <= {aligned_sync[0], aligned};
      rb_ack <= 1'b0;
      rdata_from_rx <= 1'b0;

      if (rb_valid && !rb_ack && !busy) begin
        if (rb_addr == 8'h00 && !rb_write) begin
          rb_ack <= 1'b1;
          local_rdata <= {29'h0, !aligned_sync[1], aligned_sync[1], rx_clock_lost};
        end else if (rb_addr == 8'h01 && rb_write && rb_wdata[1:0] != 2'b00 ||
                     rx_address && !rb_write) begin
          busy <= 1'b1;
          issued <= 1'b0;
          timer <= '0;
          access_address <= rb_addr;
          access_clear <= rb_addr == 8'h01 && rb_wdata[0];
          access_retrain <= rb_addr == 8'h01 && rb_wdata[1];
        end else begin
          rb_ack <= 1'b1;
          local_rdata <= local_address || rx_address ? 32'h0 : UNMAPPED_DATA;
        end
      end

      // The request bus changes only with the toggle and only when no toggle is in
      // flight, so it holds while the rx side samples it, two rx_sclk edges at least
      // after the toggle. A request that timed out is waited out first.
      if (busy) begin
        timer <= timer + 1'b1;
        if (!issued && acknowledge_sync[1] == request_toggle) begin
          request_address <= access_address;
          request_clear <= access_clear;
          request_retrain <= access_retrain;
          request_toggle <= ~request_toggle;
          issued <= 1'b1;
        end else if (issued && acknowledge_sync[1] == request_toggle) begin
          read_data <= snapshot;
          busy <= 1'b0;
          rb_ack <= 1'b1;
          rdata_from_rx <= 1'b1;
        end else if (timer == 7'(READ_TIMEOUT - 1)) begin
          busy <= 1'b0;
          rb_ack <= 1'b1;
          local_rdata <= '0;
        end
      end
    end

  // the read data is taken into read_data under the acknowledge and passed on from there
  assign rb_rdata = rdata_from_rx ? read_data : local_rdata;

endmodule
