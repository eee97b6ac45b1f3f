// Request and command framing

module cmd_framing #(
  parameter int RELEASE_SLOTS = 5,
  parameter int MAX_UNRELEASED = 15
) (
  input  logic          clk,
  input  logic          rst_n,

  // cache request, from the input buffer
  input  logic          cache_req_valid,
  output logic          cache_req_ready,
  input  logic          cache_req_write,
  input  logic [31:0]   cache_req_line,
  input  logic [4:0]    cache_req_tag,

  // cache write data handshake, from the input buffer (data goes to the write buffer)
  input  logic          cache_wr_valid,
  output logic          cache_wr_ready,
  input  logic          cache_wr_last,

  // transfers at the cache ports, and when the input buffers may take the next
  input  logic          port_req_valid,
  input  logic          port_req_ready,
  input  logic          port_req_write,
  output logic          port_req_allow,
  input  logic          port_wr_valid,
  input  logic          port_wr_ready,
  input  logic          port_wr_last,
  output logic          port_wr_allow,

  // rebuild sequencer requests and write-back beats
  input  logic          seq_req_valid,
  output logic          seq_req_ready,
  input  logic          seq_req_write,
  input  logic [31:0]   seq_req_line,
  input  logic          seq_req_poison,
  input  logic          seq_beat_valid,
  output logic          seq_beat_ready,
  output logic          cache_write_seen,
  output logic [31:0]   cache_write_line,

  // read return
  output logic          rd_accept,
  output logic [4:0]    rd_accept_tag,
  output logic          rd_accept_seqr,
  input  logic          rrb_release,
  output logic          rd_framed,
  output logic [4:0]    rd_framed_seq,
  input  logic          rd_waiting,
  input  logic [4:0]    rd_waiting_seq,
  output logic          rd_waiting_sent,
  output logic [4:0]    rd_sent_seq,
  input  logic          lost_seq_held,
  input  logic [4:0]    lost_seq,

  // link training
  input  logic          train_align_all,
  input  logic [4:0]    train_align_mask,
  input  logic          train_flush,
  input  logic          hold_writes,
  input  logic          hold_commands,
  input  logic          train_seq_load,
  input  logic          link_up,
  input  logic          tx_rewind,
  input  logic [7:0]    tx_reset,
  input  logic [7:0]    tx_slot,
  output logic [15:0]   slot_count,
  output logic          slot_issue,

  // write buffer
  output logic          wb_beat_write,
  output logic          wb_beat_from_seq,
  output logic [4:0]    wb_beat_line,
  output logic [1:0]    wb_beat_index,
  output logic          wb_fill_req,
  output logic          wb_fill_ahead,
  output logic [4:0]    wb_fill_line,
  output logic          wb_fill_take,
  output logic          wb_fill_flush,
  input  logic          wb_slot_valid,
  input  logic [2047:0] wb_slot_data,

  // downstream slots, slice s on [s] of each field
  output logic [7:0]    wr_valid,
  input  logic [7:0]    wr_ready,
  output logic [23:0]   wr_type,
  output logic [39:0]   wr_seq,
  output logic [2047:0] wr_data,
  output logic [39:0]   wr_align,
  output logic [127:0]  wr_count,
  output logic [7:0]    wr_flush,
  output logic [47:0]   wr_next_seq,
  output logic [7:0]    wr_poison
);

  localparam logic [2:0] SLOT_IDLE    = 3'd0;
  localparam logic [2:0] SLOT_WRITE   = 3'd2;
  localparam logic [2:0] SLOT_COMMAND = 3'd3;
  localparam logic [2:0] SLOT_ALIGN   = 3'd7;
  localparam logic [1:0] OP_READ      = 2'd1;
  localparam logic [1:0] OP_WRITE     = 2'd2;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_READ,
    FRAME_WRITE,
    FRAME_CLOSE
  } frame_t;

  // ------------------------------------------------------------------
  // Pointers shared by the stages
  // Write-buffer lines are allocated, filled, framed, sent and released
  // in one order, so each stage keeps a pointer with a wrap bit.
  logic [5:0]  wb_alloc;
  logic [5:0]  wb_tail;
  logic [5:0]  wb_data;
  logic [5:0]  wb_frame;
  logic [5:0]  wb_built;
  logic [5:0]  wb_fill;
  logic [5:0]  wb_fill_step;
  logic [5:0]  wb_head;

  logic [4:0]  next_seq;
  logic [4:0]  closed_seq;
  logic [4:0]  send_seq;
  logic [4:0]  release_seq;

  // Write-buffer line table
  logic [31:0] line_table [32];
  logic [4:0]  line_seq [32];
  logic [31:0] line_from_seq;
  logic [31:0] line_poison;
  logic [31:0] line_unframed;
  logic [31:0] line_in_group;

  // ------------------------------------------------------------------
  // Request acceptance
  // A cache request takes its line when the port takes it, a cycle or more
  // before the framing accepts it from the input buffer, so that
  // cache_req_ready still falls as soon as either pool is used up. A
  // sequencer request takes its line when it is granted.

  logic        link_seen;
  logic        req_ready_q;
  logic        seq_grant_q;
  logic        seq_turn;
  logic [5:0]  rr_used;
  logic [1:0]  held_writes;
  logic [1:0]  held_reads;

  logic        accept_cache;
  logic        accept_seq;
  logic        accept;
  logic        accept_write;
  logic        port_write;
  logic        port_read;
  logic [5:0]  wb_used;
  logic [5:0]  wb_taken;
  logic [5:0]  rr_taken;
  logic [3:1]  wb_room;
  logic [3:1]  rr_room;
  logic        seq_turn_next;
  logic        seq_asks;
  logic        seq_asks_write;
  logic        seq_asks_read;
  logic        seq_pool_next;
  logic        seq_grant_next;
  logic        wb_open;
  logic        rr_open;

  assign accept_cache = cache_req_valid && req_ready_q;
  assign accept_seq = seq_req_valid && seq_grant_q;
  assign accept = accept_cache || accept_seq;
  assign accept_write = req_ready_q ? cache_req_write : seq_req_write;

  assign port_write = port_req_valid && port_req_ready && port_req_write;
  assign port_read = port_req_valid && port_req_ready && !port_req_write;

  // Count the lines taken before this cycle's port transfer; releases show a cycle later
  assign wb_used = wb_alloc - wb_head;
  assign wb_taken = wb_used + {4'd0, held_writes} + {5'd0, accept_seq && seq_req_write};
  assign rr_taken = rr_used + {4'd0, held_reads} + {5'd0, accept_seq && !seq_req_write};

  // Find room for one, two or three more lines, so that the port transfer only selects
  assign wb_room[1] = wb_taken < 6'd32;
  assign wb_room[2] = wb_taken < 6'd31;
  assign wb_room[3] = wb_taken < 6'd30;
  assign rr_room[1] = rr_taken < 6'd32;
  assign rr_room[2] = rr_taken < 6'd31;
  assign rr_room[3] = rr_taken < 6'd30;

  // Alternate with the cache while both have requests
  assign seq_turn_next = accept_cache || (seq_turn && !accept_seq);
  assign seq_asks = link_seen && seq_req_valid && !accept_seq && (seq_turn_next || !cache_req_valid);
  assign seq_asks_write = seq_asks && seq_req_write;
  assign seq_asks_read = seq_asks && !seq_req_write;

  always_comb begin
    if (seq_req_write) begin
      seq_pool_next = port_write ? wb_room[2] : wb_room[1];
    end else begin
      seq_pool_next = port_read ? rr_room[2] : rr_room[1];
    end
  end

  assign seq_grant_next = seq_asks && seq_pool_next;

  // Open the port only while both pools keep a line beside a sequencer request
  // A sequencer request that its pool refuses leaves that pool full, so the
  // port stays shut either way, and its room need not wait for the grant.
  always_comb begin
    case ({port_write, seq_asks_write})
      2'b00: wb_open = wb_room[1];
      2'b11: wb_open = wb_room[3];
      default: wb_open = wb_room[2];
    endcase
    case ({port_read, seq_asks_read})
      2'b00: rr_open = rr_room[1];
      2'b11: rr_open = rr_room[3];
      default: rr_open = rr_room[2];
    endcase
  end

  assign port_req_allow = link_seen && wb_open && rr_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
      req_ready_q <= 1'b0;
      seq_grant_q <= 1'b0;
      seq_turn <= 1'b0;
      wb_alloc <= '0;
      rr_used <= '0;
      held_writes <= '0;
      held_reads <= '0;
    end else begin
      link_seen <= link_seen || link_up;
      req_ready_q <= link_seen && !seq_grant_next;
      seq_grant_q <= seq_grant_next;
      seq_turn <= seq_turn_next;
      if (accept && accept_write) begin
        wb_alloc <= wb_alloc + 6'd1;
      end
      rr_used <= rr_used + {5'd0, accept && !accept_write} - {5'd0, rrb_release};
      held_writes <= held_writes + {1'b0, port_write} - {1'b0, accept_cache && cache_req_write};
      held_reads <= held_reads + {1'b0, port_read} - {1'b0, accept_cache && !cache_req_write};
    end
  end

  assign cache_req_ready = req_ready_q;
  assign seq_req_ready = seq_grant_q;

  // Open the write-data port only while a write taken at the port owes data
  logic [5:0]  owed_lines;
  logic [5:0]  owed_next;
  logic        owed_many;
  logic        port_line_in;

  assign port_line_in = port_wr_valid && port_wr_ready && port_wr_last;
  assign owed_many = owed_lines > 6'd1;

  always_comb begin
    case ({port_write, port_line_in})
      2'b10: owed_next = owed_lines + 6'd1;
      2'b01: owed_next = owed_lines - 6'd1;
      default: owed_next = owed_lines;
    endcase
    case ({port_write, port_line_in})
      2'b10: port_wr_allow = 1'b1;
      2'b01: port_wr_allow = owed_many;
      default: port_wr_allow = owed_lines != 6'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_lines <= '0;
    end else begin
      owed_lines <= owed_next;
    end
  end

  // Register the accepted request
  logic        acc_valid;
  logic        acc_write;
  logic        acc_seqr;
  logic        acc_poison;
  logic [31:0] acc_line;
  logic [4:0]  acc_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_seqr <= 1'b0;
      acc_poison <= 1'b0;
      acc_line <= '0;
      acc_tag <= '0;
    end else begin
      acc_valid <= accept;
      acc_write <= accept_write;
      acc_seqr <= !req_ready_q;
      acc_poison <= !req_ready_q && seq_req_poison;
      if (accept) begin
        acc_line <= req_ready_q ? cache_req_line : seq_req_line;
        acc_tag <= cache_req_tag;
      end
    end
  end

  assign rd_accept = acc_valid && !acc_write;
  assign rd_accept_tag = acc_tag;
  assign rd_accept_seqr = acc_seqr;
  assign cache_write_seen = acc_valid && acc_write && !acc_seqr;
  assign cache_write_line = acc_line;

  // Enter writes into the line table and reads into the read queue
  logic [31:0] rq_line [32];
  logic [5:0]  rq_before [32];
  logic [5:0]  rq_head;
  logic [5:0]  rq_tail;
  logic        acc_alloc;

  assign acc_alloc = acc_valid && acc_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_tail <= '0;
      rq_tail <= '0;
      line_from_seq <= '0;
      line_poison <= '0;
      for (int i = 0; i < 32; i++) begin
        line_table[i] <= '0;
        rq_line[i] <= '0;
        rq_before[i] <= '0;
      end
    end else if (acc_valid) begin
      if (acc_write) begin
        line_table[wb_tail[4:0]] <= acc_line;
        line_from_seq[wb_tail[4:0]] <= acc_seqr;
        line_poison[wb_tail[4:0]] <= acc_poison;
        wb_tail <= wb_tail + 6'd1;
      end else begin
        rq_line[rq_tail[4:0]] <= acc_line;
        rq_before[rq_tail[4:0]] <= wb_tail;
        rq_tail <= rq_tail + 6'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write data, in the order of the write requests

  logic        cache_wr_ready_q;
  logic        seq_beat_ready_q;
  logic [1:0]  beat_count;
  logic        beat_cache;
  logic        beat_seq;
  logic        line_end;
  logic [5:0]  tail_next;
  logic [5:0]  data_step;
  logic        stay_exists;
  logic        stay_from_seq;
  logic        step_exists;
  logic        step_from_seq;

  assign beat_cache = cache_wr_valid && cache_wr_ready_q;
  assign beat_seq = seq_beat_valid && seq_beat_ready_q;
  assign line_end = beat_cache ? cache_wr_last : (beat_seq && (beat_count == 2'd3));

  // Look ahead at the head line and the one after it
  assign tail_next = wb_tail + {5'd0, acc_alloc};
  assign data_step = wb_data + 6'd1;
  assign stay_exists = wb_data != tail_next;
  assign stay_from_seq = (wb_data == wb_tail) ? acc_seqr : line_from_seq[wb_data[4:0]];
  assign step_exists = data_step != tail_next;
  assign step_from_seq = (data_step == wb_tail) ? acc_seqr : line_from_seq[data_step[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_data <= '0;
      beat_count <= '0;
      cache_wr_ready_q <= 1'b0;
      seq_beat_ready_q <= 1'b0;
    end else begin
      if (beat_cache || beat_seq) begin
        if (line_end) begin
          beat_count <= '0;
          wb_data <= data_step;
        end else begin
          beat_count <= beat_count + 2'd1;
        end
      end
      if ((beat_cache || beat_seq) && line_end) begin
        cache_wr_ready_q <= step_exists && !step_from_seq;
        seq_beat_ready_q <= step_exists && step_from_seq;
      end else begin
        cache_wr_ready_q <= stay_exists && !stay_from_seq;
        seq_beat_ready_q <= stay_exists && stay_from_seq;
      end
    end
  end

  assign cache_wr_ready = cache_wr_ready_q;
  assign seq_beat_ready = seq_beat_ready_q;
  assign wb_beat_write = beat_cache || beat_seq;
  assign wb_beat_from_seq = seq_beat_ready_q;
  assign wb_beat_line = wb_data[4:0];
  assign wb_beat_index = beat_count;

  // ------------------------------------------------------------------
  // Framing: sequence numbers and command groups
  // A read passes earlier writes only while the oldest write waits for its
  // data or for hold_writes, and never a write to its own line. Writes never
  // pass reads. Each decision is registered and carried out a cycle later.

  logic        cmd_write [16];
  logic [31:0] cmd_line [16];
  logic [15:0] cmd_last;

  logic [31:0] head_match;
  logic        head_match_valid;
  logic [5:0]  head_match_ptr;
  logic [31:0] head_line;
  logic [5:0]  head_before;
  logic        rq_nonempty;

  assign rq_nonempty = rq_head != rq_tail;
  assign head_line = rq_line[rq_head[4:0]];
  assign head_before = rq_before[rq_head[4:0]];

  // Compare the head read with every write-buffer line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_match <= '0;
      head_match_valid <= 1'b0;
      head_match_ptr <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        head_match[i] <= line_table[i] == head_line;
      end
      head_match_valid <= rq_nonempty;
      head_match_ptr <= rq_head;
    end
  end

  logic        frame_exec;
  frame_t      frame_op;
  logic [3:0]  open_count;
  logic        group_due;
  logic [4:0]  unreleased;
  logic        room;
  logic        read_fresh;
  logic        read_oldest;
  logic        write_ready;
  logic        read_depends;
  logic        read_conflict;
  frame_t      frame_pick;

  // Keep the oldest unanswered read's sequence number unique. An answer is
  // taken by its number alone, so a newer command with the same number
  // could answer a read whose own answer was lost. The number of a read
  // given up at the timeout is held back as well, while its late answer
  // can still arrive.
  assign unreleased = next_seq - release_seq;
  assign room = (unreleased < 5'(MAX_UNRELEASED)) && !hold_commands && !(rd_waiting && (next_seq == rd_waiting_seq))
                && !(lost_seq_held && (next_seq == lost_seq));
  assign read_fresh = rq_nonempty && head_match_valid && (head_match_ptr == rq_head);
  assign read_oldest = rq_nonempty && (head_before == wb_frame);
  assign write_ready = (wb_frame != wb_tail) && (wb_frame != wb_data) && !hold_writes;
  assign read_depends = |(head_match & line_unframed);
  assign read_conflict = |(head_match & line_in_group);

  always_comb begin
    frame_pick = FRAME_NONE;
    if (room && read_oldest && read_fresh) begin
      frame_pick = read_conflict ? FRAME_CLOSE : FRAME_READ;
    end else if (room && !read_oldest && write_ready) begin
      frame_pick = FRAME_WRITE;
    end else if (room && !read_oldest && read_fresh && !read_depends) begin
      frame_pick = read_conflict ? FRAME_CLOSE : FRAME_READ;
    end else if ((open_count != 4'd0) && group_due) begin
      frame_pick = FRAME_CLOSE;
    end
  end

  logic        frame_full;
  logic [3:0]  next_index;
  logic [3:0]  prev_index;

  assign frame_full = open_count == 4'd7;
  assign next_index = next_seq[3:0];
  assign prev_index = next_index - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_exec <= 1'b0;
      frame_op <= FRAME_NONE;
      open_count <= '0;
      next_seq <= '0;
      closed_seq <= '0;
      wb_frame <= '0;
      rq_head <= '0;
      line_unframed <= '0;
      line_in_group <= '0;
      cmd_last <= '0;
      for (int i = 0; i < 16; i++) begin
        cmd_write[i] <= 1'b0;
        cmd_line[i] <= '0;
      end
      for (int i = 0; i < 32; i++) begin
        line_seq[i] <= '0;
      end
    end else begin
      // Mark new lines unframed
      if (acc_alloc) begin
        line_unframed[wb_tail[4:0]] <= 1'b1;
      end

      // Decide, then carry out
      if (!frame_exec) begin
        frame_op <= frame_pick;
        frame_exec <= frame_pick != FRAME_NONE;
      end else begin
        frame_exec <= 1'b0;
        case (frame_op)
          FRAME_READ, FRAME_WRITE: begin
            cmd_write[next_index] <= frame_op == FRAME_WRITE;
            cmd_line[next_index] <= (frame_op == FRAME_WRITE) ? line_table[wb_frame[4:0]] : head_line;
            cmd_last[next_index] <= frame_full;
            next_seq <= next_seq + 5'd1;
            if (frame_op == FRAME_WRITE) begin
              line_unframed[wb_frame[4:0]] <= 1'b0;
              line_seq[wb_frame[4:0]] <= next_seq;
              wb_frame <= wb_frame + 6'd1;
            end else begin
              rq_head <= rq_head + 6'd1;
            end
            if (frame_full) begin
              open_count <= '0;
              closed_seq <= next_seq + 5'd1;
              line_in_group <= '0;
            end else begin
              open_count <= open_count + 4'd1;
              if (frame_op == FRAME_WRITE) begin
                line_in_group[wb_frame[4:0]] <= 1'b1;
              end
            end
          end
          FRAME_CLOSE: begin
            cmd_last[prev_index] <= 1'b1;
            closed_seq <= next_seq;
            open_count <= '0;
            line_in_group <= '0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign rd_framed = frame_exec && (frame_op == FRAME_READ);
  assign rd_framed_seq = next_seq;

  // ------------------------------------------------------------------
  // Group builder: one command a cycle from the table into the group
  // register, from send_seq up to the last command framed
  // Each position holds {op, sequence number, line}, and the zero bits
  // [56:32] of the command are added where the slot is built. A group is
  // complete at a command marked last, or once the commands built are all
  // of a group that a close ended.

  logic [38:0] group_cmd [8];
  logic        group_valid;
  logic [2:0]  group_pos;
  logic [3:0]  group_writes;
  logic [3:0]  group_size;
  logic [3:0]  group_write_total;
  logic [4:0]  group_end_seq;
  logic [4:0]  group_first_seq;
  logic [4:0]  chip_next_seq;
  logic [5:0]  group_end_wb;
  logic        rewind;
  logic        build_step;
  logic        build_end;
  logic [3:0]  send_index;
  logic [3:0]  build_writes;

  assign rewind = tx_rewind;
  assign send_index = send_seq[3:0];
  assign build_end = !group_valid && (group_pos != 3'd0) && (send_seq == closed_seq);
  assign build_step = !group_valid && (send_seq != next_seq);
  assign build_writes = group_writes + {3'd0, cmd_write[send_index]};
  assign group_first_seq = group_cmd[0][36:32];

  // Slot issue, defined with the schedule below
  logic        issue;
  logic        issue_command;
  logic        issue_write;
  logic [3:0]  writes_left;

  // Close the open group once every command framed is built and at most one
  // WRITE slot of the group before it is left. Until then the group cannot be
  // sent anyway, and commands framed meanwhile join it.
  assign group_due = !group_valid && (send_seq == next_seq) && (writes_left <= 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pos <= '0;
      group_writes <= '0;
      group_size <= '0;
      group_write_total <= '0;
      group_end_seq <= '0;
      group_end_wb <= '0;
      send_seq <= '0;
      wb_built <= '0;
      for (int p = 0; p < 8; p++) begin
        group_cmd[p] <= '0;
      end
    end else if (rewind) begin
      group_valid <= 1'b0;
      group_pos <= '0;
      group_writes <= '0;
      send_seq <= release_seq;
      wb_built <= wb_head;
    end else if (issue_command) begin
      group_valid <= 1'b0;
    end else if (build_end) begin
      group_valid <= 1'b1;
      group_pos <= '0;
      group_writes <= '0;
      group_size <= {1'b0, group_pos};
      group_write_total <= group_writes;
      group_end_seq <= send_seq;
      group_end_wb <= wb_built + {2'd0, group_writes};
      wb_built <= wb_built + {2'd0, group_writes};
    end else if (build_step) begin
      // Clear the unused positions to NOP with the first command
      if (group_pos == 3'd0) begin
        for (int p = 1; p < 8; p++) begin
          group_cmd[p] <= '0;
        end
      end
      group_cmd[group_pos] <= {cmd_write[send_index] ? OP_WRITE : OP_READ, send_seq, cmd_line[send_index]};
      send_seq <= send_seq + 5'd1;
      if (cmd_last[send_index]) begin
        group_valid <= 1'b1;
        group_pos <= '0;
        group_writes <= '0;
        group_size <= {1'b0, group_pos} + 4'd1;
        group_write_total <= build_writes;
        group_end_seq <= send_seq + 5'd1;
        group_end_wb <= wb_built + {2'd0, build_writes};
        wb_built <= wb_built + {2'd0, build_writes};
      end else begin
        group_pos <= group_pos + 3'd1;
        group_writes <= build_writes;
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot schedule
  // A slot leaves whenever every slice that takes slots is ready. The group
  // goes out as a COMMAND slot, then its WRITE slots from the write buffer in
  // command order, and IDLE fills any gap. Per-channel ALIGN rides on live
  // slots, but no write command or write data goes out while a channel
  // retrains, so the retraining chip never misses a write. While tx_rewind
  // is held the slices that take slots get IDLE, so that their lanes keep
  // sending valid frames.

  logic [4:0]  retrain_sent;
  logic [5:0]  retrain_total;
  logic        retraining_any;
  logic        present_command;
  logic        present_write;
  logic [2:0]  slot_type;

  assign retraining_any = train_align_mask != 5'd0;
  assign retrain_total = {1'b0, retrain_sent} + {2'd0, group_size};

  // Limit the commands that a retraining chip misses, so that its expected
  // sequence number is still within the repeat window when it rejoins
  assign present_command = !train_align_all && (writes_left == 4'd0) && group_valid
                           && (!retraining_any || ((group_write_total == 4'd0) && (retrain_total <= 6'd15)));
  assign present_write = !train_align_all && (writes_left != 4'd0) && wb_slot_valid
                         && !retraining_any;

  always_comb begin
    if (train_align_all) begin
      slot_type = rewind ? SLOT_IDLE : SLOT_ALIGN;
    end else if (present_command) begin
      slot_type = SLOT_COMMAND;
    end else if (present_write) begin
      slot_type = SLOT_WRITE;
    end else begin
      slot_type = SLOT_IDLE;
    end
  end

  // Register the slices' ready and transmit resets at the top, to cut the
  // paths across the die. Ready still reads 1 here in the two cycles after
  // an issue, because the slice sees the transfer a cycle late, so skip
  // those two cycles.
  logic [7:0]  ready_q;
  logic [1:0]  issue_prev;
  logic [7:0]  tx_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      issue_prev <= '0;
      tx_reset_q <= '0;
    end else begin
      ready_q <= wr_ready;
      issue_prev <= {issue_prev[0], issue};
      tx_reset_q <= tx_reset;
    end
  end

  // Leave out the slices whose transmit FIFOs were reset
  // A reset FIFO must start again on an ALIGN frame, so its slice takes no
  // slot from its transmit reset until the first slot after tx_rewind. That
  // slot restarts it with an ALIGN frame whose count names a slot
  // RESTART_LEAD slots later, because the other FIFOs hold about two slots
  // ahead of their output and a FIFO started from empty would get the frame
  // of this slot too late for its turn. The slice then sits out the slots up
  // to the one it already holds. Where every slice was held, the slot's own
  // count is sent, as the count already leads.
  // Every FIFO starts on an ALIGN frame after core_rst_n as well, so every
  // slice starts held.
  localparam int RESTART_LEAD = 3;

  logic [7:0]  held;
  logic [7:0]  leading;
  logic [1:0]  lead_left;
  logic [7:0]  lead_pick;
  logic [15:0] lead_count;
  logic        all_held;
  logic        restart;
  logic [7:0]  lead_slices;
  logic [7:0]  left_out;
  logic        hold_all;

  assign all_held = &held;
  assign hold_all = rewind && all_held;
  assign restart = !rewind && (held != 8'd0);
  assign lead_slices = restart ? lead_pick : 8'd0;
  assign left_out = (rewind ? held : 8'd0) | leading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '1;
      leading <= '0;
      lead_left <= '0;
    end else if (rewind) begin
      held <= held | tx_reset_q | leading;
      leading <= '0;
      lead_left <= '0;
    end else if (issue && restart) begin
      held <= '0;
      leading <= lead_slices;
      lead_left <= (lead_slices != 8'd0) ? 2'(RESTART_LEAD) : 2'd0;
    end else if (issue && (lead_left != 2'd0)) begin
      lead_left <= lead_left - 2'd1;
      if (lead_left == 2'd1) begin
        leading <= '0;
      end
    end
  end

  // Take the lead and its count a cycle early, off the path to the slices
  // A held slice is offered nothing and its set is fixed once tx_rewind
  // ends, and while a slice can be led, slot_count moves only on an issue,
  // because hold ticks need every slice held, and issues are three cycles
  // apart.
  always_ff @(posedge clk) begin
    lead_pick <= all_held ? 8'd0 : held;
    lead_count <= slot_count + 16'(RESTART_LEAD);
  end

  // Time a restart of every slice on the slot timing that the slices kept
  // After a core reset or a transmit reset of every slice, one slot restarts
  // every FIFO. A FIFO that kept its timing sends its ALIGN frame in the slot
  // that the count names, and one that lost it takes the slot from the
  // frame's arrival, as if the frame came RESTART_LEAD slots ahead of its
  // turn. Sent at once, the frame could reach kept FIFOs just after their
  // start point and wait a cycle of 8 slots in some slices only. So the slot
  // leaves a set time after a slice marks slot 0 of its kept timing, chosen
  // by the count, and reaches every FIFO RESTART_LEAD slots before its turn.
  // With no mark in 48 cycles, more than 8 slots, no slice kept its timing
  // and the slot leaves at once.
  localparam int MARK_WAIT = 48;
  localparam int MARK_LATENCY = 13;

  logic [7:0] tx_slot_q;
  logic [7:0] tx_slot_last;
  logic       restart_all;
  logic       mark_seen;
  logic [5:0] mark_count;
  logic [5:0] restart_delay;
  logic       restart_go;

  // Core cycles from a mark to the slot that reaches the FIFOs on time
  function automatic logic [5:0] mark_delay(input logic [2:0] count);
    int words;
    int cycles;
    words = 5 * int'(3'(count - 3'(RESTART_LEAD))) + 1;
    cycles = (9 * words + 4) / 8 - MARK_LATENCY;
    if (cycles < 0) cycles = cycles + 45;
    return 6'(cycles);
  endfunction

  assign restart_all = restart && all_held;
  assign restart_delay = mark_delay(slot_count[2:0]);
  assign restart_go = mark_seen ? (mark_count >= restart_delay) : (mark_count >= 6'(MARK_WAIT));

  always_ff @(posedge clk) begin
    tx_slot_q <= tx_slot;
    tx_slot_last <= tx_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !restart_all) begin
      mark_seen <= 1'b0;
      mark_count <= '0;
    end else if (!mark_seen && (tx_slot_q != tx_slot_last)) begin
      mark_seen <= 1'b1;
      mark_count <= '0;
    end else if (mark_count != 6'h3F) begin
      mark_count <= mark_count + 6'd1;
    end
  end

  assign issue = &(ready_q | left_out) && !hold_all && (issue_prev == 2'b00) && !(restart_all && !restart_go);
  assign issue_command = issue && present_command && !rewind;
  assign issue_write = issue && present_write && !rewind;

  // Keep the slot count at the pace of the slots while every slice is held
  // Once every slice has been in transmit reset, no slot is issued until
  // tx_rewind ends, and the FIFOs run empty. A slot lasts five transmit
  // words, 45/8 core cycles, so the count goes on as if the held slots had
  // been sent, and each FIFO sends the next ALIGN slot in the slot that its
  // count names. The first tick adds HOLD_LEAD slots, so that this ALIGN slot
  // reaches every FIFO more than a slot ahead of its turn and none of them
  // misses it.
  localparam int HOLD_LEAD = 3;

  logic [5:0] hold_phase;
  logic       hold_ticked;
  logic       hold_tick;

  assign hold_tick = hold_all && (hold_phase >= 6'd37);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_phase <= '0;
      hold_ticked <= 1'b0;
    end else if (!hold_all) begin
      hold_phase <= '0;
      hold_ticked <= 1'b0;
    end else if (hold_tick) begin
      hold_phase <= hold_phase - 6'd37;
      hold_ticked <= 1'b1;
    end else begin
      hold_phase <= hold_phase + 6'd8;
    end
  end

  // Release pipeline
  // A slot counts as sent once RELEASE_SLOTS further slots have been issued
  // with no tx_rewind in between. A slice is ready for slot n + 4 only once
  // slot n + 2 is in its 8-word transmit FIFO, so slot n has left every FIFO
  // when slot n + 4 is issued. A transmit reset takes its slice's ready away
  // at the next edge and reaches tx_rewind within four core cycles, so a
  // reset that cuts slot n rewinds before slot n + 5 is issued. The pipeline
  // stays empty through the IDLE slots issued while tx_rewind is held. A
  // longer wait holds up the framing at the limit of unreleased commands and
  // costs write rate. Release is per group, once its last slot is sent, so
  // that a resend never starts at a WRITE slot.
  logic              release_push;
  logic [4:0]        release_push_seq;
  logic [5:0]        release_push_wb;
  logic [4:0]        current_end_seq;
  logic [5:0]        current_end_wb;
  logic [RELEASE_SLOTS-1:0] pipe_valid;
  logic [4:0]        pipe_seq [RELEASE_SLOTS];
  logic [5:0]        pipe_wb [RELEASE_SLOTS];

  always_comb begin
    release_push = 1'b0;
    release_push_seq = group_end_seq;
    release_push_wb = group_end_wb;
    if (issue_command && (group_write_total == 4'd0)) begin
      release_push = 1'b1;
    end else if (issue_write && (writes_left == 4'd1)) begin
      release_push = 1'b1;
      release_push_seq = current_end_seq;
      release_push_wb = current_end_wb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_left <= '0;
      current_end_seq <= '0;
      current_end_wb <= '0;
      retrain_sent <= '0;
      wb_fill <= '0;
      wb_fill_step <= 6'd1;
      wb_head <= '0;
      release_seq <= '0;
      slot_count <= '0;
      pipe_valid <= '0;
      for (int k = 0; k < RELEASE_SLOTS; k++) begin
        pipe_seq[k] <= '0;
        pipe_wb[k] <= '0;
      end
    end else begin
      if (issue) begin
        slot_count <= slot_count + 16'd1;
      end else if (hold_tick) begin
        slot_count <= slot_count + (hold_ticked ? 16'd1 : 16'(1 + HOLD_LEAD));
      end

      if (!retraining_any) begin
        retrain_sent <= '0;
      end else if (issue_command) begin
        retrain_sent <= retrain_total[4:0];
      end

      if (rewind) begin
        writes_left <= '0;
        wb_fill <= wb_head;
        wb_fill_step <= wb_head + 6'd1;
        pipe_valid <= '0;
      end else begin
        if (issue_command) begin
          writes_left <= group_write_total;
          current_end_seq <= group_end_seq;
          current_end_wb <= group_end_wb;
        end else if (issue_write) begin
          writes_left <= writes_left - 4'd1;
          wb_fill <= wb_fill + 6'd1;
          wb_fill_step <= wb_fill_step + 6'd1;
        end

        if (issue) begin
          pipe_valid <= {pipe_valid[RELEASE_SLOTS-2:0], release_push};
          pipe_seq[0] <= release_push_seq;
          pipe_wb[0] <= release_push_wb;
          for (int k = 1; k < RELEASE_SLOTS; k++) begin
            pipe_seq[k] <= pipe_seq[k-1];
            pipe_wb[k] <= pipe_wb[k-1];
          end
          if (pipe_valid[RELEASE_SLOTS-1]) begin
            release_seq <= pipe_seq[RELEASE_SLOTS-1];
            wb_head <= pipe_wb[RELEASE_SLOTS-1];
          end
        end
      end
    end
  end

  assign slot_issue = issue;

  // Track the sequence number after the last command sent
  // A resend after a transmit reset starts at release_seq, so the commands
  // from there on count as unsent until they go out again.
  logic [4:0] sent_seq;
  logic [4:0] waiting_sent_ahead;
  logic [4:0] waiting_framed_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_seq <= '0;
    end else if (rewind) begin
      sent_seq <= release_seq;
    end else if (issue_command) begin
      sent_seq <= group_end_seq;
    end
  end

  // Track the number after the last command ever sent, for the answer rules
  // A resend after a transmit reset goes back at most 15 commands, while a
  // new group moves on by 1 to 8, so only a group ahead moves this number.
  // The chips may answer a cut read before its resend, so it stays sent.
  logic [4:0] issued_ahead;

  assign issued_ahead = group_end_seq - rd_sent_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sent_seq <= '0;
    end else if (issue_command && (issued_ahead != 5'd0) && (issued_ahead <= 5'd16)) begin
      rd_sent_seq <= group_end_seq;
    end
  end

  // Tell the read return once the oldest unanswered read's command is out
  // Its number lies behind next_seq by 1 to 32. At 32, next_seq equals it, and
  // the 31 commands framed after it have released it.
  assign waiting_sent_ahead = sent_seq - rd_waiting_seq;
  assign waiting_framed_ahead = next_seq - rd_waiting_seq;
  assign rd_waiting_sent = (waiting_framed_ahead == 5'd0)
                           || ((waiting_sent_ahead != 5'd0) && (waiting_sent_ahead <= waiting_framed_ahead));

  // Write-buffer read-out for the next WRITE slot
  assign wb_fill_req = wb_fill != wb_built;
  assign wb_fill_ahead = wb_fill_step != wb_built;
  assign wb_fill_line = wb_fill[4:0];
  assign wb_fill_take = issue_write;
  assign wb_fill_flush = rewind;

  // Sequence number that the chips receive next, for ALIGN frames
  always_comb begin
    if (issue_command) begin
      chip_next_seq = group_end_seq;
    end else if (group_valid || (group_pos != 3'd0)) begin
      chip_next_seq = group_first_seq;
    end else begin
      chip_next_seq = send_seq;
    end
  end

  // Slot fields to every slice
  logic [4:0] write_seq;
  logic       write_poison;

  assign write_seq = line_seq[wb_fill[4:0]];
  assign write_poison = line_poison[wb_fill[4:0]];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      wr_valid[s] = issue && !left_out[s];
      // ALIGN is type 7, so the OR makes a led slice's slot ALIGN
      wr_type[3*s +: 3] = slot_type | {3{lead_slices[s]}};
      wr_align[5*s +: 5] = rewind ? 5'h00 : (train_align_all ? 5'h1F : train_align_mask);
      wr_count[16*s +: 16] = lead_slices[s] ? lead_count : slot_count;
      wr_flush[s] = train_flush;
      wr_next_seq[6*s +: 6] = {chip_next_seq, train_seq_load};
      wr_poison[s] = present_write && write_poison;
      if (present_command) begin
        wr_seq[5*s +: 5] = group_cmd[s][36:32];
        wr_data[256*s +: 256] = {192'd0, group_cmd[s][38:32], 25'd0, group_cmd[s][31:0]};
      end else if (present_write) begin
        wr_seq[5*s +: 5] = write_seq;
        wr_data[256*s +: 256] = wb_slot_data[256*s +: 256];
      end else begin
        wr_seq[5*s +: 5] = '0;
        wr_data[256*s +: 256] = '0;
      end
    end
  end

endmodule
