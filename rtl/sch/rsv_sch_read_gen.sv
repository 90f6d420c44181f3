// Source read generator: four sector reads per cycle, one for each L2 port
//
// A region's source rows are walked in aligned 256-byte chunks. The port hash spreads a chunk's
// four 64-byte granules over all four ports, so each cycle we issue one sector of every granule
// (the first half of the chunk, then the second), and each port gets exactly one read. The two
// sectors of a granule reach their port on consecutive requests, which keeps the two beats of an
// 8-sample RGBA16F pixel together.
module rsv_sch_read_gen
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          job_wide,
  input  logic          job_samples8,
  input  logic [1:0]    job_swizzle,
  input  logic [15:0]   src_pitch,

  input  logic          region_valid,
  output logic          region_ready,
  input  logic [4:0]    region_seq,
  input  logic [4:0]    region_x_first,
  input  logic [5:0]    region_x_end,
  input  logic [4:0]    region_y_first,
  input  logic [5:0]    region_y_end,
  input  logic [34:0]   region_src_addr,

  input  logic [3:0]    queue_room,
  output logic [3:0]    push_valid,
  output logic [139:0]  push_addr,
  output logic [63:0]   push_tag
);

  // region being walked
  logic        active;
  logic [4:0]  seq;
  logic [6:0]  sector_first;
  logic [6:0]  sector_end;
  logic [2:0]  chunk_first;
  logic [2:0]  chunk_last;
  logic [4:0]  y_last;

  // walk position
  logic [4:0]  y;
  logic [2:0]  chunk;
  logic        half;
  logic [34:0] row_addr;

  logic        advance;
  logic        region_end;
  logic [6:0]  load_first;
  logic [6:0]  load_end;
  logic [2:0]  load_chunk_last;

  // generate stage
  logic        gen_valid;
  logic [31:0] gen_chunk_addr;
  logic        gen_half;
  logic [2:0]  gen_chunk;
  logic [4:0]  gen_y;
  logic [4:0]  gen_seq;
  logic [6:0]  gen_sector_first;
  logic [6:0]  gen_sector_end;

  // sector range of a row, in sectors from the region's left edge
  always_comb begin
    unique case ({job_wide, job_samples8})
      2'b00: begin
        load_first = {3'd0, region_x_first[4:1]};
        load_end = {2'd0, region_x_end[5:1]};
      end
      2'b11: begin
        load_first = {1'b0, region_x_first, 1'b0};
        load_end = {region_x_end, 1'b0};
      end
      default: begin
        load_first = {2'd0, region_x_first};
        load_end = {1'b0, region_x_end};
      end
    endcase
    load_chunk_last = 3'((load_end - 7'd1) >> 3);
  end

  // every queue must have room for this push and the one still in the generate stage
  assign advance = active && queue_room == 4'hf;
  assign region_end = half && chunk == chunk_last && y == y_last;
  assign region_ready = !active || (advance && region_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (region_ready) begin
      active <= region_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (region_ready && region_valid) begin
      seq <= region_seq;
      sector_first <= load_first;
      sector_end <= load_end;
      chunk_first <= load_first[5:3];
      chunk_last <= load_chunk_last;
      y_last <= 5'(region_y_end - 6'd1);
      y <= region_y_first;
      chunk <= load_first[5:3];
      half <= 1'b0;
      row_addr <= region_src_addr;
    end else if (advance) begin
      half <= !half;
      if (half) begin
        if (chunk != chunk_last) begin
          chunk <= chunk + 3'd1;
        end else begin
          chunk <= chunk_first;
          y <= y + 5'd1;
          row_addr <= row_addr + {19'd0, src_pitch};
        end
      end
    end
  end

  // generate stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
    end else begin
      gen_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      gen_chunk_addr <= row_addr[34:3] + {29'd0, chunk};
      gen_half <= half;
      gen_chunk <= chunk;
      gen_y <= y;
      gen_seq <= seq;
      gen_sector_first <= sector_first;
      gen_sector_end <= sector_end;
    end
  end

  // one sector for each port
  always_comb begin
    logic [1:0] swap;
    logic [1:0] granule;
    logic [6:0] sector;
    logic [4:0] pixel_x;
    logic       part;
    logic [3:0] block_y;
    logic [2:0] block_x;
    logic       sector_in_block;
    logic [1:0] word;
    logic [1:0] slice;
    logic [6:0] bank_word;

    swap = gen_chunk_addr[1:0] ^ gen_chunk_addr[3:2] ^ gen_chunk_addr[5:4];
    for (int p = 0; p < PORTS; p++) begin
      granule = 2'(p) ^ swap;
      sector = {1'b0, gen_chunk, granule, gen_half};
      push_valid[p] = gen_valid && sector >= gen_sector_first && sector < gen_sector_end;
      push_addr[35 * p +: 35] = {gen_chunk_addr, granule, gen_half};

      // pixel and beat part
      unique case ({job_wide, job_samples8})
        2'b00: begin
          pixel_x = {sector[3:0], 1'b0};
          part = 1'b0;
        end
        2'b01: begin
          pixel_x = sector[4:0];
          part = sector[0];
        end
        2'b10: begin
          pixel_x = sector[4:0];
          part = 1'b0;
        end
        default: begin
          pixel_x = sector[5:1];
          part = sector[0];
        end
      endcase

      // bank layout
      if (job_wide) begin
        block_x = pixel_x[4:2];
        block_y = {1'b0, gen_y[3:1]};
        if (job_swizzle == SWZ_STANDARD) begin
          sector_in_block = pixel_x[1];
          word = {gen_y[0], pixel_x[0]};
        end else begin
          sector_in_block = gen_y[0];
          word = pixel_x[1:0];
        end
        bank_word = {block_y[2:0], block_x[2], sector_in_block, word};
      end else begin
        block_x = {1'b0, pixel_x[4:3]};
        block_y = gen_y[4:1];
        if (job_swizzle == SWZ_STANDARD) begin
          sector_in_block = pixel_x[2];
          word = {gen_y[0], pixel_x[1]};
        end else begin
          sector_in_block = gen_y[0];
          word = pixel_x[2:1];
        end
        bank_word = {block_y, sector_in_block, word};
      end
      slice = block_x[1:0] + block_y[1:0];
      push_tag[16 * p +: 16] = {1'b0, gen_seq, part, bank_word, slice};
    end
  end

endmodule
