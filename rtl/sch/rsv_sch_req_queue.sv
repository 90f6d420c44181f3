// Read request queue of one L2 port; the head entry drives the port from flops
module rsv_sch_req_queue
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          push_valid,
  input  logic [34:0]   push_addr,
  input  logic [15:0]   push_tag,
  output logic          room,

  output logic          req_valid,
  input  logic          req_ready,
  output logic [34:0]   req_addr,
  output logic [15:0]   req_tag
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][50:0] entry_data;
  logic             pop;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] insert_held;
  logic [DEPTH-1:0] insert_shifted;
  logic [DEPTH-1:0][50:0] next_held;
  logic [DEPTH-1:0][50:0] next_shifted;

  assign pop = entry_valid[0] && req_ready;

  // the generator can have one push in flight, so it stops while more than two entries are held
  assign room = !entry_valid[2];

  // Both outcomes of a pop are prepared from the entries and push_valid, and
  // req_ready, which arrives late from the top, only selects between them.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted_valid[i] = i + 1 < DEPTH ? entry_valid[(i + 1) % DEPTH] : 1'b0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      insert_held[i] = push_valid && !entry_valid[i] && (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH]);
      insert_shifted[i] = push_valid && !shifted_valid[i] && (i == 0 || shifted_valid[(i + DEPTH - 1) % DEPTH]);
      next_held[i] = insert_held[i] ? {push_tag, push_addr} : entry_data[i];
      next_shifted[i] = insert_shifted[i] ? {push_tag, push_addr} : entry_data[(i + 1) % DEPTH];
    end
  end

  assign kept_valid = pop ? shifted_valid : entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= shifted_valid | insert_shifted;
    end else begin
      entry_valid <= entry_valid | insert_held;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_data[i] <= pop ? next_shifted[i] : next_held[i];
    end
  end

  assign req_valid = entry_valid[0];
  assign req_tag = entry_data[0][50:35];
  assign req_addr = entry_data[0][34:0];

`ifndef RSV_NO_ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push_valid |-> !kept_valid[DEPTH - 1]);
`endif

endmodule
