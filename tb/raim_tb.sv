// RAIM data path testbench

`timescale 1ns/1ps

module raim_tb;
  import raim_pkg::*;

  // Register offsets
  // Elastic buffer depth of the specification, and the skew it tolerates
  localparam int ELASTIC_DEPTH = 12;
  localparam int MAX_SKEW_WORDS = ELASTIC_DEPTH - 4;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_MARK_FORCE    = 12'h00C;
  localparam logic [11:0] REG_LANE_DOWN_LO  = 12'h010;
  localparam logic [11:0] REG_LANE_DOWN_HI  = 12'h014;
  localparam logic [11:0] REG_REBUILD_FIRST = 12'h018;
  localparam logic [11:0] REG_REBUILD_LAST  = 12'h01C;
  localparam logic [11:0] REG_REBUILD_POS   = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h028;
  localparam logic [11:0] REG_CORRECTED     = 12'h040;
  localparam logic [11:0] REG_ERASED        = 12'h060;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h080;

  localparam logic [31:0] ID_VALUE   = 32'h5241494D;
  localparam logic [31:0] CTRL_RESET = 32'h0001_0000;

  localparam int EXPECT_CLEAN     = 0;
  localparam int EXPECT_ERROR     = 1;
  localparam int EXPECT_UNCERTAIN = 2;
  localparam int EXPECT_CLEAN_OR_ERROR = 3;

  // DUT ports
  logic         core_clk;
  logic         core_rst_n;
  logic [39:0]  rx_clk;
  logic [39:0]  rx_rst_n;
  logic [639:0] phy_rx_data;
  logic [7:0]   tx_clk;
  logic [7:0]   tx_rst_n;
  logic [639:0] phy_tx_data;
  logic         cache_req_valid;
  logic         cache_req_ready;
  logic         cache_req_write;
  logic [31:0]  cache_req_line;
  logic [4:0]   cache_req_tag;
  logic         cache_wr_valid;
  logic         cache_wr_ready;
  logic [511:0] cache_wr_data;
  logic         cache_wr_last;
  logic         cache_rd_valid;
  logic         cache_rd_ready;
  logic [511:0] cache_rd_data;
  logic [4:0]   cache_rd_tag;
  logic         cache_rd_last;
  logic         cache_rd_error;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  raim_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .phy_rx_data     (phy_rx_data),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .phy_tx_data     (phy_tx_data),
    .cache_req_valid (cache_req_valid),
    .cache_req_ready (cache_req_ready),
    .cache_req_write (cache_req_write),
    .cache_req_line  (cache_req_line),
    .cache_req_tag   (cache_req_tag),
    .cache_wr_valid  (cache_wr_valid),
    .cache_wr_ready  (cache_wr_ready),
    .cache_wr_data   (cache_wr_data),
    .cache_wr_last   (cache_wr_last),
    .cache_rd_valid  (cache_rd_valid),
    .cache_rd_ready  (cache_rd_ready),
    .cache_rd_data   (cache_rd_data),
    .cache_rd_tag    (cache_rd_tag),
    .cache_rd_last   (cache_rd_last),
    .cache_rd_error  (cache_rd_error),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // HREADY from the interconnect, held at 1 by ahb_idle_bus for an address phase that follows no data phase
  bit ahb_idle_bus = 1'b0;

  assign ahb_hready = ahb_idle_bus ? 1'b1 : ahb_hreadyout;

  // Buffer chips on channels 0 to 4
  for (genvar c = 0; c < 5; c++) begin : gen_chip
    logic [127:0] down_data;
    logic [127:0] up_data;
    logic [7:0]   lane_clk;

    for (genvar s = 0; s < 8; s++) begin : gen_lane
      assign down_data[16*s +: 16] = phy_tx_data[16*(5*s+c) +: 16];
      assign phy_rx_data[16*(5*s+c) +: 16] = up_data[16*s +: 16];
      assign lane_clk[s] = rx_clk[5*s+c];
    end

    buffer_chip u_chip (
      .channel   (3'(c)),
      .tx_clk    (tx_clk),
      .down_data (down_data),
      .rx_clk    (lane_clk),
      .up_data   (up_data)
    );
  end

  // Run settings
  string test_name;
  real   core_period_ns;
  real   ppm;
  real   jitter_ns;
  real   tx_phase_ns [8];
  bit    rx_stopped [40];
  int    watchdog_ns;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, %0.3f ns)", message, test_name, $realtime);
    $finish;
  endfunction

  // Core clock, held low while core_clock_stopped is set
  bit core_clock_stopped = 1'b0;

  initial begin
    core_clk = 1'b0;
    #0.2;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk & ~core_clock_stopped;
  end

  // Fabric clock, 500 MHz
  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // Transmit word clocks, 1.0 GHz, each held low while its tx_clock_stopped bit is set
  bit tx_clock_stopped [8] = '{default: 1'b0};

  for (genvar s = 0; s < 8; s++) begin : gen_tx_clock
    logic clock;
    assign tx_clk[s] = clock;
    initial begin
      clock = 1'b0;
      #0.05;
      #(tx_phase_ns[s]);
      forever #0.5 clock = ~clock & ~tx_clock_stopped[s];
    end
  end

  // Scan clock, 100 MHz, from the first test-mode phase on
  localparam real SCAN_PERIOD_NS = 10.0;
  bit scan_clock_on;

  initial begin
    scan_clk = 1'b0;
    wait (scan_clock_on);
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // Lane clocks at the run's rate in eight phase groups, each with its own jitter and wander
  int         lane_group [40];
  real        group_phase_ns [8];
  real        group_wander_ns [8];
  real        group_wander_period_ns [8];
  real        group_wander_peak_ns [8];
  logic [7:0] group_clock;

  for (genvar g = 0; g < 8; g++) begin : gen_rx_group
    logic clock;
    assign group_clock[g] = clock;
    initial begin
      real edge_time;
      real wobble;
      longint n;
      clock = 1'b0;
      #0.01;
      n = 0;
      forever begin
        wobble = jitter() + wander(g, n * rx_period_ns);
        edge_time = group_phase_ns[g] + n * rx_period_ns + wobble;
        if (edge_time > $realtime) #(edge_time - $realtime);
        clock = 1'b1;
        edge_time = group_phase_ns[g] + (n + 0.5) * rx_period_ns + wobble;
        if (edge_time > $realtime) #(edge_time - $realtime);
        clock = 1'b0;
        n++;
      end
    end
  end

  // Lanes of a group share edges, which keeps the event count low
  for (genvar i = 0; i < 40; i++) begin : gen_rx_clock
    assign rx_clk[i] = group_clock[lane_group[i]] & ~rx_stopped[i];
  end

  function automatic real jitter();
    return (real'($urandom_range(0, 2000)) / 1000.0 - 1.0) * jitter_ns;
  endfunction

  // Slow delay of a group's edges, at its wander at the peak time and its negative half a period away
  function automatic real wander(int group, real time_ns);
    if (group_wander_ns[group] == 0.0) return 0.0;
    return group_wander_ns[group] * $cos(6.283185307 * (time_ns - group_wander_peak_ns[group]) / group_wander_period_ns[group]);
  endfunction

  // Cache side model
  typedef struct {
    bit            write;
    logic [31:0]   line;
    logic [2047:0] data;
    int            data_delay;
    int            mode;
  } request_t;

  typedef struct {
    logic [31:0]   line;
    logic [2047:0] data;
    int            delay;
  } write_data_t;

  typedef struct {
    logic [31:0]   line;
    logic [4:0]    tag;
    logic [2047:0] data;
    int            mode;
    real           accept_ns;
  } expect_t;

  typedef struct {
    logic [31:0]   line;
    logic [2047:0] data;
  } candidate_t;

  typedef struct {
    logic [31:0]   line;
    logic [2047:0] previous;
    real           time_ns;
  } written_t;

  request_t      request_queue [$];
  write_data_t   write_queue [$];
  expect_t       expect_queue [$];
  candidate_t    candidates [$];
  written_t      recent_writes [$];
  logic [2047:0] reference [logic [31:0]];

  bit          checking;
  bit          core_in_reset;
  int          core_reset_edges;
  int          writes_waiting;
  int          write_beat;
  int          read_beat;
  logic [4:0]  next_tag;
  logic [2047:0] read_line;
  bit          read_line_error;
  int          reads_accepted;
  int          writes_accepted;
  int          lines_returned;
  int          error_lines;
  int          uncertain_errors;
  int          ready_percent;
  real         last_progress_ns;
  bit          ready_needs_flush;
  int          flush_count_at_release [5];

  // Read-return timing
  bit          measuring;
  int          measured_lines;
  int          measured_gaps;
  int          skipped_lines;
  real         first_line_ns;
  real         last_line_ns;

  // Read pipeline latency (Scampi-RAIM specification and Scampi-RAIM interface, sections Read pipeline)
  // Cycle 1 is the cycle whose edge pops a line's last lane word, and the line must be in the
  // read-return buffer by the edge that ends cycle 12, 11 core cycles later. Neither edge is seen at
  // the ports, so the bench times each cache read from the lane clock edge that takes the last word
  // of its answer, on the latest lane, to the core edge that offers its first beat. The interface
  // gives no figure for the receive path up to the pop or for the read-out after cycle 12, so they
  // are allowed what the design took when this check was written: up to 9.4 ns (11 cycles) and 2
  // cycles. One more cycle in the pipeline crosses the 24 cycles on about half the lines.
  localparam int READ_LATENCY_CYCLES = 24;

  bit          latency_check;
  bit          sequencer_busy;
  real         sequencer_idle_ns;
  bit          offer_seen;
  real         port_held_ns;
  int          latency_lines;
  real         latency_max_ns;

  function automatic void check_read_latency(expect_t expected);
    real latency;
    // Skip a read with no answer of its own, and a line that waited behind a held beat
    if (!answer_arrival_ns.exists(expected.line) || answer_arrival_ns[expected.line] < expected.accept_ns) return;
    if (port_held_ns > answer_arrival_ns[expected.line] || sequencer_idle_ns > answer_arrival_ns[expected.line]) return;
    latency = $realtime - core_period_ns - answer_arrival_ns[expected.line];
    if (latency > real'(READ_LATENCY_CYCLES) * core_period_ns)
      fail($sformatf("read pipeline: line %h offered %0.3f ns after the last word of its answer, more than %0d core cycles",
                     expected.line, latency, READ_LATENCY_CYCLES));
    if (latency_lines == 0 || latency > latency_max_ns) latency_max_ns = latency;
    latency_lines++;
  endfunction

  // Previous read-return cycle, for the hold rule
  bit          held_valid;
  logic [511:0] held_data;
  logic [4:0]  held_tag;
  logic        held_last;
  logic        held_error;

  function automatic logic [2047:0] reference_line(logic [31:0] line);
    if (reference.exists(line)) return reference[line];
    return initial_line(line);
  endfunction

  function automatic logic [2047:0] random_line();
    logic [2047:0] value;
    for (int k = 0; k < 64; k++) value[32*k +: 32] = $urandom();
    return value;
  endfunction

  function automatic void push_write(logic [31:0] line, logic [2047:0] data, int data_delay);
    request_t request;
    request.write = 1'b1;
    request.line = line;
    request.data = data;
    request.data_delay = data_delay;
    request.mode = EXPECT_CLEAN;
    request_queue.push_back(request);
  endfunction

  function automatic void push_read(logic [31:0] line, int mode);
    request_t request;
    request.write = 1'b0;
    request.line = line;
    request.data = '0;
    request.data_delay = 0;
    request.mode = mode;
    request_queue.push_back(request);
  endfunction

  function automatic void take_request();
    request_t request;
    write_data_t data;
    expect_t expected;
    written_t written;
    request = request_queue.pop_front();
    if (request.write) begin
      written.line = request.line;
      written.previous = reference_line(request.line);
      written.time_ns = $realtime;
      recent_writes.push_back(written);
      if (recent_writes.size() > 256) void'(recent_writes.pop_front());
      reference[request.line] = request.data;
      data.line = request.line;
      data.data = request.data;
      data.delay = request.data_delay;
      write_queue.push_back(data);
      writes_waiting++;
      writes_accepted++;
    end else begin
      expected.line = request.line;
      expected.tag = next_tag;
      expected.data = reference_line(request.line);
      expected.mode = request.mode;
      expected.accept_ns = $realtime;
      expect_queue.push_back(expected);
      next_tag = next_tag + 5'd1;
      reads_accepted++;
    end
    last_progress_ns = $realtime;
  endfunction

  function automatic bit is_candidate(logic [31:0] line, logic [2047:0] value);
    foreach (candidates[k])
      if (candidates[k].line == line && candidates[k].data == value) return 1'b1;
    return 1'b0;
  endfunction

  // Check one returned line
  function automatic void finish_line(expect_t expected);
    if (expected.mode == EXPECT_ERROR && !read_line_error)
      fail($sformatf("line %h returned without cache_rd_error where the line is uncorrectable (%s)",
                     expected.line, read_line == expected.data ? "data is the written data" : differences(read_line, expected.data)));
    if (expected.mode == EXPECT_CLEAN && read_line_error)
      fail($sformatf("line %h returned with cache_rd_error (%s)", expected.line,
                     read_line == expected.data ? "data is the written data" : differences(read_line, expected.data)));
    if (expected.mode == EXPECT_CLEAN && read_line != expected.data)
      fail($sformatf("line %h returned wrong data (%s)", expected.line, differences(read_line, expected.data)));
    if (expected.mode == EXPECT_CLEAN_OR_ERROR && !read_line_error && read_line != expected.data)
      fail($sformatf("line %h returned wrong data without cache_rd_error (%s)", expected.line, differences(read_line, expected.data)));
    if (expected.mode == EXPECT_UNCERTAIN) begin
      if (read_line_error)
        uncertain_errors++;
      else if (!is_candidate(expected.line, read_line))
        fail($sformatf("line %h after reset holds neither its old nor a newer written value (half written)", expected.line));
      else
        reference[expected.line] = read_line;
    end
    if (read_line_error) error_lines++;
    lines_returned++;
  endfunction

  // Words that differ, as channel/slice pairs
  function automatic string differences(logic [2047:0] a, logic [2047:0] b);
    string text;
    text = "words differ at channel/slice";
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 8; s++)
        if (a[512*c + 64*s +: 64] != b[512*c + 64*s +: 64]) text = {text, $sformatf(" %0d/%0d", c, s)};
    return text;
  endfunction

  // Cache request, write data and read return
  always @(posedge core_clk) begin
    if (checking) begin
      if (!core_rst_n) core_reset_edges++;
      else core_reset_edges = 0;

      // Outputs held low in core reset
      if (core_reset_edges >= 2) begin
        if (cache_req_ready) fail("cache_req_ready is 1 during core reset");
        if (cache_wr_ready) fail("cache_wr_ready is 1 during core reset");
        if (cache_rd_valid) fail("cache_rd_valid is 1 during core reset");
      end

      // Ready only after the link has trained again
      if (core_rst_n && ready_needs_flush && (cache_req_ready || cache_wr_ready)) begin
        for (int c = 0; c < 5; c++)
          if (chip_flush_slots[c] == flush_count_at_release[c])
            fail($sformatf("cache ready rose after core reset before chip %0d received a flush ALIGN", c));
        ready_needs_flush = 1'b0;
      end

      // Write data
      if (cache_wr_ready && writes_waiting == 0 && core_rst_n)
        fail("cache_wr_ready is 1 while no write taken at the port owes beats");
      if (cache_wr_valid && cache_wr_ready && core_rst_n) begin
        write_beat++;
        if (write_beat == 4) begin
          void'(write_queue.pop_front());
          writes_waiting--;
          write_beat = 0;
        end
      end

      // Requests; each read takes a read-return line at its transfer
      if (cache_req_valid && cache_req_ready && core_rst_n) take_request();
      if (expect_queue.size() > 32) fail($sformatf("%0d reads taken without their lines returned, more than the 32 read-return lines", expect_queue.size()));

      // Read return hold rule
      if (held_valid && core_rst_n) begin
        if (!cache_rd_valid) fail("cache_rd_valid dropped before its transfer");
        if (cache_rd_data != held_data || cache_rd_tag != held_tag || cache_rd_last != held_last
            || cache_rd_error != held_error)
          fail("cache read-return payload changed before its transfer");
      end
      held_valid = core_rst_n && cache_rd_valid && !cache_rd_ready;
      held_data = cache_rd_data;
      held_tag = cache_rd_tag;
      held_last = cache_rd_last;
      held_error = cache_rd_error;

      // Read return
      if (cache_rd_valid && core_rst_n && expect_queue.size() == 0)
        fail("cache_rd_valid with no read outstanding");
      // Read pipeline latency, while the sequencer's lines do not share the read-out
      if (!core_rst_n) offer_seen = 1'b0;
      if (cache_rd_valid && !cache_rd_ready) port_held_ns = $realtime;
      if (cache_rd_valid && core_rst_n && read_beat == 0 && !offer_seen && expect_queue.size() > 0) begin
        offer_seen = 1'b1;
        if (latency_check && !sequencer_busy) check_read_latency(expect_queue[0]);
      end
      if (cache_rd_valid && cache_rd_ready && core_rst_n) begin
        if (cache_rd_tag != expect_queue[0].tag)
          fail($sformatf("read of line %h returned tag %0d, expected %0d", expect_queue[0].line, cache_rd_tag, expect_queue[0].tag));
        if (cache_rd_last != (read_beat == 3))
          fail($sformatf("cache_rd_last is %0d on beat %0d", cache_rd_last, read_beat));
        if (read_beat == 0) begin
          read_line_error = cache_rd_error;
          if (measuring) begin
            skipped_lines++;
            if (skipped_lines > 32) begin
              if (measured_lines == 0) first_line_ns = $realtime;
              else if ($realtime - last_line_ns > 5.5 * rx_period_ns) measured_gaps++;
              last_line_ns = $realtime;
              measured_lines++;
            end
          end
        end else if (cache_rd_error != read_line_error) begin
          fail("cache_rd_error differs between beats of one line");
        end
        read_line[512*read_beat +: 512] = cache_rd_data;
        read_beat++;
        last_progress_ns = $realtime;
        if (read_beat == 4) begin
          finish_line(expect_queue.pop_front());
          read_beat = 0;
          offer_seen = 1'b0;
        end
      end
    end

    // Drive the next cycle
    if (!core_rst_n) begin
      cache_req_valid <= 1'b0;
      cache_wr_valid <= 1'b0;
    end else begin
      if (!(cache_req_valid && !cache_req_ready)) begin
        if (request_queue.size() > 0) begin
          cache_req_valid <= 1'b1;
          cache_req_write <= request_queue[0].write;
          cache_req_line <= request_queue[0].line;
          cache_req_tag <= request_queue[0].write ? 5'($urandom()) : next_tag;
        end else begin
          cache_req_valid <= 1'b0;
        end
      end
      if (!(cache_wr_valid && !cache_wr_ready)) begin
        if (write_queue.size() > 0 && write_queue[0].delay <= 0) begin
          cache_wr_valid <= 1'b1;
          cache_wr_data <= write_queue[0].data[512*write_beat +: 512];
          cache_wr_last <= write_beat == 3;
        end else begin
          cache_wr_valid <= 1'b0;
          if (write_queue.size() > 0) write_queue[0].delay--;
        end
      end
    end
    cache_rd_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Progress watchdog
  // Restart the count while nothing is queued, so that the 6 us run from the first request after
  // an idle stretch rather than from the last transfer before it
  always @(posedge core_clk) begin
    if (expect_queue.size() == 0 && request_queue.size() == 0) last_progress_ns = $realtime;
    if (checking && core_rst_n && (expect_queue.size() > 0 || request_queue.size() > 0)
        && $realtime - last_progress_ns > 6000.0)
      fail($sformatf("no cache transfer for 6 us with %0d reads outstanding and %0d requests queued",
                     expect_queue.size(), request_queue.size()));
    if (chip_failures > 0) fail("buffer chip model reported a failure");
  end

  // AHB-Lite master
  // One process drives the bus and the tasks below hand it each transfer, because the simulator
  // copies a task's body into every caller and the bench has hundreds of register accesses
  bit          ahb_request_pending = 1'b0;
  bit          ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [2:0]  ahb_request_size;
  logic [31:0] ahb_response_data;
  bit          ahb_response_error;

  initial begin
    int guard;
    bit first_error_cycle;
    forever begin
      wait (ahb_request_pending);
      @(posedge fabric_clk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ahb_request_address;
      ahb_hwrite <= ahb_request_write;
      ahb_hsize <= ahb_request_size;
      guard = 0;
      do begin
        @(posedge fabric_clk);
        guard++;
        if (guard > 5000) fail($sformatf("AHB address phase at %h never taken", ahb_request_address));
      end while (!ahb_hreadyout);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= ahb_request_data;
      guard = 0;
      first_error_cycle = 1'b0;
      forever begin
        @(posedge fabric_clk);
        guard++;
        if (guard > 5000) fail($sformatf("AHB data phase at %h never ended", ahb_request_address));
        if (ahb_hreadyout) break;
        if (ahb_hresp) first_error_cycle = 1'b1;
      end
      ahb_response_data = ahb_hrdata;
      ahb_response_error = ahb_hresp;
      if (ahb_response_error && !first_error_cycle) fail($sformatf("AHB ERROR response at %h without its first cycle", ahb_request_address));
      if (!ahb_response_error && first_error_cycle) fail($sformatf("AHB response at %h started as ERROR and ended as OKAY", ahb_request_address));
      ahb_request_pending = 1'b0;
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data_out,
                            input logic [2:0] size, output logic [31:0] data_in, output bit error);
    if (ahb_request_pending) fail($sformatf("AHB transfer at %h asked for while another is in progress", address));
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = data_out;
    ahb_request_size = size;
    ahb_request_pending = 1'b1;
    wait (!ahb_request_pending);
    data_in = ahb_response_data;
    error = ahb_response_error;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) fail($sformatf("AHB read of %h got an ERROR response", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, 3'd2, unused, error);
    if (error) fail($sformatf("AHB write of %h got an ERROR response", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // Poll a register until (value & mask) == want
  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                               input real timeout_ns, input string what);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      ahb_read(address, data);
      if ((data & mask) == want) break;
      if ($realtime - start > timeout_ns) fail($sformatf("%s: register %h stays %h", what, address, data));
      #20;
    end
  endtask

  // Wait for training with AHB ERROR answers tolerated while the core leaves reset
  task automatic wait_trained(input real timeout_ns);
    logic [31:0] data;
    bit error;
    real start;
    start = $realtime;
    forever begin
      ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
      if (!error && data[0]) break;
      if ($realtime - start > timeout_ns) fail($sformatf("link not trained after %0.0f ns, STATUS %h", timeout_ns, data));
      #20;
    end
  endtask

  task automatic read_counters(output int corrected [5], output int erased [5], output int uncorrectable);
    logic [31:0] data;
    for (int c = 0; c < 5; c++) begin
      ahb_read(REG_CORRECTED + 12'(4 * c), data);
      corrected[c] = int'(data[15:0]);
      ahb_read(REG_ERASED + 12'(4 * c), data);
      erased[c] = int'(data[15:0]);
    end
    ahb_read(REG_UNCORRECTABLE, data);
    uncorrectable = int'(data[15:0]);
  endtask

  task automatic expect_counter_change(input int before_corrected [5], input int before_erased [5],
                                       input int before_uncorrectable, input int add_corrected [5],
                                       input int add_erased [5], input int add_uncorrectable, input string what);
    int corrected [5];
    int erased [5];
    int uncorrectable;
    read_counters(corrected, erased, uncorrectable);
    for (int c = 0; c < 5; c++) begin
      if (corrected[c] != before_corrected[c] + add_corrected[c])
        fail($sformatf("%s: CORRECTED[%0d] went from %0d to %0d, expected +%0d", what, c, before_corrected[c], corrected[c], add_corrected[c]));
      if (erased[c] != before_erased[c] + add_erased[c])
        fail($sformatf("%s: ERASED[%0d] went from %0d to %0d, expected +%0d", what, c, before_erased[c], erased[c], add_erased[c]));
    end
    if (uncorrectable != before_uncorrectable + add_uncorrectable)
      fail($sformatf("%s: UNCORRECTABLE went from %0d to %0d, expected +%0d", what, before_uncorrectable, uncorrectable, add_uncorrectable));
  endtask

  // Wait until every queued request has completed
  task automatic wait_idle(input real timeout_ns, input string what);
    real start;
    start = $realtime;
    while (request_queue.size() > 0 || expect_queue.size() > 0 || write_queue.size() > 0) begin
      @(posedge core_clk);
      if ($realtime - start > timeout_ns)
        fail($sformatf("%s: %0d requests, %0d reads and %0d write lines still pending after %0.0f ns",
                       what, request_queue.size(), expect_queue.size(), write_queue.size(), timeout_ns));
    end
  endtask

  // Random traffic over a pool of lines
  logic [31:0] pool [$];
  bit          traffic_on;
  int          traffic_write_percent;
  int          traffic_delay_max;
  int          traffic_gap_max;
  int          traffic_read_mode;

  task automatic make_pool(input int count, input logic [31:0] base, input bit contiguous);
    pool.delete();
    for (int k = 0; k < count; k++)
      pool.push_back(contiguous ? base + 32'(k) : line_address(k) ^ base);
  endtask

  task automatic run_traffic(input int requests);
    int sent;
    sent = 0;
    while (sent < requests && traffic_on) begin
      @(posedge core_clk);
      if (request_queue.size() < 4 && core_rst_n) begin
        if ($urandom_range(0, 99) < traffic_write_percent)
          push_write(pool[$urandom_range(0, pool.size() - 1)], random_line(), $urandom_range(0, traffic_delay_max));
        else
          push_read(pool[$urandom_range(0, pool.size() - 1)], traffic_read_mode);
        sent++;
        if (traffic_gap_max > 0) repeat ($urandom_range(0, traffic_gap_max)) @(posedge core_clk);
      end
    end
  endtask

  task automatic read_back_pool(input string what);
    foreach (pool[k]) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(20000.0, what);
  endtask

  task automatic write_pool(input int count);
    for (int k = 0; k < count && k < pool.size(); k++) push_write(pool[k], random_line(), 0);
  endtask

  // Resets
  task automatic start_link();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #30;
    rx_rst_n = '1;
    tx_rst_n = '1;
    fabric_rst_n = 1'b1;
    #10.3;
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    last_progress_ns = $realtime;
    wait_trained(20000.0);
    expect_register(REG_ID, ID_VALUE, "ID");
    $display("raim_tb: link trained at %0.1f ns", $realtime);
  endtask

  // Check that a cache request is offered in the first core cycle after a reset ends
  task automatic check_first_cycle_offer(input string what);
    fork
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        if (!cache_req_valid) fail($sformatf("no cache request offered in the first core cycle after %s", what));
      end
    join_none
  endtask

  // Release a reset at a falling core edge with a read and a write queued, so that the
  // read is offered in the first core cycle after it
  task automatic access_after_release(input string what);
    push_read(pool[$urandom_range(0, pool.size() - 1)], EXPECT_CLEAN);
    push_write(pool[$urandom_range(0, pool.size() - 1)], random_line(), 0);
    check_first_cycle_offer(what);
  endtask

  task automatic check_no_faults(input string what);
    logic [31:0] data;
    ahb_read(REG_STATUS, data);
    if (data[1]) fail($sformatf("%s: STATUS.train_fail is set", what));
    if (data[12:8] != 5'h0) fail($sformatf("%s: channels %b are marked", what, data[12:8]));
    expect_register(REG_LANE_DOWN_LO, 32'h0, {what, ": LANE_DOWN_LO"});
    ahb_read(REG_LANE_DOWN_HI, data);
    if (data[7:0] != 8'h0) fail($sformatf("%s: LANE_DOWN_HI is %h", what, data));
  endtask

  task automatic check_counters_zero(input string what);
    int corrected [5];
    int erased [5];
    int uncorrectable;
    read_counters(corrected, erased, uncorrectable);
    for (int c = 0; c < 5; c++) begin
      if (corrected[c] != 0) fail($sformatf("%s: CORRECTED[%0d] is %0d", what, c, corrected[c]));
      if (erased[c] != 0) fail($sformatf("%s: ERASED[%0d] is %0d", what, c, erased[c]));
    end
    if (uncorrectable != 0) fail($sformatf("%s: UNCORRECTABLE is %0d", what, uncorrectable));
  endtask

  task automatic check_chip_commands(input string what);
    for (int c = 0; c < 5; c++) begin
      if (chip_writes[c] != writes_accepted)
        fail($sformatf("%s: chip %0d executed %0d writes for %0d accepted (lost or duplicated)", what, c, chip_writes[c], writes_accepted));
      if (chip_reads[c] != reads_accepted)
        fail($sformatf("%s: chip %0d executed %0d reads for %0d accepted (lost or duplicated)", what, c, chip_reads[c], reads_accepted));
      if (chip_seq_gaps[c] != 0)
        fail($sformatf("%s: chip %0d saw %0d gaps in the command sequence numbers", what, c, chip_seq_gaps[c]));
    end
  endtask

  // Downstream frames the chips failed, outside transmit resets
  int phase_corrected [5];
  int phase_erased [5];
  int phase_uncorrectable;
  int phase_chip_faults [5];

  function automatic int chip_fault_count(int c);
    return chip_poisoned[c] + chip_dropped_groups[c] + chip_unknown_slots[c];
  endfunction

  // Start a phase with no injected fault
  task automatic start_clean_phase();
    read_counters(phase_corrected, phase_erased, phase_uncorrectable);
    for (int c = 0; c < 5; c++) phase_chip_faults[c] = chip_fault_count(c);
  endtask

  // Check that the phase left no mark, lane down, count or failed frame
  task automatic end_clean_phase(input string what);
    int no_change [5];
    for (int c = 0; c < 5; c++) no_change[c] = 0;
    check_no_faults(what);
    expect_counter_change(phase_corrected, phase_erased, phase_uncorrectable, no_change, no_change, 0, what);
    for (int c = 0; c < 5; c++)
      if (chip_fault_count(c) != phase_chip_faults[c])
        fail($sformatf("%s: chip %0d failed %0d downstream frames or slots", what, c, chip_fault_count(c) - phase_chip_faults[c]));
  endtask

  // Retrain each channel in turn and read every lane once it has rejoined
  task automatic retrain_each_channel(input string what);
    logic [31:0] data;
    real start;
    for (int c = 0; c < 5; c++) begin
      start_clean_phase();
      // Vary the start pointer between retrainings
      #(real'($urandom_range(0, 30000)) / 1000.0);
      ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << (8 + c)));
      start = $realtime;
      forever begin
        ahb_read(REG_STATUS, data);
        if (data[8 + c] || data[16 + c]) break;
        if ($realtime - start > 1000.0) fail($sformatf("%s: channel %0d never marked or retraining after retrain_ch", what, c));
      end
      wait_register(REG_STATUS, 32'h1F_1F00, 32'h0, 5000.0, $sformatf("%s: channel %0d rejoin", what, c));
      for (int k = 0; k < 2; k++) push_read(pool[$urandom_range(0, pool.size() - 1)], EXPECT_CLEAN);
      wait_idle(5000.0, $sformatf("%s: reads after channel %0d rejoined", what, c));
      end_clean_phase($sformatf("%s: channel %0d retrained", what, c));
    end
    $display("raim_tb: %s: every channel retrained and rejoined clean", what);
  endtask

  // Line format against the model's vectors
  logic [79:0] vectors [0:4095];

  task automatic check_vectors();
    int count;
    int handle;
    logic [7:0]  lane;
    logic [2:0]  slot_type;
    logic [4:0]  seq;
    logic [63:0] data;
    logic [79:0] frame;
    logic [79:0] words;
    logic [22:0] state;
    logic [38:0] step;
    handle = $fopen("tb/vectors/lane_frames.hex", "r");
    if (handle == 0) fail("tb/vectors/lane_frames.hex is missing");
    $fclose(handle);
    for (int k = 0; k < 4096; k++) vectors[k] = '1;
    $readmemh("tb/vectors/lane_frames.hex", vectors);
    count = 0;
    for (int k = 0; k + 9 < 4096; k += 10) begin
      if (vectors[k] == '1) break;
      lane = vectors[k][7:0];
      slot_type = vectors[k+1][2:0];
      seq = vectors[k+2][4:0];
      data = vectors[k+3][63:0];
      frame = vectors[k+4];
      if (slot_type == TYPE_IDLE || slot_type == TYPE_ERROR) begin
        seq = 5'd0;
        data = 64'h0;
      end
      if (make_frame(slot_type, seq, encode(data)) != frame)
        fail($sformatf("vector %0d: frame %h, model gives %h", count, make_frame(slot_type, seq, encode(data)), frame));
      if (crc8_serial(crc_init(slot_type, seq), encode(data)) != frame[79:72])
        fail($sformatf("vector %0d: serial CRC differs from the model", count));
      if (residue(frame) != residue_constant(slot_type, seq))
        fail($sformatf("vector %0d: residue does not match K", count));
      state = lane_seed(int'(lane));
      for (int w = 0; w < 5; w++) begin
        step = prbs_word(state);
        state = step[38:16];
        words[16*w +: 16] = frame[16*w +: 16] ^ step[15:0];
        if (words[16*w +: 16] != vectors[k+5+w][15:0])
          fail($sformatf("vector %0d: scrambled word %0d is %h, model gives %h", count, w, words[16*w +: 16], vectors[k+5+w][15:0]));
      end
      count++;
    end
    if (count < 200) fail($sformatf("only %0d line format vectors read", count));
    $display("raim_tb: %0d line format vectors match", count);
  endtask

  // Settings of each run
  localparam int SKEW_RANDOM = 0;
  localparam int SKEW_PAIR   = 1;
  localparam int SKEW_ALL    = 2;

  task automatic set_lanes(input real run_ppm, input int skew_max, input int extreme);
    int low_lane;
    int high_lane;
    ppm = run_ppm;
    rx_period_ns = 1.0 / (1.0 + ppm * 1.0e-6);
    jitter_ns = 0.008;
    // Slices share four transmit phases, again to keep the event count low
    for (int s = 0; s < 4; s++) tx_phase_ns[s] = real'($urandom_range(0, 950)) / 1000.0;
    for (int s = 4; s < 8; s++) tx_phase_ns[s] = tx_phase_ns[s - 4];
    group_phase_ns[0] = 0.45;
    group_phase_ns[1] = 0.25;
    for (int g = 2; g < 8; g++) group_phase_ns[g] = real'($urandom_range(0, 950)) / 1000.0;
    for (int g = 0; g < 8; g++) begin
      group_wander_ns[g] = 0.0;
      group_wander_period_ns[g] = 1000.0;
      group_wander_peak_ns[g] = 0.0;
    end
    for (int i = 0; i < 40; i++) begin
      rx_stopped[i] = 1'b0;
      rx_skew_words[i] = $urandom_range(0, skew_max);
      lane_group[i] = $urandom_range(0, 7);
    end
    if (extreme) begin
      // Lanes at no skew lead in phase and lanes at skew_max trail, for 0.2 ns under skew_max words
      low_lane = $urandom_range(0, 39);
      high_lane = (low_lane + 5 * $urandom_range(1, 7)) % 40;
      rx_skew_words[low_lane] = 0;
      rx_skew_words[high_lane] = skew_max;
      // Every other lane trails, so that each lane in turn sets the pop
      if (extreme == SKEW_ALL)
        for (int i = 0; i < 40; i++) if (i != low_lane) rx_skew_words[i] = skew_max;
      for (int i = 0; i < 40; i++) begin
        lane_group[i] = $urandom_range(2, 7);
        if (rx_skew_words[i] == 0) lane_group[i] = 0;
        if (rx_skew_words[i] == skew_max) lane_group[i] = 1;
      end
      $display("raim_tb: lane %0d leads and %s trails by %0d words", low_lane,
               extreme == SKEW_ALL ? "every other lane" : $sformatf("lane %0d", high_lane), skew_max);
    end
    for (int i = 0; i < 40; i++) rx_phase_ns[i] = group_phase_ns[lane_group[i]];
  endtask

  // Sustained reads and writes, also with a marked channel
  task automatic test_workload(input bit marked);
    int reads;
    int rate_x10;
    int marked_channel;
    real span_ns;
    logic [31:0] data;

    make_pool(512, 32'h0, 1'b0);
    start_clean_phase();
    write_pool(128);
    wait_idle(20000.0, "first writes");
    $display("raim_tb: 128 lines written");

    marked_channel = 3;
    if (marked) begin
      ahb_write(REG_MARK_FORCE, 32'h1 << marked_channel);
      wait_register(REG_STATUS, 32'h1F00, 32'(1 << (8 + marked_channel)), 2000.0, "MARK_FORCE");
      // Replace every stored line of the marked chip, so only the rebuild returns good data
      begin
        memory_edit_t edit;
        edit.wipe = 1'b1;
        edit.line = '0;
        edit.lane = 0;
        edit.mask = '0;
        chip_edits[marked_channel].push_back(edit);
      end
      $display("raim_tb: channel %0d marked and its chip wiped", marked_channel);
    end

    // Reads back to back, timed after the first 32 lines have filled the pipeline
    measuring = 1'b1;
    measured_lines = 0;
    skipped_lines = 0;
    reads = 0;
    while (reads < 1064) begin
      @(posedge core_clk);
      while (request_queue.size() < 8 && reads < 1064) begin
        push_read(pool[$urandom_range(0, 511)], EXPECT_CLEAN);
        reads++;
      end
    end
    wait_idle(20000.0, "sustained reads");
    measuring = 1'b0;
    span_ns = last_line_ns - first_line_ns;
    rate_x10 = int'($floor(real'(measured_lines - 1) * 2560.0 / span_ns + 0.5));
    $display("raim_tb: %0d lines returned in %0.1f ns, %0d gaps longer than a slot", measured_lines, span_ns, measured_gaps);
    $display("FIGURE read_rate_gbyte_s_x10 %0d", rate_x10);
    // A rate this low means a stall rather than a missed goal
    if (rate_x10 < 400) fail($sformatf("read-return rate %0d is far below the line rate", rate_x10));

    // Reads and writes mixed, one write in four
    traffic_on = 1'b1;
    traffic_write_percent = 25;
    traffic_delay_max = 2;
    run_traffic(240);
    wait_idle(20000.0, "mixed reads and writes");

    if (marked) begin
      // Uncorrectable once the mark is gone: the chip holds wrong but valid codewords
      ahb_write(REG_MARK_FORCE, 32'h0);
      wait_register(REG_STATUS, 32'h1F00, 32'h0, 2000.0, "mark release");
      push_read(line_address(9000), EXPECT_ERROR);
      wait_idle(5000.0, "read of a wiped line");
      expect_register(REG_UNCORRECTABLE, 32'h1, "UNCORRECTABLE after a wiped line");
      ahb_read(REG_IRQ_STATUS, data);
      if (!data[1]) fail("IRQ_STATUS.uncorrectable not set after an uncorrectable line");
    end else begin
      check_no_faults("workload");
      check_counters_zero("workload");
      end_clean_phase("workload");
      check_chip_commands("workload");
      test_write_rate();
    end
  endtask

  // Error injection
  // Each task appends to a copy of the channel's queue and writes the copy back, because the
  // simulator keeps only the last push_back to an element of an array of queues that a task
  // argument indexes, and a second flip or edit queued on a channel was lost.
  task automatic flip_up(input int channel, input logic [31:0] line, input int lane, input logic [79:0] mask);
    flip_t flip;
    flip_t queued [$];
    flip.line = line;
    flip.lane = 8'(lane);
    flip.mask = mask;
    queued = up_flips[channel];
    queued.push_back(flip);
    up_flips[channel] = queued;
  endtask

  task automatic edit_stored(input int channel, input logic [31:0] line, input int lane, input logic [71:0] mask);
    memory_edit_t edit;
    memory_edit_t queued [$];
    edit.wipe = 1'b0;
    edit.line = line;
    edit.lane = 8'(lane);
    edit.mask = mask;
    queued = chip_edits[channel];
    queued.push_back(edit);
    chip_edits[channel] = queued;
  endtask

  task automatic test_errors();
    int corrected [5];
    int erased [5];
    int uncorrectable;
    int add_corrected [5];
    int add_erased [5];
    int lane;
    int bit_index;
    logic [31:0] line;
    logic [31:0] data;

    make_pool(64, 32'h00A0_0000, 1'b0);

    // Single-bit upstream errors, corrected on each channel
    read_counters(corrected, erased, uncorrectable);
    for (int c = 0; c < 5; c++) begin
      add_corrected[c] = 1;
      add_erased[c] = 0;
      lane = $urandom_range(0, 7);
      bit_index = $urandom_range(0, 71);
      flip_up(c, pool[c], lane, 80'h1 << bit_index);
      push_read(pool[c], EXPECT_CLEAN);
      wait_idle(5000.0, "single-bit errors");
    end
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "single-bit errors");
    $display("raim_tb: single-bit errors corrected on all channels");

    // CRC bit and double bit: erasures, rebuilt
    read_counters(corrected, erased, uncorrectable);
    for (int c = 0; c < 5; c++) begin
      add_corrected[c] = 0;
      add_erased[c] = 0;
    end
    flip_up(1, pool[5], 3, 80'h1 << (72 + $urandom_range(0, 7)));
    push_read(pool[5], EXPECT_CLEAN);
    wait_idle(5000.0, "CRC error");
    flip_up(4, pool[6], 6, (80'h1 << 10) | (80'h1 << 40));
    push_read(pool[6], EXPECT_CLEAN);
    wait_idle(5000.0, "double-bit error");
    add_erased[1] = 1;
    add_erased[4] = 1;
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "erasures");
    $display("raim_tb: erased frames rebuilt");

    // Parity check of an unmarked line
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_counters(corrected, erased, uncorrectable);
    for (int c = 0; c < 5; c++) begin
      add_corrected[c] = 0;
      add_erased[c] = 0;
    end
    edit_stored(1, pool[9], 5, encode(64'(random_line()) | 64'h1));
    push_read(pool[9], EXPECT_ERROR);
    wait_idle(5000.0, "parity check");
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 1, "parity check");
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[1]) fail("IRQ_STATUS.uncorrectable not set by a parity failure");

    // DR-9: one downstream WRITE frame corrupted, the chip stores it poisoned
    line = pool[10];
    corrupt_lane[2] = $urandom_range(0, 7);
    corrupt_write_line[2] = line;
    corrupt_write[2] = 1'b1;
    push_write(line, random_line(), 0);
    wait_idle(5000.0, "corrupted write");
    #200;
    if (chip_corrupted[2] != 1) fail("the WRITE frame to corrupt never reached chip 2");
    read_counters(corrected, erased, uncorrectable);
    push_read(line, EXPECT_CLEAN);
    wait_idle(5000.0, "read of a poisoned lane");
    add_erased[2] = 1;
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "DR-9 write frame");
    add_erased[2] = 0;
    $display("raim_tb: DR-9 corrupted write frame rebuilt");

    // DR-9: one downstream READ command corrupted, the chip reports ERROR until retrained
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    // Position 0 of a group always holds a command
    corrupt_lane[3] = 0;
    corrupt_read_command[3] = 1'b1;
    for (int k = 11; k < 15; k++) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(5000.0, "corrupted command");
    if (chip_dropped_groups[3] != 1) fail("chip 3 did not drop the corrupted command group");
    wait_register(REG_STATUS, 32'h0800, 32'h0800, 2000.0, "chip error mark");
    wait_register(REG_IRQ_STATUS, 32'h10, 32'h10, 2000.0, "chip error interrupt");
    for (int k = 15; k < 19; k++) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(5000.0, "reads with chip 3 in error");
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << (8 + 3)));
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 5000.0, "retrain after chip error");
    #400;
    read_counters(corrected, erased, uncorrectable);
    for (int k = 20; k < 36; k++) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(5000.0, "reads after retraining");
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "after chip error retrain");
    $display("raim_tb: DR-9 dropped command reported and retrained");

    // DR-9: a chip error on channel 1 cleared by a full retraining
    corrupt_lane[1] = 0;
    corrupt_read_command[1] = 1'b1;
    for (int k = 36; k < 40; k++) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(5000.0, "corrupted command on channel 1");
    if (chip_dropped_groups[1] != 1) fail("chip 1 did not drop the corrupted command group");
    wait_register(REG_STATUS, 32'h0200, 32'h0200, 2000.0, "chip error mark on channel 1");
    for (int k = 44; k < 52; k++) push_read(pool[k], EXPECT_CLEAN);
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    wait_register(REG_STATUS, 32'h1F03, 32'h1, 5000.0, "full retraining after a chip error");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    #300;
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a chip error was retrained");
    check_no_faults("after a chip error was retrained");
    for (int k = 40; k < 44; k++) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(5000.0, "reads after the full retraining");
    $display("raim_tb: DR-9 chip error cleared by a full retraining");

    // DR-5: channel 2 marked, single-bit errors on channel 0 and parity in one slice
    ahb_write(REG_MARK_FORCE, 32'h4);
    wait_register(REG_STATUS, 32'h1F00, 32'h0400, 2000.0, "MARK_FORCE channel 2");
    lane = $urandom_range(0, 7);
    read_counters(corrected, erased, uncorrectable);
    // On the link both are corrected before the rebuild
    flip_up(0, pool[7], lane, 80'h1 << $urandom_range(0, 63));
    flip_up(4, pool[7], lane, 80'h1 << $urandom_range(0, 63));
    push_read(pool[7], EXPECT_CLEAN);
    wait_idle(5000.0, "DR-5 link errors");
    add_corrected[0] = 1;
    add_corrected[4] = 1;
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "DR-5 link errors");
    // Stored in the chips they carry a valid CRC, so they are erasures and the line is uncorrectable
    read_counters(corrected, erased, uncorrectable);
    edit_stored(0, pool[8], lane, 72'h1 << $urandom_range(0, 71));
    edit_stored(4, pool[8], lane, 72'h1 << $urandom_range(0, 71));
    push_read(pool[8], EXPECT_ERROR);
    wait_idle(5000.0, "DR-5 stored errors");
    add_corrected[0] = 0;
    add_corrected[4] = 0;
    add_erased[0] = 1;
    add_erased[4] = 1;
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 1, "DR-5 stored errors");
    ahb_write(REG_MARK_FORCE, 32'h0);
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 2000.0, "MARK_FORCE release");
    add_erased[0] = 0;
    add_erased[4] = 0;
    $display("raim_tb: DR-5 pattern reported");


    // Mixed traffic still clean
    traffic_on = 1'b1;
    traffic_write_percent = 30;
    traffic_delay_max = 4;
    make_pool(32, 32'h00B0_0000, 1'b0);
    run_traffic(150);
    wait_idle(20000.0, "traffic after errors");
    read_back_pool("read back after errors");

    test_drop_long();
    test_idle_answer();
    test_later_marked();
    test_error_residue();
    test_late_answer();
    test_late_reuse();
    test_late_lap();
    test_single_bit_sweep();
  endtask

  // Maximum lane-plus-channel skew at a rate limit (DR-1, DR-3)
  task automatic test_skew();
    ready_percent = 90;
    traffic_on = 1'b1;
    traffic_write_percent = 30;
    traffic_delay_max = 3;
    make_pool(64, 32'h0030_0000, 1'b0);
    start_clean_phase();
    run_traffic(300);
    wait_idle(20000.0, "traffic at maximum skew");
    read_back_pool("read back at maximum skew");
    check_no_faults("maximum skew");
    check_counters_zero("maximum skew");
    end_clean_phase("maximum skew");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS at maximum skew");
  endtask

  // Background traffic for the reset runs
  task automatic traffic_background();
    traffic_on = 1'b1;
    fork
      while (traffic_on) run_traffic(64);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    #5;
  endtask

  function automatic bit listed(logic [31:0] lines [$], logic [31:0] line);
    foreach (lines[k]) if (lines[k] == line) return 1'b1;
    return 1'b0;
  endfunction

  // Core reset mid-traffic (DR-8)
  task automatic test_reset_core();
    real reset_at;
    logic [31:0] data;
    logic [31:0] first_line;
    bit error;
    candidate_t candidate;
    logic [31:0] uncertain [$];

    make_pool(48, 32'h0050_0000, 1'b0);
    ahb_write(REG_MARK_FORCE, 32'h10);
    ahb_write(REG_IRQ_ENABLE, 32'h1F);
    traffic_write_percent = 40;
    traffic_delay_max = 6;
    traffic_background();
    #1200;
    stop_traffic();
    #(real'($urandom_range(0, 4000)) / 1000.0);

    // Assert in mid-slot; outstanding reads are lost and recent writes may or may not land
    reset_at = $realtime;
    core_rst_n = 1'b0;
    request_queue.delete();
    expect_queue.delete();
    write_queue.delete();
    writes_waiting = 0;
    write_beat = 0;
    read_beat = 0;
    foreach (recent_writes[k]) begin
      candidate.line = recent_writes[k].line;
      candidate.data = recent_writes[k].previous;
      candidates.push_back(candidate);
      candidate.data = reference_line(recent_writes[k].line);
      candidates.push_back(candidate);
      if (!listed(uncertain, recent_writes[k].line)) uncertain.push_back(recent_writes[k].line);
    end
    $display("raim_tb: core reset at %0.3f ns with %0d lines uncertain", reset_at, uncertain.size());
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
    if (!error) fail("AHB read during core reset got an OKAY response");

    // Request in the first cycle after the release
    first_line = line_address(7777);
    push_read(first_line, EXPECT_CLEAN);
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    @(negedge core_clk);
    #25;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_first_cycle_offer("the core reset");
    last_progress_ns = $realtime;
    wait_trained(20000.0);
    check_no_faults("right after core reset");
    start_clean_phase();
    wait_idle(10000.0, "first read after core reset");
    if (ready_needs_flush) fail("cache ready never rose after core reset");

    // Registers back at their reset values
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after core reset");
    expect_register(REG_MARK_FORCE, 32'h0, "MARK_FORCE after core reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
    check_counters_zero("after core reset");

    // Uncertain lines hold a whole old or new value, or report an error
    foreach (uncertain[k]) push_read(uncertain[k], EXPECT_UNCERTAIN);
    wait_idle(10000.0, "read of uncertain lines");
    $display("raim_tb: %0d uncertain lines read back, %0d reported uncorrectable", uncertain.size(), uncertain_errors);
    foreach (uncertain[k]) push_write(uncertain[k], random_line(), 0);
    wait_idle(10000.0, "rewrite of uncertain lines");
    candidates.delete();
    recent_writes.delete();

    start_clean_phase();
    traffic_on = 1'b1;
    run_traffic(200);
    wait_idle(20000.0, "traffic after core reset");
    read_back_pool("read back after core reset");
    check_no_faults("after core reset");
    end_clean_phase("traffic after core reset");
    retrain_each_channel("after core reset");
    test_core_clock_stop();
  endtask

  // Transmit reset of every slice mid-traffic (DR-8)
  int tx_reset_slice;
  bit tx_reset_check;

  // Words of a lane in a core or transmit reset (Interface, Resets)
  // From the third edge of a reset, and after release until the FIFO has refilled, every word of
  // a lane must read as zero to the lane's receiver: the PRBS word of the receiver's descrambler
  // in a scrambled frame, and 0x0000 as the last word of an ALIGN frame or on a lane that has
  // sent no ALIGN frame. Each lane's receiver is followed here from the words at the PHY, as a
  // buffer chip's receive_word takes them. The read side leaves reset two edges after release
  // and takes at least four words through the encoder and both synchronizers, so the first six
  // edges must still be idle.
  localparam int TX_RESET_EDGES = 3;
  localparam int TX_QUIET_EDGES = 6;
  localparam int TX_CLEAR_EDGES = 5;

  for (genvar s = 0; s < 8; s++) begin : gen_tx_check
    int          reset_edges;
    int          quiet_edges;
    int          overlap_edges;
    bit          in_reset;
    bit          cleared [5];
    bit          locked [5];
    bit          align_frame [5];
    int          position [5];
    logic [22:0] state [5];
    logic [15:0] history [5][3];
    logic [15:0] word;
    logic [15:0] idle;
    logic [38:0] step;
    initial begin
      reset_edges = 0;
      quiet_edges = 0;
      overlap_edges = 0;
      for (int c = 0; c < 5; c++) begin
        cleared[c] = 1'b0;
        locked[c] = 1'b0;
        align_frame[c] = 1'b0;
        position[c] = 0;
        state[c] = '0;
        for (int k = 0; k < 3; k++) history[c][k] = '0;
      end
    end
    always @(negedge tx_clk[s]) begin
      in_reset = (tx_reset_check && tx_reset_slice == s && !tx_rst_n[s]) || (checking && (!core_rst_n || !tx_rst_n[s]));
      if (in_reset) begin
        reset_edges++;
        if (reset_edges >= TX_RESET_EDGES) quiet_edges = TX_QUIET_EDGES;
      end else begin
        reset_edges = 0;
      end

      // A core reset that overlaps this slice's transmit reset clears the lanes' copy of the
      // receivers, and they then carry 0x0000 until their first ALIGN frame. The core reset
      // reaches each slice through a register of the top, so either word is taken until the
      // fifth edge of the overlap.
      if (checking && !core_rst_n && !tx_rst_n[s]) overlap_edges++;
      else overlap_edges = 0;
      for (int c = 0; c < 5; c++) begin
        word = phy_tx_data[16*(5*s+c) +: 16];
        step = prbs_word(state[c]);
        if (overlap_edges >= TX_CLEAR_EDGES) cleared[c] = 1'b1;
        idle = (locked[c] && !align_frame[c] && !cleared[c]) ? step[15:0] : 16'h0000;
        if ((reset_edges >= TX_RESET_EDGES || (!in_reset && quiet_edges > 0)) && word !== idle
            && !(overlap_edges > 0 && overlap_edges < TX_CLEAR_EDGES && word === 16'h0000)) begin
          if (in_reset) fail($sformatf("lane %0d sends %h, not the idle word %h, during a reset", 5*s+c, word, idle));
          else fail($sformatf("lane %0d sends %h, not the idle word %h, while its transmit FIFO refills after a reset",
                              5*s+c, word, idle));
        end

        // Follow the lane's receiver
        if (history[c][2] == ALIGN_MARK && history[c][1] == ALIGN_MARK && word == ~history[c][0]) begin
          cleared[c] = 1'b0;
          locked[c] = 1'b1;
          align_frame[c] = 1'b1;
          position[c] = 4;
        end else if (position[c] == 4) begin
          state[c] = align_frame[c] ? lane_seed(5 * s + c) : step[38:16];
          align_frame[c] = 1'b0;
          position[c] = 0;
        end else begin
          state[c] = step[38:16];
          position[c]++;
        end
        history[c][2] = history[c][1];
        history[c][1] = history[c][0];
        history[c][0] = word;
      end
      if (!in_reset && quiet_edges > 0) quiet_edges--;
    end
  end

  // Slot timing of each downstream lane through transmit resets (Interface, Resets)
  // A transmit FIFO keeps its word position in the slot and its slot count modulo 8, so every
  // ALIGN frame of a lane starts on the grid of the lane's earlier ones: its first tx_clk word,
  // less five words per slot count, is the same modulo 40. The grid follows the design while
  // tx_grid_check is 0 and is dropped in a core reset. With tx_grid_through_core it is dropped only
  // where the core reset overlaps the slice's transmit reset, which clears the slot timing, and a
  // slice in tx_grid_retake, whose tx_clk stops, takes its grid again at every ALIGN frame.
  bit tx_grid_check = 1'b0;
  bit tx_grid_through_core = 1'b0;
  bit [7:0] tx_grid_retake = '0;
  int tx_grid [40] = '{default: -1};
  int tx_grid_frames [40] = '{default: 0};

  for (genvar s = 0; s < 8; s++) begin : gen_tx_grid
    longint      words = 0;
    logic [15:0] history [5][3];
    logic [15:0] word;
    int          lane;
    int          grid;

    always @(negedge tx_clk[s]) begin
      words++;
      for (int c = 0; c < 5; c++) begin
        lane = 5 * s + c;
        word = phy_tx_data[16*lane +: 16];
        if (!core_rst_n && (!tx_grid_through_core || !tx_rst_n[s])) begin
          tx_grid[lane] = -1;
        end else if (history[c][2] == ALIGN_MARK && history[c][1] == ALIGN_MARK && word == ~history[c][0]) begin
          grid = int'((words - 4 - 5 * longint'(history[c][0][2:0]) + 40) % 40);
          if (tx_grid[lane] < 0 || !tx_grid_check || tx_grid_retake[s]) begin
            tx_grid[lane] = grid;
          end else if (grid != tx_grid[lane]) begin
            fail($sformatf("transmit slot timing: lane %0d sent ALIGN count %0d %0d words off the slot grid that it kept before",
                           lane, history[c][0], (grid - tx_grid[lane] + 40) % 40));
          end else begin
            tx_grid_frames[lane]++;
          end
        end
        history[c][2] = history[c][1];
        history[c][1] = history[c][0];
        history[c][0] = word;
      end
    end
  end

  // Check that every lane sent ALIGN frames on its grid while the check ran
  task automatic end_tx_grid_check(input string what);
    int frames;
    int lanes;
    tx_grid_check = 1'b0;
    frames = 0;
    lanes = 0;
    for (int i = 0; i < 40; i++) begin
      if (tx_grid_retake[i / 5]) continue;
      if (tx_grid_frames[i] == 0) fail($sformatf("transmit slot timing: lane %0d sent no ALIGN frame %s", i, what));
      frames += tx_grid_frames[i];
      lanes++;
    end
    $display("raim_tb: transmit slot timing: %0d ALIGN frames on %0d lanes kept their word and slot position %s", frames, lanes, what);
  endtask

  task automatic reset_one_slice(input int slice);
    tx_reset_slice = slice;
    tx_reset_check = 1'b1;
    $display("raim_tb: transmit reset of slice %0d at %0.3f ns", slice, $realtime);
    tx_rst_n[slice] = 1'b0;
    #12.3;
    @(negedge core_clk);
    tx_rst_n[slice] = 1'b1;
    access_after_release($sformatf("the transmit reset of slice %0d", slice));
    #(real'(TX_QUIET_EDGES) + 1.0);
    tx_reset_check = 1'b0;
    #100;
    wait_register(REG_STATUS, 32'h3, 32'h1, 5000.0, $sformatf("downstream training after the transmit reset of slice %0d", slice));
  endtask

  task automatic test_reset_tx();
    int first;
    tx_grid_check = 1'b1;
    make_pool(64, 32'h0060_0000, 1'b0);
    start_clean_phase();
    write_pool(64);
    wait_idle(20000.0, "first writes");
    end_clean_phase("writes before transmit reset");
    traffic_write_percent = 40;
    traffic_delay_max = 6;
    traffic_background();
    first = $urandom_range(0, 7);
    for (int k = 0; k < 8; k++) begin
      #(real'($urandom_range(300, 900)));
      #(real'($urandom_range(0, 5000)) / 1000.0);
      reset_one_slice((first + 3 * k) % 8);
    end
    #600;
    stop_traffic();
    wait_idle(20000.0, "traffic after transmit reset");
    read_back_pool("read back after transmit reset");
    check_no_faults("after transmit reset");
    retrain_each_channel("after transmit reset");
    check_chip_commands("after transmit reset");
    test_tx_reset_short();
    test_tx_reset_skew();
    end_tx_grid_check("through the transmit resets");
    test_tx_reset_write();
    test_tx_reset_long();
  endtask

  // Reset one lane mid-traffic and wait for its channel to come back
  task automatic reset_one_lane(input int lane);
    int channel;
    logic [11:0] down_register;
    logic [31:0] down_bit;
    logic [31:0] data;

    channel = lane % 5;
    down_register = lane < 32 ? REG_LANE_DOWN_LO : REG_LANE_DOWN_HI;
    down_bit = 32'h1 << (lane % 32);
    $display("raim_tb: reset of lane %0d at %0.3f ns", lane, $realtime);
    rx_rst_n[lane] = 1'b0;
    wait_register(down_register, down_bit, down_bit, 500.0, "lane down in reset");
    ahb_read(REG_STATUS, data);
    if (!data[8 + channel]) fail($sformatf("channel %0d not marked while lane %0d is in reset", channel, lane));
    #10;
    @(negedge core_clk);
    rx_rst_n[lane] = 1'b1;
    access_after_release($sformatf("the reset of lane %0d", lane));

    // Check the lane stays down until its channel has retrained
    ahb_read(down_register, data);
    if ((data & down_bit) == 0) fail($sformatf("lane %0d no longer down right after its reset, before its channel retrained", lane));
    ahb_read(REG_STATUS, data);
    if (!data[8 + channel]) fail($sformatf("channel %0d unmarked right after the reset of lane %0d", channel, lane));

    // Automatic retraining brings the lane back
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 10000.0, "lane return after reset");
    check_no_faults("lane returned");
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[0]) fail("IRQ_STATUS.lane_down not set by a lane reset");
    ahb_write(REG_IRQ_STATUS, 32'h1);
  endtask

  // Lane reset mid-traffic (DR-7)
  task automatic test_reset_lane();
    int lane;
    int channel;
    int second_lane;
    int second_channel;
    int corrected [5];
    int erased [5];
    int uncorrectable;
    logic [31:0] data;
    logic [31:0] down_bit;

    make_pool(64, 32'h0070_0000, 1'b0);
    write_pool(64);
    wait_idle(20000.0, "first writes");
    traffic_write_percent = 30;
    traffic_delay_max = 4;
    traffic_background();
    #700;
    #(real'($urandom_range(0, 5000)) / 1000.0);
    lane = $urandom_range(0, 39);
    channel = lane % 5;
    reset_one_lane(lane);

    // Reset a lane of a second channel, channel 3 unless the first was on it
    second_channel = 3;
    if (channel == 3) begin
      second_channel = $urandom_range(0, 3);
      if (second_channel == 3) second_channel = 4;
    end
    second_lane = 5 * $urandom_range(0, 7) + second_channel;
    #300;
    reset_one_lane(second_lane);
    #1000;
    stop_traffic();
    wait_idle(20000.0, "traffic after lane reset");
    #400;

    // The returned channels are used again, not rebuilt
    read_counters(corrected, erased, uncorrectable);
    start_clean_phase();
    read_back_pool("read back after lane reset");
    check_no_faults("after lane reset");
    end_clean_phase("read back after lane reset");
    begin
      int after_corrected [5];
      int after_erased [5];
      int after_uncorrectable;
      read_counters(after_corrected, after_erased, after_uncorrectable);
      if (after_erased[channel] != erased[channel])
        fail($sformatf("channel %0d frames still erased after the lane returned", channel));
      if (after_erased[second_channel] != erased[second_channel])
        fail($sformatf("channel %0d frames still erased after the lane returned", second_channel));
    end

    // Hold a lane in reset through a full training, which must fail and be retried
    lane = 5 * $urandom_range(0, 7) + 2;
    down_bit = 32'h1 << (lane % 32);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    $display("raim_tb: full training with lane %0d held in reset at %0.3f ns", lane, $realtime);
    rx_rst_n[lane] = 1'b0;
    wait_register(lane < 32 ? REG_LANE_DOWN_LO : REG_LANE_DOWN_HI, down_bit, down_bit, 500.0, "lane down before training");
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    wait_register(REG_STATUS, 32'h2, 32'h2, 3000.0, "training failure with a lane held in reset");
    ahb_read(REG_STATUS, data);
    if (data[0]) fail($sformatf("STATUS.trained set while lane %0d is held in reset", lane));
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[2]) fail("IRQ_STATUS.training_failure not set by a failed training");
    ahb_read(lane < 32 ? REG_LANE_DOWN_LO : REG_LANE_DOWN_HI, data);
    if ((data & down_bit) == 0) fail($sformatf("lane %0d not down while held in reset through a training", lane));
    // A retrain request during the retried training starts it again
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #300;
    rx_rst_n[lane] = 1'b1;
    wait_trained(20000.0);
    wait_register(REG_STATUS, 32'h1F03, 32'h1, 5000.0, "training after the held lane reset");
    read_back_pool("read back after the retried training");
    check_no_faults("after the retried training");

    test_lane_burst();
    test_retrain_hold();
    test_retrain_groups();
    test_rejoin_align();
  endtask

  // Counts at the start of a lane burst
  int burst_uncorrectable;
  int burst_error_lines;

  task automatic reset_lanes_in_turn(input int first, input int count, input int low_cycles, input int gap_cycles);
    $display("raim_tb: lanes %0d to %0d reset in turn, %0d core cycles low and %0d apart, at %0.3f ns",
             first, first + count - 1, low_cycles, gap_cycles, $realtime);
    @(posedge core_clk);
    for (int lane = first; lane < first + count; lane++) begin
      rx_rst_n[lane] = 1'b0;
      repeat (low_cycles) @(posedge core_clk);
      rx_rst_n[lane] = 1'b1;
      repeat (gap_cycles) @(posedge core_clk);
    end
  endtask

  task automatic start_lane_burst();
    logic [31:0] data;
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_read(REG_UNCORRECTABLE, data);
    burst_uncorrectable = int'(data[15:0]);
    burst_error_lines = error_lines;
  endtask

  task automatic end_lane_burst(input string what);
    logic [31:0] data;
    int errors;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 20000.0, {what, ": every channel back"});
    read_back_pool({what, ": read back"});
    check_no_faults(what);

    // Check the interrupts and the count of uncorrectable lines
    errors = error_lines - burst_error_lines;
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[0]) fail($sformatf("%s: IRQ_STATUS.lane_down not set", what));
    if (data[2]) fail($sformatf("%s: IRQ_STATUS.training_failure set by lane resets that only retrain channels", what));
    if (data[1] != (errors > 0))
      fail($sformatf("%s: IRQ_STATUS.uncorrectable is %0d with %0d lines returned with cache_rd_error", what, data[1], errors));
    ahb_read(REG_UNCORRECTABLE, data);
    if (int'(data[15:0]) != burst_uncorrectable + errors)
      fail($sformatf("%s: UNCORRECTABLE went from %0d to %0d with %0d lines returned with cache_rd_error",
                     what, burst_uncorrectable, data[15:0], errors));

    // Check that writes held through the retraining reached every chip
    for (int c = 0; c < 5; c++)
      if (chip_writes[c] != writes_accepted)
        fail($sformatf("%s: chip %0d executed %0d writes for %0d accepted", what, c, chip_writes[c], writes_accepted));
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    $display("raim_tb: %s: every channel retrained and every line read back", what);
  endtask

  // Lane resets in bursts across every channel (DR-7)
  task automatic test_lane_burst();
    make_pool(32, 32'h00D0_0000, 1'b0);
    write_pool(32);
    wait_idle(20000.0, "writes before the lane bursts");

    // Reset two slices, so every channel, with no traffic
    start_lane_burst();
    reset_lanes_in_turn(0, 10, 8, 24);
    end_lane_burst("lanes 0 to 9 reset in turn");

    // Reset every lane under reads and writes. A read may return with cache_rd_error while two
    // or more channels are marked, but a line returned without it must hold the written data.
    start_lane_burst();
    traffic_write_percent = 30;
    traffic_delay_max = 4;
    traffic_read_mode = EXPECT_CLEAN_OR_ERROR;
    traffic_background();
    #300;
    reset_lanes_in_turn(0, 40, 8, 24);
    stop_traffic();
    wait_idle(20000.0, "traffic through a reset of every lane in turn");
    traffic_read_mode = EXPECT_CLEAN;
    $display("raim_tb: %0d lines returned with cache_rd_error through the reset of every lane",
             error_lines - burst_error_lines);
    end_lane_burst("every lane reset in turn");
  endtask

  // A read answer dropped for three failing channels, waited on for 1.5 us
  localparam int ANSWER_TIMEOUT_CYCLES = 400;
  localparam int ANSWER_RETURN_CYCLES  = 40;

  task automatic test_drop_long();
    logic [31:0] data;
    int returned;
    int errors;
    int uncorrectable;
    real pushed;
    real waited;

    make_pool(8, 32'h00E0_0000, 1'b1);
    write_pool(8);
    wait_idle(20000.0, "writes before the dropped answer");
    push_read(pool[0], EXPECT_CLEAN);
    wait_idle(5000.0, "read before the dropped answer");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_read(REG_UNCORRECTABLE, data);
    uncorrectable = int'(data[15:0]);

    // Fail the answer on channels 0, 1 and 3, so that only two channels answer it
    returned = lines_returned;
    errors = error_lines;
    flip_up(0, pool[5], 2, (80'h1 << 10) | (80'h1 << 40));
    flip_up(1, pool[5], 6, 80'h1 << 75);
    flip_up(3, pool[5], 4, (80'h1 << 3) | (80'h1 << 50));
    pushed = $realtime;
    push_read(pool[5], EXPECT_ERROR);
    while (lines_returned == returned && $realtime - pushed < 1500.0) @(posedge core_clk);
    waited = $realtime - pushed;
    if (lines_returned == returned)
      fail("a read whose answer three channels failed was not returned within 1.5 us");
    $display("raim_tb: read with a dropped answer returned with cache_rd_error after %0.1f ns", waited);

    // Return after the answer timeout, within 40 cycles for sending the command and the read return
    if (waited < real'(ANSWER_TIMEOUT_CYCLES) * core_period_ns)
      fail($sformatf("a read with a dropped answer returned after %0.1f ns, before the answer timeout", waited));
    if (waited > real'(ANSWER_TIMEOUT_CYCLES + ANSWER_RETURN_CYCLES) * core_period_ns)
      fail($sformatf("a read with a dropped answer returned after %0.1f ns, late for the answer timeout", waited));

    // Wait out the 1.5 us, in which nothing else returns
    #(1500.0 - waited);
    if (lines_returned != returned + 1 || error_lines != errors + 1 || expect_queue.size() != 0)
      fail($sformatf("%0d lines, %0d with cache_rd_error, returned for one dropped answer in 1.5 us",
                     lines_returned - returned, error_lines - errors));
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[1]) fail("IRQ_STATUS.uncorrectable not set by a read returned with cache_rd_error");
    expect_register(REG_UNCORRECTABLE, 32'(uncorrectable + 1), "UNCORRECTABLE after a dropped answer");
    ahb_write(REG_IRQ_STATUS, 32'h1F);

    // The link goes on and the line reads back clean
    read_back_pool("read back after a dropped answer");
    check_no_faults("after a dropped answer");
  endtask

  // One channel's lane clocks stop mid-line (DR-6)
  task automatic test_lane_stop();
    int channel;
    logic [31:0] data;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    int corrected [5];
    int erased [5];
    int uncorrectable;
    int reference_chip;
    int missed_reads;
    int dropped_answers;
    int unanswered_frames;

    make_pool(64, 32'h0080_0000, 1'b0);
    write_pool(64);
    wait_idle(20000.0, "first writes");
    traffic_write_percent = 30;
    traffic_delay_max = 4;
    traffic_background();
    #600;
    #(real'($urandom_range(0, 5000)) / 1000.0);
    channel = $urandom_range(0, 4);
    $display("raim_tb: lane clocks of channel %0d stop at %0.3f ns", channel, $realtime);
    for (int s = 0; s < 8; s++) rx_stopped[5*s + channel] = 1'b1;

    // Reads go on through the rebuild
    wait_register(REG_STATUS, 32'h1F00, 32'h1 << (8 + channel), 3000.0, "channel mark after clock stop");
    begin
      logic [39:0] expected_down;
      real start;
      expected_down = '0;
      for (int s = 0; s < 8; s++) expected_down[5*s + channel] = 1'b1;
      start = $realtime;
      forever begin
        ahb_read(REG_LANE_DOWN_LO, down_lo);
        ahb_read(REG_LANE_DOWN_HI, down_hi);
        if ({down_hi[7:0], down_lo} == expected_down) break;
        if ($realtime - start > 2000.0)
          fail($sformatf("lanes down %h with channel %0d stopped, expected %h", {down_hi[7:0], down_lo}, channel, expected_down));
        #20;
      end
    end

    // Take the counts while the stopped channel is marked and rebuilt
    read_counters(corrected, erased, uncorrectable);
    reference_chip = (channel + 1) % 5;
    missed_reads = chip_reads[reference_chip] - chip_reads[channel];
    dropped_answers = chip_dropped_answers[channel];
    #1500;

    // Restart and retrain the channel
    for (int s = 0; s < 8; s++) rx_stopped[5*s + channel] = 1'b0;
    #100;
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << (8 + channel)));
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 10000.0, "channel return after clock stop");
    #1000;
    stop_traffic();
    wait_idle(20000.0, "traffic after clock stop");

    // Reads go on while the channel retrains, and its chip drops its pending answers when the
    // sequence number is loaded and misses the reads framed while it receives ALIGN. The mark
    // clears once the lanes have started, so the answers of those reads can come back after it
    // with that channel's frames erased and the line rebuilt. Only these frames may be counted.
    missed_reads = chip_reads[reference_chip] - chip_reads[channel] - missed_reads;
    dropped_answers = chip_dropped_answers[channel] - dropped_answers;
    unanswered_frames = 8 * (missed_reads + dropped_answers);
    begin
      int after_corrected [5];
      int after_erased [5];
      int after_uncorrectable;
      read_counters(after_corrected, after_erased, after_uncorrectable);
      $display("raim_tb: chip %0d missed %0d reads and dropped %0d answers in the retraining, ERASED[%0d] rose by %0d",
               channel, missed_reads, dropped_answers, channel, after_erased[channel] - erased[channel]);
      if (after_erased[channel] - erased[channel] > unanswered_frames)
        fail($sformatf("retraining: ERASED[%0d] rose by %0d, more than the %0d frames of the %0d reads that chip %0d did not answer",
                       channel, after_erased[channel] - erased[channel], unanswered_frames, missed_reads + dropped_answers, channel));
      for (int c = 0; c < 5; c++) begin
        if (after_corrected[c] != corrected[c])
          fail($sformatf("retraining: CORRECTED[%0d] went from %0d to %0d, expected +0", c, corrected[c], after_corrected[c]));
        if (c != channel && after_erased[c] != erased[c])
          fail($sformatf("retraining: ERASED[%0d] went from %0d to %0d, expected +0", c, erased[c], after_erased[c]));
      end
      if (after_uncorrectable != uncorrectable)
        fail($sformatf("retraining: UNCORRECTABLE went from %0d to %0d, expected +0", uncorrectable, after_uncorrectable));
    end

    // Count nothing once the chip is back in step
    start_clean_phase();
    read_back_pool("read back after clock stop");
    check_no_faults("after clock stop");
    end_clean_phase("read back after clock stop and retraining");

    // Pause each channel's lane clocks for six words. At this run's skew six words stay inside
    // the skew limit, so only the stall rule can take the paused lanes down.
    for (int k = 1; k <= 5; k++) pause_channel((channel + k) % 5);
    read_back_pool("read back after lane clock pauses");
    check_no_faults("after lane clock pauses");
  endtask

  task automatic pause_channel(input int channel);
    logic [39:0] expected_down;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    logic [31:0] data;
    expected_down = '0;
    for (int s = 0; s < 8; s++) expected_down[5*s + channel] = 1'b1;
    $display("raim_tb: lane clocks of channel %0d pause at %0.3f ns", channel, $realtime);
    for (int s = 0; s < 8; s++) rx_stopped[5*s + channel] = 1'b1;
    #6.0;
    for (int s = 0; s < 8; s++) rx_stopped[5*s + channel] = 1'b0;
    #40;
    ahb_read(REG_LANE_DOWN_LO, down_lo);
    ahb_read(REG_LANE_DOWN_HI, down_hi);
    if ({down_hi[7:0], down_lo} != expected_down)
      fail($sformatf("lanes down %h after a pause of channel %0d, expected %h", {down_hi[7:0], down_lo}, channel, expected_down));
    ahb_read(REG_STATUS, data);
    if (data[12:8] != 5'(1 << channel)) fail($sformatf("channels %b marked after a pause of channel %0d", data[12:8], channel));
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << (8 + channel)));
    wait_register(REG_STATUS, 32'h1F_1F00, 32'h0, 5000.0, $sformatf("channel %0d return after a pause", channel));
  endtask

  // Lines read by the sequencer share the read-out with cache reads, so cache reads answered
  // before the sequencer has finished are not timed
  task automatic sequencer_done();
    sequencer_busy = 1'b0;
    sequencer_idle_ns = $realtime;
  endtask

  // Rebuild helpers; the sequencer reads every line and the last one again
  int sequencer_reads;
  int return_lines [4] = '{7, 15, 24, 31};

  task automatic start_rebuild(input logic [31:0] first, input logic [31:0] last, input int channel);
    ahb_write(REG_IRQ_STATUS, 32'h8);
    ahb_write(REG_REBUILD_FIRST, first);
    ahb_write(REG_REBUILD_LAST, last);
    sequencer_busy = 1'b1;
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 24) | (32'(channel) << 28));
    sequencer_reads += int'(last - first) + 2;
  endtask

  task automatic wait_rebuild(input real timeout_ns, input string what);
    wait_register(REG_IRQ_STATUS, 32'h8, 32'h8, timeout_ns, what);
    sequencer_done();
    wait_register(REG_STATUS, 32'h1F04, 32'h0, 2000.0, {what, ": mark release"});
  endtask

  // Read-return line that the next read takes, counted from the last core reset
  function automatic int return_line_next();
    return (reads_accepted + sequencer_reads) & 31;
  endfunction

  // Rebuild sequencer with live writes and reads to the same lines
  task automatic test_rebuild();
    logic [31:0] base;
    logic [31:0] poisoned_line;
    logic [31:0] data;
    real start;
    memory_edit_t edit;

    base = 32'h0012_3400;
    make_pool(24, base, 1'b1);
    write_pool(12);
    wait_idle(20000.0, "first writes");

    // A line that reads uncorrectable while channel 3 is rebuilt is written back poisoned
    poisoned_line = base + 32'd20;
    edit_stored(0, poisoned_line, 2, (72'h1 << 5) | (72'h1 << 9));

    // Replace chip 3 under a software mark
    ahb_write(REG_MARK_FORCE, 32'h8);
    wait_register(REG_STATUS, 32'h1F00, 32'h0800, 2000.0, "MARK_FORCE channel 3");
    edit.wipe = 1'b1;
    edit.line = '0;
    edit.lane = 0;
    edit.mask = '0;
    chip_edits[3].push_back(edit);
    #100;

    ahb_write(REG_REBUILD_FIRST, base);
    ahb_write(REG_REBUILD_LAST, base + 32'd23);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    sequencer_busy = 1'b1;
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 24) | (32'd3 << 28));
    sequencer_reads += 25;
    ahb_write(REG_MARK_FORCE, 32'h0);
    $display("raim_tb: rebuild of lines %h to %h onto channel 3 started", base, base + 32'd23);

    // Live traffic on the lines being rebuilt
    pool.delete();
    for (int k = 0; k < 20; k++) pool.push_back(base + 32'(k));
    traffic_write_percent = 40;
    traffic_delay_max = 6;
    traffic_background();
    start = $realtime;
    forever begin
      ahb_read(REG_IRQ_STATUS, data);
      if (data[3]) break;
      if ($realtime - start > 30000.0) fail("rebuild sequencer did not finish");
      #50;
    end
    sequencer_done();
    stop_traffic();
    wait_idle(20000.0, "traffic during rebuild");
    ahb_read(REG_STATUS, data);
    if (data[2]) fail("STATUS.rebuild_busy still set after IRQ_STATUS.rebuild_done");
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 2000.0, "mark release after rebuild");
    ahb_read(REG_REBUILD_POS, data);
    $display("raim_tb: rebuild done at %0.1f ns, REBUILD_POS %h", $realtime, data);
    if (data != base + 32'd24) fail($sformatf("REBUILD_POS is %h after the rebuild, expected %h", data, base + 32'd24));

    // Every line now reads from all five chips with the parity check
    make_pool(24, base, 1'b1);
    pool.delete(20);
    read_back_pool("read back after rebuild");
    push_read(poisoned_line, EXPECT_ERROR);
    wait_idle(5000.0, "read of the poisoned line");
    check_no_faults("after rebuild");

    // Write-backs wait while held cache writes fill the write buffer
    start_rebuild(base, base + 32'd3, 1);
    for (int k = 0; k < 32; k++) push_write(base + 32'd64 + 32'(k), random_line(), k == 0 ? 600 : 0);
    wait_rebuild(10000.0, "rebuild behind a full write buffer");
    wait_idle(20000.0, "writes that filled the write buffer");
    make_pool(32, base + 32'd64, 1'b1);
    for (int k = 0; k < 4; k++) pool.push_back(base + 32'(k));
    read_back_pool("read back after a rebuild behind a full write buffer");

    // Sequencer reads on several read-return lines, with cache reads taken behind them
    foreach (return_lines[k]) begin
      int ahead;
      ahead = (return_lines[k] - return_line_next()) & 31;
      for (int r = 0; r < ahead; r++) push_read(base + 32'(r % 8), EXPECT_CLEAN);
      wait_idle(5000.0, "reads ahead of a sequencer read");
      start_rebuild(base + 32'd8 + 32'(k), base + 32'd8 + 32'(k), 2);
      #5;
      for (int r = 0; r < 3; r++) push_read(base + 32'(r), EXPECT_CLEAN);
      wait_rebuild(5000.0, $sformatf("sequencer read on read-return line %0d", return_lines[k]));
      wait_idle(5000.0, "cache reads behind a sequencer read");
    end
    check_no_faults("after sequencer reads on several read-return lines");

    // Sequencer requests in the cycles where spaced cache requests reach the port
    make_pool(12, base + 32'd128, 1'b1);
    write_pool(12);
    wait_idle(5000.0, "writes before a rebuild beside spaced requests");
    start_rebuild(base + 32'd128, base + 32'd139, 2);
    traffic_write_percent = 50;
    traffic_delay_max = 0;
    traffic_gap_max = 3;
    traffic_background();
    wait_rebuild(10000.0, "rebuild beside spaced cache requests");
    stop_traffic();
    traffic_gap_max = 0;
    wait_idle(10000.0, "spaced cache requests during a rebuild");
    read_back_pool("read back after a rebuild beside spaced requests");
    check_no_faults("after a rebuild beside spaced requests");
  endtask

  // Requests that meet on one line (DR-4)
  task automatic test_ordering();
    logic [31:0] line;
    make_pool(8, 32'h0090_0000, 1'b0);

    // Read right after a write, data at once and data late
    push_write(pool[0], random_line(), 0);
    push_read(pool[0], EXPECT_CLEAN);
    wait_idle(5000.0, "read after write");
    push_write(pool[1], random_line(), 60);
    push_read(pool[1], EXPECT_CLEAN);
    push_read(pool[1], EXPECT_CLEAN);
    wait_idle(5000.0, "read after write with late data");

    // Write after read, and two writes
    push_read(pool[2], EXPECT_CLEAN);
    push_write(pool[2], random_line(), 0);
    push_read(pool[2], EXPECT_CLEAN);
    wait_idle(5000.0, "write after read");
    push_write(pool[3], random_line(), 20);
    push_write(pool[3], random_line(), 0);
    push_read(pool[3], EXPECT_CLEAN);
    wait_idle(5000.0, "two writes");

    // Read of a line whose write is in the open group, behind a write that waits for its data
    for (int k = 0; k < 3; k++) begin
      push_write(pool[4], random_line(), 0);
      push_write(pool[5], random_line(), 30 + 4 * k);
      push_read(pool[4], EXPECT_CLEAN);
      wait_idle(5000.0, "read of a line written in the open group");
    end
    $display("raim_tb: ordering cases done");

    // Dense mix on four lines with late data
    pool.delete();
    for (int k = 0; k < 4; k++) pool.push_back(line_address(100 + k));
    ready_percent = 70;
    traffic_on = 1'b1;
    traffic_write_percent = 50;
    traffic_delay_max = 24;
    run_traffic(400);
    wait_idle(20000.0, "dense mix");
    ready_percent = 100;
    start_clean_phase();
    read_back_pool("read back after dense mix");
    end_clean_phase("dense mix");

    // Hold the read return: exactly 32 reads are taken, then all return in order
    begin
      int accepted;
      wait_idle(5000.0, "reads before the held return");
      ready_percent = 0;
      accepted = reads_accepted;
      for (int k = 0; k < 40; k++) push_read(pool[k % 4], EXPECT_CLEAN);
      #900;
      if (reads_accepted - accepted != 32)
        fail($sformatf("%0d reads taken while the read return was held, expected the 32 read-return lines", reads_accepted - accepted));
      if (cache_req_ready) fail("cache_req_ready is 1 with every read-return line taken");
      ready_percent = 100;
      wait_idle(10000.0, "reads after the held return");
      $display("raim_tb: read-return pool of 32 lines held and released");
    end
  endtask

  // Test mode after a reset
  // With test_mode at 1 and scan_en at 0 every clock entry of both levels takes scan_clk, and the core reset
  // starts a full training, which sends ALIGN on all 40 lanes. Each lane must leave the word that it held at
  // the release and show a whole ALIGN frame, by the receiver's rule, within TEST_LANE_CYCLES scan_clk
  // cycles. The RTL finishes the frame at cycle 78: five edges pass the reset synchronizers of both levels and
  // the slice reset register, the framing then waits 48 cycles for a slot mark, which no slice gives after a
  // reset that cleared every slot timing, and each transmit FIFO takes its timing from the frame and holds it
  // for three slots before its turn. The bound allows nearly twice that. A slice whose registers get no
  // scan_clk never takes a slot, and since the top offers each slot to all eight slices at once, every lane
  // then stays at its reset word however long the check waits.
  localparam int TEST_RESET_CYCLES = 8;
  localparam int TEST_LANE_CYCLES = 150;
  // No lane may finish its first ALIGN frame before the framing's 48-cycle wait for a slot mark has passed, which
  // the interface gives for a restart where no slice kept its slot timing; without the wait the frames end near
  // cycle 30.
  localparam int TEST_LANE_MIN_CYCLES = 60;

  task automatic check_test_mode_lanes();
    logic [15:0] held [40];
    logic [15:0] word;
    logic [15:0] history [40][3];
    int changed_at [40];
    int align_at [40];
    int waiting;
    int latest;
    int earliest;
    bit lane_held;
    string frozen;
    string silent;

    // Reset in test mode, with the chips deaf to the scan-clocked lanes
    $display("raim_tb: test mode: reset with scan_clk at %0.1f ns and scan_en at 0", SCAN_PERIOD_NS);
    checking = 1'b0;
    chips_listening = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_clock_on = 1'b1;
    repeat (TEST_RESET_CYCLES) @(posedge scan_clk);

    // Release at a falling edge and watch every lane between rising edges
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    for (int i = 0; i < 40; i++) begin
      held[i] = phy_tx_data[16*i +: 16];
      for (int k = 0; k < 3; k++) history[i][k] = held[i];
      changed_at[i] = -1;
      align_at[i] = -1;
    end
    waiting = 40;
    for (int cycle = 1; cycle <= TEST_LANE_CYCLES && waiting > 0; cycle++) begin
      @(negedge scan_clk);
      for (int i = 0; i < 40; i++) begin
        word = phy_tx_data[16*i +: 16];
        if (changed_at[i] < 0 && word != held[i]) changed_at[i] = cycle;
        if (align_at[i] < 0 && history[i][2] == ALIGN_MARK && history[i][1] == ALIGN_MARK && word == ~history[i][0]) begin
          align_at[i] = cycle;
          waiting--;
        end
        history[i][2] = history[i][1];
        history[i][1] = history[i][0];
        history[i][0] = word;
      end
    end

    // Name the slices whose lanes failed
    frozen = "";
    silent = "";
    latest = 0;
    for (int s = 0; s < 8; s++) begin
      lane_held = 1'b0;
      for (int c = 0; c < 5; c++) begin
        if (changed_at[5*s+c] < 0) lane_held = 1'b1;
        else if (align_at[5*s+c] < 0) silent = {silent, $sformatf(" %0d/%0d", s, c)};
        if (align_at[5*s+c] > latest) latest = align_at[5*s+c];
      end
      if (lane_held) frozen = {frozen, $sformatf(" %0d", s)};
    end
    if (frozen != "") begin
      fail($sformatf("test mode: slices%s held their transmit lanes for %0d scan_clk cycles after reset", frozen,
                     TEST_LANE_CYCLES));
      return;
    end
    if (silent != "") begin
      fail($sformatf("test mode: lanes (slice/channel)%s sent no ALIGN frame in %0d scan_clk cycles after reset",
                     silent, TEST_LANE_CYCLES));
      return;
    end
    earliest = TEST_LANE_CYCLES;
    for (int i = 0; i < 40; i++) if (align_at[i] < earliest) earliest = align_at[i];
    if (earliest < TEST_LANE_MIN_CYCLES) begin
      fail($sformatf("test mode: a lane finished its first ALIGN frame %0d scan_clk cycles after reset, before the wait for a slot mark (at least %0d)",
                     earliest, TEST_LANE_MIN_CYCLES));
      return;
    end
    $display("raim_tb: test mode: every lane sent an ALIGN frame within %0d to %0d scan_clk cycles of reset (bounds %0d and %0d)",
             earliest, latest, TEST_LANE_MIN_CYCLES, TEST_LANE_CYCLES);
  endtask

  // Read behind writes that a channel retraining holds
  // Nothing is lost, so the read must return its data without cache_rd_error. The retraining
  // is started again by a lane reset while it holds the writes, which keeps the framed read
  // from being sent for longer than the answer timeout.
  task automatic test_retrain_hold();
    int lane;
    int accepted;
    int returned;
    real accepted_at;
    lane = 6;
    make_pool(16, 32'h0090_0000, 1'b1);
    write_pool(16);
    wait_idle(20000.0, "writes before the held read");
    #500;
    ready_percent = 100;

    // Hold a lane of channel 1 in reset, so that its retraining starts when the reset ends
    rx_rst_n[lane] = 1'b0;
    wait_register(REG_LANE_DOWN_LO, 32'h1 << lane, 32'h1 << lane, 500.0, "lane down before the held read");

    // Queue writes with their data, then a read of another line behind them
    for (int k = 0; k < 10; k++) push_write(pool[k], random_line(), 0);
    while (request_queue.size() > 0 || write_queue.size() > 0) @(posedge core_clk);
    accepted = reads_accepted;
    returned = lines_returned;
    push_read(pool[15], EXPECT_CLEAN);
    while (reads_accepted == accepted) @(posedge core_clk);
    accepted_at = $realtime;
    repeat (8) @(posedge core_clk);

    // Start the retraining, and start it again while it holds the writes
    $display("raim_tb: read accepted behind 10 writes, retraining channel 1 at %0.3f ns", $realtime);
    rx_rst_n[lane] = 1'b1;
    wait_register(REG_STATUS, 32'h2_0000, 32'h2_0000, 500.0, "channel 1 retraining");
    rx_rst_n[lane] = 1'b0;
    $display("raim_tb: lane %0d reset again at %0.3f ns for 300 ns", lane, $realtime);
    #300;
    rx_rst_n[lane] = 1'b1;
    while (lines_returned == returned && $realtime - accepted_at < 20000.0) @(posedge core_clk);
    $display("raim_tb: held read returned %0.1f ns (%0.0f core cycles) after it was accepted",
             $realtime - accepted_at, ($realtime - accepted_at) / core_period_ns);

    // Fail a case that holds the read too briefly to test the unsent read
    if ($realtime - accepted_at <= real'(ANSWER_TIMEOUT_CYCLES) * core_period_ns)
      fail($sformatf("the retraining held the read for %0.1f ns only, within the answer timeout", $realtime - accepted_at));
    wait_idle(20000.0, "read behind held writes");
    wait_register(REG_STATUS, 32'h1F_1F00, 32'h0, 10000.0, "channel 1 rejoin after the held read");
    $display("raim_tb: read behind writes held by a retraining returned its data");
  endtask

  // One dropped answer slot under sustained reads
  // Channel 4 is held marked and two other channels fail the answer of one read, so that its
  // slot is dropped. Every line returned without cache_rd_error must hold its data. The case
  // counts the lines returned with cache_rd_error while the reads go on and after they stop.
  task automatic test_lost_answer();
    int errors_before;
    int lines_before;
    real flipped_at;
    real stopped_at;
    make_pool(64, 32'h00A0_0000, 1'b1);
    write_pool(64);
    wait_idle(20000.0, "writes before the lost answer");
    ahb_write(REG_MARK_FORCE, 32'h10);
    wait_register(REG_STATUS, 32'h1F00, 32'h1000, 2000.0, "MARK_FORCE channel 4");

    // Read the pool without pause
    ready_percent = 100;
    traffic_write_percent = 0;
    traffic_delay_max = 0;
    traffic_read_mode = EXPECT_CLEAN_OR_ERROR;
    traffic_background();
    #1000;
    errors_before = error_lines;
    lines_before = lines_returned;

    // Fail channels 0 and 1 on the next answer of one line
    flip_up(0, pool[5], 2, (80'h1 << 10) | (80'h1 << 40));
    flip_up(1, pool[5], 6, 80'h1 << 75);
    flipped_at = $realtime;
    for (int t = 0; t < 10; t++) begin
      #500;
      $display("raim_tb: %0.0f ns after the answer was failed: %0d lines returned, %0d with cache_rd_error",
               $realtime - flipped_at, lines_returned - lines_before, error_lines - errors_before);
    end

    // Stop the reads and let the outstanding ones return
    stop_traffic();
    stopped_at = $realtime;
    wait_idle(40000.0, "reads after the lost answer");
    $display("raim_tb: reads returned %0.0f ns after they stopped: %0d lines returned, %0d with cache_rd_error",
             $realtime - stopped_at, lines_returned - lines_before, error_lines - errors_before);
    traffic_read_mode = EXPECT_CLEAN;
    ahb_write(REG_MARK_FORCE, 32'h0);
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 2000.0, "MARK_FORCE cleared");
    read_back_pool("read back after the lost answer");
  endtask

  // Late and stopped lanes, a lane reset in a rebuild, and skew beyond the limit

  // Retrain the whole link after its skews were changed, and clear what the change raised
  task automatic retrain_link(input string what);
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #300;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, {what, ": full retraining at the new skews"});
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults({what, ": trained at the new skews"});
  endtask

  // Wait until a channel has retrained and rejoined, with no lane down and no mark left
  task automatic wait_rejoin(input int channel, input real timeout_ns, input string what);
    logic [31:0] status;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    real start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      ahb_read(REG_LANE_DOWN_LO, down_lo);
      ahb_read(REG_LANE_DOWN_HI, down_hi);
      if (status[20:16] == 5'h0 && status[12:8] == 5'h0 && down_lo == 32'h0 && down_hi[7:0] == 8'h0) break;
      if ($realtime - start > timeout_ns)
        fail($sformatf("%s: channel %0d not back %0.0f ns later, STATUS.mark %h, STATUS.retraining %h, LANE_DOWN %h",
                       what, channel, timeout_ns, status[12:8], status[20:16], {down_hi[7:0], down_lo}));
      #50;
    end
  endtask

  // Wait core cycles, failing as soon as a line returns with cache_rd_error
  task automatic watch_lines(input int cycles, input int errors_before, input string what);
    repeat (cycles) begin
      @(posedge core_clk);
      if (error_lines != errors_before)
        fail($sformatf("%s: cache_rd_error on %0d returned lines", what, error_lines - errors_before));
    end
  endtask

  // Channel 3 two words later than every other lane, retrained by request and by a lane reset
  localparam int LATE_CHANNEL = 3;
  localparam int LATE_WORDS = 2;

  task automatic test_late_rejoin();
    int lane;
    logic [31:0] data;
    logic [31:0] down_bit;
    real start;

    // Put every lane in one phase group, with the late channel two words behind
    $display("raim_tb: late_rejoin: lanes of channel %0d trail every other lane by %0d words", LATE_CHANNEL, LATE_WORDS);
    for (int i = 0; i < 40; i++) begin
      lane_group[i] = 0;
      rx_phase_ns[i] = group_phase_ns[0];
      rx_skew_words[i] = i % 5 == LATE_CHANNEL ? LATE_WORDS : 0;
    end
    retrain_link("late_rejoin");

    // Serve 100 requests
    make_pool(32, 32'h00F0_0000, 1'b0);
    write_pool(32);
    traffic_on = 1'b1;
    traffic_write_percent = 30;
    traffic_delay_max = 4;
    traffic_read_mode = EXPECT_CLEAN;
    run_traffic(68);
    wait_idle(20000.0, "late_rejoin: requests before the retraining");
    check_no_faults("late_rejoin: 100 requests served");
    $display("raim_tb: late_rejoin: 100 requests served at %0.3f ns", $realtime);

    // Retrain the late channel by request
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << (8 + LATE_CHANNEL)));
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, data);
      if (data[8 + LATE_CHANNEL] || data[16 + LATE_CHANNEL]) break;
      if ($realtime - start > 1000.0)
        fail($sformatf("late_rejoin: channel %0d never marked or retraining after CTRL.retrain_ch", LATE_CHANNEL));
    end
    wait_rejoin(LATE_CHANNEL, 5000.0, "late_rejoin: CTRL.retrain_ch");
    start_clean_phase();
    read_back_pool("late_rejoin: read back after CTRL.retrain_ch");
    end_clean_phase("late_rejoin: read back after CTRL.retrain_ch");
    $display("raim_tb: late_rejoin: channel %0d rejoined after CTRL.retrain_ch", LATE_CHANNEL);

    // Reset one of its lanes and let auto_retrain bring the channel back
    expect_register(REG_CTRL, CTRL_RESET, "late_rejoin: CTRL with auto_retrain");
    lane = 5 * $urandom_range(0, 7) + LATE_CHANNEL;
    down_bit = 32'h1 << (lane % 32);
    $display("raim_tb: late_rejoin: reset of lane %0d at %0.3f ns", lane, $realtime);
    rx_rst_n[lane] = 1'b0;
    wait_register(lane < 32 ? REG_LANE_DOWN_LO : REG_LANE_DOWN_HI, down_bit, down_bit, 500.0, "late_rejoin: lane down in reset");
    #100;
    rx_rst_n[lane] = 1'b1;
    wait_rejoin(LATE_CHANNEL, 5000.0, $sformatf("late_rejoin: reset of lane %0d", lane));
    start_clean_phase();
    read_back_pool("late_rejoin: read back after the lane reset");
    end_clean_phase("late_rejoin: read back after the lane reset");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    $display("raim_tb: late_rejoin: channel %0d rejoined after the reset of lane %0d", LATE_CHANNEL, lane);
  endtask

  // A lane that stops at 5.9 words of skew, then is reset, under streaming reads
  task automatic test_stop_at_skew();
    int lane;
    int channel;
    int stop_cycles;
    int errors;
    int uncorrectable;
    logic [31:0] data;

    // Slice 0's lanes lead and every other lane trails by 5.9 words
    group_phase_ns[1] = group_phase_ns[0] - 0.1;
    for (int i = 0; i < 40; i++) begin
      lane_group[i] = i < 5 ? 0 : 1;
      rx_phase_ns[i] = group_phase_ns[lane_group[i]];
      rx_skew_words[i] = i < 5 ? 0 : 6;
    end
    $display("raim_tb: stop_at_skew: lanes 0 to 4 lead and every other lane trails by 5.9 words");
    retrain_link("stop_at_skew");
    make_pool(64, 32'h00F1_0000, 1'b0);
    write_pool(64);
    wait_idle(20000.0, "stop_at_skew: writes before the lane stop");
    ahb_read(REG_UNCORRECTABLE, data);
    uncorrectable = int'(data[15:0]);
    errors = error_lines;

    // Stream reads, with each line returned checked at once
    ready_percent = 100;
    traffic_write_percent = 0;
    traffic_delay_max = 0;
    traffic_read_mode = EXPECT_CLEAN_OR_ERROR;
    traffic_background();
    watch_lines(400, errors, "stop_at_skew: reads before the lane stop");

    // Stop a trailing lane's clock, then reset the lane for 100 cycles with its clock back
    channel = $urandom_range(0, 4);
    lane = 5 * $urandom_range(1, 7) + channel;
    stop_cycles = $urandom_range(300, 600);
    $display("raim_tb: stop_at_skew: lane %0d clock stops at %0.3f ns, its reset follows %0d core cycles later",
             lane, $realtime, stop_cycles);
    rx_stopped[lane] = 1'b1;
    watch_lines(stop_cycles, errors, $sformatf("stop_at_skew: lane %0d stopped, only channel %0d affected", lane, channel));
    rx_rst_n[lane] = 1'b0;
    rx_stopped[lane] = 1'b0;
    watch_lines(100, errors, $sformatf("stop_at_skew: lane %0d in reset, only channel %0d affected", lane, channel));
    rx_rst_n[lane] = 1'b1;
    watch_lines(2000, errors, $sformatf("stop_at_skew: channel %0d retraining after the reset of lane %0d", channel, lane));
    stop_traffic();
    wait_idle(20000.0, "stop_at_skew: reads after the lane stop");
    traffic_read_mode = EXPECT_CLEAN;
    if (error_lines != errors)
      fail($sformatf("stop_at_skew: cache_rd_error on %0d returned lines with only channel %0d affected", error_lines - errors, channel));

    // Check that the channel is back and nothing was counted uncorrectable
    wait_rejoin(channel, 10000.0, $sformatf("stop_at_skew: reset of lane %0d", lane));
    ahb_read(REG_IRQ_STATUS, data);
    if (data[1]) fail("stop_at_skew: IRQ_STATUS.uncorrectable set with only one channel affected");
    expect_register(REG_UNCORRECTABLE, 32'(uncorrectable), "stop_at_skew: UNCORRECTABLE");
    start_clean_phase();
    read_back_pool("stop_at_skew: read back after the lane stop");
    end_clean_phase("stop_at_skew: read back after the lane stop");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    $display("raim_tb: stop_at_skew: no line lost through the stop and reset of lane %0d", lane);
  endtask

  // A lane reset on channel 3 while the sequencer rebuilds a replaced chip 1
  task automatic test_rebuild_lane_reset();
    logic [31:0] base;
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] first_position;
    int lane;
    int low_cycles;
    int errors;
    string failed;
    memory_edit_t edit;

    base = 32'h0013_0000;
    make_pool(40, base, 1'b1);
    write_pool(40);
    wait_idle(20000.0, "rebuild_lane_reset: first writes");
    $display("raim_tb: rebuild_lane_reset: 40 lines written");

    // Bring in chip 1 as a replaced chip: hold it marked, wipe it and retrain its channel
    ahb_write(REG_MARK_FORCE, 32'h2);
    wait_register(REG_STATUS, 32'h1F00, 32'h0200, 2000.0, "rebuild_lane_reset: MARK_FORCE channel 1");
    edit.wipe = 1'b1;
    edit.line = '0;
    edit.lane = 0;
    edit.mask = '0;
    chip_edits[1].push_back(edit);
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 9));
    wait_register(REG_STATUS, 32'h2_0000, 32'h2_0000, 1000.0, "rebuild_lane_reset: channel 1 retraining");
    wait_register(REG_STATUS, 32'h1F_1F00, 32'h0200, 5000.0, "rebuild_lane_reset: channel 1 retrained");

    // Start the rebuild onto channel 1
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_write(REG_REBUILD_FIRST, base);
    ahb_write(REG_REBUILD_LAST, base + 32'd39);
    sequencer_busy = 1'b1;
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 24) | (32'd1 << 28));
    sequencer_reads += 41;
    $display("raim_tb: rebuild_lane_reset: rebuild of lines %h to %h onto channel 1 started at %0.3f ns", base, base + 32'd39, $realtime);

    // Hold a lane of channel 3 in reset while the sequencer runs
    #(real'($urandom_range(200, 400)));
    lane = 5 * $urandom_range(0, 7) + 3;
    low_cycles = $urandom_range(200, 500);
    $display("raim_tb: rebuild_lane_reset: lane %0d in reset for %0d core cycles at %0.3f ns", lane, low_cycles, $realtime);
    rx_rst_n[lane] = 1'b0;
    fork
      begin
        repeat (low_cycles) @(posedge core_clk);
        rx_rst_n[lane] = 1'b1;
      end
      begin
        ahb_read(REG_REBUILD_POS, first_position);
        ahb_read(REG_STATUS, status);
      end
    join
    ahb_read(REG_REBUILD_POS, position);
    $display("raim_tb: rebuild_lane_reset: REBUILD_POS %h in the reset, %h after it", first_position, position);
    if (!status[2] || first_position == base + 32'd40)
      fail("rebuild_lane_reset: the sequencer had finished before the lane reset, so the case was not run");

    // Finish the rebuild, release the software hold and wait for channel 3
    wait_register(REG_IRQ_STATUS, 32'h8, 32'h8, 20000.0, "rebuild_lane_reset: rebuild done");
    sequencer_done();
    ahb_write(REG_MARK_FORCE, 32'h0);
    wait_register(REG_STATUS, 32'h1F_1F04, 32'h0, 10000.0, "rebuild_lane_reset: channels 1 and 3 back");
    $display("raim_tb: rebuild_lane_reset: rebuild done and channel 3 back at %0.3f ns", $realtime);

    // Read every line back from the five chips, one at a time to name the lines in error
    failed = "";
    errors = error_lines;
    foreach (pool[k]) begin
      push_read(pool[k], EXPECT_CLEAN_OR_ERROR);
      wait_idle(5000.0, "rebuild_lane_reset: read back");
      if (error_lines != errors) failed = {failed, $sformatf(" +%0d", k)};
      errors = error_lines;
    end
    if (failed != "")
      fail($sformatf("rebuild_lane_reset: rebuilt lines%s of 40 read back with cache_rd_error after channel 3 was back", failed));
    check_no_faults("rebuild_lane_reset: after the read back");
    $display("raim_tb: rebuild_lane_reset: all 40 lines read back clean");
  endtask

  // Upstream skews over 0 to 10 words after a core reset must fail the training until they are brought back
  bit ready_watch;

  task automatic test_skew_beyond();
    int   saved_skew [40];
    int   saved_group [40];
    real  saved_phase [40];
    int   low_lane;
    int   high_lane;
    logic [31:0] data;
    bit   error;
    real  start;

    // Write lines and read them back, so that every write has reached the chips before the core reset
    make_pool(16, 32'h00F3_0000, 1'b1);
    write_pool(16);
    read_back_pool("skew_beyond: lines written before the core reset");

    // Spread the skews over 0 to 10 words, with one lane at each end in the same phase group
    for (int i = 0; i < 40; i++) begin
      saved_skew[i] = rx_skew_words[i];
      saved_group[i] = lane_group[i];
      saved_phase[i] = rx_phase_ns[i];
      rx_skew_words[i] = $urandom_range(0, MAX_SKEW_WORDS + 2);
    end
    low_lane = $urandom_range(0, 39);
    high_lane = (low_lane + 5 * $urandom_range(1, 7) + 1) % 40;
    rx_skew_words[low_lane] = 0;
    rx_skew_words[high_lane] = MAX_SKEW_WORDS + 2;
    lane_group[low_lane] = 0;
    lane_group[high_lane] = 0;
    for (int i = 0; i < 40; i++) rx_phase_ns[i] = group_phase_ns[lane_group[i]];
    $display("raim_tb: skew_beyond: lane %0d at no skew and lane %0d %0d words later, core reset at %0.3f ns",
             low_lane, high_lane, MAX_SKEW_WORDS + 2, $realtime);

    // Reset the core and release it at a falling edge
    core_rst_n = 1'b0;
    #30;
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    last_progress_ns = $realtime;

    // Keep cache_req_ready at 0 for as long as the skew stays beyond the limit
    ready_watch = 1'b1;
    fork
      while (ready_watch) begin
        @(posedge core_clk);
        if (ready_watch && cache_req_ready)
          fail($sformatf("skew_beyond: cache_req_ready rose with lanes %0d words apart", MAX_SKEW_WORDS + 2));
      end
    join_none

    // Wait for the training failure, with ERROR answers while the core leaves reset
    start = $realtime;
    forever begin
      ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
      if (!error && data[0])
        fail($sformatf("skew_beyond: STATUS.trained set with lanes %0d words apart, STATUS %h", MAX_SKEW_WORDS + 2, data));
      if (!error && data[1]) break;
      if ($realtime - start > 3000.0)
        fail($sformatf("skew_beyond: no training failure %0.0f ns after the core reset, STATUS %h", $realtime - start, data));
      #20;
    end
    $display("raim_tb: skew_beyond: STATUS.train_fail set %0.1f ns after the core reset", $realtime - start);
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[2]) fail($sformatf("skew_beyond: IRQ_STATUS.training_failure not set with STATUS.train_fail, IRQ_STATUS %h", data));

    // Check that the training is retried and fails again
    ahb_write(REG_IRQ_STATUS, 32'h4);
    wait_register(REG_IRQ_STATUS, 32'h4, 32'h4, 3000.0, "skew_beyond: training failure of the retried training");
    ahb_read(REG_STATUS, data);
    if (data[0] || !data[1]) fail($sformatf("skew_beyond: STATUS %h after the retried training", data));
    $display("raim_tb: skew_beyond: the retried training failed again at %0.3f ns", $realtime);

    // Bring the skews back within the limit; the retried training must then succeed. The lanes are
    // held in reset across the change, because a lane that had started would otherwise jump by words.
    ready_watch = 1'b0;
    rx_rst_n = '0;
    for (int i = 0; i < 40; i++) begin
      rx_skew_words[i] = saved_skew[i];
      lane_group[i] = saved_group[i];
      rx_phase_ns[i] = saved_phase[i];
    end
    #50;
    rx_rst_n = '1;
    start = $realtime;
    wait_trained(20000.0);
    $display("raim_tb: skew_beyond: skews back within %0d words, trained %0.1f ns later", MAX_SKEW_WORDS, $realtime - start);
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 5000.0, "skew_beyond: training after the skews were brought back");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    start_clean_phase();
    read_back_pool("skew_beyond: read back after the training");
    end_clean_phase("skew_beyond: read back after the training");
  endtask

  // Training at the largest tolerated skew after core resets at twelve phases (Specification, Elastic buffer sizing)
  // One lane leads, the others follow by 1 to 8 words, and the lanes at 8 words are 8 words less
  // 130 ps after the leading lane. Every lane group wanders slowly by up to 50 ps either way. The
  // leading lane's wander peaks early and that of the lanes at 8 words late in the middle of the
  // trainings, which puts them 8 words less 30 to 38 ps apart, within 8 words also with the
  // edges' jitter of 8 ps. How full a training leaves each buffer depends on where the upstream
  // slots fall against the core clock. The chips place upstream slot T a fixed number of slots
  // after the one in which they receive the first downstream ALIGN, so each core reset is
  // released to put that slot one twelfth of a core cycle later than in the training before.
  localparam int  EDGE_TRAININGS = 12;
  localparam int  EDGE_READS = 100;
  localparam real EDGE_MARGIN_NS = 0.130;
  localparam real EDGE_WANDER_NS = 0.050;
  localparam real EDGE_SPAN_NS = 13000.0;

  function automatic real cycle_fraction(real value);
    return value - $floor(value);
  endfunction

  function automatic real fraction_distance(real a, real b);
    real d;
    d = cycle_fraction(a - b);
    return d < 0.5 ? d : 1.0 - d;
  endfunction

  task automatic test_skew_edge();
    int   low_lane;
    int   high_lane;
    int   slot;
    int   slot_seen;
    int   corrected [5];
    int   erased [5];
    int   uncorrectable;
    real  core_ns;
    real  slot_ns;
    real  edge_ns;
    real  delay_ns;
    real  first_phase;
    real  phase;
    real  target;
    real  release_ns;
    real  released;
    logic [31:0] data;
    string what;
    string counts;

    make_pool(32, 32'h00F5_0000, 1'b1);
    write_pool(32);
    read_back_pool("skew_edge: lines written before the core resets");

    // Measure the core period and take a core edge as the phase origin
    @(posedge core_clk);
    edge_ns = $realtime;
    repeat (1000) @(posedge core_clk);
    core_ns = ($realtime - edge_ns) / 1000.0;
    slot_ns = 5.0 * rx_period_ns;
    delay_ns = 0.0;
    first_phase = 0.0;

    for (int k = 0; k < EDGE_TRAININGS; k++) begin
      core_rst_n = 1'b0;

      // Set the skews in the first reset, with every lane held in reset across the change
      if (k == 0) begin
        rx_rst_n = '0;
        low_lane = $urandom_range(0, 39);
        high_lane = (low_lane + 5 * $urandom_range(1, 7)) % 40;
        group_phase_ns[1] = group_phase_ns[0] - EDGE_MARGIN_NS;
        for (int i = 0; i < 40; i++) begin
          rx_skew_words[i] = i == low_lane ? 0 : i == high_lane ? MAX_SKEW_WORDS : $urandom_range(1, MAX_SKEW_WORDS);
          lane_group[i] = rx_skew_words[i] == 0 ? 0 : rx_skew_words[i] == MAX_SKEW_WORDS ? 1 : $urandom_range(2, 7);
          rx_phase_ns[i] = group_phase_ns[lane_group[i]];
        end
        for (int g = 0; g < 8; g++) begin
          group_wander_ns[g] = $urandom_range(0, 1) ? EDGE_WANDER_NS : -EDGE_WANDER_NS;
          group_wander_period_ns[g] = real'($urandom_range(20000, 60000));
          group_wander_peak_ns[g] = $realtime + real'($urandom_range(0, 60000));
        end
        group_wander_ns[0] = -EDGE_WANDER_NS;
        group_wander_ns[1] = EDGE_WANDER_NS;
        for (int g = 0; g < 2; g++) begin
          group_wander_period_ns[g] = 8.0 * EDGE_SPAN_NS;
          group_wander_peak_ns[g] = $realtime + 0.5 * EDGE_SPAN_NS;
        end
        $display("raim_tb: skew_edge: lane %0d leads, lanes at %0d words trail by %0.0f ps less, up to %0.0f ps of wander either way",
                 low_lane, MAX_SKEW_WORDS, EDGE_MARGIN_NS * 1000.0, EDGE_WANDER_NS * 1000.0);
      end
      #30;
      rx_rst_n = '1;
      for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
      ready_needs_flush = 1'b1;

      // Aim the slot of the first ALIGN at the next twelfth of a core cycle, in mid-slot
      target = 0.0;
      if (k > 0) begin
        target = cycle_fraction(first_phase + real'(k) / real'(EDGE_TRAININGS));
        slot = $rtoi($ceil(($realtime + 20.0 + delay_ns) / slot_ns));
        for (int n = 0; n < 1000; n++) begin
          if (fraction_distance(cycle_fraction((real'(slot) * slot_ns - edge_ns) / core_ns), target) <= 0.5 / real'(EDGE_TRAININGS)) break;
          slot++;
        end
        release_ns = (real'(slot) + 0.5) * slot_ns - delay_ns;
        if (release_ns - 0.5 * core_ns > $realtime) #(release_ns - 0.5 * core_ns - $realtime);
      end
      @(negedge core_clk);
      core_rst_n = 1'b1;
      released = $realtime;
      last_progress_ns = $realtime;
      wait_trained(20000.0);
      if (up_offset_time < released)
        fail($sformatf("skew_edge: training %0d: the chips took no upstream count after the core reset", k + 1));
      slot_seen = $rtoi($floor(up_offset_time / slot_ns));
      phase = cycle_fraction((real'(slot_seen) * slot_ns - edge_ns) / core_ns);
      if (k == 0) first_phase = phase;
      delay_ns = up_offset_time - released;
      what = $sformatf("training %0d of %0d, first ALIGN slot at %0.3f of a core cycle", k + 1, EDGE_TRAININGS, phase);
      $display("raim_tb: skew_edge: %s (aimed at %0.3f), trained %0.1f ns after the core reset",
               what, k == 0 ? phase : target, $realtime - released);

      // Read lines and check that nothing was erased, corrected or raised
      for (int r = 0; r < EDGE_READS; r++) push_read(pool[r % pool.size()], EXPECT_CLEAN);
      wait_idle(20000.0, {"skew_edge: reads after ", what});
      read_counters(corrected, erased, uncorrectable);
      counts = "";
      for (int c = 0; c < 5; c++) begin
        if (erased[c] != 0) counts = {counts, $sformatf(" ERASED[%0d] %0d", c, erased[c])};
        if (corrected[c] != 0) counts = {counts, $sformatf(" CORRECTED[%0d] %0d", c, corrected[c])};
      end
      if (uncorrectable != 0) counts = {counts, $sformatf(" UNCORRECTABLE %0d", uncorrectable)};
      if (counts != "")
        fail($sformatf("skew_edge: %s:%s after %0d reads with no bit in error", what, counts, EDGE_READS));
      check_no_faults({"skew_edge: ", what});
      ahb_read(REG_IRQ_STATUS, data);
      if (data[4:0] != 5'h0) fail($sformatf("skew_edge: %s: IRQ_STATUS %h", what, data[4:0]));
    end
    $display("raim_tb: skew_edge: %0d trainings at the largest tolerated skew, %0d reads each, nothing erased",
             EDGE_TRAININGS, EDGE_READS);
  endtask

  // Answer handling, counters and write rate

  // Lines as they leave the read return, for checks that name the read at fault
  localparam int EXPECT_ANY = 4;

  typedef struct {
    logic [2047:0] data;
    bit            error;
  } returned_line_t;

  bit             capture_on;
  int             capture_beat;
  logic [2047:0]  capture_data;
  returned_line_t captured [$];

  always @(posedge core_clk) begin
    if (!core_rst_n || !capture_on) begin
      capture_beat = 0;
    end else if (cache_rd_valid && cache_rd_ready) begin
      capture_data[512*capture_beat +: 512] = cache_rd_data;
      capture_beat++;
      if (capture_beat == 4) begin
        captured.push_back('{capture_data, cache_rd_error});
        capture_beat = 0;
      end
    end
  end

  // Stream 200 reads with the answers of reads 100 onwards sent as IDLE by every chip
  task automatic idle_answer_stream(input int first, input int lost);
    logic [31:0] data;
    answer_edit_t edit;
    int errors;
    int returned;
    int uncorrectable;
    int idle_before [5];
    real start;

    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_read(REG_UNCORRECTABLE, data);
    uncorrectable = int'(data[15:0]);
    errors = error_lines;
    returned = lines_returned;
    for (int c = 0; c < 5; c++) idle_before[c] = chip_idle_answers[c];

    for (int k = 0; k < lost; k++) begin
      edit.line = pool[first + 100 + k];
      edit.delay = '0;
      edit.idle = 1'b1;
      answer_edits.push_back(edit);
    end
    for (int k = 0; k < 200 + lost; k++)
      push_read(pool[first + k], (k >= 100 && k < 100 + lost) ? EXPECT_ERROR : EXPECT_CLEAN_OR_ERROR);
    $display("raim_tb: idle_answer: %0d reads back to back, the answers of %0d from read 100 on sent as IDLE",
             200 + lost, lost);

    // Stop at the first read beyond the lost ones that returns with cache_rd_error
    start = $realtime;
    while (request_queue.size() > 0 || expect_queue.size() > 0) begin
      @(posedge core_clk);
      if (error_lines - errors > lost)
        fail($sformatf("idle_answer: read %0d of the stream returned with cache_rd_error, where only the answers of %0d from read 100 on were lost",
                       lines_returned - returned - 1, lost));
      if ($realtime - start > 20000.0)
        fail($sformatf("idle_answer: %0d reads still outstanding 20 us into the stream", expect_queue.size() + request_queue.size()));
    end
    $display("raim_tb: idle_answer: %0d lines returned in %0.1f ns, %0d with cache_rd_error",
             lines_returned - returned, $realtime - start, error_lines - errors);

    // Check the input, then the lost reads' interrupt and count
    for (int c = 0; c < 5; c++)
      if (chip_idle_answers[c] - idle_before[c] != lost)
        fail($sformatf("idle_answer: chip %0d sent %0d answers as IDLE, expected %0d", c, chip_idle_answers[c] - idle_before[c], lost));
    if (error_lines - errors != lost)
      fail($sformatf("idle_answer: %0d reads returned with cache_rd_error for %0d lost answers", error_lines - errors, lost));
    #100;
    ahb_read(REG_IRQ_STATUS, data);
    if (!data[1]) fail("idle_answer: IRQ_STATUS.uncorrectable not set by a read with a lost answer");
    expect_register(REG_UNCORRECTABLE, 32'(uncorrectable + lost), "idle_answer: UNCORRECTABLE");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("idle_answer");
  endtask

  // Lost read answers inside a stream of reads (Interface, Read pipeline)
  task automatic test_idle_answer();
    make_pool(410, 32'h00F1_0000, 1'b1);
    ready_percent = 100;
    idle_answer_stream(0, 1);
    idle_answer_stream(201, 2);
    $display("raim_tb: idle_answer: only the reads with lost answers returned with cache_rd_error");
  endtask

  // Answers to later reads with a channel marked (Interface, Read pipeline)
  // The answer of one read in every nine is sent as IDLE by every chip, 32 times, so that the
  // read after it answers a later read at each of the 32 read-return lines and at each sequence
  // number modulo 32. Channel 0 is held marked, so each answer to a later read must be rebuilt
  // from the four other channels and return its line without cache_rd_error.
  localparam int LATER_LEAD = 40;
  localparam int LATER_LOST = 32;
  localparam int LATER_SPACING = 9;

  task automatic test_later_marked();
    answer_edit_t edit;
    int errors;
    int idle_before [5];
    bit lost;
    real start;

    make_pool(LATER_LEAD + LATER_LOST * LATER_SPACING, 32'h00F5_0000, 1'b1);
    ahb_write(REG_MARK_FORCE, 32'h01);
    wait_register(REG_STATUS, 32'h1F00, 32'h0100, 2000.0, "later_marked: MARK_FORCE channel 0");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    errors = error_lines;
    for (int c = 0; c < 5; c++) idle_before[c] = chip_idle_answers[c];

    // Queue the reads with the lost answers among them
    ready_percent = 100;
    for (int k = 0; k < LATER_LOST; k++) begin
      edit.line = pool[LATER_LEAD + LATER_SPACING * k];
      edit.delay = '0;
      edit.idle = 1'b1;
      answer_edits.push_back(edit);
    end
    foreach (pool[k]) begin
      lost = k >= LATER_LEAD && (k - LATER_LEAD) % LATER_SPACING == 0;
      push_read(pool[k], lost ? EXPECT_ERROR : EXPECT_CLEAN);
    end
    $display("raim_tb: later_marked: %0d reads back to back with channel 0 marked, the answers of %0d sent as IDLE",
             pool.size(), LATER_LOST);
    start = $realtime;
    wait_idle(20000.0, "later_marked: reads with lost answers");

    // Check the input and the lost reads
    for (int c = 0; c < 5; c++)
      if (chip_idle_answers[c] - idle_before[c] != LATER_LOST)
        fail($sformatf("later_marked: chip %0d sent %0d answers as IDLE, expected %0d", c,
                       chip_idle_answers[c] - idle_before[c], LATER_LOST));
    if (error_lines - errors != LATER_LOST)
      fail($sformatf("later_marked: %0d reads returned with cache_rd_error for %0d lost answers", error_lines - errors, LATER_LOST));
    $display("raim_tb: later_marked: %0d lines returned in %0.1f ns, only the %0d with lost answers with cache_rd_error",
             pool.size(), $realtime - start, LATER_LOST);

    ahb_write(REG_MARK_FORCE, 32'h0);
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 2000.0, "later_marked: MARK_FORCE cleared");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("later_marked");
  endtask

  // A read answer whose flipped CRC bits give the residue of an ERROR frame (Interface, cache_rd_error)
  task automatic test_error_residue();
    int corrected [5];
    int erased [5];
    int uncorrectable;
    int add_corrected [5];
    int add_erased [5];
    int flips;
    int lane;
    logic [79:0] mask;
    logic [31:0] data;

    make_pool(40, 32'h00F2_0000, 1'b1);
    wait_idle(5000.0, "error_residue: reads before the flipped answer");

    // K(READ, 1) and K(ERROR, 0) differ in CRC bit 6 alone, frame bit 78
    mask = {residue_constant(TYPE_READ, 5'd1) ^ residue_constant(TYPE_ERROR, 5'd0), 72'h0};
    if (mask != 80'h1 << 78) fail($sformatf("error_residue: residue mask is %h", mask));

    // Flip the answer of sequence number 1 on one lane of channel 3, within 32 reads
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_counters(corrected, erased, uncorrectable);
    flips = chip_flips[3];
    lane = $urandom_range(0, 7);
    flip_seq[3] = 5'd1;
    flip_seq_lane[3] = lane;
    flip_seq_mask[3] = mask;
    flip_seq_armed[3] = 1'b1;
    for (int k = 0; k < 32; k++) push_read(pool[k], EXPECT_CLEAN);
    $display("raim_tb: error_residue: answer of sequence number 1 with frame bit 78 flipped on lane %0d of channel 3", lane);
    wait_idle(5000.0, "error_residue: reads with the ERROR residue on one frame");
    if (flip_seq_armed[3] || chip_flips[3] != flips + 1) fail("error_residue: chip 3 sent no answer of sequence number 1 in 32 reads");
    flip_seq_armed[3] = 1'b0;
    #300;

    ahb_read(REG_IRQ_STATUS, data);
    if (data[4]) fail("error_residue: IRQ_STATUS.chip_error set by one flipped bit of a read answer");
    ahb_read(REG_STATUS, data);
    if (data[11]) fail("error_residue: channel 3 marked after one flipped bit of a read answer");
    for (int c = 0; c < 5; c++) begin
      add_corrected[c] = 0;
      add_erased[c] = c == 3;
    end
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "error_residue");

    for (int k = 32; k < 40; k++) push_read(pool[k], EXPECT_CLEAN);
    wait_idle(5000.0, "error_residue: reads after the flipped answer");
    check_no_faults("error_residue");
    $display("raim_tb: error_residue: one frame erased and the line rebuilt, no chip error");
  endtask

  // Answers that reach the top near the answer timeout (Interface, Read pipeline)
  // Each trial reads line A and then line B, with A's answer held back by every chip, which
  // keeps B's answer behind it. A sweep in steps of a slot, 5.6 core cycles, finds the delay
  // from which A times out. Trials at that delay and the one below then meet the timeout at
  // varying points of the read pipeline, because each trial's slots fall differently on the
  // core clock.
  localparam int LATE_FIRST   = 56;
  localparam int LATE_LAST    = 68;
  localparam int LATE_REPEATS = 12;

  int late_trials;
  int late_timeouts;

  task automatic late_trial(input int delay, output bit timed_out);
    answer_edit_t edit;
    returned_line_t line_a;
    returned_line_t line_b;
    logic [31:0] first;
    logic [31:0] second;

    first = pool[(2 * late_trials) % 64];
    second = pool[(2 * late_trials + 1) % 64];
    late_trials++;
    edit.line = first;
    edit.delay = 16'(delay);
    edit.idle = 1'b0;
    answer_edits.push_back(edit);
    captured.delete();
    capture_on = 1'b1;
    push_read(first, EXPECT_ANY);
    push_read(second, EXPECT_ANY);
    wait_idle(5000.0, $sformatf("late_answer: reads with an answer %0d slots late", delay));
    capture_on = 1'b0;
    if (captured.size() != 2) fail($sformatf("late_answer: %0d lines captured for two reads", captured.size()));
    line_a = captured[0];
    line_b = captured[1];

    // Check that A returns its line or an error, and B its own line
    if (!line_a.error && line_a.data != reference_line(first))
      fail($sformatf("late_answer: read A of line %h, answered %0d slots late, returned wrong data without cache_rd_error (%s)",
                     first, delay, differences(line_a.data, reference_line(first))));
    else if (line_b.error)
      fail($sformatf("late_answer: read B of line %h returned with cache_rd_error behind an answer %0d slots late", second, delay));
    else if (line_b.data == reference_line(first))
      fail($sformatf("late_answer: read B of line %h returned line %h of read A, whose answer came %0d slots late",
                     second, first, delay));
    else if (line_b.data != reference_line(second))
      fail($sformatf("late_answer: read B of line %h returned wrong data behind an answer %0d slots late (%s)",
                     second, delay, differences(line_b.data, reference_line(second))));
    timed_out = line_a.error;
    if (timed_out) late_timeouts++;
  endtask

  task automatic test_late_answer();
    bit timed_out;
    bit previous;
    int boundary;

    make_pool(64, 32'h00F3_0000, 1'b1);
    wait_idle(5000.0, "late_answer: reads before");
    ready_percent = 100;
    late_trials = 0;
    late_timeouts = 0;

    // Sweep for the first delay at which A times out
    boundary = -1;
    previous = 1'b0;
    for (int delay = LATE_FIRST; delay <= LATE_LAST; delay++) begin
      late_trial(delay, timed_out);
      if (timed_out && !previous && delay > LATE_FIRST) boundary = delay;
      previous = timed_out;
    end
    if (boundary < 0 || !previous)
      fail($sformatf("late_answer: answers %0d to %0d slots late do not span the answer timeout (%0d of %0d timed out)",
                     LATE_FIRST, LATE_LAST, late_timeouts, late_trials));
    $display("raim_tb: late_answer: answers %0d to %0d slots late, A timed out from %0d slots on",
             LATE_FIRST, LATE_LAST, boundary);

    // Repeat the two delays around the timeout
    for (int k = 0; k < LATE_REPEATS; k++) begin
      late_trial(boundary - 1, timed_out);
      late_trial(boundary, timed_out);
    end
    $display("raim_tb: late_answer: %0d trials, %0d reads A timed out and the others returned their data, every read B its own line",
             late_trials, late_timeouts);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("late_answer");
  endtask

  // A late answer whose number a new read has taken (Interface, Read pipeline)
  // Read A is followed by 31 more, so that the 32 sequence numbers are all in use, and A's
  // answer is held back by every chip until A times out. The read framed next takes A's number,
  // and A's answer then reaches the top while that read waits to be sent. It must not be taken
  // for the new read, and every line must return its own data or cache_rd_error.
  localparam int LAP_FIRST = 70;
  localparam int LAP_LAST  = 84;
  localparam int LAP_READS = 40;

  task automatic test_late_lap();
    answer_edit_t edit;
    logic [31:0] first;
    int errors;
    int returned;

    make_pool(64, 32'h00F5_0000, 1'b1);
    wait_idle(5000.0, "late_lap: reads before");
    ready_percent = 100;
    errors = error_lines;
    returned = lines_returned;

    // Sweep the delay of A past the answer timeout
    for (int delay = LAP_FIRST; delay <= LAP_LAST; delay++) begin
      first = pool[delay % 64];
      edit.line = first;
      edit.delay = 16'(delay);
      edit.idle = 1'b0;
      answer_edits.push_back(edit);
      push_read(first, EXPECT_CLEAN_OR_ERROR);
      for (int r = 1; r < LAP_READS; r++) push_read(pool[(delay + r) % 64], EXPECT_CLEAN_OR_ERROR);
      wait_idle(10000.0, $sformatf("late_lap: reads behind an answer %0d slots late", delay));
    end
    $display("raim_tb: late_lap: %0d reads behind answers %0d to %0d slots late, %0d with cache_rd_error and none with wrong data",
             lines_returned - returned, LAP_FIRST, LAP_LAST, error_lines - errors);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("late_lap");
  endtask

  // Single-bit upstream errors at every codeword bit of every channel (Interface, Codeword)
  // Read k of a stream of 360 carries one flipped bit, codeword bit k modulo 72 on channel k / 72,
  // so that every syndrome column of every channel is met once. Each line must return clean and
  // each flip must be counted once in CORRECTED of its channel.
  localparam int SWEEP_BITS = 72;

  task automatic test_single_bit_sweep();
    int corrected [5];
    int erased [5];
    int uncorrectable;
    int add_corrected [5];
    int add_erased [5];
    int flips [5];
    int channel;
    int position;
    real start;

    make_pool(5 * SWEEP_BITS, 32'h00E8_0000, 1'b1);
    wait_idle(5000.0, "single_bit_sweep: reads before the sweep");
    read_counters(corrected, erased, uncorrectable);
    for (int c = 0; c < 5; c++) begin
      flips[c] = chip_flips[c];
      add_corrected[c] = SWEEP_BITS;
      add_erased[c] = 0;
    end

    // Queue the reads, each with its flip on a lane that moves with channel and bit
    ready_percent = 100;
    foreach (pool[k]) begin
      channel = k / SWEEP_BITS;
      position = k % SWEEP_BITS;
      flip_up(channel, pool[k], (position + 3 * channel) % 8, 80'h1 << position);
      push_read(pool[k], EXPECT_CLEAN);
    end
    $display("raim_tb: single_bit_sweep: %0d reads back to back, each with one codeword bit flipped", pool.size());
    start = $realtime;
    wait_idle(20000.0, "single_bit_sweep: reads with single-bit errors");

    // Check the input, then the counts
    for (int c = 0; c < 5; c++)
      if (chip_flips[c] - flips[c] != SWEEP_BITS)
        fail($sformatf("single_bit_sweep: chip %0d flipped %0d answer bits, expected %0d", c, chip_flips[c] - flips[c], SWEEP_BITS));
    expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0, "single_bit_sweep");
    $display("raim_tb: single_bit_sweep: %0d lines returned clean in %0.1f ns, %0d bits corrected on each channel",
             pool.size(), $realtime - start, SWEEP_BITS);
    check_no_faults("single_bit_sweep");
  endtask

  // Channels retrained in groups while reads stream, with no bit in error (Interface, registers)
  // Each retraining starts once the answers of a burst of 24 reads stream, so that the group's
  // lanes stop on answer words and the rest of the burst is answered while they are armed. The
  // burst ends before the group rejoins, because reads answered in the slots where a group's
  // mark clears are lost, and a continuous stream would then time out read after read.
  localparam int GROUP_RETRAININGS = 24;
  localparam int GROUP_BURST = 24;

  task automatic test_retrain_groups();
    int corrected [5];
    int erased [5];
    int uncorrectable;
    int after_corrected [5];
    int after_erased [5];
    int after_uncorrectable;
    int errors;
    int returned;
    logic [4:0] group;
    logic [31:0] data;
    logic [31:0] irq;
    real start;

    make_pool(32, 32'h00F4_0000, 1'b1);
    write_pool(32);
    wait_idle(20000.0, "retrain_groups: writes");
    read_counters(corrected, erased, uncorrectable);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ready_percent = 100;
    errors = error_lines;

    for (int k = 0; k < GROUP_RETRAININGS; k++) begin
      do group = 5'($urandom_range(3, 30)); while ($countones(group) != 2 + k % 3);

      // Reads return with cache_rd_error while two or more channels are marked
      returned = lines_returned;
      for (int r = 0; r < GROUP_BURST; r++) push_read(pool[$urandom_range(0, 31)], EXPECT_CLEAN_OR_ERROR);
      start = $realtime;
      while (lines_returned - returned < 2) begin
        @(posedge core_clk);
        if ($realtime - start > 2000.0) fail("retrain_groups: no read of the burst returned");
      end
      ahb_write(REG_CTRL, CTRL_RESET | (32'(group) << 8));
      start = $realtime;
      forever begin
        ahb_read(REG_STATUS, data);
        if ((data[12:8] & group) == group || (data[20:16] & group) != 0) break;
        if ($realtime - start > 1000.0) fail($sformatf("retrain_groups: channels %b never marked after retrain_ch", group));
      end
      // Wait for the group to rejoin, and stop at a chip error, which keeps its channel marked
      start = $realtime;
      forever begin
        ahb_read(REG_STATUS, data);
        if ((data & 32'h1F_1F00) == 32'h0) break;
        ahb_read(REG_IRQ_STATUS, irq);
        if (irq[4])
          fail($sformatf("retrain_groups: IRQ_STATUS[4] (chip error) set in retraining %0d, of channels %b, with no bit in error, STATUS.mark %b, STATUS.retraining %b",
                         k + 1, group, data[12:8], data[20:16]));
        if ($realtime - start > 10000.0)
          fail($sformatf("retrain_groups: channels %b not back 10 us after retraining %0d, STATUS.mark %b, STATUS.retraining %b",
                         group, k + 1, data[12:8], data[20:16]));
        #20;
      end
      wait_idle(10000.0, $sformatf("retrain_groups: reads through the retraining of channels %b", group));
      ahb_read(REG_IRQ_STATUS, irq);
      ahb_read(REG_STATUS, data);
      if (irq[4] || data[12:8] != 5'h0)
        fail($sformatf("retrain_groups: IRQ_STATUS[4] (chip error) %0d and STATUS.mark %b after retraining %0d, of channels %b, with no bit in error",
                       irq[4], data[12:8], k + 1, group));

      // Check the counts after every retraining
      read_counters(after_corrected, after_erased, after_uncorrectable);
      if (after_corrected != corrected)
        fail($sformatf("retrain_groups: CORRECTED reads %0d %0d %0d %0d %0d after retraining %0d, of channels %b, with no bit in error",
                       after_corrected[0], after_corrected[1], after_corrected[2], after_corrected[3], after_corrected[4],
                       k + 1, group));
      if (k % 6 == 5)
        $display("raim_tb: retrain_groups: %0d retrainings, %0d reads returned with cache_rd_error, CORRECTED %0d %0d %0d %0d %0d",
                 k + 1, error_lines - errors, after_corrected[0], after_corrected[1], after_corrected[2], after_corrected[3],
                 after_corrected[4]);
    end
    read_back_pool("retrain_groups: read back");
    check_no_faults("retrain_groups");
    $display("raim_tb: retrain_groups: no frame counted as corrected and no chip error");
  endtask

  // Read answers in the slots where a retrained channel's ALIGN frames end (Interface, registers)
  // Channel 4 is retrained while 15 reads are sent that chip 4 never receives, and their answers
  // are delayed so that they straddle the last upstream ALIGN slot of chip 4, which the pop takes
  // after the channel's mark has cleared. A channel that sends ALIGN adds nothing to ERASED, and
  // an unmarked one adds its eight frames for each answer in which chip 4 sent IDLE. The bench
  // takes what chip 4 sent in each answer slot from its model, and every line must return clean.
  localparam int REJOIN_READS = 15;
  localparam int REJOIN_TRIALS = 3;

  task automatic test_rejoin_align();
    int corrected [5];
    int erased [5];
    int uncorrectable;
    int add_corrected [5];
    int add_erased [5];
    int returned;
    int taken;
    int slot;
    int in_align;
    int after_align;
    logic [31:0] line;
    logic [31:0] data;
    answer_edit_t edit;
    real start;

    make_pool(REJOIN_READS * REJOIN_TRIALS, 32'h00E9_0000, 1'b1);
    wait_idle(5000.0, "rejoin_align: reads before");
    ready_percent = 100;
    for (int trial = 0; trial < REJOIN_TRIALS; trial++) begin
      read_counters(corrected, erased, uncorrectable);

      // Retrain channel 4, then send the reads with the first answer delayed
      ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 12));
      start = $realtime;
      forever begin
        ahb_read(REG_STATUS, data);
        if (data[12] || data[20]) break;
        if ($realtime - start > 1000.0) fail("rejoin_align: channel 4 never marked after retrain_ch");
      end
      edit.line = pool[REJOIN_READS * trial];
      edit.delay = 16'(2 + 4 * trial);
      edit.idle = 1'b0;
      answer_edits.push_back(edit);
      returned = lines_returned;
      for (int k = 0; k < REJOIN_READS; k++) push_read(pool[REJOIN_READS * trial + k], EXPECT_CLEAN);

      // Note what chip 4 sent in each answer slot as the lines return in order
      taken = 0;
      in_align = 0;
      after_align = 0;
      start = $realtime;
      while (taken < REJOIN_READS) begin
        @(posedge core_clk);
        if ($realtime - start > 5000.0) fail($sformatf("rejoin_align: %0d of %0d reads returned", taken, REJOIN_READS));
        while (taken < lines_returned - returned && taken < REJOIN_READS) begin
          line = pool[REJOIN_READS * trial + taken];
          slot = answer_slot[line];
          if (gen_chip[4].u_chip.model.gen_tag[slot % 64] != slot)
            fail($sformatf("rejoin_align: chip 4 holds no upstream slot %0d, of the answer to line %h", slot, line));
          if (gen_chip[4].u_chip.model.gen_kind[slot % 64] == buffer_chip_pkg::KIND_ALIGN)
            in_align++;
          else if (in_align > 0 && !(gen_chip[4].u_chip.model.gen_answer[slot % 64] && gen_chip[4].u_chip.model.gen_line[slot % 64] == line))
            after_align++;
          taken++;
        end
      end
      if (in_align == 0 || after_align == 0)
        fail($sformatf("rejoin_align: answers delayed by %0d slots met %0d ALIGN slots of chip 4 and %0d after them, so they do not straddle the end of its ALIGN frames",
                       edit.delay, in_align, after_align));
      wait_register(REG_STATUS, 32'h1F_1F00, 32'h0, 10000.0, "rejoin_align: channel 4 rejoins");
      wait_idle(10000.0, "rejoin_align: reads through the retraining");

      // Count eight erased frames for every answer after chip 4's ALIGN frames
      for (int c = 0; c < 5; c++) begin
        add_corrected[c] = 0;
        add_erased[c] = c == 4 ? 8 * after_align : 0;
      end
      expect_counter_change(corrected, erased, uncorrectable, add_corrected, add_erased, 0,
                            $sformatf("rejoin_align: %0d answers in ALIGN slots of chip 4 and %0d after them", in_align, after_align));
      $display("raim_tb: rejoin_align: answers delayed by %0d slots, %0d in ALIGN slots of chip 4 and %0d after them, counted as the interface gives",
               edit.delay, in_align, after_align);
    end
    check_no_faults("rejoin_align");
  endtask

  // Sustained writes to distinct lines with every beat offered at once (Specification, Throughput)
  // The rate is taken as for reads, from the lines after the first 32, over 1,260 lines, a
  // whole number of 15-line periods, so that where the span starts in a period does not matter.
  localparam int WRITE_LINES = 1300;
  localparam int WRITE_TIMED = 1260;
  localparam int WRITE_RATE_MIN_X10 = 452;

  bit  write_timing;
  real write_done_ns [$];

  always @(posedge core_clk)
    if (write_timing && core_rst_n && cache_wr_valid && cache_wr_ready && cache_wr_last) write_done_ns.push_back($realtime);

  task automatic test_write_rate();
    real span_ns;
    int rate_x10;

    make_pool(WRITE_LINES, 32'h0F00_0000, 1'b0);
    wait_idle(20000.0, "write_rate: traffic before");
    write_done_ns.delete();
    write_timing = 1'b1;
    for (int k = 0; k < WRITE_LINES; k++) push_write(pool[k], random_line(), 0);
    $display("raim_tb: write_rate: %0d writes to distinct lines queued", WRITE_LINES);
    wait_idle(40000.0, "write_rate: sustained writes");
    write_timing = 1'b0;
    if (write_done_ns.size() != WRITE_LINES)
      fail($sformatf("write_rate: %0d write lines timed for %0d writes", write_done_ns.size(), WRITE_LINES));

    span_ns = write_done_ns[32 + WRITE_TIMED] - write_done_ns[32];
    rate_x10 = int'($floor(real'(WRITE_TIMED) * 2560.0 / span_ns + 0.5));
    $display("raim_tb: write_rate: %0d lines written in %0.1f ns after the first 32", WRITE_TIMED, span_ns);
    $display("FIGURE write_rate_gbyte_s_x10 %0d", rate_x10);
    if (rate_x10 < WRITE_RATE_MIN_X10)
      fail($sformatf("write_rate: sustained writes at %0d.%0d GB/s, below the %0d.%0d GB/s of 15 lines in 17 downstream slots",
                     rate_x10 / 10, rate_x10 % 10, WRITE_RATE_MIN_X10 / 10, WRITE_RATE_MIN_X10 % 10));

    // Read a sample back and check that every chip took every write
    for (int k = 0; k < 32; k++) push_read(pool[$urandom_range(0, WRITE_LINES - 1)], EXPECT_CLEAN);
    wait_idle(10000.0, "write_rate: read back");
    check_chip_commands("write_rate");
    check_no_faults("write_rate");
  endtask

  // AHB registers and resets of the fabric and core
  task automatic test_ahb();
    logic [31:0] data;
    bit error;
    real start;
    int edges;

    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL");
    ahb_read(REG_STATUS, data);
    if (data[2:0] != 3'b001 || data[12:8] != 5'h0 || data[20:16] != 5'h0) fail($sformatf("STATUS after training is %h", data));
    ahb_write(REG_MARK_FORCE, 32'hFFFF_FFFF);
    expect_register(REG_MARK_FORCE, 32'h1F, "MARK_FORCE");
    wait_register(REG_STATUS, 32'h1F00, 32'h1F00, 2000.0, "all channels marked");
    ahb_write(REG_MARK_FORCE, 32'h0);
    wait_register(REG_STATUS, 32'h1F00, 32'h0, 2000.0, "marks released");
    ahb_write(REG_REBUILD_FIRST, 32'hA5C3_0F96);
    ahb_write(REG_REBUILD_LAST, 32'h5A3C_F069);
    expect_register(REG_REBUILD_FIRST, 32'hA5C3_0F96, "REBUILD_FIRST");
    expect_register(REG_REBUILD_LAST, 32'h5A3C_F069, "REBUILD_LAST");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(12'h030, 32'hFFFF_FFFF);
    expect_register(12'h030, 32'h0, "unmapped 0x030");
    expect_register(12'h0FC, 32'h0, "unmapped 0x0FC");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    for (int c = 0; c < 5; c++) begin
      expect_register(REG_CORRECTED + 12'(4 * c), 32'h0, "CORRECTED");
      expect_register(REG_ERASED + 12'(4 * c), 32'h0, "ERASED");
    end
    expect_register(REG_LANE_DOWN_LO, 32'h0, "LANE_DOWN_LO");
    expect_register(REG_LANE_DOWN_HI, 32'h0, "LANE_DOWN_HI");

    // Byte and halfword transfers get ERROR
    ahb_access(1'b0, REG_ID, 32'h0, 3'd0, data, error);
    if (!error) fail("byte read got an OKAY response");
    ahb_access(1'b1, REG_MARK_FORCE, 32'h1F, 3'd1, data, error);
    if (!error) fail("halfword write got an OKAY response");
    expect_register(REG_MARK_FORCE, 32'h0, "MARK_FORCE after a halfword write");
    $display("raim_tb: register map checked");

    // Interrupt from a one-line rebuild onto the parity channel
    make_pool(16, 32'h00C0_0000, 1'b1);
    write_pool(16);
    wait_idle(5000.0, "first writes");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_write(REG_IRQ_ENABLE, 32'h8);
    if (ahb_irq) fail("ahb_irq set with no interrupt pending");
    ahb_write(REG_REBUILD_FIRST, pool[3]);
    ahb_write(REG_REBUILD_LAST, pool[3]);
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 24) | (32'd4 << 28));
    expect_register(REG_CTRL, CTRL_RESET | (32'd4 << 28), "CTRL after rebuild_go");
    wait_register(REG_IRQ_STATUS, 32'h8, 32'h8, 5000.0, "rebuild done");
    repeat (3) @(posedge fabric_clk);
    if (!ahb_irq) fail("ahb_irq not set by an enabled interrupt");
    ahb_write(REG_IRQ_STATUS, 32'h8);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    repeat (3) @(posedge fabric_clk);
    if (ahb_irq) fail("ahb_irq still set after clearing");
    read_back_pool("read back after a one-line rebuild");

    // A rebuild whose first line lies above its last has nothing to read
    ahb_write(REG_REBUILD_FIRST, pool[5]);
    ahb_write(REG_REBUILD_LAST, pool[4]);
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 24) | (32'd4 << 28));
    wait_register(REG_IRQ_STATUS, 32'h8, 32'h8, 2000.0, "empty rebuild done");
    wait_register(REG_STATUS, 32'h1F04, 32'h0, 2000.0, "mark release after an empty rebuild");
    expect_register(REG_REBUILD_POS, pool[5], "REBUILD_POS after an empty rebuild");
    ahb_write(REG_IRQ_STATUS, 32'h8);

    // Rebuild more lines than the read-return pool holds
    make_pool(34, 32'h00C1_0000, 1'b1);
    start_clean_phase();
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    ahb_write(REG_REBUILD_FIRST, pool[0]);
    ahb_write(REG_REBUILD_LAST, pool[33]);
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 24) | (32'd1 << 28));
    wait_register(REG_IRQ_STATUS, 32'h8, 32'h8, 10000.0, "long rebuild done");
    expect_register(REG_REBUILD_POS, pool[33] + 32'd1, "REBUILD_POS after a long rebuild");
    wait_register(REG_STATUS, 32'h1F04, 32'h0, 2000.0, "mark release after a long rebuild");
    ahb_write(REG_IRQ_STATUS, 32'h8);
    end_clean_phase("long rebuild");
    make_pool(16, 32'h00C0_0000, 1'b1);

    // Fabric reset in a data phase, then a transfer in the first cycle after it
    ahb_write(REG_REBUILD_FIRST, 32'h1357_2468);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_STATUS;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge fabric_clk);
    #0.7;
    fabric_rst_n = 1'b0;
    edges = 0;
    repeat (4) begin
      @(posedge fabric_clk);
      edges++;
      #0.1;
      if (edges >= 2 && ahb_hreadyout) fail("ahb_hreadyout is 1 during fabric reset");
    end
    @(posedge fabric_clk);
    #0.3;
    fabric_rst_n = 1'b1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_ID;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    if (ahb_hresp) fail("first transfer after fabric reset got ERROR");
    if (ahb_hrdata != ID_VALUE) fail($sformatf("first read after fabric reset returned %h instead of ID", ahb_hrdata));
    expect_register(REG_REBUILD_FIRST, 32'h1357_2468, "REBUILD_FIRST across a fabric reset");
    $display("raim_tb: fabric reset checked");

    // With channel 4 held marked, a read answered by two of the four unmarked channels is dropped
    push_read(pool[0], EXPECT_CLEAN);
    wait_idle(5000.0, "read before the dropped answer");
    ahb_write(REG_MARK_FORCE, 32'h10);
    wait_register(REG_STATUS, 32'h1F00, 32'h1000, 2000.0, "MARK_FORCE channel 4");
    begin
      int returned;
      returned = lines_returned;
      flip_up(0, pool[5], 2, (80'h1 << 10) | (80'h1 << 40));
      flip_up(1, pool[5], 6, 80'h1 << 75);
      push_read(pool[5], EXPECT_CLEAN);
      #200;
      if (lines_returned != returned || expect_queue.size() != 1)
        fail("a read answered by two of four unmarked channels was returned");
      $display("raim_tb: read answered by two channels dropped");
    end

    // Core reset: ERROR answers, then registers at reset values
    @(negedge core_clk);
    core_rst_n = 1'b0;
    request_queue.delete();
    expect_queue.delete();
    read_beat = 0;
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
    if (!error) fail("AHB read during core reset got an OKAY response");
    ahb_access(1'b1, REG_MARK_FORCE, 32'h4, 3'd2, data, error);
    if (!error) fail("AHB write during core reset got an OKAY response");
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    @(posedge fabric_clk);
    #0.2;
    core_rst_n = 1'b1;
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
    if (!error && data != ID_VALUE) fail($sformatf("read right after core reset returned %h with OKAY", data));
    last_progress_ns = $realtime;
    wait_trained(20000.0);
    check_no_faults("right after core reset");
    check_counters_zero("right after core reset");
    start_clean_phase();
    expect_register(REG_MARK_FORCE, 32'h0, "MARK_FORCE after core reset");
    expect_register(REG_REBUILD_FIRST, 32'h0, "REBUILD_FIRST after core reset");
    read_back_pool("read back after core reset");
    end_clean_phase("read back after core reset");
    retrain_each_channel("after core reset");
    test_ahb_first_cycle();
    check_test_mode_lanes();
  endtask

  // Resets at the edges of their timing

  // Stop at the failure. The wait keeps the calling process from running on to the end of the time step.
  task automatic fail_case(input string name, input string what);
    $display("BENCH FAIL %s: %s (%0.3f ns)", name, what, $realtime);
    $finish;
    #1;
  endtask

  // AHB transfer in the first fabric cycle after a fabric reset
  // The reset is released between fabric edges k and k+1, and the address phase is driven after
  // edge k+1 with HREADY at 1 from the interconnect, so it ends at edge k+2. The slave cannot
  // stretch an address phase, so the transfer must be served, with wait states, or get ERROR.
  task automatic test_ahb_first_cycle();
    real widths [6] = '{2.0, 5.3, 9.7, 13.1, 17.6, 22.0};
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] read_back;
    real release_phase;
    real lead;
    bit write;
    bit error;
    bit first_error_cycle;
    int wait_states;
    string access;
    string what;

    for (int k = 0; k < 12; k++) begin
      write = k % 2 == 1;
      if (write) access = "write";
      else access = "read";
      release_phase = 0.15 + 0.15 * real'((7 * k) % 12);
      held = $urandom() | 32'h1;
      written = ~held;
      ahb_write(REG_REBUILD_FIRST, held);
      what = $sformatf("%s of REBUILD_FIRST after a fabric reset of %0.1f ns released %0.2f ns after a fabric edge",
                       access, widths[k / 2], release_phase);

      // Release the reset at the chosen phase
      @(posedge fabric_clk);
      lead = release_phase - widths[k / 2];
      while (lead < 0.0) lead += 2.0;
      #(lead);
      fabric_rst_n = 1'b0;
      #(widths[k / 2]);
      fabric_rst_n = 1'b1;

      // Address phase after the next edge
      // The bus is driven and read 0.1 ns after each edge, so that every input is sampled by the
      // edge after it changes whatever order the simulator gives to processes at one edge.
      @(posedge fabric_clk);
      #0.1;
      ahb_idle_bus = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = REG_REBUILD_FIRST;
      ahb_hwrite = write;
      ahb_hsize = 3'd2;
      @(posedge fabric_clk);
      #0.1;
      ahb_idle_bus = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = written;

      // Wait out the data phase
      wait_states = 0;
      first_error_cycle = 1'b0;
      while (!ahb_hreadyout) begin
        if (ahb_hresp) first_error_cycle = 1'b1;
        wait_states++;
        if (wait_states > 200) fail_case("ahb_first_cycle", {what, ": the data phase did not end in 200 cycles"});
        @(posedge fabric_clk);
        #0.1;
      end
      data = ahb_hrdata;
      error = ahb_hresp;
      @(posedge fabric_clk);
      #0.1;
      if (error && !first_error_cycle) fail_case("ahb_first_cycle", {what, ": ERROR response without its first cycle"});
      if (!error && first_error_cycle) fail_case("ahb_first_cycle", {what, ": response started as ERROR and ended as OKAY"});

      // Check that an OKAY response carries the transfer's effect
      ahb_read(REG_REBUILD_FIRST, read_back);
      if (!error && !write && data != held)
        fail_case("ahb_first_cycle", $sformatf("%s: OKAY with %h after %0d wait states, REBUILD_FIRST holds %h",
                                               what, data, wait_states, held));
      if (!error && write && read_back != written)
        fail_case("ahb_first_cycle", $sformatf("%s: OKAY after %0d wait states, REBUILD_FIRST holds %h, not the written %h",
                                               what, wait_states, read_back, written));
      if (!write && read_back != held)
        fail_case("ahb_first_cycle", $sformatf("%s: REBUILD_FIRST changed from %h to %h", what, held, read_back));
      if (write && read_back != held && read_back != written)
        fail_case("ahb_first_cycle", $sformatf("%s: REBUILD_FIRST holds %h, neither %h nor %h", what, read_back, held, written));
      if (error) $display("raim_tb: %s: ERROR after %0d wait states", what, wait_states);
      else $display("raim_tb: %s: OKAY after %0d wait states", what, wait_states);
    end
    expect_register(REG_ID, ID_VALUE, "ID after the fabric resets");
    $display("raim_tb: ahb_first_cycle: 12 transfers in the first cycle after a fabric reset served or answered ERROR");
  endtask

  // Core reset with core_clk stopped
  // Every AHB transfer must end with the two-cycle ERROR response, and ahb_irq, cache_rd_valid and
  // the cache readies must be 0. ahb_irq passes the fabric synchronizer, so it is checked from the
  // fourth fabric edge of the reset on.
  int clock_stop_failures;
  bit [4:0] clock_stop_seen;

  function automatic void clock_stop_failure(int kind, string what);
    if (clock_stop_seen[kind]) return;
    clock_stop_seen[kind] = 1'b1;
    clock_stop_failures++;
    $display("BENCH FAIL core_clock_stop: %s (%0.3f ns)", what, $realtime);
  endfunction

  function automatic void check_stopped_outputs(string when, bit irq_settled);
    if (cache_rd_valid) clock_stop_failure(0, $sformatf("cache_rd_valid is 1 %s", when));
    if (cache_req_ready) clock_stop_failure(1, $sformatf("cache_req_ready is 1 %s", when));
    if (cache_wr_ready) clock_stop_failure(2, $sformatf("cache_wr_ready is 1 %s", when));
    if (irq_settled && ahb_irq) clock_stop_failure(3, $sformatf("ahb_irq is 1 %s", when));
  endfunction

  // Run six transfers, reads of ID and writes of MARK_FORCE in turn, and stop at one that hangs
  task automatic stopped_clock_transfers(input string when);
    bit write;
    bit first_error_cycle;
    int guard;
    string access;
    for (int k = 0; k < 6; k++) begin
      write = k % 2 == 1;
      if (write) access = "write of MARK_FORCE";
      else access = "read of ID";
      @(posedge fabric_clk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= write ? REG_MARK_FORCE : REG_ID;
      ahb_hwrite <= write;
      ahb_hsize <= 3'd2;
      guard = 0;
      do begin
        @(posedge fabric_clk);
        check_stopped_outputs(when, 1'b1);
        guard++;
      end while (!ahb_hreadyout && guard < 64);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= 32'h1F;
      if (guard >= 64) begin
        clock_stop_failure(4, $sformatf("the address phase of transfer %0d %s was not taken in 64 fabric cycles", k, when));
        return;
      end
      guard = 0;
      first_error_cycle = 1'b0;
      forever begin
        @(posedge fabric_clk);
        check_stopped_outputs(when, 1'b1);
        if (ahb_hreadyout) break;
        if (ahb_hresp) first_error_cycle = 1'b1;
        guard++;
        if (guard >= 64) begin
          clock_stop_failure(4, $sformatf("%s %s: ahb_hreadyout held at 0 for 64 fabric cycles", access, when));
          return;
        end
      end
      if (!ahb_hresp)
        clock_stop_failure(4, $sformatf("%s %s ended OKAY", access, when));
      else if (!first_error_cycle)
        clock_stop_failure(4, $sformatf("%s %s: ERROR without its first cycle", access, when));
    end
  endtask

  // Power-up with core_rst_n low and core_clk not yet running
  // This meets the fault only from power-up values that the run does not choose, so at a zero
  // start it passes on any design. The core reset gets an edge because the simulator's reset
  // process is edge-triggered, where the flop is level-sensitive.
  task automatic check_power_up_without_core_clock();
    string when;
    int edges;
    when = "at power-up with core_clk stopped and core_rst_n low";
    clock_stop_failures = 0;
    clock_stop_seen = '0;
    core_clock_stopped = 1'b1;
    core_rst_n = 1'b1;
    #0.05;
    core_rst_n = 1'b0;
    #0.5;
    check_stopped_outputs(when, 1'b0);
    #20;
    fabric_rst_n = 1'b1;
    $display("raim_tb: core_clock_stop: fabric reset released %s", when);
    edges = 10 + $urandom_range(0, 20);
    for (int k = 0; k < edges; k++) begin
      @(posedge fabric_clk);
      check_stopped_outputs(when, k >= 3);
    end
    stopped_clock_transfers(when);
    if (clock_stop_failures > 0) fail_case("core_clock_stop", $sformatf("%0d checks failed %s", clock_stop_failures, when));
    $display("raim_tb: core_clock_stop: six transfers answered ERROR %s", when);
    core_clock_stopped = 1'b0;
  endtask

  // Stop core_clk with an enabled interrupt pending and a read line offered, then assert core_rst_n
  task automatic test_core_clock_stop();
    string when;
    real start;
    int edges;
    when = "in a core reset asserted after core_clk stopped";
    clock_stop_failures = 0;
    clock_stop_seen = '0;
    make_pool(8, 32'h00F1_0000, 1'b1);
    write_pool(8);
    wait_idle(5000.0, "writes before the core clock stops");
    start_rebuild(pool[0], pool[0], 4);
    wait_rebuild(5000.0, "one-line rebuild before the core clock stops");
    ahb_write(REG_IRQ_ENABLE, 32'h8);
    repeat (4) @(posedge fabric_clk);
    if (!ahb_irq) fail_case("core_clock_stop", "ahb_irq not set by the rebuild interrupt before the clock stops");
    ready_percent = 0;
    push_read(pool[1], EXPECT_CLEAN);
    start = $realtime;
    while (!cache_rd_valid) begin
      @(posedge core_clk);
      if ($realtime - start > 3000.0) fail_case("core_clock_stop", "no read line offered before the clock stops");
    end

    // Stop the clock low, then assert the reset
    // The transmit lanes are not checked while the clock is stopped, because the documents give
    // their words in a core reset only through the core clock.
    @(negedge core_clk);
    checking = 1'b0;
    core_clock_stopped = 1'b1;
    #(core_period_ns);
    $display("raim_tb: core_clock_stop: core_clk stopped at %0.3f ns with a read line offered and ahb_irq at 1", $realtime);
    core_rst_n = 1'b0;
    request_queue.delete();
    expect_queue.delete();
    write_queue.delete();
    writes_waiting = 0;
    write_beat = 0;
    read_beat = 0;
    #0.5;
    check_stopped_outputs(when, 1'b0);
    edges = 10 + $urandom_range(0, 20);
    for (int k = 0; k < edges; k++) begin
      @(posedge fabric_clk);
      check_stopped_outputs(when, k >= 3);
    end
    stopped_clock_transfers(when);
    if (clock_stop_failures > 0) fail_case("core_clock_stop", $sformatf("%0d checks failed %s", clock_stop_failures, when));
    $display("raim_tb: core_clock_stop: six transfers answered ERROR %s", when);

    // Restart the clock in reset, then release it
    core_clock_stopped = 1'b0;
    ready_percent = 100;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    last_progress_ns = $realtime;
    wait_trained(20000.0);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset without core_clk");
    expect_register(REG_MARK_FORCE, 32'h0, "MARK_FORCE after the core reset without core_clk");
    read_back_pool("read back after the core reset without core_clk");
    check_no_faults("after the core reset without core_clk");
    $display("raim_tb: core_clock_stop: link trained and lines read back after the reset");
  endtask

  // Wait for the downstream retraining that a transmit reset starts, and for the link to be up
  task automatic wait_tx_retraining(input string name, input int episodes [5], input string what);
    real start;
    start = $realtime;
    for (int c = 0; c < 5; c++)
      while (chip_align_episodes[c] == episodes[c]) begin
        #20;
        if ($realtime - start > 5000.0) fail_case(name, $sformatf("%s: chip %0d received no ALIGN within 5 us", what, c));
      end
    #100;
    wait_register(REG_STATUS, 32'h1F_0003, 32'h1, 10000.0, {name, ": ", what, ": link up"});
  endtask

  // Transmit resets shorter than the synchronizers
  // A short reset of one slice must give one downstream retraining, after which no chip sees a
  // cut slot, even on an idle link, and writes and reads work with nothing marked. The chips
  // take their upstream count from the downstream in every ALIGN slot, so a downstream that
  // slips during the retraining moves the count as the interface gives it.
  bit short_reset_watch;

  // Fail at the first cut or failed slot that a chip receives once the link is up again
  task automatic watch_downstream(input string what, input real released_ns);
    int cuts [5];
    int faults [5];
    for (int c = 0; c < 5; c++) begin
      cuts[c] = buffer_chip_pkg::chip_cut_slots[c];
      faults[c] = chip_fault_count(c);
    end
    while (short_reset_watch) begin
      #5;
      for (int c = 0; c < 5; c++)
        if (buffer_chip_pkg::chip_cut_slots[c] != cuts[c] || chip_fault_count(c) != faults[c])
          fail_case("tx_reset_short", $sformatf("%s: chip %0d received a cut slot %0.1f ns after the release, once the retraining had ended (%0d cut IDLE slots, %0d failed frames or slots)",
                                                what, c, $realtime - released_ns, buffer_chip_pkg::chip_cut_slots[c] - cuts[c],
                                                chip_fault_count(c) - faults[c]));
    end
  endtask

  task automatic test_tx_reset_short();
    real widths [8] = '{1.555, 0.8, 2.3, 5.1, 1.2, 3.1, 4.0, 1.555};
    int  slices [8];
    int  episodes [5];
    int  errors;
    int  slice;
    real released;
    logic [31:0] data;
    string what;

    slices[0] = 6;
    for (int k = 1; k < 8; k++) slices[k] = (6 + 3 * k + $urandom_range(0, 1)) % 8;
    make_pool(12, 32'h0061_0000, 1'b0);
    write_pool(12);
    wait_idle(20000.0, "writes before the short transmit resets");
    buffer_chip_pkg::up_boundary_words = '{2, 2, 2, 2, 2};
    buffer_chip_pkg::up_boundary_epoch++;

    for (int k = 0; k < 8; k++) begin
      slice = slices[k];
      what = $sformatf("transmit reset of slice %0d for %0.3f ns", slice, widths[k]);
      wait_idle(20000.0, {"tx_reset_short: traffic before the ", what});
      #(100.0 + real'($urandom_range(0, 40000)) / 1000.0);
      for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
      $display("raim_tb: tx_reset_short: %s on an idle link at %0.3f ns", what, $realtime);
      tx_rst_n[slice] = 1'b0;
      #(widths[k]);
      tx_rst_n[slice] = 1'b1;
      released = $realtime;
      wait_tx_retraining("tx_reset_short", episodes, what);
      ahb_write(REG_IRQ_STATUS, 32'h1F);
      start_clean_phase();
      errors = error_lines;
      short_reset_watch = 1'b1;
      fork
        watch_downstream(what, released);
      join_none

      // Wait idle, then write and read
      #600;
      traffic_on = 1'b1;
      traffic_write_percent = 40;
      traffic_delay_max = 4;
      traffic_read_mode = EXPECT_CLEAN_OR_ERROR;
      run_traffic(30);
      traffic_on = 1'b0;
      wait_idle(20000.0, {"tx_reset_short: traffic after the ", what});
      traffic_read_mode = EXPECT_CLEAN;
      if (error_lines != errors)
        fail_case("tx_reset_short", $sformatf("%s: %0d reads returned with cache_rd_error", what, error_lines - errors));
      read_back_pool({"tx_reset_short: read back after the ", what});
      short_reset_watch = 1'b0;
      #10;

      // Check the downstream stayed whole
      for (int c = 0; c < 5; c++)
        if (chip_align_episodes[c] != episodes[c] + 1)
          fail_case("tx_reset_short", $sformatf("%s: chip %0d received %0d downstream retrainings", what, c,
                                                chip_align_episodes[c] - episodes[c]));
      ahb_read(REG_STATUS, data);
      if (data[12:8] != 5'h0) fail_case("tx_reset_short", $sformatf("%s: STATUS.mark is %h after traffic", what, data[12:8]));
      end_clean_phase({"tx_reset_short: ", what});
      $display("raim_tb: tx_reset_short: %s: one retraining, no cut slot, %0d lines read clean", what, pool.size());
    end
  endtask

  // Transmit resets at skew by count 6
  // Channel 0 has no skew and channels 1 to 4 are six words later. Chip 0 starts its upstream
  // slots four words after it starts receiving a downstream slot, and chips 1 to 4 in that word.
  // After each transmit reset no lane may go down and every read must be correct.
  task automatic test_tx_reset_skew();
    real widths [4] = '{12.0, 18.7, 25.3, 32.0};
    int  saved_skew [40];
    int  episodes [5];
    int  slice;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    logic [31:0] data;
    logic [31:0] irq;
    string what;

    make_pool(8, 32'h0062_0000, 1'b0);
    write_pool(8);
    wait_idle(20000.0, "writes before the skewed transmit resets");

    // Set the skew and the chips' boundaries, and retrain the whole link on them
    for (int i = 0; i < 40; i++) begin
      saved_skew[i] = rx_skew_words[i];
      rx_skew_words[i] = i % 5 == 0 ? 0 : 6;
    end
    buffer_chip_pkg::up_boundary_words = '{4, 0, 0, 0, 0};
    buffer_chip_pkg::up_boundary_epoch++;
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_skew: training at skew by count 6");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("tx_reset_skew: training at skew by count 6");
    read_back_pool("tx_reset_skew: read back at skew by count 6");
    $display("raim_tb: tx_reset_skew: trained with channels 1 to 4 six words after channel 0");

    for (int k = 0; k < 4; k++) begin
      slice = $urandom_range(0, 7);
      what = $sformatf("transmit reset of slice %0d for %0.1f ns", slice, widths[k]);
      #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
      for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
      $display("raim_tb: tx_reset_skew: %s at %0.3f ns", what, $realtime);
      tx_rst_n[slice] = 1'b0;
      #(widths[k]);
      tx_rst_n[slice] = 1'b1;
      wait_tx_retraining("tx_reset_skew", episodes, what);
      #200;
      ahb_read(REG_LANE_DOWN_LO, down_lo);
      ahb_read(REG_LANE_DOWN_HI, down_hi);
      ahb_read(REG_STATUS, data);
      ahb_read(REG_IRQ_STATUS, irq);
      if ({down_hi[7:0], down_lo} != 40'h0 || data[12:8] != 5'h0 || irq[0])
        fail_case("tx_reset_skew", $sformatf("%s: LANE_DOWN %h, STATUS.mark %h, IRQ_STATUS %h", what,
                                             {down_hi[7:0], down_lo}, data[12:8], irq[4:0]));
      read_back_pool({"tx_reset_skew: read back after the ", what});
      check_no_faults({"tx_reset_skew: after the ", what});
    end

    // Restore the run's skew and shared upstream count
    buffer_chip_pkg::up_boundary_words = '{-1, -1, -1, -1, -1};
    for (int i = 0; i < 40; i++) rx_skew_words[i] = saved_skew[i];
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_skew: training at the run's skew");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_back_pool("tx_reset_skew: read back at the run's skew");
    check_no_faults("tx_reset_skew: at the run's skew");
    $display("raim_tb: tx_reset_skew: four transmit resets left the link whole at skew by count 6");
  endtask

  // Transmit resets on an idle link with permissive chips (Interface, Buffer chip behaviour)
  // Each chip keeps the line of every sequence number's last write command and stores into it a
  // slot that arrives with no WRITE slot due if two or more of its frames name K(WRITE, q). No
  // frame that the block sends does that, but a run of 0x0000 words, descrambled into the lanes'
  // PRBS23, often does, because the lane seeds differ only in bits 22:17.
  localparam int STRAY_RESETS = 4;
  localparam int STRAY_LINES = 40;

  task automatic test_tx_reset_write();
    logic [31:0] base;
    logic [575:0] stored [5][STRAY_LINES];
    int  episodes [5];
    int  slice;
    int  width;
    int  total;
    string what;
    string counts;

    // Write 40 lines, one write command for every sequence number, and retrain the idle link
    base = 32'h0063_0000;
    make_pool(STRAY_LINES, base, 1'b1);
    write_pool(STRAY_LINES);
    wait_idle(20000.0, "tx_reset_write: writes");
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_write: full retraining");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_back_pool("tx_reset_write: read back before the transmit resets");
    check_no_faults("tx_reset_write: before the transmit resets");

    // Keep what each chip holds, then let the chips take stray WRITE slots
    for (int c = 0; c < 5; c++) begin
      for (int k = 0; k < STRAY_LINES; k++) stored[c][k] = buffer_chip_pkg::chips[c].stored_line(pool[k]);
      buffer_chip_pkg::chip_stray_writes[c] = 0;
    end
    buffer_chip_pkg::permissive_writes = 1'b1;
    $display("raim_tb: tx_reset_write: %0d lines written, chips store stray WRITE slots from %0.3f ns", STRAY_LINES, $realtime);

    for (int k = 0; k < STRAY_RESETS; k++) begin
      slice = $urandom_range(0, 7);
      width = $urandom_range(300, 600);
      what = $sformatf("transmit reset of slice %0d for %0d ns", slice, width);
      #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
      for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
      tx_rst_n[slice] = 1'b0;
      #(real'(width));
      tx_rst_n[slice] = 1'b1;
      wait_tx_retraining("tx_reset_write", episodes, what);
      counts = "";
      for (int c = 0; c < 5; c++) counts = {counts, $sformatf(" %0d", buffer_chip_pkg::chip_stray_writes[c])};
      $display("raim_tb: tx_reset_write: %s, stray WRITE slots stored by chips 0 to 4:%s", what, counts);
    end
    buffer_chip_pkg::permissive_writes = 1'b0;

    // Check that no chip stored a slot and every line holds what was written
    total = 0;
    for (int c = 0; c < 5; c++) total += buffer_chip_pkg::chip_stray_writes[c];
    if (total != 0)
      fail($sformatf("tx_reset_write: %0d slots stored as WRITE slots by chips 0 to 4 (%s) in %0d transmit resets of an idle link",
                     total, counts.substr(1, counts.len() - 1), STRAY_RESETS));
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_back_pool("tx_reset_write: read back after the transmit resets");
    for (int c = 0; c < 5; c++)
      for (int k = 0; k < STRAY_LINES; k++)
        if (buffer_chip_pkg::chips[c].stored_line(pool[k]) != stored[c][k])
          fail($sformatf("tx_reset_write: chip %0d changed the stored codewords of line %h", c, pool[k]));
    check_no_faults("tx_reset_write: after the transmit resets");
    $display("raim_tb: tx_reset_write: %0d transmit resets left every line as written", STRAY_RESETS);
  endtask

  // Transmit reset longer than 1023 core cycles with the transmit clock stopped (Interface, Resets)
  // A slice whose tx_clk stopped for part of the reset, and so lost its word and slot position,
  // must retrain its downstream and then carry writes and reads clean with no lane down and
  // nothing marked.
  localparam real TX_LONG_RESET_NS = 1200.0;
  localparam real TX_LONG_STOP_NS = 603.0;

  task automatic test_tx_reset_long();
    int  episodes [5];
    int  errors;
    int  slice;
    string what;

    make_pool(12, 32'h0063_0000, 1'b0);
    write_pool(12);
    wait_idle(20000.0, "writes before the long transmit reset");
    slice = $urandom_range(0, 7);
    what = $sformatf("transmit reset of slice %0d for %0.0f ns with tx_clk stopped for %0.0f ns", slice,
                     TX_LONG_RESET_NS, TX_LONG_STOP_NS);

    // Stop the clock inside the reset
    #(100.0 + real'($urandom_range(0, 5000)) / 1000.0);
    for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
    $display("raim_tb: tx_reset_long: %s at %0.3f ns", what, $realtime);
    tx_rst_n[slice] = 1'b0;
    #100;
    tx_clock_stopped[slice] = 1'b1;
    #(TX_LONG_STOP_NS);
    tx_clock_stopped[slice] = 1'b0;
    #(TX_LONG_RESET_NS - TX_LONG_STOP_NS - 100.0);
    tx_rst_n[slice] = 1'b1;
    wait_tx_retraining("tx_reset_long", episodes, what);
    #200;
    ahb_write(REG_IRQ_STATUS, 32'h1F);

    // Write and read, then read every line back
    start_clean_phase();
    errors = error_lines;
    traffic_on = 1'b1;
    traffic_write_percent = 40;
    traffic_delay_max = 4;
    run_traffic(30);
    traffic_on = 1'b0;
    wait_idle(20000.0, {"tx_reset_long: traffic after the ", what});
    read_back_pool({"tx_reset_long: read back after the ", what});
    if (error_lines != errors)
      fail_case("tx_reset_long", $sformatf("%s: %0d reads returned with cache_rd_error", what, error_lines - errors));
    end_clean_phase({"tx_reset_long: after the ", what});
    $display("raim_tb: tx_reset_long: %s: downstream retrained, %0d lines read clean", what, pool.size());
  endtask

  // Elastic buffer depth of the design under test
  // A design built at another depth is run with +elastic_depth set to it, so that the tests
  // below place their skew against that depth
  function automatic int design_depth();
    int depth;
    if (!$value$plusargs("elastic_depth=%d", depth)) depth = ELASTIC_DEPTH;
    if (depth != 12 && depth != 16 && depth != 20 && depth != 24) fail($sformatf("+elastic_depth=%0d is not a depth of the design", depth));
    return depth;
  endfunction

  // Check every chip's stored codewords of the pool's lines against the data written to them
  task automatic check_stored_pool(input string name, input string what);
    logic [575:0] stored;
    logic [2047:0] value;
    logic [31:0] first;
    int differ;
    int frames;
    int lines;
    for (int c = 0; c < 5; c++) begin
      frames = 0;
      lines = 0;
      first = '0;
      foreach (pool[k]) begin
        stored = buffer_chip_pkg::chips[c].stored_line(pool[k]);
        value = reference_line(pool[k]);
        differ = 0;
        for (int s = 0; s < 8; s++)
          if (stored[72*s +: 72] != encode(lane_word(value, c, s))) differ++;
        if (differ > 0 && lines == 0) first = pool[k];
        if (differ > 0) lines++;
        frames += differ;
      end
      if (frames > 0)
        fail_case(name, $sformatf("%s: chip %0d holds %0d codewords in %0d lines that differ from the data written, first in line %h",
                                  what, c, frames, lines, first));
    end
    $display("raim_tb: %s: every chip holds the %0d lines as written %s", name, pool.size(), what);
  endtask

  // Core resets and transmit resets of several slices with permissive chips (Interface, Resets)
  // The lines of every sequence number's last write command are written, and the chips store any
  // slot in which two or more frames name K(WRITE, q), keeping those lines through each flush.
  // Nothing that the block sends in a core reset or in a transmit reset of two to eight slices may
  // be stored, so every chip must hold each line exactly as written and read back clean.
  localparam int RESET_WRITE_LINES = 40;
  localparam int RESET_WRITE_CORE = 12;
  localparam int RESET_WRITE_TX = 6;

  function automatic int stray_total();
    int total;
    total = 0;
    for (int c = 0; c < 5; c++) total += buffer_chip_pkg::chip_stray_writes[c];
    return total;
  endfunction

  function automatic string stray_counts();
    string counts;
    counts = "";
    for (int c = 0; c < 5; c++) counts = {counts, $sformatf(" %0d", buffer_chip_pkg::chip_stray_writes[c])};
    return counts;
  endfunction

  task automatic test_reset_write();
    int  width;
    int  count;
    int  swap;
    int  pick;
    int  slices [8];
    int  episodes [5];
    int  stored_before;
    int  storing;
    bit [7:0] mask;
    string what;
    string names;

    // Write one line for every sequence number and check what the chips hold
    make_pool(RESET_WRITE_LINES, 32'h0064_0000, 1'b1);
    write_pool(RESET_WRITE_LINES);
    wait_idle(20000.0, "reset_write: writes");
    read_back_pool("reset_write: read back before the resets");
    check_no_faults("reset_write: before the resets");
    check_stored_pool("reset_write", "before the resets");

    // Let the chips store stray WRITE slots
    for (int c = 0; c < 5; c++) buffer_chip_pkg::chip_stray_writes[c] = 0;
    buffer_chip_pkg::permissive_writes = 1'b1;
    buffer_chip_pkg::permissive_keep_lines = 1'b1;
    storing = 0;
    $display("raim_tb: reset_write: %0d lines written, chips store stray WRITE slots from %0.3f ns", RESET_WRITE_LINES, $realtime);

    // Reset the core of the idle link
    for (int k = 0; k < RESET_WRITE_CORE; k++) begin
      width = $urandom_range(50, 500);
      what = $sformatf("core reset %0d for %0d ns", k + 1, width);
      #(200.0 + real'($urandom_range(0, 5000)) / 1000.0);
      stored_before = stray_total();
      core_rst_n = 1'b0;
      #(real'(width));
      for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
      ready_needs_flush = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      last_progress_ns = $realtime;
      wait_trained(20000.0);
      if (stray_total() != stored_before) storing++;
      $display("raim_tb: reset_write: %s, stray WRITE slots stored by chips 0 to 4:%s", what, stray_counts());
    end

    // Reset every slice, then two to seven, in turn
    for (int k = 0; k < RESET_WRITE_TX; k++) begin
      for (int s = 0; s < 8; s++) slices[s] = s;
      for (int s = 7; s > 0; s--) begin
        pick = $urandom_range(0, s);
        swap = slices[s];
        slices[s] = slices[pick];
        slices[pick] = swap;
      end
      count = k % 2 == 0 ? 8 : $urandom_range(2, 7);
      mask = '0;
      names = "";
      for (int s = 0; s < 8; s++) begin
        if (s < count) mask[slices[s]] = 1'b1;
        if (s < count) names = {names, $sformatf(" %0d", slices[s])};
      end
      width = $urandom_range(200, 800);
      what = $sformatf("transmit reset of slices%s for %0d ns", names, width);
      #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
      stored_before = stray_total();
      for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
      tx_rst_n = tx_rst_n & ~mask;
      #(real'(width));
      tx_rst_n = tx_rst_n | mask;
      wait_tx_retraining("reset_write", episodes, what);
      if (stray_total() != stored_before) storing++;
      $display("raim_tb: reset_write: %s, stray WRITE slots stored by chips 0 to 4:%s", what, stray_counts());
    end
    buffer_chip_pkg::permissive_writes = 1'b0;
    buffer_chip_pkg::permissive_keep_lines = 1'b0;

    // Check the chips' memory, then read every line back
    if (stray_total() != 0)
      fail_case("reset_write", $sformatf("%0d slots stored as WRITE slots over written lines by chips 0 to 4 (%s) in %0d of %0d resets",
                                         stray_total(), stray_counts().substr(1, stray_counts().len() - 1), storing,
                                         RESET_WRITE_CORE + RESET_WRITE_TX));
    check_stored_pool("reset_write", "after the resets");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    start_clean_phase();
    read_back_pool("reset_write: read back after the resets");
    end_clean_phase("reset_write: read back after the resets");
    $display("raim_tb: reset_write: %0d core resets and %0d transmit resets of several slices left every line as written",
             RESET_WRITE_CORE, RESET_WRITE_TX);
  endtask

  // Runs of 0x0000 words on downstream lanes outside transmit reset (Interface, Resets)
  // The lanes of a slice that is not in transmit reset carry valid frames throughout, and no
  // scrambled frame holds five 0x0000 words. A slice is exempt from its reset's assertion until
  // the link is up again.
  bit       zero_run_check = 1'b0;
  bit       zero_run_seen = 1'b0;
  bit [7:0] zero_run_exempt = '0;
  string    zero_run_what = "";

  for (genvar s = 0; s < 8; s++) begin : gen_zero_run
    int run [5] = '{default: 0};
    int lane;
    // Wait for the check rather than wake at every edge, which would slow every run
    initial forever begin
      wait (zero_run_check);
      @(negedge tx_clk[s]);
      for (int c = 0; c < 5; c++) begin
        lane = 5 * s + c;
        if (phy_tx_data[16*lane +: 16] == 16'h0000) run[c]++;
        else run[c] = 0;
        if (!zero_run_seen && !zero_run_exempt[s] && tx_rst_n[s] && core_rst_n && run[c] == 5) begin
          zero_run_seen = 1'b1;
          fail($sformatf("%s: lane %0d of slice %0d, not in transmit reset, sent five 0x0000 words", zero_run_what, lane, s));
        end
      end
    end
  end

  // Long transmit resets with every clock running (Interface, Resets)
  // A transmit reset of any length must give one downstream retraining and then a whole
  // downstream for good. Each reset is watched for 1200 core cycles once the link is up: six on
  // an idle link, one with reads and writes streaming, and one with the slice's tx_clk stopped
  // inside it, followed by a short reset of another slice. Every lane must keep its slot grid
  // through the resets with the clock running. A last reset, shorter than 1023 core cycles,
  // stops tx_clk inside it as well.
  localparam int TX_LENGTHS_RESETS = 6;
  localparam int TX_LENGTHS_WATCH_CYCLES = 1200;

  int tx_lengths_episodes [5];
  int tx_lengths_cuts [5];
  int tx_lengths_faults [5];

  // Reset one slice, stopping its tx_clk inside the reset for stop_ns if that is not 0
  task automatic tx_lengths_reset(input int slice, input real width_ns, input real stop_ns, input string what,
                                  output real released_ns);
    for (int c = 0; c < 5; c++) tx_lengths_episodes[c] = chip_align_episodes[c];
    zero_run_what = what;
    zero_run_exempt[slice] = 1'b1;
    $display("raim_tb: tx_reset_lengths: %s at %0.3f ns", what, $realtime);
    tx_rst_n[slice] = 1'b0;
    if (stop_ns > 0.0) begin
      #100;
      tx_clock_stopped[slice] = 1'b1;
      #(stop_ns);
      tx_clock_stopped[slice] = 1'b0;
      #(width_ns - stop_ns - 100.0);
    end else begin
      #(width_ns);
    end
    tx_rst_n[slice] = 1'b1;
    released_ns = $realtime;
    wait_tx_retraining("tx_reset_lengths", tx_lengths_episodes, what);
    zero_run_exempt = '0;
    zero_run_what = {"after the ", what};
    for (int c = 0; c < 5; c++) begin
      tx_lengths_cuts[c] = buffer_chip_pkg::chip_cut_slots[c];
      tx_lengths_faults[c] = chip_fault_count(c);
    end
  endtask

  // Watch the downstream until the end of the window, then check the link
  task automatic tx_lengths_watch(input string what, input real released_ns);
    logic [31:0] data;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    real end_ns;
    end_ns = $realtime + real'(TX_LENGTHS_WATCH_CYCLES) * core_period_ns;
    while ($realtime < end_ns) begin
      #5;
      for (int c = 0; c < 5; c++)
        if (buffer_chip_pkg::chip_cut_slots[c] != tx_lengths_cuts[c] || chip_fault_count(c) != tx_lengths_faults[c])
          fail_case("tx_reset_lengths", $sformatf("%s: chip %0d received a cut or failed slot %0.0f core cycles after the release, once the link was up (%0d cut slots, %0d failed frames or slots)",
                                                  what, c, ($realtime - released_ns) / core_period_ns,
                                                  buffer_chip_pkg::chip_cut_slots[c] - tx_lengths_cuts[c],
                                                  chip_fault_count(c) - tx_lengths_faults[c]));
    end
    for (int c = 0; c < 5; c++)
      if (chip_align_episodes[c] != tx_lengths_episodes[c] + 1)
        fail_case("tx_reset_lengths", $sformatf("%s: chip %0d received %0d downstream retrainings", what, c,
                                                chip_align_episodes[c] - tx_lengths_episodes[c]));
    ahb_read(REG_STATUS, data);
    ahb_read(REG_LANE_DOWN_LO, down_lo);
    ahb_read(REG_LANE_DOWN_HI, down_hi);
    if (data[1:0] != 2'b01 || data[12:8] != 5'h0 || {down_hi[7:0], down_lo} != 40'h0)
      fail_case("tx_reset_lengths", $sformatf("%s: STATUS %h, LANE_DOWN %h", what, data, {down_hi[7:0], down_lo}));
    $display("raim_tb: tx_reset_lengths: %s: one retraining and a whole downstream for %0d core cycles after it",
             what, TX_LENGTHS_WATCH_CYCLES);
  endtask

  task automatic test_tx_reset_lengths();
    int  saved_skew [40];
    int  low_lane;
    int  high_lane;
    int  slice;
    int  other;
    int  errors;
    real width;
    real stop;
    real released;
    string what;

    make_pool(16, 32'h0065_0000, 1'b0);
    write_pool(16);
    wait_idle(20000.0, "tx_reset_lengths: writes");

    // Train at two words of skew
    low_lane = $urandom_range(0, 39);
    high_lane = (low_lane + 5 * $urandom_range(1, 7) + $urandom_range(1, 4)) % 40;
    for (int i = 0; i < 40; i++) begin
      saved_skew[i] = rx_skew_words[i];
      rx_skew_words[i] = $urandom_range(0, 2);
    end
    rx_skew_words[low_lane] = 0;
    rx_skew_words[high_lane] = 2;
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_lengths: training at two words of skew");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_back_pool("tx_reset_lengths: read back at two words of skew");
    check_no_faults("tx_reset_lengths: training at two words of skew");
    zero_run_check = 1'b1;
    tx_grid_check = 1'b1;
    $display("raim_tb: tx_reset_lengths: trained with lane %0d two words after lane %0d, design depth %0d",
             high_lane, low_lane, design_depth());

    // Reset one slice of the idle link at a time
    for (int k = 0; k < TX_LENGTHS_RESETS; k++) begin
      slice = $urandom_range(0, 7);
      width = real'($urandom_range(1000000, 2000000)) / 1000.0;
      what = $sformatf("transmit reset of slice %0d for %0.3f ns on an idle link", slice, width);
      #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
      tx_lengths_reset(slice, width, 0.0, what, released);
      tx_lengths_watch(what, released);
    end

    // Reset one slice with reads and writes streaming
    errors = error_lines;
    traffic_write_percent = 40;
    traffic_delay_max = 4;
    traffic_read_mode = EXPECT_CLEAN_OR_ERROR;
    traffic_background();
    slice = $urandom_range(0, 7);
    width = real'($urandom_range(1000000, 2000000)) / 1000.0;
    what = $sformatf("transmit reset of slice %0d for %0.3f ns with reads and writes streaming", slice, width);
    #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
    tx_lengths_reset(slice, width, 0.0, what, released);
    tx_lengths_watch(what, released);
    stop_traffic();
    wait_idle(20000.0, {"tx_reset_lengths: traffic through the ", what});
    traffic_read_mode = EXPECT_CLEAN;
    if (error_lines != errors)
      fail_case("tx_reset_lengths", $sformatf("%s: %0d reads returned with cache_rd_error", what, error_lines - errors));
    read_back_pool({"tx_reset_lengths: read back after the ", what});

    end_tx_grid_check("through transmit resets of 1 to 2 us with every clock running");

    // Stop tx_clk inside a long reset, then reset another slice briefly
    slice = $urandom_range(0, 7);
    width = real'($urandom_range(1000000, 2000000)) / 1000.0;
    stop = real'($urandom_range(100, 600));
    what = $sformatf("transmit reset of slice %0d for %0.3f ns with tx_clk stopped for %0.0f ns", slice, width, stop);
    #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
    tx_lengths_reset(slice, width, stop, what, released);
    tx_lengths_watch(what, released);
    other = (slice + $urandom_range(1, 7)) % 8;
    width = real'($urandom_range(12000, 112000)) / 1000.0;
    what = $sformatf("transmit reset of slice %0d for %0.3f ns after the clock stop of slice %0d", other, width, slice);
    #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
    tx_lengths_reset(other, width, 0.0, what, released);
    tx_lengths_watch(what, released);
    read_back_pool({"tx_reset_lengths: read back after the ", what});

    // Stop tx_clk inside a reset shorter than 1023 core cycles
    slice = $urandom_range(0, 7);
    width = real'($urandom_range(400000, 800000)) / 1000.0;
    stop = real'($urandom_range(100, int'(width) - 250));
    what = $sformatf("transmit reset of slice %0d for %0.3f ns with tx_clk stopped for %0.0f ns", slice, width, stop);
    #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
    tx_lengths_reset(slice, width, stop, what, released);
    tx_lengths_watch(what, released);
    read_back_pool({"tx_reset_lengths: read back after the ", what});
    zero_run_check = 1'b0;

    // Restore the run's skew
    for (int i = 0; i < 40; i++) rx_skew_words[i] = saved_skew[i];
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_lengths: training at the run's skew");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("tx_reset_lengths: at the run's skew");
    $display("raim_tb: tx_reset_lengths: %0d transmit resets of up to 2 us gave one retraining and a whole downstream each",
             TX_LENGTHS_RESETS + 4);
  endtask

  // Long transmit resets at skew by count ELASTIC_DEPTH - 6 (Interface, Resets and Training)
  // Channel 0 has no skew and channels 1 to 4 are ELASTIC_DEPTH - 6 words later, within the
  // tolerance. Chip 0 starts its upstream slots four words after it starts receiving a downstream
  // slot, and chips 1 to 4 in that word. Each transmit reset of one slice lasts 1.1 to 1.5 us, and
  // every second one stops the slice's tx_clk inside it. No lane may go down after any of them.
  localparam int SKEW_LONG_RESETS = 6;

  task automatic test_tx_reset_skew_long();
    int  saved_skew [40];
    int  episodes [5];
    int  skew;
    int  slice;
    int  width;
    int  stop;
    int  offset;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    logic [31:0] data;
    logic [31:0] irq;
    string what;

    skew = design_depth() - 6;
    make_pool(8, 32'h0066_0000, 1'b0);
    write_pool(8);
    wait_idle(20000.0, "tx_reset_skew_long: writes");

    // Set the skew and the chips' boundaries, and retrain the whole link on them
    for (int i = 0; i < 40; i++) begin
      saved_skew[i] = rx_skew_words[i];
      rx_skew_words[i] = i % 5 == 0 ? 0 : skew;
    end
    buffer_chip_pkg::up_boundary_words = '{4, 0, 0, 0, 0};
    buffer_chip_pkg::up_boundary_epoch++;
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_skew_long: training at skew by count");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("tx_reset_skew_long: training at skew by count");
    read_back_pool("tx_reset_skew_long: read back at skew by count");
    $display("raim_tb: tx_reset_skew_long: trained with channels 1 to 4 %0d words after channel 0 at depth %0d", skew, skew + 6);

    for (int k = 0; k < SKEW_LONG_RESETS; k++) begin
      slice = $urandom_range(0, 7);
      width = $urandom_range(1100, 1500);
      stop = k % 2 == 1 ? $urandom_range(100, 600) : 0;
      offset = $urandom_range(50, width - stop - 50);
      what = stop > 0 ? $sformatf("transmit reset of slice %0d for %0d ns with tx_clk stopped for %0d ns", slice, width, stop)
                      : $sformatf("transmit reset of slice %0d for %0d ns", slice, width);
      #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
      for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
      $display("raim_tb: tx_reset_skew_long: %s at %0.3f ns", what, $realtime);
      tx_rst_n[slice] = 1'b0;
      if (stop > 0) begin
        #(real'(offset));
        tx_clock_stopped[slice] = 1'b1;
        #(real'(stop));
        tx_clock_stopped[slice] = 1'b0;
        #(real'(width - stop - offset));
      end else begin
        #(real'(width));
      end
      tx_rst_n[slice] = 1'b1;
      wait_tx_retraining("tx_reset_skew_long", episodes, what);
      #200;
      ahb_read(REG_LANE_DOWN_LO, down_lo);
      ahb_read(REG_LANE_DOWN_HI, down_hi);
      ahb_read(REG_STATUS, data);
      ahb_read(REG_IRQ_STATUS, irq);
      if ({down_hi[7:0], down_lo} != 40'h0 || irq[0])
        fail_case("tx_reset_skew_long", $sformatf("%s: lanes within the tolerated skew went down: LANE_DOWN %h, STATUS.mark %h, IRQ_STATUS %h",
                                                  what, {down_hi[7:0], down_lo}, data[12:8], irq[4:0]));
      if (data[12:8] != 5'h0)
        fail_case("tx_reset_skew_long", $sformatf("%s: link not whole with no lane down: STATUS.mark %h, IRQ_STATUS %h",
                                                  what, data[12:8], irq[4:0]));
      read_back_pool({"tx_reset_skew_long: read back after the ", what});
      check_no_faults({"tx_reset_skew_long: after the ", what});
      $display("raim_tb: tx_reset_skew_long: %s: no lane down, lines read clean", what);
    end

    // Restore the run's skew and shared upstream count
    buffer_chip_pkg::up_boundary_words = '{-1, -1, -1, -1, -1};
    for (int i = 0; i < 40; i++) rx_skew_words[i] = saved_skew[i];
    ahb_write(REG_CTRL, CTRL_RESET | 32'h1);
    #200;
    wait_register(REG_STATUS, 32'h1F_1F03, 32'h1, 10000.0, "tx_reset_skew_long: training at the run's skew");
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    read_back_pool("tx_reset_skew_long: read back at the run's skew");
    check_no_faults("tx_reset_skew_long: at the run's skew");
    $display("raim_tb: tx_reset_skew_long: %0d transmit resets of 1.1 to 1.5 us left the link whole at skew by count %0d",
             SKEW_LONG_RESETS, skew);
  endtask

  // ALIGN frames of a training on every downstream lane (Interface, Training and Resets)
  // Every lane must begin the training's ALIGN frames in one slot and then carry them back to
  // back, each five words after the last with the next count, until the training ends. A FIFO
  // that waits for a later slot starts late, and the FIFOs that run dry while the slots stall
  // behind it carry other frames between two ALIGN frames. The lanes are read by the chips' rule
  // for finding ALIGN.
  localparam real SLOT_NS = 5.0;

  bit    align_watch = 1'b0;
  real   align_first_ns [40];
  int    align_first_count [40];
  int    align_last_count [40];
  int    align_frames [40];
  int    align_breaks [40];
  real   align_break_ns [40];
  string align_break_text [40];

  for (genvar s = 0; s < 8; s++) begin : gen_align_watch
    longint      words;
    longint      last_word [5];
    logic [15:0] history [5][3];
    logic [15:0] word;
    int          lane;
    // Wait for the watch rather than wake at every edge, which would slow every run
    initial forever begin
      wait (align_watch);
      words = 0;
      for (int c = 0; c < 5; c++)
        for (int k = 0; k < 3; k++) history[c][k] = '0;
      while (align_watch) begin
        @(negedge tx_clk[s]);
        words++;
        for (int c = 0; c < 5; c++) begin
          lane = 5 * s + c;
          word = phy_tx_data[16*lane +: 16];
          if (history[c][2] == ALIGN_MARK && history[c][1] == ALIGN_MARK && word == ~history[c][0]) begin
            if (align_frames[lane] == 0) begin
              align_first_ns[lane] = $realtime;
              align_first_count[lane] = int'(history[c][0]);
            end else if (words - last_word[c] != 5 || history[c][0] != 16'(align_last_count[lane] + 1)) begin
              if (align_breaks[lane] == 0) begin
                align_break_ns[lane] = $realtime;
                align_break_text[lane] = $sformatf("count %0d at %0.1f ns followed count %0d after %0d words", history[c][0],
                                                   $realtime, align_last_count[lane], words - last_word[c]);
              end
              align_breaks[lane]++;
            end
            align_frames[lane]++;
            align_last_count[lane] = int'(history[c][0]);
            last_word[c] = words;
          end
          history[c][2] = history[c][1];
          history[c][1] = history[c][0];
          history[c][0] = word;
        end
      end
    end
  end

  task automatic start_align_watch();
    for (int i = 0; i < 40; i++) begin
      align_first_ns[i] = 0.0;
      align_first_count[i] = -1;
      align_last_count[i] = -1;
      align_frames[i] = 0;
      align_breaks[i] = 0;
      align_break_ns[i] = 0.0;
      align_break_text[i] = "";
    end
    align_watch = 1'b1;
  endtask

  // Name a set of lanes, by whole slices where it can
  function automatic string lane_names(bit [39:0] lanes);
    string slices;
    string others;
    slices = "";
    others = "";
    for (int s = 0; s < 8; s++) begin
      if (lanes[5*s +: 5] == 5'h1F) slices = {slices, $sformatf(" %0d", s)};
      else for (int c = 0; c < 5; c++) if (lanes[5*s + c]) others = {others, $sformatf(" %0d", 5*s + c)};
    end
    if (slices != "" && others != "") return {"the lanes of slices", slices, " and lanes", others};
    if (slices != "") return {"the lanes of slices", slices};
    return {"lanes", others};
  endfunction

  // Stop the watch and return how the lanes missed one slot, or an empty string
  function automatic string end_align_watch(output string summary);
    string miss;
    bit [39:0] silent;
    bit [39:0] late;
    bit [39:0] broken_lanes;
    int first;
    int last;
    int broken;
    int low;
    int high;
    align_watch = 1'b0;
    miss = "";
    first = -1;
    last = -1;
    broken = -1;
    silent = '0;
    late = '0;
    broken_lanes = '0;
    for (int i = 0; i < 40; i++) begin
      if (align_frames[i] == 0) begin
        silent[i] = 1'b1;
        continue;
      end
      if (first < 0 || align_first_ns[i] < align_first_ns[first]) first = i;
      if (last < 0 || align_first_ns[i] > align_first_ns[last]) last = i;
      if (align_breaks[i] > 0) broken_lanes[i] = 1'b1;
      if (align_breaks[i] > 0 && (broken < 0 || align_break_ns[i] < align_break_ns[broken])) broken = i;
    end
    if (silent != '0) miss = {miss, "; no ALIGN frame on ", lane_names(silent)};
    if (first < 0) begin
      summary = "no ALIGN frame on any lane";
      return miss.substr(2, miss.len() - 1);
    end

    // Start in one slot
    for (int i = 0; i < 40; i++)
      if (align_frames[i] > 0 && align_first_ns[i] - align_first_ns[first] >= SLOT_NS) late[i] = 1'b1;
    if (late != '0)
      miss = {miss, $sformatf("; %s began ALIGN up to %0.1f ns after lane %0d, more than a slot (lane %0d with count %0d at %0.1f ns, lane %0d with count %0d)",
                              lane_names(late), align_first_ns[last] - align_first_ns[first], first, last,
                              align_first_count[last], align_first_ns[last], first, align_first_count[first])};
    low = align_first_count[first];
    high = align_first_count[first];
    for (int i = 0; i < 40; i++) begin
      if (align_frames[i] == 0) continue;
      if (align_first_count[i] < low) low = align_first_count[i];
      if (align_first_count[i] > high) high = align_first_count[i];
    end
    if (low != high) miss = {miss, $sformatf("; the first ALIGN counts run from %0d to %0d", low, high)};

    // ALIGN back to back until one last count
    if (broken >= 0)
      miss = {miss, $sformatf("; other frames between ALIGN frames on %s (first on lane %0d: %s)", lane_names(broken_lanes), broken,
                              align_break_text[broken])};
    low = align_last_count[first];
    high = align_last_count[first];
    for (int i = 0; i < 40; i++) begin
      if (align_frames[i] == 0) continue;
      if (align_last_count[i] < low) low = align_last_count[i];
      if (align_last_count[i] > high) high = align_last_count[i];
    end
    if (low != high) miss = {miss, $sformatf("; the last ALIGN counts run from %0d to %0d", low, high)};
    low = align_frames[first];
    high = align_frames[first];
    for (int i = 0; i < 40; i++) begin
      if (align_frames[i] < low) low = align_frames[i];
      if (align_frames[i] > high) high = align_frames[i];
    end
    summary = $sformatf("ALIGN count %0d began within %0.1f ns on every lane, %0d to %0d frames a lane",
                        align_first_count[first], align_first_ns[last] - align_first_ns[first], low, high);
    if (miss == "") return "";
    return miss.substr(2, miss.len() - 1);
  endfunction

  // Report the lanes of a training still watched when a run stops
  final begin
    string miss;
    string summary;
    if (align_watch) begin
      miss = end_align_watch(summary);
      $display("raim_tb: ALIGN frames of the training watched at the stop: %s", miss == "" ? summary : miss);
    end
  end

  // Read the interrupt status and lane state of a link just trained, and describe any fault
  task automatic training_faults(input bit lane_irq, output string faults);
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_STATUS, irq);
    ahb_read(REG_LANE_DOWN_LO, down_lo);
    ahb_read(REG_LANE_DOWN_HI, down_hi);
    faults = "";
    if (status[1] || irq[2]) faults = {faults, $sformatf("; the training failed and was retried (STATUS %h, IRQ_STATUS %h)", status, irq[4:0])};
    if (lane_irq && irq[0]) faults = {faults, $sformatf("; IRQ_STATUS.lane_down is set (IRQ_STATUS %h)", irq[4:0])};
    if ({down_hi[7:0], down_lo} != 40'h0 || status[12:8] != 5'h0)
      faults = {faults, $sformatf("; LANE_DOWN %h, STATUS.mark %h", {down_hi[7:0], down_lo}, status[12:8])};
    if (faults != "") faults = faults.substr(2, faults.len() - 1);
  endtask

  // Report a training, and stop at the first that missed
  // A stalled training leaves the chips' upstream count ahead of the downstream, and the chip
  // models would stop the run at the next reset with a message that hides the cause.
  task automatic note_training(input string name, input string what, input int trainings, input string miss,
                               input string summary);
    if (miss != "") fail_case(name, $sformatf("%s, one of %0d: %s", what, trainings, miss));
    $display("raim_tb: %s: %s: %s", name, what, summary);
  endtask

  // Drop what the cache side waits for when the core reset asserts
  task automatic drop_cache_queues();
    request_queue.delete();
    expect_queue.delete();
    write_queue.delete();
    writes_waiting = 0;
    write_beat = 0;
    read_beat = 0;
  endtask

  task automatic release_core_reset();
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    core_rst_n = 1'b1;
    last_progress_ns = $realtime;
  endtask

  // Power-up with every clock running (Interface and Integration notes, Resets)
  // Every reset is asserted at once for 20 to 40 core cycles and released in a random order, 0 to
  // 3 ns apart, core_rst_n ahead of the transmit resets, which are released together. The lane
  // resets are released a slice's five lanes at a time, so that the last one still comes well
  // ahead of the training's target slot. The first training must pass with every lane beginning
  // ALIGN in one slot and no slot stall.
  localparam int POWER_UPS = 16;

  task automatic test_power_up_order();
    int  order [11];
    int  shuffled [11];
    int  pick;
    int  swap;
    int  core_at;
    int  tx_at;
    int  hold;
    bit  rx_early;
    real core_ns;
    real rx_last_ns;
    string names;
    string what;
    string miss;
    string faults;
    string summary;

    make_pool(16, 32'h0067_0000, 1'b0);
    write_pool(16);
    wait_idle(20000.0, "power_up_order: writes");
    for (int k = 0; k < POWER_UPS; k++) begin
      // Events 0 core, 1 fabric, 2 transmit, 3 to 10 the lane resets of slice 0 to 7
      for (int e = 0; e < 11; e++) order[e] = e;
      for (int e = 10; e > 0; e--) begin
        pick = $urandom_range(0, e);
        swap = order[e];
        order[e] = order[pick];
        order[pick] = swap;
      end
      foreach (order[e]) begin
        if (order[e] == 0) core_at = e;
        if (order[e] == 2) tx_at = e;
      end
      if (tx_at < core_at) begin
        order[tx_at] = 0;
        order[core_at] = 2;
      end

      // Release the lane resets first in every fourth power-up, so that the lane-down interrupt is checked
      if (k % 4 == 3) begin
        pick = 0;
        foreach (shuffled[e]) shuffled[e] = order[e];
        foreach (shuffled[e]) if (shuffled[e] >= 3) order[pick++] = shuffled[e];
        foreach (shuffled[e]) if (shuffled[e] < 3) order[pick++] = shuffled[e];
      end
      names = "";
      foreach (order[e]) names = {names, order[e] == 0 ? " core" : order[e] == 1 ? " fabric" : order[e] == 2 ? " tx"
                                                       : $sformatf(" rx%0d", order[e] - 3)};
      hold = $urandom_range(20, 40);
      what = $sformatf("power-up %0d (%0d core cycles, release order%s)", k + 1, hold, names);

      // Assert every reset at once
      #(200.0 + real'($urandom_range(0, 5000)) / 1000.0);
      $display("raim_tb: power_up_order: %s at %0.3f ns", what, $realtime);
      start_align_watch();
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      rx_rst_n = '0;
      tx_rst_n = '0;
      drop_cache_queues();
      repeat (hold) @(posedge core_clk);

      // Release in order
      rx_last_ns = 0.0;
      core_ns = 0.0;
      foreach (order[e]) begin
        #(real'($urandom_range(0, 3000)) / 1000.0);
        case (order[e])
          0: begin
            release_core_reset();
            core_ns = $realtime;
          end
          1: fabric_rst_n = 1'b1;
          2: tx_rst_n = '1;
          default: begin
            rx_rst_n[5 * (order[e] - 3) +: 5] = 5'h1F;
            rx_last_ns = $realtime;
          end
        endcase
      end
      wait_trained(20000.0);
      #50;

      // Check the lane-down interrupt only where every lane reset ended ahead of core_rst_n,
      // because a lane still in reset then is down by rule
      rx_early = rx_last_ns < core_ns;
      training_faults(rx_early, faults);
      miss = end_align_watch(summary);
      if (rx_early) summary = {summary, ", no lane-down interrupt"};
      if (faults != "") miss = miss == "" ? faults : {miss, "; ", faults};
      note_training("power_up_order", what, POWER_UPS, miss, summary);
    end
    read_back_pool("power_up_order: read back after the power-ups");
    check_no_faults("power_up_order: after the power-ups");
    $display("raim_tb: power_up_order: %0d power-ups trained at the first attempt with every lane in one slot", POWER_UPS);
  endtask

  // Core resets of an idle link with every clock running (Interface, Resets and Training)
  // The transmit FIFOs keep their slot timing through a core reset, while the framing's count
  // starts again at 0, so each FIFO waits for the slot that its count names. Every lane must still
  // begin the training's ALIGN frames in one slot, with no slot stall in the training.
  localparam int CORE_REPEATS = 12;

  task automatic test_core_reset_repeat();
    int  width;
    string what;
    string miss;
    string faults;
    string summary;

    make_pool(16, 32'h0068_0000, 1'b0);
    write_pool(16);
    wait_idle(20000.0, "core_reset_repeat: writes");
    tx_grid_through_core = 1'b1;
    tx_grid_check = 1'b1;
    for (int k = 0; k < CORE_REPEATS; k++) begin
      width = $urandom_range(50, 500);
      what = $sformatf("core reset %0d for %0d ns", k + 1, width);
      #(200.0 + real'($urandom_range(0, 5000)) / 1000.0);
      $display("raim_tb: core_reset_repeat: %s at %0.3f ns", what, $realtime);
      start_align_watch();
      core_rst_n = 1'b0;
      drop_cache_queues();
      #(real'(width));
      @(negedge core_clk);
      release_core_reset();
      wait_trained(20000.0);
      #50;
      training_faults(1'b1, faults);
      miss = end_align_watch(summary);
      if (faults != "") miss = miss == "" ? faults : {miss, "; ", faults};
      note_training("core_reset_repeat", what, CORE_REPEATS, miss, summary);
    end
    end_tx_grid_check("through the core resets");
    tx_grid_through_core = 1'b0;
    read_back_pool("core_reset_repeat: read back after the core resets");
    check_no_faults("core_reset_repeat: after the core resets");
    $display("raim_tb: core_reset_repeat: %0d core resets, each training with every lane in one slot", CORE_REPEATS);
  endtask

  // Core reset inside a transmit reset of slices 1, 2, 5 and 6 (Interface, Resets)
  // The core reset clears the slot timing of those slices only, and the other four keep theirs.
  // The training after must still begin ALIGN in one slot on all 40 lanes, with no slot stall.
  localparam int CORE_IN_TX_REPEATS = 8;
  localparam logic [7:0] CORE_IN_TX_SLICES = 8'b0110_0110;

  task automatic test_core_in_tx_reset();
    int  lead;
    int  width;
    int  trail;
    string what;
    string miss;
    string faults;
    string summary;

    make_pool(16, 32'h0069_0000, 1'b0);
    write_pool(16);
    wait_idle(20000.0, "core_in_tx_reset: writes");
    tx_grid_through_core = 1'b1;
    tx_grid_check = 1'b1;
    for (int k = 0; k < CORE_IN_TX_REPEATS; k++) begin
      lead = $urandom_range(20, 200);
      width = $urandom_range(50, 400);
      trail = $urandom_range(10, 200);
      what = $sformatf("core reset %0d for %0d ns, %0d ns into a transmit reset of slices 1 2 5 6 that ends %0d ns after it",
                       k + 1, width, lead, trail);
      #(200.0 + real'($urandom_range(0, 5000)) / 1000.0);
      $display("raim_tb: core_in_tx_reset: %s at %0.3f ns", what, $realtime);
      start_align_watch();
      tx_rst_n = tx_rst_n & ~CORE_IN_TX_SLICES;
      #(real'(lead) + real'($urandom_range(0, 1000)) / 1000.0);
      core_rst_n = 1'b0;
      drop_cache_queues();
      #(real'(width) + real'($urandom_range(0, 1000)) / 1000.0);
      release_core_reset();
      #(real'(trail) + real'($urandom_range(0, 1000)) / 1000.0);
      tx_rst_n = tx_rst_n | CORE_IN_TX_SLICES;
      wait_trained(20000.0);
      #50;
      training_faults(1'b1, faults);
      miss = end_align_watch(summary);
      if (faults != "") miss = miss == "" ? faults : {miss, "; ", faults};
      note_training("core_in_tx_reset", what, CORE_IN_TX_REPEATS, miss, summary);
    end
    end_tx_grid_check("through the resets, slices 1 2 5 6 from each first ALIGN frame after the core reset");
    tx_grid_through_core = 1'b0;
    read_back_pool("core_in_tx_reset: read back after the resets");
    check_no_faults("core_in_tx_reset: after the resets");
    $display("raim_tb: core_in_tx_reset: %0d trainings with every lane in one slot", CORE_IN_TX_REPEATS);
  endtask

  // Transmit reset of every slice with tx_clk of slice 4 stopped inside it (Interface, Resets)
  // Reads and writes stream through each reset. Slice 4 takes its slot timing again from its
  // restart ALIGN frame and the others keep theirs, so the downstream retraining must begin ALIGN
  // in one slot on all 40 lanes with no slot stall, and every line must read back as written.
  localparam int PARTIAL_STOP_RESETS = 4;
  localparam int PARTIAL_STOP_SLICE = 4;

  task automatic test_all_reset_partial_stop();
    int  episodes [5];
    int  errors;
    int  offset;
    int  stop;
    int  trail;
    string what;
    string miss;
    string faults;
    string summary;

    make_pool(32, 32'h006A_0000, 1'b0);
    write_pool(32);
    wait_idle(20000.0, "all_reset_partial_stop: writes");
    errors = error_lines;
    traffic_write_percent = 40;
    traffic_delay_max = 4;
    traffic_read_mode = EXPECT_CLEAN_OR_ERROR;
    traffic_background();
    tx_grid_retake[PARTIAL_STOP_SLICE] = 1'b1;
    tx_grid_check = 1'b1;
    for (int k = 0; k < PARTIAL_STOP_RESETS; k++) begin
      offset = $urandom_range(30, 300);
      stop = k == 0 ? 568 : $urandom_range(100, 600);
      trail = $urandom_range(12, 200);
      what = $sformatf("transmit reset %0d of every slice for %0d ns with tx_clk[%0d] stopped for %0d ns from %0d ns",
                       k + 1, offset + stop + trail, PARTIAL_STOP_SLICE, stop, offset);
      #(400.0 + real'($urandom_range(0, 5000)) / 1000.0);
      ahb_write(REG_IRQ_STATUS, 32'h1F);
      for (int c = 0; c < 5; c++) episodes[c] = chip_align_episodes[c];
      $display("raim_tb: all_reset_partial_stop: %s at %0.3f ns", what, $realtime);
      start_align_watch();
      tx_rst_n = '0;
      #(real'(offset));
      tx_clock_stopped[PARTIAL_STOP_SLICE] = 1'b1;
      #(real'(stop));
      tx_clock_stopped[PARTIAL_STOP_SLICE] = 1'b0;
      #(real'(trail));
      tx_rst_n = '1;
      wait_tx_retraining("all_reset_partial_stop", episodes, what);
      #50;
      training_faults(1'b1, faults);
      miss = end_align_watch(summary);
      if (faults != "") miss = miss == "" ? faults : {miss, "; ", faults};
      note_training("all_reset_partial_stop", what, PARTIAL_STOP_RESETS, miss, summary);
    end
    end_tx_grid_check($sformatf("through the resets, apart from slice %0d", PARTIAL_STOP_SLICE));
    tx_grid_retake = '0;
    stop_traffic();
    wait_idle(20000.0, "all_reset_partial_stop: traffic through the resets");
    traffic_read_mode = EXPECT_CLEAN;
    if (error_lines != errors)
      fail_case("all_reset_partial_stop", $sformatf("%0d reads through the resets returned with cache_rd_error", error_lines - errors));
    start_clean_phase();
    read_back_pool("all_reset_partial_stop: read back after the resets");
    end_clean_phase("all_reset_partial_stop: read back after the resets");
    $display("raim_tb: all_reset_partial_stop: %0d resets of every slice, each retraining with every lane in one slot, lines read clean",
             PARTIAL_STOP_RESETS);
  endtask

  // Core resets that overlap a transmit reset of every slice, with permissive chips (Interface, Resets)
  // Each slice's transmit reset asserts first, core_rst_n 20 to 200 ns later, and the transmit
  // resets are released 50 to 400 ns after that, ahead of core_rst_n. One line is written for
  // every sequence number first, and through each reset the chips keep those lines through the
  // flush and store any slot in which two or more frames name K(WRITE, q). After each reset no
  // chip may have stored such a slot, and every line must read back as written with nothing
  // erased.
  localparam int OVERLAP_LINES = 40;
  localparam int OVERLAP_RESETS = 6;

  task automatic test_reset_overlap_lines();
    int  lead;
    int  overlap;
    int  trail;
    string what;

    make_pool(OVERLAP_LINES, 32'h006B_0000, 1'b1);
    write_pool(OVERLAP_LINES);
    wait_idle(20000.0, "reset_overlap_lines: writes");
    read_back_pool("reset_overlap_lines: read back before the resets");
    check_no_faults("reset_overlap_lines: before the resets");
    check_stored_pool("reset_overlap_lines", "before the resets");

    for (int k = 0; k < OVERLAP_RESETS; k++) begin
      lead = $urandom_range(20, 200);
      overlap = $urandom_range(50, 400);
      trail = $urandom_range(10, 100);
      what = $sformatf("reset %0d of %0d (transmit resets of every slice, core_rst_n %0d ns later, transmit resets released %0d ns after that and core_rst_n %0d ns after them)",
                       k + 1, OVERLAP_RESETS, lead, overlap, trail);

      // Let the chips store stray WRITE slots through the reset
      for (int c = 0; c < 5; c++) buffer_chip_pkg::chip_stray_writes[c] = 0;
      buffer_chip_pkg::permissive_writes = 1'b1;
      buffer_chip_pkg::permissive_keep_lines = 1'b1;
      #(300.0 + real'($urandom_range(0, 5000)) / 1000.0);
      $display("raim_tb: reset_overlap_lines: %s at %0.3f ns", what, $realtime);
      tx_rst_n = '0;
      #(real'(lead) + real'($urandom_range(0, 1000)) / 1000.0);
      core_rst_n = 1'b0;
      drop_cache_queues();
      #(real'(overlap) + real'($urandom_range(0, 1000)) / 1000.0);
      tx_rst_n = '1;
      #(real'(trail) + real'($urandom_range(0, 1000)) / 1000.0);
      release_core_reset();
      wait_trained(20000.0);
      buffer_chip_pkg::permissive_writes = 1'b0;
      buffer_chip_pkg::permissive_keep_lines = 1'b0;

      // Check the chips' memory, then read every line back
      if (stray_total() != 0)
        fail_case("reset_overlap_lines", $sformatf("%s: %0d slots stored as WRITE slots over written lines by chips 0 to 4 (%s)",
                                                   what, stray_total(), stray_counts().substr(1, stray_counts().len() - 1)));
      check_stored_pool("reset_overlap_lines", $sformatf("after reset %0d", k + 1));
      start_clean_phase();
      read_back_pool({"reset_overlap_lines: read back after ", what});
      end_clean_phase({"reset_overlap_lines: read back after ", what});
      $display("raim_tb: reset_overlap_lines: reset %0d: no stray WRITE slot, %0d lines read back as written with nothing erased",
               k + 1, OVERLAP_LINES);
    end
    $display("raim_tb: reset_overlap_lines: %0d overlapping core and transmit resets left every line as written", OVERLAP_RESETS);
  endtask

  // Rebuild, late answers and whole-link retrainings

  // A lost answer to a sequencer read (Interface, Rebuild sequencer)
  // Chip 4 is brought in as a replaced chip and rebuilt over 40 lines, and every chip sends the
  // answer to the sequencer's read of one line as IDLE. No other channel is marked, so that read
  // ends by the answer timeout with nothing decoded. Chips 0 to 3 still hold the line, so it must
  // be read again and written back as it was, and every chip must then hold every line as written.
  localparam int REBUILD_IDLE_LINES = 40;

  // Compare a chip's stored codewords of a line with the codewords of its written data
  function automatic string stored_lanes_differ(int channel, logic [31:0] line);
    logic [575:0] stored;
    logic [2047:0] written;
    string lanes;
    stored = buffer_chip_pkg::chips[channel].stored_line(line);
    written = reference_line(line);
    lanes = "";
    for (int s = 0; s < 8; s++)
      if (stored[72*s +: 72] != encode(lane_word(written, channel, s))) lanes = {lanes, $sformatf(" %0d", s)};
    return lanes;
  endfunction

  task automatic test_rebuild_idle();
    logic [31:0] base;
    logic [31:0] lost_line;
    logic [31:0] data;
    answer_edit_t edit;
    memory_edit_t wipe;
    int idle_before [5];
    string lanes;
    string found;

    base = 32'h0014_0000;
    make_pool(REBUILD_IDLE_LINES, base, 1'b1);
    write_pool(REBUILD_IDLE_LINES);
    wait_idle(20000.0, "rebuild_idle: writes");
    $display("raim_tb: rebuild_idle: %0d lines written", REBUILD_IDLE_LINES);

    // Bring in chip 4 as a replaced chip
    ahb_write(REG_MARK_FORCE, 32'h10);
    wait_register(REG_STATUS, 32'h1F00, 32'h1000, 2000.0, "rebuild_idle: MARK_FORCE channel 4");
    wipe.wipe = 1'b1;
    wipe.line = '0;
    wipe.lane = 0;
    wipe.mask = '0;
    chip_edits[4].push_back(wipe);
    ahb_write(REG_CTRL, CTRL_RESET | (32'h1 << 12));
    wait_register(REG_STATUS, 32'h10_0000, 32'h10_0000, 1000.0, "rebuild_idle: channel 4 retraining");
    wait_register(REG_STATUS, 32'h1F_1F00, 32'h1000, 5000.0, "rebuild_idle: channel 4 retrained");

    // Lose the answer to the sequencer's read of one line on every channel
    lost_line = pool[$urandom_range(0, REBUILD_IDLE_LINES - 2)];
    for (int c = 0; c < 5; c++) idle_before[c] = chip_idle_answers[c];
    edit.line = lost_line;
    edit.delay = '0;
    edit.idle = 1'b1;
    answer_edits.push_back(edit);

    // Rebuild onto channel 4, then clear the software mark
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    start_rebuild(base, base + 32'(REBUILD_IDLE_LINES - 1), 4);
    ahb_write(REG_MARK_FORCE, 32'h0);
    $display("raim_tb: rebuild_idle: rebuild of lines %h to %h onto channel 4, the answer to the read of line %h sent as IDLE",
             base, base + 32'(REBUILD_IDLE_LINES - 1), lost_line);
    wait_rebuild(20000.0, "rebuild_idle: rebuild onto channel 4");

    // Check the input: one lost answer in every chip, and no other channel marked
    for (int c = 0; c < 5; c++)
      if (chip_idle_answers[c] - idle_before[c] != 1)
        fail($sformatf("rebuild_idle: chip %0d sent %0d answers as IDLE, expected 1", c, chip_idle_answers[c] - idle_before[c]));
    ahb_read(REG_IRQ_STATUS, data);
    if (data[0] || data[2] || data[4])
      fail($sformatf("rebuild_idle: IRQ_STATUS %h after the rebuild, so another channel may have been marked", data[4:0]));
    $display("raim_tb: rebuild_idle: rebuild done at %0.1f ns", $realtime);

    // Compare what every chip stored with the written lines
    foreach (pool[k]) begin
      found = "";
      for (int c = 0; c < 5; c++) begin
        lanes = stored_lanes_differ(c, pool[k]);
        if (lanes != "") found = {found, $sformatf(" chip %0d lanes%s,", c, lanes)};
      end
      if (found != "")
        fail($sformatf("rebuild_idle: line %h%s is stored other than written:%s", pool[k],
                       pool[k] == lost_line ? ", whose sequencer read lost its answer," : "", found.substr(0, found.len() - 2)));
    end

    // Read every line back
    read_back_pool("rebuild_idle: read back after the rebuild");
    check_no_faults("rebuild_idle: after the read back");
    $display("raim_tb: rebuild_idle: every chip holds the %0d lines as written, and every line reads back clean", REBUILD_IDLE_LINES);
  endtask

  // A late answer whose sequence number the next read takes (Interface, Read pipeline)
  // Read A takes sequence number 31 and is followed at once by 40 to 63 more reads, and every
  // chip holds A's answer back by 63 slots, with the answers behind it in order. A times out and
  // the read framed 32 reads after it takes number 31 again. A's answer must be dropped. A read
  // behind A may return with cache_rd_error, but no read may return another line's data, and the
  // reads framed once A's number is reused must return their lines clean. Where A's answer falls
  // against the reuse depends on the link's latency, so trials at 64 to 68 slots follow.
  localparam int REUSE_FIRST = 63;
  localparam int REUSE_LAST = 68;
  localparam logic [4:0] REUSE_SEQ = 5'd31;

  task automatic late_reuse_trial(input int delay);
    answer_edit_t edit;
    returned_line_t line;
    logic [31:0] first;
    logic [31:0] read_lines [$];
    int behind;
    int pad;
    int errors;
    string what;

    // Bring the next sequence number to 31, once a returned read shows the chips' count
    push_read(pool[63], EXPECT_CLEAN);
    wait_idle(5000.0, "late_reuse: read ahead of A");
    pad = int'(5'(REUSE_SEQ - buffer_chip_pkg::chips[0].expected_seq));
    for (int r = 0; r < pad; r++) push_read(pool[32 + r], EXPECT_CLEAN);
    wait_idle(5000.0, "late_reuse: reads ahead of A");
    for (int c = 0; c < 5; c++)
      if (buffer_chip_pkg::chips[c].expected_seq != REUSE_SEQ)
        fail($sformatf("late_reuse: chip %0d expects sequence number %0d next, not %0d", c,
                       buffer_chip_pkg::chips[c].expected_seq, REUSE_SEQ));

    // Read A with its answer held back, and the reads behind it
    first = pool[0];
    behind = $urandom_range(40, 63);
    what = $sformatf("A answered %0d slots late with %0d reads behind it", delay, behind);
    edit.line = first;
    edit.delay = 16'(delay);
    edit.idle = 1'b0;
    answer_edits.push_back(edit);
    captured.delete();
    capture_on = 1'b1;
    read_lines.push_back(first);
    for (int r = 1; r <= behind; r++) read_lines.push_back(pool[r]);
    foreach (read_lines[k]) push_read(read_lines[k], EXPECT_ANY);
    wait_idle(10000.0, {"late_reuse: ", what});
    capture_on = 1'b0;
    if (captured.size() != read_lines.size())
      fail($sformatf("late_reuse: %s: %0d lines captured for %0d reads", what, captured.size(), read_lines.size()));

    // Check that A timed out, then every read behind it
    if (!captured[0].error)
      fail($sformatf("late_reuse: %s: read A of line %h returned without cache_rd_error, so its answer was not late", what, first));
    errors = 0;
    for (int k = 1; k < read_lines.size(); k++) begin
      line = captured[k];
      if (line.data == reference_line(first))
        fail($sformatf("late_reuse: %s: read %0d behind A, of line %h, returned line %h of read A %s", what, k, read_lines[k],
                       first, line.error ? "with cache_rd_error" : "without cache_rd_error"));
      if (!line.error && line.data != reference_line(read_lines[k]))
        fail($sformatf("late_reuse: %s: read %0d behind A, of line %h, returned wrong data without cache_rd_error (%s)", what, k,
                       read_lines[k], differences(line.data, reference_line(read_lines[k]))));
      if (line.error && k >= 32)
        fail($sformatf("late_reuse: %s: read %0d behind A, of line %h, framed once A's sequence number was free again, returned with cache_rd_error",
                       what, k, read_lines[k]));
      if (line.error) errors++;
    end
    $display("raim_tb: late_reuse: %s: A timed out, %0d of the 31 reads framed before its number was reused returned with cache_rd_error, every read its own line",
             what, errors);
  endtask

  task automatic test_late_reuse();
    make_pool(64, 32'h00F7_0000, 1'b1);
    write_pool(64);
    wait_idle(20000.0, "late_reuse: writes");
    ready_percent = 100;
    for (int delay = REUSE_FIRST; delay <= REUSE_LAST; delay++) late_reuse_trial(delay);
    ahb_write(REG_IRQ_STATUS, 32'h1F);
    check_no_faults("late_reuse");
  endtask

  // Retrainings of every channel at once at the largest tolerated skew (Interface, Channel retraining)
  // One lane leads, the others follow by 1 to ELASTIC_DEPTH - 4 words, and the latest lanes are
  // that many words less 130 ps behind it. The leading and latest lanes wander by up to 50 ps in
  // opposite directions, near that peak throughout the run, and the others by up to 60 ps, so
  // that with the edges' jitter the skew stays within the tolerance. The link is retrained by CTRL.retrain_ch = 1F and by CTRL.retrain
  // in turn, twelve times each, and each time it must come back whole and read 100 lines clean.
  // An overrun after a retraining of every channel is rare, a few in a hundred, so the run takes
  // twelve of them rather than the six of twelve retrainings in turn.
  localparam int  ALL_RETRAININGS = 24;
  localparam int  ALL_READS = 100;
  localparam real ALL_MARGIN_NS = 0.130;
  localparam real ALL_EDGE_WANDER_NS = 0.050;
  localparam real ALL_WANDER_NS = 0.060;
  localparam real ALL_SPAN_NS = 50000.0;

  task automatic test_retrain_edge();
    int low_lane;
    int high_lane;
    bit by_channel;
    real core_ns;
    real slot_ns;
    real edge_ns;
    logic [31:0] status;
    logic [31:0] down_lo;
    logic [31:0] down_hi;
    logic [31:0] data;
    real start;
    string what;

    make_pool(64, 32'h00F8_0000, 1'b1);
    write_pool(64);
    read_back_pool("retrain_edge: lines written before the core reset");

    // Set the skews in a core reset, with every lane held in reset across the change
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    low_lane = $urandom_range(0, 39);
    high_lane = (low_lane + 5 * $urandom_range(1, 7)) % 40;
    group_phase_ns[1] = group_phase_ns[0] - ALL_MARGIN_NS;
    for (int i = 0; i < 40; i++) begin
      rx_skew_words[i] = i == low_lane ? 0 : i == high_lane ? MAX_SKEW_WORDS : $urandom_range(1, MAX_SKEW_WORDS);
      lane_group[i] = rx_skew_words[i] == 0 ? 0 : rx_skew_words[i] == MAX_SKEW_WORDS ? 1 : $urandom_range(2, 7);
      rx_phase_ns[i] = group_phase_ns[lane_group[i]];
    end
    for (int g = 2; g < 8; g++) begin
      group_wander_ns[g] = $urandom_range(0, 1) ? ALL_WANDER_NS : -ALL_WANDER_NS;
      group_wander_period_ns[g] = real'($urandom_range(20000, 60000));
      group_wander_peak_ns[g] = $realtime + real'($urandom_range(0, 60000));
    end
    group_wander_ns[0] = -ALL_EDGE_WANDER_NS;
    group_wander_ns[1] = ALL_EDGE_WANDER_NS;
    for (int g = 0; g < 2; g++) begin
      group_wander_period_ns[g] = 8.0 * ALL_SPAN_NS;
      group_wander_peak_ns[g] = $realtime + 0.5 * ALL_SPAN_NS;
    end
    #30;
    rx_rst_n = '1;
    for (int c = 0; c < 5; c++) flush_count_at_release[c] = chip_flush_slots[c];
    ready_needs_flush = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    last_progress_ns = $realtime;
    wait_trained(20000.0);
    $display("raim_tb: retrain_edge: lane %0d leads, lanes at %0d words trail by %0.0f ps less, trained at %0.1f ns",
             low_lane, MAX_SKEW_WORDS, ALL_MARGIN_NS * 1000.0, $realtime);

    read_back_pool("retrain_edge: lines written before the retrainings");
    check_no_faults("retrain_edge: before the retrainings");

    // Take a core edge as the phase origin
    @(posedge core_clk);
    edge_ns = $realtime;
    repeat (1000) @(posedge core_clk);
    core_ns = ($realtime - edge_ns) / 1000.0;
    slot_ns = 5.0 * rx_period_ns;

    for (int k = 0; k < ALL_RETRAININGS; k++) begin
      by_channel = k % 2 == 0;
      what = $sformatf("retraining %0d of %0d by CTRL.retrain", k + 1, ALL_RETRAININGS);
      if (by_channel) what = $sformatf("retraining %0d of %0d by CTRL.retrain_ch = 1F", k + 1, ALL_RETRAININGS);
      ahb_write(REG_IRQ_STATUS, 32'h1F);
      start_clean_phase();
      #(real'($urandom_range(0, 30000)) / 1000.0);

      // Retrain and wait for the link to be up with no channel retraining
      ahb_write(REG_CTRL, by_channel ? CTRL_RESET | (32'h1F << 8) : CTRL_RESET | 32'h1);
      start = $realtime;
      #300;
      forever begin
        ahb_read(REG_STATUS, status);
        if (status[0] && status[20:16] == 5'h0) break;
        if ($realtime - start > 10000.0) fail($sformatf("retrain_edge: %s: link not back after 10 us, STATUS %h", what, status));
        #50;
      end

      // Check that no lane went down and no mark stays
      forever begin
        ahb_read(REG_STATUS, status);
        ahb_read(REG_LANE_DOWN_LO, down_lo);
        ahb_read(REG_LANE_DOWN_HI, down_hi);
        if (status[12:8] == 5'h0 && down_lo == 32'h0 && down_hi[7:0] == 8'h0) break;
        if ($realtime - start > 12000.0)
          fail($sformatf("retrain_edge: %s: LANE_DOWN %h, STATUS.mark %h, STATUS %h", what, {down_hi[7:0], down_lo},
                         status[12:8], status));
        #50;
      end
      $display("raim_tb: retrain_edge: %s, ALIGN reached chip 0 in an upstream slot at %0.3f of a core cycle, link back whole %0.1f ns after the request",
               what, cycle_fraction(($floor(align_start_ns[0] / slot_ns) * slot_ns - edge_ns) / core_ns), $realtime - start);

      // Read lines and check that nothing was erased, corrected or raised
      for (int r = 0; r < ALL_READS; r++) push_read(pool[r % pool.size()], EXPECT_CLEAN);
      wait_idle(20000.0, {"retrain_edge: reads after ", what});
      end_clean_phase({"retrain_edge: ", what});
      ahb_read(REG_IRQ_STATUS, data);
      if (data[0] || data[2] || data[4]) fail($sformatf("retrain_edge: %s: IRQ_STATUS %h", what, data[4:0]));
    end
    $display("raim_tb: retrain_edge: %0d retrainings at the largest tolerated skew, %0d reads each, nothing erased", ALL_RETRAININGS, ALL_READS);
  endtask

  // Watchdog
  initial begin
    #1;
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
  end

  // Test processes
  // Each test runs in a process of its own, so that the simulator builds each as a function of
  // moderate size rather than one function that holds every test
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload(1'b0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "marked") begin
      test_workload(1'b1);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();  // DR-5, DR-9
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "skew_slow") begin
      test_skew();  // DR-1, DR-3
      test_skew_edge();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "skew_fast") begin
      test_skew();  // DR-1, DR-3
      test_skew_beyond();
      test_retrain_edge();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();  // DR-8
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_tx") begin
      test_reset_tx();  // DR-8
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_lane") begin
      test_reset_lane();  // DR-7
      test_late_rejoin();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lane_stop") begin
      test_lane_stop();  // DR-6
      test_stop_at_skew();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rebuild") begin
      test_rebuild();
      test_rebuild_lane_reset();
      test_rebuild_idle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ordering") begin
      test_ordering();  // DR-4
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb") begin
      test_ahb();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lane_burst") begin
      test_lane_burst();  // DR-7
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "drop_long") begin
      test_drop_long();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "retrain_hold") begin
      test_retrain_hold();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lost_answer") begin
      test_lost_answer();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "late_lap") begin
      test_late_lap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "late_rejoin") begin
      test_late_rejoin();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stop_at_skew") begin
      test_stop_at_skew();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rebuild_lane_reset") begin
      test_rebuild_lane_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "skew_beyond") begin
      test_skew_beyond();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "skew_edge") begin
      test_skew_edge();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_first_cycle") begin
      test_ahb_first_cycle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_clock_stop") begin
      test_core_clock_stop();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tx_reset_short") begin
      test_tx_reset_short();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tx_reset_skew") begin
      test_tx_reset_skew();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tx_reset_write") begin
      test_tx_reset_write();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle_answer") begin
      test_idle_answer();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "error_residue") begin
      test_error_residue();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "late_answer") begin
      test_late_answer();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tx_reset_long") begin
      test_tx_reset_long();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "single_bit_sweep") begin
      test_single_bit_sweep();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "retrain_groups") begin
      test_retrain_groups();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rejoin_align") begin
      test_rejoin_align();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "write_rate") begin
      test_write_rate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_write") begin
      test_reset_write();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rebuild_idle") begin
      test_rebuild_idle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tx_reset_lengths") begin
      test_tx_reset_lengths();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "late_reuse") begin
      test_late_reuse();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tx_reset_skew_long") begin
      test_tx_reset_skew_long();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power_up_order") begin
      test_power_up_order();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset_repeat") begin
      test_core_reset_repeat();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_in_tx_reset") begin
      test_core_in_tx_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "all_reset_partial_stop") begin
      test_all_reset_partial_stop();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_overlap_lines") begin
      test_reset_overlap_lines();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "retrain_edge") begin
      test_retrain_edge();
      test_finished = 1'b1;
    end
  end

  // Test sequence
  initial begin
    // Quiet inputs
    checking = 1'b0;
    core_in_reset = 1'b0;
    core_reset_edges = 0;
    writes_waiting = 0;
    write_beat = 0;
    read_beat = 0;
    next_tag = '0;
    read_line = '0;
    read_line_error = 1'b0;
    reads_accepted = 0;
    writes_accepted = 0;
    lines_returned = 0;
    error_lines = 0;
    uncertain_errors = 0;
    ready_percent = 100;
    last_progress_ns = 0.0;
    ready_needs_flush = 1'b0;
    measuring = 1'b0;
    measured_lines = 0;
    measured_gaps = 0;
    skipped_lines = 0;
    first_line_ns = 0.0;
    last_line_ns = 0.0;
    offer_seen = 1'b0;
    port_held_ns = 0.0;
    latency_lines = 0;
    latency_max_ns = 0.0;
    sequencer_busy = 1'b0;
    sequencer_idle_ns = 0.0;
    held_valid = 1'b0;
    held_data = '0;
    held_tag = '0;
    held_last = 1'b0;
    held_error = 1'b0;
    traffic_on = 1'b0;
    traffic_write_percent = 0;
    traffic_delay_max = 0;
    traffic_gap_max = 0;
    traffic_read_mode = EXPECT_CLEAN;
    tx_reset_slice = -1;
    tx_reset_check = 1'b0;
    sequencer_reads = 0;
    capture_on = 1'b0;
    write_timing = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    cache_req_valid <= 1'b0;
    cache_req_write <= 1'b0;
    cache_req_line <= '0;
    cache_req_tag <= '0;
    cache_wr_valid <= 1'b0;
    cache_wr_data <= '0;
    cache_wr_last <= 1'b0;
    cache_rd_ready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= '0;
    scan_clock_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 5; c++) begin
      align_start_ns[c] = -1.0e9;
      corrupt_read_command[c] = 1'b0;
      corrupt_write[c] = 1'b0;
      corrupt_write_line[c] = '0;
      corrupt_lane[c] = 0;
      flush_count_at_release[c] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8888;
    watchdog_ns = 60000;

    // Lane rate, skew and phase of each run
    case (test_name)
      "workload":   set_lanes(100.0, 3, SKEW_RANDOM);
      "marked":     set_lanes(-100.0, 3, SKEW_RANDOM);
      "errors":     set_lanes(200.0, 4, SKEW_RANDOM);
      "skew_slow":  set_lanes(-300.0, MAX_SKEW_WORDS, SKEW_ALL);
      "skew_fast":  set_lanes(300.0, MAX_SKEW_WORDS, SKEW_PAIR);
      "reset_core": set_lanes(-200.0, 4, SKEW_RANDOM);
      "reset_tx":   set_lanes(150.0, 4, SKEW_RANDOM);
      "reset_lane": set_lanes(-150.0, 4, SKEW_RANDOM);
      "lane_stop":  set_lanes(250.0, 2, SKEW_RANDOM);
      "rebuild":    set_lanes(-250.0, 4, SKEW_RANDOM);
      "ordering":   set_lanes(50.0, 4, SKEW_RANDOM);
      "ahb":        set_lanes(-50.0, 4, SKEW_RANDOM);
      "lane_burst": set_lanes(120.0, 4, SKEW_RANDOM);
      "drop_long":  set_lanes(-50.0, 4, SKEW_RANDOM);
      "retrain_hold": set_lanes(100.0, 3, SKEW_RANDOM);
      "lost_answer": set_lanes(-100.0, 3, SKEW_RANDOM);
      "late_rejoin": set_lanes(-150.0, 4, SKEW_RANDOM);
      "stop_at_skew": set_lanes(250.0, 2, SKEW_RANDOM);
      "rebuild_lane_reset": set_lanes(-250.0, 4, SKEW_RANDOM);
      "skew_beyond": set_lanes(300.0, MAX_SKEW_WORDS, SKEW_PAIR);
      "skew_edge":  set_lanes(-300.0, MAX_SKEW_WORDS, SKEW_ALL);
      "ahb_first_cycle": set_lanes(-50.0, 4, SKEW_RANDOM);
      "core_clock_stop": set_lanes(-200.0, 4, SKEW_RANDOM);
      "tx_reset_short": set_lanes(150.0, 4, SKEW_RANDOM);
      "tx_reset_skew": set_lanes(150.0, 4, SKEW_RANDOM);
      "tx_reset_write": set_lanes(150.0, 4, SKEW_RANDOM);
      "tx_reset_long": set_lanes(150.0, 4, SKEW_RANDOM);
      "idle_answer": set_lanes(200.0, 4, SKEW_RANDOM);
      "error_residue": set_lanes(200.0, 4, SKEW_RANDOM);
      "late_answer": set_lanes(200.0, 4, SKEW_RANDOM);
      "late_lap": set_lanes(200.0, 4, SKEW_RANDOM);
      "single_bit_sweep": set_lanes(200.0, 4, SKEW_RANDOM);
      "retrain_groups": set_lanes(-150.0, 4, SKEW_RANDOM);
      "rejoin_align": set_lanes(-150.0, 4, SKEW_RANDOM);
      "write_rate": set_lanes(100.0, 3, SKEW_RANDOM);
      "reset_write": set_lanes(-200.0, 4, SKEW_RANDOM);
      "tx_reset_lengths": set_lanes(150.0, 4, SKEW_RANDOM);
      "tx_reset_skew_long": set_lanes(150.0, 4, SKEW_RANDOM);
      "rebuild_idle": set_lanes(-250.0, 4, SKEW_RANDOM);
      "late_reuse": set_lanes(200.0, 4, SKEW_RANDOM);
      "retrain_edge": set_lanes(-300.0, MAX_SKEW_WORDS, SKEW_ALL);
      "power_up_order": set_lanes(100.0, 4, SKEW_RANDOM);
      "core_reset_repeat": set_lanes(-200.0, 4, SKEW_RANDOM);
      "core_in_tx_reset": set_lanes(150.0, 4, SKEW_RANDOM);
      "all_reset_partial_stop": set_lanes(-150.0, 4, SKEW_RANDOM);
      "reset_overlap_lines": set_lanes(-200.0, 4, SKEW_RANDOM);
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("raim_tb: test %s, core period %0.4f ns, lanes at %0.0f ppm", test_name, core_period_ns, ppm);

    latency_check = test_name == "workload" || test_name == "marked" || test_name == "rebuild";

    check_vectors();
    if (test_name == "reset_core" || test_name == "core_clock_stop") check_power_up_without_core_clock();
    start_link();

    // Hand the run to its test's process
    test_started = 1'b1;
    wait (test_finished);

    if (chip_failures > 0) fail("buffer chip model reported a failure");
    if (latency_check) begin
      if (latency_lines < 20) fail($sformatf("read pipeline: only %0d lines timed", latency_lines));
      $display("raim_tb: read pipeline: %0d lines offered at most %0.3f ns after the last word of their answer (bound %0.3f ns)",
               latency_lines, latency_max_ns, real'(READ_LATENCY_CYCLES) * core_period_ns);
    end
    $display("raim_tb: %0d reads and %0d writes accepted, %0d lines returned, %0d with cache_rd_error",
             reads_accepted, writes_accepted, lines_returned, error_lines);
    $display("BENCH PASS");
    $finish;
  end

endmodule
