rtl/common/clock_mux.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/gray_ptr.sv
rtl/common/sync_gray.sv
rtl/slice/raim_code_pkg.sv
rtl/slice/raim_lane_rx.sv
rtl/slice/raim_elastic_buffer.sv
rtl/slice/raim_frame_assembler.sv
rtl/slice/raim_decoder.sv
rtl/slice/raim_line_encoder.sv
rtl/slice/raim_tx_fifo.sv
rtl/slice/raim_slice.sv
