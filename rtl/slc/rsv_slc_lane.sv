// Input-queue lane for one L2 port: a flop register file with one-hot head
// and tail pointers. Each entry has its own clock gate, opened only in the
// cycle that writes it, so an idle entry draws no clock power. The top grants
// return credits against free entries, so the lane never refuses a beat. The
// arbiter reads the head entry, so only the region of the head is muxed here.
module rsv_slc_lane #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 269
) (
  input  logic             clk,
  input  logic             rst_local_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             pop,
  output logic [DEPTH-1:0] head,
  output logic [4:0]       head_region,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic             has_one,
  output logic             has_two,
  output logic             freed
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // pointers and occupancy
  logic [DEPTH-1:0]      head_q;
  logic [DEPTH-1:0]      tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  full;

  always_comb begin
    full = count_q == COUNT_BITS'(DEPTH);
    has_one = count_q != '0;
    has_two = count_q > COUNT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head_q <= DEPTH'(1);
      tail_q <= DEPTH'(1);
      count_q <= '0;
      freed <= 1'b0;
    end else begin
      if (pop) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
      end
      if (push) begin
        tail_q <= {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
      end
      if (push & ~pop) begin
        count_q <= count_q + COUNT_BITS'(1);
      end else if (pop & ~push) begin
        count_q <= count_q - COUNT_BITS'(1);
      end
      freed <= pop;
    end
  end

  // One clock gate per entry, enabled only by a write to that entry, as in
  // "The Benefits of Using Clock Gating in the Design of Networks-on-Chip",
  // Section V.

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    rsv_clock_gate u_gate (
      .clk(clk),
      .enable(push & tail_q[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entries[i] = entry_q;
  end

  // head region
  always_comb begin
    head = head_q;
    head_region = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_region = head_region | ({5{head_q[i]}} & 5'(entries[i] >> (WIDTH - 5)));
    end
  end

`ifndef RSV_NO_ASSERTIONS
  lane_overflow: assert property (@(posedge clk) disable iff (!rst_local_n) !(push & full));
`endif
`ifndef RSV_NO_ASSERTIONS
  lane_underflow: assert property (@(posedge clk) disable iff (!rst_local_n) !(pop & ~has_one));
`endif

endmodule
