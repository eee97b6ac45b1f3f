// Line encoder

module raim_line_encoder
  import raim_code_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // slot from the top
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [2:0]       wr_type,
  input  logic [4:0]       wr_seq,
  input  logic [255:0]     wr_data,
  input  logic [4:0]       wr_align,
  input  logic [15:0]      wr_count,
  input  logic             wr_flush,
  input  logic [5:0]       wr_next_seq,
  input  logic             wr_poison,

  // transmit FIFO write side, five lanes in lockstep
  input  logic             fifo_full,
  output logic             fifo_write,
  output logic [4:0][15:0] fifo_word,
  output logic [4:0]       fifo_align
);

  logic             valid_in;
  logic             ready_prev;
  logic [2:0]       type_in;
  logic [4:0]       seq_in;
  logic [255:0]     data_in;
  logic [4:0]       align_in;
  logic [15:0]      count_in;
  logic             flush_in;
  logic [5:0]       next_seq_in;
  logic             poison_in;
  logic             accepted;

  logic [63:0]      parity_word;
  logic [4:0][71:0] write_code;
  logic [4:0][71:0] codeword;

  logic             code_valid;
  logic [4:0][71:0] code_word;
  logic [7:0]       code_init;
  logic [4:0]       code_align;
  logic [15:0]      code_count;
  logic             code_flush;
  logic [5:0]       code_next_seq;
  logic [7:0]       init_residue;

  logic             frame_valid;
  logic [4:0][79:0] frame;
  logic [4:0]       frame_align;
  logic [2:0]       word_index;
  logic             frame_done;
  logic             frame_load;

  // Register slot inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_in <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      valid_in <= wr_valid;
      ready_prev <= wr_ready;
    end
    type_in <= wr_type;
    seq_in <= wr_seq;
    data_in <= wr_data;
    align_in <= wr_align;
    count_in <= wr_count;
    flush_in <= wr_flush;
    next_seq_in <= wr_next_seq;
    poison_in <= wr_poison;
  end

  assign accepted = valid_in && ready_prev;

  // Hold ready while the code stage is free. Ready is a register and the
  // transfer is seen a cycle late, so ready still reads 1 in the cycle after
  // a transfer and the top must not offer a slot in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= !code_valid && !accepted;
    end
  end

  // Encode every word, then select by slot type to keep the check trees short
  assign parity_word = data_in[63:0] ^ data_in[127:64] ^ data_in[191:128] ^ data_in[255:192];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      write_code[channel] = {check_bits(data_in[64 * channel +: 64]), data_in[64 * channel +: 64]};
    end
    write_code[4] = {check_bits(parity_word), parity_word};
  end

  always_comb begin
    for (int channel = 0; channel < 5; channel++) begin
      case (type_in)
        TYPE_WRITE: codeword[channel] = write_code[channel];
        TYPE_COMMAND: codeword[channel] = write_code[0];
        default: codeword[channel] = 72'd0;
      endcase
      if (type_in == TYPE_WRITE && poison_in && channel < 2) begin
        codeword[channel][1:0] = ~codeword[channel][1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      code_word <= codeword;
      code_init <= {type_in, seq_in};
      code_align <= align_in | {5{type_in == TYPE_ALIGN}};
      code_count <= count_in;
      code_flush <= flush_in;
      code_next_seq <= next_seq_in;
    end
  end

  // Move stages on when the serializer finishes a frame set
  assign fifo_write = frame_valid && !fifo_full;
  assign frame_done = fifo_write && word_index == 3'd4;
  assign frame_load = code_valid && (!frame_valid || frame_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
      frame_valid <= 1'b0;
      word_index <= 3'd0;
    end else begin
      code_valid <= accepted || (code_valid && !frame_load);
      frame_valid <= frame_load || (frame_valid && !frame_done);
      if (fifo_write) begin
        word_index <= (word_index == 3'd4) ? 3'd0 : word_index + 3'd1;
      end
    end
  end

  // Add CRC or build ALIGN
  assign init_residue = crc_of_init(code_init);

  always_ff @(posedge clk) begin
    if (frame_load) begin
      for (int channel = 0; channel < 5; channel++) begin
        if (code_align[channel]) begin
          frame[channel] <= {9'd0, code_next_seq, code_flush, ~code_count, code_count, ALIGN_WORD, ALIGN_WORD};
        end else begin
          frame[channel] <= {init_residue ^ crc_of_codeword(code_word[channel]), code_word[channel]};
        end
      end
      frame_align <= code_align;
    end
  end

  // Serialize, the transmit FIFOs scramble
  always_comb begin
    for (int channel = 0; channel < 5; channel++) begin
      case (word_index)
        3'd1: fifo_word[channel] = frame[channel][31:16];
        3'd2: fifo_word[channel] = frame[channel][47:32];
        3'd3: fifo_word[channel] = frame[channel][63:48];
        3'd4: fifo_word[channel] = frame[channel][79:64];
        default: fifo_word[channel] = frame[channel][15:0];
      endcase
    end
  end

  assign fifo_align = frame_align;

endmodule
