// Write staging: picked addresses wait in order for their sector data, then leave the write port
//
// The address of each pick enters an eight-entry queue one cycle after the pick. The sector
// arrives from the top's write mux some cycles later, is registered together with the queue
// head, and is registered once more in the output flops that drive the write pins.
module rsv_sch_write_stage
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_port_n,
  input  logic          scan_en,

  input  logic          picked_valid,
  input  logic [34:0]   picked_addr,
  input  logic [2:0]    picked_region,

  input  logic          wsec_valid,
  input  logic [255:0]  wsec_data,

  output logic          retire_valid,
  output logic [2:0]    retire_region,

  output logic          wr_valid,
  output logic [34:0]   wr_addr,
  output logic [255:0]  wr_data
);

  localparam int DEPTH = 8;

  logic [3:0]       write_ptr;
  logic [3:0]       read_ptr;
  logic [DEPTH-1:0] load;
  logic [37:0]      entry [DEPTH];
  logic [37:0]      head;

  logic             stage_clk;
  logic             stage_valid;
  logic [255:0]     stage_data;
  logic [34:0]      stage_addr;
  logic [2:0]       stage_region;

  logic             out_clk;
  logic             out_valid;

  // address queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (picked_valid) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (wsec_valid) begin
        read_ptr <= read_ptr + 4'd1;
      end
    end
  end

  // Each queue entry has its own clock gate, opened only in the cycle it is written, so an
  // entry that waits for its data draws no clock power (The Benefits of Using Clock Gating in
  // the Design of Networks-on-Chip, Section V).
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [37:0] entry_q;

    assign load[i] = picked_valid && write_ptr[2:0] == 3'(i);

    rsv_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {picked_region, picked_addr};
    end

    assign entry[i] = entry_q;
  end

  assign head = entry[read_ptr[2:0]];

  // staging register
  rsv_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (wsec_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= wsec_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data <= wsec_data;
    stage_addr <= head[34:0];
    stage_region <= head[37:35];
  end

  assign retire_valid = stage_valid;
  assign retire_region = stage_region;

  // port output enable
  // wr_valid stays low until rst_port_n has been high for three edges, so a
  // reset of one or two cycles cannot reopen the port before the staging
  // behind it has been reset.
  logic [1:0] port_delay_q;
  logic       port_enable;

  always_ff @(posedge clk) begin
    port_delay_q <= {port_delay_q[0], rst_port_n};
  end

  assign port_enable = rst_port_n && port_delay_q[0] && port_delay_q[1];

  // output registers, port logic
  rsv_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!port_enable) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    wr_addr <= stage_addr;
    wr_data <= stage_data;
  end

  // out_valid is set only while the port enable is high, which implies both
  // delayed copies of rst_port_n at the next edge, so the pin needs only
  // rst_port_n itself. That keeps the pin-to-pin path from rst_port_n to one
  // gate.
  assign wr_valid = out_valid && rst_port_n;

  // checks
  function automatic logic [2:0] channel_of(input logic [14:0] sector);
    return sector[2:0] ^ sector[5:3] ^ sector[8:6] ^ sector[11:9] ^ sector[14:12];
  endfunction

`ifndef RSV_NO_ASSERTIONS
  a_data_has_addr: assert property (@(posedge clk) disable iff (!rst_n)
    wsec_valid |-> read_ptr != write_ptr);
`endif
`ifndef RSV_NO_ASSERTIONS
  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    picked_valid |-> write_ptr != {~read_ptr[3], read_ptr[2:0]});
`endif
  // A pick enters the queue one cycle later and reaches the pins two cycles after its pop,
  // so every entry written seven or more edges ago must have been popped. The check waits
  // for eight cycles out of reset because the pointers before a reset mean nothing after it.
`ifndef RSV_NO_ASSERTIONS
  a_pick_to_pin: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
    && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
    |-> (read_ptr - $past(write_ptr, 7)) < 4'd8);
`endif
`ifndef RSV_NO_ASSERTIONS
  a_channel_spacing_1: assert property (@(posedge clk) disable iff (!rst_port_n)
    out_valid && $past(out_valid, 1) |-> channel_of(wr_addr[14:0]) != channel_of($past(wr_addr[14:0], 1)));
`endif
`ifndef RSV_NO_ASSERTIONS
  a_channel_spacing_2: assert property (@(posedge clk) disable iff (!rst_port_n)
    out_valid && $past(out_valid, 2) |-> channel_of(wr_addr[14:0]) != channel_of($past(wr_addr[14:0], 2)));
`endif

endmodule
