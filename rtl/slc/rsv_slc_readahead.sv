// Four read-ahead slots of one sector each. A slot is reserved and announced
// to SCH when the drain takes a sector for it, and it can be reserved again
// in the cycle after SCH's pick has been registered. Each word of each slot
// has its own clock gate, because the drain writes one word per cycle.
module rsv_slc_readahead (
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic         scan_en,

  // drain
  output logic [3:0]   slot_free,
  input  logic         reserve,
  input  logic [1:0]   reserve_slot,
  input  logic [4:0]   reserve_region,
  input  logic [4:0]   reserve_sector,
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic [1:0]   fill_word,
  input  logic [63:0]  fill_data,

  // SCH
  output logic         cand_valid,
  output logic [1:0]   cand_slot,
  output logic [4:0]   cand_seq,
  output logic [4:0]   cand_sector,
  input  logic         pick_valid,
  input  logic [1:0]   pick_slot,
  output logic         sec_valid,
  output logic [255:0] sec_data
);

  // slot state
  logic [3:0] busy_q;
  logic [3:0] full_q;
  logic       pick_valid_q;
  logic [1:0] pick_slot_q;
  logic [3:0] picked;
  logic       fill_last;

  // A picked slot is free again while its sector is still being copied to
  // sec_data. The next sector's first word reaches the slot three edges after
  // the reservation, which is after the copy.
  always_comb begin
    picked = {3'd0, pick_valid_q} << pick_slot_q;
    slot_free = ~busy_q | picked;
    fill_last = fill_valid & (fill_word == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      busy_q <= '0;
      full_q <= '0;
      pick_valid_q <= 1'b0;
      pick_slot_q <= '0;
      cand_valid <= 1'b0;
      cand_slot <= '0;
      cand_seq <= '0;
      cand_sector <= '0;
      sec_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (reserve & (reserve_slot == 2'(s))) begin
          busy_q[s] <= 1'b1;
        end else if (picked[s]) begin
          busy_q[s] <= 1'b0;
        end
        if (fill_last & (fill_slot == 2'(s))) begin
          full_q[s] <= 1'b1;
        end else if (picked[s]) begin
          full_q[s] <= 1'b0;
        end
      end
      pick_valid_q <= pick_valid;
      pick_slot_q <= pick_slot;
      // Announce at the reservation. The drain never stalls, so the last
      // word lands six edges later, one edge before SCH's earliest pick can
      // copy the slot out.
      cand_valid <= reserve;
      if (reserve) begin
        cand_slot <= reserve_slot;
        cand_seq <= reserve_region;
        cand_sector <= reserve_sector;
      end
      sec_valid <= pick_valid_q;
    end
  end

  // slot words
  logic [3:0][255:0] slot_data;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clk;
      logic [63:0] word_q;

      rsv_clock_gate u_gate (
        .clk(clk),
        .enable(fill_valid & (fill_slot == 2'(s)) & (fill_word == 2'(w))),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= fill_data;
      end

      assign slot_data[s][64 * w +: 64] = word_q;
    end
  end

  // picked sector, word w in bits 64w + 63 to 64w
  logic sec_clk;

  rsv_clock_gate u_sec_gate (
    .clk(clk),
    .enable(pick_valid_q),
    .test_enable(scan_en),
    .gated_clk(sec_clk)
  );

  always_ff @(posedge sec_clk) begin
    sec_data <= slot_data[pick_slot_q];
  end

`ifndef RSV_NO_ASSERTIONS
  pick_of_empty_slot: assert property (@(posedge clk) disable iff (!rst_local_n) ~pick_valid_q | full_q[pick_slot_q]);
`endif
`ifndef RSV_NO_ASSERTIONS
  reserve_of_busy_slot: assert property (@(posedge clk) disable iff (!rst_local_n) ~reserve | slot_free[reserve_slot]);
`endif
`ifndef RSV_NO_ASSERTIONS
  fill_of_full_slot: assert property (@(posedge clk) disable iff (!rst_local_n) ~fill_valid | ~full_q[fill_slot]);
`endif

endmodule
