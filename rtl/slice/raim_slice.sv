// RAIM slice partition

module raim_slice #(
  parameter int ELASTIC_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY receive, lane c of this slice on rx_clk[c]
  input  logic [4:0]   rx_clk,
  input  logic [4:0]   rx_rst_n,
  input  logic [79:0]  phy_rx_data,

  // PHY transmit
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [79:0]  phy_tx_data,

  // deskew, credit pop and lane status
  input  logic         dsk_pop,
  input  logic         dsk_clear,
  input  logic [4:0]   dsk_arm,
  input  logic [15:0]  dsk_target,
  input  logic [5:0]   dsk_start_ptr,
  output logic [29:0]  dsk_wcount,
  output logic [4:0]   dsk_started,
  output logic [4:0]   dsk_locked,
  output logic [4:0]   dsk_lane_reset,
  output logic         dsk_tx_reset,

  // downstream slots from the top
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [2:0]   wr_type,
  input  logic [4:0]   wr_seq,
  input  logic [255:0] wr_data,
  input  logic [4:0]   wr_align,
  input  logic [15:0]  wr_count,
  input  logic         wr_flush,
  input  logic         wr_poison,

  // decoded read words to the read-return buffer
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic         rd_error,

  // per-channel flags of the frame set just assembled
  output logic         err_valid,
  output logic [4:0]   err_read_ok,
  output logic [4:0]   err_erased,
  output logic [4:0]   err_corrected,
  output logic [4:0]   err_align,
  output logic [4:0]   err_chip_error,

  // line mark from the top
  input  logic         mark_valid,
  input  logic         mark_read,
  input  logic [4:0]   mark_channel,
  input  logic         mark_error,
  input  logic [4:0]   mark_seq,

  // static configuration
  input  logic [2:0]   cfg_slice,

  // scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
