// Two-clock SRAM wrapper

module sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic write_clock;
  logic read_clock;
  logic write_enable;
  logic read_enable;
  logic test_enable;

  // Hold both clock gates closed while the scan chains shift
  // The macro is in no chain, so a shift loses nothing here, and with no
  // scan_clk edge at the macro the shifting registers that drive its inputs
  // need no hold padding against it.
  assign write_enable = wr_en && !scan_en;
  assign read_enable = rd_en && !scan_en;
  assign test_enable = test_mode && !scan_en;

  // Gate each port clock by its own access
  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clock),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
