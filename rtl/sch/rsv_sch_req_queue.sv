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
  logic [DEPTH-1:0] kept_valid;
  logic [50:0]      kept_data [DEPTH];
  logic [DEPTH-1:0] insert;

  assign pop = entry_valid[0] && req_ready;

  // the generator can have one push in flight, so it stops while more than two entries are held
  assign room = !entry_valid[2];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        kept_valid[i] = i + 1 < DEPTH ? entry_valid[(i + 1) % DEPTH] : 1'b0;
        kept_data[i] = entry_data[(i + 1) % DEPTH];
      end else begin
        kept_valid[i] = entry_valid[i];
        kept_data[i] = entry_data[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      insert[i] = push_valid && !kept_valid[i] && (i == 0 || kept_valid[(i + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        entry_data[i] <= {push_tag, push_addr};
      end else if (pop) begin
        entry_data[i] <= kept_data[i];
      end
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
