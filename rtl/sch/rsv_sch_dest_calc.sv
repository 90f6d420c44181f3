// Destination sector address and channel of one slice's candidates
//
// A slice names its sector by region number and slice sector number. We undo the bank layout
// to get the sector's first pixel in the region, form its offset from the region's base in the
// job's swizzle, and add the base from the region table. Decode, offset and add take one cycle
// each, and the sum is written straight into the candidate table.
module rsv_sch_dest_calc
  import rsv_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          job_wide,
  input  logic [1:0]    job_swizzle,
  input  logic [11:0]   dst_pitch,
  input  logic [279:0]  region_base,

  input  logic          cand_valid,
  input  logic [1:0]    cand_slot,
  input  logic [2:0]    cand_region,
  input  logic [4:0]    cand_sector,

  output logic          fill_valid,
  output logic [1:0]    fill_slot,
  output logic [34:0]   fill_addr,
  output logic [7:0]    fill_channel,
  output logic [2:0]    fill_region
);

  logic        announce_valid;
  logic [1:0]  announce_slot;
  logic [2:0]  announce_region;
  logic [4:0]  announce_sector;

  logic [3:0]  block_y;
  logic [2:0]  block_x;
  logic        sector_in_block;
  logic [4:1]  pixel_x;
  logic [4:0]  pixel_y;

  logic        decode_valid;
  logic [1:0]  decode_slot;
  logic [2:0]  decode_region;
  logic [2:0]  decode_block_x;
  logic [4:1]  decode_pixel_x;
  logic [4:0]  decode_pixel_y;
  logic [16:0] offset;

  logic [34:0] base_q;
  logic [16:0] offset_q;
  logic [2:0]  channel;

  // announcement register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_valid <= 1'b0;
    end else begin
      announce_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      announce_slot <= cand_slot;
      announce_region <= cand_region;
      announce_sector <= cand_sector;
    end
  end

  // slice sector to block and first pixel
  always_comb begin
    sector_in_block = announce_sector[0];
    if (job_wide) begin
      block_y = {1'b0, announce_sector[4:2]};
      block_x = {announce_sector[1], 2'(SLICE) - block_y[1:0]};
    end else begin
      block_y = announce_sector[4:1];
      block_x = {1'b0, 2'(SLICE) - block_y[1:0]};
    end

    if (job_swizzle == SWZ_STANDARD) begin
      pixel_y = {block_y, 1'b0};
      if (job_wide) begin
        pixel_x = {block_x, sector_in_block};
      end else begin
        pixel_x = {block_x[1:0], sector_in_block, 1'b0};
      end
    end else begin
      pixel_y = {block_y, sector_in_block};
      if (job_wide) begin
        pixel_x = {block_x, 1'b0};
      end else begin
        pixel_x = {block_x[1:0], 2'b00};
      end
    end
  end

  // decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= announce_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (announce_valid) begin
      decode_slot <= announce_slot;
      decode_region <= announce_region;
      decode_block_x <= block_x;
      decode_pixel_x <= pixel_x;
      decode_pixel_y <= pixel_y;
    end
  end

  // sector offset from the region base
  always_comb begin
    unique case ({job_swizzle, job_wide})
      {SWZ_STANDARD, 1'b0}:
        offset = {10'd0, decode_pixel_y[4], decode_pixel_x[4], decode_pixel_y[3], decode_pixel_x[3],
                  decode_pixel_y[2], decode_pixel_x[2], decode_pixel_y[1]};
      {SWZ_STANDARD, 1'b1}:
        offset = {10'd0, decode_pixel_x[4], decode_pixel_y[3], decode_pixel_x[3], decode_pixel_y[2],
                  decode_pixel_x[2], decode_pixel_y[1], decode_pixel_x[1]};
      {SWZ_DISPLAY, 1'b0}:
        offset = {10'd0, decode_pixel_y[4], decode_pixel_y[3], decode_pixel_y[2], decode_pixel_x[4],
                  decode_pixel_y[1], decode_pixel_x[3], decode_pixel_y[0]};
      {SWZ_DISPLAY, 1'b1}:
        offset = {10'd0, decode_pixel_y[3], decode_pixel_y[2], decode_pixel_x[4], decode_pixel_x[3],
                  decode_pixel_y[1], decode_pixel_x[2], decode_pixel_y[0]};
      default:
        offset = 17'(decode_pixel_y * dst_pitch) + 17'(decode_block_x);
    endcase
  end

  // offset register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      fill_slot <= decode_slot;
      fill_region <= decode_region;
      base_q <= region_base[35 * decode_region +: 35];
      offset_q <= offset;
    end
  end

  // address and channel hash
  always_comb begin
    fill_addr = base_q + {18'd0, offset_q};
    channel = fill_addr[2:0] ^ fill_addr[5:3] ^ fill_addr[8:6] ^ fill_addr[11:9] ^ fill_addr[14:12];
    fill_channel = 8'd1 << channel;
  end

endmodule
