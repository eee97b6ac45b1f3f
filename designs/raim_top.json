{
  "top": "raim_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_test_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/gray_ptr.sv",
    "rtl/common/sync_gray.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/slice/raim_code_pkg.sv",
    "rtl/slice/raim_lane_rx.sv",
    "rtl/slice/raim_elastic_buffer.sv",
    "rtl/slice/raim_frame_assembler.sv",
    "rtl/slice/raim_decoder.sv",
    "rtl/slice/raim_line_encoder.sv",
    "rtl/slice/raim_tx_fifo.sv",
    "rtl/slice/raim_slice.sv",
    "rtl/top/link_train.sv",
    "rtl/top/mark_ctrl.sv",
    "rtl/top/read_return.sv",
    "rtl/top/cmd_framing.sv",
    "rtl/top/write_buffer.sv",
    "rtl/top/rebuild_seq.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/raim_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[8]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[9]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[10]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[11]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[12]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[13]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[14]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[15]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[16]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[17]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[18]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[19]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[20]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[21]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[22]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[23]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[24]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[25]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[26]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[27]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[28]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[29]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[30]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[31]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[32]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[33]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[34]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[35]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[36]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[37]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[38]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[39]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "tx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raim_tb",
    "files": [
      "rtl/macro/fakeregfile_128x64.sv",
      "tb/raim_pkg.sv",
      "tb/buffer_chip_pkg.sv",
      "tb/buffer_chip.sv",
      "tb/raim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=marked",
      "+test=errors",
      "+test=skew_slow",
      "+test=skew_fast",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_lane",
      "+test=lane_stop",
      "+test=rebuild",
      "+test=ordering",
      "+test=ahb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/raim_line.py",
  "macros": [
    "fakeregfile_128x64",
    "raim_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/raim_top.func.sdc",
      "constraints/raim_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_read_rate_gbyte_s_x10",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
