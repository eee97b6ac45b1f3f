// Slice unit self-check

`timescale 1ps/1ps

module slice_unit_tb #(
  parameter int DEPTH = 16
);

  localparam int TARGET = 10;
  localparam int ALIGN_SLOTS = 16;
  localparam int DATA_SLOTS = 40;
  localparam int SLICE = 3;
  localparam int TX_SLOTS = 9;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [4:0]   rx_clk = 5'd0;
  logic [4:0]   rx_rst_n = 5'd0;
  logic [79:0]  phy_rx_data = '0;
  logic         tx_clk = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic [79:0]  phy_tx_data;
  logic         dsk_pop = 1'b0;
  logic         dsk_clear = 1'b0;
  logic [4:0]   dsk_arm = 5'd0;
  logic [15:0]  dsk_target = 16'(TARGET);
  logic [5:0]   dsk_start_ptr = 6'd0;
  logic [29:0]  dsk_wcount;
  logic [4:0]   dsk_started;
  logic [4:0]   dsk_locked;
  logic [4:0]   dsk_lane_reset;
  logic         dsk_tx_reset;
  logic         dsk_tx_slot;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [2:0]   wr_type = 3'd0;
  logic [4:0]   wr_seq = 5'd0;
  logic [255:0] wr_data = '0;
  logic [4:0]   wr_align = 5'd0;
  logic [15:0]  wr_count = 16'd0;
  logic         wr_flush = 1'b0;
  logic         wr_poison = 1'b0;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_error;
  logic         err_valid;
  logic [4:0]   err_read_ok;
  logic [4:0]   err_erased;
  logic [4:0]   err_corrected;
  logic [4:0]   err_align;
  logic [4:0]   err_chip_error;
  logic         mark_valid = 1'b0;
  logic         mark_read = 1'b0;
  logic [4:0]   mark_channel = 5'd0;
  logic         mark_error = 1'b0;
  logic [4:0]   mark_seq = 5'd0;
  logic [3:0]   scan_out;

  raim_slice #(
    .ELASTIC_DEPTH (DEPTH)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .phy_rx_data    (phy_rx_data),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .phy_tx_data    (phy_tx_data),
    .dsk_pop        (dsk_pop),
    .dsk_clear      (dsk_clear),
    .dsk_arm        (dsk_arm),
    .dsk_target     (dsk_target),
    .dsk_start_ptr  (dsk_start_ptr),
    .dsk_wcount     (dsk_wcount),
    .dsk_started    (dsk_started),
    .dsk_locked     (dsk_locked),
    .dsk_lane_reset (dsk_lane_reset),
    .dsk_tx_reset   (dsk_tx_reset),
    .dsk_tx_slot    (dsk_tx_slot),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_type        (wr_type),
    .wr_seq         (wr_seq),
    .wr_data        (wr_data),
    .wr_align       (wr_align),
    .wr_count       (wr_count),
    .wr_flush       (wr_flush),
    .wr_poison      (wr_poison),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_error       (rd_error),
    .err_valid      (err_valid),
    .err_read_ok    (err_read_ok),
    .err_erased     (err_erased),
    .err_corrected  (err_corrected),
    .err_align      (err_align),
    .err_chip_error (err_chip_error),
    .mark_valid     (mark_valid),
    .mark_read      (mark_read),
    .mark_channel   (mark_channel),
    .mark_error     (mark_error),
    .mark_seq       (mark_seq),
    .cfg_slice      (3'(SLICE)),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // A plusarg corrupts one frame that the checks do not expect, to see them fail
  bit corrupt = 1'b0;
  initial corrupt = $test$plusargs("corrupt");

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endtask

  // Reference code, written bit by bit from the format rules
  function automatic logic [7:0] ref_column(input int index);
    int found;
    int ones;
    found = 0;
    for (int value = 1; value < 256; value++) begin
      ones = 0;
      for (int b = 0; b < 8; b++) ones += (value >> b) & 1;
      if (ones == 3 || ones == 5) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [71:0] ref_encode(input logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check ^= ref_column(i);
    end
    return {check, data};
  endfunction

  function automatic logic [7:0] ref_crc(input logic [7:0] init, input logic [71:0] codeword);
    logic [7:0] crc;
    logic feedback;
    crc = init;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[7] ^ codeword[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [15:0] ref_prbs(input logic [22:0] state);
    logic [15:0] word;
    logic [22:0] shift;
    shift = state;
    for (int i = 0; i < 16; i++) begin
      word[i] = shift[22] ^ shift[17];
      shift = {shift[21:0], word[i]};
    end
    return word;
  endfunction

  function automatic logic [22:0] ref_step(input logic [22:0] state);
    logic [22:0] shift;
    shift = state;
    for (int i = 0; i < 16; i++) begin
      shift = {shift[21:0], shift[22] ^ shift[17]};
    end
    return shift;
  endfunction

  function automatic logic [22:0] ref_seed(input int channel);
    logic [5:0] lane;
    lane = 6'(5 * SLICE + channel);
    return {lane, 17'h1ACE5};
  endfunction

  function automatic logic [79:0] align_frame(input logic [15:0] count, input logic flush);
    return {15'd0, flush, ~count, count, 16'hF628, 16'hF628};
  endfunction

  // Upstream slots: data of slot s, channel c
  function automatic logic [63:0] slot_data(input int slot, input int channel);
    return {16'(slot), 16'(channel), 32'(slot * 32'h9E3779B1 + channel * 32'h7F4A7C15)};
  endfunction

  // Data slot kinds by index k = slot - ALIGN_SLOTS
  function automatic int read_seq(input int k);
    int seq;
    seq = 0;
    for (int i = 0; i < k; i++) begin
      if (i != 13) seq++;
    end
    return seq % 32;
  endfunction

  function automatic logic [4:0] forced_mark(input int k);
    case (k)
      11: return 5'b00001;
      21: return 5'b00100;
      23: return 5'b00100;
      default: return 5'b00000;
    endcase
  endfunction

  function automatic logic [79:0] upstream_frame(input int slot, input int channel, output logic is_align);
    logic [3:0][71:0] data_code;
    logic [71:0] codeword;
    logic [7:0] init;
    logic [7:0] crc;
    int k;
    is_align = 1'b0;
    if (slot < ALIGN_SLOTS) begin
      is_align = 1'b1;
      return align_frame(16'(slot), 1'b0);
    end
    k = slot - ALIGN_SLOTS;
    if (k >= DATA_SLOTS || k == 13) begin
      return {ref_crc(8'h00, 72'd0), 72'd0};
    end
    for (int c = 0; c < 4; c++) begin
      data_code[c] = ref_encode(slot_data(slot, c));
    end
    if (channel < 4) begin
      codeword = data_code[channel];
    end else begin
      codeword = data_code[0] ^ data_code[1] ^ data_code[2] ^ data_code[3];
    end
    init = {3'd1, 5'(read_seq(k))};
    if (k == 17 && channel == 1) codeword = ref_encode(slot_data(slot, 1) ^ 64'h200);
    if (k == 19 && channel < 2) codeword[1:0] = ~codeword[1:0];
    if (k == 15 && channel == 3) begin
      codeword = 72'd0;
      init = {3'd4, 5'd0};
    end
    if (k == 9 && channel == 3) init = {3'd1, 5'(read_seq(k) + 1)};
    crc = ref_crc(init, codeword);
    if (k == 3 && channel == 2) codeword[17] = ~codeword[17];
    if (k == 5 && channel == 4) codeword[66] = ~codeword[66];
    if (k == 7 && channel == 1) codeword[40:5] = codeword[40:5] ^ {1'b1, 34'd0, 1'b1};
    if (k == 21 && channel == 0) codeword[3] = ~codeword[3];
    if (k == 21 && channel == 4) codeword[70] = ~codeword[70];
    if (k == 23 && channel == 0) codeword[9:8] = ~codeword[9:8];
    if (corrupt && k == 1 && channel == 0) codeword[30:29] = ~codeword[30:29];
    if (k == 25 && channel == 1) begin
      codeword[12] = ~codeword[12];
      crc = crc ^ 8'h10;
    end
    return {crc, codeword};
  endfunction

  // Clocks: core 1.125 GHz, lanes and transmit 1 GHz at their own phases
  always #444 core_clk = ~core_clk;
  always #500 tx_clk = ~tx_clk;

  int lane_phase [5] = '{0, 130, 370, 610, 850};
  // Lane 4 lags lane 0 by the tolerated skew
  int lane_skew [5] = '{0, 3, 7, 1, DEPTH - 4};

  for (genvar c = 0; c < 5; c++) begin : g_lane
    initial begin
      #(lane_phase[c]);
      forever #500 rx_clk[c] = ~rx_clk[c];
    end

    int count = 0;
    logic [22:0] state;
    logic [79:0] frame;
    logic is_align;
    int slot;
    int index;

    always @(posedge rx_clk[c]) begin
      if (rx_rst_n[c]) begin
        count <= count + 1;
        if (count < 20 + lane_skew[c]) begin
          phy_rx_data[16 * c +: 16] <= 16'h0000;
        end else begin
          slot = (count - 20 - lane_skew[c]) / 5;
          index = (count - 20 - lane_skew[c]) % 5;
          frame = upstream_frame(slot, c, is_align);
          if (is_align) begin
            if (index == 0) state = ref_seed(c);
            phy_rx_data[16 * c +: 16] <= frame[16 * index +: 16];
          end else begin
            phy_rx_data[16 * c +: 16] <= frame[16 * index +: 16] ^ ref_prbs(state);
            state = ref_step(state);
          end
        end
      end
    end
  end

  // Cycle count for latency checks
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Credit pop in lockstep once every lane has started
  int pops = 0;
  logic popping = 1'b0;
  int pop_cycle [$];

  // Delay the write counts by the top's status and minimum registers
  logic [29:0] wcount_seen [2];

  always @(posedge core_clk) begin
    wcount_seen[0] <= dsk_wcount;
    wcount_seen[1] <= wcount_seen[0];
  end

  function automatic int available(input int channel);
    int count;
    int ahead;
    count = int'(wcount_seen[1][6 * channel +: 6]);
    ahead = (count - pops % (2 * DEPTH) + 2 * DEPTH) % (2 * DEPTH);
    if (ahead > DEPTH) ahead -= 2 * DEPTH;
    return ahead;
  endfunction

  always @(posedge core_clk) begin
    logic allowed;
    allowed = popping;
    for (int c = 0; c < 5; c++) begin
      if (available(c) + 3 <= 0) allowed = 1'b0;
    end
    if (allowed && pops < 5 * (ALIGN_SLOTS - TARGET + DATA_SLOTS + 2)) begin
      dsk_pop <= 1'b1;
      pops <= pops + 1;
      if (pops % 5 == 4) pop_cycle.push_back(cycle + 1);
    end else begin
      dsk_pop <= 1'b0;
    end
  end

  // Check flags and answer with the line mark, as the top would
  int slot_seen = TARGET;
  logic [4:0] expected_seq = 5'd0;
  int read_queue [$];
  int mark_cycle [$];
  logic [4:0] mark_bits [$];

  always @(posedge core_clk) begin
    mark_valid <= 1'b0;
    mark_read <= 1'b0;
    mark_channel <= 5'd0;
    mark_error <= 1'b0;
    if (err_valid) begin
      int k;
      logic [4:0] want_read;
      logic [4:0] want_erased;
      logic [4:0] want_corrected;
      logic [4:0] want_chip;
      logic [4:0] unusable;
      int count;
      int issued;
      checks++;
      issued = pop_cycle.pop_front();
      if (cycle - issued != 5) fail($sformatf("err_valid %0d cycles after the fifth pop", cycle - issued));
      k = slot_seen - ALIGN_SLOTS;
      want_read = 5'h1F;
      want_erased = 5'h00;
      want_corrected = 5'h00;
      want_chip = 5'h00;
      if (slot_seen < ALIGN_SLOTS) begin
        if (err_align != 5'h1F) fail($sformatf("slot %0d: align %b", slot_seen, err_align));
      end else begin
        if (k >= DATA_SLOTS || k == 13) begin
          want_read = 5'h00;
          want_erased = 5'h1F;
        end
        case (k)
          3: want_corrected = 5'b00100;
          5: want_corrected = 5'b10000;
          7: begin want_erased = 5'b00010; want_read = 5'b11101; end
          9: begin want_erased = 5'b01000; want_read = 5'b10111; end
          15: begin want_erased = 5'b01000; want_read = 5'b10111; want_chip = 5'b01000; end
          19: want_erased = 5'b00011;
          21: want_corrected = 5'b10001;
          23: begin want_erased = 5'b00001; want_read = 5'b11110; end
          25: begin want_erased = 5'b00010; want_read = 5'b11101; end
          default: ;
        endcase
        if (err_align != 5'h00) fail($sformatf("slot %0d: align %b", slot_seen, err_align));
        if (err_read_ok != want_read) fail($sformatf("slot %0d: read_ok %b, want %b", slot_seen, err_read_ok, want_read));
        if (err_erased != want_erased) fail($sformatf("slot %0d: erased %b, want %b", slot_seen, err_erased, want_erased));
        if (err_corrected != want_corrected) fail($sformatf("slot %0d: corrected %b, want %b", slot_seen, err_corrected, want_corrected));
        if (err_chip_error != want_chip) fail($sformatf("slot %0d: chip_error %b, want %b", slot_seen, err_chip_error, want_chip));
        if (k < DATA_SLOTS && k != 13) begin
          unusable = err_erased | forced_mark(k);
          count = 0;
          for (int c = 0; c < 5; c++) count += int'(unusable[c]);
          mark_valid <= 1'b1;
          mark_read <= 1'b1;
          mark_error <= count >= 2;
          for (int c = 4; c >= 0; c--) begin
            if (unusable[c]) begin
              mark_channel <= 5'(1 << c);
            end
          end
          read_queue.push_back(slot_seen);
          mark_cycle.push_back(cycle + 1);
          expected_seq <= expected_seq + 5'd1;
          mark_seq <= expected_seq + 5'd1;
        end
      end
      slot_seen++;
    end
  end

  // Check decoded words
  always @(posedge core_clk) begin
    if (rd_valid) begin
      int slot;
      int k;
      int marked_at;
      logic want_error;
      checks++;
      slot = read_queue.pop_front();
      marked_at = mark_cycle.pop_front();
      if (cycle - marked_at != 3) fail($sformatf("rd_valid %0d cycles after mark_valid", cycle - marked_at));
      k = slot - ALIGN_SLOTS;
      want_error = k == 17 || k == 19 || k == 23;
      if (rd_error != want_error) fail($sformatf("slot %0d: rd_error %b", slot, rd_error));
      if (!want_error) begin
        for (int c = 0; c < 4; c++) begin
          if (rd_data[64 * c +: 64] != slot_data(slot, c)) begin
            fail($sformatf("slot %0d channel %0d: data %h, want %h", slot, c, rd_data[64 * c +: 64], slot_data(slot, c)));
          end
        end
      end
    end
  end

  // Downstream slots
  function automatic logic [79:0] downstream_frame(input int slot, input int channel, output logic is_align);
    logic [63:0] data;
    logic [71:0] codeword;
    logic [7:0] init;
    is_align = 1'b0;
    case (slot)
      0, 1, 8: begin
        is_align = 1'b1;
        return align_frame(16'(256 + slot), slot < 2);
      end
      6: if (channel == 2) begin
        is_align = 1'b1;
        return align_frame(16'(256 + slot), 1'b0);
      end
      default: ;
    endcase
    case (slot)
      2, 5, 6: begin
        if (channel < 4) begin
          codeword = ref_encode(slot_data(slot + 100, channel));
        end else begin
          codeword = ref_encode(slot_data(slot + 100, 0) ^ slot_data(slot + 100, 1) ^ slot_data(slot + 100, 2) ^ slot_data(slot + 100, 3));
        end
        if (slot == 5 && channel < 2) codeword[1:0] = ~codeword[1:0];
        init = {3'd2, 5'(slot + 1)};
      end
      3, 7: begin
        data = (slot == 3) ? {2'd1, 5'd4, 25'd0, 32'h0012_3456} : 64'd0;
        codeword = ref_encode(data);
        init = {3'd3, (slot == 3) ? 5'd4 : 5'd0};
      end
      default: begin
        codeword = 72'd0;
        init = 8'd0;
      end
    endcase
    return {ref_crc(init, codeword), codeword};
  endfunction

  // Drive a slot between edges and hold it until a ready edge takes it
  task automatic send_slot(input int slot);
    @(negedge core_clk);
    wr_valid = 1'b1;
    wr_align = 5'd0;
    wr_poison = 1'b0;
    wr_flush = slot < 2;
    wr_count = 16'(256 + slot);
    wr_data = '0;
    case (slot)
      0, 1, 8: begin
        wr_type = 3'd7;
        wr_seq = 5'd0;
      end
      2, 5, 6: begin
        wr_type = 3'd2;
        wr_seq = 5'(slot + 1);
        for (int c = 0; c < 4; c++) wr_data[64 * c +: 64] = slot_data(slot + 100, c);
        wr_poison = slot == 5;
        wr_align = (slot == 6) ? 5'b00100 : 5'd0;
      end
      3, 7: begin
        wr_type = 3'd3;
        wr_seq = (slot == 3) ? 5'd4 : 5'd0;
        wr_data[63:0] = (slot == 3) ? {2'd1, 5'd4, 25'd0, 32'h0012_3456} : 64'd0;
      end
      default: begin
        wr_type = 3'd0;
        wr_seq = 5'd0;
      end
    endcase
    while (!wr_ready) @(negedge core_clk);
    @(posedge core_clk);
    #1;
    wr_valid = 1'b0;
  endtask

  logic [15:0] tx_words [5][1024];
  int tx_count [5] = '{0, 0, 0, 0, 0};

  // Record each lane from its first non-zero word
  always @(posedge tx_clk) begin
    for (int c = 0; c < 5; c++) begin
      if ((tx_count[c] > 0 || phy_tx_data[16 * c +: 16] != 16'd0) && tx_count[c] < 1024) begin
        tx_words[c][tx_count[c]] = phy_tx_data[16 * c +: 16];
        tx_count[c] = tx_count[c] + 1;
      end
    end
  end

  task automatic check_downstream();
    for (int c = 0; c < 5; c++) begin
      int position;
      int slot;
      logic [22:0] state;
      logic [79:0] want;
      logic [79:0] got;
      logic is_align;
      position = 0;
      slot = 0;
      state = ref_seed(c);
      while (slot < TX_SLOTS && position + 5 <= tx_count[c]) begin
        want = downstream_frame(slot, c, is_align);
        for (int w = 0; w < 5; w++) begin
          got[16 * w +: 16] = tx_words[c][position + w];
          if (is_align) begin
            if (w == 0) state = ref_seed(c);
          end else begin
            got[16 * w +: 16] = got[16 * w +: 16] ^ ref_prbs(state);
            state = ref_step(state);
          end
        end
        checks++;
        if (got != want) fail($sformatf("downstream lane %0d slot %0d: %h, want %h", c, slot, got, want));
        position += 5;
        slot++;
      end
      if (slot != TX_SLOTS) fail($sformatf("downstream lane %0d: %0d of %0d slots", c, slot, TX_SLOTS));
    end
  endtask

  initial begin
    $display("slice unit check: depth %0d, reset", DEPTH);
    #5000;
    core_rst_n = 1'b1;
    rx_rst_n = 5'h1F;
    tx_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    dsk_clear <= 1'b1;
    dsk_arm <= 5'h1F;
    @(posedge core_clk);
    dsk_clear <= 1'b0;
    $display("slice unit check: training to count %0d", TARGET);
    fork
      begin
        for (int s = 0; s < TX_SLOTS; s++) send_slot(s);
        $display("slice unit check: %0d downstream slots sent", TX_SLOTS);
      end
      begin
        wait (dsk_started == 5'h1F);
        if (dsk_locked != 5'h1F) fail("lanes started but not locked");
        @(posedge core_clk);
        dsk_arm <= 5'd0;
        popping <= 1'b1;
        $display("slice unit check: all lanes started, popping");
      end
    join
    wait (slot_seen >= ALIGN_SLOTS + DATA_SLOTS);
    repeat (20) @(posedge core_clk);
    if (read_queue.size() != 0) fail($sformatf("%0d read answers not returned", read_queue.size()));
    check_downstream();
    $display("slice unit check: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
