// Chirchiq-RSV top level
module rsv_top
  import rsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // command and response, north edge
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  // L2 port 0, west edge
  output logic         l2_0_req_valid,
  input  logic         l2_0_req_ready,
  output logic [34:0]  l2_0_req_addr,
  output logic [15:0]  l2_0_req_tag,
  input  logic         l2_0_ret_valid,
  input  logic [255:0] l2_0_ret_data,
  input  logic [15:0]  l2_0_ret_tag,
  output logic         l2_0_ret_credit,

  // L2 port 1, west edge
  output logic         l2_1_req_valid,
  input  logic         l2_1_req_ready,
  output logic [34:0]  l2_1_req_addr,
  output logic [15:0]  l2_1_req_tag,
  input  logic         l2_1_ret_valid,
  input  logic [255:0] l2_1_ret_data,
  input  logic [15:0]  l2_1_ret_tag,
  output logic         l2_1_ret_credit,

  // L2 port 2, west edge
  output logic         l2_2_req_valid,
  input  logic         l2_2_req_ready,
  output logic [34:0]  l2_2_req_addr,
  output logic [15:0]  l2_2_req_tag,
  input  logic         l2_2_ret_valid,
  input  logic [255:0] l2_2_ret_data,
  input  logic [15:0]  l2_2_ret_tag,
  output logic         l2_2_ret_credit,

  // L2 port 3, west edge
  output logic         l2_3_req_valid,
  input  logic         l2_3_req_ready,
  output logic [34:0]  l2_3_req_addr,
  output logic [15:0]  l2_3_req_tag,
  input  logic         l2_3_ret_valid,
  input  logic [255:0] l2_3_ret_data,
  input  logic [15:0]  l2_3_ret_tag,
  output logic         l2_3_ret_credit,

  // write port, east edge
  output logic         wr_valid,
  output logic [34:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  input  logic [7:0]   wr_credit,

  // scan, north edge
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

endmodule
