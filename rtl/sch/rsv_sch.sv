// Scheduler partition: read and destination generators, sector scheduler, write staging
module rsv_sch
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_port_n,

  // active job from the command decoder
  input  logic          job_start,
  input  logic [31:0]   cfg_src_base,
  input  logic [31:0]   cfg_dst_base,
  input  logic [8:0]    cfg_wcol,
  input  logic [13:0]   cfg_x0,
  input  logic [13:0]   cfg_x1,
  input  logic [13:0]   cfg_y0,
  input  logic [13:0]   cfg_y1,
  input  logic [1:0]    cfg_format,
  input  logic          cfg_samples8,
  input  logic [1:0]    cfg_swizzle,
  output logic          job_done,
  output logic [31:0]   job_sectors,

  // read requests to the top's request stage
  output logic [3:0]    req_valid,
  input  logic [3:0]    req_ready,
  output logic [139:0]  req_addr,
  output logic [63:0]   req_tag,

  // region descriptors to the slices
  output logic          rgn_valid,
  output logic [4:0]    rgn_seq,
  output logic [23:0]   rgn_count,

  // candidates and picks
  input  logic [3:0]    cand_valid,
  input  logic [7:0]    cand_slot,
  input  logic [19:0]   cand_seq,
  input  logic [19:0]   cand_sector,
  output logic [3:0]    pick_valid,
  output logic [1:0]    pick_slot,

  // picked sector from the top's write mux
  input  logic          wsec_valid,
  input  logic [255:0]  wsec_data,

  // write port
  output logic          wr_valid,
  output logic [34:0]   wr_addr,
  output logic [255:0]  wr_data,
  output logic [31:0]   wr_strb,
  input  logic [7:0]    wr_credit,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
