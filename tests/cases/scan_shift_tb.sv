// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 64;
  localparam time HALF_PERIOD = 5ns;

  logic                   scan_clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  int unsigned longest;
  bit          pattern [CHAIN_COUNT][];
  int unsigned wrong [CHAIN_COUNT];
  int unsigned unknown [CHAIN_COUNT];
  int unsigned checked [CHAIN_COUNT];
  int          first_wrong [CHAIN_COUNT];
  string       first_note [CHAIN_COUNT];
  int unsigned failed;

`ifdef SCAN_TOP
  raim_top u_dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .rx_clk       ('0),
    .rx_rst_n     ('1),
    .tx_clk       ('0),
    .tx_rst_n     ('1),
    .fabric_clk   (1'b0),
    .fabric_rst_n (1'b1),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  raim_slice u_dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .rx_clk     ('0),
    .rx_rst_n   ('1),
    .tx_clk     (1'b0),
    .tx_rst_n   (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    // Make one pseudo-random pattern a chain, each chain with its own seed
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] state;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      pattern[chain] = new[CHAIN_LENGTH[chain] + MARGIN];
      state = 16'hACE1 ^ 16'(chain * 16'h1F3);
      for (int index = 0; index < CHAIN_LENGTH[chain] + MARGIN; index++) begin
        pattern[chain][index] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
      end
      wrong[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of scan_clk at 100 MHz",
             CHAIN_COUNT, longest, 2 * longest + MARGIN);

    // Enter shift mode with the functional clocks stopped
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Shift, comparing each output bit with the bit put in one chain length before
    for (int cycle = 0; cycle < 2 * longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int offset;
        offset = cycle - int'(CHAIN_LENGTH[chain]);
        if (offset >= 0 && offset < CHAIN_LENGTH[chain] + MARGIN) begin
          logic expected;
          expected = pattern[chain][offset] ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = offset;
              first_note[chain] = $sformatf("expected %b, got %b", expected, scan_out[chain]);
            end
          end
        end
        scan_in[chain] = (cycle < CHAIN_LENGTH[chain] + MARGIN) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("scan shift: %0d cycles shifted", cycle);
      end
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (checked[chain] == 0) begin
        $display("scan shift: chain %0d: FAIL, no bit was checked", chain);
        failed++;
      end else if (wrong[chain] != 0) begin
        $display("scan shift: chain %0d: FAIL, %0d of %0d bits wrong, %0d unknown, first at bit %0d (%s)",
                 chain, wrong[chain], checked[chain], unknown[chain], first_wrong[chain], first_note[chain]);
        failed++;
      end else begin
        $display("scan shift: chain %0d: PASS, %0d flops, %0d lockup latches, %s, %0d bits compared",
                 chain, CHAIN_LENGTH[chain], CHAIN_LOCKUPS[chain], CHAIN_INVERT[chain] ? "inverting" : "not inverting",
                 checked[chain]);
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
    end else begin
      $display("scan shift: all %0d chains passed", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
