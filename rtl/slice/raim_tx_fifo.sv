// Transmit FIFO

module raim_tx_fifo
  import raim_code_pkg::*;
(
  // write side, core clock
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write,
  input  logic [15:0] write_word,
  input  logic        write_align,
  output logic        full,

  // read side, transmit clock
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        timing_reset,
  input  logic        retime,
  input  logic        lane_clear,
  input  logic [22:0] seed,
  output logic [15:0] phy_word,
  output logic        slot_mark
);

  localparam logic [3:0] START_FILL = 4'd4;
  localparam logic [3:0] RETIME_FILL = 4'd3;
  localparam logic [2:0] RETIME_PHASE = 3'd1;
  localparam logic [2:0] RESTART_LEAD = 3'd3;

  logic [16:0] storage [8];

  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_seen;
  logic [3:0]  read_pointer_seen;

  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_seen;
  logic [1:0]  write_settle;
  logic [3:0]  write_pointer_seen;
  logic [3:0]  fill;
  logic        running;
  logic        read;

  logic [2:0]  phase;
  logic [2:0]  slot;
  logic        timed;
  logic        retimed;
  logic        head_align;
  logic [2:0]  head_count;
  logic        head_ready;
  logic        retake;
  logic        start_free;
  logic        start_timed;
  logic        start;

  logic        lane_locked;
  logic [2:0]  lane_position;
  logic        lane_align;
  logic [1:0]  align_marks;
  logic        align_found;
  logic [22:0] scrambler;
  logic        send_fifo;
  logic [16:0] head_word;
  logic [15:0] plain_word;
  logic        scramble;
  logic [15:0] send_word;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // Write side
  assign write_pointer_next = write_pointer + {3'd0, write};

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      storage[write_pointer[2:0]] <= {write_align, write_word};
    end
  end

  gray_ptr #(
    .WIDTH (4),
    .DEPTH (8)
  ) u_write_gray (
    .clk     (write_clk),
    .reset   (write_reset),
    .pointer (write_pointer_next),
    .gray    (write_gray)
  );

  sync_gray #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .gray_in  (read_gray),
    .gray_out (read_gray_seen)
  );

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      read_pointer_seen <= 4'd0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_gray_seen);
    end
  end

  assign full = write_pointer - read_pointer_seen == 4'd8;

  // Read side
  sync_gray #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .gray_in  (write_gray),
    .gray_out (write_gray_seen)
  );

  // Ignore the write pointer for two edges after a reset
  // A reset pulse shorter than a clock period can release the read side
  // while the synchronizer still holds the write pointer from before the
  // reset, and the FIFO would then send words that were never written.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      write_settle <= '0;
      write_pointer_seen <= 4'd0;
    end else begin
      write_settle <= {write_settle[0], 1'b1};
      if (write_settle[1]) begin
        write_pointer_seen <= gray_to_binary(write_gray_seen);
      end
    end
  end

  assign fill = write_pointer_seen - read_pointer;

  // Parse the head frame of a stopped FIFO
  // The storage is written on the core clock, so the parse is registered to
  // keep it within the bound of the crossing. A stopped FIFO holds its read
  // pointer, and its head words were written two edges before the fill
  // counts them, so the registered parse is current when it is used.
  always_ff @(posedge read_clk) begin
    head_align <= storage[read_pointer[2:0]] == {1'b1, ALIGN_WORD};
    head_count <= storage[read_pointer[2:0] + 3'd2][2:0];
  end

  assign head_ready = !running && (fill >= START_FILL);

  // Take the slot timing of a re-timed FIFO from its restart ALIGN frame
  // Its transmit clock stopped in the reset, so its word position and slot
  // count are lost. The frame is written in the slot that the other FIFOs
  // send RESTART_LEAD slots before the count that it names. Its third word,
  // the least fill at which the head parse holds the count, shows on
  // average one word after the other FIFOs start that slot, so the FIFO
  // takes that as word 1 of the slot. It then waits for its turn as a FIFO
  // that kept its timing.
  assign retake = retimed && !retime && !running && head_align && (fill >= RETIME_FILL);

  // Start after four words so a frame never runs dry, stop when empty
  // Once timed, a stopped FIFO sends its head ALIGN frame only in the slot
  // that the frame's count names, modulo 8. A restart on the fill alone
  // would move the slots by the crossing delay of the words, and with them
  // the chips' upstream counts against each other. The framing sends that
  // frame more than a slot ahead of its turn. Any other head frame of a
  // timed FIFO starts on the next slot boundary, so the lane stays on its
  // word grid and never cuts a frame.
  assign start_free = head_ready && !timed && !retake;
  assign start_timed = head_ready && timed && !retime && (phase == 3'd4)
                       && (!head_align || (head_count == slot + 3'd1));
  assign start = start_free || start_timed;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      running <= 1'b0;
    end else if (!running) begin
      running <= start;
    end else if (fill == 4'd0) begin
      running <= 1'b0;
    end
  end

  // Slot timing, taken at the first start and kept through a transmit reset
  // Cleared timing is taken again from the restart ALIGN frame, as after a
  // clock stop, so that a FIFO cleared by a core reset inside its transmit
  // reset restarts in the slot of the FIFOs that kept their timing.
  always_ff @(posedge read_clk) begin
    if (timing_reset) begin
      phase <= '0;
      slot <= '0;
      timed <= 1'b0;
      retimed <= 1'b1;
    end else if (start_free || retake) begin
      retimed <= 1'b0;
      phase <= retake ? RETIME_PHASE : 3'd0;
      slot <= retake ? head_count - RESTART_LEAD : head_count;
      timed <= head_align;
    end else begin
      if (phase == 3'd4) begin
        phase <= '0;
        slot <= slot + 3'd1;
      end else begin
        phase <= phase + 3'd1;
      end
      if (retime) begin
        timed <= 1'b0;
        retimed <= 1'b1;
      end
    end
  end

  // Mark slot 0 of a kept slot timing for the framing
  always_ff @(posedge read_clk) begin
    if (timing_reset) begin
      slot_mark <= 1'b0;
    end else if (timed && !retime && (phase == 3'd4) && (slot == 3'd7)) begin
      slot_mark <= !slot_mark;
    end
  end

  assign read = running && fill != 4'd0;
  assign read_pointer_next = read_pointer + {3'd0, read};

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  gray_ptr #(
    .WIDTH (4),
    .DEPTH (8)
  ) u_read_gray (
    .clk     (read_clk),
    .reset   (read_reset),
    .pointer (read_pointer_next),
    .gray    (read_gray)
  );

  // Follow the chip's receiver of this lane
  // The lane keeps its chip's frame position and descrambler state, found by
  // the same ALIGN pattern in the words sent and stepped as the chip steps
  // its own, and scrambles every word with that state. A core or transmit
  // reset alone does not clear them, because the chip keeps its state
  // through both.
  assign align_found = align_marks[1] && align_marks[0] && (send_word == ~phy_word);

  always_ff @(posedge read_clk) begin
    if (lane_clear) begin
      lane_locked <= 1'b0;
      lane_align <= 1'b0;
      align_marks <= '0;
    end else begin
      align_marks <= {align_marks[0], phy_word == ALIGN_WORD};
      if (align_found) begin
        lane_locked <= 1'b1;
        lane_align <= 1'b1;
      end else if (lane_position == 3'd4) begin
        lane_align <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (align_found) begin
      lane_position <= 3'd4;
    end else if (lane_position == 3'd4) begin
      lane_position <= '0;
    end else begin
      lane_position <= lane_position + 3'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (lane_position == 3'd4 && lane_align && !align_found) begin
      scrambler <= seed;
    end else begin
      scrambler <= prbs_next(scrambler);
    end
  end

  // Send zero words while the FIFO has none
  // A zero word scrambled with the chip's state reads as zero to the chip, so
  // a reset leaves whole IDLE frames, or the words sent so far followed by
  // zeros, where 0x0000 would hand the chip its PRBS. The last word of an
  // ALIGN frame and every word before the first ALIGN go out unscrambled.
  assign send_fifo = read && !read_reset;
  assign head_word = storage[read_pointer[2:0]];
  assign plain_word = send_fifo ? head_word[15:0] : 16'd0;
  assign scramble = lane_locked && !lane_align && !(send_fifo && head_word[16]);
  assign send_word = scramble ? plain_word ^ prbs_word(scrambler) : plain_word;

  // Drive the lane from a flop
  always_ff @(posedge read_clk) begin
    phy_word <= send_word;
  end

endmodule
