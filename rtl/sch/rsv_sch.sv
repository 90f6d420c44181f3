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

  // local reset stage
  logic          rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // job registers, loaded the cycle after the start pulse
  // The configuration holds for the whole job, so we take it one cycle late and keep the
  // start pulse off the enables of some three hundred flops.
  logic          job_start_q;
  logic          job_wide;
  logic          job_samples8;
  logic [1:0]    job_swizzle;
  logic [31:0]   job_src_base;
  logic [31:0]   job_dst_base;
  logic [8:0]    job_wcol;
  logic [13:0]   job_x0;
  logic [13:0]   job_x1;
  logic [13:0]   job_y0;
  logic [13:0]   job_y1;
  logic [11:0]   dst_pitch;
  logic [15:0]   src_pitch;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      job_start_q <= 1'b0;
    end else begin
      job_start_q <= job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start_q) begin
      job_wide <= cfg_format == FMT_RGBA16F;
      job_samples8 <= cfg_samples8;
      job_swizzle <= cfg_swizzle;
      job_src_base <= cfg_src_base;
      job_dst_base <= cfg_dst_base;
      job_wcol <= cfg_wcol;
      job_x0 <= cfg_x0;
      job_x1 <= cfg_x1;
      job_y0 <= cfg_y0;
      job_y1 <= cfg_y1;
      if (cfg_format == FMT_RGBA16F) begin
        dst_pitch <= {cfg_wcol, 3'd0};
        src_pitch <= cfg_samples8 ? {1'b0, cfg_wcol, 6'd0} : {2'd0, cfg_wcol, 5'd0};
      end else begin
        dst_pitch <= {1'b0, cfg_wcol, 2'd0};
        src_pitch <= cfg_samples8 ? {2'd0, cfg_wcol, 5'd0} : {3'd0, cfg_wcol, 4'd0};
      end
    end
  end

  // region walk and regions in flight
  logic          alloc_valid;
  logic [2:0]    alloc_region;
  logic [34:0]   alloc_base;
  logic [7:0]    alloc_sectors;
  logic          retire_valid;
  logic [2:0]    retire_region;
  logic [7:0]    region_busy;
  logic [279:0]  region_base;

  logic          read_valid;
  logic          read_ready;
  logic [4:0]    read_seq;
  logic [4:0]    read_x_first;
  logic [5:0]    read_x_end;
  logic [4:0]    read_y_first;
  logic [5:0]    read_y_end;
  logic [34:0]   read_src_addr;
  logic          walk_done;

  rsv_sch_region_walk u_walk (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .job_start      (job_start_q),
    .job_wide       (job_wide),
    .job_samples8   (job_samples8),
    .job_swizzle    (job_swizzle),
    .job_src_base   (job_src_base),
    .job_dst_base   (job_dst_base),
    .job_wcol       (job_wcol),
    .job_x0         (job_x0),
    .job_x1         (job_x1),
    .job_y0         (job_y0),
    .job_y1         (job_y1),
    .region_busy    (region_busy),
    .rgn_valid      (rgn_valid),
    .rgn_seq        (rgn_seq),
    .rgn_count      (rgn_count),
    .alloc_valid    (alloc_valid),
    .alloc_region   (alloc_region),
    .alloc_base     (alloc_base),
    .alloc_sectors  (alloc_sectors),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_seq       (read_seq),
    .read_x_first   (read_x_first),
    .read_x_end     (read_x_end),
    .read_y_first   (read_y_first),
    .read_y_end     (read_y_end),
    .read_src_addr  (read_src_addr),
    .walk_done      (walk_done)
  );

  rsv_sch_region_table u_regions (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .alloc_valid    (alloc_valid),
    .alloc_region   (alloc_region),
    .alloc_base     (alloc_base),
    .alloc_sectors  (alloc_sectors),
    .retire_valid   (retire_valid),
    .retire_region  (retire_region),
    .busy           (region_busy),
    .base           (region_base)
  );

  // source reads
  logic [3:0]    queue_room;
  logic [3:0]    push_valid;
  logic [139:0]  push_addr;
  logic [63:0]   push_tag;

  rsv_sch_read_gen u_read (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .job_wide        (job_wide),
    .job_samples8    (job_samples8),
    .job_swizzle     (job_swizzle),
    .src_pitch       (src_pitch),
    .region_valid    (read_valid),
    .region_ready    (read_ready),
    .region_seq      (read_seq),
    .region_x_first  (read_x_first),
    .region_x_end    (read_x_end),
    .region_y_first  (read_y_first),
    .region_y_end    (read_y_end),
    .region_src_addr (read_src_addr),
    .queue_room      (queue_room),
    .push_valid      (push_valid),
    .push_addr       (push_addr),
    .push_tag        (push_tag)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rsv_sch_req_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_local_n),
      .push_valid (push_valid[p]),
      .push_addr  (push_addr[35 * p +: 35]),
      .push_tag   (push_tag[16 * p +: 16]),
      .room       (queue_room[p]),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_addr   (req_addr[35 * p +: 35]),
      .req_tag    (req_tag[16 * p +: 16])
    );
  end

  // destination addresses of the candidates
  logic [3:0]    fill_valid;
  logic [7:0]    fill_slot;
  logic [139:0]  fill_addr;
  logic [31:0]   fill_channel;
  logic [11:0]   fill_region;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    rsv_sch_dest_calc #(
      .SLICE (k)
    ) u_dest (
      .clk          (clk),
      .rst_n        (rst_local_n),
      .job_wide     (job_wide),
      .job_swizzle  (job_swizzle),
      .dst_pitch    (dst_pitch),
      .region_base  (region_base),
      .cand_valid   (cand_valid[k]),
      .cand_slot    (cand_slot[2 * k +: 2]),
      .cand_region  (cand_seq[5 * k +: 3]),
      .cand_sector  (cand_sector[5 * k +: 5]),
      .fill_valid   (fill_valid[k]),
      .fill_slot    (fill_slot[2 * k +: 2]),
      .fill_addr    (fill_addr[35 * k +: 35]),
      .fill_channel (fill_channel[8 * k +: 8]),
      .fill_region  (fill_region[3 * k +: 3])
    );
  end

  // sector scheduler
  logic          picked_valid;
  logic [34:0]   picked_addr;
  logic [2:0]    picked_region;

  rsv_sch_pick u_pick (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .rst_early_n   (rst_n),
    .rst_port_n    (rst_port_n),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_addr     (fill_addr),
    .fill_channel  (fill_channel),
    .fill_region   (fill_region),
    .wr_credit     (wr_credit),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .picked_valid  (picked_valid),
    .picked_addr   (picked_addr),
    .picked_region (picked_region)
  );

  // write staging
  rsv_sch_write_stage u_write (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .rst_port_n    (rst_port_n),
    .scan_en       (scan_en),
    .picked_valid  (picked_valid),
    .picked_addr   (picked_addr),
    .picked_region (picked_region),
    .wsec_valid    (wsec_valid),
    .wsec_data     (wsec_data),
    .retire_valid  (retire_valid),
    .retire_region (retire_region),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data)
  );

  assign wr_strb = '1;

  // job end
  logic          job_active;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      job_active <= 1'b0;
      job_done <= 1'b0;
      job_sectors <= '0;
    end else begin
      job_done <= job_active && walk_done && region_busy == 8'd0;
      if (job_start_q) begin
        job_active <= 1'b1;
        job_sectors <= '0;
      end else begin
        if (job_active && walk_done && region_busy == 8'd0) begin
          job_active <= 1'b0;
        end
        if (retire_valid) begin
          job_sectors <= job_sectors + 32'd1;
        end
      end
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
