// Regions in flight: destination base and sectors still to write, by region number modulo 8
module rsv_sch_region_table
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          alloc_valid,
  input  logic [2:0]    alloc_region,
  input  logic [34:0]   alloc_base,
  input  logic [7:0]    alloc_sectors,

  input  logic          retire_valid,
  input  logic [2:0]    retire_region,

  output logic [7:0]    busy,
  output logic [279:0]  base
);

  logic [MAX_REGIONS-1:0][7:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int r = 0; r < MAX_REGIONS; r++) begin
        if (alloc_valid && alloc_region == 3'(r)) begin
          busy[r] <= 1'b1;
        end else if (retire_valid && retire_region == 3'(r) && remaining[r] == 8'd1) begin
          busy[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < MAX_REGIONS; r++) begin
      if (alloc_valid && alloc_region == 3'(r)) begin
        remaining[r] <= alloc_sectors;
        base[35 * r +: 35] <= alloc_base;
      end else if (retire_valid && retire_region == 3'(r)) begin
        remaining[r] <= remaining[r] - 8'd1;
      end
    end
  end

`ifndef RSV_NO_ASSERTIONS
  a_alloc_free: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> !busy[alloc_region]);
`endif
`ifndef RSV_NO_ASSERTIONS
  a_retire_busy: assert property (@(posedge clk) disable iff (!rst_n)
    retire_valid |-> busy[retire_region]);
`endif

endmodule
