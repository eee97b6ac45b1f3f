// Write buffer

module write_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  // beat writes from the cache or the rebuild sequencer
  input  logic          beat_write,
  input  logic          beat_from_seq,
  input  logic [4:0]    beat_line,
  input  logic [1:0]    beat_index,
  input  logic [511:0]  cache_wr_data,
  input  logic [511:0]  seqr_beat_data,

  // slot read-out, slice s on [256s+255:256s]
  input  logic          fill_req,
  input  logic          fill_ahead,
  input  logic [4:0]    fill_line,
  input  logic          fill_take,
  input  logic          fill_flush,
  output logic          slot_valid,
  output logic [2047:0] slot_data
);

  // Write each beat from the register that holds it
  // Cache beats wait in the input buffer's output register and sequencer
  // beats in the read-return output register, so a beat reaches the macros
  // from a register without one of its own here.
  logic [6:0]   beat_addr;
  logic [511:0] beat_data;

  assign beat_addr = {beat_line, beat_index};
  assign beat_data = beat_from_seq ? seqr_beat_data : cache_wr_data;

  // Read the four words of a line, one a cycle
  // Word 3 of a full slot stays at the macro outputs, so the macros are not
  // read again until the take. A waiting next line is read from word 0 in
  // the cycle of the take, which completes the next slot five cycles after
  // the take, in time for the shortest slot.
  logic         fill_busy;
  logic [4:0]   fill_line_q;
  logic [1:0]   fill_word;
  logic         fill_start;
  logic         ahead;
  logic         ahead_start;
  logic         ahead_load;
  logic         last_word;
  logic         read_enable;
  logic [6:0]   read_addr;
  logic [511:0] read_data;
  logic         data_valid;
  logic [1:0]   data_word;

  assign last_word = data_valid && (data_word == 2'd3);
  assign fill_start = fill_req && !fill_busy && !data_valid && !slot_valid && !ahead && !fill_flush;
  assign ahead_start = fill_ahead && !fill_busy && !ahead && (slot_valid || last_word) && !fill_flush;
  assign ahead_load = ahead && (fill_take || !slot_valid);
  assign read_enable = fill_start || ((ahead_load || fill_busy) && !fill_flush);

  always_comb begin
    if (fill_busy) begin
      read_addr = {fill_line_q, fill_word};
    end else if (ahead) begin
      read_addr = {fill_line_q + 5'd1, 2'd0};
    end else begin
      read_addr = {fill_line, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_line_q <= '0;
      fill_word <= '0;
      ahead <= 1'b0;
      data_valid <= 1'b0;
      data_word <= '0;
      slot_valid <= 1'b0;
    end else if (fill_flush) begin
      fill_busy <= 1'b0;
      ahead <= 1'b0;
      data_valid <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      // Mark the data of each read for the next cycle
      data_valid <= fill_start || fill_busy || ahead_load;
      data_word <= fill_busy ? fill_word : 2'd0;
      if (fill_start) begin
        fill_busy <= 1'b1;
        fill_line_q <= fill_line;
        fill_word <= 2'd1;
      end else if (ahead_load) begin
        fill_busy <= 1'b1;
        fill_line_q <= fill_line_q + 5'd1;
        fill_word <= 2'd1;
      end else if (fill_busy) begin
        fill_word <= fill_word + 2'd1;
        if (fill_word == 2'd3) begin
          fill_busy <= 1'b0;
        end
      end
      if (ahead_start) begin
        ahead <= 1'b1;
      end else if (ahead_load) begin
        ahead <= 1'b0;
      end
      if (last_word) begin
        slot_valid <= 1'b1;
      end else if (fill_take) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // Place word c of macro s at bits 256s + 64c
  // Words 0 to 2 are registered and word 3 is the macro output itself. Each
  // word goes through a constant part-select. Yosys writes a variable offset
  // here as a select at a negative index, which Verilator takes as index zero.
  logic [7:0][191:0] slot_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_words <= '0;
    end else if (data_valid) begin
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 3; c++) begin
          if (data_word == 2'(c)) begin
            slot_words[s][64*c +: 64] <= read_data[64*s +: 64];
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_data[256*s +: 256] = {read_data[64*s +: 64], slot_words[s]};
    end
  end

  // Macro s holds slice s's words at {line, channel}

  sram_128x64 u_wb_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[63:0]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[63:0])
  );

  sram_128x64 u_wb_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[127:64]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[127:64])
  );

  sram_128x64 u_wb_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[191:128]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[191:128])
  );

  sram_128x64 u_wb_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[255:192]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[255:192])
  );

  sram_128x64 u_wb_4 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[319:256]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[319:256])
  );

  sram_128x64 u_wb_5 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[383:320]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[383:320])
  );

  sram_128x64 u_wb_6 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[447:384]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[447:384])
  );

  sram_128x64 u_wb_7 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (beat_write),
    .wr_addr   (beat_addr),
    .wr_data   (beat_data[511:448]),
    .wr_mask   ({64{1'b1}}),
    .rd_en     (read_enable),
    .rd_addr   (read_addr),
    .rd_data   (read_data[511:448])
  );

endmodule
