rtl/common/clock_gate.sv
rtl/common/clock_test_gate.sv
rtl/common/clock_mux.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/gray_ptr.sv
rtl/common/sync_gray.sv
rtl/common/sram_128x64.sv
rtl/common/skid_buffer.sv
rtl/slice/raim_code_pkg.sv
rtl/slice/raim_lane_rx.sv
rtl/slice/raim_elastic_buffer.sv
rtl/slice/raim_frame_assembler.sv
rtl/slice/raim_decoder.sv
rtl/slice/raim_line_encoder.sv
rtl/slice/raim_tx_fifo.sv
rtl/slice/raim_slice.sv
rtl/top/link_train.sv
rtl/top/mark_ctrl.sv
rtl/top/read_return.sv
rtl/top/cmd_framing.sv
rtl/top/write_buffer.sv
rtl/top/rebuild_seq.sv
rtl/top/ahb_slave.sv
rtl/top/ahb_regs.sv
rtl/top/raim_top.sv
