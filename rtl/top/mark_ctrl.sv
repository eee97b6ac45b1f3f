// Channel mark control and error counters

module mark_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // per-channel flags from the slices, bit 5s + c
  input  logic [7:0]  err_valid,
  input  logic [39:0] err_read_ok,
  input  logic [39:0] err_erased,
  input  logic [39:0] err_corrected,
  input  logic [39:0] err_align,
  input  logic [39:0] err_chip_error,
  input  logic [39:0] err_answer,
  input  logic [199:0] err_seq,

  // line mark to every slice
  output logic        mark_valid,
  output logic        mark_read,
  output logic [4:0]  mark_channel,
  output logic        mark_error,
  output logic        mark_later,
  output logic [4:0]  mark_later_seq,

  // expected read answer and the commands sent
  input  logic [4:0]  mark_seq,
  input  logic        mark_seq_valid,
  input  logic        mark_seq_sent,
  input  logic [4:0]  sent_seq,

  // mark reasons
  input  logic [4:0]  channel_down,
  input  logic [4:0]  retraining,
  input  logic [4:0]  retrain_done,
  input  logic [4:0]  seqr_mark,
  input  logic [4:0]  mark_force,
  input  logic [39:0] lane_down,
  input  logic [39:0] lane_started,
  input  logic        link_settled,

  // lines returned with an error
  input  logic        uncorrectable_line,

  // status, counters and events
  output logic [4:0]  mark,
  output logic [79:0] corrected_count,
  output logic [79:0] erased_count,
  output logic [15:0] uncorrectable_count,
  output logic        uncorrectable_event,
  output logic        chip_error_event
);

  logic [4:0] chip_error;

  // Merge the slices
  logic       slot_valid;
  logic [4:0] read_ok_all;
  logic [4:0] erased_any;
  logic [4:0] align_any;

  always_comb begin
    read_ok_all = '1;
    erased_any = '0;
    align_any = '0;
    for (int s = 0; s < 8; s++) begin
      read_ok_all = read_ok_all & err_read_ok[5*s +: 5];
      erased_any = erased_any | err_erased[5*s +: 5];
      align_any = align_any | err_align[5*s +: 5];
    end
  end

  assign slot_valid = |err_valid;

  // Classify the slot
  // ALIGN frames carry no CRC, and some slot counts give the residue of a
  // READ, so a channel with an ALIGN frame never counts as answering. More
  // than half of the unmarked channels must answer, so that one channel out
  // of step can neither make nor hide a read answer.
  logic [4:0] unusable;
  logic [4:0] rebuild;
  logic [4:0] answering;
  logic [2:0] answer_count;
  logic [2:0] unmarked_count;
  logic       slot_read;
  logic       two_unusable;

  assign unusable = mark | erased_any | align_any;
  assign answering = read_ok_all & ~align_any & ~mark;

  always_comb begin
    answer_count = '0;
    for (int c = 0; c < 5; c++) begin
      answer_count = answer_count + {2'd0, answering[c]};
    end
  end

  // Take the reads sent so far, a cycle late
  // A chip that lags the others can answer with the number of a read that
  // the top has since returned and framed again. An answer that names a read
  // whose COMMAND slot has not gone out is such a stale one, so neither
  // rule takes it. sent_ahead is 0 both when no read and when all 32 are sent,
  // and mark_seq_sent tells the two apart.
  logic [4:0] sent_base;
  logic [4:0] sent_ahead;
  logic       oldest_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_base <= '0;
      sent_ahead <= '0;
      oldest_sent <= 1'b0;
    end else begin
      sent_base <= mark_seq;
      sent_ahead <= sent_seq - mark_seq;
      oldest_sent <= mark_seq_valid && ((sent_seq != mark_seq) || mark_seq_sent);
    end
  end

  assign slot_read = mark_seq_valid && oldest_sent && ({answer_count, 1'b0} > {1'b0, unmarked_count});

  always_comb begin
    rebuild = '0;
    two_unusable = 1'b0;
    for (int c = 0; c < 5; c++) begin
      if (unusable[c]) begin
        if (|rebuild) begin
          two_unusable = 1'b1;
        end else begin
          rebuild[c] = 1'b1;
        end
      end
    end
  end

  // Merge each channel's answer to any read (cycle 5)
  // A slot that does not answer the oldest read is taken, a cycle later,
  // as the answer to a later one when more than half of the unmarked
  // channels answer it with the same sequence number. The chips answer in
  // order, so the answers to the reads before it were lost.
  logic            later_check;
  logic [4:0]      later_answer;
  logic [4:0][4:0] later_seq_and;
  logic [4:0][4:0] later_seq_or;
  logic [4:0]      answer_all;
  logic [4:0][4:0] seq_and;
  logic [4:0][4:0] seq_or;

  always_comb begin
    answer_all = '1;
    for (int c = 0; c < 5; c++) begin
      seq_and[c] = '1;
      seq_or[c] = '0;
    end
    for (int s = 0; s < 8; s++) begin
      answer_all = answer_all & err_answer[5*s +: 5];
      for (int c = 0; c < 5; c++) begin
        seq_and[c] = seq_and[c] & err_seq[25*s + 5*c +: 5];
        seq_or[c] = seq_or[c] | err_seq[25*s + 5*c +: 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_check <= 1'b0;
      later_answer <= '0;
      later_seq_and <= '0;
      later_seq_or <= '0;
    end else begin
      later_check <= slot_valid && !slot_read && mark_seq_valid;
      later_answer <= answer_all & ~align_any;
      later_seq_and <= seq_and;
      later_seq_or <= seq_or;
    end
  end

  // Find the sequence number that most unmarked channels answer (cycle 6)
  logic [4:0]      later_sent;
  logic [4:0]      later_usable;
  logic [4:0][2:0] later_votes;
  logic [4:0]      later_agree;
  logic            later;
  logic [4:0]      later_seq;
  logic [4:0]      later_rebuild;
  logic            later_two_unusable;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      later_sent[c] = oldest_sent && ((sent_ahead == 5'd0) || (5'(later_seq_or[c] - sent_base) < sent_ahead));
      later_usable[c] = later_answer[c] && !mark[c] && later_sent[c] && (later_seq_and[c] == later_seq_or[c]);
    end
    for (int c = 0; c < 5; c++) begin
      later_votes[c] = '0;
      for (int d = 0; d < 5; d++) begin
        later_votes[c] = later_votes[c] + {2'd0, later_usable[d] && (later_seq_or[d] == later_seq_or[c])};
      end
      later_agree[c] = later_usable[c] && ({later_votes[c], 1'b0} > {1'b0, unmarked_count});
    end
    later = later_check && (|later_agree);
    later_seq = '0;
    for (int c = 4; c >= 0; c--) begin
      if (later_agree[c]) begin
        later_seq = later_seq_or[c];
      end
    end
    later_rebuild = '0;
    later_two_unusable = 1'b0;
    for (int c = 0; c < 5; c++) begin
      if (!later_agree[c]) begin
        if (|later_rebuild) begin
          later_two_unusable = 1'b1;
        end else begin
          later_rebuild[c] = 1'b1;
        end
      end
    end
  end

  // Register the line mark (cycle 5, or cycle 6 for an answer to a later read)
  // Hold the channel and error until the next slot, so that the slice's
  // rebuild register stays on this line while its words are written out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_read <= 1'b0;
      mark_channel <= '0;
      mark_error <= 1'b0;
      mark_later <= 1'b0;
      mark_later_seq <= '0;
    end else begin
      mark_valid <= slot_valid || later;
      mark_read <= slot_valid ? slot_read : later;
      mark_later <= !slot_valid && later;
      if (slot_valid) begin
        mark_channel <= rebuild;
        mark_error <= two_unusable;
      end else if (later) begin
        mark_channel <= later_rebuild;
        mark_error <= later_two_unusable;
        mark_later_seq <= later_seq;
      end
    end
  end

  // Find channels whose live lanes all carry ERROR frames
  // One bit error can give a READ frame the residue of ERROR, so a chip error
  // needs every lane of the channel. A down lane's frame is stale and is left
  // out, but at least one live lane must carry ERROR. A lane armed for slot T
  // shows its start pointer as write count, so the decoder takes the old words
  // behind that pointer as written. Such a lane counts once it has started.
  logic [39:0] error_lane;
  logic [4:0]  error_all;
  logic [4:0]  error_seen;
  logic [4:0]  chip_error_slot;

  assign error_lane = err_chip_error & lane_started;

  always_comb begin
    error_all = '1;
    error_seen = '0;
    for (int s = 0; s < 8; s++) begin
      error_all = error_all & (error_lane[5*s +: 5] | lane_down[5*s +: 5]);
      error_seen = error_seen | (error_lane[5*s +: 5] & ~lane_down[5*s +: 5]);
    end
  end

  // Take chip errors only from channels trained since they last retrained
  // A retraining channel's lanes carry ALIGN and stale words until slot T has
  // been popped. An aborted retraining leaves them out of the pop, neither
  // live nor down, so the channel waits for its next retrain_done.
  // A transmit reset cuts the slots in its slice's FIFOs, and a chip that
  // drops a cut COMMAND slot sends ERROR until the downstream retraining
  // reaches it. The upstream slots sent before then are popped by the end of
  // the recount, so no chip error is taken from the transmit reset until the
  // link is up again.
  logic [4:0] trained;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained <= '0;
      settled <= 1'b0;
    end else begin
      trained <= (trained | retrain_done) & ~retraining;
      settled <= link_settled;
    end
  end

  assign chip_error_slot = error_all & error_seen & trained & {5{settled}};

  // Hold chip errors until the channel retrains
  // The event is taken from the held bits, a cycle later, to keep the far
  // slices' flags off its path.
  logic [4:0] chip_error_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_error <= '0;
      chip_error_last <= '0;
      chip_error_event <= 1'b0;
    end else begin
      chip_error_last <= chip_error;
      chip_error_event <= |(chip_error & ~chip_error_last);
      if (slot_valid) begin
        chip_error <= (chip_error & ~retrain_done) | chip_error_slot;
      end else begin
        chip_error <= chip_error & ~retrain_done;
      end
    end
  end

  // Combine the mark reasons
  logic [4:0] mark_next;
  logic [2:0] unmarked_next;

  assign mark_next = channel_down | retraining | chip_error | seqr_mark | mark_force;

  always_comb begin
    unmarked_next = '0;
    for (int c = 0; c < 5; c++) begin
      unmarked_next = unmarked_next + {2'd0, !mark_next[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= '0;
      unmarked_count <= 3'd5;
    end else begin
      mark <= mark_next;
      unmarked_count <= unmarked_next;
    end
  end

  // Keep the flags of read answers (cycle 5)
  // Count no frame of a marked channel or of one that sends ALIGN, and no
  // correction in the channel rebuilt for the line. The flags are taken in
  // every cycle and only count_valid decides whether they are added, so the
  // read decision of the far slices' flags drives one flop alone.
  logic        count_valid;
  logic [39:0] count_corrected;
  logic [39:0] count_erased;
  logic [4:0]  count_skip;

  assign count_skip = mark | align_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_corrected <= '0;
      count_erased <= '0;
    end else begin
      count_valid <= slot_valid && slot_read;
      count_corrected <= err_corrected & ~{8{rebuild | count_skip}};
      count_erased <= err_erased & ~{8{count_skip}};
    end
  end

  // Count frames per channel (cycle 6)
  logic       add_valid;
  logic [3:0] corrected_frames [5];
  logic [3:0] erased_frames [5];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      logic [3:0] corrected_sum;
      logic [3:0] erased_sum;
      corrected_sum = '0;
      erased_sum = '0;
      for (int s = 0; s < 8; s++) begin
        corrected_sum = corrected_sum + {3'd0, count_corrected[5*s + c]};
        erased_sum = erased_sum + {3'd0, count_erased[5*s + c]};
      end
      if (!rst_n) begin
        corrected_frames[c] <= '0;
        erased_frames[c] <= '0;
      end else begin
        corrected_frames[c] <= corrected_sum;
        erased_frames[c] <= erased_sum;
      end
    end
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= count_valid;
    end
  end

  // Add with saturation (cycle 7)
  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [3:0] frames);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, frames};
    if (sum[16]) begin
      return 16'hFFFF;
    end
    return sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (!rst_n) begin
        corrected_count[16*c +: 16] <= '0;
        erased_count[16*c +: 16] <= '0;
      end else if (add_valid) begin
        corrected_count[16*c +: 16] <= saturate_add(corrected_count[16*c +: 16], corrected_frames[c]);
        erased_count[16*c +: 16] <= saturate_add(erased_count[16*c +: 16], erased_frames[c]);
      end
    end
  end

  // Count uncorrectable lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
      uncorrectable_event <= 1'b0;
    end else begin
      uncorrectable_event <= uncorrectable_line;
      if (uncorrectable_line && (uncorrectable_count != 16'hFFFF)) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

endmodule
