// Link training and credit pop

module link_train #(
  parameter int ELASTIC_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // lane status from the slices, lane i = 5s + c
  input  logic [239:0] lane_wcount,
  input  logic [39:0]  lane_started,
  input  logic [39:0]  lane_reset,
  input  logic [39:0]  lane_overrun,
  input  logic [7:0]   slice_tx_reset,
  input  logic [7:0]   err_valid,
  input  logic [39:0]  err_align,

  // framed reads still to be answered
  input  logic         reads_pending,

  // deskew control, common to every slice
  output logic         dsk_pop,
  output logic         dsk_clear,
  output logic [4:0]   dsk_arm,
  output logic [15:0]  dsk_target,
  output logic [5:0]   dsk_start_ptr,

  // command framing
  input  logic [15:0]  slot_count,
  output logic         train_align_all,
  output logic [4:0]   train_align_mask,
  output logic         train_flush,
  output logic         train_seq_load,
  output logic         hold_commands,
  output logic         hold_writes,
  output logic         link_up,
  output logic         tx_rewind,

  // register control
  input  logic         ctrl_retrain,
  input  logic [4:0]   ctrl_retrain_ch,
  input  logic         ctrl_auto_retrain,

  // status and events
  output logic         train_fail,
  output logic         train_fail_event,
  output logic [4:0]   retraining,
  output logic [4:0]   retrain_done,
  output logic [39:0]  lane_down,
  output logic [4:0]   channel_down,
  output logic         lane_down_event
);

  localparam int PTR_MOD = 2 * ELASTIC_DEPTH;
  localparam int SKEW_LIMIT = ELASTIC_DEPTH - 4;
  localparam int AHEAD_LIMIT = ELASTIC_DEPTH + 3;
  localparam int AHEAD_WIDTH = $clog2(AHEAD_LIMIT + 1);
  localparam int POP_CREDIT = 3;
  localparam int LEAD_START = (PTR_MOD - POP_CREDIT + SKEW_LIMIT + 1) % PTR_MOD;
  localparam int TARGET_LEAD = 16;
  localparam int TRAIN_TIMEOUT = 64;
  localparam int SETTLE_CYCLES = 16;
  localparam int ARM_SETTLE_CYCLES = 12;
  localparam int MAX_SLOT_LEAD = 255;
  localparam int DRAIN_CYCLES = 16;
  localparam int STALL_LIMIT = 4;
  localparam int TX_DRAIN_CYCLES = 32;

  typedef enum logic [2:0] {
    TRAIN_START,
    TRAIN_SETTLE,
    TRAIN_ARM,
    TRAIN_UP,
    TRAIN_DRAIN,
    TRAIN_DOWNSTREAM
  } train_state_t;

  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_SCALE,
    CHANNEL_REDUCE,
    CHANNEL_ARM,
    CHANNEL_REJOIN
  } channel_state_t;

  train_state_t   train_state;
  channel_state_t channel_state;

  logic [4:0]  settle_count;
  logic        full_training;
  logic        recount;
  logic        link_live;
  logic [15:0] target;
  logic [5:0]  start_ptr;
  logic [4:0]  arm;

  logic [5:0]  pop_count;
  logic [5:0]  pop_lag;
  logic [5:0]  lead_bound;
  logic [15:0] pop_slot;
  logic [2:0]  pop_word;
  logic        pop;

  logic [39:0] live;
  logic [39:0] start_lanes;
  logic [4:0]  retrain_pending;
  logic [4:0]  retrain_ready;
  logic [4:0]  retrain_group;
  logic        group_alone;
  logic [4:0]  reset_seen;

  logic [15:0] slot_lead;
  logic [5:0]  snap_pop_count;
  logic [2:0]  snap_pop_word;
  logic [10:0] ptr_offset;

  // lane fields
  logic [5:0] wcount [40];
  logic [4:0] channel_reset;
  logic [4:0] channel_started;
  logic       all_started;

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      wcount[i] = lane_wcount[6*i +: 6];
    end
  end

  logic [7:0] channel_lane_reset [5];
  logic [7:0] channel_lane_started [5];

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int s = 0; s < 8; s++) begin
        channel_lane_reset[c][s] = lane_reset[5*s + c];
        channel_lane_started[c][s] = lane_started[5*s + c];
      end
      channel_reset[c] = |channel_lane_reset[c];
      channel_started[c] = &channel_lane_started[c];
    end
  end

  // Lanes that must start, only the live ones in a recount
  assign start_lanes = recount ? live : '1;

  // Start the pop on the started flags as they arrive
  // The earliest lane may lead the latest by ELASTIC_DEPTH - 4 words, its
  // wander included, and holds every word it writes until the first pop, so
  // that pop must come within 4 words (3.999 ns at +300 ppm) of the latest
  // lane's word 0. A core cycle is 0.889 ns at 1.125 GHz, a lane word
  // 0.9997 to 1.0003 ns. The latest lane raises started two words ahead of
  // writing word 0, and the flag crosses two synchronizer flops in the
  // slice, which take it 1 to 2 core cycles after the lane edge, 3 when the
  // first flop resolves late. The pop is then registered here and in the
  // slice and takes word 0 at the next edge, 4 core cycles after the first
  // flop. The first pop thus takes word 0 1.56 to 2.44 ns after the latest
  // lane wrote it, 3.33 ns at most, which leaves 0.67 ns before the
  // earliest lane writes its entry again. Holding the flags for three more
  // cycles, as before, gave 4.2 to 6.0 ns and up to two words too many.
  // The same 1.56 ns minimum keeps the three pops of the credit behind the
  // words they take (1.33 ns for the third), and from the fourth pop the
  // credit loop paces the pop as on the running link. The pop then runs at
  // one word a core cycle until the credit holds it, so the earliest lane
  // is never fuller than at the first pop.
  // A channel group's flags as they arrive start its pop where it leaves no
  // lane live, and otherwise end the pop's wait at slot T, with the same
  // bounds. The held flags still end or fail the training and join the
  // group. A previous training's flag is low again by arm_settled, 11
  // cycles after the arm, because the arm clears it in the lane and back in
  // the core within nine.
  logic        started_now;
  logic        group_started_now;
  logic [5:0]  all_started_history;
  logic [4:0]  channel_started_history [3];
  logic [4:0]  channel_started_stable;
  logic [3:0]  arm_count;
  logic        arm_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_started_history <= '0;
      for (int k = 0; k < 3; k++) begin
        channel_started_history[k] <= '0;
      end
    end else begin
      all_started_history <= {all_started_history[4:0], &(lane_started | ~start_lanes)};
      channel_started_history[0] <= channel_started;
      channel_started_history[1] <= channel_started_history[0];
      channel_started_history[2] <= channel_started_history[1];
    end
  end

  assign arm_settled = (arm_count == 4'(ARM_SETTLE_CYCLES - 1));
  assign started_now = arm_settled && (&(lane_started | ~start_lanes));
  assign group_started_now = arm_settled && (&(channel_started | ~retrain_group));
  assign all_started = started_now && (&all_started_history[2:0]);

  // End a full training six cycles after the pop may start, once the
  // skew check has seen the counts of the last lane to start
  logic all_started_checked;

  assign all_started_checked = all_started && (&all_started_history[5:3]);
  assign channel_started_stable = channel_started & channel_started_history[0] & channel_started_history[1] & channel_started_history[2];

  // Mask of the lanes of a set of channels
  function automatic logic [39:0] lanes_of(input logic [4:0] channels);
    logic [39:0] lanes;
    for (int s = 0; s < 8; s++) begin
      lanes[5*s +: 5] = channels;
    end
    return lanes;
  endfunction

  // Increment modulo twice the buffer depth
  function automatic logic [5:0] ptr_next(input logic [5:0] ptr);
    logic [5:0] next;
    if (ptr == 6'(PTR_MOD - 1)) begin
      next = '0;
    end else begin
      next = ptr + 6'd1;
    end
    return next;
  endfunction

  // Training timeout and lead checks on slot counts
  logic [15:0] slots_past_target;
  logic [15:0] pops_past_target;
  logic        target_timeout;
  logic        target_popped;

  assign slots_past_target = slot_count - target;
  assign pops_past_target = pop_slot - target;
  assign target_timeout = !slots_past_target[15] && (slots_past_target >= 16'(TRAIN_TIMEOUT));
  assign target_popped = !pops_past_target[15] && (pops_past_target >= 16'd2);

  // Flag the pop within a slot of slot T
  logic pop_near_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_near_target <= 1'b0;
    end else begin
      pop_near_target <= (pops_past_target == 16'hFFFF) || (pops_past_target == 16'd0);
    end
  end

  // Channel retraining events used by the pop
  logic channel_clear;
  logic channel_restart;
  logic channel_group_started;

  // Credit pop
  // A live lane allows a pop while pops issued < its write count + 3. Pops
  // never pass that bound, so the test reduces to an inequality against the
  // pop count less three, which keeps the loop to a single register here.
  // A lane whose count reaches lead_bound leads the pop by more than the
  // skew limit. The pop then goes on without waiting, because any lane that
  // holds it back is beyond the tolerated skew and goes down, and waiting
  // would overflow the leading lane.
  // A group's lanes join the pop in the cycle that their flags arrive,
  // late in that cycle. The credit and lead are therefore found both for
  // the lanes popped so far and for these lanes with the group, and the join
  // picks one of the two last. A group joins only while the link is up, and
  // its flags have ended any hold at slot T.
  logic [39:0] base_lanes;
  logic [39:0] join_lanes;
  logic [39:0] credit_match;
  logic [39:0] lead_match;
  logic        base_credit_ok;
  logic        base_lead_over;
  logic        join_credit_ok;
  logic        join_lead_over;
  logic        pop_base_allowed;
  logic        pop_join_allowed;
  logic        target_hold;

  assign base_lanes = (train_state == TRAIN_ARM) ? start_lanes : live;
  assign join_lanes = live | lanes_of(retrain_group);

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      credit_match[i] = (wcount[i] == pop_lag);
      lead_match[i] = (wcount[i] == lead_bound);
    end
  end

  assign base_credit_ok = !(|(base_lanes & credit_match));
  assign base_lead_over = |(base_lanes & lead_match);
  assign join_credit_ok = !(|(join_lanes & credit_match));
  assign join_lead_over = |(join_lanes & lead_match);

  assign full_training = (train_state == TRAIN_START) || (train_state == TRAIN_SETTLE) || (train_state == TRAIN_ARM);
  assign link_live = !full_training;

  // Pop without and with a joining group
  assign pop_base_allowed = !channel_group_started && (((train_state == TRAIN_ARM) && started_now) || (link_live && (|live)));
  assign pop_join_allowed = channel_group_started && ((|live) || group_alone);
  assign pop = (pop_base_allowed && ((base_credit_ok && !target_hold) || base_lead_over))
               || (pop_join_allowed && (join_credit_ok || join_lead_over));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_pop <= 1'b0;
    end else begin
      dsk_pop <= pop;
    end
  end

  // Pop position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= '0;
      pop_lag <= 6'(PTR_MOD - POP_CREDIT);
      lead_bound <= 6'(LEAD_START);
      pop_slot <= '0;
      pop_word <= '0;
    end else if (train_state == TRAIN_START) begin
      pop_count <= '0;
      pop_lag <= 6'(PTR_MOD - POP_CREDIT);
      lead_bound <= 6'(LEAD_START);
    end else if (channel_clear) begin
      pop_count <= '0;
      pop_lag <= 6'(PTR_MOD - POP_CREDIT);
      lead_bound <= 6'(LEAD_START);
      pop_slot <= target;
      pop_word <= '0;
    end else if (train_state == TRAIN_SETTLE) begin
      pop_slot <= slot_count + 16'(TARGET_LEAD);
      pop_word <= '0;
    end else if (pop) begin
      pop_count <= ptr_next(pop_count);
      pop_lag <= ptr_next(pop_lag);
      lead_bound <= ptr_next(lead_bound);
      if (pop_word == 3'd4) begin
        pop_word <= '0;
        pop_slot <= pop_slot + 16'd1;
      end else begin
        pop_word <= pop_word + 3'd1;
      end
    end
  end

  // Lane-down stage 1: words ahead of the pop, relative to one pop count
  // Only a count within AHEAD_LIMIT is kept whole, since every use of it
  // is gated by bad_1.
  logic [AHEAD_WIDTH-1:0] ahead_1 [40];
  logic [39:0] live_1;
  logic [39:0] bad_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 40; i++) begin
      logic [7:0] sum;
      sum = {2'b00, wcount[i]} + 8'(PTR_MOD + POP_CREDIT) - {2'b00, pop_count};
      if (sum >= 8'(2 * PTR_MOD)) begin
        sum = sum - 8'(2 * PTR_MOD);
      end else if (sum >= 8'(PTR_MOD)) begin
        sum = sum - 8'(PTR_MOD);
      end
      if (!rst_n) begin
        ahead_1[i] <= '0;
        bad_1[i] <= 1'b0;
      end else begin
        ahead_1[i] <= sum[AHEAD_WIDTH-1:0];
        bad_1[i] <= (sum > 8'(AHEAD_LIMIT));
      end
    end
    if (!rst_n) begin
      live_1 <= '0;
    end else if (train_state == TRAIN_ARM) begin
      live_1 <= start_lanes & ~lane_reset & {40{arm_settled}};
    end else begin
      live_1 <= live & ~lane_reset & {40{link_live}};
    end
  end

  // Lane-down stage 2: lanes too far behind the earliest live lane
  // The earliest lane is found as a thermometer code ORed over the lanes,
  // which is shallow enough to compare every lane against in the same cycle.
  logic [AHEAD_LIMIT:0] lead_code;
  logic [39:0]          lane_behind;
  logic [39:0]          bad_2;
  logic [39:0]          down_now;

  always_comb begin
    lead_code = '0;
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k <= AHEAD_LIMIT; k++) begin
        if (live_1[i] && !bad_1[i] && (ahead_1[i] >= AHEAD_WIDTH'(k))) begin
          lead_code[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 40; i++) begin
      logic behind;
      behind = 1'b0;
      for (int k = 0; k <= AHEAD_LIMIT - SKEW_LIMIT - 1; k++) begin
        if (ahead_1[i] == AHEAD_WIDTH'(k)) begin
          behind = lead_code[k + SKEW_LIMIT + 1];
        end
      end
      if (!rst_n) begin
        lane_behind[i] <= 1'b0;
      end else begin
        lane_behind[i] <= live_1[i] && !bad_1[i] && behind;
      end
    end
    if (!rst_n) begin
      bad_2 <= '0;
    end else begin
      bad_2 <= live_1 & bad_1;
    end
  end

  // Lane-down by stall: a live lane whose synchronized write count has not
  // moved for more than STALL_LIMIT cycles has stopped. A running lane
  // writes a word every 1.125 core cycles, so its count holds for two cycles
  // at most, one more where a synchronizer resolves late. This takes a
  // stopped lane down within a few words, where at a small skew the skew
  // rule would hold the pop far longer.
  // A running count moves by at most one word a core cycle, so its bit 0 shows
  // every step.
  logic [39:0] wcount_prev;
  logic [2:0]  stall_count [40];
  logic [39:0] lane_stalled;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 40; i++) begin
      wcount_prev[i] <= wcount[i][0];
      if (!rst_n) begin
        stall_count[i] <= '0;
        lane_stalled[i] <= 1'b0;
      end else if (link_live && live[i] && (wcount[i][0] == wcount_prev[i])) begin
        if (stall_count[i] != 3'(STALL_LIMIT)) begin
          stall_count[i] <= stall_count[i] + 3'd1;
        end
        lane_stalled[i] <= stall_count[i] == 3'(STALL_LIMIT);
      end else begin
        stall_count[i] <= '0;
        lane_stalled[i] <= 1'b0;
      end
    end
  end

  // Lane-down by overrun: a live lane whose elastic buffer has overrun
  // has lost words, and its buffer flags every later word until the lane
  // is armed again. Taking it down marks its channel and raises the
  // interrupt, where the flags alone would erase the channel on every line.
  // Arming a lane moves its write count, so every armed buffer reads as
  // overrun for a few cycles until its lane starts again. The flag is
  // therefore not taken while lanes are armed in the settle and arm
  // states. A real overrun holds its flag until the next arm, so it is
  // still taken once these states end.
  logic [39:0] lane_overran;
  logic        overrun_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_overran <= '0;
      overrun_counts <= 1'b0;
    end else begin
      lane_overran <= lane_overrun;
      overrun_counts <= (train_state != TRAIN_SETTLE) && (train_state != TRAIN_ARM);
    end
  end

  assign down_now = (lane_behind | bad_2 | lane_stalled | (lane_overran & {40{overrun_counts}})) & live;

  // Skew check of a full training
  // An armed lane shows the start pointer as its write count until it
  // starts, so a lane that has not started counts as behind the lanes that
  // have. A recount takes such lanes down, as on the running link, and a
  // training after a core reset or a retrain request fails.
  logic skew_bad;

  assign skew_bad = (train_state == TRAIN_ARM) && !recount && (|(lane_behind | bad_2));

  // Channel retraining status
  logic [4:0] group_started;
  logic       group_all_started;
  logic       slot_lead_bad;

  assign group_started = channel_started_stable | ~retrain_group;
  assign group_all_started = group_started_now && (&group_started);
  assign slot_lead_bad = (slot_lead == 16'd0) || (slot_lead > 16'(MAX_SLOT_LEAD));

  // Training requests
  // A transmit reset during a full training restarts it. Otherwise the
  // downstream direction retrains first, with the pop left running, and the
  // live lanes are then recounted. A retrain request waits for the recount,
  // because the chips still hold answers that seq_load would drop.
  logic [7:0]  tx_reset_prev;
  logic        tx_reset_rise;
  logic        full_restart;
  logic        downstream_request;
  logic        retrain_queued;
  logic [4:0]  drain_count;
  logic [15:0] downstream_start;
  logic [39:0] align_seen;
  logic [39:0] upstream_align;
  logic        downstream_done;
  logic        downstream_fail;
  logic [5:0]  tx_drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_reset_prev <= '0;
    end else begin
      tx_reset_prev <= slice_tx_reset;
    end
  end

  // Hold the slots through a transmit reset and until every transmit FIFO
  // has run empty. The framing stays rewound meanwhile, and its slot count
  // keeps the pace of the slots, so that each FIFO can send the next ALIGN
  // slot in the slot that its count names.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_drain_count <= '0;
      tx_rewind <= 1'b0;
    end else begin
      if (|slice_tx_reset) begin
        tx_drain_count <= 6'(TX_DRAIN_CYCLES);
      end else if (tx_drain_count != '0) begin
        tx_drain_count <= tx_drain_count - 6'd1;
      end
      tx_rewind <= (|slice_tx_reset) || (tx_drain_count > 6'd1);
    end
  end

  assign tx_reset_rise = |(slice_tx_reset & ~tx_reset_prev);
  assign full_restart = full_training && (tx_reset_rise || (ctrl_retrain && !recount));
  assign downstream_request = link_live && tx_reset_rise;

  // Collect upstream ALIGN frames lane by lane
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      upstream_align[5*s +: 5] = err_align[5*s +: 5] & {5{err_valid[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_seen <= '0;
    end else if (downstream_request) begin
      align_seen <= '0;
    end else if (train_state == TRAIN_DOWNSTREAM) begin
      align_seen <= align_seen | upstream_align;
    end
  end

  assign downstream_done = !downstream_request && (train_state == TRAIN_DOWNSTREAM) && (&(align_seen | ~live));
  assign downstream_fail = !downstream_request && (train_state == TRAIN_DOWNSTREAM) && !downstream_done
                           && ((slot_count - downstream_start) >= 16'(TARGET_LEAD + TRAIN_TIMEOUT));

  // Training events
  logic full_arm_start;
  logic full_done;
  logic full_fail;
  logic channel_start;
  logic channel_arm_start;
  logic channel_joined;
  logic channel_fail;
  logic channel_abort;
  logic [5:0] channel_start_ptr;

  assign full_arm_start = !full_restart && (train_state == TRAIN_SETTLE) && (settle_count == 5'(SETTLE_CYCLES - 1));
  assign full_done = !full_restart && (train_state == TRAIN_ARM) && all_started_checked && !skew_bad;
  assign full_fail = !full_restart && (train_state == TRAIN_ARM) && ((!all_started && target_timeout) || skew_bad);

  // A channel whose lane is still in reset waits for the reset to end
  assign retrain_ready = retrain_pending & ~channel_reset;

  // Channel aborts and restarts
  // The transmit reset is taken without the link state, because every
  // state but TRAIN_UP aborts the group anyway.
  logic channel_held;
  logic channel_busy;
  logic group_reset;
  logic group_lost;
  logic channel_steady;

  assign channel_held = (train_state != TRAIN_UP) || ctrl_retrain || retrain_queued;
  assign channel_abort = channel_held || tx_reset_rise;
  assign channel_busy = (channel_state == CHANNEL_SCALE) || (channel_state == CHANNEL_REDUCE) || (channel_state == CHANNEL_ARM);

  // A lane reset in the group, or the loss of the last live lane while the
  // pop runs, starts the group again. The lost lanes stopped the pop, so the
  // start pointer taken from it no longer meets slot T.
  assign group_reset = |(channel_reset & retrain_group);
  assign group_lost = !group_alone && !(|live);
  assign channel_restart = !channel_abort && channel_busy && (group_reset || group_lost);

  // Neither abort nor restart
  // It is written out in full, so that the lane flags pass few gates.
  assign channel_steady = !channel_held && !tx_reset_rise && !(channel_busy && (group_reset || group_lost));

  assign channel_start = !channel_abort && (channel_state == CHANNEL_IDLE) && (|retrain_ready);
  assign channel_clear = channel_steady && (channel_state == CHANNEL_SCALE) && group_alone;
  assign channel_arm_start = channel_steady && (channel_state == CHANNEL_REDUCE) && (ptr_offset < 11'(PTR_MOD));
  assign channel_group_started = channel_steady && (channel_state == CHANNEL_ARM) && group_started_now;
  assign channel_joined = channel_steady && (channel_state == CHANNEL_ARM) && group_all_started;
  assign channel_fail = channel_steady
                        && (((channel_state == CHANNEL_ARM) && !group_all_started && target_timeout) || ((channel_state == CHANNEL_SCALE) && !group_alone && slot_lead_bad));

  // Hold the pop at word 0 of slot T until every lane of a group that leaves
  // lanes live has started. A group later than the live lanes writes slot T
  // after them, and the pop must not take it first. base_lead_over ends
  // the wait where the group lags beyond the tolerated skew.
  assign target_hold = (channel_state == CHANNEL_ARM) && !group_alone && !group_started_now
                       && pop_near_target && (pop_count == start_ptr);

  always_comb begin
    logic [6:0] sum;
    sum = {1'b0, snap_pop_count} + {1'b0, ptr_offset[5:0]};
    if (sum >= 7'(PTR_MOD)) begin
      sum = sum - 7'(PTR_MOD);
    end
    channel_start_ptr = sum[5:0];
  end

  // Training sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_state <= TRAIN_START;
      settle_count <= '0;
      drain_count <= '0;
      retrain_queued <= 1'b0;
      recount <= 1'b0;
      downstream_start <= '0;
      dsk_clear <= 1'b0;
      train_flush <= 1'b1;
      train_align_all <= 1'b1;
      link_up <= 1'b0;
    end else begin
      dsk_clear <= channel_clear;
      if (ctrl_retrain && (link_live || recount)) begin
        retrain_queued <= 1'b1;
      end
      if (full_restart) begin
        train_state <= TRAIN_START;
        train_align_all <= 1'b1;
        link_up <= 1'b0;
      end else if (downstream_request) begin
        train_state <= TRAIN_DOWNSTREAM;
        train_align_all <= 1'b1;
        link_up <= 1'b0;
        downstream_start <= slot_count;
      end else begin
        case (train_state)
          TRAIN_START: begin
            dsk_clear <= 1'b1;
            settle_count <= '0;
            if (!recount) begin
              retrain_queued <= 1'b0;
            end
            train_state <= TRAIN_SETTLE;
          end
          TRAIN_SETTLE: begin
            settle_count <= tx_rewind ? 5'd0 : settle_count + 5'd1;
            if (full_arm_start) begin
              train_state <= TRAIN_ARM;
            end
          end
          TRAIN_ARM: begin
            if (full_done) begin
              train_state <= retrain_queued ? TRAIN_DRAIN : TRAIN_UP;
              train_align_all <= 1'b0;
              train_flush <= 1'b0;
              recount <= 1'b0;
              link_up <= 1'b1;
            end else if (full_fail) begin
              train_state <= TRAIN_START;
            end
          end
          TRAIN_UP: begin
            drain_count <= '0;
            if (retrain_queued || ctrl_retrain) begin
              train_state <= TRAIN_DRAIN;
            end
          end
          TRAIN_DRAIN: begin
            if (reads_pending) begin
              drain_count <= '0;
            end else if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
              train_state <= TRAIN_START;
              train_align_all <= 1'b1;
              link_up <= 1'b0;
            end else begin
              drain_count <= drain_count + 5'd1;
            end
          end
          // Recount the live lanes once the answers sent before the reset
          // have been popped. The chips take their upstream count from the
          // downstream count again, and a channel retraining needs the count
          // of the popped slot.
          TRAIN_DOWNSTREAM: begin
            drain_count <= '0;
            if (downstream_done) begin
              train_state <= TRAIN_START;
              recount <= 1'b1;
            end else if (downstream_fail || tx_rewind) begin
              downstream_start <= slot_count;
            end
          end
          default: begin
            train_state <= TRAIN_START;
          end
        endcase
      end
    end
  end

  assign hold_commands = (train_state == TRAIN_DRAIN);
  assign train_seq_load = (train_state != TRAIN_DOWNSTREAM) && !recount;

  // Channel retraining requests
  logic [4:0] auto_request;

  assign auto_request = reset_seen & ~channel_reset & {5{ctrl_auto_retrain}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= '0;
    end else if (full_training && !recount) begin
      reset_seen <= '0;
    end else begin
      reset_seen <= channel_reset;
    end
  end

  // Channel retraining
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_state <= CHANNEL_IDLE;
      retrain_pending <= '0;
      retrain_group <= '0;
      group_alone <= 1'b0;
      retrain_done <= '0;
      slot_lead <= '0;
      snap_pop_count <= '0;
      snap_pop_word <= '0;
      ptr_offset <= '0;
      train_align_mask <= '0;
      hold_writes <= 1'b0;
    end else if (channel_abort) begin
      channel_state <= CHANNEL_IDLE;
      if (full_training && !recount) begin
        retrain_pending <= '0;
      end else begin
        retrain_pending <= retrain_pending | retrain_group | ctrl_retrain_ch | auto_request;
      end
      retrain_group <= '0;
      group_alone <= 1'b0;
      retrain_done <= {5{full_done || downstream_done}};
      train_align_mask <= '0;
      hold_writes <= 1'b0;
    end else begin
      retrain_done <= '0;
      retrain_pending <= retrain_pending | ctrl_retrain_ch | auto_request;
      if (channel_restart) begin
        retrain_pending <= retrain_pending | retrain_group | ctrl_retrain_ch | auto_request;
        retrain_group <= '0;
        channel_state <= CHANNEL_IDLE;
      end else if (channel_fail) begin
        retrain_group <= '0;
        train_align_mask <= '0;
        hold_writes <= 1'b0;
        channel_state <= CHANNEL_IDLE;
      end else begin
        case (channel_state)
          CHANNEL_IDLE: begin
            if (channel_start) begin
              retrain_group <= retrain_ready;
              group_alone <= !(|(live & ~down_now & ~lane_reset & ~lanes_of(retrain_ready)));
              retrain_pending <= (retrain_pending & channel_reset) | ctrl_retrain_ch | auto_request;
              train_align_mask <= retrain_pending;
              hold_writes <= 1'b1;
              slot_lead <= slot_count + 16'(TARGET_LEAD) - pop_slot;
              snap_pop_count <= pop_count;
              snap_pop_word <= pop_word;
              channel_state <= CHANNEL_SCALE;
            end
          end
          // A group that leaves no lane live has no running pop to meet, so
          // it clears the pop and starts its lanes at pointer 0, as a full
          // training does.
          CHANNEL_SCALE: begin
            if (group_alone) begin
              snap_pop_count <= '0;
              ptr_offset <= '0;
            end else begin
              ptr_offset <= {slot_lead[8:0], 2'b00} + {2'b00, slot_lead[8:0]} - {8'd0, snap_pop_word};
            end
            channel_state <= CHANNEL_REDUCE;
          end
          CHANNEL_REDUCE: begin
            if (ptr_offset >= 11'(8 * PTR_MOD)) begin
              ptr_offset <= ptr_offset - 11'(8 * PTR_MOD);
            end else if (ptr_offset >= 11'(PTR_MOD)) begin
              ptr_offset <= ptr_offset - 11'(PTR_MOD);
            end else begin
              channel_state <= CHANNEL_ARM;
            end
          end
          CHANNEL_ARM: begin
            if (channel_joined) begin
              train_align_mask <= '0;
              hold_writes <= 1'b0;
              channel_state <= CHANNEL_REJOIN;
            end
          end
          CHANNEL_REJOIN: begin
            if (target_popped) begin
              retrain_done <= retrain_group;
              retrain_group <= '0;
              channel_state <= CHANNEL_IDLE;
            end
          end
          default: begin
            channel_state <= CHANNEL_IDLE;
          end
        endcase
      end
    end
  end

  // Target, start pointer and arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_count <= '0;
    end else if (full_arm_start || channel_arm_start) begin
      arm_count <= '0;
    end else if (!arm_settled) begin
      arm_count <= arm_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
      start_ptr <= '0;
    end else if (full_arm_start) begin
      target <= slot_count + 16'(TARGET_LEAD);
      start_ptr <= '0;
    end else if (channel_start) begin
      target <= slot_count + 16'(TARGET_LEAD);
    end else if (channel_arm_start) begin
      start_ptr <= channel_start_ptr;
    end
  end

  // Arm, cleared by every event that ends it
  // These events come late from the lane flags, so they are gathered in
  // one term that the register tests first.
  logic arm_clear;

  assign arm_clear = full_training ? (full_restart || full_done || full_fail)
                                   : (!channel_steady || channel_start || channel_joined || channel_fail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= '0;
    end else if (arm_clear) begin
      arm <= '0;
    end else if (full_arm_start) begin
      arm <= '1;
    end else if (channel_arm_start) begin
      arm <= retrain_group;
    end
  end

  assign dsk_arm = arm;
  assign dsk_target = target;
  assign dsk_start_ptr = start_ptr;

  // Live lanes and lanes down
  // The registered state selects the lanes kept, and the lane resets and
  // channel events, which come late, are applied last. A full training
  // clears both masks unless it recounts.
  logic [39:0] live_kept;
  logic [39:0] down_kept;
  logic        full_up;
  logic [39:0] live_next;
  logic [39:0] lane_down_next;

  assign live_kept = (full_training && !recount) ? '0 : live & ~down_now;
  assign down_kept = (full_training && !recount) ? '0 : lane_down | down_now;
  assign full_up = full_done && !recount;
  assign live_next = (live_kept & ~lane_reset & ~(lanes_of(retrain_ready) & {40{channel_start}}))
                     | (lanes_of(retrain_group) & ~lane_reset & {40{channel_joined}})
                     | {40{full_up}};
  assign lane_down_next = (((down_kept & ~(lanes_of(retrain_group) & {40{channel_joined}})) | lane_reset) & ~{40{full_up}})
                          | (lanes_of(retrain_group) & {40{channel_fail || channel_restart}});

  // Raise the lane-down event a cycle after the lane goes down
  // The event is taken from the registered lane_down rather than from
  // lane_down_next, because the path from the lane resets of the far slices
  // through lane_down_next and the 40-input OR misses the core clock.
  logic [39:0] lane_down_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      lane_down <= '0;
      lane_down_before <= '0;
      lane_down_event <= 1'b0;
    end else begin
      live <= live_next;
      lane_down <= lane_down_next;
      lane_down_before <= lane_down;
      lane_down_event <= |(lane_down & ~lane_down_before);
    end
  end

  always_comb begin
    channel_down = '0;
    for (int s = 0; s < 8; s++) begin
      channel_down = channel_down | lane_down[5*s +: 5];
    end
  end

  assign retraining = full_training ? 5'h1F : retrain_group;

  // Training failures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_fail <= 1'b0;
      train_fail_event <= 1'b0;
    end else begin
      train_fail_event <= full_fail || channel_fail || downstream_fail;
      if (full_fail || channel_fail || downstream_fail) begin
        train_fail <= 1'b1;
      end else if (full_done || channel_joined || downstream_done) begin
        train_fail <= 1'b0;
      end
    end
  end

endmodule
