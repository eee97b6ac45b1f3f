// RAIM data path top

module raim_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY receive, lane i = 5s + c
  input  logic [39:0]  rx_clk,
  input  logic [39:0]  rx_rst_n,
  input  logic [639:0] phy_rx_data,

  // PHY transmit, slice s on tx_clk[s]
  input  logic [7:0]   tx_clk,
  input  logic [7:0]   tx_rst_n,
  output logic [639:0] phy_tx_data,

  // cache request
  input  logic         cache_req_valid,
  output logic         cache_req_ready,
  input  logic         cache_req_write,
  input  logic [31:0]  cache_req_line,
  input  logic [4:0]   cache_req_tag,

  // cache write data
  input  logic         cache_wr_valid,
  output logic         cache_wr_ready,
  input  logic [511:0] cache_wr_data,
  input  logic         cache_wr_last,

  // cache read return
  output logic         cache_rd_valid,
  input  logic         cache_rd_ready,
  output logic [511:0] cache_rd_data,
  output logic [4:0]   cache_rd_tag,
  output logic         cache_rd_last,
  output logic         cache_rd_error,

  // AHB-Lite
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan: chains 4s to 4s+3 run through slice s, 32 to 35 through the top
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Clock entries
  logic core_clock;
  logic fabric_clock;

  clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_fabric_clock_mux (
    .clk       (fabric_clk),
    .scan_clk  (scan_clk),
    .scan_mode (test_mode),
    .clk_out   (fabric_clock)
  );

  // Lane and transmit clock entries, so that shift mode reaches the slices on scan_clk
  logic [39:0] rx_clock;
  logic [7:0]  tx_clock;

  for (genvar lane = 0; lane < 40; lane++) begin : g_rx_clock
    clock_mux u_rx_clock_mux (
      .clk       (rx_clk[lane]),
      .scan_clk  (scan_clk),
      .scan_mode (test_mode),
      .clk_out   (rx_clock[lane])
    );
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_tx_clock
    clock_mux u_tx_clock_mux (
      .clk       (tx_clk[slice]),
      .scan_clk  (scan_clk),
      .scan_mode (test_mode),
      .clk_out   (tx_clock[slice])
    );
  end

  // Slice scan clocks
  // In shift mode every register of a slice runs on its scan_clk pin. Each pin takes the core clock, which carries
  // scan_clk in test mode, through a gate that test_mode opens, so that the layout can hang the gate on the
  // slice's own core clock leaf and the slices shift on the arrivals with which they run. In functional mode the
  // gate holds the pin low, since a slice's scan_clk has no functional period.
  logic [7:0] slice_scan_clock;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice_scan_clock
    clock_test_gate u_slice_scan_clock_gate (
      .clk       (core_clock),
      .test_mode (test_mode),
      .gated_clk (slice_scan_clock[slice])
    );
  end

  // Reset synchronizers
  logic core_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (fabric_clock),
    .reset_n_in  (fabric_rst_n),
    .reset_n_out (fabric_reset_n)
  );

  // Core reset to each slice from its own register, placed near the slice,
  // so that the slice's transmit-side reset synchronizer is reached in time
  logic [7:0] slice_core_reset_n;

  always_ff @(posedge core_clock) begin
    slice_core_reset_n <= {8{core_reset_n}};
  end

  // Slice status, lane i = 5s + c
  logic [239:0]  lane_wcount;
  logic [39:0]   lane_started;
  logic [39:0]   lane_overrun;
  logic [39:0]   lane_locked;
  logic [39:0]   lane_reset;
  logic [7:0]    slice_tx_reset;
  logic [7:0]    slice_tx_slot;

  // Deskew control
  logic          dsk_pop;
  logic          dsk_clear;
  logic [4:0]    dsk_arm;
  logic [15:0]   dsk_target;
  logic [5:0]    dsk_start_ptr;

  // Downstream slots, slice s on its own field
  logic [7:0]    slice_wr_valid;
  logic [7:0]    slice_wr_ready;
  logic [23:0]   slice_wr_type;
  logic [39:0]   slice_wr_seq;
  logic [2047:0] slice_wr_data;
  logic [39:0]   slice_wr_align;
  logic [127:0]  slice_wr_count;
  logic [7:0]    slice_wr_flush;
  logic [47:0]   slice_wr_next_seq;
  logic [7:0]    slice_wr_poison;

  // Decoded read words
  logic [7:0]    slice_rd_valid;
  logic [2047:0] slice_rd_data;
  logic [7:0]    slice_rd_error;

  // Channel flags and line mark
  logic [7:0]    err_valid;
  logic [39:0]   err_read_ok;
  logic [39:0]   err_erased;
  logic [39:0]   err_corrected;
  logic [39:0]   err_align;
  logic [39:0]   err_chip_error;
  logic [39:0]   err_answer;
  logic [199:0]  err_seq;
  logic          mark_valid;
  logic          mark_read;
  logic [4:0]    mark_channel;
  logic          mark_error;
  logic          mark_later;
  logic [4:0]    mark_later_seq;
  logic [4:0]    mark_seq;
  logic          mark_seq_valid;
  logic          mark_seq_sent;
  logic [4:0]    sent_seq;
  logic          lost_seq_held;
  logic [4:0]    lost_seq;

  // Link training and framing
  logic [15:0]   slot_count;
  logic          slot_issue;
  logic          train_align_all;
  logic [4:0]    train_align_mask;
  logic          train_flush;
  logic          train_seq_load;
  logic          hold_commands;
  logic          hold_writes;
  logic          link_up;
  logic          tx_rewind;
  logic          link_settled;

  // Read tracking
  logic          rd_accept;
  logic [4:0]    rd_accept_tag;
  logic          rd_accept_seqr;
  logic          rrb_release;
  logic          rd_framed;
  logic [4:0]    rd_framed_seq;

  // Write buffer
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

  // Rebuild sequencer
  logic          seq_req_valid;
  logic          seq_req_ready;
  logic          seq_req_write;
  logic [31:0]   seq_req_line;
  logic          seq_req_poison;
  logic          seq_beat_valid;
  logic          seq_beat_ready;
  logic          cache_write_seen;
  logic [31:0]   cache_write_line;
  logic          seqr_beat_valid;
  logic          seqr_beat_ready;
  logic [511:0]  seqr_beat_data;
  logic          seqr_beat_last;
  logic          seqr_line_error;
  logic          seqr_line_lost;
  logic [4:0]    seqr_mark;
  logic          rebuild_go;
  logic [2:0]    rebuild_ch;
  logic [31:0]   rebuild_first;
  logic [31:0]   rebuild_last;
  logic          rebuild_busy;
  logic [31:0]   rebuild_pos;
  logic          rebuild_done;

  // Cache inputs behind the input buffers
  logic          req_allow;
  logic          req_valid;
  logic          req_ready;
  logic          req_write;
  logic [31:0]   req_line;
  logic [4:0]    req_tag;
  logic          wr_allow;
  logic          wr_valid;
  logic          wr_ready;
  logic [511:0]  wr_data;
  logic          wr_last;

  // Registers and status
  logic          ctrl_retrain;
  logic [4:0]    ctrl_retrain_ch;
  logic          ctrl_auto_retrain;
  logic [4:0]    mark_force;
  logic          train_fail;
  logic          train_fail_event;
  logic [4:0]    retraining;
  logic [4:0]    retrain_done;
  logic [39:0]   lane_down;
  logic [4:0]    channel_down;
  logic          lane_down_event;
  logic [4:0]    mark;
  logic [79:0]   corrected_count;
  logic [79:0]   erased_count;
  logic [15:0]   uncorrectable_count;
  logic          uncorrectable_line;
  logic          uncorrectable_event;
  logic          chip_error_event;

  // Slices
  raim_slice u_slice_0 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[0]),
    .rx_clk         (rx_clock[4:0]),
    .rx_rst_n       (rx_rst_n[4:0]),
    .phy_rx_data    (phy_rx_data[79:0]),
    .tx_clk         (tx_clock[0]),
    .tx_rst_n       (tx_rst_n[0]),
    .phy_tx_data    (phy_tx_data[79:0]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[29:0]),
    .dsk_started    (lane_started[4:0]),
    .dsk_overrun    (lane_overrun[4:0]),
    .dsk_locked     (lane_locked[4:0]),
    .dsk_lane_reset (lane_reset[4:0]),
    .dsk_tx_reset   (slice_tx_reset[0]),
    .dsk_tx_slot    (slice_tx_slot[0]),
    .wr_valid       (slice_wr_valid[0]),
    .wr_ready       (slice_wr_ready[0]),
    .wr_type        (slice_wr_type[2:0]),
    .wr_seq         (slice_wr_seq[4:0]),
    .wr_data        (slice_wr_data[255:0]),
    .wr_align       (slice_wr_align[4:0]),
    .wr_count       (slice_wr_count[15:0]),
    .wr_flush       (slice_wr_flush[0]),
    .wr_next_seq    (slice_wr_next_seq[5:0]),
    .wr_poison      (slice_wr_poison[0]),
    .rd_valid       (slice_rd_valid[0]),
    .rd_data        (slice_rd_data[255:0]),
    .rd_error       (slice_rd_error[0]),
    .err_valid      (err_valid[0]),
    .err_read_ok    (err_read_ok[4:0]),
    .err_erased     (err_erased[4:0]),
    .err_corrected  (err_corrected[4:0]),
    .err_align      (err_align[4:0]),
    .err_chip_error (err_chip_error[4:0]),
    .err_answer     (err_answer[4:0]),
    .err_seq        (err_seq[24:0]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd0),
    .scan_clk       (slice_scan_clock[0]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  raim_slice u_slice_1 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[1]),
    .rx_clk         (rx_clock[9:5]),
    .rx_rst_n       (rx_rst_n[9:5]),
    .phy_rx_data    (phy_rx_data[159:80]),
    .tx_clk         (tx_clock[1]),
    .tx_rst_n       (tx_rst_n[1]),
    .phy_tx_data    (phy_tx_data[159:80]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[59:30]),
    .dsk_started    (lane_started[9:5]),
    .dsk_overrun    (lane_overrun[9:5]),
    .dsk_locked     (lane_locked[9:5]),
    .dsk_lane_reset (lane_reset[9:5]),
    .dsk_tx_reset   (slice_tx_reset[1]),
    .dsk_tx_slot    (slice_tx_slot[1]),
    .wr_valid       (slice_wr_valid[1]),
    .wr_ready       (slice_wr_ready[1]),
    .wr_type        (slice_wr_type[5:3]),
    .wr_seq         (slice_wr_seq[9:5]),
    .wr_data        (slice_wr_data[511:256]),
    .wr_align       (slice_wr_align[9:5]),
    .wr_count       (slice_wr_count[31:16]),
    .wr_flush       (slice_wr_flush[1]),
    .wr_next_seq    (slice_wr_next_seq[11:6]),
    .wr_poison      (slice_wr_poison[1]),
    .rd_valid       (slice_rd_valid[1]),
    .rd_data        (slice_rd_data[511:256]),
    .rd_error       (slice_rd_error[1]),
    .err_valid      (err_valid[1]),
    .err_read_ok    (err_read_ok[9:5]),
    .err_erased     (err_erased[9:5]),
    .err_corrected  (err_corrected[9:5]),
    .err_align      (err_align[9:5]),
    .err_chip_error (err_chip_error[9:5]),
    .err_answer     (err_answer[9:5]),
    .err_seq        (err_seq[49:25]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd1),
    .scan_clk       (slice_scan_clock[1]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  raim_slice u_slice_2 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[2]),
    .rx_clk         (rx_clock[14:10]),
    .rx_rst_n       (rx_rst_n[14:10]),
    .phy_rx_data    (phy_rx_data[239:160]),
    .tx_clk         (tx_clock[2]),
    .tx_rst_n       (tx_rst_n[2]),
    .phy_tx_data    (phy_tx_data[239:160]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[89:60]),
    .dsk_started    (lane_started[14:10]),
    .dsk_overrun    (lane_overrun[14:10]),
    .dsk_locked     (lane_locked[14:10]),
    .dsk_lane_reset (lane_reset[14:10]),
    .dsk_tx_reset   (slice_tx_reset[2]),
    .dsk_tx_slot    (slice_tx_slot[2]),
    .wr_valid       (slice_wr_valid[2]),
    .wr_ready       (slice_wr_ready[2]),
    .wr_type        (slice_wr_type[8:6]),
    .wr_seq         (slice_wr_seq[14:10]),
    .wr_data        (slice_wr_data[767:512]),
    .wr_align       (slice_wr_align[14:10]),
    .wr_count       (slice_wr_count[47:32]),
    .wr_flush       (slice_wr_flush[2]),
    .wr_next_seq    (slice_wr_next_seq[17:12]),
    .wr_poison      (slice_wr_poison[2]),
    .rd_valid       (slice_rd_valid[2]),
    .rd_data        (slice_rd_data[767:512]),
    .rd_error       (slice_rd_error[2]),
    .err_valid      (err_valid[2]),
    .err_read_ok    (err_read_ok[14:10]),
    .err_erased     (err_erased[14:10]),
    .err_corrected  (err_corrected[14:10]),
    .err_align      (err_align[14:10]),
    .err_chip_error (err_chip_error[14:10]),
    .err_answer     (err_answer[14:10]),
    .err_seq        (err_seq[74:50]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd2),
    .scan_clk       (slice_scan_clock[2]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  raim_slice u_slice_3 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[3]),
    .rx_clk         (rx_clock[19:15]),
    .rx_rst_n       (rx_rst_n[19:15]),
    .phy_rx_data    (phy_rx_data[319:240]),
    .tx_clk         (tx_clock[3]),
    .tx_rst_n       (tx_rst_n[3]),
    .phy_tx_data    (phy_tx_data[319:240]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[119:90]),
    .dsk_started    (lane_started[19:15]),
    .dsk_overrun    (lane_overrun[19:15]),
    .dsk_locked     (lane_locked[19:15]),
    .dsk_lane_reset (lane_reset[19:15]),
    .dsk_tx_reset   (slice_tx_reset[3]),
    .dsk_tx_slot    (slice_tx_slot[3]),
    .wr_valid       (slice_wr_valid[3]),
    .wr_ready       (slice_wr_ready[3]),
    .wr_type        (slice_wr_type[11:9]),
    .wr_seq         (slice_wr_seq[19:15]),
    .wr_data        (slice_wr_data[1023:768]),
    .wr_align       (slice_wr_align[19:15]),
    .wr_count       (slice_wr_count[63:48]),
    .wr_flush       (slice_wr_flush[3]),
    .wr_next_seq    (slice_wr_next_seq[23:18]),
    .wr_poison      (slice_wr_poison[3]),
    .rd_valid       (slice_rd_valid[3]),
    .rd_data        (slice_rd_data[1023:768]),
    .rd_error       (slice_rd_error[3]),
    .err_valid      (err_valid[3]),
    .err_read_ok    (err_read_ok[19:15]),
    .err_erased     (err_erased[19:15]),
    .err_corrected  (err_corrected[19:15]),
    .err_align      (err_align[19:15]),
    .err_chip_error (err_chip_error[19:15]),
    .err_answer     (err_answer[19:15]),
    .err_seq        (err_seq[99:75]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd3),
    .scan_clk       (slice_scan_clock[3]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  raim_slice u_slice_4 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[4]),
    .rx_clk         (rx_clock[24:20]),
    .rx_rst_n       (rx_rst_n[24:20]),
    .phy_rx_data    (phy_rx_data[399:320]),
    .tx_clk         (tx_clock[4]),
    .tx_rst_n       (tx_rst_n[4]),
    .phy_tx_data    (phy_tx_data[399:320]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[149:120]),
    .dsk_started    (lane_started[24:20]),
    .dsk_overrun    (lane_overrun[24:20]),
    .dsk_locked     (lane_locked[24:20]),
    .dsk_lane_reset (lane_reset[24:20]),
    .dsk_tx_reset   (slice_tx_reset[4]),
    .dsk_tx_slot    (slice_tx_slot[4]),
    .wr_valid       (slice_wr_valid[4]),
    .wr_ready       (slice_wr_ready[4]),
    .wr_type        (slice_wr_type[14:12]),
    .wr_seq         (slice_wr_seq[24:20]),
    .wr_data        (slice_wr_data[1279:1024]),
    .wr_align       (slice_wr_align[24:20]),
    .wr_count       (slice_wr_count[79:64]),
    .wr_flush       (slice_wr_flush[4]),
    .wr_next_seq    (slice_wr_next_seq[29:24]),
    .wr_poison      (slice_wr_poison[4]),
    .rd_valid       (slice_rd_valid[4]),
    .rd_data        (slice_rd_data[1279:1024]),
    .rd_error       (slice_rd_error[4]),
    .err_valid      (err_valid[4]),
    .err_read_ok    (err_read_ok[24:20]),
    .err_erased     (err_erased[24:20]),
    .err_corrected  (err_corrected[24:20]),
    .err_align      (err_align[24:20]),
    .err_chip_error (err_chip_error[24:20]),
    .err_answer     (err_answer[24:20]),
    .err_seq        (err_seq[124:100]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd4),
    .scan_clk       (slice_scan_clock[4]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  raim_slice u_slice_5 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[5]),
    .rx_clk         (rx_clock[29:25]),
    .rx_rst_n       (rx_rst_n[29:25]),
    .phy_rx_data    (phy_rx_data[479:400]),
    .tx_clk         (tx_clock[5]),
    .tx_rst_n       (tx_rst_n[5]),
    .phy_tx_data    (phy_tx_data[479:400]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[179:150]),
    .dsk_started    (lane_started[29:25]),
    .dsk_overrun    (lane_overrun[29:25]),
    .dsk_locked     (lane_locked[29:25]),
    .dsk_lane_reset (lane_reset[29:25]),
    .dsk_tx_reset   (slice_tx_reset[5]),
    .dsk_tx_slot    (slice_tx_slot[5]),
    .wr_valid       (slice_wr_valid[5]),
    .wr_ready       (slice_wr_ready[5]),
    .wr_type        (slice_wr_type[17:15]),
    .wr_seq         (slice_wr_seq[29:25]),
    .wr_data        (slice_wr_data[1535:1280]),
    .wr_align       (slice_wr_align[29:25]),
    .wr_count       (slice_wr_count[95:80]),
    .wr_flush       (slice_wr_flush[5]),
    .wr_next_seq    (slice_wr_next_seq[35:30]),
    .wr_poison      (slice_wr_poison[5]),
    .rd_valid       (slice_rd_valid[5]),
    .rd_data        (slice_rd_data[1535:1280]),
    .rd_error       (slice_rd_error[5]),
    .err_valid      (err_valid[5]),
    .err_read_ok    (err_read_ok[29:25]),
    .err_erased     (err_erased[29:25]),
    .err_corrected  (err_corrected[29:25]),
    .err_align      (err_align[29:25]),
    .err_chip_error (err_chip_error[29:25]),
    .err_answer     (err_answer[29:25]),
    .err_seq        (err_seq[149:125]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd5),
    .scan_clk       (slice_scan_clock[5]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  raim_slice u_slice_6 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[6]),
    .rx_clk         (rx_clock[34:30]),
    .rx_rst_n       (rx_rst_n[34:30]),
    .phy_rx_data    (phy_rx_data[559:480]),
    .tx_clk         (tx_clock[6]),
    .tx_rst_n       (tx_rst_n[6]),
    .phy_tx_data    (phy_tx_data[559:480]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[209:180]),
    .dsk_started    (lane_started[34:30]),
    .dsk_overrun    (lane_overrun[34:30]),
    .dsk_locked     (lane_locked[34:30]),
    .dsk_lane_reset (lane_reset[34:30]),
    .dsk_tx_reset   (slice_tx_reset[6]),
    .dsk_tx_slot    (slice_tx_slot[6]),
    .wr_valid       (slice_wr_valid[6]),
    .wr_ready       (slice_wr_ready[6]),
    .wr_type        (slice_wr_type[20:18]),
    .wr_seq         (slice_wr_seq[34:30]),
    .wr_data        (slice_wr_data[1791:1536]),
    .wr_align       (slice_wr_align[34:30]),
    .wr_count       (slice_wr_count[111:96]),
    .wr_flush       (slice_wr_flush[6]),
    .wr_next_seq    (slice_wr_next_seq[41:36]),
    .wr_poison      (slice_wr_poison[6]),
    .rd_valid       (slice_rd_valid[6]),
    .rd_data        (slice_rd_data[1791:1536]),
    .rd_error       (slice_rd_error[6]),
    .err_valid      (err_valid[6]),
    .err_read_ok    (err_read_ok[34:30]),
    .err_erased     (err_erased[34:30]),
    .err_corrected  (err_corrected[34:30]),
    .err_align      (err_align[34:30]),
    .err_chip_error (err_chip_error[34:30]),
    .err_answer     (err_answer[34:30]),
    .err_seq        (err_seq[174:150]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd6),
    .scan_clk       (slice_scan_clock[6]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  raim_slice u_slice_7 (
    .core_clk       (core_clock),
    .core_rst_n     (slice_core_reset_n[7]),
    .rx_clk         (rx_clock[39:35]),
    .rx_rst_n       (rx_rst_n[39:35]),
    .phy_rx_data    (phy_rx_data[639:560]),
    .tx_clk         (tx_clock[7]),
    .tx_rst_n       (tx_rst_n[7]),
    .phy_tx_data    (phy_tx_data[639:560]),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (lane_wcount[239:210]),
    .dsk_started    (lane_started[39:35]),
    .dsk_overrun    (lane_overrun[39:35]),
    .dsk_locked     (lane_locked[39:35]),
    .dsk_lane_reset (lane_reset[39:35]),
    .dsk_tx_reset   (slice_tx_reset[7]),
    .dsk_tx_slot    (slice_tx_slot[7]),
    .wr_valid       (slice_wr_valid[7]),
    .wr_ready       (slice_wr_ready[7]),
    .wr_type        (slice_wr_type[23:21]),
    .wr_seq         (slice_wr_seq[39:35]),
    .wr_data        (slice_wr_data[2047:1792]),
    .wr_align       (slice_wr_align[39:35]),
    .wr_count       (slice_wr_count[127:112]),
    .wr_flush       (slice_wr_flush[7]),
    .wr_next_seq    (slice_wr_next_seq[47:42]),
    .wr_poison      (slice_wr_poison[7]),
    .rd_valid       (slice_rd_valid[7]),
    .rd_data        (slice_rd_data[2047:1792]),
    .rd_error       (slice_rd_error[7]),
    .err_valid      (err_valid[7]),
    .err_read_ok    (err_read_ok[39:35]),
    .err_erased     (err_erased[39:35]),
    .err_corrected  (err_corrected[39:35]),
    .err_align      (err_align[39:35]),
    .err_chip_error (err_chip_error[39:35]),
    .err_answer     (err_answer[39:35]),
    .err_seq        (err_seq[199:175]),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'd7),
    .scan_clk       (slice_scan_clock[7]),
    .scan_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Link training, deskew and credit pop
  link_train #(
    .ELASTIC_DEPTH (raim_code_pkg::SLICE_ELASTIC_DEPTH)
  ) u_link_train (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .lane_wcount       (lane_wcount),
    .lane_started      (lane_started),
    .lane_reset        (lane_reset),
    .lane_overrun      (lane_overrun),
    .slice_tx_reset    (slice_tx_reset),
    .err_valid         (err_valid),
    .err_align         (err_align),
    .reads_pending     (mark_seq_valid),
    .dsk_pop           (dsk_pop),
    .dsk_clear         (dsk_clear),
    .dsk_arm           (dsk_arm),
    .dsk_target        (dsk_target),
    .dsk_start_ptr     (dsk_start_ptr),
    .slot_count        (slot_count),
    .train_align_all   (train_align_all),
    .train_align_mask  (train_align_mask),
    .train_flush       (train_flush),
    .train_seq_load    (train_seq_load),
    .hold_commands     (hold_commands),
    .hold_writes       (hold_writes),
    .link_up           (link_up),
    .tx_rewind         (tx_rewind),
    .ctrl_retrain      (ctrl_retrain),
    .ctrl_retrain_ch   (ctrl_retrain_ch),
    .ctrl_auto_retrain (ctrl_auto_retrain),
    .train_fail        (train_fail),
    .train_fail_event  (train_fail_event),
    .retraining        (retraining),
    .retrain_done      (retrain_done),
    .lane_down         (lane_down),
    .channel_down      (channel_down),
    .lane_down_event   (lane_down_event)
  );

  // Channel marks and counters
  // Take chip errors only on a link that is up and has no transmit reset
  assign link_settled = link_up && !tx_rewind;

  mark_ctrl u_mark_ctrl (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .err_valid           (err_valid),
    .err_read_ok         (err_read_ok),
    .err_erased          (err_erased),
    .err_corrected       (err_corrected),
    .err_align           (err_align),
    .err_chip_error      (err_chip_error),
    .err_answer          (err_answer),
    .err_seq             (err_seq),
    .mark_valid          (mark_valid),
    .mark_read           (mark_read),
    .mark_channel        (mark_channel),
    .mark_error          (mark_error),
    .mark_later          (mark_later),
    .mark_later_seq      (mark_later_seq),
    .mark_seq            (mark_seq),
    .mark_seq_valid      (mark_seq_valid),
    .mark_seq_sent       (mark_seq_sent),
    .sent_seq            (sent_seq),
    .channel_down        (channel_down),
    .retraining          (retraining),
    .retrain_done        (retrain_done),
    .seqr_mark           (seqr_mark),
    .mark_force          (mark_force),
    .lane_down           (lane_down),
    .lane_started        (lane_started),
    .link_settled        (link_settled),
    .uncorrectable_line  (uncorrectable_line),
    .mark                (mark),
    .corrected_count     (corrected_count),
    .erased_count        (erased_count),
    .uncorrectable_count (uncorrectable_count),
    .uncorrectable_event (uncorrectable_event),
    .chip_error_event    (chip_error_event)
  );

  // Read-return buffer
  read_return u_read_return (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .rd_accept       (rd_accept),
    .rd_accept_tag   (rd_accept_tag),
    .rd_accept_seqr  (rd_accept_seqr),
    .rrb_release     (rrb_release),
    .rd_framed       (rd_framed),
    .rd_framed_seq   (rd_framed_seq),
    .mark_valid      (mark_valid),
    .mark_read       (mark_read),
    .mark_error      (mark_error),
    .mark_later      (mark_later),
    .mark_later_seq  (mark_later_seq),
    .mark_seq        (mark_seq),
    .mark_seq_valid  (mark_seq_valid),
    .mark_seq_sent   (mark_seq_sent),
    .lost_seq_held   (lost_seq_held),
    .lost_seq        (lost_seq),
    .slice_rd_valid  (slice_rd_valid),
    .slice_rd_data   (slice_rd_data),
    .slice_rd_error  (slice_rd_error),
    .cache_rd_valid  (cache_rd_valid),
    .cache_rd_ready  (cache_rd_ready),
    .cache_rd_data   (cache_rd_data),
    .cache_rd_tag    (cache_rd_tag),
    .cache_rd_last   (cache_rd_last),
    .cache_rd_error  (cache_rd_error),
    .seqr_beat_valid (seqr_beat_valid),
    .seqr_beat_ready (seqr_beat_ready),
    .seqr_beat_data  (seqr_beat_data),
    .seqr_beat_last  (seqr_beat_last),
    .seqr_line_error (seqr_line_error),
    .seqr_line_lost  (seqr_line_lost),
    .uncorrectable_line (uncorrectable_line)
  );

  // Cache inputs, registered at the ports
  // Every cache input goes straight into a register of these buffers, so
  // that no input port reaches the enable of a wide register.
  skid_buffer #(
    .WIDTH (38)
  ) u_cache_req_buffer (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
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
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .allow     (wr_allow),
    .in_valid  (cache_wr_valid),
    .in_ready  (cache_wr_ready),
    .in_data   ({cache_wr_last, cache_wr_data}),
    .out_valid (wr_valid),
    .out_ready (wr_ready),
    .out_data  ({wr_last, wr_data})
  );

  // Requests and command framing
  cmd_framing u_cmd_framing (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .cache_req_valid  (req_valid),
    .cache_req_ready  (req_ready),
    .cache_req_write  (req_write),
    .cache_req_line   (req_line),
    .cache_req_tag    (req_tag),
    .cache_wr_valid   (wr_valid),
    .cache_wr_ready   (wr_ready),
    .cache_wr_last    (wr_last),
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
    .rd_waiting       (mark_seq_valid),
    .rd_waiting_seq   (mark_seq),
    .rd_waiting_sent  (mark_seq_sent),
    .rd_sent_seq      (sent_seq),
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
    .tx_reset         (slice_tx_reset),
    .tx_slot          (slice_tx_slot),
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
    .wr_valid         (slice_wr_valid),
    .wr_ready         (slice_wr_ready),
    .wr_type          (slice_wr_type),
    .wr_seq           (slice_wr_seq),
    .wr_data          (slice_wr_data),
    .wr_align         (slice_wr_align),
    .wr_count         (slice_wr_count),
    .wr_flush         (slice_wr_flush),
    .wr_next_seq      (slice_wr_next_seq),
    .wr_poison        (slice_wr_poison)
  );

  // Write buffer
  write_buffer u_write_buffer (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .beat_write     (wb_beat_write),
    .beat_from_seq  (wb_beat_from_seq),
    .beat_line      (wb_beat_line),
    .beat_index     (wb_beat_index),
    .cache_wr_data  (wr_data),
    .seqr_beat_data (seqr_beat_data),
    .fill_req       (wb_fill_req),
    .fill_ahead     (wb_fill_ahead),
    .fill_line      (wb_fill_line),
    .fill_take      (wb_fill_take),
    .fill_flush     (wb_fill_flush),
    .slot_valid     (wb_slot_valid),
    .slot_data      (wb_slot_data)
  );

  // Rebuild sequencer
  rebuild_seq u_rebuild_seq (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .rebuild_go       (rebuild_go),
    .rebuild_ch       (rebuild_ch),
    .rebuild_first    (rebuild_first),
    .rebuild_last     (rebuild_last),
    .rebuild_busy     (rebuild_busy),
    .rebuild_pos      (rebuild_pos),
    .rebuild_done     (rebuild_done),
    .seqr_mark        (seqr_mark),
    .mark             (mark),
    .seq_req_valid    (seq_req_valid),
    .seq_req_ready    (seq_req_ready),
    .seq_req_write    (seq_req_write),
    .seq_req_line     (seq_req_line),
    .seq_req_poison   (seq_req_poison),
    .seq_beat_valid   (seq_beat_valid),
    .seq_beat_ready   (seq_beat_ready),
    .cache_write_seen (cache_write_seen),
    .cache_write_line (cache_write_line),
    .seqr_beat_valid  (seqr_beat_valid),
    .seqr_beat_ready  (seqr_beat_ready),
    .seqr_beat_last   (seqr_beat_last),
    .seqr_line_error  (seqr_line_error),
    .seqr_line_lost   (seqr_line_lost)
  );

  // AHB-Lite registers
  ahb_regs u_ahb_regs (
    .core_clk            (core_clock),
    .core_rst_n          (core_reset_n),
    .fabric_clk          (fabric_clock),
    .fabric_rst_n        (fabric_reset_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .trained             (link_up),
    .train_fail          (train_fail),
    .rebuild_busy        (rebuild_busy),
    .mark                (mark),
    .retraining          (retraining),
    .lane_down           (lane_down),
    .rebuild_pos         (rebuild_pos),
    .corrected           (corrected_count),
    .erased              (erased_count),
    .uncorrectable       (uncorrectable_count),
    .event_lane_down     (lane_down_event),
    .event_uncorrectable (uncorrectable_event),
    .event_train_fail    (train_fail_event),
    .event_rebuild_done  (rebuild_done),
    .event_chip_error    (chip_error_event),
    .ctrl_retrain        (ctrl_retrain),
    .ctrl_retrain_ch     (ctrl_retrain_ch),
    .ctrl_auto_retrain   (ctrl_auto_retrain),
    .mark_force          (mark_force),
    .rebuild_go          (rebuild_go),
    .rebuild_ch          (rebuild_ch),
    .rebuild_first       (rebuild_first),
    .rebuild_last        (rebuild_last)
  );

  // Send no sequence load until the framing supplies one

  // Scan chains 32 to 35 are stitched in layout
  logic unused_top;

  assign scan_out[35:32] = 4'd0;
  assign unused_top = ^{scan_in[35:32], lane_locked, slot_issue};

endmodule
