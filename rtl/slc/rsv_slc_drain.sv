// Moves ready sectors from the two banks into free read-ahead slots, one word
// per cycle. A sector is taken only with a slot reserved for it, its four
// words are read in order of w, and the next sector is chosen in the cycle
// of the last read, so the read port never idles while work is waiting. The
// macro's read data is registered before it goes to the slot.
module rsv_slc_drain (
  input  logic        clk,
  input  logic        rst_local_n,

  // banks
  input  logic [1:0]  ready_any,
  input  logic [4:0]  ready_sector [2],
  input  logic [4:0]  bank_region [2],
  output logic [1:0]  drain_take,
  output logic [1:0]  drain_reading,
  output logic [1:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data [2],

  // read-ahead slots
  input  logic [3:0]  slot_free,
  output logic        reserve,
  output logic [1:0]  reserve_slot,
  output logic [4:0]  reserve_region,
  output logic [4:0]  reserve_sector,
  output logic        fill_valid,
  output logic [1:0]  fill_slot,
  output logic [1:0]  fill_word,
  output logic [63:0] fill_data
);

  // read sequencer
  logic       active_q;
  logic       bank_q;
  logic [4:0] sector_q;
  logic [1:0] word_q;
  logic [1:0] slot_q;

  // bank choice, older region first
  logic       prefer_odd;
  logic       take_odd;
  logic       start;

  always_comb begin
    // regions in flight span less than half the sequence space
    prefer_odd = (bank_region[1] - bank_region[0]) >= 5'd16;
    take_odd = ready_any[1] & (prefer_odd | ~ready_any[0]);
    start = (~active_q | (word_q == 2'd3)) & (|slot_free) & (|ready_any);
    drain_take[0] = start & ~take_odd;
    drain_take[1] = start & take_odd;
  end

  // lowest free slot
  always_comb begin
    reserve = start;
    reserve_region = bank_region[take_odd];
    reserve_sector = ready_sector[take_odd];
    reserve_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_free[s]) begin
        reserve_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      active_q <= 1'b0;
      word_q <= '0;
    end else begin
      if (start) begin
        active_q <= 1'b1;
        word_q <= '0;
      end else if (active_q) begin
        active_q <= word_q != 2'd3;
        word_q <= word_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bank_q <= take_odd;
      sector_q <= reserve_sector;
      slot_q <= reserve_slot;
    end
  end

  always_comb begin
    rd_en[0] = active_q & ~bank_q;
    rd_en[1] = active_q & bank_q;
    rd_addr = {sector_q, word_q};
    drain_reading = rd_en;
  end

  // read data returns one cycle after the read
  logic       read_valid_q;
  logic       read_bank_q;
  logic [1:0] read_slot_q;
  logic [1:0] read_word_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_valid_q <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      read_valid_q <= active_q;
      fill_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= bank_q;
    read_slot_q <= slot_q;
    read_word_q <= word_q;
    fill_slot <= read_slot_q;
    fill_word <= read_word_q;
    fill_data <= rd_data[read_bank_q];
  end

endmodule
