// One reorder bank: the macro for regions of one parity, the queue of their
// descriptors and the completion state of the current region. A sector is
// ready when all eight of its halves are written, and its flags are cleared
// when the drain takes it, so the bank is clean again when it moves on. The
// bank moves to the next descriptor once it has drained the current region's
// count of sectors and the drain has finished reading from it.
module rsv_slc_bank (
  input  logic        clk,
  input  logic        rst_local_n,

  // descriptors of this parity
  input  logic        rgn_push,
  input  logic [4:0]  rgn_seq,
  input  logic [5:0]  rgn_count,

  // current region
  output logic        open,
  output logic [4:0]  region,

  // resolve writes
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [1:0]  wr_half,
  input  logic [4:0]  wr_region,
  input  logic [63:0] wr_data,

  // drain
  output logic        ready_any,
  output logic [4:0]  ready_sector,
  input  logic        drain_take,
  input  logic        drain_reading,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // descriptor queue, four regions of each parity in flight
  logic [3:0][4:0] desc_seq_q;
  logic [3:0][5:0] desc_count_q;
  logic [1:0] desc_head_q;
  logic [1:0] desc_tail_q;
  logic [2:0] desc_used_q;
  logic [5:0] drained_q;
  logic [5:0] region_count;
  logic       advance;

  always_comb begin
    open = desc_used_q != 3'd0;
    region = desc_seq_q[desc_head_q];
    region_count = desc_count_q[desc_head_q];
    advance = open & (drained_q == region_count) & ~drain_reading;
  end

  always_ff @(posedge clk) begin
    if (rgn_push) begin
      desc_seq_q[desc_tail_q] <= rgn_seq;
      desc_count_q[desc_tail_q] <= rgn_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      desc_head_q <= '0;
      desc_tail_q <= '0;
      desc_used_q <= '0;
      drained_q <= '0;
    end else begin
      if (rgn_push) begin
        desc_tail_q <= desc_tail_q + 2'd1;
      end
      if (advance) begin
        desc_head_q <= desc_head_q + 2'd1;
      end
      if (rgn_push & ~advance) begin
        desc_used_q <= desc_used_q + 3'd1;
      end else if (advance & ~rgn_push) begin
        desc_used_q <= desc_used_q - 3'd1;
      end
      if (advance) begin
        drained_q <= '0;
      end else if (drain_take) begin
        drained_q <= drained_q + 6'd1;
      end
    end
  end

  // half-word flags, bit 2 * word + half
  logic [255:0] written_q;
  logic [255:0] written_set;
  logic [255:0] written_clear;
  logic [31:0]  ready;
  logic [31:0]  lowest;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      written_set[i] = wr_en & (wr_addr == 7'(i / 2)) & wr_half[i % 2];
      written_clear[i] = drain_take & lowest[i / 8];
    end
    for (int s = 0; s < 32; s++) begin
      ready[s] = &written_q[8 * s +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      written_q <= '0;
    end else begin
      written_q <= (written_q | written_set) & ~written_clear;
    end
  end

  // lowest ready sector, kept one-hot for the flag clear
  logic [31:0] ready_below;

  always_comb begin
    ready_any = |ready;
    ready_below = ready << 1;
    for (int k = 1; k < 32; k = k * 2) begin
      ready_below = ready_below | (ready_below << k);
    end
    lowest = ready & ~ready_below;
    ready_sector = '0;
    for (int s = 0; s < 32; s++) begin
      ready_sector = ready_sector | ({5{lowest[s]}} & 5'(s));
    end
  end

  rsv_bank_ram u_ram (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_half(wr_half),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

`ifndef RSV_NO_ASSERTIONS
  descriptor_overflow: assert property (@(posedge clk) disable iff (!rst_local_n) !(rgn_push & (desc_used_q == 3'd4) & ~advance));
`endif
`ifndef RSV_NO_ASSERTIONS
  write_outside_region: assert property (@(posedge clk) disable iff (!rst_local_n) ~wr_en | (open & (wr_region == region)));
`endif
`ifndef RSV_NO_ASSERTIONS
  half_written_twice: assert property (@(posedge clk) disable iff (!rst_local_n) (written_q & written_set) == '0);
`endif
`ifndef RSV_NO_ASSERTIONS
  drain_past_count: assert property (@(posedge clk) disable iff (!rst_local_n) ~drain_take | (open & (drained_q != region_count)));
`endif

endmodule
