// Chirchiq-RSV top-level testbench
`timescale 1ns/1ps

module rsv_tb;
  import rsv_model_pkg::*;

  localparam int OUTSTANDING_LIMIT = 128;
  localparam int CREDIT_CAP = 255;

  // Cycles we allow between a job's last write and its answer being queued,
  // and between a change of job state and STATUS showing it. The
  // specification gives neither latency.
  localparam int SETTLE_CYCLES = 16;

  // clock and reset

  real period_ns;
  logic clk;
  logic rst_n;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pins

  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;

  logic         req_valid [4];
  logic         req_ready [4];
  logic [34:0]  req_addr [4];
  logic [15:0]  req_tag [4];
  logic         ret_valid [4];
  logic [255:0] ret_data [4];
  logic [15:0]  ret_tag [4];
  logic         ret_credit [4];

  logic         wr_valid;
  logic [34:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_strb;
  logic [7:0]   wr_credit;

  logic         scan_en;
  logic [51:0]  scan_in;
  logic [51:0]  scan_out;

  rsv_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .l2_0_req_valid(req_valid[0]),
    .l2_0_req_ready(req_ready[0]),
    .l2_0_req_addr(req_addr[0]),
    .l2_0_req_tag(req_tag[0]),
    .l2_0_ret_valid(ret_valid[0]),
    .l2_0_ret_data(ret_data[0]),
    .l2_0_ret_tag(ret_tag[0]),
    .l2_0_ret_credit(ret_credit[0]),
    .l2_1_req_valid(req_valid[1]),
    .l2_1_req_ready(req_ready[1]),
    .l2_1_req_addr(req_addr[1]),
    .l2_1_req_tag(req_tag[1]),
    .l2_1_ret_valid(ret_valid[1]),
    .l2_1_ret_data(ret_data[1]),
    .l2_1_ret_tag(ret_tag[1]),
    .l2_1_ret_credit(ret_credit[1]),
    .l2_2_req_valid(req_valid[2]),
    .l2_2_req_ready(req_ready[2]),
    .l2_2_req_addr(req_addr[2]),
    .l2_2_req_tag(req_tag[2]),
    .l2_2_ret_valid(ret_valid[2]),
    .l2_2_ret_data(ret_data[2]),
    .l2_2_ret_tag(ret_tag[2]),
    .l2_2_ret_credit(ret_credit[2]),
    .l2_3_req_valid(req_valid[3]),
    .l2_3_req_ready(req_ready[3]),
    .l2_3_req_addr(req_addr[3]),
    .l2_3_req_tag(req_tag[3]),
    .l2_3_ret_valid(ret_valid[3]),
    .l2_3_ret_data(ret_data[3]),
    .l2_3_ret_tag(ret_tag[3]),
    .l2_3_ret_credit(ret_credit[3]),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .wr_credit(wr_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors

  int errors;
  string test_name;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $error("%s", reason);
    if (errors >= 8) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // jobs in flight at the pins

  class tracked_job;
    rsv_job job;
    int tag;
    longint accepted_cycle;
    longint first_read_cycle;
    longint last_write_cycle;
    int writes_done;
    bit written [sector_t];
    bit read_seen [sector_t];
    int region_left [int];
    longint write_cycles [$];
    int write_regions [$];
    bit responded;

    function new(rsv_job job_model, int packet_tag, longint now);
      job = job_model;
      tag = packet_tag;
      accepted_cycle = now;
      first_read_cycle = -1;
      last_write_cycle = -1;
      writes_done = 0;
      responded = 0;
      region_left = job.region_sectors;
    endfunction

    // Oldest region with a covered sector still to be written
    function int oldest_region();
      foreach (region_left[r]) begin
        if (region_left[r] > 0) begin
          return r;
        end
      end
      return job.regions;
    endfunction

    function bit ended();
      return last_write_cycle >= 0;
    endfunction
  endclass

  typedef struct {
    bit is_job;
    tracked_job job;
    logic [7:0] opcode;
    logic [7:0] status;
    logic [15:0] tag;
    logic [31:0] value;
    logic [31:0] value_mask;
    int count_low;
    int count_high;
    longint cause_cycle;
  } expectation_t;

  tracked_job jobs [$];
  expectation_t expected_responses [$];
  longint job_end_cycles [$];
  logic [31:0] shadow [7];

  // L2 model state

  typedef struct {
    sector_t address;
    logic [15:0] tag;
    longint due;
  } l2_entry_t;

  l2_entry_t l2_queue [4][$];
  int l2_credits [4];
  longint l2_requests [4];
  longint l2_credits_total [4];
  longint l2_last_due [4];
  longint l2_beats [4];

  // L2 behaviour, set by the tests
  int port_latency [4];
  int port_jitter [4];
  longint port_stall_until [4];
  int port_return_percent [4];
  int late_sector [sector_t];
  int req_ready_percent [4];

  // fabric state and behaviour
  int engine_credits [8];
  int credit_todo [8];
  longint last_write_on_channel [8];
  longint last_credit_cycle [8];
  bit credit_auto;
  int credit_target;
  int credit_percent;
  longint writes_total;

  int rsp_ready_percent;
  longint rsp_hold_until;
  bit junk_in_reset;
  logic [7:0] exit_credits;

  // reset tracking
  bit in_reset;
  longint reset_start;
  longint reset_end;
  bit ready_seen_after_reset;

  // Inputs for the next cycle, computed at the rising edge and put on the
  // pins at the falling edge, so that no bench write races the design's
  // sampling edge.
  logic         ret_valid_next [4];
  logic [255:0] ret_data_next [4];
  logic [15:0]  ret_tag_next [4];
  logic         req_ready_next [4];
  logic [7:0]   wr_credit_next;
  logic         rsp_ready_next;
  longint       commands_taken;

  always @(negedge clk) begin
    for (int n = 0; n < 4; n++) begin
      ret_valid[n] = ret_valid_next[n];
      ret_data[n] = ret_data_next[n];
      ret_tag[n] = ret_tag_next[n];
      req_ready[n] = req_ready_next[n];
    end
    wr_credit = wr_credit_next;
    rsp_ready = rsp_ready_next;
  end
  int debug_level;

  function automatic void clear_state();
    jobs.delete();
    expected_responses.delete();
    job_end_cycles.delete();
    for (int i = 0; i < 7; i++) begin
      shadow[i] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      l2_queue[n].delete();
      l2_credits[n] = 0;
      l2_requests[n] = 0;
      l2_credits_total[n] = 0;
      l2_last_due[n] = 0;
      l2_beats[n] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      engine_credits[c] = 0;
      credit_todo[c] = 0;
      last_write_on_channel[c] = -100;
    end
  endfunction

  // expected responses

  function automatic int jobs_ended_before(longint when);
    int count;
    count = 0;
    foreach (job_end_cycles[i]) begin
      if (job_end_cycles[i] < when) begin
        count++;
      end
    end
    return count;
  endfunction

  // STATUS as seen at the pins is exact only where nothing changed in the
  // settling time, so the running and queued bits are checked where the job
  // state is settled and the count is given a range.
  function automatic expectation_t status_expectation(logic [15:0] tag, longint now);
    expectation_t e;
    tracked_job unended [$];
    bit recent;
    e.is_job = 0;
    e.opcode = 8'h02;
    e.status = 8'd0;
    e.tag = tag;
    e.value = 0;
    e.value_mask = 32'h0000_FFFC;
    e.count_high = jobs_ended_before(now);
    e.count_low = jobs_ended_before(now - SETTLE_CYCLES);
    e.cause_cycle = now;
    foreach (jobs[i]) begin
      if (!jobs[i].ended() || jobs[i].last_write_cycle >= now) begin
        unended.push_back(jobs[i]);
      end
    end
    recent = e.count_high != e.count_low;
    foreach (jobs[i]) begin
      if (jobs[i].accepted_cycle >= now - SETTLE_CYCLES) begin
        recent = 1;
      end
    end
    if (recent) begin
      return e;
    end
    if (unended.size() == 0) begin
      e.value_mask = 32'h0000_FFFF;
    end else if (unended[0].first_read_cycle >= 0 && unended[0].first_read_cycle < now) begin
      e.value = unended.size() >= 2 ? 32'h3 : 32'h1;
      e.value_mask = 32'h0000_FFFF;
    end
    return e;
  endfunction

  // job places and held answers

  function automatic int unended_jobs();
    int count;
    count = 0;
    foreach (jobs[i]) begin
      if (!jobs[i].ended()) begin
        count++;
      end
    end
    return count;
  endfunction

  // A job may keep its place from its RESOLVE until its answer is queued.
  // Past the settling time an ended job's answer is queued, unless two
  // answers are held already, which holds the port anyway.
  function automatic int places_maybe_held(longint now);
    int count;
    count = 0;
    foreach (jobs[i]) begin
      if (!jobs[i].responded && (!jobs[i].ended() || now - jobs[i].last_write_cycle <= SETTLE_CYCLES)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int answers_due(longint now);
    int count;
    count = 0;
    foreach (expected_responses[i]) begin
      if (expected_responses[i].cause_cycle >= 0 && expected_responses[i].cause_cycle < now) begin
        count++;
      end
    end
    return count;
  endfunction

  // Answers that the decoder must hold by now: those to packets, and those
  // of jobs that ended more than the settling time ago.
  function automatic int answers_surely_held(longint now);
    int count;
    count = 0;
    foreach (expected_responses[i]) begin
      if (!expected_responses[i].is_job && expected_responses[i].cause_cycle < now) begin
        count++;
      end else if (expected_responses[i].is_job && expected_responses[i].cause_cycle >= 0
                   && expected_responses[i].cause_cycle < now - SETTLE_CYCLES) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void expect_immediate(logic [7:0] opcode, logic [7:0] status, logic [15:0] tag,
                                           logic [31:0] value, longint now);
    expectation_t e;
    e.is_job = 0;
    e.job = null;
    e.opcode = opcode;
    e.status = status;
    e.tag = tag;
    e.value = value;
    e.value_mask = 32'hFFFF_FFFF;
    e.count_low = 0;
    e.count_high = 0;
    e.cause_cycle = now;
    expected_responses.push_back(e);
  endfunction

  // command decode at the pins

  function automatic void take_command(logic [127:0] packet, longint now);
    logic [7:0] opcode;
    logic [7:0] index;
    logic [15:0] tag;
    opcode = packet[7:0];
    index = packet[15:8];
    tag = packet[31:16];
    case (opcode)
      8'h01: begin
        if (index <= 5) begin
          shadow[index] = packet[95:64];
        end else if (index != 6) begin
          expect_immediate(opcode, 8'd2, tag, 0, now);
        end
      end
      8'h02: begin
        if (index <= 5) begin
          expect_immediate(opcode, 8'd0, tag, shadow[index], now);
        end else if (index == 6) begin
          expectation_t e;
          e = status_expectation(tag, now);
          expected_responses.push_back(e);
        end else begin
          expect_immediate(opcode, 8'd2, tag, 0, now);
        end
      end
      8'h03: begin
        rsv_job job;
        job = new();
        job.src_base = shadow[0];
        job.dst_base = shadow[1];
        job.wcol = int'(shadow[2][8:0]);
        job.height = int'(shadow[2][29:16]);
        job.x0 = int'(shadow[3][13:0]);
        job.x1 = int'(shadow[3][29:16]);
        job.y0 = int'(shadow[4][13:0]);
        job.y1 = int'(shadow[4][29:16]);
        job.format = int'(shadow[5][1:0]);
        job.samples8 = int'(shadow[5][4]);
        job.swizzle = int'(shadow[5][9:8]);
        if (job.rejected()) begin
          expect_immediate(opcode, 8'd1, tag, 0, now);
        end else begin
          tracked_job tracked;
          expectation_t e;
          job.build();
          tracked = new(job, tag, now);
          foreach (jobs[i]) begin
            foreach (job.read_tag[s]) begin
              if (jobs[i].job.read_tag.exists(s)) begin
                $fatal(1, "test setup: two jobs in flight read the same source sector");
              end
              break;
            end
          end
          jobs.push_back(tracked);
          e.is_job = 1;
          e.job = tracked;
          e.opcode = opcode;
          e.status = 8'd0;
          e.tag = tag;
          e.value = job.image.size();
          e.value_mask = 32'hFFFF_FFFF;
          e.count_low = 0;
          e.count_high = 0;
          e.cause_cycle = -1;
          expected_responses.push_back(e);
        end
      end
      default: begin
        expect_immediate(opcode, 8'd2, tag, 0, now);
      end
    endcase
  endfunction

  function automatic void check_response(logic [63:0] data, longint now);
    longint oldest;
    int match;
    oldest = -1;
    match = -1;
    foreach (expected_responses[i]) begin
      if (expected_responses[i].cause_cycle >= 0 && expected_responses[i].cause_cycle < now) begin
        if (oldest < 0 || expected_responses[i].cause_cycle < oldest) begin
          oldest = expected_responses[i].cause_cycle;
        end
      end
    end
    foreach (expected_responses[i]) begin
      expectation_t e;
      e = expected_responses[i];
      if (e.cause_cycle == oldest && data[7:0] == e.opcode && data[31:16] == e.tag && match < 0) begin
        match = i;
      end
    end
    if (oldest < 0) begin
      fail($sformatf("response %h with nothing to answer", data));
      return;
    end
    if (match < 0) begin
      fail($sformatf("response %h is not the oldest unsent answer", data));
      return;
    end
    begin
      expectation_t e;
      e = expected_responses[match];
      expected_responses.delete(match);
      if (data[15:8] != e.status) begin
        fail($sformatf("response tag %h status %0d, expected %0d", e.tag, data[15:8], e.status));
      end
      if (e.opcode == 8'h02 && e.value_mask != 32'hFFFF_FFFF && e.status == 0) begin
        int count;
        count = int'(data[63:48]);
        if ((data[63:32] & e.value_mask) != (e.value & e.value_mask)
            || count < e.count_low || count > e.count_high) begin
          fail($sformatf("STATUS read %h, expected bits %h of mask %h and %0d to %0d jobs ended",
                         data[63:32], e.value, e.value_mask, e.count_low, e.count_high));
        end
      end else if (data[63:32] != e.value) begin
        fail($sformatf("response tag %h value %h, expected %h", e.tag, data[63:32], e.value));
      end
      if (e.is_job) begin
        if (!e.job.ended() || e.job.last_write_cycle >= now) begin
          fail($sformatf("job tag %h answered before its last write", e.tag));
        end
        if (e.job.read_seen.size() != e.job.job.read_tag.size()) begin
          fail($sformatf("job tag %h answered with %0d of %0d source sectors read", e.tag,
                         e.job.read_seen.size(), e.job.job.read_tag.size()));
        end
        e.job.responded = 1;
      end
    end
  endfunction

  // read requests at the pins

  function automatic void take_request(int port, sector_t address, logic [15:0] tag, longint now);
    int owner;
    owner = -1;
    if (l2_port(address) != port) begin
      fail($sformatf("read of sector %h on port %0d, its hash gives %0d", address, port, l2_port(address)));
    end
    foreach (jobs[i]) begin
      if (owner < 0 && jobs[i].job.read_tag.exists(address)) begin
        owner = i;
      end
    end
    if (owner < 0) begin
      fail($sformatf("read of sector %h that no job covers", address));
    end else begin
      tracked_job tracked;
      tracked = jobs[owner];
      for (int i = 0; i < owner; i++) begin
        if (!jobs[i].ended() || jobs[i].last_write_cycle >= now) begin
          fail($sformatf("read of job tag %h before job tag %h ended", tracked.tag, jobs[i].tag));
          break;
        end
      end
      if (tracked.read_seen.exists(address)) begin
        fail($sformatf("sector %h read twice", address));
      end
      tracked.read_seen[address] = 1;
      if (tracked.first_read_cycle < 0) begin
        tracked.first_read_cycle = now;
      end
      if (tracked.job.read_region[address] - tracked.oldest_region() >= 8) begin
        fail($sformatf("read for region %0d while region %0d is not written", tracked.job.read_region[address],
                       tracked.oldest_region()));
      end
      if (tag !== tracked.job.read_tag[address]) begin
        fail($sformatf("read of sector %h with tag %h, expected %h", address, tag, tracked.job.read_tag[address]));
      end
    end

    l2_requests[port]++;
    if (l2_requests[port] - l2_beats[port] > OUTSTANDING_LIMIT) begin
      fail($sformatf("port %0d has %0d reads outstanding", port, l2_requests[port] - l2_beats[port]));
    end
    begin
      l2_entry_t entry;
      longint due;
      due = now + port_latency[port] + (port_jitter[port] > 0 ? $urandom_range(port_jitter[port]) : 0);
      if (late_sector.exists(address)) begin
        due += late_sector[address];
      end
      if (due < l2_last_due[port]) begin
        due = l2_last_due[port];
      end
      l2_last_due[port] = due;
      entry.address = address;
      entry.tag = tag;
      entry.due = due;
      l2_queue[port].push_back(entry);
    end
  endfunction

  // writes at the pins

  function automatic void take_write(sector_t address, logic [255:0] data, logic [31:0] strobe, longint now);
    int channel;
    tracked_job tracked;
    channel = write_channel(address);
    writes_total++;
    if (strobe != 32'hFFFF_FFFF) begin
      fail($sformatf("write of sector %h with strobes %h", address, strobe));
    end
    if (engine_credits[channel] <= 0) begin
      fail($sformatf("write of sector %h on channel %0d without a credit", address, channel));
    end
    engine_credits[channel]--;
    if (now - last_write_on_channel[channel] < 3) begin
      fail($sformatf("writes on channel %0d at cycles %0d and %0d", channel, last_write_on_channel[channel], now));
    end
    last_write_on_channel[channel] = now;

    tracked = null;
    foreach (jobs[i]) begin
      if (tracked == null && !jobs[i].ended()) begin
        tracked = jobs[i];
      end
    end
    if (tracked == null || !tracked.job.image.exists(address)) begin
      fail($sformatf("write of sector %h outside the running job's destination", address));
      return;
    end
    if (tracked.written.exists(address)) begin
      fail($sformatf("sector %h written twice", address));
      return;
    end
    if (data !== tracked.job.image[address]) begin
      for (int w = 0; w < 8; w++) begin
        if (data[32*w +: 32] !== tracked.job.image[address][32*w +: 32]) begin
          fail($sformatf("sector %h bytes %0d to %0d are %h, expected %h (%s)", address, 4*w, 4*w + 3,
                         data[32*w +: 32], tracked.job.image[address][32*w +: 32], tracked.job.describe()));
          break;
        end
      end
    end
    tracked.written[address] = 1;
    tracked.writes_done++;
    tracked.region_left[tracked.job.sector_region[address]]--;
    tracked.write_cycles.push_back(now);
    tracked.write_regions.push_back(tracked.job.sector_region[address]);
    if (tracked.writes_done == tracked.job.image.size()) begin
      tracked.last_write_cycle = now;
      job_end_cycles.push_back(now);
      foreach (expected_responses[i]) begin
        if (expected_responses[i].is_job && expected_responses[i].job == tracked) begin
          expected_responses[i].cause_cycle = now;
        end
      end
    end
  endfunction

  // pin monitor and port models

  function automatic bit chance(int percent);
    return percent >= 100 || int'($urandom_range(99)) < percent;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_n || in_reset) begin
      if (!rst_n && !in_reset) begin
        in_reset = 1;
        reset_start = cycle;
      end else begin
        if (cmd_ready || rsp_valid || wr_valid || req_valid[0] || req_valid[1] || req_valid[2] || req_valid[3]
            || ret_credit[0] || ret_credit[1] || ret_credit[2] || ret_credit[3]) begin
          fail("a port output is high in reset");
        end
      end
      if (rst_n) begin
        in_reset = 0;
        reset_end = cycle;
        ready_seen_after_reset = 0;
      end
      clear_state();
      for (int n = 0; n < 4; n++) begin
        ret_valid_next[n] = junk_in_reset && rst_n == 0 ? 1'($urandom) : 1'b0;
        ret_data_next[n] = {8{$urandom}};
        ret_tag_next[n] = 16'($urandom);
        req_ready_next[n] = 1'b1;
      end
      wr_credit_next = junk_in_reset && rst_n == 0 ? 8'($urandom) : 8'd0;
      if (rst_n) begin
        wr_credit_next = exit_credits;
        exit_credits = 0;
      end
      rsp_ready_next = 1'b1;
    end else begin
      // command and response ports
      if (cycle <= reset_end + 8 && cmd_ready) begin
        ready_seen_after_reset = 1;
      end
      if (cycle == reset_end + 8 && !ready_seen_after_reset && !cmd_ready) begin
        fail("cmd_ready still low eight cycles after reset");
      end
      if (debug_level > 0 && cmd_valid) begin
        $display("cycle %0d cmd %h ready %0d", cycle, cmd_data, cmd_ready);
      end
      if (debug_level > 0 && rsp_valid) begin
        $display("cycle %0d rsp %h ready %0d", cycle, rsp_data, rsp_ready);
      end
      if (cmd_valid && cmd_ready) begin
        if (unended_jobs() >= 2) begin
          fail($sformatf("packet %h taken while a running and a queued job are held", cmd_data[31:0]));
        end
        if (answers_surely_held(cycle) >= 2) begin
          fail($sformatf("packet %h taken while two answers are held", cmd_data[31:0]));
        end
        commands_taken++;
        take_command(cmd_data, cycle);
      end else if (cmd_valid && cycle > reset_end + 8) begin
        if (places_maybe_held(cycle) < 2 && answers_due(cycle) < 2) begin
          fail($sformatf("packet %h not taken with a job place free and %0d answers due", cmd_data[31:0],
                         answers_due(cycle)));
        end
      end
      if (rsp_valid && rsp_ready) begin
        check_response(rsp_data, cycle);
      end

      // L2 ports
      for (int n = 0; n < 4; n++) begin
        if (ret_valid[n]) begin
          l2_beats[n]++;
        end
        if (req_valid[n] && req_ready[n]) begin
          if (debug_level > 1) begin
            $display("cycle %0d read %0d %h tag %h", cycle, n, req_addr[n], req_tag[n]);
          end
          take_request(n, req_addr[n], req_tag[n], cycle);
        end
        if (ret_credit[n]) begin
          l2_credits[n]++;
          l2_credits_total[n]++;
          if (l2_credits_total[n] > l2_requests[n]) begin
            fail($sformatf("port %0d credited %0d beats for %0d reads", n, l2_credits_total[n], l2_requests[n]));
          end
        end
      end

      // write port
      for (int c = 0; c < 8; c++) begin
        if (wr_credit[c]) begin
          engine_credits[c]++;
          last_credit_cycle[c] = cycle;
        end
      end
      if (wr_valid) begin
        if (debug_level > 1) begin
          $display("cycle %0d write %h channel %0d", cycle, wr_addr, write_channel(wr_addr));
        end
        take_write(wr_addr, wr_data, wr_strb, cycle);
      end

      // next cycle's inputs
      for (int n = 0; n < 4; n++) begin
        bit send;
        send = l2_credits[n] > 0 && l2_queue[n].size() > 0 && l2_queue[n][0].due <= cycle + 1
               && cycle + 1 >= port_stall_until[n] && chance(port_return_percent[n]);
        if (send) begin
          l2_entry_t entry;
          entry = l2_queue[n].pop_front();
          l2_credits[n]--;
          ret_valid_next[n] = 1'b1;
          ret_data_next[n] = source_sector(entry.address);
          ret_tag_next[n] = entry.tag;
        end else begin
          ret_valid_next[n] = 1'b0;
          ret_data_next[n] = {8{$urandom}};
          ret_tag_next[n] = 16'($urandom);
        end
        req_ready_next[n] = chance(req_ready_percent[n]);
      end
      begin
        logic [7:0] pulses;
        pulses = 0;
        for (int c = 0; c < 8; c++) begin
          if (engine_credits[c] < CREDIT_CAP) begin
            if (credit_todo[c] > 0) begin
              pulses[c] = 1;
              credit_todo[c]--;
            end else if (credit_auto && engine_credits[c] < credit_target && chance(credit_percent)) begin
              pulses[c] = 1;
            end
          end
        end
        wr_credit_next = pulses;
      end
      rsp_ready_next = cycle + 1 >= rsp_hold_until && chance(rsp_ready_percent);
    end
  end

  // command driver

  int next_tag;

  // Called and returning at a falling edge
  task automatic command(logic [127:0] packet);
    longint taken_before;
    taken_before = commands_taken;
    cmd_valid = 1'b1;
    cmd_data = packet;
    do begin
      @(negedge clk);
    end while (commands_taken == taken_before);
    cmd_valid = 1'b0;
    cmd_data = {4{$urandom}};
  endtask

  function automatic logic [127:0] packet(logic [7:0] opcode, logic [7:0] index, logic [31:0] value);
    logic [127:0] p;
    p = {4{$urandom}};
    p[7:0] = opcode;
    p[15:8] = index;
    p[31:16] = 16'(next_tag);
    p[95:64] = value;
    next_tag++;
    return p;
  endfunction

  task automatic write_register(int index, logic [31:0] value);
    command(packet(8'h01, 8'(index), value));
  endtask

  task automatic read_register(int index);
    command(packet(8'h02, 8'(index), 0));
  endtask

  // Unnamed register bits are filled at random, since they must have no
  // effect.
  task automatic write_job_registers(rsv_job job);
    logic [31:0] noise;
    noise = $urandom;
    write_register(0, job.src_base);
    write_register(1, job.dst_base);
    write_register(2, job.surface_register() | (noise & 32'hC000_FE00));
    write_register(3, job.rect_x_register() | (noise & 32'hC000_C000));
    write_register(4, job.rect_y_register() | (noise & 32'hC000_C000));
    write_register(5, job.format_register() | (noise & 32'hFFFF_FCEC));
  endtask

  task automatic resolve();
    command(packet(8'h03, 8'($urandom), 0));
  endtask

  task automatic start_job(rsv_job job);
    write_job_registers(job);
    resolve();
  endtask

  function automatic rsv_job make_job(int format, int samples8, int swizzle, int wcol, int height,
                                      int x0, int x1, int y0, int y1, logic [31:0] src_base,
                                      logic [31:0] dst_base);
    rsv_job job;
    job = new();
    job.format = format;
    job.samples8 = samples8;
    job.swizzle = swizzle;
    job.wcol = wcol;
    job.height = height;
    job.x0 = x0;
    job.x1 = x1;
    job.y0 = y0;
    job.y1 = y1;
    job.src_base = src_base;
    job.dst_base = dst_base;
    job.derive();
    return job;
  endfunction

  // Credits for exactly the sectors of a job, by channel
  task automatic give_job_credits(rsv_job job);
    foreach (job.image[s]) begin
      credit_todo[write_channel(s)]++;
    end
  endtask

  // waits

  function automatic bit quiet();
    if (expected_responses.size() != 0) begin
      return 0;
    end
    for (int n = 0; n < 4; n++) begin
      if (l2_queue[n].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no end after %0d cycles: %0d answers and %0d jobs outstanding", limit,
                       expected_responses.size(), jobs.size()));
        finish();
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_job_ended(tracked_job tracked, int limit);
    longint start;
    start = cycle;
    while (!tracked.ended()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("job tag %h has not ended after %0d cycles (%0d of %0d sectors)", tracked.tag, limit,
                       tracked.writes_done, tracked.job.image.size()));
        finish();
      end
    end
  endtask

  task automatic finish();
    for (int n = 0; n < 4; n++) begin
      if (l2_requests[n] != l2_beats[n] && !in_reset) begin
        fail($sformatf("port %0d ends with %0d reads unanswered", n, l2_requests[n] - l2_beats[n]));
      end
    end
    if (expected_responses.size() != 0) begin
      fail($sformatf("%0d answers never sent", expected_responses.size()));
    end
    $display("test %s: %0d cycles, %0d sectors written", test_name, cycle, writes_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // settings

  task automatic default_settings();
    for (int n = 0; n < 4; n++) begin
      port_latency[n] = 96;
      port_jitter[n] = 0;
      port_stall_until[n] = 0;
      port_return_percent[n] = 100;
      req_ready_percent[n] = 100;
    end
    credit_auto = 1;
    credit_target = 64;
    credit_percent = 100;
    rsp_ready_percent = 100;
    rsp_hold_until = 0;
    junk_in_reset = 0;
  endtask

  task automatic reset_for(int count);
    rst_n = 1'b0;
    repeat (count) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // model self-check

  task automatic check_model();
    logic [15:0] samples [8];
    rsv_job job;
    for (int s = 0; s < 8; s++) begin
      samples[s] = 16'h4CE2;
    end
    if (resolve_fp16_channel(samples, 4) != 16'h4CE2) begin
      fail("model: four samples of 20000.0");
    end
    samples[0] = 16'h3C00;
    samples[1] = 16'h3C00;
    samples[2] = 16'h3C00;
    samples[3] = 16'h1000;
    // The average of 1.0, 1.0, 1.0 and 2^-11 is 0.75: the tree's sum
    // rounds to 3.0 and the division by four is exact.
    if (resolve_fp16_channel(samples, 4) != 16'h3A00) begin
      fail("model: 1.0, 1.0, 1.0 and 2^-11");
    end
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_STANDARD, 1, 32, 0, 32, 0, 32, 0, 0);
    if (job.destination_address(5, 3) != 40'h074) begin
      fail("model: standard-tiled offset of pixel (5, 3)");
    end
  endtask

  // tests


  function automatic tracked_job find_job(logic [15:0] tag);
    foreach (jobs[i]) begin
      if (jobs[i].tag == tag) begin
        return jobs[i];
      end
    end
    return null;
  endfunction

  // Sends the job and returns its record, or null when it was rejected
  task automatic run_job(rsv_job job, output tracked_job tracked);
    logic [15:0] tag;
    tag = 16'(next_tag + 6);
    start_job(job);
    @(negedge clk);
    tracked = find_job(tag);
  endtask

  // Source samples for FP16 special cases, one pattern per pixel channel
  function automatic void set_half(rsv_job job, int x, int y, int sample, int channel, logic [15:0] value);
    byte_addr_t address;
    sector_t sector;
    logic [255:0] data;
    address = job.source_address(x, y, sample);
    sector = address[39:5];
    data = source_sector(sector);
    data[8 * int'(address[4:0]) + 16 * channel +: 16] = value;
    source_override[sector] = data;
  endfunction

  function automatic logic [15:0] random_half();
    logic [15:0] special [16];
    special = '{16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h03FF, 16'h0400, 16'h3C00, 16'hBC00,
                16'h4CE2, 16'h7BFF, 16'hFBFF, 16'h7C00, 16'hFC00, 16'h7C01, 16'hFFFF, 16'h1000};
    return $urandom_range(1) ? special[$urandom_range(15)] : 16'($urandom);
  endfunction

  function automatic void fill_special(rsv_job job);
    logic [15:0] halves [8];
    for (int y = job.y0; y < job.y1; y++) begin
      for (int x = job.x0; x < job.x1; x++) begin
        for (int c = 0; c < 4; c++) begin
          int pattern;
          logic sign;
          pattern = $urandom_range(16);
          sign = 1'($urandom);
          for (int s = 0; s < 8; s++) begin
            case (pattern)
              0: halves[s] = 16'h4CE2;
              1: halves[s] = 16'h7BFF;
              2: halves[s] = s == 1 ? 16'hFBFF : 16'h7BFF;
              3: halves[s] = s % 4 == 3 ? 16'h1000 : 16'h3C00;
              4: halves[s] = 16'h8000;
              5: halves[s] = s == 2 ? 16'h0000 : 16'h8000;
              6: halves[s] = s == 3 ? 16'h7C00 : random_half() & 16'hBFFF;
              7: halves[s] = s == 5 % job.count ? 16'hFC00 : random_half() & 16'hBFFF;
              8: halves[s] = s == 0 ? 16'h7C00 : (s == job.count - 1 ? 16'hFC00 : 16'h3C00);
              9: halves[s] = s == 1 ? 16'h7C01 : 16'h4000;
              10: halves[s] = s == 2 ? 16'hFFFF : 16'h7C00;
              11: halves[s] = s == 0 ? 16'h0001 : 16'h0000;
              12: halves[s] = s == 0 ? 16'h8001 : 16'h0000;
              13: halves[s] = 16'h03FF;
              14: halves[s] = 16'h7BFF - 16'(s);
              // A subnormal average of 2.5 units must round to 2: a tie to even
              15: halves[s] = s < 2 ? {sign, job.count == 8 ? 15'h000A : 15'h0005} : {sign, 15'h0000};
              default: halves[s] = random_half();
            endcase
          end
          for (int s = 0; s < job.count; s++) begin
            set_half(job, x, y, s, c, halves[s]);
          end
        end
      end
    end
  endfunction

  function automatic real write_rate(tracked_job tracked);
    longint first;
    longint last;
    int count;
    first = -1;
    last = -1;
    foreach (tracked.write_cycles[i]) begin
      if (tracked.write_regions[i] == 1 && (first < 0 || tracked.write_cycles[i] < first)) begin
        first = tracked.write_cycles[i];
      end
      if (tracked.write_regions[i] == tracked.job.regions - 2 && tracked.write_cycles[i] > last) begin
        last = tracked.write_cycles[i];
      end
    end
    count = 0;
    foreach (tracked.write_cycles[i]) begin
      if (tracked.write_cycles[i] >= first && tracked.write_cycles[i] <= last) begin
        count++;
      end
    end
    if (first < 0 || last <= first) begin
      fail("no steady-state window in the workload");
      return 0.0;
    end
    return real'(count) / real'(last - first + 1);
  endfunction

  // sustained rate at 4 and 8 samples, and the activity for power
  task automatic test_workload();
    rsv_job job;
    tracked_job four;
    tracked_job eight;
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 16, 32, 0, 512, 0, 32, 32'h0001_0000, 32'h0100_0000);
    run_job(job, four);
    job = make_job(FORMAT_RGBA16F, 1, SWIZZLE_LINEAR, 8, 32, 0, 256, 0, 32, 32'h4002_0000, 32'h0200_0000);
    run_job(job, eight);
    wait_idle(30000);
    if (four == null || eight == null) begin
      fail("workload job rejected");
      return;
    end
    $display("FIGURE sectors_per_cycle_4x %0.4f", write_rate(four));
    $display("FIGURE sectors_per_cycle_8x %0.4f", write_rate(eight));
  endtask

  // every format, sample count and swizzle, on partly covered regions
  task automatic test_matrix();
    int index;
    index = 0;
    for (int format = 0; format < 3; format++) begin
      for (int samples8 = 0; samples8 < 2; samples8++) begin
        for (int swizzle = 0; swizzle < 3; swizzle++) begin
          rsv_job job;
          tracked_job tracked;
          int block;
          int wcol;
          int x0;
          int x1;
          int y0;
          int y1;
          block = format == FORMAT_RGBA16F ? 4 : 8;
          wcol = 2 + index % 3;
          x0 = block * $urandom_range(7);
          x1 = x0 + block * $urandom_range(7, 2);
          y0 = 2 * $urandom_range(format == FORMAT_RGBA16F ? 7 : 15);
          y1 = y0 + 2 * $urandom_range(4, 1);
          job = make_job(format, samples8, swizzle, wcol, y1 + 2 * $urandom_range(3), x0, x1, y0, y1,
                         32'(index + 1) << 12 | (format == FORMAT_RGBA16F && index % 2 ? 32'h4000_0000 : 0)
                         | (index % 3 == 2 ? 32'h8000_0000 : 0),
                         32'h0400_0000 + (32'(index) << 10) | (index % 2 ? 32'h8000_0000 : 0));
          for (int n = 0; n < 4; n++) begin
            port_latency[n] = 20 + 10 * n;
            port_jitter[n] = 20;
          end
          run_job(job, tracked);
          index++;
        end
      end
    end
    wait_idle(30000);
  endtask

  // FP16 special values and large sums
  task automatic test_fp16();
    for (int samples8 = 0; samples8 < 2; samples8++) begin
      for (int swizzle = 0; swizzle < 3; swizzle++) begin
        rsv_job job;
        tracked_job tracked;
        job = make_job(FORMAT_RGBA16F, samples8, swizzle, 2, 16, 4, 44, 2, 10,
                       32'h0002_0000 + (32'(samples8 * 3 + swizzle) << 12), 32'h0500_0000 + (32'(swizzle) << 12));
        fill_special(job);
        run_job(job, tracked);
      end
    end
    wait_idle(30000);
  endtask

  // credit starvation, single-channel jobs and credit bursts
  task automatic test_credits();
    rsv_job job;
    tracked_job tracked;
    int channel;
    int slowest;
    logic [7:0] starved;

    // every sector on one channel, credits one at a time
    credit_auto = 0;
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 63, 16, 0, 8, 0, 16, 32'h0003_0000, 32'h0010_0000);
    job.build();
    channel = -1;
    foreach (job.image[s]) begin
      if (channel >= 0 && write_channel(s) != channel) begin
        $fatal(1, "test setup: the single-channel job spans channels");
      end
      channel = write_channel(s);
    end
    run_job(job, tracked);
    wait_cycles(1500);
    if (tracked.writes_done != 0) begin
      fail("write without credits");
    end
    slowest = 0;
    for (int i = 0; i < 16; i++) begin
      int done_before;
      done_before = tracked.writes_done;
      credit_todo[channel] = 1;
      while (tracked.writes_done == done_before) begin
        @(negedge clk);
        if (cycle - last_credit_cycle[channel] > 13 && last_credit_cycle[channel] > tracked.accepted_cycle
            && credit_todo[channel] == 0) begin
          fail($sformatf("credit of channel %0d at cycle %0d not spent within 13 cycles", channel,
                         last_credit_cycle[channel]));
          finish();
        end
      end
      if (last_write_on_channel[channel] - last_credit_cycle[channel] > slowest) begin
        slowest = int'(last_write_on_channel[channel] - last_credit_cycle[channel]);
      end
      wait_cycles(2);
    end
    $display("credit to write: %0d cycles at most", slowest);
    wait_idle(3000);

    // the last row of a job is one channel, with plenty of credits
    credit_auto = 1;
    job = make_job(FORMAT_RGBA8, 1, SWIZZLE_LINEAR, 16, 4, 248, 264, 0, 2, 32'h0004_0000, 32'h0011_0000);
    job.build();
    if (write_channel(35'h0088_0000 + 95) != write_channel(35'h0088_0000 + 96)) begin
      $fatal(1, "test setup: the last row spans channels");
    end
    run_job(job, tracked);
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 63, 16, 0, 8, 0, 16, 32'h0005_0000, 32'h0012_0000);
    run_job(job, tracked);
    wait_idle(5000);

    // credits in bursts, with long droughts
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_STANDARD, 4, 32, 0, 128, 0, 32, 32'h0006_0000, 32'h0013_0000);
    credit_auto = 0;
    run_job(job, tracked);
    wait_cycles(400);
    credit_auto = 1;
    credit_target = 255;
    wait_cycles(40);
    credit_auto = 0;
    wait_cycles(300);
    credit_auto = 1;
    credit_target = 4;
    credit_percent = 30;
    wait_idle(20000);

    // one channel starved across region boundaries
    // With no credits at all, slice 1 fills its four read-ahead slots with
    // its sectors of regions 0 and 1, older first. Credits then return on
    // every channel except those of its region 1 sectors, so slots 0 and 1
    // move on to later regions while slot 3 still holds region 1. That
    // sector must still retire region 1, or region 9 is never admitted.
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 32, 2, 0, 1024, 0, 2, 32'h001E_0000, 32'h0076_0000);
    job.build();
    starved = '0;
    for (int region = 1; region >= 0; region--) begin
      for (int x = 32 * region; x < 32 * region + 32; x++) begin
        for (int y = 0; y < 2; y++) begin
          byte_addr_t address;
          address = job.destination_address(x, y);
          if (job.slice_of(x, y) == 1 && region == 1) begin
            starved[write_channel(address[39:5])] = 1;
          end else if (job.slice_of(x, y) == 1 && starved[write_channel(address[39:5])]) begin
            $fatal(1, "test setup: slice 1 writes a starved channel in region 0");
          end
        end
      end
    end

    // The reset clears the credits left from the bursts.
    credit_auto = 0;
    reset_for(2);
    run_job(job, tracked);
    wait_cycles(600);
    for (int i = 0; i < 500; i++) begin
      for (int c = 0; c < 8; c++) begin
        if (!starved[c] && engine_credits[c] + credit_todo[c] < 4) begin
          credit_todo[c]++;
        end
      end
      @(negedge clk);
    end
    $display("starved channels %b: %0d of %0d sectors written, %0d left in region 1", starved, tracked.writes_done,
             tracked.job.image.size(), tracked.region_left[1]);
    credit_auto = 1;
    credit_target = 64;
    credit_percent = 100;
    wait_idle(3000);
  endtask

  // back-pressure on every port
  task automatic test_backpressure();
    rsv_job job;
    tracked_job tracked;
    for (int n = 0; n < 4; n++) begin
      port_latency[n] = 30;
      port_jitter[n] = 80;
      port_return_percent[n] = 60;
      req_ready_percent[n] = 40 + 10 * n;
    end
    rsp_ready_percent = 50;
    credit_percent = 50;
    credit_target = 8;
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_STANDARD, 4, 32, 32, 96, 0, 16, 32'h0007_0000, 32'h0020_0000);
    run_job(job, tracked);
    job = make_job(FORMAT_RGBA16F, 1, SWIZZLE_LINEAR, 2, 16, 4, 36, 2, 12, 32'h4008_0000, 32'h0021_0000);
    run_job(job, tracked);
    port_stall_until[2] = cycle + 500;
    rsp_hold_until = cycle + 300;
    read_register(0);
    read_register(5);
    read_register(6);
    job = make_job(FORMAT_RGB10A2, 1, SWIZZLE_DISPLAY, 3, 24, 16, 80, 4, 20, 32'h0009_0000, 32'h0022_0000);
    run_job(job, tracked);
    job = make_job(FORMAT_RGBA16F, 0, SWIZZLE_STANDARD, 2, 16, 0, 64, 0, 16, 32'h000A_0000, 32'h0023_0000);
    run_job(job, tracked);
    read_register(1);
    wait_idle(40000);
  endtask

  // long L2 latency, data only
  task automatic test_latency();
    rsv_job job;
    tracked_job tracked;
    for (int n = 0; n < 4; n++) begin
      port_latency[n] = 600;
    end
    job = make_job(FORMAT_RGBA8, 1, SWIZZLE_LINEAR, 4, 32, 0, 128, 0, 16, 32'h000B_0000, 32'h0030_0000);
    run_job(job, tracked);
    job = make_job(FORMAT_RGBA16F, 0, SWIZZLE_DISPLAY, 4, 32, 0, 64, 0, 32, 32'h400C_0000, 32'h0031_0000);
    run_job(job, tracked);
    wait_idle(30000);
  endtask

  // registers, job checks and packets that are refused
  task automatic test_config();
    rsv_job job;
    tracked_job tracked;

    for (int i = 0; i < 7; i++) begin
      read_register(i);
    end
    for (int i = 0; i < 6; i++) begin
      write_register(i, $urandom);
      read_register(i);
    end

    // STATUS is read only: a write changes nothing and is not answered
    write_register(6, 32'hFFFF_FFFF);
    write_register(6, 32'h0001_0003);
    for (int i = 0; i < 7; i++) begin
      read_register(i);
    end
    command(packet(8'h00, 8'h00, 0));
    command(packet(8'h04, 8'h01, 0));
    command(packet(8'h81, 8'h00, 0));
    command(packet(8'hFF, 8'h02, 0));
    command(packet(8'h01, 8'h07, 32'h1234_5678));
    command(packet(8'h02, 8'h07, 0));
    command(packet(8'h01, 8'hFF, 32'h1));
    command(packet(8'h02, 8'h80, 0));
    wait_idle(200);

    // one check broken at a time
    for (int i = 0; i < 12; i++) begin
      job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 2, 8, 8, 32, 2, 6, 32'h000D_0000, 32'h0040_0000);
      case (i)
        0: job.format = 3;
        1: job.swizzle = 3;
        2: job.wcol = 0;
        3: job.x1 = job.x0;
        4: job.y1 = job.y0;
        5: job.x0 = 4;
        6: job.x1 = 36;
        7: job.y0 = 1;
        8: job.y1 = 5;
        9: job.x1 = 72;
        10: job.y1 = 10;
        default: begin
          job.format = FORMAT_RGBA16F;
          job.x0 = 2;
        end
      endcase
      if (!job.rejected()) begin
        $fatal(1, "test setup: job check case %0d is accepted", i);
      end
      run_job(job, tracked);
    end
    wait_idle(200);
    wait_cycles(300);
    if (writes_total != 0) begin
      fail("a rejected job wrote");
    end

    // accepted edges: the rectangle reaches the surface's end, 4-pixel blocks at 8 bytes
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_DISPLAY, 1, 4, 0, 32, 2, 4, 32'h000E_0000, 32'h0041_0000);
    run_job(job, tracked);
    job = make_job(FORMAT_RGBA16F, 0, SWIZZLE_STANDARD, 1, 6, 4, 12, 4, 6, 32'h000F_0000, 32'h0042_0000);
    run_job(job, tracked);
    // an aligned rectangle on part of one region
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_STANDARD, 2, 8, 8, 16, 2, 6, 32'h0010_0000, 32'h0043_0000);
    run_job(job, tracked);
    wait_idle(5000);
    wait_cycles(20);
    read_register(6);
    wait_idle(200);
  endtask

  // a queued job, packets held while both job places are full, and a job
  // answer that finds the response queue full
  task automatic test_queue();
    rsv_job first;
    rsv_job second;
    rsv_job third;
    rsv_job fourth;
    rsv_job fifth;
    tracked_job first_tracked;
    tracked_job second_tracked;
    tracked_job fourth_tracked;
    longint taken_before;
    int held;
    logic [15:0] fifth_tag;

    credit_auto = 0;
    first = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 4, 32, 0, 96, 0, 32, 32'h0011_0000, 32'h0050_0000);
    second = make_job(FORMAT_RGBA16F, 1, SWIZZLE_STANDARD, 2, 16, 0, 32, 0, 16, 32'h4012_0000, 32'h0051_0000);
    third = make_job(FORMAT_RGB10A2, 0, SWIZZLE_DISPLAY, 3, 8, 8, 48, 2, 8, 32'h0013_0000, 32'h0052_0000);
    first.build();
    give_job_credits(first);
    held = -1;
    for (int c = 0; c < 8; c++) begin
      if (held < 0 && credit_todo[c] > 0) begin
        held = c;
        credit_todo[c]--;
      end
    end

    run_job(first, first_tracked);
    run_job(second, second_tracked);

    // Offered while both places are full, so every packet waits for the
    // first job's last credit.
    taken_before = commands_taken;
    fork
      begin
        write_register(6, 32'hFFFF_FFFF);
        write_register(2, 32'h0010_0000);
        resolve();
        write_job_registers(third);
        read_register(6);
        resolve();
      end
    join_none

    while (first_tracked.writes_done + 1 < first_tracked.job.image.size()) begin
      @(negedge clk);
    end
    wait_cycles(400);
    if (first_tracked.ended()) begin
      fail("first job ended without its last credit");
    end
    if (commands_taken != taken_before) begin
      fail("a packet was taken while a running and a queued job are held");
    end
    credit_todo[held] = 1;
    wait_job_ended(first_tracked, 2000);
    credit_auto = 1;
    wait_idle(20000);

    // The job's answer finds two READ answers held behind a stalled
    // response port, so the next RESOLVE must wait for the port.
    fourth = make_job(FORMAT_RGBA8, 1, SWIZZLE_STANDARD, 2, 8, 0, 64, 0, 8, 32'h0053_0000, 32'h0054_0000);
    fifth = make_job(FORMAT_RGBA16F, 0, SWIZZLE_LINEAR, 2, 8, 0, 32, 2, 6, 32'h4055_0000, 32'h0056_0000);
    run_job(fourth, fourth_tracked);
    write_job_registers(fifth);
    while (fourth_tracked.first_read_cycle < 0) begin
      @(negedge clk);
    end
    rsp_hold_until = cycle + 100000;
    read_register(1);
    read_register(6);
    fifth_tag = 16'(next_tag);
    fork
      resolve();
    join_none
    wait_job_ended(fourth_tracked, 5000);
    wait_cycles(300);
    if (find_job(fifth_tag) != null) begin
      fail("RESOLVE taken while two answers are held");
    end
    rsp_hold_until = 0;
    wait_idle(20000);
    if (find_job(fifth_tag) == null) begin
      fail("RESOLVE after the stalled answers was never run");
    end

    // READs back to back across a job's last writes, so that a packet
    // answer and the job's answer meet at the response queue
    third = make_job(FORMAT_RGBA8, 0, SWIZZLE_DISPLAY, 2, 8, 0, 64, 0, 8, 32'h0057_0000, 32'h0058_0000);
    run_job(third, first_tracked);
    while (first_tracked.writes_done + 4 < first_tracked.job.image.size()) begin
      @(negedge clk);
    end
    for (int i = 0; i < 60; i++) begin
      read_register(i % 7);
    end
    wait_idle(5000);
  endtask

  // reset in mid-traffic, and accesses in the first cycle after it
  task automatic test_reset();
    rsv_job job;
    tracked_job tracked;
    int count [8];

    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 8, 32, 0, 256, 0, 32, 32'h0014_0000, 32'h0060_0000);
    run_job(job, tracked);
    while (tracked.writes_done < 100) begin
      @(negedge clk);
    end

    // held in reset with traffic offered on every input
    junk_in_reset = 1;
    rst_n = 1'b0;
    cmd_valid = 1'b1;
    cmd_data = packet(8'h03, 8'h00, 0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    exit_credits = 8'hFF;
    @(negedge clk);
    junk_in_reset = 0;

    // first cycle after reset: a register write and a credit on every channel
    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_STANDARD, 4, 32, 0, 128, 0, 32, 32'h0015_0000, 32'h0061_0000);
    write_register(0, job.src_base);
    job.build();
    for (int c = 0; c < 8; c++) begin
      count[c] = 0;
    end
    foreach (job.image[s]) begin
      count[write_channel(s)]++;
    end
    for (int c = 1; c < 8; c++) begin
      credit_todo[c] = count[c] > 0 ? count[c] - 1 : 0;
    end
    credit_auto = 0;
    write_register(1, job.dst_base);
    write_register(2, job.surface_register());
    write_register(3, job.rect_x_register());
    write_register(4, job.rect_y_register());
    write_register(5, job.format_register());
    command(packet(8'h03, 8'h00, 0));
    wait_cycles(600);
    credit_todo[0] = count[0] > 0 ? count[0] - 1 : 0;
    wait_idle(20000);

    // reset with answers waiting behind a stalled response port
    credit_auto = 1;
    job = make_job(FORMAT_RGBA16F, 1, SWIZZLE_DISPLAY, 2, 16, 0, 64, 0, 16, 32'h4016_0000, 32'h0062_0000);
    run_job(job, tracked);
    rsp_hold_until = cycle + 100000;
    read_register(2);
    read_register(6);
    while (tracked.writes_done < 20) begin
      @(negedge clk);
    end
    rsp_hold_until = 0;
    reset_for(2);

    // One-cycle resets while every slice drains, one cycle later each
    // time, so that the reset meets each word of a sector copy.
    for (int i = 0; i < 8; i++) begin
      job = make_job(i < 4 ? FORMAT_RGBA8 : FORMAT_RGBA16F, i % 2, SWIZZLE_LINEAR, 4, 32, 0, 128, 0, 32,
                     32'h0064_0000 + (32'(i) << 12), 32'h0065_0000 + (32'(i) << 12));
      run_job(job, tracked);
      while (tracked.writes_done < 12) begin
        @(negedge clk);
      end
      wait_cycles(i);
      reset_for(1);
    end

    // the engine must run normally afterwards
    job = make_job(FORMAT_RGB10A2, 1, SWIZZLE_STANDARD, 2, 8, 16, 48, 2, 6, 32'h0017_0000, 32'h0063_0000);
    run_job(job, tracked);
    wait_idle(20000);
  endtask

  // many small regions in flight, and beats that overtake an older region
  task automatic test_regions();
    rsv_job job;
    tracked_job tracked;
    byte_addr_t address;
    int slow;

    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 32, 2, 0, 1024, 0, 2, 32'h0018_0000, 32'h0070_0000);
    port_stall_until[0] = cycle + 2000;
    run_job(job, tracked);
    wait_idle(20000);

    job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 4, 2, 24, 96, 0, 2, 32'h0019_0000, 32'h0071_0000);
    job.derive();
    address = job.source_address(24, 0, 0);
    slow = l2_port(address[39:5]);
    port_latency[slow] = 400;
    run_job(job, tracked);
    wait_idle(20000);

    job = make_job(FORMAT_RGBA16F, 1, SWIZZLE_STANDARD, 4, 2, 28, 96, 0, 2, 32'h401A_0000, 32'h0072_0000);
    job.derive();
    address = job.source_address(28, 0, 4);
    slow = l2_port(address[39:5]);
    for (int n = 0; n < 4; n++) begin
      port_latency[n] = n == slow ? 400 : 96;
    end
    run_job(job, tracked);
    wait_idle(20000);

    // The same bank sectors twice, the second time with the last pixel of
    // one sector late. At 8 samples and 4 bytes a beat fills one half-word,
    // so a half-word flag left set by the first job would drain the sector
    // early. Only one beat is delayed, because a late beat holds back every
    // later beat of its port.
    for (int n = 0; n < 4; n++) begin
      port_latency[n] = 96;
    end
    job = make_job(FORMAT_RGBA8, 1, SWIZZLE_LINEAR, 2, 32, 0, 64, 16, 24, 32'h001B_0000, 32'h0073_0000);
    run_job(job, tracked);
    wait_idle(20000);
    job = make_job(FORMAT_RGBA8, 1, SWIZZLE_LINEAR, 2, 32, 0, 64, 16, 24, 32'h001C_0000, 32'h0074_0000);
    address = job.source_address(47, 22, 0);
    late_sector[address[39:5]] = 200;
    run_job(job, tracked);
    wait_idle(20000);
  endtask

  // Credits flow from the start of a test, except where the test holds them
  task automatic run_test(string name);
    credit_auto = 1;
    case (name)
      "workload": test_workload();
      "matrix": test_matrix();
      "fp16": test_fp16();
      "credits": test_credits();
      "backpressure": test_backpressure();
      "latency": test_latency();
      "config": test_config();
      "queue": test_queue();
      "reset": test_reset();
      "regions": test_regions();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed;

    // The design's assertions wait for the first reset, because a random
    // start leaves every register undefined until the reset has reached it.
    $assertoff;
    errors = 0;
    cycle = 0;
    next_tag = 16'h0100;
    writes_total = 0;
    in_reset = 0;
    reset_end = 0;
    exit_credits = 0;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = 0;
    rsp_ready = 1'b1;
    wr_credit = 0;
    scan_en = 1'b0;
    scan_in = 0;
    commands_taken = 0;
    rsp_ready_next = 1'b1;
    wr_credit_next = 0;
    for (int n = 0; n < 4; n++) begin
      req_ready[n] = 1'b1;
      ret_valid[n] = 1'b0;
      ret_data[n] = 0;
      ret_tag[n] = 0;
      req_ready_next[n] = 1'b1;
      ret_valid_next[n] = 1'b0;
      ret_data_next[n] = 0;
      ret_tag_next[n] = 0;
    end
    clear_state();
    default_settings();
    credit_auto = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    check_model();
    if (!$value$plusargs("debug=%d", debug_level)) begin
      debug_level = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    $asserton;

    run_test(test_name);
    finish();
  end

  // watchdog
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 25000;
    end
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
