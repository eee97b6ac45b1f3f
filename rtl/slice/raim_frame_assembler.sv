// Frame assembler

module raim_frame_assembler (
  input  logic            clk,
  input  logic            reset,
  input  logic            pop,
  input  logic            clear,
  input  logic [4:0][15:0] read_word,
  input  logic [4:0]      read_align,
  input  logic [4:0]      read_overrun,
  input  logic [4:0][5:0] read_pointer,

  output logic            frame_valid,
  output logic [4:0][79:0] frame,
  output logic [4:0]      frame_align,
  output logic [4:0]      frame_overrun,
  output logic [4:0][5:0] frame_pointer
);

  logic            advance;
  logic [2:0]      position;
  logic            complete;
  logic [4:0][79:0] shift_word;
  logic [4:0][4:0] shift_align;
  logic [4:0][4:0] shift_overrun;
  logic [4:0][5:0] last_pointer;

  assign advance = pop && !clear;

  // Count frame position from the last clear
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      position <= 3'd0;
    end else if (pop) begin
      position <= (position == 3'd4) ? 3'd0 : position + 3'd1;
    end
  end

  // Shift popped words in, word 0 ends at the bottom
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int channel = 0; channel < 5; channel++) begin
        shift_word[channel] <= {read_word[channel], shift_word[channel][79:16]};
        shift_align[channel] <= {read_align[channel], shift_align[channel][4:1]};
        shift_overrun[channel] <= {read_overrun[channel], shift_overrun[channel][4:1]};
      end
    end
    if (advance && position == 3'd4) begin
      last_pointer <= read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      complete <= advance && position == 3'd4;
      frame_valid <= complete;
    end
  end

  // Hold each frame set until the next one
  always_ff @(posedge clk) begin
    if (complete) begin
      frame <= shift_word;
      frame_pointer <= last_pointer;
      for (int channel = 0; channel < 5; channel++) begin
        frame_align[channel] <= &shift_align[channel];
        frame_overrun[channel] <= |shift_overrun[channel];
      end
    end
  end

endmodule
