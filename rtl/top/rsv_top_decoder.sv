// Command decoder: packet parser, shadow registers, job places and response queue
//
// Every packet is decoded in the cycle it is taken. WRITE updates a shadow
// register, and a RESOLVE that passes the job checks copies the shadow
// registers into the queued job place. The answer to a READ or an error is
// formed at once and enters the response queue one cycle later, from a stage
// register. The active job ends when its response enters the response queue,
// and the queued job becomes active at that same edge, or at once if none is
// active.
module rsv_top_decoder
  import rsv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // command and response pins
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,

  // active job
  output logic         job_start,
  output logic [31:0]  cfg_src_base,
  output logic [31:0]  cfg_dst_base,
  output logic [8:0]   cfg_wcol,
  output logic [13:0]  cfg_x0,
  output logic [13:0]  cfg_x1,
  output logic [13:0]  cfg_y0,
  output logic [13:0]  cfg_y1,
  output logic [1:0]   cfg_format,
  output logic         cfg_samples8,
  output logic [1:0]   cfg_swizzle,
  input  logic         job_done,
  input  logic [31:0]  job_sectors
);

  localparam logic [7:0] REG_SRC_BASE = 8'd0;
  localparam logic [7:0] REG_DST_BASE = 8'd1;
  localparam logic [7:0] REG_SURFACE = 8'd2;
  localparam logic [7:0] REG_RECT_X = 8'd3;
  localparam logic [7:0] REG_RECT_Y = 8'd4;
  localparam logic [7:0] REG_FORMAT = 8'd5;
  localparam logic [7:0] REG_STATUS = 8'd6;

  typedef struct packed {
    logic [15:0] tag;
    logic [31:0] src_base;
    logic [31:0] dst_base;
    logic [8:0]  wcol;
    logic [13:0] x0;
    logic [13:0] x1;
    logic [13:0] y0;
    logic [13:0] y1;
    logic [1:0]  format;
    logic        samples8;
    logic [1:0]  swizzle;
  } job_t;

  // packet fields
  logic [7:0]  opcode;
  logic [7:0]  reg_index;
  logic [15:0] packet_tag;
  logic [31:0] write_value;
  logic [63:0] unused_cmd_data;

  assign opcode = cmd_data[7:0];
  assign reg_index = cmd_data[15:8];
  assign packet_tag = cmd_data[31:16];
  assign write_value = cmd_data[95:64];
  assign unused_cmd_data = {cmd_data[127:96], cmd_data[63:32]};

  logic is_write;
  logic is_read;
  logic is_resolve;
  logic reg_known;

  assign is_write = opcode == OP_WRITE;
  assign is_read = opcode == OP_READ;
  assign is_resolve = opcode == OP_RESOLVE;
  assign reg_known = reg_index <= REG_STATUS;

  // handshake
  // The ready flop samples rst_n straight from the pin, so it is its own
  // port copy of the reset and cmd_ready needs no gate after it.
  logic ready_all_q;
  logic taken;

  assign cmd_ready = ready_all_q && port_enable;
  assign taken = cmd_valid && cmd_ready;

  // shadow registers
  logic [31:0] src_base_q;
  logic [31:0] dst_base_q;
  logic [31:0] surface_q;
  logic [31:0] rect_x_q;
  logic [31:0] rect_y_q;
  logic [31:0] format_q;
  logic        write_taken;

  assign write_taken = taken && is_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_base_q <= '0;
      dst_base_q <= '0;
      surface_q <= '0;
      rect_x_q <= '0;
      rect_y_q <= '0;
      format_q <= '0;
    end else if (write_taken) begin
      if (reg_index == REG_SRC_BASE) begin
        src_base_q <= write_value;
      end
      if (reg_index == REG_DST_BASE) begin
        dst_base_q <= write_value;
      end
      if (reg_index == REG_SURFACE) begin
        surface_q <= write_value;
      end
      if (reg_index == REG_RECT_X) begin
        rect_x_q <= write_value;
      end
      if (reg_index == REG_RECT_Y) begin
        rect_y_q <= write_value;
      end
      if (reg_index == REG_FORMAT) begin
        format_q <= write_value;
      end
    end
  end

  // job from the shadow registers
  job_t shadow_job;

  assign shadow_job.tag = packet_tag;
  assign shadow_job.src_base = src_base_q;
  assign shadow_job.dst_base = dst_base_q;
  assign shadow_job.wcol = surface_q[8:0];
  assign shadow_job.x0 = rect_x_q[13:0];
  assign shadow_job.x1 = rect_x_q[29:16];
  assign shadow_job.y0 = rect_y_q[13:0];
  assign shadow_job.y1 = rect_y_q[29:16];
  assign shadow_job.format = format_q[1:0];
  assign shadow_job.samples8 = format_q[4];
  assign shadow_job.swizzle = format_q[9:8];

  // job checks
  logic [13:0] surface_height;
  logic [13:0] surface_width;
  logic [2:0]  block_mask;
  logic        bad_mode;
  logic        empty_rect;
  logic        misaligned;
  logic        outside;
  logic        job_rejected;

  assign surface_height = surface_q[29:16];
  assign surface_width = {shadow_job.wcol, 5'd0};
  assign block_mask = shadow_job.format == FMT_RGBA16F ? 3'b011 : 3'b111;
  assign bad_mode = shadow_job.format == 2'd3 || shadow_job.swizzle == 2'd3 || shadow_job.wcol == '0;
  assign empty_rect = shadow_job.x0 >= shadow_job.x1 || shadow_job.y0 >= shadow_job.y1;
  assign misaligned = |((shadow_job.x0[2:0] | shadow_job.x1[2:0]) & block_mask) || shadow_job.y0[0] || shadow_job.y1[0];
  assign outside = shadow_job.x1 > surface_width || shadow_job.y1 > surface_height;
  assign job_rejected = bad_mode || empty_rect || misaligned || outside;

  // job places
  logic active_q;
  logic queued_q;
  logic done_pending_q;
  logic job_start_q;
  logic [15:0] jobs_ended_q;
  logic [31:0] done_sectors_q;
  job_t queued_job_q;
  job_t active_job_q;

  logic enqueue;
  logic promote;
  logic job_end;
  logic active_next;
  logic queued_next;

  assign enqueue = taken && is_resolve && !job_rejected;
  assign promote = queued_q && (!active_q || job_end);
  assign active_next = promote || (active_q && !job_end);
  assign queued_next = enqueue || (queued_q && !promote);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      queued_q <= 1'b0;
      job_start_q <= 1'b0;
      jobs_ended_q <= '0;
    end else begin
      active_q <= active_next;
      queued_q <= queued_next;
      job_start_q <= promote;
      if (job_end) begin
        jobs_ended_q <= jobs_ended_q + 16'd1;
      end
    end
  end

  // Both job registers load through their own clock gate. The active job
  // also loads during reset, so the partitions never see an unknown setup.
  logic queued_clk;
  logic active_clk;
  logic active_load;

  assign active_load = promote || !rst_n;

  rsv_clock_gate u_queued_gate (
    .clk(clk),
    .enable(enqueue),
    .test_enable(scan_en),
    .gated_clk(queued_clk)
  );

  rsv_clock_gate u_active_gate (
    .clk(clk),
    .enable(active_load),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued_job_q <= shadow_job;
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_job_q <= '0;
    end else begin
      active_job_q <= queued_job_q;
    end
  end

  assign job_start = job_start_q;
  assign cfg_src_base = active_job_q.src_base;
  assign cfg_dst_base = active_job_q.dst_base;
  assign cfg_wcol = active_job_q.wcol;
  assign cfg_x0 = active_job_q.x0;
  assign cfg_x1 = active_job_q.x1;
  assign cfg_y0 = active_job_q.y0;
  assign cfg_y1 = active_job_q.y1;
  assign cfg_format = active_job_q.format;
  assign cfg_samples8 = active_job_q.samples8;
  assign cfg_swizzle = active_job_q.swizzle;

  // register reads
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {jobs_ended_q, 14'd0, queued_q, active_q};

  always_comb begin
    case (reg_index)
      REG_SRC_BASE: read_value = src_base_q;
      REG_DST_BASE: read_value = dst_base_q;
      REG_SURFACE: read_value = surface_q;
      REG_RECT_X: read_value = rect_x_q;
      REG_RECT_Y: read_value = rect_y_q;
      REG_FORMAT: read_value = format_q;
      REG_STATUS: read_value = status_value;
      default: read_value = '0;
    endcase
  end

  // packet response
  logic        packet_responds;
  logic [7:0]  packet_status;
  logic [31:0] packet_value;
  logic [63:0] packet_response;

  always_comb begin
    packet_responds = 1'b1;
    packet_status = STATUS_UNKNOWN;
    packet_value = '0;
    if (is_write) begin
      packet_responds = !reg_known;
    end else if (is_read) begin
      if (reg_known) begin
        packet_status = STATUS_DONE;
        packet_value = read_value;
      end
    end else if (is_resolve) begin
      packet_responds = job_rejected;
      packet_status = STATUS_REJECTED;
    end
  end

  assign packet_response = {packet_value, packet_tag, packet_status, opcode};

  // job response
  logic        job_waiting;
  logic [31:0] job_count;
  logic [63:0] job_response;

  assign job_waiting = done_pending_q || job_done;
  assign job_count = done_pending_q ? done_sectors_q : job_sectors;
  assign job_response = {job_count, active_job_q.tag, STATUS_DONE, OP_RESOLVE};

  // packet response stage
  // The answer is registered here and queued in the next cycle, so that the
  // opcode decode stays out of the queue control and the active job's gate.
  logic        stage_valid_q;
  logic [63:0] stage_response_q;

  always_ff @(posedge clk) begin
    if (taken) begin
      stage_response_q <= packet_response;
    end
  end

  // response queue
  // A job yields to a packet taken in the same cycle, so queue and stage never
  // hold more than two answers, and a staged answer never passes a job that
  // already waits. A waiting job holds cmd_ready low, so after its first cycle
  // it waits only while rsp_ready holds the port.
  logic [1:0]  rsp_count_q;
  logic [63:0] rsp_head_q;
  logic [63:0] rsp_tail_q;

  logic        pop;
  logic        push_packet;
  logic        push_job;
  logic        job_room;
  logic [1:0]  kept;
  logic [1:0]  rsp_count_next;
  logic        stage_valid_next;
  logic        done_pending_next;
  logic [2:0]  held_next;
  logic [63:0] first_response;

  assign rsp_valid = port_enable && rsp_count_q != 2'd0;
  assign rsp_data = rsp_head_q;
  assign pop = rsp_valid && rsp_ready;
  assign kept = rsp_count_q - {1'b0, pop};
  assign job_room = kept == 2'd0 ? !(stage_valid_q && taken) : kept == 2'd1 && !stage_valid_q && !taken;
  assign push_job = job_waiting && job_room;
  assign job_end = push_job;
  assign push_packet = stage_valid_q && (push_job || !done_pending_q);
  assign rsp_count_next = kept + {1'b0, push_job} + {1'b0, push_packet};
  assign stage_valid_next = (taken && packet_responds) || (stage_valid_q && !push_packet);
  assign done_pending_next = job_waiting && !push_job;
  assign held_next = {1'b0, rsp_count_next} + {2'b0, stage_valid_next} + {2'b0, done_pending_next};
  assign first_response = push_job ? job_response : stage_response_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_count_q <= '0;
      stage_valid_q <= 1'b0;
      ready_all_q <= 1'b0;
      done_pending_q <= 1'b0;
    end else begin
      rsp_count_q <= rsp_count_next;
      stage_valid_q <= stage_valid_next;
      ready_all_q <= rst_pin_n && held_next < 3'd2 && !(active_next && queued_next);
      done_pending_q <= done_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (job_done && !push_job) begin
      done_sectors_q <= job_sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (kept == 2'd0) begin
      if (push_job || push_packet) begin
        rsp_head_q <= first_response;
      end
      if (push_job && push_packet) begin
        rsp_tail_q <= stage_response_q;
      end
    end else if (kept == 2'd1) begin
      if (pop) begin
        rsp_head_q <= rsp_tail_q;
      end
      if (push_job || push_packet) begin
        rsp_tail_q <= first_response;
      end
    end
  end

  // checks
`ifndef RSV_NO_ASSERTIONS
  job_done_when_active: assert property (@(posedge clk) disable iff (!rst_n)
    job_done |-> active_q && !done_pending_q);
`endif
`ifndef RSV_NO_ASSERTIONS
  response_queue_limit: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_count_q <= 2'd2);
`endif
`ifndef RSV_NO_ASSERTIONS
  resolve_has_place: assert property (@(posedge clk) disable iff (!rst_n)
    enqueue |-> !(queued_q && active_q));
`endif
`ifndef RSV_NO_ASSERTIONS
  response_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, kept} + {2'b0, push_job} + {2'b0, push_packet} <= 3'd2);
`endif
`ifndef RSV_NO_ASSERTIONS
  response_stage_counted: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, rsp_count_q} + {2'b0, stage_valid_q} <= 3'd2
    && (!ready_all_q || {1'b0, rsp_count_q} + {2'b0, stage_valid_q} + {2'b0, done_pending_q} <= 3'd1));
`endif

endmodule
