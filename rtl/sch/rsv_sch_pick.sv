// Sector scheduler: candidate table, channel history, write credits and rotating pick
//
// Every cycle we pick one of the sixteen candidates whose channel holds a write credit and was
// not written in the last two pick cycles. The pick, the history shift, the credit decrement,
// the pointer move and the entry removal all land at the same edge, so this is a one-cycle loop.
// The credit counters lag the pick by one cycle, so only a ready flag for each channel is inside
// the loop, and the picked address is read out of the table in the next cycle.
module rsv_sch_pick
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_early_n,
  input  logic          rst_port_n,

  // entry fills from the destination calculators, slice k in field k
  input  logic [3:0]    fill_valid,
  input  logic [7:0]    fill_slot,
  input  logic [139:0]  fill_addr,
  input  logic [31:0]   fill_channel,
  input  logic [11:0]   fill_region,

  input  logic [7:0]    wr_credit,

  output logic [3:0]    pick_valid,
  output logic [1:0]    pick_slot,

  // picked sector, one cycle after its pick
  output logic          picked_valid,
  output logic [34:0]   picked_addr,
  output logic [2:0]    picked_region
);

  localparam int ENTRIES = SLICES * SLOTS;

  // entry e holds slot e / 4 of slice e % 4, so the rotation steps through the slices first
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0][34:0] entry_addr;
  logic [ENTRIES-1:0][7:0] entry_channel;
  logic [ENTRIES-1:0][2:0] entry_region;
  logic [ENTRIES-1:0]  fill;

  logic [7:0]          credit_in;
  logic [CHANNELS-1:0][7:0] credit_count;
  logic [7:0]          credit_spent;
  logic [8:0]          credit_level [CHANNELS];
  logic [7:0]          credit_nonzero;
  logic [7:0]          level_one;
  logic [7:0]          level_two;

  logic                last_valid;
  logic [2:0]          last_channel;
  logic [7:0]          blocked;

  logic [7:0]          channel_open;
  logic [ENTRIES-1:0]  request;
  logic [3:0]          last_pick;
  logic [ENTRIES-1:0]  after_last;
  logic [ENTRIES-1:0]  ahead [ENTRIES];
  logic                pick_any;
  logic [ENTRIES-1:0]  grant;
  logic [7:0]          pick_channel;
  logic [ENTRIES-1:0]  grant_q;

  function automatic logic [2:0] encode_channel(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int c = 0; c < 8; c++) begin
      index = index | (3'(c) & {3{onehot[c]}});
    end
    return index;
  endfunction

  function automatic logic [3:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | (4'(e) & {4{onehot[e]}});
    end
    return index;
  endfunction

  // entry fills
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill[e] = fill_valid[e % SLICES] && fill_slot[2 * (e % SLICES) +: 2] == 2'(e / SLICES);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill[e]) begin
        entry_addr[e] <= fill_addr[35 * (e % SLICES) +: 35];
        entry_channel[e] <= fill_channel[8 * (e % SLICES) +: 8];
        entry_region[e] <= fill_region[3 * (e % SLICES) +: 3];
      end
    end
  end

  // credit input register, port logic
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= wr_credit;
    end
  end

  // Unspent credits before this cycle's pick. The counter takes the previous pick's spend one
  // cycle late, so this add runs beside the pick instead of after it.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credit_level[c] = {1'b0, credit_count[c]} + 9'(credit_in[c]) - 9'(credit_spent[c]);
      level_one[c] = credit_level[c] != 9'd0;
      level_two[c] = credit_level[c] > 9'd1;
    end
  end

  // eligibility
  always_comb begin
    channel_open = (credit_nonzero | credit_in) & ~blocked;
    for (int e = 0; e < ENTRIES; e++) begin
      request[e] = entry_valid[e] && (entry_channel[e] & channel_open) != 8'd0;
    end
  end

  // rotating pick
  // The order starts after the last pick. Each entry checks on its own the requests that
  // come ahead of it, which keeps the grant a flat AND-OR of the requests.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      after_last[j] = 4'(j) > last_pick;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (after_last[e]) begin
          ahead[e][j] = after_last[j] && j < e;
        end else begin
          ahead[e][j] = after_last[j] || j < e;
        end
      end
      grant[e] = request[e] && (request & ahead[e]) == '0;
    end
    pick_any = request != '0;
    pick_channel = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_channel = pick_channel | (entry_channel[e] & {8{grant[e]}});
    end
  end

  // A pick spends a credit only once the candidate table has been reset. After a reset of
  // one cycle the credit counters leave reset two edges before the table does, and a stale
  // entry picked in between would take a fresh credit.
  logic [7:0] spend;

  assign spend = pick_channel & {8{rst_n & rst_early_n}};

  // credit counters, port logic
  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_count[c] <= '0;
      end
      credit_spent <= '0;
      credit_nonzero <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        credit_count[c] <= credit_level[c][7:0];
      end
      credit_spent <= spend;
      credit_nonzero <= (level_two & spend) | (level_one & ~spend);
    end
  end

  // channel history and blocked-channel mask
  // The mask blocks this cycle's pick and the one before it. Keep any wider spacing in this
  // block: a third history entry only adds one more decoded term to each mask bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_channel <= '0;
      blocked <= '0;
    end else begin
      last_valid <= pick_any;
      last_channel <= encode_channel(pick_channel);
      for (int c = 0; c < CHANNELS; c++) begin
        blocked[c] <= pick_channel[c] | (last_valid && last_channel == 3'(c));
      end
    end
  end

  // pointer, entry removal and pick outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 4'd15;
      entry_valid <= '0;
      grant_q <= '0;
      pick_valid <= '0;
      pick_slot <= '0;
    end else begin
      if (pick_any) begin
        last_pick <= encode_entry(grant);
      end
      entry_valid <= fill | (entry_valid & ~grant);
      grant_q <= grant;
      for (int k = 0; k < SLICES; k++) begin
        pick_valid[k] <= grant[k] | grant[k + 4] | grant[k + 8] | grant[k + 12];
      end
      pick_slot[0] <= (grant[7:4] != 4'd0) || (grant[15:12] != 4'd0);
      pick_slot[1] <= grant[15:8] != 8'd0;
    end
  end

  // picked address, read while the entry is still unchanged
  always_comb begin
    picked_valid = grant_q != '0;
    picked_addr = '0;
    picked_region = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      picked_addr = picked_addr | (entry_addr[e] & {35{grant_q[e]}});
      picked_region = picked_region | (entry_region[e] & {3{grant_q[e]}});
    end
  end

  // checks
`ifndef RSV_NO_ASSERTIONS
  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
`endif
`ifndef RSV_NO_ASSERTIONS
  a_grant_valid: assert property (@(posedge clk) disable iff (!rst_n) (grant & ~entry_valid) == '0);
`endif
`ifndef RSV_NO_ASSERTIONS
  a_fill_empty: assert property (@(posedge clk) disable iff (!rst_n) (fill & entry_valid) == '0);
`endif
`ifndef RSV_NO_ASSERTIONS
  a_pick_credit: assert property (@(posedge clk) disable iff (!rst_n)
    (pick_channel & ~(credit_nonzero | credit_in)) == '0);
`endif
`ifndef RSV_NO_ASSERTIONS
  a_pick_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    (pick_channel & blocked) == '0);
`endif

  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit_check
`ifndef RSV_NO_ASSERTIONS
    a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_port_n)
      !credit_level[c][8]);
`endif
`ifndef RSV_NO_ASSERTIONS
    a_credit_nonzero: assert property (@(posedge clk) disable iff (!rst_port_n)
      credit_nonzero[c] == (credit_count[c] != 8'(credit_spent[c])));
`endif
  end

endmodule
