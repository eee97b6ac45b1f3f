// Command framing unit test

`timescale 1ns/1ps

module cmd_framing_tb;

  localparam int LINES = 4;
  localparam int LINK_DELAY = 5;
  localparam int TRANSMIT_RESETS = 6;
  localparam int ANSWER_TIMEOUT = 400;
  localparam int HOLD_SETTLE = 150;
  localparam int LOST_PHASE_WRITES = 40;
  localparam int RETRAIN_SHORT = 120;
  localparam int RETRAIN_LONG = 400;
  localparam int RETRAIN_RESTARTED = 700;
  localparam int FAILURES_SHOWN = 20;
  localparam int FULL_GROUP_READS = 10;
  localparam int TX_DRAIN_CYCLES = 32;
  localparam int RESTART_LEAD = 3;
  localparam int HOLD_LEAD = 3;
  localparam int LONG_RESET = 1100;
  localparam int EDGE_RESET = 978;
  localparam int EDGE_RESETS = 12;

  localparam logic [2:0] SLOT_IDLE    = 3'd0;
  localparam logic [2:0] SLOT_WRITE   = 3'd2;
  localparam logic [2:0] SLOT_COMMAND = 3'd3;
  localparam logic [2:0] SLOT_ALIGN   = 3'd7;
  localparam int OP_NOP   = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Cache ports
  logic          cache_req_valid = 1'b0;
  logic          cache_req_ready;
  logic          cache_req_write = 1'b0;
  logic [31:0]   cache_req_line = '0;
  logic [4:0]    cache_req_tag = '0;
  logic          cache_wr_valid = 1'b0;
  logic          cache_wr_ready;
  logic [511:0]  cache_wr_data = '0;
  logic          cache_wr_last = 1'b0;

  // Input buffer outputs
  logic          req_allow;
  logic          req_valid;
  logic          req_ready;
  logic          req_write;
  logic [31:0]   req_line;
  logic [4:0]    req_tag;
  logic          wr_allow;
  logic          beat_valid;
  logic          beat_ready;
  logic          beat_last;
  logic [511:0]  beat_data;

  // Rebuild sequencer side
  logic          seq_req_valid = 1'b0;
  logic          seq_req_ready;
  logic          seq_req_write = 1'b0;
  logic [31:0]   seq_req_line = '0;
  logic          seq_req_poison = 1'b0;
  logic          seq_beat_valid = 1'b0;
  logic          seq_beat_ready;
  logic [511:0]  seq_beat_data = '0;
  logic          cache_write_seen;
  logic [31:0]   cache_write_line;

  // Read return side
  logic          rd_accept;
  logic [4:0]    rd_accept_tag;
  logic          rd_accept_seqr;
  logic          rrb_release = 1'b0;
  logic          rd_framed;
  logic [4:0]    rd_framed_seq;
  logic          rd_waiting = 1'b0;
  logic [4:0]    rd_waiting_seq = '0;
  logic          rd_waiting_sent;
  logic          lost_seq_held = 1'b0;
  logic [4:0]    lost_seq = '0;

  // Link training side
  logic          train_align_all = 1'b1;
  logic [4:0]    train_align_mask = '0;
  logic          train_flush = 1'b1;
  logic          hold_writes = 1'b0;
  logic          hold_commands = 1'b0;
  logic          train_seq_load = 1'b1;
  logic          link_up = 1'b0;
  logic          tx_rewind = 1'b0;
  logic [7:0]    tx_reset = '0;
  logic [7:0]    tx_slot = '0;
  logic [15:0]   slot_count;
  logic          slot_issue;

  // Write buffer side
  logic          wb_beat_write;
  logic          wb_beat_from_seq;
  logic [4:0]    wb_beat_line;
  logic [1:0]    wb_beat_index;
  logic          wb_fill_req;
  logic          wb_fill_ahead;
  logic [4:0]    wb_fill_line;
  logic          wb_fill_take;
  logic          wb_fill_flush;
  logic          wb_slot_valid;
  logic [2047:0] wb_slot_data;

  // Slices
  logic [7:0]    wr_valid;
  logic [7:0]    wr_ready = '0;
  logic [23:0]   wr_type;
  logic [39:0]   wr_seq;
  logic [2047:0] wr_data;
  logic [39:0]   wr_align;
  logic [127:0]  wr_count;
  logic [7:0]    wr_flush;
  logic [47:0]   wr_next_seq;
  logic [7:0]    wr_poison;

  // Input buffers as the top places them
  skid_buffer #(
    .WIDTH (38)
  ) u_cache_req_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .allow     (req_allow),
    .in_valid  (cache_req_valid),
    .in_ready  (cache_req_ready),
    .in_data   ({cache_req_write, cache_req_line, cache_req_tag}),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  ({req_write, req_line, req_tag})
  );

  skid_buffer #(
    .WIDTH (513)
  ) u_cache_wr_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .allow     (wr_allow),
    .in_valid  (cache_wr_valid),
    .in_ready  (cache_wr_ready),
    .in_data   ({cache_wr_last, cache_wr_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  cmd_framing dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cache_req_valid  (req_valid),
    .cache_req_ready  (req_ready),
    .cache_req_write  (req_write),
    .cache_req_line   (req_line),
    .cache_req_tag    (req_tag),
    .cache_wr_valid   (beat_valid),
    .cache_wr_ready   (beat_ready),
    .cache_wr_last    (beat_last),
    .port_req_valid   (cache_req_valid),
    .port_req_ready   (cache_req_ready),
    .port_req_write   (cache_req_write),
    .port_req_allow   (req_allow),
    .port_wr_valid    (cache_wr_valid),
    .port_wr_ready    (cache_wr_ready),
    .port_wr_last     (cache_wr_last),
    .port_wr_allow    (wr_allow),
    .seq_req_valid    (seq_req_valid),
    .seq_req_ready    (seq_req_ready),
    .seq_req_write    (seq_req_write),
    .seq_req_line     (seq_req_line),
    .seq_req_poison   (seq_req_poison),
    .seq_beat_valid   (seq_beat_valid),
    .seq_beat_ready   (seq_beat_ready),
    .cache_write_seen (cache_write_seen),
    .cache_write_line (cache_write_line),
    .rd_accept        (rd_accept),
    .rd_accept_tag    (rd_accept_tag),
    .rd_accept_seqr   (rd_accept_seqr),
    .rrb_release      (rrb_release),
    .rd_framed        (rd_framed),
    .rd_framed_seq    (rd_framed_seq),
    .rd_waiting       (rd_waiting),
    .rd_waiting_seq   (rd_waiting_seq),
    .rd_waiting_sent  (rd_waiting_sent),
    .lost_seq_held    (lost_seq_held),
    .lost_seq         (lost_seq),
    .train_align_all  (train_align_all),
    .train_align_mask (train_align_mask),
    .train_flush      (train_flush),
    .hold_writes      (hold_writes),
    .hold_commands    (hold_commands),
    .train_seq_load   (train_seq_load),
    .link_up          (link_up),
    .tx_rewind        (tx_rewind),
    .tx_reset         (tx_reset),
    .tx_slot          (tx_slot),
    .slot_count       (slot_count),
    .slot_issue       (slot_issue),
    .wb_beat_write    (wb_beat_write),
    .wb_beat_from_seq (wb_beat_from_seq),
    .wb_beat_line     (wb_beat_line),
    .wb_beat_index    (wb_beat_index),
    .wb_fill_req      (wb_fill_req),
    .wb_fill_ahead    (wb_fill_ahead),
    .wb_fill_line     (wb_fill_line),
    .wb_fill_take     (wb_fill_take),
    .wb_fill_flush    (wb_fill_flush),
    .wb_slot_valid    (wb_slot_valid),
    .wb_slot_data     (wb_slot_data),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_type          (wr_type),
    .wr_seq           (wr_seq),
    .wr_data          (wr_data),
    .wr_align         (wr_align),
    .wr_count         (wr_count),
    .wr_flush         (wr_flush),
    .wr_next_seq      (wr_next_seq),
    .wr_poison        (wr_poison)
  );

  write_buffer u_write_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .beat_write     (wb_beat_write),
    .beat_from_seq  (wb_beat_from_seq),
    .beat_line      (wb_beat_line),
    .beat_index     (wb_beat_index),
    .cache_wr_data  (beat_data),
    .seqr_beat_data (seq_beat_data),
    .fill_req       (wb_fill_req),
    .fill_ahead     (wb_fill_ahead),
    .fill_line      (wb_fill_line),
    .fill_take      (wb_fill_take),
    .fill_flush     (wb_fill_flush),
    .slot_valid     (wb_slot_valid),
    .slot_data      (wb_slot_data)
  );

  typedef struct {
    bit write;
    bit seqr;
    bit poison;
    bit lost;
    int line;
    int tag;
    int id;
    int index;
  } request_t;

  typedef struct {
    logic [2:0]    kind;
    logic [4:0]    seq;
    logic [4:0]    align;
    bit            flush;
    bit            seq_load;
    logic [4:0]    next_seq;
    logic [2047:0] data;
  } slot_t;

  typedef struct {
    int seq;
    int read;
    int framed_at;
    bit sent;
    bit sent_again;
    bit cut;
  } framed_t;

  typedef struct {
    int seq;
    int read;
    int due;
  } answer_t;

  typedef struct {
    int read;
    bit error;
  } return_t;

  int errors = 0;
  int cycle = 0;

  // Stimulus settings, changed by the phases
  bit traffic_on = 1'b0;
  bit sequencer_on = 1'b0;
  bit reads_only = 1'b0;
  bit writes_only = 1'b0;
  bit stall_slices = 1'b0;
  bit fast_slots = 1'b0;
  bit hold_returns = 1'b0;
  bit lose_next_read = 1'b0;
  int request_percent = 75;
  int beat_percent = 67;
  request_t script[$];

  // Cache port state
  request_t port_request;
  bit port_request_taken = 1'b0;
  request_t buffered_requests[$];
  int port_write_ids[$];
  int port_beat = 0;
  bit port_beat_taken = 1'b0;
  int next_id = 1;
  int port_reads = 0;
  int port_writes = 0;
  int port_beats = 0;
  int framing_cache_beats = 0;
  int link_first_cycle = -1;

  // Sequencer state
  request_t seq_request;
  bit seq_request_taken = 1'b0;
  int seq_write_ids[$];
  int seq_beat = 0;
  bit seq_beat_taken = 1'b0;
  int seq_reads = 0;
  int seq_writes = 0;

  // Requests in the order the framing accepts them
  int reference [LINES];
  request_t reads_to_frame[$];
  request_t writes_to_frame[$];
  request_t read_table[int];
  request_t rd_accept_expected[$];
  request_t write_seen_expected[$];
  int framing_order[$];
  int reads_accepted = 0;
  int writes_accepted = 0;
  int lines_complete = 0;

  // Slots at the top
  int slots_issued = 0;
  int count_expected = 0;
  int new_seq = 0;
  int new_commands = 0;
  int writes_commanded = 0;
  int writes_sent = 0;
  int command_op [32];
  int command_line [32];
  int read_of_seq [32];
  int write_id_of_seq [32];
  bit write_poison_of_seq [32];
  bit write_fresh [32];
  int pending_writes[$];
  int retrain_commands = 0;
  int hold_cycles = 0;
  int hold_writes_cycles = 0;
  int cooldown [8];
  int expected_group_first[$];
  int expected_group_size[$];

  // Buffer chips
  slot_t link[$];
  int expected_seq [5];
  int chip_memory [LINES];
  int chip_write_line [32];
  bit chip_write_known [32];
  bit resend_pending = 1'b0;
  int reads_executed = 0;

  // Read tracker
  framed_t framed[$];
  framed_t unsent[$];
  answer_t answers[$];
  return_t returns[$];
  int answer_wait = 0;
  int reads_returned = 0;
  int error_returns = 0;
  int answers_dropped = 0;
  int reads_released = 0;
  int return_gap = 0;
  int lost_wait_commands = 0;
  int lost_read_seq = -1;
  int given_up_seq = -1;
  int given_up_left = 0;
  int given_up_at = -1;
  int longest_wait = 0;
  int sent_report_failed = -1;

  // Pool use
  int max_reads_in_use = 0;
  int max_writes_in_use = 0;

  // Transmit resets
  // Every slice starts on an ALIGN frame after reset, as after a transmit reset.
  bit [7:0] reset_request = '0;
  bit [7:0] reset_seen = '1;
  int sit_out [8];
  int last_offer [8];
  int drain = 0;
  bit hold_all = 1'b0;
  bit hold_all_prev = 1'b0;
  int hold_ticks = 0;
  int last_tick = 0;
  int rewind_cycles = 0;
  int rewind_idle_slots = 0;
  int restarts = 0;
  int led_slices = 0;
  int restart_pause = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= FAILURES_SHOWN) $display("cmd_framing_tb: FAIL at cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] word_of(input int id, input int channel, input int slice);
    return {32'(id), 16'(channel), 16'(slice)};
  endfunction

  function automatic bit lost_read_waits();
    foreach (framed[i]) begin
      if (framed[i].sent && read_table[framed[i].read].lost) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Take a request into the request order
  task automatic accept_request(input request_t request);
    if (request.write) begin
      reference[request.line] = request.id;
      writes_to_frame.push_back(request);
      writes_accepted++;
      if (!request.seqr) write_seen_expected.push_back(request);
    end else begin
      request.id = reference[request.line];
      request.index = reads_accepted;
      request.lost = lose_next_read;
      lose_next_read = 1'b0;
      read_table[request.index] = request;
      reads_to_frame.push_back(request);
      rd_accept_expected.push_back(request);
      framing_order.push_back(request.index);
      reads_accepted++;
    end
  endtask

  // Check a new command against the request order and the read-return rules
  task automatic new_command(input int op, input int seq, input int line);
    request_t request;
    new_commands++;
    if (hold_cycles > HOLD_SETTLE) fail($sformatf("command %0d sent %0d cycles after commands were held", seq, hold_cycles));
    if (train_align_mask != 0) retrain_commands++;
    if (lost_read_waits()) lost_wait_commands++;

    // Keep the sequence number of a read that waits for its answer unique
    foreach (framed[i]) begin
      if (framed[i].sent && framed[i].seq == seq) begin
        fail($sformatf("%s command %0d sent while the read framed with that sequence number waits for its answer",
                       op == OP_READ ? "read" : "write", seq));
      end
    end
    if (given_up_left > 0 && seq == given_up_seq) begin
      fail($sformatf("%s command %0d sent while the number of a read given up at the timeout is held",
                     op == OP_READ ? "read" : "write", seq));
    end
    if (given_up_at >= 0 && seq == given_up_seq) begin
      $display("cmd_framing_tb: sequence number %0d sent again %0d cycles after its read was given up", seq, cycle - given_up_at);
      given_up_at = -1;
    end
    command_op[seq] = op;
    command_line[seq] = line;

    if (op == OP_READ) begin
      if (reads_to_frame.size() == 0) begin
        fail($sformatf("read command %0d with no read accepted", seq));
        return;
      end
      request = reads_to_frame.pop_front();
      if (request.line != line) fail($sformatf("read command %0d is of line %0d, the next read accepted is of line %0d", seq, line, request.line));
      read_of_seq[seq] = request.index;
      if (unsent.size() == 0) begin
        fail($sformatf("read command %0d sent with no rd_framed before it", seq));
      end else begin
        if (unsent[0].seq != seq || unsent[0].read != request.index) fail($sformatf("read command %0d is not the read that rd_framed reported next", seq));
        void'(unsent.pop_front());
      end
      foreach (framed[i]) begin
        if (framed[i].read == request.index) begin
          framed[i].sent = 1'b1;
          framed[i].sent_again = 1'b1;
          framed[i].cut = 1'b0;
        end
      end
    end else begin
      if (writes_to_frame.size() == 0) begin
        fail($sformatf("write command %0d with no write accepted", seq));
        return;
      end
      request = writes_to_frame.pop_front();
      if (request.line != line) fail($sformatf("write command %0d is of line %0d, the next write accepted is of line %0d", seq, line, request.line));
      if (writes_commanded >= lines_complete) fail($sformatf("write command %0d sent before the four beats of its line were in", seq));
      if (hold_writes_cycles > HOLD_SETTLE) fail($sformatf("write command %0d sent while writes are held", seq));
      writes_commanded++;
      write_id_of_seq[seq] = request.id;
      write_poison_of_seq[seq] = request.poison;
      write_fresh[seq] = 1'b1;
    end
  endtask

  // Check a COMMAND slot as the top sends it
  task automatic command_slot();
    logic [63:0] command;
    int op;
    int seq;
    int line;
    int previous;
    int distance;
    bit nop_seen;
    int commands;
    int group_write_lines[$];
    if (pending_writes.size() != 0) fail("COMMAND slot before the WRITE slots of the previous group");

    // Compare the group with the one expected, where a phase expects one
    if (expected_group_size.size() > 0) begin
      commands = 0;
      for (int p = 0; p < 8; p++) begin
        if (wr_data[256*p+62 +: 2] != 2'(OP_NOP)) commands++;
      end
      if (commands != expected_group_size[0] || int'(wr_data[57 +: 5]) != expected_group_first[0]) begin
        fail($sformatf("COMMAND slot %0d: sequence numbers %0d to %0d, expected %0d to %0d", slots_issued,
                       wr_data[57 +: 5], (int'(wr_data[57 +: 5]) + commands - 1) % 32,
                       expected_group_first[0], expected_group_first[0] + expected_group_size[0] - 1));
      end
      void'(expected_group_first.pop_front());
      void'(expected_group_size.pop_front());
    end

    nop_seen = 1'b0;
    previous = -1;
    for (int p = 0; p < 8; p++) begin
      command = wr_data[256*p +: 64];
      op = int'(command[63:62]);
      seq = int'(command[61:57]);
      line = int'(command[31:0]);
      if (wr_seq[5*p +: 5] != ((op == OP_NOP) ? 5'd0 : 5'(seq))) fail($sformatf("position %0d: CRC sequence number %0d, command %0d", p, wr_seq[5*p +: 5], seq));
      if (op == OP_NOP) begin
        nop_seen = 1'b1;
        if (command != '0) fail($sformatf("position %0d: NOP is not all zero", p));
        continue;
      end
      if (op != OP_READ && op != OP_WRITE) fail($sformatf("position %0d: op %0d", p, op));
      if (nop_seen) fail($sformatf("position %0d: command after a NOP", p));
      if (command[56:32] != '0) fail($sformatf("position %0d: bits 56 to 32 are not zero", p));
      if (previous >= 0 && seq != (previous + 1) % 32) fail($sformatf("position %0d: sequence number %0d after %0d", p, seq, previous));
      previous = seq;

      // New commands take the next sequence number, and a resend repeats the same command
      distance = (new_seq - seq + 32) % 32;
      if (seq == new_seq) begin
        new_command(op, seq, line);
        new_seq = (new_seq + 1) % 32;
      end else if (distance >= 1 && distance <= 16) begin
        if (command_op[seq] != op || command_line[seq] != line) fail($sformatf("resent command %0d differs from the first one", seq));
        foreach (framed[i]) begin
          if (framed[i].sent && framed[i].seq == seq) begin
            framed[i].sent_again = 1'b1;
            framed[i].cut = 1'b0;
          end
        end
      end else begin
        fail($sformatf("command %0d sent where %0d is next", seq, new_seq));
      end

      if (op == OP_WRITE) begin
        if (train_align_mask != 0) fail("write command while a channel retrains");
        pending_writes.push_back(seq);
        group_write_lines.push_back(line);
      end else begin
        foreach (group_write_lines[i]) begin
          if (group_write_lines[i] == line) fail($sformatf("read command %0d in the group of a write to its line %0d", seq, line));
        end
      end
    end
  endtask

  // Check a WRITE slot as the top sends it
  task automatic write_slot();
    int seq;
    int id;
    seq = int'(wr_seq[4:0]);
    if (train_align_mask != 0) fail("WRITE slot while a channel retrains");
    for (int s = 1; s < 8; s++) begin
      if (wr_seq[5*s +: 5] != wr_seq[4:0]) fail("slices disagree on the WRITE slot's sequence number");
    end
    if (pending_writes.size() == 0) begin
      fail($sformatf("WRITE slot %0d with no write command before it", seq));
      return;
    end
    if (pending_writes[0] != seq) fail($sformatf("WRITE slot %0d where the data of write %0d is next", seq, pending_writes[0]));
    void'(pending_writes.pop_front());
    id = write_id_of_seq[seq];
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (wr_data[256*s + 64*c +: 64] != word_of(id, c, s)) begin
          fail($sformatf("WRITE slot %0d: slice %0d channel %0d holds %h, expected write %0d", seq, s, c, wr_data[256*s + 64*c +: 64], id));
        end
      end
    end
    if (wr_poison[0] != write_poison_of_seq[seq]) fail($sformatf("WRITE slot %0d: poison %0d, expected %0d", seq, wr_poison[0], write_poison_of_seq[seq]));
    if (write_fresh[seq]) begin
      write_fresh[seq] = 1'b0;
      writes_sent++;
    end
  endtask

  // Execute one slot at the five chips
  task automatic deliver(input slot_t slot);
    int op;
    int seq;
    int line;
    int distance;
    request_t request;
    for (int c = 0; c < 5; c++) begin
      if (slot.align[c]) begin
        if (slot.flush) expected_seq[c] = 0;
        if (slot.seq_load) expected_seq[c] = int'(slot.next_seq);
        if (c == 0 && (slot.flush || slot.seq_load)) answers.delete();
        continue;
      end
      if (c == 0 && resend_pending && slot.kind == SLOT_WRITE) fail("sending resumed at a WRITE slot after a transmit reset");
      if (c == 0 && slot.kind == SLOT_COMMAND) resend_pending = 1'b0;
      if (slot.kind == SLOT_COMMAND) begin
        for (int p = 0; p < 8; p++) begin
          op = int'(slot.data[256*p+62 +: 2]);
          seq = int'(slot.data[256*p+57 +: 5]);
          line = int'(slot.data[256*p +: 32]);
          if (op == OP_NOP) continue;
          distance = (expected_seq[c] - seq + 32) % 32;
          if (distance >= 1 && distance <= 16) continue;
          if (seq != expected_seq[c]) fail($sformatf("chip %0d: sequence gap, got %0d, expected %0d", c, seq, expected_seq[c]));
          expected_seq[c] = (seq + 1) % 32;
          if (c != 0) continue;
          if (op == OP_WRITE) begin
            chip_write_line[seq] = line;
            chip_write_known[seq] = 1'b1;
          end else begin
            request = read_table[read_of_seq[seq]];
            if (chip_memory[line] != request.id) fail($sformatf("read %0d of line %0d found write %0d, expected write %0d", seq, line, chip_memory[line], request.id));
            reads_executed++;
            if (!request.lost) answers.push_back('{seq: seq, read: request.index, due: cycle + 12 + $urandom_range(0, 8)});
          end
        end
      end else if (slot.kind == SLOT_WRITE && c == 0) begin
        seq = int'(slot.seq);
        if (!chip_write_known[seq]) fail($sformatf("chip 0: WRITE slot %0d for no write command", seq));
        else chip_memory[chip_write_line[seq]] = int'(slot.data[63:32]);
      end
    end

    // Check that the chips receiving live slots stay in step
    if (!slot.align[0]) begin
      for (int c = 1; c < 5; c++) begin
        if (!slot.align[c] && expected_seq[c] != expected_seq[0]) begin
          fail($sformatf("chip %0d expects sequence number %0d, chip 0 expects %0d", c, expected_seq[c], expected_seq[0]));
          expected_seq[c] = expected_seq[0];
        end
      end
    end
  endtask

  // Sample at the clock edge
  always @(posedge clk) begin
    slot_t slot;
    bit cache_accept;
    bit seq_accept;
    bit answer_taken;
    int reads_in_use;
    int writes_in_use;
    int owed_beats;
    int held_beats;
    cycle++;
    cache_accept = req_valid && req_ready;
    seq_accept = seq_req_valid && seq_req_ready;
    port_request_taken = 1'b0;
    port_beat_taken = 1'b0;
    seq_request_taken = 1'b0;
    seq_beat_taken = 1'b0;

    if (!rst_n) begin
      if (cache_req_ready || cache_wr_ready) fail("cache ready in reset");
    end else begin
      if (link_up && link_first_cycle < 0) link_first_cycle = cycle;
      hold_cycles = hold_commands ? hold_cycles + 1 : 0;
      hold_writes_cycles = hold_writes ? hold_writes_cycles + 1 : 0;

      // Check the report that the oldest unanswered read's command is out
      // After a transmit reset a read stays reported if its group was released, which only a
      // COMMAND slot cut in the link rules out. Each read fails here once, so that later failures show.
      if (rd_waiting && framed.size() > 0 && framed[0].read != sent_report_failed) begin
        if (rd_waiting_sent && !framed[0].sent) begin
          fail($sformatf("rd_waiting_sent for read %0d, sequence number %0d, before its command was sent", framed[0].read, framed[0].seq));
          sent_report_failed = framed[0].read;
        end else if (rd_waiting_sent && framed[0].cut) begin
          fail($sformatf("rd_waiting_sent for read %0d, sequence number %0d, whose COMMAND slot a transmit reset cut", framed[0].read, framed[0].seq));
          sent_report_failed = framed[0].read;
        end else if (!rd_waiting_sent && framed[0].sent_again) begin
          fail($sformatf("no rd_waiting_sent for read %0d, sequence number %0d, after its command was sent", framed[0].read, framed[0].seq));
          sent_report_failed = framed[0].read;
        end
      end

      // Check the port readies against the transfers before this edge
      if (cache_req_ready && (link_first_cycle < 0 || link_first_cycle >= cycle)) fail("cache_req_ready before the link has trained");
      if (cache_req_ready) begin
        reads_in_use = port_reads + seq_reads + ((seq_accept && !seq_req_write) ? 1 : 0) - reads_released;
        writes_in_use = port_writes + seq_writes + ((seq_accept && seq_req_write) ? 1 : 0) - writes_sent;
        if (reads_in_use > 31) fail($sformatf("cache_req_ready with %0d read lines taken", reads_in_use));
        if (writes_in_use > 31) fail($sformatf("cache_req_ready with %0d write lines taken and not yet sent", writes_in_use));
      end
      owed_beats = 4 * port_writes - port_beats;
      held_beats = port_beats - framing_cache_beats;
      if (cache_wr_ready != (owed_beats > 0 && held_beats < 2)) begin
        fail($sformatf("cache_wr_ready %0d with %0d beats owed at the port and %0d in the buffer", cache_wr_ready, owed_beats, held_beats));
      end

      // Count the transfers at the cache ports
      if (cache_req_valid && cache_req_ready) begin
        port_request_taken = 1'b1;
        buffered_requests.push_back(port_request);
        if (port_request.write) begin
          port_writes++;
          port_write_ids.push_back(port_request.id);
        end else begin
          port_reads++;
        end
      end
      if (cache_wr_valid && cache_wr_ready) begin
        port_beat_taken = 1'b1;
        port_beats++;
        if (cache_wr_last != (port_beat == 3)) fail("cache_wr_last out of place at the port");
        if (port_beat == 3) begin
          port_beat = 0;
          void'(port_write_ids.pop_front());
        end else begin
          port_beat++;
        end
      end

      // Count the sequencer transfers
      if (seq_accept) begin
        seq_request_taken = 1'b1;
        if (seq_request.write) begin
          seq_writes++;
          seq_write_ids.push_back(seq_request.id);
        end else begin
          seq_reads++;
        end
      end
      if (seq_beat_valid && seq_beat_ready) begin
        seq_beat_taken = 1'b1;
        if (seq_beat == 3) begin
          seq_beat = 0;
          void'(seq_write_ids.pop_front());
        end else begin
          seq_beat++;
        end
      end

      // Match the reports of earlier acceptances
      if (rd_accept) begin
        if (rd_accept_expected.size() == 0) begin
          fail("rd_accept with no read accepted");
        end else begin
          if (rd_accept_seqr != rd_accept_expected[0].seqr) fail("rd_accept_seqr does not match the read accepted");
          if (!rd_accept_seqr && rd_accept_tag != 5'(rd_accept_expected[0].tag)) fail($sformatf("rd_accept_tag %0d, expected %0d", rd_accept_tag, rd_accept_expected[0].tag));
          void'(rd_accept_expected.pop_front());
        end
      end
      if (cache_write_seen) begin
        if (write_seen_expected.size() == 0) begin
          fail("cache_write_seen with no cache write accepted");
        end else begin
          if (cache_write_line != 32'(write_seen_expected[0].line)) fail("cache_write_line does not match the write accepted");
          void'(write_seen_expected.pop_front());
        end
      end

      // Take the requests that the framing accepts into the request order
      if (cache_accept && seq_accept) fail("cache and sequencer requests accepted in one cycle");
      if (cache_accept) begin
        if (buffered_requests.size() == 0) begin
          fail("request accepted that the port never took");
        end else begin
          if (req_write != buffered_requests[0].write || req_line != 32'(buffered_requests[0].line)) fail("input buffer out of order");
          accept_request(buffered_requests.pop_front());
        end
      end
      if (seq_accept) accept_request(seq_request);
      if (rd_accept_expected.size() > 2 || write_seen_expected.size() > 2) fail("acceptance not reported");

      // Count the beats written into the write buffer
      if (beat_valid && beat_ready) framing_cache_beats++;
      if (wb_beat_write && wb_beat_index == 2'd3) lines_complete++;

      // Record the reads framed
      if (rd_framed) begin
        if (rd_waiting && rd_framed_seq == rd_waiting_seq) fail($sformatf("read framed with sequence number %0d of the oldest unanswered read", rd_framed_seq));
        if (hold_cycles > 2) fail("read framed while commands are held");
        if (framing_order.size() == 0) begin
          fail("rd_framed with no read accepted");
        end else begin
          framed.push_back('{seq: int'(rd_framed_seq), read: framing_order.pop_front(), framed_at: cycle, sent: 1'b0, sent_again: 1'b0, cut: 1'b0});
          unsent.push_back(framed[$]);
          if (read_table[framed[$].read].lost) lost_read_seq = int'(rd_framed_seq);
        end
      end

      // Check that the slot count goes on at the slots' pace while every slice is held
      if (slot_count != 16'(count_expected)) begin
        if (!hold_all_prev) begin
          fail($sformatf("slot_count %0d, expected %0d from the slots issued", slot_count, count_expected));
        end else begin
          if (int'(slot_count - 16'(count_expected)) != (hold_ticks == 0 ? 1 + HOLD_LEAD : 1))
            fail($sformatf("slot_count moved by %0d at hold tick %0d", slot_count - 16'(count_expected), hold_ticks));
          if (hold_ticks > 0 && (cycle - last_tick < 5 || cycle - last_tick > 6))
            fail($sformatf("hold tick %0d cycles after the one before", cycle - last_tick));
          hold_ticks++;
          last_tick = cycle;
        end
        count_expected = int'(slot_count);
      end

      // Check the slots as the top sends them
      // A slice in transmit reset takes no slot until the first one after tx_rewind, which restarts it
      // with an ALIGN count RESTART_LEAD slots ahead, unless every slice was held, however long the
      // reset lasted. It then sits out the slots up to the one it holds.
      if (slot_issue) begin
        bit restart_slot;
        bit [7:0] expect_valid;
        bit [7:0] expect_lead;
        int pause [8];
        int ref_slice;
        restart_slot = !tx_rewind && reset_seen != '0;
        for (int s = 0; s < 8; s++) begin
          pause[s] = cycle - last_offer[s] - 1;
          expect_lead[s] = restart_slot && reset_seen != '1 && reset_seen[s];
          expect_valid[s] = tx_rewind ? !reset_seen[s] : (sit_out[s] == 0);
        end
        if (wr_valid != expect_valid) fail($sformatf("slot %0d offered to slices %b, expected %b", slots_issued, wr_valid, expect_valid));
        ref_slice = -1;
        for (int s = 7; s >= 0; s--) if (wr_valid[s] && !expect_lead[s]) ref_slice = s;
        if (ref_slice < 0) begin
          fail($sformatf("slot %0d offered to no slice that takes the slot's own count", slots_issued));
          ref_slice = 0;
        end
        for (int s = 0; s < 8; s++) begin
          if (expect_lead[s]) begin
            if (wr_type[3*s +: 3] != SLOT_ALIGN) fail($sformatf("restart slot %0d: slice %0d gets type %0d", slots_issued, s, wr_type[3*s +: 3]));
            if (wr_count[16*s +: 16] != 16'(count_expected + RESTART_LEAD))
              fail($sformatf("restart slot %0d: slice %0d gets count %0d, expected %0d", slots_issued, s, wr_count[16*s +: 16], count_expected + RESTART_LEAD));
          end else if (wr_valid[s]) begin
            if (wr_type[3*s +: 3] != wr_type[3*ref_slice +: 3]) fail("slices disagree on the slot type");
            if (wr_align[5*s +: 5] != wr_align[5*ref_slice +: 5]) fail("slices disagree on the ALIGN channels");
            if (wr_count[16*s +: 16] != wr_count[16*ref_slice +: 16]) fail("slices disagree on the slot count");
            if (wr_flush[s] != wr_flush[ref_slice] || wr_next_seq[6*s +: 6] != wr_next_seq[6*ref_slice +: 6]) fail("slices disagree on the ALIGN fields");
            if (wr_poison[s] != wr_poison[ref_slice]) fail("slices disagree on poison");
          end
          if (wr_valid[s]) begin
            cooldown[s] = 4 + $urandom_range(0, 2);
            last_offer[s] = cycle;
          end
        end
        if (wr_count[16*ref_slice +: 16] != 16'(count_expected))
          fail($sformatf("slot count %0d on slot %0d, expected %0d", wr_count[16*ref_slice +: 16], slots_issued, count_expected));
        if (wr_align[5*ref_slice +: 5] != (tx_rewind ? 5'h00 : train_align_all ? 5'h1F : train_align_mask)) fail("ALIGN channels differ from the training request");
        if ((train_align_all && !tx_rewind) != (wr_type[3*ref_slice +: 3] == SLOT_ALIGN))
          fail($sformatf("slot type %0d with train_align_all %0d and tx_rewind %0d", wr_type[3*ref_slice +: 3], train_align_all, tx_rewind));
        if (tx_rewind && wr_type[3*ref_slice +: 3] != SLOT_IDLE) fail($sformatf("slot type %0d while tx_rewind is held", wr_type[3*ref_slice +: 3]));
        if (wr_valid != '1 && (wr_type[3*ref_slice +: 3] == SLOT_COMMAND || wr_type[3*ref_slice +: 3] == SLOT_WRITE))
          fail($sformatf("%s slot %0d while slices %b take no slot", wr_type[3*ref_slice +: 3] == SLOT_WRITE ? "WRITE" : "COMMAND", slots_issued, ~wr_valid));
        if (wr_poison[ref_slice] && wr_type[3*ref_slice +: 3] != SLOT_WRITE) fail("poison on a slot that is not WRITE");
        if (tx_rewind) rewind_idle_slots++;

        // Follow the restart and the slots that the led slices sit out
        if (restart_slot) begin
          restarts++;
          for (int s = 0; s < 8; s++) begin
            sit_out[s] = expect_lead[s] ? RESTART_LEAD : 0;
            if (expect_lead[s]) led_slices++;
            if (reset_seen[s] && reset_seen != '1) restart_pause = pause[s];
          end
          reset_seen = '0;
        end else begin
          for (int s = 0; s < 8; s++) if (sit_out[s] > 0) sit_out[s]--;
        end
        count_expected++;
        case (wr_type[3*ref_slice +: 3])
          SLOT_COMMAND: command_slot();
          SLOT_WRITE: write_slot();
          SLOT_IDLE, SLOT_ALIGN: begin
          end
          default: fail($sformatf("slot type %0d", wr_type[2:0]));
        endcase
        slots_issued++;
        slot.kind = wr_type[3*ref_slice +: 3];
        slot.align = wr_align[5*ref_slice +: 5];
        slot.flush = wr_flush[ref_slice];
        slot.seq_load = wr_next_seq[6*ref_slice];
        slot.next_seq = wr_next_seq[6*ref_slice+1 +: 5];
        slot.seq = wr_seq[5*ref_slice +: 5];
        slot.data = wr_data;
        link.push_back(slot);
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (cooldown[s] > 0) cooldown[s]--;
        end
      end

      // Note the slices reset since the last restart, and the led slices that a new rewind holds again
      reset_seen |= tx_reset;
      if (tx_rewind) begin
        rewind_cycles++;
        for (int s = 0; s < 8; s++) begin
          if (sit_out[s] > 0) reset_seen[s] = 1'b1;
          sit_out[s] = 0;
        end
      end
      hold_all_prev = hold_all;
      hold_all = tx_rewind && reset_seen == '1;
      if (!hold_all) hold_ticks = 0;

      // Deliver each slot five slots later, and lose the slots in flight at a transmit reset
      // Five slots are three in the slice and two more while the reset reaches tx_rewind.
      while (link.size() > LINK_DELAY) begin
        deliver(link.pop_front());
      end
      // A read whose COMMAND slot was still in the link was not released, so it waits for its resend
      if (tx_rewind) begin
        foreach (framed[i]) begin
          framed[i].sent_again = 1'b0;
          foreach (link[k]) begin
            if (link[k].kind == SLOT_COMMAND) begin
              for (int p = 0; p < 8; p++) begin
                if (link[k].data[256*p+62 +: 2] == 2'(OP_READ) && int'(link[k].data[256*p+57 +: 5]) == framed[i].seq) framed[i].cut = 1'b1;
              end
            end
          end
        end
        link.delete();
        pending_writes.delete();
        resend_pending = 1'b1;
      end

      // Take the answer of the oldest framed read, or give that read up after the timeout
      // This models the read tracker as the interface specifies it: an answer is taken by its
      // sequence number alone, only the oldest framed read's number is expected, and the timeout
      // counts from that read's COMMAND slot or the previous answer, whichever is later.
      answer_taken = 1'b0;
      if (given_up_left > 0) given_up_left--;
      while (answers.size() > 0 && answers[0].due <= cycle) begin
        if (framed.size() > 0 && framed[0].seq == answers[0].seq) begin
          if (framed[0].read != answers[0].read) fail($sformatf("answer of read %0d taken for read %0d", answers[0].read, framed[0].read));
          returns.push_back('{read: framed[0].read, error: 1'b0});
          if (cycle - framed[0].framed_at > longest_wait) longest_wait = cycle - framed[0].framed_at;
          void'(framed.pop_front());
          answer_taken = 1'b1;
          given_up_left = 0;
        end else begin
          answers_dropped++;
        end
        void'(answers.pop_front());
      end
      if (!link_up || framed.size() == 0 || !framed[0].sent || answer_taken) begin
        answer_wait = 0;
      end else if (answer_wait == ANSWER_TIMEOUT - 1) begin
        if (read_table[framed[0].read].lost) begin
          $display("cmd_framing_tb: read %0d, sequence number %0d, returned with cache_rd_error at cycle %0d after its answer was lost",
                   framed[0].read, framed[0].seq, cycle);
        end else begin
          fail($sformatf("read %0d, sequence number %0d, returned with cache_rd_error although its answer was not lost: framed at cycle %0d, command %s",
                         framed[0].read, framed[0].seq, framed[0].framed_at, framed[0].sent ? "sent" : "not yet sent"));
        end
        returns.push_back('{read: framed[0].read, error: 1'b1});
        given_up_seq = framed[0].seq;
        given_up_left = ANSWER_TIMEOUT;
        given_up_at = cycle;
        void'(framed.pop_front());
        answer_wait = 0;
      end else begin
        answer_wait++;
      end
      if (rrb_release) reads_released++;

      // Check the pool use after this edge
      reads_in_use = port_reads + seq_reads - reads_released;
      writes_in_use = port_writes + seq_writes - writes_sent;
      if (reads_in_use > 32) fail($sformatf("%0d read lines taken", reads_in_use));
      if (writes_in_use > 32) fail($sformatf("%0d write lines taken", writes_in_use));
      if (reads_in_use > max_reads_in_use) max_reads_in_use = reads_in_use;
      if (writes_in_use > max_writes_in_use) max_writes_in_use = writes_in_use;
    end
  end

  // Pick the next request at the cache port
  task automatic next_port_request();
    request_t request;
    if (script.size() > 0) begin
      request = script.pop_front();
    end else begin
      request.write = writes_only || (!reads_only && ($urandom_range(0, 1) == 1));
      request.line = $urandom_range(0, LINES - 1);
      request.tag = $urandom_range(0, 31);
    end
    request.seqr = 1'b0;
    request.poison = 1'b0;
    request.lost = 1'b0;
    request.id = request.write ? next_id++ : 0;
    port_request = request;
    cache_req_valid <= 1'b1;
    cache_req_write <= request.write;
    cache_req_line <= 32'(request.line);
    cache_req_tag <= 5'(request.tag);
  endtask

  // Drive away from the edge
  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      wr_ready[s] <= rst_n && !stall_slices && (fast_slots || cooldown[s] == 0) && !reset_request[s];
    end
    tx_reset <= reset_request;

    // Free read-return lines one at a time, four beats apart
    rrb_release <= 1'b0;
    if (return_gap > 0) begin
      return_gap--;
    end else if (!hold_returns && returns.size() > 0) begin
      rrb_release <= 1'b1;
      reads_returned++;
      if (returns[0].error) error_returns++;
      void'(returns.pop_front());
      return_gap = 3;
    end
    rd_waiting <= framed.size() > 0;
    rd_waiting_seq <= (framed.size() > 0) ? 5'(framed[0].seq) : 5'd0;
    lost_seq_held <= given_up_left > 0;
    lost_seq <= 5'(given_up_seq);

    // Offer cache requests
    if (cache_req_valid && port_request_taken) cache_req_valid <= 1'b0;
    if (!cache_req_valid || port_request_taken) begin
      if (script.size() > 0 || (traffic_on && $urandom_range(1, 100) <= request_percent)) next_port_request();
    end

    // Offer write beats in request order, each held until it is taken
    if (!cache_wr_valid || port_beat_taken) begin
      if (port_write_ids.size() > 0 && $urandom_range(1, 100) <= beat_percent) begin
        cache_wr_valid <= 1'b1;
        cache_wr_last <= port_beat == 3;
        for (int s = 0; s < 8; s++) begin
          cache_wr_data[64*s +: 64] <= word_of(port_write_ids[0], port_beat, s);
        end
      end else begin
        cache_wr_valid <= 1'b0;
      end
    end

    // Offer sequencer requests and write-back beats
    if (seq_req_valid && seq_request_taken) seq_req_valid <= 1'b0;
    if ((!seq_req_valid || seq_request_taken) && sequencer_on && $urandom_range(1, 100) <= 6) begin
      seq_request.write = writes_only || (!reads_only && ($urandom_range(0, 1) == 1));
      seq_request.seqr = 1'b1;
      seq_request.poison = seq_request.write && ($urandom_range(0, 3) == 0);
      seq_request.lost = 1'b0;
      seq_request.line = $urandom_range(0, LINES - 1);
      seq_request.tag = 0;
      seq_request.id = seq_request.write ? next_id++ : 0;
      seq_req_valid <= 1'b1;
      seq_req_write <= seq_request.write;
      seq_req_line <= 32'(seq_request.line);
      seq_req_poison <= seq_request.poison;
    end
    if (!seq_beat_valid || seq_beat_taken) begin
      if (seq_write_ids.size() > 0 && $urandom_range(0, 1) == 1) begin
        seq_beat_valid <= 1'b1;
        for (int s = 0; s < 8; s++) begin
          seq_beat_data[64*s +: 64] <= word_of(seq_write_ids[0], seq_beat, s);
        end
      end else begin
        seq_beat_valid <= 1'b0;
      end
    end
  end

  function automatic bit idle();
    return !cache_req_valid && script.size() == 0 && buffered_requests.size() == 0 && port_write_ids.size() == 0
           && !seq_req_valid && seq_write_ids.size() == 0 && reads_to_frame.size() == 0 && writes_to_frame.size() == 0
           && pending_writes.size() == 0 && framed.size() == 0 && unsent.size() == 0 && returns.size() == 0 && answers.size() == 0;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle()) fail($sformatf("%s: not idle after %0d cycles (%0d reads and %0d writes not sent, %0d reads unanswered)",
                                what, limit, reads_to_frame.size(), writes_to_frame.size(), framed.size()));
    repeat (80) @(posedge clk);
  endtask

  // Hold tx_rewind from a transmit reset until 32 cycles after the last release, as the link training
  // does, and start the downstream training with it
  always @(posedge clk) begin
    if (tx_reset != '0) begin
      drain <= TX_DRAIN_CYCLES;
      train_align_all <= 1'b1;
      train_seq_load <= 1'b0;
      link_up <= 1'b0;
    end else if (drain != 0) begin
      drain <= drain - 1;
    end
    tx_rewind <= (tx_reset != '0) || (drain > 1);
  end

  // Transmit reset of some slices and the downstream training after it
  // The slots that the slices not in reset take meanwhile must be IDLE and come at the slots' pace.
  task automatic transmit_reset(input bit [7:0] slices, input int width);
    int cycles;
    int idle_slots;
    int led;
    $display("cmd_framing_tb: transmit reset of slices %b for %0d cycles at cycle %0d, %0d reads executed, %0d commands",
             slices, width, cycle, reads_executed, new_commands);
    cycles = rewind_cycles;
    idle_slots = rewind_idle_slots;
    led = led_slices;
    @(posedge clk);
    reset_request = slices;
    repeat (width) @(posedge clk);
    reset_request = '0;
    @(negedge clk);
    while (tx_rewind || tx_reset != '0) @(negedge clk);
    repeat (80) @(negedge clk);
    cycles = rewind_cycles - cycles;
    idle_slots = rewind_idle_slots - idle_slots;
    $display("cmd_framing_tb: %0d IDLE slots in %0d cycles of tx_rewind, %0d slices led at the restart after a pause of %0d cycles",
             idle_slots, cycles, led_slices - led, restart_pause);
    if (slices != '1 && idle_slots < cycles / 10) fail($sformatf("%0d IDLE slots in %0d cycles of tx_rewind with slices %b in reset", idle_slots, cycles, slices));
    if (slices == '1 && idle_slots != 0) fail($sformatf("%0d slots issued while every slice was in reset", idle_slots));
    train_align_all <= 1'b0;
    train_seq_load <= 1'b1;
    link_up <= 1'b1;
  endtask

  // Retrain channel 2 while writes are held
  task automatic retrain_channel(input int cycles);
    retrain_commands = 0;
    $display("cmd_framing_tb: channel 2 retrains for %0d cycles at cycle %0d", cycles, cycle);
    @(negedge clk);
    hold_writes <= 1'b1;
    train_align_mask <= 5'b00100;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    $display("cmd_framing_tb: channel 2 back at cycle %0d, %0d commands sent while it retrained", cycle, retrain_commands);
    if (retrain_commands > 15) fail("more than 15 commands sent while a channel retrains");
    if (retrain_commands == 0) fail("no command sent while a channel retrains");
    hold_writes <= 1'b0;
    train_align_mask <= '0;
  endtask

  // Run the phases
  initial begin
    for (int l = 0; l < LINES; l++) begin
      reference[l] = 0;
      chip_memory[l] = 0;
    end
    for (int c = 0; c < 5; c++) expected_seq[c] = 0;
    for (int s = 0; s < 8; s++) begin
      cooldown[s] = 0;
      sit_out[s] = 0;
      last_offer[s] = 0;
    end
    for (int q = 0; q < 32; q++) begin
      command_op[q] = OP_NOP;
      command_line[q] = 0;
      read_of_seq[q] = 0;
      write_id_of_seq[q] = 0;
      write_poison_of_seq[q] = 1'b0;
      write_fresh[q] = 1'b0;
      chip_write_line[q] = 0;
      chip_write_known[q] = 1'b0;
    end

    // Reset, then train with flush
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    $display("cmd_framing_tb: reset released");
    repeat (60) @(negedge clk);
    train_align_all <= 1'b0;
    train_flush <= 1'b0;
    link_up <= 1'b1;
    $display("cmd_framing_tb: link up at cycle %0d", cycle);

    // Frame reads while the slices stall, so that groups fill up
    // The first read goes alone, the next eight fill sequence numbers 1 to 8 and close the group
    // at table entry 8, and the last one waits in an open group until the slices take slots.
    stall_slices = 1'b1;
    script.push_back('{write: 1'b0, seqr: 1'b0, poison: 1'b0, lost: 1'b0, line: 0, tag: 1, id: 0, index: 0});
    repeat (30) @(posedge clk);
    for (int k = 1; k < FULL_GROUP_READS; k++) begin
      script.push_back('{write: 1'b0, seqr: 1'b0, poison: 1'b0, lost: 1'b0, line: k % LINES, tag: k, id: 0, index: 0});
    end
    expected_group_first = '{0, 1, 9};
    expected_group_size = '{1, 8, 1};
    repeat (100) @(posedge clk);
    $display("cmd_framing_tb: full group at cycle %0d: %0d reads framed while the slices stall", cycle, framed.size());
    stall_slices = 1'b0;
    wait_idle(1000, "after the full group");
    if (expected_group_size.size() > 0) begin
      fail($sformatf("full group: %0d of 3 COMMAND slots not sent, the next expected with sequence numbers %0d to %0d",
                     expected_group_size.size(), expected_group_first[0], expected_group_first[0] + expected_group_size[0] - 1));
    end

    // Stop here on a failure, because the later phases hang on commands that were never sent
    if (errors != 0) begin
      $display("cmd_framing_tb: FAIL, %0d errors in the full group, later phases not run", errors);
      $finish;
    end
    expected_group_first.delete();
    expected_group_size.delete();

    // Run cache and sequencer traffic through transmit resets
    traffic_on = 1'b1;
    sequencer_on = 1'b1;
    for (int r = 0; r < TRANSMIT_RESETS; r++) begin
      repeat (200 + $urandom_range(0, 100)) @(posedge clk);
      transmit_reset(8'd1 << $urandom_range(0, 7), $urandom_range(1, 70));
    end

    // Reset two slices, every slice, and one slice for longer than 1023 cycles
    repeat (200) @(posedge clk);
    transmit_reset(8'b0100_0010, 40);
    repeat (200) @(posedge clk);
    transmit_reset('1, 60);
    repeat (200) @(posedge clk);
    begin
      int led;
      led = led_slices;
      transmit_reset(8'b0000_1000, LONG_RESET);
      if (led_slices != led + 1) fail($sformatf("%0d slices led after the long reset of one slice, expected 1", led_slices - led));
    end

    // Restart a slice after pauses of about 1023 cycles, each of which must lead it
    begin
      int led;
      led = led_slices;
      for (int k = 0; k < EDGE_RESETS; k++) begin
        repeat (100) @(posedge clk);
        transmit_reset(8'b0010_0000, EDGE_RESET + k);
      end
      $display("cmd_framing_tb: %0d of %0d restarts after pauses of about 1023 cycles led", led_slices - led, EDGE_RESETS);
      if (led_slices - led != EDGE_RESETS) fail("a restart after a pause of about 1023 cycles was not led");
    end
    repeat (300) @(posedge clk);
    $display("cmd_framing_tb: traffic at cycle %0d: %0d reads and %0d writes accepted, %0d reads executed",
             cycle, reads_accepted, writes_accepted, reads_executed);

    // Fill the write pool from empty while the slices stall
    traffic_on = 1'b0;
    sequencer_on = 1'b0;
    wait_idle(4000, "before the write pool test");
    writes_only = 1'b1;
    traffic_on = 1'b1;
    sequencer_on = 1'b1;
    stall_slices = 1'b1;
    max_writes_in_use = 0;
    repeat (200) @(posedge clk);
    stall_slices = 1'b0;
    $display("cmd_framing_tb: slices stalled: at most %0d write lines taken", max_writes_in_use);
    if (max_writes_in_use != 32) fail($sformatf("write pool filled to %0d lines, not 32", max_writes_in_use));
    writes_only = 1'b0;

    // Fill the read pool while the read returns are held
    reads_only = 1'b1;
    hold_returns = 1'b1;
    max_reads_in_use = 0;
    repeat (300) @(posedge clk);
    hold_returns = 1'b0;
    $display("cmd_framing_tb: read returns held: at most %0d read lines taken", max_reads_in_use);
    if (max_reads_in_use != 32) fail($sformatf("read pool filled to %0d lines, not 32", max_reads_in_use));
    reads_only = 1'b0;

    // Lose one answer, with enough writes behind the read to come round to its sequence number
    traffic_on = 1'b0;
    sequencer_on = 1'b0;
    wait_idle(4000, "before the lost answer");
    fast_slots = 1'b1;
    beat_percent = 100;
    lose_next_read = 1'b1;
    script.push_back('{write: 1'b0, seqr: 1'b0, poison: 1'b0, lost: 1'b0, line: 0, tag: 7, id: 0, index: 0});
    for (int k = 0; k < LOST_PHASE_WRITES; k++) begin
      script.push_back('{write: 1'b1, seqr: 1'b0, poison: 1'b0, lost: 1'b0, line: 1 + k % 3, tag: 0, id: 0, index: 0});
    end
    $display("cmd_framing_tb: lost answer at cycle %0d: one read, then %0d writes", cycle, LOST_PHASE_WRITES);
    wait_idle(2000, "after the lost answer");
    $display("cmd_framing_tb: %0d commands sent while the read of sequence number %0d waited for its answer",
             lost_wait_commands, lost_read_seq);
    if (lost_wait_commands < 31) fail($sformatf("%0d commands sent while the lost read waited, so the framing never reached its sequence number", lost_wait_commands));
    if (lost_wait_commands > 31) fail($sformatf("%0d commands sent while the lost read waited, more than the 31 other sequence numbers", lost_wait_commands));
    if (error_returns != 1) fail($sformatf("%0d reads returned with cache_rd_error for one lost answer", error_returns));
    fast_slots = 1'b0;
    beat_percent = 67;

    // Retrain channel 2 with reads alone, shortly, for 400 cycles and for 700 cycles
    // A training may take up to 80 slots (450 cycles) before it fails, a lane reset can start it
    // again, and reads must go on meanwhile. Reads framed after the 15 commands that go out wait
    // for the end, longer than the answer timeout, and must still return their data.
    traffic_on = 1'b1;
    reads_only = 1'b1;
    repeat (20) @(posedge clk);
    retrain_channel(RETRAIN_SHORT);
    repeat (200) @(posedge clk);
    retrain_channel(RETRAIN_LONG);
    repeat (200) @(posedge clk);
    longest_wait = 0;
    retrain_channel(RETRAIN_RESTARTED);
    repeat (200) @(posedge clk);
    $display("cmd_framing_tb: longest wait from framing to answer around the %0d-cycle retraining: %0d cycles",
             RETRAIN_RESTARTED, longest_wait);
    if (longest_wait <= ANSWER_TIMEOUT) fail("no read waited longer than the answer timeout between its framing and its answer");
    reads_only = 1'b0;
    sequencer_on = 1'b1;
    repeat (300) @(posedge clk);

    // Retrain the whole link: hold commands, wait for the reads, then ALIGN with seq_load
    $display("cmd_framing_tb: commands held at cycle %0d", cycle);
    @(negedge clk);
    hold_commands <= 1'b1;
    repeat (HOLD_SETTLE + 100) @(posedge clk);
    while (framed.size() > 0) @(posedge clk);
    repeat (16) @(posedge clk);
    $display("cmd_framing_tb: link retrains at cycle %0d", cycle);
    @(negedge clk);
    hold_commands <= 1'b0;
    train_align_all <= 1'b1;
    link_up <= 1'b0;
    repeat (80) @(negedge clk);
    train_align_all <= 1'b0;
    link_up <= 1'b1;

    // Run traffic, then drain
    repeat (1000) @(posedge clk);
    traffic_on = 1'b0;
    sequencer_on = 1'b0;
    wait_idle(10000, "at the end");

    // Check every request done and every line as written
    for (int l = 0; l < LINES; l++) begin
      if (chip_memory[l] != reference[l]) fail($sformatf("line %0d holds write %0d, expected write %0d", l, chip_memory[l], reference[l]));
    end
    if (reads_returned != reads_accepted) fail($sformatf("%0d of %0d reads returned", reads_returned, reads_accepted));
    if (rd_accept_expected.size() != 0 || write_seen_expected.size() != 0) fail("acceptances not reported");
    $display("cmd_framing_tb: %0d reads (%0d from the sequencer), %0d writes (%0d from the sequencer), %0d commands, %0d slots",
             reads_accepted, seq_reads, writes_accepted, seq_writes, new_commands, slots_issued);
    $display("cmd_framing_tb: %0d reads executed, %0d returned with cache_rd_error, %0d answers dropped",
             reads_executed, error_returns, answers_dropped);
    if (errors == 0) $display("cmd_framing_tb: PASS");
    else $display("cmd_framing_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
