// Reset stages of the top level
module rsv_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       rst_port_west_n,
  output logic       rst_port_east_n,
  output logic       port_enable_north,
  output logic       port_enable_west,
  output logic [3:0] rst_slice_n,
  output logic       rst_sch_n,
  output logic       rst_local_n
);

  // The copies are logically equal. Each is kept as its own flop so that it
  // can be placed next to the logic it drives, at its edge or partition.
  logic       rst_port_north_q;
  logic       rst_port_west_q;
  logic       rst_port_east_q;
  logic [3:0] rst_unit_slice_q;
  logic       rst_unit_sch_q;
  logic       rst_unit_top_q;
  logic       rst_local_q;

  // first stage, port logic
  (* keep *) always_ff @(posedge clk) rst_port_north_q <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_port_west_q <= rst_n;
  (* keep *) always_ff @(posedge clk) rst_port_east_q <= rst_n;

  // port output enables
  // A port output stays low until the first stage has been high for three
  // edges. The scheduler partition makes its own for wr_valid. A reset of one or two cycles would otherwise reopen the ports
  // before the units behind them have seen it.
  logic [1:0] port_north_delay_q;
  logic [1:0] port_west_delay_q;

  (* keep *) always_ff @(posedge clk) port_north_delay_q <= {port_north_delay_q[0], rst_port_north_q};
  (* keep *) always_ff @(posedge clk) port_west_delay_q <= {port_west_delay_q[0], rst_port_west_q};

  assign port_enable_north = rst_port_north_q && port_north_delay_q[0] && port_north_delay_q[1];
  assign port_enable_west = rst_port_west_q && port_west_delay_q[0] && port_west_delay_q[1];

  // second stage, one per partition instance and one for the top
  for (genvar k = 0; k < 4; k++) begin : gen_slice
    (* keep *) always_ff @(posedge clk) rst_unit_slice_q[k] <= rst_port_west_q;
  end
  (* keep *) always_ff @(posedge clk) rst_unit_sch_q <= rst_port_east_q;
  (* keep *) always_ff @(posedge clk) rst_unit_top_q <= rst_port_north_q;

  // third stage, the top's own units
  (* keep *) always_ff @(posedge clk) rst_local_q <= rst_unit_top_q;

  assign rst_port_west_n = rst_port_west_q;
  assign rst_port_east_n = rst_port_east_q;
  assign rst_slice_n = rst_unit_slice_q;
  assign rst_sch_n = rst_unit_sch_q;
  assign rst_local_n = rst_local_q;

endmodule
