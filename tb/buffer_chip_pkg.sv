// Buffer chip behaviour

`timescale 1ns/1ps

package buffer_chip_pkg;
  import raim_pkg::*;

  localparam int KIND_NONE  = 0;
  localparam int KIND_ALIGN = 1;
  localparam int KIND_DATA  = 2;

  // Own upstream slot boundary of each chip, in words after the start of the downstream slot it
  // receives. A chip places it at the first slot after the epoch changes, and -1 keeps the shared count.
  int          up_boundary_words [5] = '{-1, -1, -1, -1, -1};
  int          up_boundary_epoch = 0;

  // Non-ALIGN slots that some lane cut while another lane carried IDLE
  int          chip_cut_slots [5] = '{0, 0, 0, 0, 0};

  // Permissive chips store a slot that arrives with no WRITE slot due, if two or more of its
  // frames name K(WRITE, q), into the line of the last write command of sequence number q
  bit          permissive_writes = 1'b0;

  // Permissive chips keep the line of each sequence number's last write command through a flush,
  // so that every core reset meets chips that know a line for every number
  bit          permissive_keep_lines = 1'b0;
  int          chip_stray_writes [5] = '{0, 0, 0, 0, 0};

  // Model of each channel's chip, for checks of its stored lines
  typedef class chip_model;
  chip_model   chips [5];

  class chip_model;

    typedef struct {
      logic [4:0]   seq;
      logic [31:0]  line;
      logic [575:0] codewords;
      logic [15:0]  earliest;
      bit           idle;
    } answer_t;

    typedef struct {
      logic [4:0]  seq;
      logic [31:0] line;
      bit          repeated;
    } write_t;

    // Mode change that takes effect at an upstream count
    typedef struct packed {
      logic [15:0] count;
      logic        align;
      logic        error;
    } mode_change_t;

    // Downstream lane receivers
    logic [15:0] history [8][3];
    bit          lane_locked [8];
    int          position [8];
    bit          frame_align [8];
    logic [79:0] raw_frame [8];
    logic [22:0] rx_state [8];
    logic [15:0] lane_count [8];

    // Frames by slot count
    logic [79:0] ring_frame [8][64];
    logic [15:0] ring_tag [8][64];
    bit          ring_valid [8][64];
    bit          ring_align [8][64];
    bit          ring_flush [8][64];
    logic [15:0] latest [8];
    bit          has_latest [8];

    // Chip state
    bit          chip_locked;
    bit          ever_locked;
    logic [15:0] next_slot;
    logic [15:0] last_processed;
    bit          processed_any;
    bit          align_mode;
    bit          error_mode;
    mode_change_t mode_changes [$];
    bit          noted_align;
    bit          noted_error;
    bit          up_align;
    bit          up_error;
    logic [4:0]  expected_seq;
    answer_t     answers [$];
    write_t      writes [$];
    logic [575:0] memory [logic [31:0]];
    bit          wiped;
    logic [31:0] write_line [32];
    bit          write_known [32];
    bit          edits_taken [int];

    // Upstream slots by upstream slot index
    int          gen_tag [64];
    int          gen_kind [64];
    bit          gen_answer [64];
    logic [31:0] gen_line [64];
    logic [79:0] gen_frame [64][8];
    int          last_gen;
    bit          gen_any;
    logic [15:0] last_gen_count;

    // Upstream lane transmitters
    int          up_slot [8];
    int          up_kind [8];
    bit          up_answer [8];
    logic [31:0] up_line [8];
    logic [79:0] up_frame [8];
    logic [22:0] tx_state [8];

    // Own upstream boundaries, counted in downstream words of each lane
    int          down_words [8];
    int          ring_start [8][64];
    bit          labels_own;
    int          anchor_epoch;
    int          anchor_word;
    int          anchor_slot;
    logic [15:0] own_offset;

    int c_index;

    function new(int channel_index);
      c_index = channel_index;
      chips[channel_index] = this;
      for (int s = 0; s < 8; s++) begin
        lane_locked[s] = 1'b0;
        position[s] = 0;
        frame_align[s] = 1'b0;
        raw_frame[s] = '0;
        rx_state[s] = '0;
        lane_count[s] = '0;
        latest[s] = '0;
        has_latest[s] = 1'b0;
        up_slot[s] = -1;
        up_kind[s] = KIND_NONE;
        up_answer[s] = 1'b0;
        up_line[s] = '0;
        up_frame[s] = '0;
        tx_state[s] = '0;
        down_words[s] = 0;
        for (int k = 0; k < 3; k++) history[s][k] = '0;
        for (int k = 0; k < 64; k++) begin
          ring_valid[s][k] = 1'b0;
          ring_tag[s][k] = '0;
          ring_frame[s][k] = '0;
          ring_align[s][k] = 1'b0;
          ring_flush[s][k] = 1'b0;
          ring_start[s][k] = 0;
        end
      end
      for (int k = 0; k < 64; k++) begin
        gen_tag[k] = -1;
        gen_kind[k] = KIND_NONE;
        gen_answer[k] = 1'b0;
        gen_line[k] = '0;
      end
      for (int q = 0; q < 32; q++) begin
        write_line[q] = '0;
        write_known[q] = 1'b0;
      end
      chip_locked = 1'b0;
      ever_locked = 1'b0;
      next_slot = '0;
      last_processed = '0;
      processed_any = 1'b0;
      align_mode = 1'b0;
      error_mode = 1'b0;
      noted_align = 1'b0;
      noted_error = 1'b0;
      up_align = 1'b0;
      up_error = 1'b0;
      expected_seq = '0;
      wiped = 1'b0;
      last_gen = -1;
      gen_any = 1'b0;
      last_gen_count = '0;
      labels_own = 1'b0;
      anchor_epoch = 0;
      anchor_word = 0;
      anchor_slot = 0;
      own_offset = '0;
    endfunction

    function void report(string message);
      $display("BENCH FAIL: chip %0d at %0t ns: %s", c_index, $time, message);
      chip_failures++;
    endfunction

    // Stored codewords of a line
    function logic [575:0] stored_line(logic [31:0] line);
      logic [575:0] value;
      logic [2047:0] contents;
      if (memory.exists(line)) return memory[line];
      contents = initial_line(line);
      for (int s = 0; s < 8; s++) begin
        if (wiped)
          value[72*s +: 72] = encode(~lane_word(contents, c_index, s));
        else
          value[72*s +: 72] = encode(lane_word(contents, c_index, s));
      end
      return value;
    endfunction

    // Apply edits of stored lines from the testbench
    // Take the channel's queue whole and empty it, because the simulator's delete of one element
    // of an array of queues indexed by a variable empties that queue, and pop_front returned zeros
    function void apply_edits();
      memory_edit_t edits [$];
      memory_edit_t edit;
      logic [575:0] value;
      edits = chip_edits[c_index];
      chip_edits[c_index] = {};
      foreach (edits[k]) begin
        edit = edits[k];
        if (edit.wipe) begin
          memory.delete();
          wiped = 1'b1;
        end else begin
          value = stored_line(edit.line);
          value[72*int'(edit.lane) +: 72] = value[72*int'(edit.lane) +: 72] ^ edit.mask;
          memory[edit.line] = value;
        end
      end
    endfunction

    function bit lane_has(int s, logic [15:0] count);
      return ring_valid[s][count[5:0]] && ring_tag[s][count[5:0]] == count;
    endfunction

    function bit lane_past(int s, logic [15:0] count);
      logic [15:0] distance;
      distance = latest[s] - count;
      return has_latest[s] && distance < 16'd32;
    endfunction

    // Upstream count of the slot that is generated now, one slot behind the downstream
    // Set it once for all five chips when they start a training together
    function void set_up_offset(logic [15:0] count);
      int slot_now;
      for (int c = 0; c < 5; c++)
        if ($realtime - align_start_ns[c] > 100.0) return;
      if (up_offset_set && $realtime - up_offset_time < 200.0) return;
      slot_now = $rtoi($realtime / (5.0 * rx_period_ns));
      up_offset = count - 16'd1 - slot_now[15:0];
      up_offset_set = 1'b1;
      up_offset_time = $realtime;
    endfunction

    // Word by which five of the eight lanes have begun a slot, so that one slice's lanes alone
    // cannot move it. It is -1 while fewer lanes hold the slot.
    function int slot_start(logic [15:0] count);
      int starts [$];
      for (int s = 0; s < 8; s++)
        if (lane_has(s, count)) starts.push_back(ring_start[s][count[5:0]]);
      if (starts.size() < 5) return -1;
      starts.sort();
      return starts[4];
    endfunction

    // Place the own boundary in the slot just received, keeping the labels sent so far
    function void anchor(logic [15:0] count);
      int start;
      int slot_now;
      start = slot_start(count);
      if (start < 0) return;
      if (!labels_own) own_offset = up_offset;
      slot_now = $rtoi($realtime / (5.0 * rx_period_ns));
      anchor_word = start + up_boundary_words[c_index];
      anchor_slot = slot_now + int'($signed(16'(count - own_offset - 16'(slot_now))));
      anchor_epoch = up_boundary_epoch;
      labels_own = 1'b1;
    endfunction

    // Label upstream slots with the count of the downstream slot received at the own boundary
    function void relabel(logic [15:0] count);
      int start;
      int boundary;
      start = slot_start(count);
      if (start < 0) return;
      boundary = start + (((anchor_word - start) % 5) + 5) % 5;
      own_offset = count - 16'(anchor_slot + (boundary - anchor_word) / 5);
    endfunction

    // ALIGN slot
    function void align_slot(logic [15:0] count, bit flush, bit seq_load, logic [4:0] load_seq);
      if (!align_mode) begin
        chip_align_episodes[c_index]++;
        align_start_ns[c_index] = $realtime;
        set_up_offset(count);
        if (up_boundary_words[c_index] < 0) labels_own = 1'b0;
      end
      if (labels_own) relabel(count);
      align_mode = 1'b1;
      error_mode = 1'b0;
      if (flush) begin
        chip_dropped_answers[c_index] += answers.size();
        answers.delete();
        writes.delete();
        expected_seq = '0;
        if (!(permissive_writes && permissive_keep_lines))
          for (int q = 0; q < 32; q++) write_known[q] = 1'b0;
        chip_flush_slots[c_index]++;
      end else if (seq_load) begin
        // Sequence load: drop held answers, take the top's next number
        chip_dropped_answers[c_index] += answers.size();
        answers.delete();
        expected_seq = load_seq;
      end
    endfunction

    // COMMAND slot
    function void command_slot(logic [15:0] count, logic [79:0] frames [8], bit ok [8]);
      bit damaged;
      logic [63:0] command;
      logic [1:0] op;
      logic [4:0] seq;
      logic [4:0] distance;
      answer_t answer;
      write_t write_entry;
      logic [15:0] margin;

      foreach (writes[k])
        if (!writes[k].repeated) chip_missing_data[c_index]++;
      writes.delete();

      // A frame that passes its CRC by chance, as garbage can after a
      // transmit reset, still fails its check bits: drop the group then too
      damaged = 1'b0;
      for (int s = 0; s < 8; s++) if (!ok[s] || (syndrome(frames[s][71:0]) != 8'h00)) damaged = 1'b1;
      if (error_mode) begin
        chip_ignored_groups[c_index]++;
        return;
      end
      if (damaged) begin
        error_mode = 1'b1;
        chip_dropped_groups[c_index]++;
        return;
      end

      for (int s = 0; s < 8; s++) begin
        command = frames[s][63:0];
        op = command[63:62];
        seq = command[61:57];
        if (command[56:32] != 25'h0)
          report($sformatf("command of slot %0d lane %0d has non-zero bits [56:32]", count, s));
        if (op == OP_NOP) continue;
        if (op == 2'd3) begin
          report($sformatf("command of slot %0d lane %0d has op 3", count, s));
          continue;
        end
        distance = expected_seq - seq;
        if (distance >= 5'd1 && distance <= 5'd16) begin
          chip_repeats[c_index]++;
          if (op == OP_WRITE) begin
            write_entry.seq = seq;
            write_entry.line = command[31:0];
            write_entry.repeated = 1'b1;
            writes.push_back(write_entry);
            note_write(seq, command[31:0]);
          end
          continue;
        end
        if (seq != expected_seq) chip_seq_gaps[c_index]++;
        expected_seq = seq + 5'd1;
        if (op == OP_READ) begin
          apply_edits();
          answer.seq = seq;
          answer.line = command[31:0];
          answer.codewords = stored_line(command[31:0]);
          answer.earliest = count + 16'd2;
          answer.idle = 1'b0;
          edit_answer(answer);
          answers.push_back(answer);
          chip_reads[c_index]++;
          margin = last_gen_count - answer.earliest;
          if (gen_any && !align_mode && !error_mode && margin < 16'h8000)
            report($sformatf("read of slot %0d found upstream count %0d already sent", count, last_gen_count));
        end else begin
          write_entry.seq = seq;
          write_entry.line = command[31:0];
          write_entry.repeated = 1'b0;
          writes.push_back(write_entry);
          note_write(seq, command[31:0]);
          chip_writes[c_index]++;
        end
      end
    endfunction

    // Delay or blank a read answer on request, each request once in every chip
    function void edit_answer(inout answer_t answer);
      for (int k = 0; k < answer_edits.size(); k++) begin
        if (answer_edits[k].line == answer.line && !edits_taken.exists(k)) begin
          answer.earliest = answer.earliest + answer_edits[k].delay;
          answer.idle = answer_edits[k].idle;
          edits_taken[k] = 1'b1;
          break;
        end
      end
    endfunction

    // Line of the last write command of each sequence number, executed or ignored as a repeat
    function void note_write(logic [4:0] seq, logic [31:0] line);
      write_line[seq] = line;
      write_known[seq] = 1'b1;
    endfunction

    // Store a slot in which two or more frames name K(WRITE, q) as a WRITE slot of command q
    function bit stray_write(logic [79:0] frames [8], bit present [8], logic [7:0] residues [8]);
      bit ok [8];
      int named;
      logic [575:0] value;
      for (int q = 0; q < 32; q++) begin
        if (!write_known[q]) continue;
        named = 0;
        for (int s = 0; s < 8; s++) begin
          ok[s] = present[s] && residues[s] == residue_constant(TYPE_WRITE, 5'(q));
          if (ok[s]) named++;
        end
        if (named < 2) continue;
        apply_edits();
        value = stored_line(write_line[q]);
        for (int s = 0; s < 8; s++)
          value[72*s +: 72] = ok[s] ? frames[s][71:0] : poison(encode(frames[s][63:0]));
        memory[write_line[q]] = value;
        chip_stray_writes[c_index]++;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // WRITE slot, failed frames stored poisoned
    function void write_slot(logic [79:0] frames [8], bit ok [8]);
      write_t head;
      logic [575:0] value;
      head = writes.pop_front();
      apply_edits();
      value = stored_line(head.line);
      for (int s = 0; s < 8; s++) begin
        if (ok[s]) begin
          value[72*s +: 72] = frames[s][71:0];
        end else begin
          value[72*s +: 72] = poison(encode(frames[s][63:0]));
          chip_poisoned[c_index]++;
        end
      end
      memory[head.line] = value;
      chip_write_slots[c_index]++;
    endfunction

    // Upstream slots follow a mode change two counts after its downstream slot, as read answers do,
    // so that every chip changes mode in the same upstream slot whatever its lane timing
    function void note_modes(logic [15:0] count, bit restart);
      mode_change_t change;
      logic [15:0] margin;
      if (restart) begin
        foreach (mode_changes[k]) begin
          up_align = mode_changes[k].align;
          up_error = mode_changes[k].error;
        end
        mode_changes.delete();
      end
      if (align_mode == noted_align && error_mode == noted_error) return;
      change.count = count + 16'd2;
      change.align = align_mode;
      change.error = error_mode;
      mode_changes.push_back(change);
      margin = last_gen_count - change.count;
      if (gen_any && !align_mode && !noted_align && error_mode && margin < 16'h8000)
        report($sformatf("error mode from slot %0d found upstream count %0d already sent", count, last_gen_count));
      noted_align = align_mode;
      noted_error = error_mode;
    endfunction

    function void process_slot(logic [15:0] count);
      bit flush_seen;
      flush_seen = 1'b0;
      for (int s = 0; s < 8; s++)
        if (lane_has(s, count) && ring_align[s][count[5:0]] && ring_flush[s][count[5:0]]) flush_seen = 1'b1;
      if (up_boundary_words[c_index] >= 0 && anchor_epoch != up_boundary_epoch) anchor(count);
      execute_slot(count);
      note_modes(count, flush_seen);
    endfunction

    // Execute one downstream slot
    function void execute_slot(logic [15:0] count);
      logic [79:0] frames [8];
      bit present [8];
      bit command_ok [8];
      bit write_ok [8];
      bit any_align;
      bit any_flush;
      bit any_load;
      logic [4:0] load_seq;
      bit any_command;
      bit any_write;
      int command_frames;
      int write_frames;
      bit any_idle;
      logic [7:0] residues [8];
      logic [7:0] write_residue;

      any_align = 1'b0;
      any_flush = 1'b0;
      any_load = 1'b0;
      load_seq = '0;
      for (int s = 0; s < 8; s++) begin
        present[s] = lane_has(s, count);
        frames[s] = ring_frame[s][count[5:0]];
        if (present[s] && ring_align[s][count[5:0]]) begin
          any_align = 1'b1;
          any_flush |= ring_flush[s][count[5:0]];
          if (frames[s][65]) begin
            any_load = 1'b1;
            load_seq = frames[s][70:66];
          end
        end
      end
      last_processed = count;
      processed_any = 1'b1;
      chip_slots[c_index]++;
      if (any_align) begin
        align_slot(count, any_flush, any_load, load_seq);
        return;
      end
      align_mode = 1'b0;

      // Corrupt a downstream frame on request
      for (int s = 0; s < 8; s++) begin
        if (present[s] && corrupt_read_command[c_index] && corrupt_lane[c_index] == s
            && residue(frames[s]) == residue_constant(TYPE_COMMAND, frames[s][61:57])
            && frames[s][63:62] == OP_READ) begin
          frames[s][0] = ~frames[s][0];
          corrupt_read_command[c_index] = 1'b0;
          chip_corrupted[c_index]++;
        end
        if (present[s] && corrupt_write[c_index] && corrupt_lane[c_index] == s && writes.size() > 0
            && writes[0].line == corrupt_write_line[c_index]
            && residue(frames[s]) == residue_constant(TYPE_WRITE, writes[0].seq)) begin
          frames[s][0] = ~frames[s][0];
          corrupt_write[c_index] = 1'b0;
          chip_corrupted[c_index]++;
          chip_poisoned[c_index]--;
        end
      end

      // Take a COMMAND or WRITE slot only from two or more frames of its type
      any_idle = 1'b0;
      command_frames = 0;
      write_frames = 0;
      write_residue = writes.size() > 0 ? residue_constant(TYPE_WRITE, writes[0].seq) : 8'h00;
      for (int s = 0; s < 8; s++) begin
        residues[s] = residue(frames[s]);
        command_ok[s] = present[s] && residues[s] == residue_constant(TYPE_COMMAND, frames[s][61:57]);
        write_ok[s] = present[s] && writes.size() > 0 && residues[s] == write_residue;
        command_frames += int'(command_ok[s]);
        write_frames += int'(write_ok[s]);
        if (present[s] && residues[s] == 8'h00 && frames[s][71:0] == 72'h0) any_idle = 1'b1;
      end
      any_command = command_frames >= 2;
      any_write = write_frames >= 2;
      if (any_idle) begin
        for (int s = 0; s < 8; s++) begin
          if (!present[s] || residues[s] != 8'h00 || frames[s][71:0] != 72'h0) begin
            chip_cut_slots[c_index]++;
            break;
          end
        end
      end

      // Take a stray WRITE slot on a permissive chip
      if (permissive_writes && writes.size() == 0 && stray_write(frames, present, residues)) return;

      if (any_command) begin
        command_slot(count, frames, command_ok);
      end else if (any_write) begin
        if (!error_mode) write_slot(frames, write_ok);
      end else if (any_idle) begin
        chip_idle_slots[c_index]++;
      end else if (writes.size() > 0 && !error_mode) begin
        write_slot(frames, write_ok);
      end else begin
        error_mode = 1'b1;
        chip_unknown_slots[c_index]++;
      end
    endfunction

    // Take slots in count order once every lane has passed them
    function void try_process(int lane, bit delivered_align, logic [15:0] count);
      bit all_past;
      bit all_align;
      logic [15:0] distance;
      all_past = chip_locked;
      while (all_past) begin
        for (int s = 0; s < 8; s++) all_past &= lane_past(s, next_slot);
        if (all_past) begin
          process_slot(next_slot);
          next_slot = next_slot + 16'd1;
        end
      end

      // Lock again on an ALIGN count seen by all eight lanes
      if (delivered_align) begin
        all_align = 1'b1;
        for (int s = 0; s < 8; s++)
          all_align &= lane_has(s, count) && ring_align[s][count[5:0]];
        distance = count - next_slot;
        if (all_align && (!chip_locked || (!(processed_any && last_processed == count) && distance >= 16'd32))) begin
          chip_locked = 1'b1;
          ever_locked = 1'b1;
          next_slot = count;
          chip_relocks[c_index]++;
          process_slot(next_slot);
          next_slot = next_slot + 16'd1;
        end
      end
    endfunction

    function void deliver(int s, logic [15:0] count, logic [79:0] frame, bit is_align, bit flush);
      ring_frame[s][count[5:0]] = frame;
      ring_tag[s][count[5:0]] = count;
      ring_valid[s][count[5:0]] = 1'b1;
      ring_align[s][count[5:0]] = is_align;
      ring_flush[s][count[5:0]] = flush;
      latest[s] = count;
      has_latest[s] = 1'b1;
      try_process(s, is_align, count);
    endfunction

    // Receive one downstream word
    function void receive_word(int s, logic [15:0] word);
      logic [38:0] step;
      logic [79:0] frame;
      logic [15:0] count;
      bit align_found;

      down_words[s]++;
      align_found = history[s][2] == ALIGN_MARK && history[s][1] == ALIGN_MARK && word == ~history[s][0];
      if (align_found) begin
        raw_frame[s] = {16'h0, word, history[s][0], ALIGN_MARK, ALIGN_MARK};
        frame_align[s] = 1'b1;
        position[s] = 4;
        lane_locked[s] = 1'b1;
      end else if (lane_locked[s]) begin
        raw_frame[s][16*position[s] +: 16] = word;
        if (position[s] == 4) begin
          if (frame_align[s]) begin
            count = raw_frame[s][47:32];
            rx_state[s] = lane_seed(5 * s + c_index);
            lane_count[s] = count + 16'd1;
            ring_start[s][count[5:0]] = down_words[s] - 5;
            deliver(s, count, raw_frame[s], 1'b1, word[0]);
          end else begin
            frame = raw_frame[s];
            for (int k = 0; k < 5; k++) begin
              step = prbs_word(rx_state[s]);
              rx_state[s] = step[38:16];
              frame[16*k +: 16] = frame[16*k +: 16] ^ step[15:0];
            end
            count = lane_count[s];
            lane_count[s] = count + 16'd1;
            ring_start[s][count[5:0]] = down_words[s] - 5;
            deliver(s, count, frame, 1'b0, 1'b0);
          end
          position[s] = 0;
          frame_align[s] = 1'b0;
        end else begin
          position[s] = position[s] + 1;
        end
      end
      history[s][2] = history[s][1];
      history[s][1] = history[s][0];
      history[s][0] = word;
    endfunction

    // Build one upstream slot
    function void generate_slot(int u);
      int index;
      logic [15:0] count;
      answer_t answer;
      logic [79:0] frame;
      flip_t flips [$];
      logic [15:0] late;
      index = u % 64;
      count = (labels_own ? own_offset : up_offset) + u[15:0];
      gen_tag[index] = u;
      gen_answer[index] = 1'b0;
      if (!ever_locked) begin
        gen_kind[index] = KIND_NONE;
        return;
      end
      gen_any = 1'b1;
      last_gen_count = count;
      while (mode_changes.size() > 0 && 16'(count - mode_changes[0].count) < 16'h8000) begin
        up_align = mode_changes[0].align;
        up_error = mode_changes[0].error;
        mode_changes.delete(0);
      end
      if (up_align) begin
        gen_kind[index] = KIND_ALIGN;
        for (int s = 0; s < 8; s++) gen_frame[index][s] = align_frame(count, 1'b0);
        return;
      end
      gen_kind[index] = KIND_DATA;
      if (up_error) begin
        for (int s = 0; s < 8; s++) gen_frame[index][s] = make_frame(TYPE_ERROR, 5'd0, 72'h0);
        chip_error_slots[c_index]++;
        return;
      end
      late = count - (answers.size() > 0 ? answers[0].earliest : count);
      if (answers.size() > 0 && late < 16'h8000) begin
        answer = answers.pop_front();
        if (answer.idle) begin
          for (int s = 0; s < 8; s++) gen_frame[index][s] = make_frame(TYPE_IDLE, 5'd0, 72'h0);
          chip_idle_answers[c_index]++;
          return;
        end
        gen_answer[index] = 1'b1;
        gen_line[index] = answer.line;
        // Use a copy of the channel's flips, as apply_edits does
        flips = up_flips[c_index];
        for (int s = 0; s < 8; s++) begin
          frame = make_frame(TYPE_READ, answer.seq, answer.codewords[72*s +: 72]);
          for (int k = 0; k < flips.size(); k++) begin
            if (flips[k].line == answer.line && int'(flips[k].lane) == s) begin
              frame = frame ^ flips[k].mask;
              flips.delete(k);
              chip_flips[c_index]++;
              break;
            end
          end
          if (flip_seq_armed[c_index] && answer.seq == flip_seq[c_index] && s == flip_seq_lane[c_index]) begin
            frame = frame ^ flip_seq_mask[c_index];
            flip_seq_armed[c_index] = 1'b0;
            chip_flips[c_index]++;
          end
          gen_frame[index][s] = frame;
        end
        up_flips[c_index] = flips;
        chip_answers[c_index]++;
        return;
      end
      for (int s = 0; s < 8; s++) gen_frame[index][s] = make_frame(TYPE_IDLE, 5'd0, 72'h0);
    endfunction

    function void fetch_slot(int s, int u);
      int index;
      index = u % 64;
      // Catch up after a clock stop: the chip went on sending while the lane clock at the block was stopped
      if (u > last_gen) begin
        for (int v = (u - last_gen > 100000 ? u : last_gen + 1); v <= u; v++) generate_slot(v);
        last_gen = u;
      end
      up_slot[s] = u;
      if (gen_tag[index] == u) begin
        up_kind[s] = gen_kind[index];
        up_answer[s] = gen_answer[index];
        up_line[s] = gen_line[index];
        up_frame[s] = gen_frame[index][s];
      end else begin
        up_kind[s] = KIND_NONE;
        up_answer[s] = 1'b0;
      end
    endfunction

    // Note when the last word of a read answer reaches the block, at the next rising lane clock edge
    function void note_arrival(logic [31:0] line, int u);
      real arrival;
      arrival = $realtime + 0.5 * rx_period_ns;
      if (!answer_slot.exists(line) || answer_slot[line] < u) begin
        answer_slot[line] = u;
        answer_arrival_ns[line] = arrival;
      end else if (answer_slot[line] == u && arrival > answer_arrival_ns[line]) begin
        answer_arrival_ns[line] = arrival;
      end
    endfunction

    // Send one upstream word on lane s
    function logic [15:0] send_word(int s);
      int lane;
      int word_index;
      int stream;
      int u;
      int k;
      logic [38:0] step;
      lane = 5 * s + c_index;
      word_index = $rtoi($floor(($realtime - rx_phase_ns[lane]) / rx_period_ns));
      stream = word_index - rx_skew_words[lane];
      if (stream < 0) return 16'h0000;
      u = stream / 5;
      k = stream % 5;
      if (up_slot[s] != u) fetch_slot(s, u);
      case (up_kind[s])
        KIND_ALIGN: begin
          if (k == 0) tx_state[s] = lane_seed(lane);
          return up_frame[s][16*k +: 16];
        end
        KIND_DATA: begin
          if (up_answer[s] && k == 4) note_arrival(up_line[s], u);
          step = prbs_word(tx_state[s]);
          tx_state[s] = step[38:16];
          return up_frame[s][16*k +: 16] ^ step[15:0];
        end
        default: return 16'h0000;
      endcase
    endfunction

  endclass

endpackage
