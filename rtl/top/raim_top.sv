// RAIM data path top

module raim_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY receive, lane i = 5s + c
  input  logic [39:0]  rx_clk,
  input  logic [39:0]  rx_rst_n,
  input  logic [639:0] phy_rx_data,

  // PHY transmit, slice s on tx_clk[s]
  input  logic [7:0]   tx_clk,
  input  logic [7:0]   tx_rst_n,
  output logic [639:0] phy_tx_data,

  // cache request
  input  logic         cache_req_valid,
  output logic         cache_req_ready,
  input  logic         cache_req_write,
  input  logic [31:0]  cache_req_line,
  input  logic [4:0]   cache_req_tag,

  // cache write data
  input  logic         cache_wr_valid,
  output logic         cache_wr_ready,
  input  logic [511:0] cache_wr_data,
  input  logic         cache_wr_last,

  // cache read return
  output logic         cache_rd_valid,
  input  logic         cache_rd_ready,
  output logic [511:0] cache_rd_data,
  output logic [4:0]   cache_rd_tag,
  output logic         cache_rd_last,
  output logic         cache_rd_error,

  // AHB-Lite
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan: chains 4s to 4s+3 run through slice s, 32 to 35 through the top
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

endmodule
