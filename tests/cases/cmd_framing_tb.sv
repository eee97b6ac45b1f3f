// Command framing unit test

`timescale 1ns/1ps

module cmd_framing_tb;

  localparam int REQUESTS = 900;
  localparam int LINES = 4;
  localparam int LINK_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // DUT inputs
  logic          cache_req_valid = 1'b0;
  logic          cache_req_write = 1'b0;
  logic [31:0]   cache_req_line = '0;
  logic [4:0]    cache_req_tag = '0;
  logic          cache_wr_valid = 1'b0;
  logic [511:0]  cache_wr_data = '0;
  logic          cache_wr_last = 1'b0;
  logic          rrb_release = 1'b0;
  logic          train_align_all = 1'b1;
  logic [4:0]    train_align_mask = '0;
  logic          train_flush = 1'b1;
  logic          hold_writes = 1'b0;
  logic          link_up = 1'b0;
  logic          tx_rewind = 1'b0;
  logic [7:0]    wr_ready = '0;

  // DUT outputs
  logic          cache_req_ready;
  logic          cache_wr_ready;
  logic          seq_req_ready;
  logic          seq_beat_ready;
  logic          cache_write_seen;
  logic [31:0]   cache_write_line;
  logic          rd_accept;
  logic [4:0]    rd_accept_tag;
  logic          rd_accept_seqr;
  logic          rd_framed;
  logic [4:0]    rd_framed_seq;
  logic [15:0]   slot_count;
  logic          slot_issue;
  logic          wb_beat_write;
  logic          wb_beat_from_seq;
  logic [4:0]    wb_beat_line;
  logic [1:0]    wb_beat_index;
  logic          wb_fill_req;
  logic [4:0]    wb_fill_line;
  logic          wb_fill_take;
  logic          wb_fill_flush;
  logic          wb_slot_valid;
  logic [2047:0] wb_slot_data;
  logic [7:0]    wr_valid;
  logic [23:0]   wr_type;
  logic [39:0]   wr_seq;
  logic [2047:0] wr_data;
  logic [39:0]   wr_align;
  logic [127:0]  wr_count;
  logic [7:0]    wr_flush;
  logic [7:0]    wr_poison;

  cmd_framing dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cache_req_valid  (cache_req_valid),
    .cache_req_ready  (cache_req_ready),
    .cache_req_write  (cache_req_write),
    .cache_req_line   (cache_req_line),
    .cache_req_tag    (cache_req_tag),
    .cache_wr_valid   (cache_wr_valid),
    .cache_wr_ready   (cache_wr_ready),
    .cache_wr_last    (cache_wr_last),
    .seq_req_valid    (1'b0),
    .seq_req_ready    (seq_req_ready),
    .seq_req_write    (1'b0),
    .seq_req_line     (32'd0),
    .seq_req_poison   (1'b0),
    .seq_beat_valid   (1'b0),
    .seq_beat_ready   (seq_beat_ready),
    .cache_write_seen (cache_write_seen),
    .cache_write_line (cache_write_line),
    .rd_accept        (rd_accept),
    .rd_accept_tag    (rd_accept_tag),
    .rd_accept_seqr   (rd_accept_seqr),
    .rrb_release      (rrb_release),
    .rd_framed        (rd_framed),
    .rd_framed_seq    (rd_framed_seq),
    .train_align_all  (train_align_all),
    .train_align_mask (train_align_mask),
    .train_flush      (train_flush),
    .hold_writes      (hold_writes),
    .link_up          (link_up),
    .tx_rewind        (tx_rewind),
    .slot_count       (slot_count),
    .slot_issue       (slot_issue),
    .wb_beat_write    (wb_beat_write),
    .wb_beat_from_seq (wb_beat_from_seq),
    .wb_beat_line     (wb_beat_line),
    .wb_beat_index    (wb_beat_index),
    .wb_fill_req      (wb_fill_req),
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
    .wr_poison        (wr_poison)
  );

  write_buffer u_write_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .beat_write     (wb_beat_write),
    .beat_from_seq  (wb_beat_from_seq),
    .beat_line      (wb_beat_line),
    .beat_index     (wb_beat_index),
    .cache_wr_data  (cache_wr_data),
    .seqr_beat_data ('0),
    .fill_req       (wb_fill_req),
    .fill_line      (wb_fill_line),
    .fill_take      (wb_fill_take),
    .fill_flush     (wb_fill_flush),
    .slot_valid     (wb_slot_valid),
    .slot_data      (wb_slot_data)
  );

  typedef struct packed {
    logic [2:0]    kind;
    logic [511:0]  cmds;
    logic [4:0]    seq;
    logic [2047:0] data;
  } slot_t;

  int errors = 0;
  int cycle = 0;

  // Cache side state
  int issued = 0;
  int write_ids[$];
  int beat = 0;
  int next_id = 1;
  int reference [LINES];
  int expect_read[$];

  // Chip model state
  slot_t link[$];
  int chip_memory [LINES];
  int expected_seq = 0;
  int write_line [32];
  bit write_known [32];
  int reads_done = 0;
  int release_owed = 0;
  int cooldown = 0;
  int retrain_commands = 0;
  bit reads_only = 1'b0;
  bit paused = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] word_of(input int id, input int c, input int s);
    return {32'(id), 16'(c), 16'(s)};
  endfunction

  // Execute one slot at the chip
  task automatic deliver(input slot_t slot);
    int op;
    int seq;
    int line;
    int distance;
    int id;
    case (slot.kind)
      3'd3: begin
        for (int p = 0; p < 8; p++) begin
          op = int'(slot.cmds[64*p+62 +: 2]);
          seq = int'(slot.cmds[64*p+57 +: 5]);
          line = int'(slot.cmds[64*p +: 32]);
          if (op == 0) continue;
          distance = (expected_seq - seq + 32) % 32;
          if (distance >= 1 && distance <= 16) continue;
          if (seq != expected_seq) fail($sformatf("sequence gap: got %0d, expected %0d", seq, expected_seq));
          expected_seq = (seq + 1) % 32;
          if (op == 2) begin
            write_line[seq] = line;
            write_known[seq] = 1'b1;
          end else begin
            if (expect_read.size() == 0) begin
              fail("read with no read outstanding");
            end else begin
              if (chip_memory[line] != expect_read[0]) begin
                fail($sformatf("read of line %0d returned %0d, expected %0d", line, chip_memory[line], expect_read[0]));
              end
              void'(expect_read.pop_front());
            end
            reads_done++;
            release_owed++;
          end
        end
      end
      3'd2: begin
        seq = int'(slot.seq);
        if (!write_known[seq]) begin
          fail($sformatf("write data for unknown command %0d", seq));
        end else begin
          id = int'(slot.data[63:32]);
          for (int s = 0; s < 8; s++) begin
            for (int c = 0; c < 4; c++) begin
              if (slot.data[256*s + 64*c +: 64] != word_of(id, c, s)) fail("write data out of place");
            end
          end
          chip_memory[write_line[seq]] = id;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Sample at the clock edge
  always @(posedge clk) begin
    slot_t slot;
    cycle++;
    if (rst_n) begin
      if (!link_up && (cache_req_ready || cache_wr_ready)) fail("ready before the link is up");
      if (cache_wr_ready && (write_ids.size() == 0)) fail("write data ready with no write waiting");

      // Requests
      if (cache_req_valid && cache_req_ready) begin
        if (cache_req_write) begin
          reference[cache_req_line] = next_id;
          write_ids.push_back(next_id);
          next_id++;
        end else begin
          expect_read.push_back(reference[cache_req_line]);
        end
        issued++;
      end

      // Write beats
      if (cache_wr_valid && cache_wr_ready) begin
        beat++;
        if (beat == 4) begin
          beat = 0;
          void'(write_ids.pop_front());
        end
      end

      // Slots into the link
      if (slot_issue) begin
        slot.kind = wr_type[2:0];
        slot.seq = wr_seq[4:0];
        slot.data = wr_data;
        for (int s = 0; s < 8; s++) begin
          slot.cmds[64*s +: 64] = wr_data[256*s +: 64];
          if (wr_type[3*s +: 3] != wr_type[2:0]) fail("slices disagree on the slot type");
        end
        if (train_align_all && (slot.kind != 3'd7)) fail("live slot during training");
        if (train_align_mask != 0) begin
          if (slot.kind == 3'd2) fail("WRITE slot while a channel retrains");
          if (slot.kind == 3'd3) begin
            for (int p = 0; p < 8; p++) begin
              if (slot.cmds[64*p+62 +: 2] == 2'd2) fail("write command while a channel retrains");
              if (slot.cmds[64*p+62 +: 2] != 2'd0) retrain_commands++;
            end
          end
        end
        if (slot.kind != 3'd7) link.push_back(slot);
        cooldown = 4 + $urandom_range(0, 2);
      end else if (cooldown > 0) begin
        cooldown--;
      end
      while (link.size() > LINK_DELAY) begin
        deliver(link.pop_front());
      end
      if (tx_rewind) begin
        link.delete();
      end
    end
  end

  // Drive away from the edge
  always @(negedge clk) begin
    wr_ready <= (rst_n && cooldown == 0) ? 8'hFF : 8'h00;
    rrb_release <= 1'b0;
    if (release_owed > 0) begin
      rrb_release <= 1'b1;
      release_owed--;
    end
    if (!cache_req_valid || cache_req_ready) begin
      cache_req_valid <= 1'b0;
    end
    if ((issued + (cache_req_valid && !cache_req_ready ? 1 : 0)) < REQUESTS && link_up && !paused
        && (!cache_req_valid || cache_req_ready) && ($urandom_range(0, 3) != 0)) begin
      cache_req_valid <= 1'b1;
      cache_req_write <= !reads_only && ($urandom_range(0, 1) == 1);
      cache_req_line <= 32'($urandom_range(0, LINES - 1));
      cache_req_tag <= 5'($urandom_range(0, 31));
    end
    if ((write_ids.size() > 0) && ($urandom_range(0, 2) != 0)) begin
      cache_wr_valid <= 1'b1;
      cache_wr_last <= beat == 3;
      for (int s = 0; s < 8; s++) begin
        cache_wr_data[64*s +: 64] <= word_of(write_ids[0], beat, s);
      end
    end else begin
      cache_wr_valid <= 1'b0;
    end
  end

  // Phases: training, traffic, a resend, a channel retrain
  initial begin
    for (int l = 0; l < LINES; l++) begin
      reference[l] = 0;
      chip_memory[l] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("reset released");
    repeat (60) @(posedge clk);
    train_align_all <= 1'b0;
    train_flush <= 1'b0;
    link_up <= 1'b1;
    $display("link up at cycle %0d", cycle);

    for (int r = 0; r < 4; r++) begin
      repeat (300 + 97 * r) @(posedge clk);
      $display("transmit reset at cycle %0d, %0d reads checked", cycle, reads_done);
      @(negedge clk);
      tx_rewind <= 1'b1;
      train_align_all <= 1'b1;
      @(negedge clk);
      tx_rewind <= 1'b0;
      repeat (80) @(posedge clk);
      @(negedge clk);
      train_align_all <= 1'b0;
    end

    // Drain, then send reads alone through the retrain
    paused = 1'b1;
    repeat (1500) @(posedge clk);
    paused = 1'b0;
    reads_only = 1'b1;
    repeat (20) @(posedge clk);
    $display("channel 2 retrains at cycle %0d, %0d reads checked", cycle, reads_done);
    @(negedge clk);
    hold_writes <= 1'b1;
    train_align_mask <= 5'b00100;
    repeat (400) @(posedge clk);
    @(negedge clk);
    $display("channel 2 back at cycle %0d, %0d commands sent while it retrained", cycle, retrain_commands);
    if (retrain_commands > 15) fail("too many commands while a channel retrains");
    if (retrain_commands == 0) fail("no command sent while a channel retrains");
    hold_writes <= 1'b0;
    train_align_mask <= '0;
    reads_only = 1'b0;

    repeat (8000) @(posedge clk);
    if (issued != REQUESTS) fail($sformatf("only %0d of %0d requests accepted", issued, REQUESTS));
    if (expect_read.size() != 0) fail($sformatf("%0d reads never executed", expect_read.size()));
    if (write_ids.size() != 0) fail("write data left waiting");
    for (int l = 0; l < LINES; l++) begin
      if (chip_memory[l] != reference[l]) fail($sformatf("line %0d holds %0d, expected %0d", l, chip_memory[l], reference[l]));
    end
    $display("%0d requests, %0d reads checked, %0d slots", issued, reads_done, slot_count);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
