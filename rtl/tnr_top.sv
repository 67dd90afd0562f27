// Motion-compensated temporal noise reducer for four interleaved camera streams.
module tnr_top (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         reg_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PIXEL INPUT
  input  logic [31:0]  pix_in_data,
  input  logic         pix_in_valid,
  output logic         pix_in_ready,

  // MOTION VECTORS
  input  logic [31:0]  mv_data,
  input  logic         mv_valid,
  output logic         mv_ready,

  // AXI4 READ ADDRESS
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 READ DATA
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // AXI4 WRITE ADDRESS
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 WRITE DATA
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // PIXEL OUTPUT
  output logic [31:0]  pix_out_data,
  output logic         pix_out_valid,
  input  logic         pix_out_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

endmodule
