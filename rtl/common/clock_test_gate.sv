// Test-mode clock gate

module clock_test_gate (
  input  logic clk,
  input  logic test_mode,
  output logic gated_clk
);

  // Build from a fixed cell so that case analysis on test_mode stops the clock in functional mode. test_mode is
  // static within each mode, so the gate needs no latch.
  AND2x2_ASAP7_75t_R u_gate (
    .A (clk),
    .B (test_mode),
    .Y (gated_clk)
  );

endmodule
