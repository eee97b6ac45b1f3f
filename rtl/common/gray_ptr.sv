// Gray pointer register

module gray_ptr #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] pointer,
  output logic [WIDTH-1:0] gray
);

  // A pointer modulo 2*DEPTH is centred in the 2**WIDTH reflected code,
  // so the wrap from 2*DEPTH-1 to 0 changes the top bit alone.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((2 ** (WIDTH - 1)) - DEPTH);

  logic [WIDTH-1:0] shifted;
  logic [WIDTH-1:0] gray_q;

  assign shifted = pointer + OFFSET;

  always_ff @(posedge clk) begin
    if (reset) begin
      gray_q <= OFFSET ^ (OFFSET >> 1);
    end else begin
      gray_q <= shifted ^ (shifted >> 1);
    end
  end

  assign gray = gray_q;

endmodule
