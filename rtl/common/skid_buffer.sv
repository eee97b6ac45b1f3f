// Two-entry skid buffer

module skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // input side may open in the next cycle
  input  logic             allow,

  // input side, ready from a register
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // output side, valid and data from registers
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             take;
  logic             out_free;
  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] skid_data;

  assign take = in_valid && ready_q;
  assign out_free = !out_valid || out_ready;
  assign skid_next = !out_free && (skid_valid || take);

  // Track the two entries and the input ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= allow && !skid_next;
      skid_valid <= skid_next;
      if (out_free) begin
        out_valid <= skid_valid || take;
      end
    end
  end

  assign in_ready = ready_q;

  // Load the data registers on enables from registers alone
  // The input data goes straight into both registers, and valid bits say
  // which entry holds a transfer, so the data needs no reset.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (ready_q && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
