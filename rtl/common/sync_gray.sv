// Gray pointer synchronizer

module sync_gray #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    sync_bit u_sync (
      .clk (clk),
      .d   (gray_in[index]),
      .q   (gray_out[index])
    );
  end

endmodule
