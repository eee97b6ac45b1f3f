// Read-return buffer and read tracker

module read_return (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          link_up,

  // reads accepted and framed
  input  logic          rd_accept,
  input  logic [4:0]    rd_accept_tag,
  input  logic          rd_accept_seqr,
  output logic          rrb_release,
  input  logic          rd_framed,
  input  logic [4:0]    rd_framed_seq,

  // line mark (cycle 5) and the expected answer
  input  logic          mark_valid,
  input  logic          mark_read,
  input  logic          mark_error,
  input  logic          mark_later,
  input  logic [4:0]    mark_later_seq,
  output logic [4:0]    mark_seq,
  output logic          mark_seq_valid,
  input  logic          mark_seq_sent,
  output logic          lost_seq_held,
  output logic [4:0]    lost_seq,

  // decoded words from the slices (cycle 8)
  input  logic [7:0]    slice_rd_valid,
  input  logic [2047:0] slice_rd_data,
  input  logic [7:0]    slice_rd_error,

  // cache read return
  output logic          cache_rd_valid,
  input  logic          cache_rd_ready,
  output logic [511:0]  cache_rd_data,
  output logic [4:0]    cache_rd_tag,
  output logic          cache_rd_last,
  output logic          cache_rd_error,

  // lines read for the rebuild sequencer
  output logic          seqr_beat_valid,
  input  logic          seqr_beat_ready,
  output logic [511:0]  seqr_beat_data,
  output logic          seqr_beat_last,
  output logic          seqr_line_error,
  output logic          seqr_line_lost,

  output logic          uncorrectable_line
);

  localparam int ANSWER_TIMEOUT = 400;

  // Tracker pointers, with a wrap bit where two are compared
  logic [5:0] alloc_ptr;
  logic [5:0] frame_ptr;
  logic [5:0] answer_ptr;
  logic [4:0] free_line;

  // Line state
  logic [4:0]  line_tag [32];
  logic [4:0]  line_seq [32];
  logic [31:0] line_seqr;
  logic [31:0] line_error;
  logic [31:0] line_lost;
  logic [31:0] line_filled;
  logic [31:0] line_waiting;

  // Accept and frame reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      frame_ptr <= '0;
      line_seqr <= '0;
      for (int l = 0; l < 32; l++) begin
        line_tag[l] <= '0;
        line_seq[l] <= '0;
      end
    end else begin
      if (rd_accept) begin
        line_tag[alloc_ptr[4:0]] <= rd_accept_tag;
        line_seqr[alloc_ptr[4:0]] <= rd_accept_seqr;
        alloc_ptr <= alloc_ptr + 6'd1;
      end
      if (rd_framed) begin
        line_seq[frame_ptr[4:0]] <= rd_framed_seq;
        frame_ptr <= frame_ptr + 6'd1;
      end
    end
  end

  // Take read answers (cycle 6)
  logic       answer;
  logic       answer_taken;
  logic       answer_expired;
  logic       answer_lost;
  logic       answer_void;
  logic [3:0] void_window;
  logic       seq_reload;
  logic [8:0] answer_wait;
  logic [5:0] answer_next;
  logic [5:0] frame_next;

  // Take an answer to a later read (cycle 7)
  // Its sequence number is unique among the waiting reads, which are
  // ordered by their distance from the oldest one's, mark_seq. The reads
  // before it return with cache_rd_error and skip the write window.
  logic        later_taken;
  logic [31:0] later_match;
  logic [31:0] later_skip;
  logic [31:0] later_after;
  logic [4:0]  later_distance;
  logic [4:0]  later_line;
  logic [5:0]  later_next;
  logic [4:0]  later_next_seq;

  always_comb begin
    later_distance = mark_later_seq - mark_seq;
    later_line = '0;
    later_next_seq = '0;
    for (int l = 0; l < 32; l++) begin
      later_match[l] = line_waiting[l] && (line_seq[l] == mark_later_seq);
      later_skip[l] = line_waiting[l] && ((line_seq[l] - mark_seq) < later_distance);
    end
    for (int l = 0; l < 32; l++) begin
      later_after[l] = line_waiting[l] && later_match[(l + 31) % 32];
      later_line = later_line | (later_match[l] ? 5'(l) : 5'd0);
      later_next_seq = later_next_seq | (later_after[l] ? line_seq[l] : 5'd0);
    end
  end

  assign later_taken = mark_valid && mark_read && mark_later && (|later_match);
  assign later_next = {answer_ptr[5] ^ (later_line < answer_ptr[4:0]), later_line} + 6'd1;

  // Give up on the oldest read once its COMMAND slot has been out for
  // ANSWER_TIMEOUT cycles of a running link with no answer taken. Its answer
  // slot was dropped, or its chips lost it in a retraining, and no answer to
  // a later read has come since. The line returns with cache_rd_error and
  // skips the write window, unless an answer to a later read is taken in
  // the same cycle, which covers it.
  // The count starts at the slot, not at the framing, because a channel
  // retraining can hold a framed read behind writes for longer than any
  // answer takes. 400 cycles cover a 64-slot round trip, the longest that
  // training accepts.
  assign answer_taken = mark_valid && mark_read && !mark_later && !answer_void;
  assign answer_expired = link_up && mark_seq_valid && !answer_taken && (answer_wait == 9'(ANSWER_TIMEOUT - 1));
  assign answer_lost = answer_expired && !later_taken;
  assign answer = answer_taken || answer_expired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wait <= '0;
    end else if (!link_up || !mark_seq_valid || !mark_seq_sent || answer || later_taken) begin
      answer_wait <= '0;
    end else begin
      answer_wait <= answer_wait + 9'd1;
    end
  end

  assign answer_next = answer_ptr + {5'd0, answer};
  assign frame_next = frame_ptr + {5'd0, rd_framed};

  // Void the answers matched against mark_seq before it moved on
  // The slices match a slot against mark_seq four cycles before its answer
  // is taken here. Once mark_seq moves to another read other than by an
  // answer taken, for example at the timeout, an answer matched in those
  // four cycles belongs to a read no longer expected.
  assign seq_reload = answer_expired || later_taken || (rd_framed && (frame_ptr == answer_next));
  assign answer_void = |void_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      void_window <= '0;
    end else begin
      void_window <= {void_window[2:0], seq_reload};
    end
  end

  // Hold back the number of a read given up at the timeout
  // Its answer may still arrive late, and a newer read framed with the same
  // number would take it. The framing skips the number for ANSWER_TIMEOUT
  // cycles, or until an answer to a later read is taken, since the chips
  // answer in order. Timeouts are at least ANSWER_TIMEOUT cycles apart, so
  // one number is held at a time.
  logic [8:0] lost_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_seq_held <= 1'b0;
      lost_seq <= '0;
      lost_wait <= '0;
    end else if (answer_lost) begin
      lost_seq_held <= 1'b1;
      lost_seq <= mark_seq;
      lost_wait <= '0;
    end else if (answer_taken || later_taken || (lost_wait == 9'(ANSWER_TIMEOUT - 1))) begin
      lost_seq_held <= 1'b0;
      lost_wait <= '0;
    end else if (lost_seq_held) begin
      lost_wait <= lost_wait + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ptr <= '0;
      mark_seq <= '0;
      mark_seq_valid <= 1'b0;
      line_waiting <= '0;
    end else begin
      if (later_taken) begin
        answer_ptr <= later_next;
        mark_seq_valid <= (|later_after) || rd_framed;
        mark_seq <= (|later_after) ? later_next_seq : rd_framed_seq;
        for (int l = 0; l < 32; l++) begin
          if (later_skip[l] || later_match[l]) begin
            line_waiting[l] <= 1'b0;
          end
        end
      end else begin
        answer_ptr <= answer_next;
        mark_seq_valid <= (answer_next != frame_next);
        if (rd_framed && (frame_ptr == answer_next)) begin
          mark_seq <= rd_framed_seq;
        end else begin
          mark_seq <= line_seq[answer_next[4:0]];
        end
        if (answer) begin
          line_waiting[answer_ptr[4:0]] <= 1'b0;
        end
      end
      if (rd_framed) begin
        line_waiting[frame_ptr[4:0]] <= 1'b1;
      end
    end
  end

  // Carry the answered line to the write window (cycles 7 and 8)
  logic       line_valid_7;
  logic [4:0] line_7;
  logic       line_valid_8;
  logic [4:0] line_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_7 <= 1'b0;
      line_7 <= '0;
      line_valid_8 <= 1'b0;
      line_8 <= '0;
    end else begin
      line_valid_7 <= answer_taken || later_taken;
      line_7 <= later_taken ? later_line : answer_ptr[4:0];
      line_valid_8 <= line_valid_7;
      line_8 <= line_7;
    end
  end

  // Write one word a cycle into each macro (cycles 9 to 12)
  // The slices hold rd_data from one rd_valid to the next, and line answers
  // are at least five cycles apart, so the four words are read in place.
  logic       write_valid;
  logic [4:0] write_line;
  logic [1:0] write_beat;
  logic       slice_error;

  assign slice_error = |(slice_rd_valid & slice_rd_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_line <= '0;
      write_beat <= '0;
    end else if (line_valid_8) begin
      write_valid <= 1'b1;
      write_line <= line_8;
      write_beat <= '0;
    end else if (write_valid) begin
      write_beat <= write_beat + 2'd1;
      if (write_beat == 2'd3) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Read side pointers
  logic [7:0] out_ptr;
  logic [7:0] issue_ptr;
  logic [7:0] issue_lead;
  logic       issue;
  logic       inflight;
  logic [7:0] inflight_ptr;
  logic       out_take;
  logic       data_hit;
  logic       buffer_full;
  logic       load;

  // Output buffer entries
  logic         rd_valid_q;
  logic [1:0]   entry_valid;
  logic         write_entry;
  logic         read_entry;
  logic [31:0]  read_select;
  logic [511:0] entry_data [2];
  logic [4:0]   entry_tag [2];
  logic [1:0]   entry_last;
  logic [1:0]   entry_error;
  logic [1:0]   entry_lost;
  logic [1:0]   entry_seqr;

  assign issue_lead = issue_ptr - out_ptr;
  assign issue = line_filled[issue_ptr[6:2]] && (issue_lead <= 8'd1) && !buffer_full;

  // Load an entry only when it is free by the registered occupancy
  // The entries' enables then come from registers and the macro read, never
  // from cache_rd_ready. With one entry held, the other loads in every cycle.
  assign buffer_full = entry_valid[write_entry];
  assign data_hit = inflight && (inflight_ptr == out_ptr);
  assign load = data_hit && !buffer_full;
  assign out_take = (rd_valid_q && cache_rd_ready) || (seqr_beat_valid && seqr_beat_ready);

  // Line error register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_error <= '0;
    end else begin
      if (answer) begin
        line_error[answer_ptr[4:0]] <= mark_error || answer_lost;
      end
      for (int l = 0; l < 32; l++) begin
        if (later_taken && later_skip[l]) begin
          line_error[l] <= 1'b1;
        end
      end
      if (later_taken) begin
        line_error[later_line] <= mark_error;
      end
      if (write_valid && (write_beat == 2'd0) && slice_error) begin
        line_error[write_line] <= 1'b1;
      end
    end
  end

  // Flag the lines that return with no answer decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_lost <= '0;
    end else begin
      if (answer) begin
        line_lost[answer_ptr[4:0]] <= answer_lost;
      end
      for (int l = 0; l < 32; l++) begin
        if (later_taken && later_skip[l]) begin
          line_lost[l] <= 1'b1;
        end
      end
      if (later_taken) begin
        line_lost[later_line] <= 1'b0;
      end
    end
  end

  // Line filled and freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_filled <= '0;
      free_line <= '0;
    end else begin
      if (write_valid && (write_beat == 2'd3)) begin
        line_filled[write_line] <= 1'b1;
      end
      if (answer_lost) begin
        line_filled[answer_ptr[4:0]] <= 1'b1;
      end
      for (int l = 0; l < 32; l++) begin
        if (later_taken && later_skip[l]) begin
          line_filled[l] <= 1'b1;
        end
      end
      if (out_take && cache_rd_last) begin
        line_filled[free_line] <= 1'b0;
        free_line <= free_line + 5'd1;
      end
    end
  end

  // Issue macro reads ahead of the output buffer
  // A read whose data finds both entries full is dropped and issued again,
  // so that cache_rd_ready never reaches the macro pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr <= '0;
      out_ptr <= '0;
      inflight <= 1'b0;
      inflight_ptr <= '0;
    end else begin
      inflight <= issue;
      inflight_ptr <= issue_ptr;
      if (data_hit && buffer_full) begin
        issue_ptr <= out_ptr;
      end else if (issue) begin
        issue_ptr <= issue_ptr + 8'd1;
      end
      if (load) begin
        out_ptr <= out_ptr + 8'd1;
      end
    end
  end

  // Macros
  logic [511:0] macro_rd_data;

  for (genvar s = 0; s < 8; s++) begin : gen_macro
    sram_128x64 u_macro (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .wr_en     (write_valid),
      .wr_addr   ({write_line, write_beat}),
      .wr_data   (slice_rd_data[256*s + 64*write_beat +: 64]),
      .wr_mask   ({64{1'b1}}),
      .rd_en     (issue),
      .rd_addr   (issue_ptr[6:0]),
      .rd_data   (macro_rd_data[64*s +: 64])
    );
  end

  // Output buffer control
  logic [4:0] out_line;
  logic       out_line_seqr;
  logic [1:0] valid_next;
  logic [1:0] seqr_next;
  logic       read_next;

  assign out_line = out_ptr[6:2];
  assign out_line_seqr = line_seqr[out_line];
  assign read_next = read_entry ^ out_take;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      valid_next[e] = entry_valid[e] && !(out_take && (read_entry == 1'(e)));
      seqr_next[e] = entry_seqr[e];
      if (load && (write_entry == 1'(e))) begin
        valid_next[e] = 1'b1;
        seqr_next[e] = out_line_seqr;
      end
    end
  end

  // Move only the pointers and valid bits on a pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      seqr_beat_valid <= 1'b0;
      entry_valid <= '0;
      entry_seqr <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      read_select <= '0;
    end else begin
      rd_valid_q <= valid_next[read_next] && !seqr_next[read_next];
      seqr_beat_valid <= valid_next[read_next] && seqr_next[read_next];
      entry_valid <= valid_next;
      entry_seqr <= seqr_next;
      write_entry <= write_entry ^ load;
      read_entry <= read_next;
      read_select <= {32{read_next}};
    end
  end

  // Load the line fields of an entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_tag[e] <= '0;
      end
      entry_last <= '0;
      entry_error <= '0;
      entry_lost <= '0;
    end else if (load) begin
      entry_tag[write_entry] <= line_tag[out_line];
      entry_last[write_entry] <= (out_ptr[1:0] == 2'd3);
      entry_error[write_entry] <= line_error[out_line];
      entry_lost[write_entry] <= line_lost[out_line];
    end
  end

  // Load the data of an entry
  // The data needs no reset, because the valid bits say which entry holds a beat.
  always_ff @(posedge clk) begin
    if (load) begin
      entry_data[write_entry] <= macro_rd_data;
    end
  end

  // Drive the outputs through one mux on the read pointer
  // The data mux takes its select from 32 copies of the read pointer, each
  // for 16 bits, because one register driving 512 mux selects misses the
  // output budget at synthesis.
  for (genvar g = 0; g < 32; g++) begin : gen_data_mux
    assign cache_rd_data[16*g +: 16] = read_select[g] ? entry_data[1][16*g +: 16] : entry_data[0][16*g +: 16];
  end

  // Drop valid as soon as the reset asserts, since the core clock may be stopped in reset
  // Logic inside takes the register, to keep the reset tree off its paths.
  assign cache_rd_valid = rd_valid_q && rst_n;
  assign cache_rd_tag = entry_tag[read_entry];
  assign cache_rd_last = entry_last[read_entry];
  assign cache_rd_error = entry_error[read_entry];

  assign seqr_beat_data = cache_rd_data;
  assign seqr_beat_last = cache_rd_last;
  assign seqr_line_error = cache_rd_error;
  assign seqr_line_lost = entry_lost[read_entry];

  assign rrb_release = out_take && cache_rd_last;
  assign uncorrectable_line = rd_valid_q && cache_rd_ready && cache_rd_last && cache_rd_error;

endmodule
