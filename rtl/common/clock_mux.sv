// Clock entry mux

module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // Build from fixed cells so that case analysis on scan_mode stops the idle clock
  INVx2_ASAP7_75t_R u_select_n (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
