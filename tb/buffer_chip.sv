// Buffer chip model

`timescale 1ns/1ps

module buffer_chip
  import raim_pkg::*;
  import buffer_chip_pkg::*;
(
  input  logic [2:0]   channel,
  input  logic [7:0]   tx_clk,
  input  logic [127:0] down_data,
  input  logic [7:0]   rx_clk,
  output logic [127:0] up_data
);

  chip_model model;

  // Build the model once the channel input has settled
  initial begin
    model = null;
    #0.001;
    model = new(int'(channel));
  end

  logic [15:0] up_word [8];

  for (genvar s = 0; s < 8; s++) begin : gen_lane
    initial up_word[s] <= 16'h0000;

    always @(negedge tx_clk[s]) if (model != null && chips_listening) model.receive_word(s, down_data[16*s +: 16]);

    always @(negedge rx_clk[s]) if (model != null) up_word[s] <= model.send_word(s);

    assign up_data[16*s +: 16] = up_word[s];
  end

endmodule
