// Write mux: the four slices' sector buses into one registered bus to SCH
module rsv_top_write_mux
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    sec_valid,
  input  logic [1023:0] sec_data,
  output logic          wsec_valid,
  output logic [255:0]  wsec_data
);

  // At most one slice drives a sector in a cycle, so an AND-OR merge is enough.
  logic [255:0] merged;
  logic         any_valid;

  always_comb begin
    merged = '0;
    for (int k = 0; k < SLICES; k++) begin
      merged = merged | (sec_data[256*k +: 256] & {256{sec_valid[k]}});
    end
  end

  assign any_valid = |sec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wsec_valid <= 1'b0;
    end else begin
      wsec_valid <= any_valid;
    end
  end

  logic data_clk;

  rsv_clock_gate u_data_gate (
    .clk(clk),
    .enable(any_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    wsec_data <= merged;
  end

`ifndef RSV_NO_ASSERTIONS
  one_sector_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    (sec_valid & (sec_valid - 4'd1)) == 4'd0);
`endif

endmodule
