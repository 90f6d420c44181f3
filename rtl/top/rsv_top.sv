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
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  // reset distribution
  logic       rst_port_west_n;
  logic       rst_port_east_n;
  logic       port_enable_north;
  logic       port_enable_west;
  logic [3:0] rst_slice_n;
  logic       rst_sch_n;
  logic       rst_local_n;

  rsv_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port_west_n(rst_port_west_n),
    .rst_port_east_n(rst_port_east_n),
    .port_enable_north(port_enable_north),
    .port_enable_west(port_enable_west),
    .rst_slice_n(rst_slice_n),
    .rst_sch_n(rst_sch_n),
    .rst_local_n(rst_local_n)
  );

  // command decoder
  logic        job_start;
  logic        job_done;
  logic [31:0] job_sectors;
  logic [31:0] cfg_src_base;
  logic [31:0] cfg_dst_base;
  logic [8:0]  cfg_wcol;
  logic [13:0] cfg_x0;
  logic [13:0] cfg_x1;
  logic [13:0] cfg_y0;
  logic [13:0] cfg_y1;
  logic [1:0]  cfg_format;
  logic        cfg_samples8;
  logic [1:0]  cfg_swizzle;

  rsv_top_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_local_n),
    .port_enable(port_enable_north),
    .rst_pin_n(rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .job_start(job_start),
    .cfg_src_base(cfg_src_base),
    .cfg_dst_base(cfg_dst_base),
    .cfg_wcol(cfg_wcol),
    .cfg_x0(cfg_x0),
    .cfg_x1(cfg_x1),
    .cfg_y0(cfg_y0),
    .cfg_y1(cfg_y1),
    .cfg_format(cfg_format),
    .cfg_samples8(cfg_samples8),
    .cfg_swizzle(cfg_swizzle),
    .job_done(job_done),
    .job_sectors(job_sectors)
  );

  // L2 pins by port
  logic [3:0]          l2_req_valid;
  logic [3:0]          l2_req_ready;
  logic [3:0][34:0]    l2_req_addr;
  logic [3:0][15:0]    l2_req_tag;
  logic [3:0]          l2_ret_valid;
  logic [3:0][255:0]   l2_ret_data;
  logic [3:0][15:0]    l2_ret_tag;
  logic [3:0]          l2_ret_credit;

  assign l2_0_req_valid = l2_req_valid[0];
  assign l2_req_ready[0] = l2_0_req_ready;
  assign l2_0_req_addr = l2_req_addr[0];
  assign l2_0_req_tag = l2_req_tag[0];
  assign l2_ret_valid[0] = l2_0_ret_valid;
  assign l2_ret_data[0] = l2_0_ret_data;
  assign l2_ret_tag[0] = l2_0_ret_tag;
  assign l2_0_ret_credit = l2_ret_credit[0];

  assign l2_1_req_valid = l2_req_valid[1];
  assign l2_req_ready[1] = l2_1_req_ready;
  assign l2_1_req_addr = l2_req_addr[1];
  assign l2_1_req_tag = l2_req_tag[1];
  assign l2_ret_valid[1] = l2_1_ret_valid;
  assign l2_ret_data[1] = l2_1_ret_data;
  assign l2_ret_tag[1] = l2_1_ret_tag;
  assign l2_1_ret_credit = l2_ret_credit[1];

  assign l2_2_req_valid = l2_req_valid[2];
  assign l2_req_ready[2] = l2_2_req_ready;
  assign l2_2_req_addr = l2_req_addr[2];
  assign l2_2_req_tag = l2_req_tag[2];
  assign l2_ret_valid[2] = l2_2_ret_valid;
  assign l2_ret_data[2] = l2_2_ret_data;
  assign l2_ret_tag[2] = l2_2_ret_tag;
  assign l2_2_ret_credit = l2_ret_credit[2];

  assign l2_3_req_valid = l2_req_valid[3];
  assign l2_req_ready[3] = l2_3_req_ready;
  assign l2_3_req_addr = l2_req_addr[3];
  assign l2_3_req_tag = l2_req_tag[3];
  assign l2_ret_valid[3] = l2_3_ret_valid;
  assign l2_ret_data[3] = l2_3_ret_data;
  assign l2_ret_tag[3] = l2_3_ret_tag;
  assign l2_3_ret_credit = l2_ret_credit[3];

  // L2 interface, one request stage and one return side per port
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [139:0]      req_addr;
  logic [63:0]       req_tag;
  logic [3:0][3:0]   lane_free;
  logic [3:0][3:0]   landed_valid;
  logic [3:0][255:0] landed_data;
  logic [3:0][15:0]  landed_tag;

  for (genvar n = 0; n < PORTS; n++) begin : gen_port
    logic       room_next;
    logic       issue;
    logic [1:0] issue_slice;
    logic [3:0] port_lane_free;

    rsv_top_l2_request u_request (
      .clk(clk),
      .rst_n(rst_local_n),
      .port_enable(port_enable_west),
      .scan_en(scan_en),
      .in_valid(req_valid[n]),
      .in_ready(req_ready[n]),
      .in_addr(req_addr[35*n +: 35]),
      .in_tag(req_tag[16*n +: 16]),
      .l2_req_valid(l2_req_valid[n]),
      .l2_req_ready(l2_req_ready[n]),
      .l2_req_addr(l2_req_addr[n]),
      .l2_req_tag(l2_req_tag[n]),
      .room_next(room_next),
      .issue(issue),
      .issue_slice(issue_slice)
    );

    for (genvar k = 0; k < SLICES; k++) begin : gen_lane_free
      assign port_lane_free[k] = lane_free[k][n];
    end

    rsv_top_l2_return u_return (
      .clk(clk),
      .rst_n(rst_local_n),
      .rst_port_n(rst_port_west_n),
      .port_enable(port_enable_west),
      .scan_en(scan_en),
      .issue(issue),
      .issue_slice(issue_slice),
      .room_next(room_next),
      .l2_ret_valid(l2_ret_valid[n]),
      .l2_ret_data(l2_ret_data[n]),
      .l2_ret_tag(l2_ret_tag[n]),
      .l2_ret_credit(l2_ret_credit[n]),
      .lane_free(port_lane_free),
      .landed_valid(landed_valid[n]),
      .landed_data(landed_data[n]),
      .landed_tag(landed_tag[n])
    );
  end

  // return valids by slice
  logic [3:0][3:0] slice_ret_valid;

  for (genvar k = 0; k < SLICES; k++) begin : gen_slice_valid
    for (genvar n = 0; n < PORTS; n++) begin : gen_port_valid
      assign slice_ret_valid[k][n] = landed_valid[n][k];
    end
  end

  // region descriptors, candidates and picks
  logic          rgn_valid;
  logic [4:0]    rgn_seq;
  logic [23:0]   rgn_count;
  logic [3:0]    cand_valid;
  logic [7:0]    cand_slot;
  logic [19:0]   cand_seq;
  logic [19:0]   cand_sector;
  logic [3:0]    pick_valid;
  logic [1:0]    pick_slot;
  logic [3:0]    sec_valid;
  logic [1023:0] sec_data;
  logic          wsec_valid;
  logic [255:0]  wsec_data;

  rsv_slc u_slc0 (
    .clk(clk),
    .rst_n(rst_slice_n[0]),
    .cfg_format(cfg_format),
    .cfg_samples8(cfg_samples8),
    .ret_valid(slice_ret_valid[0]),
    .ret_data(landed_data),
    .ret_tag(landed_tag),
    .lane_free(lane_free[0]),
    .rgn_valid(rgn_valid),
    .rgn_seq(rgn_seq),
    .rgn_count(rgn_count[5:0]),
    .cand_valid(cand_valid[0]),
    .cand_slot(cand_slot[1:0]),
    .cand_seq(cand_seq[4:0]),
    .cand_sector(cand_sector[4:0]),
    .pick_valid(pick_valid[0]),
    .pick_slot(pick_slot),
    .sec_valid(sec_valid[0]),
    .sec_data(sec_data[255:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:0]),
    .scan_out(scan_out[8:0])
  );

  rsv_slc u_slc1 (
    .clk(clk),
    .rst_n(rst_slice_n[1]),
    .cfg_format(cfg_format),
    .cfg_samples8(cfg_samples8),
    .ret_valid(slice_ret_valid[1]),
    .ret_data(landed_data),
    .ret_tag(landed_tag),
    .lane_free(lane_free[1]),
    .rgn_valid(rgn_valid),
    .rgn_seq(rgn_seq),
    .rgn_count(rgn_count[11:6]),
    .cand_valid(cand_valid[1]),
    .cand_slot(cand_slot[3:2]),
    .cand_seq(cand_seq[9:5]),
    .cand_sector(cand_sector[9:5]),
    .pick_valid(pick_valid[1]),
    .pick_slot(pick_slot),
    .sec_valid(sec_valid[1]),
    .sec_data(sec_data[511:256]),
    .scan_en(scan_en),
    .scan_in(scan_in[17:9]),
    .scan_out(scan_out[17:9])
  );

  rsv_slc u_slc2 (
    .clk(clk),
    .rst_n(rst_slice_n[2]),
    .cfg_format(cfg_format),
    .cfg_samples8(cfg_samples8),
    .ret_valid(slice_ret_valid[2]),
    .ret_data(landed_data),
    .ret_tag(landed_tag),
    .lane_free(lane_free[2]),
    .rgn_valid(rgn_valid),
    .rgn_seq(rgn_seq),
    .rgn_count(rgn_count[17:12]),
    .cand_valid(cand_valid[2]),
    .cand_slot(cand_slot[5:4]),
    .cand_seq(cand_seq[14:10]),
    .cand_sector(cand_sector[14:10]),
    .pick_valid(pick_valid[2]),
    .pick_slot(pick_slot),
    .sec_valid(sec_valid[2]),
    .sec_data(sec_data[767:512]),
    .scan_en(scan_en),
    .scan_in(scan_in[26:18]),
    .scan_out(scan_out[26:18])
  );

  rsv_slc u_slc3 (
    .clk(clk),
    .rst_n(rst_slice_n[3]),
    .cfg_format(cfg_format),
    .cfg_samples8(cfg_samples8),
    .ret_valid(slice_ret_valid[3]),
    .ret_data(landed_data),
    .ret_tag(landed_tag),
    .lane_free(lane_free[3]),
    .rgn_valid(rgn_valid),
    .rgn_seq(rgn_seq),
    .rgn_count(rgn_count[23:18]),
    .cand_valid(cand_valid[3]),
    .cand_slot(cand_slot[7:6]),
    .cand_seq(cand_seq[19:15]),
    .cand_sector(cand_sector[19:15]),
    .pick_valid(pick_valid[3]),
    .pick_slot(pick_slot),
    .sec_valid(sec_valid[3]),
    .sec_data(sec_data[1023:768]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:27]),
    .scan_out(scan_out[35:27])
  );

  // write mux
  rsv_top_write_mux u_write_mux (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .sec_valid(sec_valid),
    .sec_data(sec_data),
    .wsec_valid(wsec_valid),
    .wsec_data(wsec_data)
  );

  // scheduler partition
  rsv_sch u_sch (
    .clk(clk),
    .rst_n(rst_sch_n),
    .rst_port_n(rst_port_east_n),
    .job_start(job_start),
    .cfg_src_base(cfg_src_base),
    .cfg_dst_base(cfg_dst_base),
    .cfg_wcol(cfg_wcol),
    .cfg_x0(cfg_x0),
    .cfg_x1(cfg_x1),
    .cfg_y0(cfg_y0),
    .cfg_y1(cfg_y1),
    .cfg_format(cfg_format),
    .cfg_samples8(cfg_samples8),
    .cfg_swizzle(cfg_swizzle),
    .job_done(job_done),
    .job_sectors(job_sectors),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rgn_valid(rgn_valid),
    .rgn_seq(rgn_seq),
    .rgn_count(rgn_count),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_seq(cand_seq),
    .cand_sector(cand_sector),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .wsec_valid(wsec_valid),
    .wsec_data(wsec_data),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .wr_credit(wr_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[43:36]),
    .scan_out(scan_out[43:36])
  );

  // The top's own chains are stitched at scan insertion.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in[51:44];
  assign scan_out[51:44] = '0;

endmodule
