// AHB register unit test

`timescale 1ns/1ps

module ahb_regs_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  always #0.4444 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  logic        event_train_fail = 1'b0;
  logic        ctrl_retrain;
  logic [4:0]  ctrl_retrain_ch;
  logic        ctrl_auto_retrain;
  logic [4:0]  mark_force;
  logic        rebuild_go;
  logic [2:0]  rebuild_ch;
  logic [31:0] rebuild_first;
  logic [31:0] rebuild_last;

  ahb_regs dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .ahb_hsel            (hsel),
    .ahb_haddr           (haddr),
    .ahb_htrans          (htrans),
    .ahb_hwrite          (hwrite),
    .ahb_hsize           (hsize),
    .ahb_hwdata          (hwdata),
    .ahb_hready          (hreadyout),
    .ahb_hreadyout       (hreadyout),
    .ahb_hrdata          (hrdata),
    .ahb_hresp           (hresp),
    .ahb_irq             (irq),
    .trained             (1'b1),
    .train_fail          (1'b0),
    .rebuild_busy        (1'b0),
    .mark                (5'b00100),
    .retraining          (5'b00000),
    .lane_down           (40'h12_8765_4321),
    .rebuild_pos         (32'h0000_0042),
    .corrected           ({16'd5, 16'd4, 16'd3, 16'd2, 16'd1}),
    .erased              ({16'd50, 16'd40, 16'd30, 16'd20, 16'd10}),
    .uncorrectable       (16'd7),
    .event_lane_down     (1'b0),
    .event_uncorrectable (1'b0),
    .event_train_fail    (event_train_fail),
    .event_rebuild_done  (1'b0),
    .event_chip_error    (1'b0),
    .ctrl_retrain        (ctrl_retrain),
    .ctrl_retrain_ch     (ctrl_retrain_ch),
    .ctrl_auto_retrain   (ctrl_auto_retrain),
    .mark_force          (mark_force),
    .rebuild_go          (rebuild_go),
    .rebuild_ch          (rebuild_ch),
    .rebuild_first       (rebuild_first),
    .rebuild_last        (rebuild_last)
  );

  int errors = 0;
  int retrain_pulses = 0;
  int go_pulses = 0;

  always @(posedge core_clk) begin
    if (ctrl_retrain) retrain_pulses++;
    if (rebuild_go) go_pulses++;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endtask

  // One single transfer; returns the read data and the response
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    int guard = 0;
    @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do @(posedge fabric_clk); while (!hreadyout);
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge fabric_clk);
      guard++;
    end while (!hreadyout && guard < 200);
    check(guard < 200, "transfer never completed");
    rdata = hrdata;
    resp = hresp;
  endtask

  logic [31:0] value;
  logic        resp;

  initial begin
    repeat (3) @(posedge fabric_clk);
    check(!hreadyout, "hreadyout high during fabric reset");
    fabric_rst_n = 1'b1;
    repeat (12) @(posedge fabric_clk);

    $display("read ID while the core is in reset");
    transfer(1'b0, 12'h000, 0, 3'd2, value, resp);
    check(resp, "no ERROR while the core is in reset");

    core_rst_n = 1'b1;
    repeat (10) @(posedge fabric_clk);

    $display("read ID and the counters");
    transfer(1'b0, 12'h000, 0, 3'd2, value, resp);
    check(!resp && value == 32'h5241494D, $sformatf("ID read %h", value));
    transfer(1'b0, 12'h04C, 0, 3'd2, value, resp);
    check(value == 32'd4, $sformatf("CORRECTED[3] read %0d", value));
    transfer(1'b0, 12'h070, 0, 3'd2, value, resp);
    check(value == 32'd50, $sformatf("ERASED[4] read %0d", value));
    transfer(1'b0, 12'h014, 0, 3'd2, value, resp);
    check(value == 32'h12, $sformatf("LANE_DOWN_HI read %h", value));
    transfer(1'b0, 12'h0F0, 0, 3'd2, value, resp);
    check(!resp && value == 0, "unmapped address did not read 0");

    $display("write and read MARK_FORCE");
    transfer(1'b1, 12'h00C, 32'hFFFF_FF15, 3'd2, value, resp);
    check(!resp && mark_force == 5'h15, "MARK_FORCE not written");
    transfer(1'b0, 12'h00C, 0, 3'd2, value, resp);
    check(value == 32'h15, $sformatf("MARK_FORCE read %h", value));

    $display("halfword transfer gets ERROR");
    transfer(1'b0, 12'h000, 0, 3'd1, value, resp);
    check(resp, "no ERROR for a halfword");

    $display("CTRL pulses");
    transfer(1'b1, 12'h004, 32'h3100_0001, 3'd2, value, resp);
    repeat (4) @(posedge fabric_clk);
    check(retrain_pulses == 1 && go_pulses == 1, "CTRL pulses missing");
    check(rebuild_ch == 3'd3 && !ctrl_auto_retrain, "CTRL fields not written");
    transfer(1'b0, 12'h004, 0, 3'd2, value, resp);
    check(value == 32'h3000_0000, $sformatf("CTRL read %h", value));

    $display("interrupt set, enabled and cleared");
    @(negedge core_clk);
    event_train_fail = 1'b1;
    @(negedge core_clk);
    event_train_fail = 1'b0;
    transfer(1'b1, 12'h028, 32'h4, 3'd2, value, resp);
    repeat (8) @(posedge fabric_clk);
    check(irq, "interrupt not raised");
    transfer(1'b1, 12'h024, 32'h4, 3'd2, value, resp);
    repeat (8) @(posedge fabric_clk);
    check(!irq, "interrupt not cleared");

    $display("fabric reset in the middle of a transfer");
    fork
      transfer(1'b1, 12'h018, 32'hABCD, 3'd2, value, resp);
      begin
        repeat (3) @(posedge fabric_clk);
        fabric_rst_n = 1'b0;
        #0.1;
        check(!hreadyout, "hreadyout high during fabric reset");
        repeat (2) @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    transfer(1'b1, 12'h01C, 32'h1234, 3'd2, value, resp);
    transfer(1'b0, 12'h01C, 0, 3'd2, value, resp);
    check(!resp && value == 32'h1234, $sformatf("REBUILD_LAST read %h after the fabric reset", value));
    check(mark_force == 5'h15, "core registers lost in a fabric reset");

    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
