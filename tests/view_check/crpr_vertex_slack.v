// Netlist for tests/view_check/crpr_vertex_slack.tcl
// launch_near shares two delay stages of the clock with the capture flop;
// launch_far has three stages of its own and meets it only at the source.
module crpr_vertex_slack (clk, q);
  input clk;
  output q;
  wire trunk_1, trunk_2, capture_clock, far_1, far_2, far_clock, near_q, far_q, data;
  delay200 trunk_a (.A(clk), .Y(trunk_1));
  delay200 trunk_b (.A(trunk_1), .Y(trunk_2));
  delay200 capture_stage (.A(trunk_2), .Y(capture_clock));
  delay200 far_a (.A(clk), .Y(far_1));
  delay200 far_b (.A(far_1), .Y(far_2));
  delay200 far_c (.A(far_2), .Y(far_clock));
  flop launch_near (.CK(trunk_2), .D(q), .Q(near_q));
  flop launch_far (.CK(far_clock), .D(q), .Q(far_q));
  and2 merge (.A(near_q), .B(far_q), .Y(data));
  flop capture (.CK(capture_clock), .D(data), .Q(q));
endmodule
