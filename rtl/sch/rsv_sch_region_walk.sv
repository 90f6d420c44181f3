// Region walker: steps through the job's regions in row order and admits them into flight
//
// After three setup cycles we step one region every two cycles, tracking the source and destination
// addresses of each region's corner with adds only. A region passes through a bounds stage and a
// sector-count stage, then waits until its table entry (region number modulo 8) is free. On
// admission it sends the descriptor to the slices, fills the table and hands the region to the
// read generator, which stays up to three regions behind the walk.
module rsv_sch_region_walk
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          job_start,
  input  logic          job_wide,
  input  logic          job_samples8,
  input  logic [1:0]    job_swizzle,
  input  logic [31:0]   job_src_base,
  input  logic [31:0]   job_dst_base,
  input  logic [8:0]    job_wcol,
  input  logic [13:0]   job_x0,
  input  logic [13:0]   job_x1,
  input  logic [13:0]   job_y0,
  input  logic [13:0]   job_y1,

  input  logic [7:0]    region_busy,

  output logic          rgn_valid,
  output logic [4:0]    rgn_seq,
  output logic [23:0]   rgn_count,

  output logic          alloc_valid,
  output logic [2:0]    alloc_region,
  output logic [34:0]   alloc_base,
  output logic [7:0]    alloc_sectors,

  output logic          read_valid,
  input  logic          read_ready,
  output logic [4:0]    read_seq,
  output logic [4:0]    read_x_first,
  output logic [5:0]    read_x_end,
  output logic [4:0]    read_y_first,
  output logic [5:0]    read_y_end,
  output logic [34:0]   read_src_addr,

  output logic          walk_done
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_OFFSET,
    WALK_START,
    WALK_RUN,
    WALK_END
  } walk_state_t;

  walk_state_t state;

  logic [2:0]  shift_bs;
  logic [1:0]  shift_b;
  logic        tiled;

  // job constants from the setup cycles
  logic [8:0]  col_first;
  logic [8:0]  col_last;
  logic [9:0]  row_first;
  logic [9:0]  row_last;
  logic [4:0]  x_first_in;
  logic [5:0]  x_end_in;
  logic [4:0]  y_first_in;
  logic [5:0]  y_end_in;
  logic [22:0] tile_product;
  logic [13:0] inside_product;
  logic [19:0] first_row_offset;
  logic [34:0] src_offset;
  logic [34:0] dst_offset;

  logic [13:0] x_last;
  logic [13:0] y_last;
  logic [13:0] y_tile;
  logic [4:0]  y_inside;

  // walk position
  logic [8:0]  col;
  logic [9:0]  row;
  logic [4:0]  seq;
  logic [34:0] src_row;
  logic [34:0] dst_row;
  logic [34:0] src_region;
  logic [34:0] dst_region;
  logic [34:0] src_row_next;
  logic [34:0] dst_row_next;
  logic [19:0] src_row_step;
  logic [15:0] dst_row_step;
  logic [34:0] src_col_step;
  logic [34:0] dst_col_step;

  // bounds stage
  logic        bounds_valid;
  logic [4:0]  bounds_seq;
  logic [4:0]  bounds_x_first;
  logic [5:0]  bounds_x_end;
  logic [4:0]  bounds_y_first;
  logic [5:0]  bounds_y_end;
  logic [34:0] bounds_src;
  logic [34:0] bounds_dst;
  logic [7:0]  bounds_cover_x;
  logic [15:0] bounds_cover_y;
  logic [4:0]  emit_x_first;
  logic [5:0]  emit_x_end;
  logic [4:0]  emit_y_first;
  logic [5:0]  emit_y_end;

  // count stage
  logic        count_valid;
  logic [4:0]  count_seq;
  logic [4:0]  count_x_first;
  logic [5:0]  count_x_end;
  logic [4:0]  count_y_first;
  logic [5:0]  count_y_end;
  logic [34:0] count_src;
  logic [34:0] count_dst;
  logic [23:0] count_slices;

  logic [7:0]  cover_x;
  logic [15:0] cover_y;
  logic [2:0]  rows_mod [4];
  logic [23:0] slice_sectors;
  logic [7:0]  total_sectors;

  logic        emit;
  logic        count_take;
  logic        admit;

  assign shift_bs = 3'd4 + 3'(job_wide) + 3'(job_samples8);
  assign shift_b = 2'd2 + 2'(job_wide);
  assign tiled = job_swizzle != SWZ_LINEAR;

  // setup arithmetic
  always_comb begin
    x_last = job_x1 - 14'd1;
    y_last = job_y1 - 14'd1;
    if (job_wide) begin
      y_tile = {job_y0[13:4], 4'd0};
      y_inside = {1'b0, job_y0[3:0]};
    end else begin
      y_tile = {job_y0[13:5], 5'd0};
      y_inside = job_y0[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_SETUP) begin
      col_first <= job_x0[13:5];
      col_last <= x_last[13:5];
      x_first_in <= job_x0[4:0];
      x_end_in <= {1'b0, x_last[4:0]} + 6'd1;
      if (job_wide) begin
        row_first <= job_y0[13:4];
        row_last <= y_last[13:4];
        y_first_in <= {1'b0, job_y0[3:0]};
        y_end_in <= {2'b00, y_last[3:0]} + 6'd1;
      end else begin
        row_first <= {1'b0, job_y0[13:5]};
        row_last <= {1'b0, y_last[13:5]};
        y_first_in <= job_y0[4:0];
        y_end_in <= {1'b0, y_last[4:0]} + 6'd1;
      end
      tile_product <= y_tile * job_wcol;
      inside_product <= y_inside * job_wcol;
    end
  end

  // region steps
  always_comb begin
    src_row_step = job_samples8 ? {1'b0, job_wcol, 10'd0} : {2'b00, job_wcol, 9'd0};
    dst_row_step = {job_wcol, 7'd0};
    src_col_step = 35'd1 << shift_bs;
    dst_col_step = tiled ? 35'd128 : 35'd1 << shift_b;
    src_row_next = src_row + {15'd0, src_row_step};
    dst_row_next = dst_row + {19'd0, dst_row_step};
  end

  // walk
  assign emit = state == WALK_RUN && !bounds_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
    end else if (job_start) begin
      state <= WALK_SETUP;
    end else begin
      unique case (state)
        WALK_SETUP: state <= WALK_OFFSET;
        WALK_OFFSET: state <= WALK_START;
        WALK_START: state <= WALK_RUN;
        WALK_RUN: begin
          if (emit && col == col_last && row == row_last) begin
            state <= WALK_END;
          end
        end
        default: state <= state;
      endcase
    end
  end

  // corner of the first region, relative to the surface bases
  always_ff @(posedge clk) begin
    if (state == WALK_OFFSET) begin
      first_row_offset <= 20'(inside_product) << shift_bs;
      src_offset <= 35'(24'(tile_product) + 24'(col_first)) << shift_bs;
      if (tiled) begin
        dst_offset <= (35'(tile_product) << shift_b) + {19'd0, col_first, 7'd0};
      end else begin
        dst_offset <= 35'(24'(tile_product) + 24'(col_first)) << shift_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_START) begin
      col <= col_first;
      row <= row_first;
      seq <= '0;
      src_row <= {job_src_base, 3'd0} + src_offset;
      src_region <= {job_src_base, 3'd0} + src_offset;
      dst_row <= {job_dst_base, 3'd0} + dst_offset;
      dst_region <= {job_dst_base, 3'd0} + dst_offset;
    end else if (emit) begin
      seq <= seq + 5'd1;
      if (col == col_last) begin
        col <= col_first;
        row <= row + 10'd1;
        src_row <= src_row_next;
        dst_row <= dst_row_next;
        src_region <= src_row_next;
        dst_region <= dst_row_next;
      end else begin
        col <= col + 9'd1;
        src_region <= src_region + src_col_step;
        dst_region <= dst_region + dst_col_step;
      end
    end
  end

  // bounds stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bounds_valid <= 1'b0;
    end else if (emit) begin
      bounds_valid <= 1'b1;
    end else if (count_take) begin
      bounds_valid <= 1'b0;
    end
  end

  // region bounds and covered block columns and rows
  always_comb begin
    emit_x_first = col == col_first ? x_first_in : 5'd0;
    emit_x_end = col == col_last ? x_end_in : 6'd32;
    emit_y_first = row == row_first ? y_first_in : 5'd0;
    if (row == row_last) begin
      emit_y_end = y_end_in;
    end else begin
      emit_y_end = job_wide ? 6'd16 : 6'd32;
    end
    for (int bx = 0; bx < 8; bx++) begin
      if (job_wide) begin
        cover_x[bx] = 6'(4 * bx) >= {1'b0, emit_x_first} && 6'(4 * bx) < emit_x_end;
      end else begin
        cover_x[bx] = bx < 4 && 6'(8 * bx) >= {1'b0, emit_x_first} && 6'(8 * bx) < emit_x_end;
      end
    end
    for (int by = 0; by < 16; by++) begin
      cover_y[by] = 6'(2 * by) >= {1'b0, emit_y_first} && 6'(2 * by) < emit_y_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      bounds_seq <= seq;
      bounds_x_first <= emit_x_first;
      bounds_x_end <= emit_x_end;
      bounds_y_first <= emit_y_first;
      bounds_y_end <= emit_y_end;
      bounds_cover_x <= cover_x;
      bounds_cover_y <= cover_y;
      bounds_src <= src_region + (row == row_first ? 35'(first_row_offset) : 35'd0);
      bounds_dst <= dst_region;
    end
  end

  // sectors of each slice: blocks (bx, by) with (bx + by) mod 4 = k, two sectors each
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rows_mod[m] = 3'(bounds_cover_y[m]) + 3'(bounds_cover_y[m + 4]) + 3'(bounds_cover_y[m + 8]) + 3'(bounds_cover_y[m + 12]);
    end
    for (int k = 0; k < 4; k++) begin
      slice_sectors[6 * k +: 6] = '0;
      for (int bx = 0; bx < 8; bx++) begin
        if (bounds_cover_x[bx]) begin
          slice_sectors[6 * k +: 6] = slice_sectors[6 * k +: 6] + {2'b00, rows_mod[(k - bx) & 3], 1'b0};
        end
      end
    end
  end

  assign total_sectors = 8'(count_slices[5:0]) + 8'(count_slices[11:6]) + 8'(count_slices[17:12]) + 8'(count_slices[23:18]);

  // count stage
  // Admission waits for the hand-off register to empty instead of following the read
  // generator's ready, so the request queues do not reach the walk enables in one cycle.
  assign admit = count_valid && !region_busy[count_seq[2:0]] && !read_valid;
  assign count_take = bounds_valid && !count_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else if (count_take) begin
      count_valid <= 1'b1;
    end else if (admit) begin
      count_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_take) begin
      count_seq <= bounds_seq;
      count_x_first <= bounds_x_first;
      count_x_end <= bounds_x_end;
      count_y_first <= bounds_y_first;
      count_y_end <= bounds_y_end;
      count_src <= bounds_src;
      count_dst <= bounds_dst;
      count_slices <= slice_sectors;
    end
  end

  // admission: descriptor, table entry and read hand-off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rgn_valid <= 1'b0;
      rgn_seq <= '0;
      rgn_count <= '0;
      read_valid <= 1'b0;
    end else begin
      rgn_valid <= admit;
      if (admit) begin
        rgn_seq <= count_seq;
        rgn_count <= count_slices;
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      read_seq <= count_seq;
      read_x_first <= count_x_first;
      read_x_end <= count_x_end;
      read_y_first <= count_y_first;
      read_y_end <= count_y_end;
      read_src_addr <= count_src;
    end
  end

  assign alloc_valid = admit;
  assign alloc_region = count_seq[2:0];
  assign alloc_base = count_dst;
  assign alloc_sectors = total_sectors;

  assign walk_done = state == WALK_END && !bounds_valid && !count_valid;

endmodule
