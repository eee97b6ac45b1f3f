// Four-state reset testbench

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HALF = 444;
  localparam int FABRIC_HALF = 1000;
  localparam int LANE_HALF = 500;
  localparam int POWER_ON_CYCLES = 32;
  localparam int CHECK_FROM_CYCLE = 16;
  localparam int SETTLE_CYCLES = 300;
  localparam int PULSE_GAP_CYCLES = 400;
  localparam int OUTPUT_COUNT = 16;

`ifdef RESET_X_TOP
  localparam int LANES = 40;
  localparam int SLICES = 8;
`else
  localparam int LANES = 5;
  localparam int SLICES = 1;
`endif

  logic               core_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic [LANES-1:0]   rx_clk = '0;
  logic [LANES-1:0]   rx_rst_n = '0;
  logic [SLICES-1:0]  tx_clk = '0;
  logic [SLICES-1:0]  tx_rst_n = '0;
  wire  [16*LANES-1:0] phy_rx_data;
  wire  [16*LANES-1:0] phy_tx_data;

  // Run every clock from the start, because each reset is released through a synchronizer in its own domain
  always #(CORE_HALF) core_clk = ~core_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(37 * lane % (2 * LANE_HALF));
      forever #(LANE_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_tx_clock
    initial begin
      #(113 * slice % (2 * LANE_HALF) + 61);
      forever #(LANE_HALF) tx_clk[slice] = ~tx_clk[slice];
    end
  end

`ifdef RESET_X_TOP
  logic         cache_req_valid = 1'b0;
  logic         cache_req_write = 1'b0;
  logic [31:0]  cache_req_line = '0;
  logic [4:0]   cache_req_tag = '0;
  logic         cache_wr_valid = 1'b0;
  logic [511:0] cache_wr_data = '0;
  logic         cache_wr_last = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          ahb_irq;
  wire          cache_req_ready;
  wire          cache_wr_ready;
  wire          cache_rd_valid;
  wire  [511:0] cache_rd_data;
  wire  [4:0]   cache_rd_tag;
  wire          cache_rd_last;
  wire          cache_rd_error;
  wire  [35:0]  scan_out;

  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // Loop hreadyout back as the bus hready, taking an unknown as 1 so that the input stays defined
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  raim_top u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .phy_rx_data     (phy_rx_data),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .phy_tx_data     (phy_tx_data),
    .cache_req_valid (cache_req_valid),
    .cache_req_ready (cache_req_ready),
    .cache_req_write (cache_req_write),
    .cache_req_line  (cache_req_line),
    .cache_req_tag   (cache_req_tag),
    .cache_wr_valid  (cache_wr_valid),
    .cache_wr_ready  (cache_wr_ready),
    .cache_wr_data   (cache_wr_data),
    .cache_wr_last   (cache_wr_last),
    .cache_rd_valid  (cache_rd_valid),
    .cache_rd_ready  (1'b1),
    .cache_rd_data   (cache_rd_data),
    .cache_rd_tag    (cache_rd_tag),
    .cache_rd_last   (cache_rd_last),
    .cache_rd_error  (cache_rd_error),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out)
  );

  // Slice outputs inside the top, where the flags carry traffic
  logic [7:0]       slice_wr_ready;
  logic [7:0]       slice_rd_valid;
  logic [7:0]       slice_rd_error;
  logic [7:0]       slice_err_valid;
  logic [7:0][24:0] slice_err_flags;

