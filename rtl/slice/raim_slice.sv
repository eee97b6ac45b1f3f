// RAIM slice partition

module raim_slice #(
  parameter int ELASTIC_DEPTH = raim_code_pkg::SLICE_ELASTIC_DEPTH
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY receive, lane c of this slice on rx_clk[c]
  input  logic [4:0]   rx_clk,
  input  logic [4:0]   rx_rst_n,
  input  logic [79:0]  phy_rx_data,

  // PHY transmit
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [79:0]  phy_tx_data,

  // deskew, credit pop and lane status
  input  logic         dsk_pop,
  input  logic         dsk_clear,
  input  logic [4:0]   dsk_arm,
  input  logic [15:0]  dsk_target,
  input  logic [5:0]   dsk_start_ptr,
  output logic [29:0]  dsk_wcount,
  output logic [4:0]   dsk_started,
  output logic [4:0]   dsk_overrun,
  output logic [4:0]   dsk_locked,
  output logic [4:0]   dsk_lane_reset,
  output logic         dsk_tx_reset,
  output logic         dsk_tx_slot,

  // downstream slots from the top
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [2:0]   wr_type,
  input  logic [4:0]   wr_seq,
  input  logic [255:0] wr_data,
  input  logic [4:0]   wr_align,
  input  logic [15:0]  wr_count,
  input  logic         wr_flush,
  input  logic [5:0]   wr_next_seq,
  input  logic         wr_poison,

  // decoded read words to the read-return buffer
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic         rd_error,

  // per-channel flags of the frame set just assembled
  output logic         err_valid,
  output logic [4:0]   err_read_ok,
  output logic [4:0]   err_erased,
  output logic [4:0]   err_corrected,
  output logic [4:0]   err_align,
  output logic [4:0]   err_chip_error,
  output logic [4:0]   err_answer,
  output logic [24:0]  err_seq,

  // line mark from the top
  input  logic         mark_valid,
  input  logic         mark_read,
  input  logic [4:0]   mark_channel,
  input  logic         mark_error,
  input  logic [4:0]   mark_seq,

  // static configuration
  input  logic [2:0]   cfg_slice,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic            core_clock;
  logic            tx_clock;
  logic [4:0]      rx_clock;

  logic            core_reset_n;
  logic            core_reset;
  logic            tx_reset_core_n;
  logic            encoder_reset;
  logic            tx_reset_n;
  logic            core_reset_tx_n;
  logic            fifo_read_reset;
  logic            fifo_timing_reset;
  logic            lane_clear;
  logic [4:0]      rx_reset_n;
  logic [4:0]      rx_reset_core_n;

  logic            pop_q;
  logic            clear_q;
  logic [4:0]      arm_q;
  logic [15:0]     target_q;
  logic [5:0]      start_pointer_q;
  logic [2:0]      slice_q;
  logic [4:0][22:0] seed_q;

  logic [4:0]      rx_locked;
  logic [4:0]      rx_started;
  logic [4:0]      load;
  logic [4:0]      write;
  logic [4:0][15:0] write_word;
  logic [4:0]      write_align;

  logic [4:0][15:0] read_word;
  logic [4:0]      read_align;
  logic [4:0]      read_overrun;
  logic [4:0]      write_overrun;
  logic [4:0][5:0] read_pointer;
  logic [4:0][5:0] write_count;

  logic            frame_valid;
  logic [4:0][79:0] frame;
  logic [4:0]      frame_align;
  logic [4:0]      frame_overrun;
  logic [4:0][5:0] frame_pointer;

  logic            fifo_write;
  logic [4:0][15:0] fifo_word;
  logic [4:0]      fifo_align;
  logic [4:0]      fifo_full;
  logic [4:0]      slot_mark;

  logic            tx_beat;
  logic            beat_seen;
  logic            beat_last;
  logic            beat_armed;
  logic [1:0]      quiet_count;
  logic            retime_core;
  logic            retime;

  logic            unused_scan;
  logic            unused_slot_mark;

  // Select the scan clock at every clock entry in test mode
  clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_tx_clock_mux (
    .clk       (tx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clock)
  );

  for (genvar channel = 0; channel < 5; channel++) begin : g_rx_clock
    clock_mux u_rx_clock_mux (
      .clk       (rx_clk[channel]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (rx_clock[channel])
    );
  end

  // Synchronize resets into each domain
  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_tx_reset_core_sync (
    .clk         (core_clock),
    .reset_n_in  (tx_rst_n),
    .reset_n_out (tx_reset_core_n)
  );

  reset_sync u_tx_reset_sync (
    .clk         (tx_clock),
    .reset_n_in  (tx_rst_n),
    .reset_n_out (tx_reset_n)
  );

  reset_sync u_core_reset_tx_sync (
    .clk         (tx_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_tx_n)
  );

  assign core_reset = !core_reset_n;

  // Reset both FIFO sides on either a core or a transmit reset
  assign encoder_reset = !core_reset_n || !tx_reset_core_n;
  assign fifo_read_reset = !tx_reset_n || !core_reset_tx_n;

  // Clear the slot timing and receiver copies only as at power-up
  // Only a core reset that overlaps a transmit reset clears them. Through
  // any other reset the lanes go on with words that their chips read as
  // zero, on the frame position and slot count that the chips hold.
  assign lane_clear = !tx_reset_n && !core_reset_tx_n;
  assign fifo_timing_reset = lane_clear;

  // Register core-side inputs
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      pop_q <= 1'b0;
      clear_q <= 1'b0;
      arm_q <= 5'd0;
    end else begin
      pop_q <= dsk_pop;
      clear_q <= dsk_clear;
      arm_q <= dsk_arm;
    end
    target_q <= dsk_target;
    start_pointer_q <= dsk_start_ptr;
    slice_q <= cfg_slice;
  end

  // Derive lane seeds from the slice index
  always_ff @(posedge core_clock) begin
    for (int channel = 0; channel < 5; channel++) begin
      seed_q[channel] <= {6'({3'd0, slice_q} * 6'd5 + 6'(channel)), 17'h1ACE5};
    end
  end

  // Receive lanes and elastic buffers
  for (genvar channel = 0; channel < 5; channel++) begin : g_channel
    reset_sync u_rx_reset_sync (
      .clk         (rx_clock[channel]),
      .reset_n_in  (rx_rst_n[channel]),
      .reset_n_out (rx_reset_n[channel])
    );

    reset_sync u_rx_reset_core_sync (
      .clk         (core_clock),
      .reset_n_in  (rx_rst_n[channel]),
      .reset_n_out (rx_reset_core_n[channel])
    );

    raim_lane_rx u_lane_rx (
      .clk         (rx_clock[channel]),
      .reset       (!rx_reset_n[channel]),
      .phy_word    (phy_rx_data[16 * channel +: 16]),
      .seed        (seed_q[channel]),
      .arm         (arm_q[channel]),
      .target      (target_q),
      .locked      (rx_locked[channel]),
      .started     (rx_started[channel]),
      .load        (load[channel]),
      .write       (write[channel]),
      .write_word  (write_word[channel]),
      .write_align (write_align[channel])
    );

    raim_elastic_buffer #(
      .ELASTIC_DEPTH (ELASTIC_DEPTH)
    ) u_buffer (
      .write_clk    (rx_clock[channel]),
      .write_reset  (!rx_reset_n[channel]),
      .load         (load[channel]),
      .load_pointer (start_pointer_q),
      .write        (write[channel]),
      .write_word   (write_word[channel]),
      .write_align  (write_align[channel]),
      .write_overrun (write_overrun[channel]),
      .read_clk     (core_clock),
      .read_reset   (core_reset),
      .clear        (clear_q),
      .pop          (pop_q),
      .read_word    (read_word[channel]),
      .read_align   (read_align[channel]),
      .read_overrun (read_overrun[channel]),
      .read_pointer (read_pointer[channel]),
      .write_count  (write_count[channel])
    );

    sync_bit u_locked_sync (
      .clk (core_clock),
      .d   (rx_locked[channel]),
      .q   (dsk_locked[channel])
    );

    sync_bit u_started_sync (
      .clk (core_clock),
      .d   (rx_started[channel]),
      .q   (dsk_started[channel])
    );

    sync_bit u_overrun_sync (
      .clk (core_clock),
      .d   (write_overrun[channel]),
      .q   (dsk_overrun[channel])
    );

    assign dsk_wcount[6 * channel +: 6] = write_count[channel];
  end

  // Report lane and transmit resets
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      dsk_lane_reset <= 5'd0;
      dsk_tx_reset <= 1'b0;
    end else begin
      dsk_lane_reset <= ~rx_reset_core_n;
      dsk_tx_reset <= ~tx_reset_core_n;
    end
  end

  // Frame assembly and decode
  raim_frame_assembler u_assembler (
    .clk           (core_clock),
    .reset         (core_reset),
    .pop           (pop_q),
    .clear         (clear_q),
    .read_word     (read_word),
    .read_align    (read_align),
    .read_overrun  (read_overrun),
    .read_pointer  (read_pointer),
    .frame_valid   (frame_valid),
    .frame         (frame),
    .frame_align   (frame_align),
    .frame_overrun (frame_overrun),
    .frame_pointer (frame_pointer)
  );

  raim_decoder #(
    .ELASTIC_DEPTH (ELASTIC_DEPTH)
  ) u_decoder (
    .clk            (core_clock),
    .reset          (core_reset),
    .frame_valid    (frame_valid),
    .frame          (frame),
    .frame_align    (frame_align),
    .frame_overrun  (frame_overrun),
    .frame_pointer  (frame_pointer),
    .write_count    (write_count),
    .err_valid      (err_valid),
    .err_read_ok    (err_read_ok),
    .err_erased     (err_erased),
    .err_corrected  (err_corrected),
    .err_align      (err_align),
    .err_chip_error (err_chip_error),
    .err_answer     (err_answer),
    .err_seq        (err_seq),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_error       (rd_error)
  );

  // Toggle on every transmit clock edge
  always_ff @(posedge tx_clock) begin
    if (fifo_timing_reset) begin
      tx_beat <= 1'b0;
    end else begin
      tx_beat <= !tx_beat;
    end
  end

  sync_bit u_beat_sync (
    .clk (core_clock),
    .d   (tx_beat),
    .q   (beat_seen)
  );

  // Re-time the transmit FIFOs after a clock stop in a transmit reset
  // The beat changes at least every second core cycle while tx_clk runs,
  // so four cycles without a change mean that the clock stopped and the
  // FIFOs lost their slot timing. The level is held until the release, and
  // the transmit domain sees it in the cycles that the clock runs before.
  // The count starts only once the beat has moved after a core reset: the
  // beat rests while a core reset that overlapped a transmit reset is still
  // passing its synchronizer into the transmit domain, and that overlap
  // clears the slot timing anyway, so nothing is lost by then.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      beat_last <= 1'b0;
      beat_armed <= 1'b0;
      quiet_count <= '0;
      retime_core <= 1'b0;
    end else begin
      beat_last <= beat_seen;
      if (beat_seen != beat_last) begin
        beat_armed <= 1'b1;
        quiet_count <= '0;
      end else if (beat_armed && quiet_count != 2'd3) begin
        quiet_count <= quiet_count + 2'd1;
      end
      if (tx_reset_core_n) begin
        retime_core <= 1'b0;
      end else if (quiet_count == 2'd3) begin
        retime_core <= 1'b1;
      end
    end
  end

  sync_bit u_retime_sync (
    .clk (tx_clock),
    .d   (retime_core),
    .q   (retime)
  );

  // Encode slots into the transmit FIFOs
  raim_line_encoder u_encoder (
    .clk        (core_clock),
    .reset      (encoder_reset),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_type    (wr_type),
    .wr_seq     (wr_seq),
    .wr_data    (wr_data),
    .wr_align   (wr_align),
    .wr_count   (wr_count),
    .wr_flush   (wr_flush),
    .wr_next_seq (wr_next_seq),
    .wr_poison  (wr_poison),
    .fifo_full  (|fifo_full),
    .fifo_write (fifo_write),
    .fifo_word  (fifo_word),
    .fifo_align (fifo_align)
  );

  for (genvar channel = 0; channel < 5; channel++) begin : g_tx
    raim_tx_fifo u_tx_fifo (
      .write_clk   (core_clock),
      .write_reset (encoder_reset),
      .write       (fifo_write),
      .write_word  (fifo_word[channel]),
      .write_align (fifo_align[channel]),
      .full        (fifo_full[channel]),
      .read_clk    (tx_clock),
      .read_reset  (fifo_read_reset),
      .timing_reset (fifo_timing_reset),
      .retime      (retime),
      .lane_clear  (lane_clear),
      .seed        (seed_q[channel]),
      .phy_word    (phy_tx_data[16 * channel +: 16]),
      .slot_mark   (slot_mark[channel])
    );
  end

  // Show the slot timing of lane 0 to the framing
  sync_bit u_slot_sync (
    .clk (core_clock),
    .d   (slot_mark[0]),
    .q   (dsk_tx_slot)
  );

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;
  assign unused_scan = ^{scan_en, scan_in};
  assign unused_slot_mark = ^slot_mark[4:1];

endmodule
