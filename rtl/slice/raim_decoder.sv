// RAIM decoder

module raim_decoder
  import raim_code_pkg::*;
#(
  parameter int ELASTIC_DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,

  // assembled frames, cycle 2
  input  logic             frame_valid,
  input  logic [4:0][79:0] frame,
  input  logic [4:0]       frame_align,
  input  logic [4:0]       frame_overrun,
  input  logic [4:0][5:0]  frame_pointer,
  input  logic [4:0][5:0]  write_count,

  // channel flags, cycle 4
  output logic             err_valid,
  output logic [4:0]       err_read_ok,
  output logic [4:0]       err_erased,
  output logic [4:0]       err_corrected,
  output logic [4:0]       err_align,
  output logic [4:0]       err_chip_error,
  output logic [4:0]       err_answer,
  output logic [4:0][4:0]  err_seq,

  // line mark, cycle 6
  input  logic             mark_valid,
  input  logic             mark_read,
  input  logic [4:0]       mark_channel,
  input  logic             mark_error,
  input  logic [4:0]       mark_seq,

  // decoded words, cycle 8
  output logic             rd_valid,
  output logic [255:0]     rd_data,
  output logic             rd_error
);

  localparam logic [5:0] DEPTH = 6'(ELASTIC_DEPTH);
  localparam logic [7:0] ERROR_RESIDUE = crc_of_init({TYPE_ERROR, 5'd0});

  // Initial value that gives each residue bit alone, so that a residue reads back as {type, seq}
  // Invert the columns of the initial value by elimination, because a search over all 256 values takes the
  // simulator ten minutes to elaborate
  function automatic logic [7:0][7:0] build_residue_inits();
    logic [7:0][7:0] rows;
    logic [7:0][7:0] inits;
    logic [7:0] swap;
    int pivot;
    for (int index = 0; index < 8; index++) begin
      rows[index] = CRC_COLUMNS[64 + index];
      inits[index] = 8'h01 << index;
    end
    for (int residue_bit = 0; residue_bit < 8; residue_bit++) begin
      pivot = residue_bit;
      for (int index = 7; index >= residue_bit; index--) begin
        if (rows[index][residue_bit]) pivot = index;
      end
      swap = rows[residue_bit];
      rows[residue_bit] = rows[pivot];
      rows[pivot] = swap;
      swap = inits[residue_bit];
      inits[residue_bit] = inits[pivot];
      inits[pivot] = swap;
      for (int index = 0; index < 8; index++) begin
        if (index != residue_bit && rows[index][residue_bit]) begin
          rows[index] = rows[index] ^ rows[residue_bit];
          inits[index] = inits[index] ^ inits[residue_bit];
        end
      end
    end
    return inits;
  endfunction

  localparam logic [7:0][7:0] RESIDUE_INITS = build_residue_inits();

  function automatic logic [7:0] init_of_residue(input logic [7:0] residue);
    logic [7:0] init;
    init = 8'd0;
    for (int residue_bit = 0; residue_bit < 8; residue_bit++) begin
      init = init ^ (residue[residue_bit] ? RESIDUE_INITS[residue_bit] : 8'd0);
    end
    return init;
  endfunction

  // Change of {type, seq} that a single-bit error at each codeword bit makes
  function automatic logic [71:0][7:0] build_init_columns();
    logic [71:0][7:0] columns;
    for (int position = 0; position < 72; position++) begin
      columns[position] = init_of_residue(CRC_COLUMNS[position]);
    end
    return columns;
  endfunction

  localparam logic [71:0][7:0] INIT_COLUMNS = build_init_columns();

  logic [4:0]       sequence_q;
  logic [7:0]       read_residue;

  logic             syndrome_valid;
  logic [4:0][7:0]  syndrome;
  logic [4:0][7:0]  read_delta;
  logic [4:0]       error_frame;

  logic [4:0][71:0] locate;
  logic [4:0][7:0]  locate_crc;
  logic [4:0][7:0]  init_shift;
  logic [4:0]       located;
  logic [4:0]       intact;
  logic [4:0][7:0]  answer_init;
  logic [4:0]       correctable;
  logic [4:0]       clean_read;
  logic [4:0]       read_match;
  logic [4:0]       stale;
  logic [4:0]       clean;

  logic [4:0][71:0] corrected;

  logic             mark_valid_q;
  logic             mark_read_q;
  logic [4:0]       mark_channel_q;
  logic             mark_error_q;

  logic             rebuild_valid;
  logic [4:0]       rebuild_channel;
  logic             rebuild_error;
  logic [71:0]      rebuilt;
  logic [7:0]       rebuilt_syndrome;
  logic             line_bad;

  // Word at pointer p is written when the count is 1 to DEPTH ahead of it
  function automatic logic word_written(input logic [5:0] count, input logic [5:0] pointer);
    if (count >= pointer) begin
      return count != pointer && count - pointer <= DEPTH;
    end
    return pointer - count >= DEPTH;
  endfunction

  // Register mark inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      mark_valid_q <= 1'b0;
      mark_read_q <= 1'b0;
      mark_channel_q <= 5'd0;
      mark_error_q <= 1'b0;
    end else begin
      mark_valid_q <= mark_valid;
      mark_read_q <= mark_read;
      mark_channel_q <= mark_channel;
      mark_error_q <= mark_error;
    end
    sequence_q <= mark_seq;
  end

  assign read_residue = crc_of_init({TYPE_READ, sequence_q});

  // Cycle 3: syndromes and residue matches
  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid) begin
      for (int channel = 0; channel < 5; channel++) begin
        syndrome[channel] <= frame[channel][71:64] ^ check_bits(frame[channel][63:0]);
        read_delta[channel] <= frame[channel][79:72] ^ read_residue;
        error_frame[channel] <= frame[channel] == {ERROR_RESIDUE, 72'd0};
      end
    end
  end

  // Cycle 4: accept a single-bit error only where its CRC signature explains the residue
  // The code columns are distinct and nonzero, so at most one position matches the syndrome, and the
  // signature of that position is the OR over the matches.
  always_comb begin
    for (int channel = 0; channel < 5; channel++) begin
      locate_crc[channel] = 8'd0;
      init_shift[channel] = 8'd0;
      for (int position = 0; position < 72; position++) begin
        locate[channel][position] = syndrome[channel] == code_column(position);
        locate_crc[channel] = locate_crc[channel] | (locate[channel][position] ? CRC_COLUMNS[position] : 8'd0);
        init_shift[channel] = init_shift[channel] | (locate[channel][position] ? INIT_COLUMNS[position] : 8'd0);
      end
      located[channel] = |locate[channel];
      correctable[channel] = located[channel] && read_delta[channel] == locate_crc[channel];
      clean[channel] = syndrome[channel] == 8'd0;
      clean_read[channel] = clean[channel] && read_delta[channel] == 8'd0;
      read_match[channel] = read_delta[channel] == 8'd0 || correctable[channel];
      stale[channel] = frame_overrun[channel] || !word_written(write_count[channel], frame_pointer[channel]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_valid <= 1'b0;
      err_read_ok <= 5'd0;
      err_erased <= 5'd0;
      err_corrected <= 5'd0;
      err_align <= 5'd0;
      err_chip_error <= 5'd0;
    end else begin
      err_valid <= syndrome_valid;
      for (int channel = 0; channel < 5; channel++) begin
        err_read_ok[channel] <= syndrome_valid && read_match[channel] && !stale[channel];
        err_erased[channel] <= syndrome_valid && (stale[channel] || !(clean_read[channel] || correctable[channel]));
        err_corrected[channel] <= syndrome_valid && correctable[channel] && !stale[channel] && !frame_align[channel];
        err_align[channel] <= syndrome_valid && frame_align[channel];
        err_chip_error[channel] <= syndrome_valid && error_frame[channel] && !stale[channel];
      end
    end
  end

  // Read type and sequence number back from the residue
  // The residue is first corrected for the single-bit error that the
  // syndrome names, so that the top can recognize an answer to any read.
  // The data are corrected by the syndrome alone for the same reason. This
  // changes no word of an answer to mark_seq, whose frames that do not match
  // it are erased.
  always_comb begin
    for (int channel = 0; channel < 5; channel++) begin
      intact[channel] = clean[channel] || located[channel];
      answer_init[channel] = init_of_residue(frame[channel][79:72]) ^ init_shift[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      err_answer <= 5'd0;
      err_seq <= '0;
    end else begin
      for (int channel = 0; channel < 5; channel++) begin
        err_answer[channel] <= syndrome_valid && intact[channel] && (answer_init[channel][7:5] == TYPE_READ) && !stale[channel];
        err_seq[channel] <= answer_init[channel][4:0];
      end
    end
  end

  // Cycle 5: apply corrections, held until the next frame set
  // Take the positions from the syndrome register, which needs no copy of its decode. Frame sets come at
  // least five cycles apart, so the syndrome still belongs to the held frame.
  always_ff @(posedge clk) begin
    if (err_valid) begin
      for (int channel = 0; channel < 5; channel++) begin
        corrected[channel] <= frame[channel][71:0] ^ locate[channel];
      end
    end
  end

  // Cycle 7: rebuild the marked channel from the other four
  always_ff @(posedge clk) begin
    if (reset) begin
      rebuild_valid <= 1'b0;
    end else begin
      rebuild_valid <= mark_valid_q && mark_read_q;
    end
  end

  always_ff @(posedge clk) begin
    rebuild_channel <= mark_channel_q;
    rebuild_error <= mark_error_q;
    rebuilt <= (mark_channel_q[0] ? 72'd0 : corrected[0])
             ^ (mark_channel_q[1] ? 72'd0 : corrected[1])
             ^ (mark_channel_q[2] ? 72'd0 : corrected[2])
             ^ (mark_channel_q[3] ? 72'd0 : corrected[3])
             ^ (mark_channel_q[4] ? 72'd0 : corrected[4]);
  end

  // Cycle 8: check the rebuilt codeword, or the parity of an unmarked line
  assign rebuilt_syndrome = rebuilt[71:64] ^ check_bits(rebuilt[63:0]);

  always_comb begin
    if (rebuild_channel != 5'd0) begin
      line_bad = rebuilt_syndrome != 8'd0;
    end else begin
      line_bad = rebuilt != 72'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      rd_valid <= rebuild_valid;
      rd_error <= rebuild_valid && (rebuild_error || line_bad);
    end
  end

  // Hold the words until the next line, because the top takes one a cycle
  always_ff @(posedge clk) begin
    if (rebuild_valid) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (rebuild_channel[channel]) begin
          rd_data[64 * channel +: 64] <= rebuilt[63:0];
        end else begin
          rd_data[64 * channel +: 64] <= corrected[channel][63:0];
        end
      end
    end
  end

endmodule
