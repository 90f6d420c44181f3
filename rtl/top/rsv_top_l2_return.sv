// L2 return side of one port: outstanding FIFO, credit allocator and landing flops
//
// Every issued request pushes its destination slice into a 128-entry FIFO.
// Because the port returns in request order, the credit pointer walks the FIFO
// ahead of the head and grants one return credit per cycle, each only after it
// has reserved an entry in the lane (slice at the pointer, this port). Beats
// land in flops at the edge, the head pops as a beat lands, and the slice's
// lane_free pulses give the reservations back.
module rsv_top_l2_return
  import rsv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        port_enable,
  input  logic        scan_en,

  // request stage
  input  logic        issue,
  input  logic [1:0]  issue_slice,
  output logic        room_next,

  // L2 pins
  input  logic        l2_ret_valid,
  input  logic [255:0] l2_ret_data,
  input  logic [15:0] l2_ret_tag,
  output logic        l2_ret_credit,

  // slices, bit k for slice k
  input  logic [3:0]  lane_free,
  output logic [3:0]  landed_valid,
  output logic [255:0] landed_data,
  output logic [15:0] landed_tag
);

  // Three lane bits cover every allowed IQ_DEPTH (3 to 6).
  localparam int DEPTH = MAX_OUTSTANDING;
  localparam int INDEX_BITS = 7;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int LANE_BITS = 3;
  localparam logic [LANE_BITS-1:0] LANE_FULL = LANE_BITS'(IQ_DEPTH);

  // Pointers carry a wrap bit. Entries from head to credit are credited and
  // not landed, entries from credit to tail are outstanding without a credit.
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] credit_q;
  logic [POINTER_BITS-1:0] credit_plus_q;
  logic [DEPTH-1:0][1:0]   slice_q;
  logic [1:0]              credit_slice_q;
  logic                    full_q;
  logic                    near_full_q;
  logic                    credit_pulse_q;
  logic [SLICES-1:0][LANE_BITS-1:0] reserved_q;
  logic [3:0]              landed_valid_q;

  logic landed;

  assign landed = |landed_valid_q;

  // outstanding limit
  // The pointer distance is compared from flops, and the request handshake
  // from the pin only picks among the results, to keep l2_req_ready short.
  logic [POINTER_BITS-1:0] outstanding;
  logic                    at_limit;
  logic                    one_below;
  logic                    two_below;
  logic                    full_next;
  logic                    near_full_next;

  assign outstanding = tail_q - head_q;
  assign at_limit = outstanding == POINTER_BITS'(DEPTH);
  assign one_below = outstanding == POINTER_BITS'(DEPTH - 1);
  assign two_below = outstanding == POINTER_BITS'(DEPTH - 2);
  assign room_next = landed || !(full_q || (near_full_q && issue));

  always_comb begin
    case ({issue, landed})
      2'b10: begin
        full_next = one_below;
        near_full_next = two_below;
      end
      2'b01: begin
        full_next = 1'b0;
        near_full_next = at_limit;
      end
      default: begin
        full_next = at_limit;
        near_full_next = one_below;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      full_q <= 1'b0;
      near_full_q <= 1'b0;
    end else begin
      if (issue) begin
        tail_q <= tail_q + POINTER_BITS'(1);
      end
      if (landed) begin
        head_q <= head_q + POINTER_BITS'(1);
      end
      full_q <= full_next;
      near_full_q <= near_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slice_q[tail_q[INDEX_BITS-1:0]] <= issue_slice;
    end
  end

  // credit allocator
  // The slice at the credit pointer is kept in credit_slice_q, read one entry
  // ahead, so the grant loop does not pass through the 128-way read mux. When
  // the entry is the one being pushed this cycle, it comes from the request.
  logic       none_uncredited;
  logic       one_uncredited;
  logic [3:0] lane_room;
  logic       grant;
  logic       take_pushed;
  logic [1:0] slice_ahead;

  assign none_uncredited = tail_q == credit_q;
  assign one_uncredited = tail_q == credit_plus_q;
  assign grant = !none_uncredited && lane_room[credit_slice_q];
  assign take_pushed = grant ? one_uncredited : none_uncredited;
  assign slice_ahead = slice_q[credit_plus_q[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      credit_plus_q <= POINTER_BITS'(1);
      credit_pulse_q <= 1'b0;
    end else begin
      if (grant) begin
        credit_q <= credit_q + POINTER_BITS'(1);
        credit_plus_q <= credit_plus_q + POINTER_BITS'(1);
      end
      credit_pulse_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pushed) begin
      credit_slice_q <= issue_slice;
    end else if (grant) begin
      credit_slice_q <= slice_ahead;
    end
  end

  assign l2_ret_credit = port_enable && credit_pulse_q;

  // lane reservations
  // A lane_free pulse in this cycle already counts as room, which takes one
  // cycle out of the loop from a freed entry to its next write.
  for (genvar k = 0; k < SLICES; k++) begin : gen_lane
    logic reserve;

    assign reserve = grant && credit_slice_q == 2'(k);
    assign lane_room[k] = reserved_q[k] != LANE_FULL || lane_free[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved_q[k] <= '0;
      end else if (reserve && !lane_free[k]) begin
        reserved_q[k] <= reserved_q[k] + LANE_BITS'(1);
      end else if (!reserve && lane_free[k]) begin
        reserved_q[k] <= reserved_q[k] - LANE_BITS'(1);
      end
    end

`ifndef RSV_NO_ASSERTIONS
    lane_limit: assert property (@(posedge clk) disable iff (!rst_n)
      reserved_q[k] <= LANE_FULL);
`endif
`ifndef RSV_NO_ASSERTIONS
    lane_free_reserved: assert property (@(posedge clk) disable iff (!rst_n)
      lane_free[k] |-> reserved_q[k] != '0);
`endif
  end

  // landing flops
  // The valids take the port reset, so no beat is taken while the port is in
  // reset. Data and tag load only with a beat, through their own clock gate.
  logic landing_clk;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_port_n) begin
        landed_valid_q[k] <= 1'b0;
      end else begin
        landed_valid_q[k] <= l2_ret_valid && l2_ret_tag[TAG_SLICE_LSB+1:TAG_SLICE_LSB] == 2'(k);
      end
    end
  end

  rsv_clock_gate u_landing_gate (
    .clk(clk),
    .enable(l2_ret_valid),
    .test_enable(scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landed_data <= l2_ret_data;
    landed_tag <= l2_ret_tag;
  end

  assign landed_valid = landed_valid_q;

  // checks
  logic [POINTER_BITS-1:0] uncredited;
  logic [POINTER_BITS-1:0] credited;
  logic [1:0]              landed_slice;

  assign uncredited = tail_q - credit_q;
  assign credited = credit_q - head_q;
  assign landed_slice = landed_tag[TAG_SLICE_LSB+1:TAG_SLICE_LSB];

`ifndef RSV_NO_ASSERTIONS
  outstanding_limit: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= POINTER_BITS'(DEPTH));
`endif
`ifndef RSV_NO_ASSERTIONS
  credit_within_outstanding: assert property (@(posedge clk) disable iff (!rst_n)
    uncredited <= outstanding && credited <= outstanding);
`endif
`ifndef RSV_NO_ASSERTIONS
  credit_needs_request: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> uncredited != '0);
`endif
`ifndef RSV_NO_ASSERTIONS
  issue_below_limit: assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> outstanding < POINTER_BITS'(DEPTH));
`endif
`ifndef RSV_NO_ASSERTIONS
  landed_was_credited: assert property (@(posedge clk) disable iff (!rst_n)
    landed |-> credited != '0);
`endif
`ifndef RSV_NO_ASSERTIONS
  landed_matches_head: assert property (@(posedge clk) disable iff (!rst_n)
    landed |-> slice_q[head_q[INDEX_BITS-1:0]] == landed_slice);
`endif
`ifndef RSV_NO_ASSERTIONS
  credit_slice_tracks_fifo: assert property (@(posedge clk) disable iff (!rst_n)
    uncredited != '0 |-> credit_slice_q == slice_q[credit_q[INDEX_BITS-1:0]]);
`endif
`ifndef RSV_NO_ASSERTIONS
  landed_one_slice: assert property (@(posedge clk) disable iff (!rst_n)
    (landed_valid_q & (landed_valid_q - 4'd1)) == 4'd0);
`endif

endmodule
