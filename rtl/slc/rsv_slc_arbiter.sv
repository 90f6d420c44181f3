// Picks one lane head per cycle, round robin, among heads whose region is the
// current region of the bank of its parity. The grant pops the lane at once,
// and the chosen entry is read into the issue register in the next cycle. At
// eight samples RGBA16F a lane is taken only when both beats of a pixel are
// queued, and the arbiter then stays on it for the next cycle, so part 0 and
// part 1 reach the resolve back to back.
module rsv_slc_arbiter #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 269
) (
  input  logic             clk,
  input  logic             rst_local_n,
  input  logic             scan_en,
  input  logic             pair_mode,

  // lane heads
  input  logic [DEPTH-1:0] head [4],
  input  logic [4:0]       head_region [4],
  input  logic [DEPTH-1:0][WIDTH-1:0] entries [4],
  input  logic [3:0]       has_one,
  input  logic [3:0]       has_two,
  output logic [3:0]       pop,

  // bank state
  input  logic [1:0]       bank_open,
  input  logic [4:0]       bank_region [2],

  // issued beat
  output logic             issue_valid,
  output logic [WIDTH-1:0] issue_entry
);

  // eligible lanes
  logic [3:0] eligible;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      eligible[n] = (pair_mode ? has_two[n] : has_one[n]) & bank_open[head_region[n][0]] & (bank_region[head_region[n][0]] == head_region[n]);
    end
  end

  // round robin after the last grant
  logic       locked_q;
  logic [1:0] last_q;
  logic [3:0] grant;

  logic [3:0] last_onehot;
  logic [3:0] rotated;
  logic [3:0] first;

  always_comb begin
    last_onehot = 4'b0001 << last_q;
    rotated = 4'({eligible, eligible} >> (3'd1 + 3'(last_q)));
    first = rotated & ~(rotated - 4'd1);
    grant = locked_q ? last_onehot : 4'(({first, first} << (3'd1 + 3'(last_q))) >> 4);
    pop = grant;
  end

  // The entry is read in the cycle after its pop. A new beat can land in the
  // freed entry at the end of that cycle at the earliest, so the read still
  // sees the popped beat.
  logic                  taken_q;
  logic [3:0][DEPTH-1:0] select_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      locked_q <= 1'b0;
      last_q <= '0;
      taken_q <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      locked_q <= pair_mode & ~locked_q & (|grant);
      if (|grant) begin
        last_q <= {grant[3] | grant[2], grant[3] | grant[1]};
      end
      taken_q <= |grant;
      issue_valid <= taken_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      select_q[n] <= {DEPTH{grant[n]}} & head[n];
    end
  end

  // issue register, clocked only when a beat is taken
  logic [WIDTH-1:0] selected;
  logic             issue_clk;

  logic [DEPTH-1:0]            lane_select;
  logic [DEPTH-1:0][WIDTH-1:0] lane_entries;

  always_comb begin
    selected = '0;
    for (int n = 0; n < 4; n++) begin
      lane_select = select_q[n];
      lane_entries = entries[n];
      for (int i = 0; i < DEPTH; i++) begin
        selected = selected | ({WIDTH{lane_select[i]}} & lane_entries[i]);
      end
    end
  end

  rsv_clock_gate u_issue_gate (
    .clk(clk),
    .enable(taken_q),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_entry <= selected;
  end

`ifndef RSV_NO_ASSERTIONS
  pair_starts_with_part0: assert property (@(posedge clk) disable iff (!rst_local_n) ~(pair_mode & taken_q & (locked_q == selected[WIDTH-6])));
`endif

endmodule
