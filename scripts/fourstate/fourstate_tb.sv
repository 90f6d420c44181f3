// Four-state run of rsv_top from power-up, with every control output known
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int CYCLES = 400;
  localparam int L2_LATENCY = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int reset_cycles = 4;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pins
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [127:0] cmd_data = '0;
  wire          rsp_valid;
  logic         rsp_ready = 1'b1;
  wire  [63:0]  rsp_data;

  wire  [3:0]   req_valid;
  logic [3:0]   req_ready = '1;
  wire  [34:0]  req_addr [4];
  wire  [15:0]  req_tag [4];
  logic [3:0]   ret_valid = '0;
  logic [255:0] ret_data [4];
  logic [15:0]  ret_tag [4];
  wire  [3:0]   ret_credit;

  wire          wr_valid;
  wire  [34:0]  wr_addr;
  wire  [255:0] wr_data;
  wire  [31:0]  wr_strb;
  logic [7:0]   wr_credit = '0;

  logic         scan_en = 1'b0;
  logic [51:0]  scan_in = '0;
  wire  [51:0]  scan_out;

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

  // control outputs
  localparam int CONTROLS = 63;
  wire [CONTROLS-1:0] control = {scan_out, wr_valid, ret_credit, req_valid, rsp_valid, cmd_ready};

  function automatic string control_name(int index);
    if (index == 0) return "cmd_ready";
    if (index == 1) return "rsp_valid";
    if (index < 6) return $sformatf("l2_%0d_req_valid", index - 2);
    if (index < 10) return $sformatf("l2_%0d_ret_credit", index - 6);
    if (index == 10) return "wr_valid";
    return $sformatf("scan_out[%0d]", index - 11);
  endfunction

  // Checks run at the falling edge, where every output has settled from the
  // rising edge before it. The first edge that samples rst_n low is edge 0,
  // and the interface holds the port outputs low from there on.
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown = 0;
  int checked_cycles = 0;
  int commands = 0;
  int responses = 0;
  int writes = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (cycle >= 1) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
      if (rsp_valid === 1'b1 && ^rsp_data === 1'bx) begin
        data_unknown++;
        $display("cycle %0d: rsp_data %h unknown with rsp_valid", cycle, rsp_data);
      end
      if (wr_valid === 1'b1 && ^{wr_addr, wr_data, wr_strb} === 1'bx) begin
        data_unknown++;
        $display("cycle %0d: write %h unknown with wr_valid", cycle, wr_addr);
      end
      for (int port = 0; port < 4; port++) begin
        if (req_valid[port] === 1'b1 && ^{req_addr[port], req_tag[port]} === 1'bx) begin
          data_unknown++;
          $display("cycle %0d: l2_%0d request unknown with req_valid", cycle, port);
        end
      end
    end
  end

  // activity counts
  always @(posedge clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) commands++;
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) responses++;
    if (wr_valid === 1'b1) writes++;
  end

  // L2 slices: always ready, a fixed latency, one beat a return credit
  int requests_by_port [4];
  int beats_by_port [4];

  for (genvar port = 0; port < 4; port++) begin : g_l2
    int pending_tag [$];
    int pending_time [$];
    int port_credits = 0;

    initial begin
      ret_data[port] = '0;
      ret_tag[port] = '0;
      requests_by_port[port] = 0;
      beats_by_port[port] = 0;
    end

    always @(posedge clk) begin
      if (rst_n === 1'b0) begin
        pending_tag.delete();
        pending_time.delete();
        port_credits = 0;
      end else begin
        if (req_valid[port] === 1'b1 && req_ready[port] === 1'b1) begin
          pending_tag.push_back(req_tag[port]);
          pending_time.push_back(cycle + L2_LATENCY);
          requests_by_port[port]++;
        end
        if (ret_credit[port] === 1'b1) begin
          port_credits++;
        end
        if (ret_valid[port] === 1'b1) begin
          beats_by_port[port]++;
        end
      end
    end

    always @(negedge clk) begin
      ret_valid[port] <= 1'b0;
      if (rst_n === 1'b1 && pending_tag.size() != 0 && pending_time[0] <= cycle && port_credits > 0) begin
        ret_valid[port] <= 1'b1;
        ret_tag[port] <= 16'(pending_tag.pop_front());
        void'(pending_time.pop_front());
        ret_data[port] <= {8{32'h3c5a_9600 + 32'(cycle * 4 + port)}};
        port_credits--;
      end
    end
  end

  // command port
  task automatic send(input logic [7:0] opcode, input logic [7:0] register, input logic [31:0] value,
                      input logic [15:0] tag);
    cmd_data = '0;
    cmd_data[7:0] = opcode;
    cmd_data[15:8] = register;
    cmd_data[31:16] = tag;
    cmd_data[95:64] = value;
    cmd_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (cmd_ready !== 1'b1);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  // A 4-sample RGBA8 job of 8 by 2 pixels, linear: two destination
  // sectors from eight source sectors.
  // The three reset stages carry even a one-cycle reset to every unit, so
  // the run can also be made with +reset_cycles=1.
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;

    @(negedge clk);
    wr_credit = 8'hff;
    repeat (4) @(negedge clk);
    wr_credit = 8'h00;

    send(8'h01, 8'd0, 32'h0000_1000, 16'h0001);
    send(8'h01, 8'd1, 32'h0000_2000, 16'h0002);
    send(8'h01, 8'd2, {2'b00, 14'd2, 7'd0, 9'd1}, 16'h0003);
    send(8'h01, 8'd3, {2'b00, 14'd8, 2'b00, 14'd0}, 16'h0004);
    send(8'h01, 8'd4, {2'b00, 14'd2, 2'b00, 14'd0}, 16'h0005);
    send(8'h01, 8'd5, 32'h0000_0000, 16'h0006);
    send(8'h02, 8'd2, 32'h0000_0000, 16'h0007);
    send(8'h03, 8'd0, 32'h0000_0000, 16'h0008);
    send(8'h7f, 8'd0, 32'h0000_0000, 16'h0009);
    send(8'h02, 8'd6, 32'h0000_0000, 16'h000a);
  end

  // A stuck command port leaves the stimulus waiting, so the run ends here.
  initial begin
    wait (cycle >= CYCLES);
    @(negedge clk);
    report();
    $finish;
  end

  task automatic report();
    int failures;
    int requests;
    int beats;
    failures = 0;
    requests = 0;
    beats = 0;
    for (int port = 0; port < 4; port++) begin
      requests += requests_by_port[port];
      beats += beats_by_port[port];
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failures++;
        $display("FAIL %s unknown in %0d of %0d cycles, first at cycle %0d",
                 control_name(index), unknown_cycles[index], checked_cycles, first_unknown[index]);
      end
    end
    $display("activity: %0d of 10 commands taken, %0d responses, %0d L2 requests, %0d return beats, %0d writes",
             commands, responses, requests, beats, writes);
    if (data_unknown != 0) begin
      failures++;
      $display("FAIL data unknown with its valid in %0d cycles", data_unknown);
    end
    if (failures == 0) begin
      $display("PASS four-state: %0d control outputs known in all %0d cycles from the first reset edge, reset of %0d cycles",
               CONTROLS, checked_cycles, reset_cycles);
    end else begin
      $display("FAIL four-state: %0d control output(s) or data checks unknown, reset of %0d cycles", failures, reset_cycles);
    end
  endtask

endmodule
