// SRAM wrapper unit test

`timescale 1ns/1ps

module sram_wrapper_tb;

  localparam int DEPTH = 128;
  localparam int IDLE_CYCLES = 8;
  localparam int SHIFT_CYCLES = 300;
  localparam int CAPTURE_CYCLES = 40;
  localparam int FUNCTIONAL_SCAN_CYCLES = 100;
  localparam int FAILURES_SHOWN = 20;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] wr_mask = '1;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data;

  sram_128x64 u_dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  logic [63:0] reference [DEPTH];
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int write_pulses = 0;
  int read_pulses = 0;
  int rd_data_changes = 0;

  // Count cycles, gated clock edges and output changes
  // An edge from or to X counts as a pulse, so an unknown gated clock fails too.
  always @(posedge clk) cycle++;
  always @(posedge u_dut.u_write_clock_gate.gated_clk) write_pulses++;
  always @(posedge u_dut.u_read_clock_gate.gated_clk) read_pulses++;
  always @(rd_data) rd_data_changes++;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= FAILURES_SHOWN) $display("sram_wrapper_tb: FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // Run one cycle on the inputs set, then check the pulses of both gated clocks
  // The inputs are set a little after the falling edge, while the gate latches are open, and the
  // counts are taken at the same point of the next cycle, so each holds the pulses of one rising edge.
  task automatic run_cycle(input string phase, input int write_expected, input int read_expected,
                           input bit rd_data_held);
    write_pulses = 0;
    read_pulses = 0;
    rd_data_changes = 0;
    @(negedge clk);
    #0.1;
    check(write_pulses == write_expected,
          $sformatf("%s: %0d write clock pulses, expected %0d", phase, write_pulses, write_expected));
    check(read_pulses == read_expected,
          $sformatf("%s: %0d read clock pulses, expected %0d", phase, read_pulses, read_expected));
    check(u_dut.u_write_clock_gate.gated_clk === 1'b0 && u_dut.u_read_clock_gate.gated_clk === 1'b0,
          $sformatf("%s: gated clocks %b and %b while clk is low", phase,
                    u_dut.u_write_clock_gate.gated_clk, u_dut.u_read_clock_gate.gated_clk));
    if (rd_data_held) check(rd_data_changes == 0, $sformatf("%s: rd_data changed to %h", phase, rd_data));
  endtask

  // Set the mode and both ports
  task automatic drive(input logic mode, input logic shift, input logic write, input int write_address,
                       input logic [63:0] data, input logic read, input int read_address);
    test_mode = mode;
    scan_en = shift;
    wr_en = write;
    wr_addr = 7'(write_address);
    wr_data = data;
    rd_en = read;
    rd_addr = 7'(read_address);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Write one word in functional mode
  task automatic write_word(input int address, input logic [63:0] data);
    drive(1'b0, 1'b0, 1'b1, address, data, 1'b0, 0);
    run_cycle("functional write", 1, 0, 1'b1);
    reference[address] = data;
  endtask

  // Read one word in functional mode and compare it
  task automatic read_word(input string phase, input int address);
    drive(1'b0, 1'b0, 1'b0, 0, '0, 1'b1, address);
    run_cycle(phase, 0, 1, 1'b0);
    check(rd_data === reference[address],
          $sformatf("%s: address %0d reads %h, expected %h", phase, address, rd_data, reference[address]));
  endtask

  task automatic read_all(input string phase);
    for (int a = 0; a < DEPTH; a++) read_word(phase, a);
    $display("sram_wrapper_tb: %s of all %0d words done at cycle %0d, %0d failures so far",
             phase, DEPTH, cycle, errors);
  endtask

  // Hold both ports busy with changing addresses and data for a number of cycles
  task automatic busy_cycles(input string phase, input logic mode, input logic shift, input int cycles,
                             input int pulses_expected);
    for (int c = 0; c < cycles; c++) begin
      drive(mode, shift, 1'b1, $urandom_range(0, DEPTH - 1), random_word(), 1'b1, $urandom_range(0, DEPTH - 1));
      run_cycle(phase, pulses_expected, pulses_expected, 1'b1);
    end
    $display("sram_wrapper_tb: %s: %0d cycles with both ports enabled done at cycle %0d, %0d failures so far",
             phase, cycles, cycle, errors);
  endtask

  // Run the phases
  initial begin
    int write_address;
    int read_address;
    logic [63:0] data;
    logic [63:0] read_expected;

    @(negedge clk);
    #0.1;

    // Check both gates closed in functional idle
    for (int c = 0; c < IDLE_CYCLES; c++) run_cycle("functional idle", 0, 0, 1'b0);

    // Fill every word, then read it back
    for (int a = 0; a < DEPTH; a++) write_word(a, random_word());
    $display("sram_wrapper_tb: %0d words written at cycle %0d", DEPTH, cycle);
    read_all("functional read");

    // Shift with both ports enabled
    busy_cycles("shift", 1'b1, 1'b1, SHIFT_CYCLES, 0);
    read_all("read after shift");

    // Capture with both ports idle, where test_enable alone opens the gates
    for (int c = 0; c < CAPTURE_CYCLES; c++) begin
      drive(1'b1, 1'b0, 1'b0, $urandom_range(0, DEPTH - 1), random_word(), 1'b0, $urandom_range(0, DEPTH - 1));
      run_cycle("capture, ports idle", 1, 1, 1'b1);
    end
    $display("sram_wrapper_tb: capture with both ports idle done at cycle %0d, %0d failures so far", cycle, errors);

    // Capture with both ports enabled, reading a word other than the one written
    for (int c = 0; c < CAPTURE_CYCLES; c++) begin
      write_address = $urandom_range(0, DEPTH - 1);
      read_address = (write_address + $urandom_range(1, DEPTH - 1)) % DEPTH;
      data = random_word();
      read_expected = reference[read_address];
      drive(1'b1, 1'b0, 1'b1, write_address, data, 1'b1, read_address);
      run_cycle("capture, ports enabled", 1, 1, 1'b0);
      check(rd_data === read_expected, $sformatf("capture: address %0d reads %h, expected %h",
                                                 read_address, rd_data, read_expected));
      reference[write_address] = data;
    end
    $display("sram_wrapper_tb: capture with both ports enabled done at cycle %0d, %0d failures so far", cycle, errors);
    read_all("read after capture");

    // Raise scan_en outside test mode
    busy_cycles("scan_en in functional mode", 1'b0, 1'b1, FUNCTIONAL_SCAN_CYCLES, 0);
    read_all("read after scan_en in functional mode");

    $display("sram_wrapper_tb: %0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) $display("sram_wrapper_tb: PASS");
    else $display("sram_wrapper_tb: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
