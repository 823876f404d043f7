module ska #(
  parameter int BINS = 64,
  parameter int SCAN_CHAINS = 20
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // west, continuation input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [3:0]             in_mask,
  input  logic [95:0]            in_key,
  input  logic [255:0]           in_payload,

  // east, group output
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [5:0]             out_count,
  output logic [535:0]           out_data,

  // south, spill write
  output logic                   l2w_valid,
  input  logic                   l2w_ready,
  output logic [33:0]            l2w_addr,
  output logic [511:0]           l2w_data,

  // south, refill read
  output logic                   l2r_req_valid,
  input  logic                   l2r_req_ready,
  output logic [33:0]            l2r_req_addr,
  input  logic                   l2r_ret_valid,
  input  logic [511:0]           l2r_ret_data,

  // north, APB
  input  logic [11:0]            apb_addr,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // north, scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
