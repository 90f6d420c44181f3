// L2 request stage of one port: two-entry skid buffer with registered ready and outputs
module rsv_top_l2_request
  import rsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        scan_en,

  // from the read generator
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [34:0] in_addr,
  input  logic [15:0] in_tag,

  // L2 pins
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [34:0] l2_req_addr,
  output logic [15:0] l2_req_tag,

  // outstanding limit and FIFO push
  input  logic        room_next,
  output logic        issue,
  output logic [1:0]  issue_slice
);

  localparam int ENTRY_BITS = TAG_BITS + SECTOR_ADDR_BITS;

  logic                  out_valid_q;
  logic                  issue_valid_q;
  logic                  skid_valid_q;
  logic                  in_ready_q;
  logic [ENTRY_BITS-1:0] out_q;
  logic [ENTRY_BITS-1:0] skid_q;

  logic in_fire;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_valid_next;
  logic skid_valid_next;

  assign l2_req_valid = port_enable && issue_valid_q;
  assign issue = l2_req_valid && l2_req_ready;
  assign in_ready = in_ready_q;
  assign in_fire = in_valid && in_ready_q;
  assign out_free = !out_valid_q || issue;
  assign out_load = out_free && (skid_valid_q || in_fire);
  assign skid_load = !out_free && in_fire;
  assign out_valid_next = out_load || !out_free;
  assign skid_valid_next = !out_free && (skid_valid_q || in_fire);

  // control
  // The output is offered only while fewer than the limit are outstanding
  // after this edge, so a valid once raised stays up until it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      issue_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
      issue_valid_q <= out_valid_next && room_next;
      skid_valid_q <= skid_valid_next;
      in_ready_q <= !skid_valid_next;
    end
  end

  // entries
  logic out_clk;
  logic skid_clk;

  rsv_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  rsv_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q : {in_tag, in_addr};
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= {in_tag, in_addr};
  end

  assign l2_req_addr = out_q[SECTOR_ADDR_BITS-1:0];
  assign l2_req_tag = out_q[ENTRY_BITS-1:SECTOR_ADDR_BITS];
  assign issue_slice = out_q[SECTOR_ADDR_BITS+TAG_SLICE_LSB+1:SECTOR_ADDR_BITS+TAG_SLICE_LSB];

  // checks
`ifndef RSV_NO_ASSERTIONS
  skid_never_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    in_fire |-> !skid_valid_q);
`endif
`ifndef RSV_NO_ASSERTIONS
  valid_held_until_taken: assert property (@(posedge clk) disable iff (!rst_n || !port_enable)
    l2_req_valid && !l2_req_ready |=> l2_req_valid || !port_enable);
`endif

endmodule