`define SLICE_TAP(index) \
  assign slice_wr_ready[index] = u_dut.u_slice_``index.wr_ready; \
  assign slice_rd_valid[index] = u_dut.u_slice_``index.rd_valid; \
  assign slice_rd_error[index] = u_dut.u_slice_``index.rd_error; \
  assign slice_err_valid[index] = u_dut.u_slice_``index.err_valid; \
  assign slice_err_flags[index] = {u_dut.u_slice_``index.err_read_ok, u_dut.u_slice_``index.err_erased, \
    u_dut.u_slice_``index.err_corrected, u_dut.u_slice_``index.err_align, u_dut.u_slice_``index.err_chip_error};

  `SLICE_TAP(0)
  `SLICE_TAP(1)
  `SLICE_TAP(2)
  `SLICE_TAP(3)
  `SLICE_TAP(4)
  `SLICE_TAP(5)
  `SLICE_TAP(6)
  `SLICE_TAP(7)

  // Buffer chips of the bench on channels 0 to 4
  for (genvar channel = 0; channel < 5; channel++) begin : g_chip
    logic [127:0] down_data;
    logic [127:0] up_data;
    logic [7:0]   lane_clk;

    for (genvar slice = 0; slice < 8; slice++) begin : g_lane
      assign down_data[16*slice +: 16] = phy_tx_data[16*(5*slice+channel) +: 16];
      assign phy_rx_data[16*(5*slice+channel) +: 16] = up_data[16*slice +: 16];
      assign lane_clk[slice] = rx_clk[5*slice+channel];
    end

    buffer_chip u_chip (
      .channel   (3'(channel)),
      .tx_clk    (tx_clk),
      .down_data (down_data),
      .rx_clk    (lane_clk),
      .up_data   (up_data)
    );
  end
`else
  assign phy_rx_data = '0;

  wire          wr_ready;
  wire          rd_valid;
  wire  [255:0] rd_data;
  wire          rd_error;
  wire          err_valid;
  wire  [4:0]   err_read_ok;
  wire  [4:0]   err_erased;
  wire  [4:0]   err_corrected;
  wire  [4:0]   err_align;
  wire  [4:0]   err_chip_error;
  wire  [29:0]  dsk_wcount;
  wire  [4:0]   dsk_started;
  wire  [4:0]   dsk_locked;
  wire  [4:0]   dsk_lane_reset;
  wire          dsk_tx_reset;
  wire          dsk_tx_slot;
  wire  [3:0]   scan_out;

  raim_slice u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .phy_rx_data    (phy_rx_data),
    .tx_clk         (tx_clk[0]),
    .tx_rst_n       (tx_rst_n[0]),
    .phy_tx_data    (phy_tx_data),
    .dsk_pop        (1'b0),
    .dsk_clear      (1'b0),
    .dsk_arm        (5'd0),
    .dsk_target     (16'd0),
    .dsk_start_ptr  (6'd0),
    .dsk_wcount     (dsk_wcount),
    .dsk_started    (dsk_started),
    .dsk_locked     (dsk_locked),
    .dsk_lane_reset (dsk_lane_reset),
    .dsk_tx_reset   (dsk_tx_reset),
    .dsk_tx_slot    (dsk_tx_slot),
    .wr_valid       (1'b0),
    .wr_ready       (wr_ready),
    .wr_type        (3'd0),
    .wr_seq         (5'd0),
    .wr_data        (256'd0),
    .wr_align       (5'd0),
    .wr_count       (16'd0),
    .wr_flush       (1'b0),
    .wr_next_seq    (6'd0),
    .wr_poison      (1'b0),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_error       (rd_error),
    .err_valid      (err_valid),
    .err_read_ok    (err_read_ok),
    .err_erased     (err_erased),
    .err_corrected  (err_corrected),
    .err_align      (err_align),
    .err_chip_error (err_chip_error),
    .mark_valid     (1'b0),
    .mark_read      (1'b0),
    .mark_channel   (5'd0),
    .mark_error     (1'b0),
    .mark_seq       (5'd0),
    .cfg_slice      (3'd2),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );
`endif

  // Control outputs, each either sampled every cycle or qualified by a valid
  string       output_name [OUTPUT_COUNT];
  string       output_qualifier [OUTPUT_COUNT];
  int          output_count;
  int unsigned qualified_samples [OUTPUT_COUNT];
  int unsigned unknown_samples [OUTPUT_COUNT];
  longint      first_unknown [OUTPUT_COUNT];
  longint      last_unknown [OUTPUT_COUNT];
  bit          checking = 1'b0;
  longint      core_cycle = 0;
  longint      release_cycle = -1;

  function automatic void add_output(string name, string qualifier = "");
    output_name[output_count] = name;
    output_qualifier[output_count] = qualifier;
    qualified_samples[output_count] = 0;
    unknown_samples[output_count] = 0;
    first_unknown[output_count] = -1;
    last_unknown[output_count] = -1;
    output_count++;
  endfunction

  function automatic void sample(int index, logic [1023:0] value, logic qualifier = 1'b1);
    if (qualifier !== 1'b1) return;
    qualified_samples[index]++;
    if ($isunknown(value)) begin
      unknown_samples[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = core_cycle;
        $display("reset x: %s unknown at core cycle %0d (%0t)", output_name[index], core_cycle, $time);
      end
      last_unknown[index] = core_cycle;
    end
  endfunction

  initial begin
    output_count = 0;
`ifdef RESET_X_TOP
    add_output("cache_req_ready");
    add_output("cache_wr_ready");
    add_output("cache_rd_valid");
    add_output("cache_rd_last", "cache_rd_valid");
    add_output("cache_rd_error", "cache_rd_valid");
    add_output("ahb_hreadyout");
    add_output("ahb_hresp");
    add_output("ahb_irq");
    add_output("phy_tx_data");
    add_output("slice wr_ready, rd_valid and err_valid");
    add_output("slice rd_error", "the slice's rd_valid");
    add_output("slice err_read_ok, err_erased, err_corrected, err_align and err_chip_error", "the slice's err_valid");
`else
    add_output("wr_ready");
    add_output("rd_valid");
    add_output("rd_error", "rd_valid");
    add_output("err_valid");
    add_output("err_read_ok", "err_valid");
    add_output("err_erased", "err_valid");
    add_output("err_corrected", "err_valid");
    add_output("err_align", "err_valid");
    add_output("err_chip_error", "err_valid");
    add_output("dsk_wcount");
    add_output("dsk_started");
    add_output("dsk_locked");
    add_output("dsk_lane_reset");
    add_output("dsk_tx_reset");
    add_output("phy_tx_data");
    add_output("dsk_tx_slot");
`endif
  end

  function automatic int unknown_bits();
    int count;
    count = 0;
`ifdef RESET_X_TOP
    foreach (phy_tx_data[bit_index]) count += $isunknown(phy_tx_data[bit_index]);
    count += $isunknown(cache_req_ready) + $isunknown(cache_wr_ready) + $isunknown(cache_rd_valid);
    count += $isunknown(ahb_hreadyout) + $isunknown(ahb_hresp) + $isunknown(ahb_irq);
`else
    foreach (phy_tx_data[bit_index]) count += $isunknown(phy_tx_data[bit_index]);
    foreach (dsk_wcount[bit_index]) count += $isunknown(dsk_wcount[bit_index]);
    count += $isunknown(wr_ready) + $isunknown(rd_valid) + $isunknown(err_valid) + $isunknown(dsk_tx_reset);
`endif
    return count;
  endfunction

  always @(posedge core_clk) core_cycle++;

  // Sample every output in the middle of each core cycle
  always @(negedge core_clk) begin
    if (checking) begin
`ifdef RESET_X_TOP
      sample(0, cache_req_ready);
      sample(1, cache_wr_ready);
      sample(2, cache_rd_valid);
      sample(3, cache_rd_last, cache_rd_valid);
      sample(4, cache_rd_error, cache_rd_valid);
      sample(5, ahb_hreadyout);
      sample(6, ahb_hresp);
      sample(7, ahb_irq);
      sample(8, phy_tx_data);
      sample(9, {slice_wr_ready, slice_rd_valid, slice_err_valid});
      for (int slice = 0; slice < 8; slice++) begin
        sample(10, slice_rd_error[slice], slice_rd_valid[slice]);
        sample(11, slice_err_flags[slice], slice_err_valid[slice]);
      end
`else
      sample(0, wr_ready);
      sample(1, rd_valid);
      sample(2, rd_error, rd_valid);
      sample(3, err_valid);
      sample(4, err_read_ok, err_valid);
      sample(5, err_erased, err_valid);
      sample(6, err_corrected, err_valid);
      sample(7, err_align, err_valid);
      sample(8, err_chip_error, err_valid);
      sample(9, dsk_wcount);
      sample(10, dsk_started);
      sample(11, dsk_locked);
      sample(12, dsk_lane_reset);
      sample(13, dsk_tx_reset);
      sample(14, phy_tx_data);
      sample(15, dsk_tx_slot);
`endif
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

`ifdef RESET_X_TOP
  // Read one register, ignoring the response, so that the slave runs through its wait states
  task automatic ahb_read(logic [11:0] address);
    int guard;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    guard = 0;
    do begin
      @(posedge fabric_clk);
      guard++;
    end while (ahb_hreadyout !== 1'b1 && guard < 2000);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do begin
      @(posedge fabric_clk);
      guard++;
    end while (ahb_hreadyout !== 1'b1 && guard < 4000);
    if (guard >= 4000) begin
      $display("reset x: AHB read of %h did not end", address);
    end else begin
      $display("reset x: AHB read of %h ended with %s, data %h", address, ahb_hresp ? "ERROR" : "OKAY", ahb_hrdata);
    end
  endtask

  // Write one line and read it back, so that the read-return outputs carry a line
  task automatic cache_write_read(logic [31:0] line, logic [4:0] tag);
    int guard;
    int beats;
    guard = 0;
    @(posedge core_clk);
    cache_req_valid <= 1'b1;
    cache_req_write <= 1'b1;
    cache_req_line <= line;
    do begin
      @(posedge core_clk);
      guard++;
    end while (cache_req_ready !== 1'b1 && guard < 5000);
    cache_req_valid <= 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      cache_wr_valid <= 1'b1;
      cache_wr_data <= {16{line ^ 32'(beat)}};
      cache_wr_last <= beat == 3;
      do begin
        @(posedge core_clk);
        guard++;
      end while (cache_wr_ready !== 1'b1 && guard < 5000);
    end
    cache_wr_valid <= 1'b0;
    cache_wr_last <= 1'b0;
    cache_req_valid <= 1'b1;
    cache_req_write <= 1'b0;
    cache_req_tag <= tag;
    do begin
      @(posedge core_clk);
      guard++;
    end while (cache_req_ready !== 1'b1 && guard < 5000);
    cache_req_valid <= 1'b0;
    beats = 0;
    while (beats < 4 && guard < 5000) begin
      @(posedge core_clk);
      guard++;
      if (cache_rd_valid === 1'b1) beats++;
    end
    if (beats == 4) begin
      $display("reset x: line %0h written and read back by core cycle %0d", line, core_cycle);
    end else begin
      $display("reset x: line %0h not read back in 5000 core cycles, %0d beats", line, beats);
    end
  endtask
`endif

  initial begin
    int failed;
    int idle;

    // Start from unknown state with every reset asserted
    #1;
    $display("reset x: %0d control output bits unknown at the start", unknown_bits());

    // Release the power-on resets one domain at a time
    core_cycles(CHECK_FROM_CYCLE);
    checking = 1'b1;
    $display("reset x: checking from core cycle %0d, %0d cycles before the power-on resets are released",
             CHECK_FROM_CYCLE, POWER_ON_CYCLES - CHECK_FROM_CYCLE);
    core_cycles(POWER_ON_CYCLES - CHECK_FROM_CYCLE);
    rx_rst_n = '1;
    core_cycles(3);
    tx_rst_n = '1;
`ifdef RESET_X_TOP
    core_cycles(3);
    fabric_rst_n = 1'b1;
`endif
    core_cycles(3);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    $display("reset x: power-on resets released by core cycle %0d", release_cycle);
    core_cycles(SETTLE_CYCLES);

`ifdef RESET_X_TOP
    // Read two registers, then move one line through the trained link
    $display("reset x: AHB reads of ID and STATUS");
    ahb_read(12'h000);
    ahb_read(12'h008);
    cache_write_read(32'h0000_0105, 5'd3);
`endif

    // Pulse the core reset
    $display("reset x: core reset pulse at core cycle %0d", core_cycle);
    core_rst_n = 1'b0;
`ifdef RESET_X_TOP
    ahb_read(12'h008);
`endif
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);

`ifdef RESET_X_TOP
    // Pulse the fabric reset in the middle of a read
    $display("reset x: fabric reset pulse at core cycle %0d", core_cycle);
    fork
      ahb_read(12'h000);
      begin
        repeat (3) @(posedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (8) @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    core_cycles(SETTLE_CYCLES);
    ahb_read(12'h000);
`endif

    // Pulse each lane reset in turn
    $display("reset x: lane reset pulses of %0d lanes from core cycle %0d", LANES, core_cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      core_cycles(8);
      rx_rst_n[lane] = 1'b1;
      core_cycles(PULSE_GAP_CYCLES);
`ifdef RESET_X_TOP
      if (lane % 8 == 7) ahb_read(12'h008);
`endif
    end
`ifdef RESET_X_TOP
    cache_write_read(32'h0000_0106, 5'd4);
`endif

    // Pulse each transmit reset in turn
    $display("reset x: transmit reset pulses of %0d slices from core cycle %0d", SLICES, core_cycle);
    for (int slice = 0; slice < SLICES; slice++) begin
      tx_rst_n[slice] = 1'b0;
      core_cycles(8);
      tx_rst_n[slice] = 1'b1;
      core_cycles(PULSE_GAP_CYCLES);
    end
`ifdef RESET_X_TOP
    ahb_read(12'h008);
    cache_write_read(32'h0000_0107, 5'd5);
`endif

    // Report each output
    failed = 0;
    idle = 0;
    for (int index = 0; index < output_count; index++) begin
      string qualifier;
      qualifier = output_qualifier[index] == "" ? "every cycle" : {"while ", output_qualifier[index], " is 1"};
      if (unknown_samples[index] != 0) begin
        $display("reset x: %s: FAIL, unknown in %0d of %0d samples (%s), core cycles %0d to %0d",
                 output_name[index], unknown_samples[index], qualified_samples[index], qualifier,
                 first_unknown[index], last_unknown[index]);
        failed++;
      end else if (qualified_samples[index] == 0) begin
        $display("reset x: %s: not exercised, %s was never 1", output_name[index], output_qualifier[index]);
        idle++;
      end else begin
        $display("reset x: %s: PASS, known in %0d samples (%s)",
                 output_name[index], qualified_samples[index], qualifier);
      end
    end
    $display("reset x: %0d core cycles, checked from cycle %0d, resets released at cycle %0d",
             core_cycle, CHECK_FROM_CYCLE, release_cycle);
    if (failed != 0) begin
      $error("reset x: %0d of %0d control outputs unknown after reset", failed, output_count);
    end else begin
      $display("reset x: all %0d sampled control outputs known, %0d qualified outputs not exercised",
               output_count - idle, idle);
    end
    $finish;
  end

endmodule
