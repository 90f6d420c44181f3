// Slice partition: input queue, resolve and reorder bank
module rsv_slc
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // active job
  input  logic [1:0]    cfg_format,
  input  logic          cfg_samples8,

  // return beats from the top's landing flops
  input  logic [3:0]    ret_valid,
  input  logic [1023:0] ret_data,
  input  logic [63:0]   ret_tag,
  output logic [3:0]    lane_free,

  // region descriptors from SCH
  input  logic          rgn_valid,
  input  logic [4:0]    rgn_seq,
  input  logic [5:0]    rgn_count,

  // read-ahead candidates and picks
  output logic          cand_valid,
  output logic [1:0]    cand_slot,
  output logic [4:0]    cand_seq,
  output logic [4:0]    cand_sector,
  input  logic          pick_valid,
  input  logic [1:0]    pick_slot,
  output logic          sec_valid,
  output logic [255:0]  sec_data,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
