// Slice partition: input queue, resolve and reorder bank
module rsv_slc
  import rsv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // active job
  input  logic [1:0]    cfg_format,
  input  logic          cfg_samples8,

  // return beats from the top's landing flops
  input  logic [3:0]    ret_valid,
  input  logic [1023:0] ret_data,
  // slice select and bit 15 of each tag are not needed here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]   ret_tag,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]    lane_free,

  // region descriptors from SCH
  input  logic          rgn_valid,
  input  logic [4:0]    rgn_seq,
  input  logic [5:0]    rgn_count,

  // read-ahead candidates and picks
  output logic          cand_valid,
  output logic [1:0]    cand_slot,
  output logic [4:0]    cand_seq,
  output logic [4:0]    cand_sector,
  input  logic          pick_valid,
  input  logic [1:0]    pick_slot,
  output logic          sec_valid,
  output logic [255:0]  sec_data,

  // scan
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]    scan_out
);

  localparam int ENTRY_BITS = 13 + BEAT_BITS;

  // local reset stage
  logic rst_local_q;

  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  // job format, constant while a job runs
  logic [1:0] format_q;
  logic       samples8_q;
  logic       pair_mode;

  always_ff @(posedge clk) begin
    format_q <= cfg_format;
    samples8_q <= cfg_samples8;
  end

  assign pair_mode = (format_q == FMT_RGBA16F) & samples8_q;

  // region descriptors
  logic       rgn_valid_q;
  logic [4:0] rgn_seq_q;
  logic [5:0] rgn_count_q;

  always_ff @(posedge clk) begin
    if (!rst_local_q) begin
      rgn_valid_q <= 1'b0;
    end else begin
      rgn_valid_q <= rgn_valid;
    end
  end

  always_ff @(posedge clk) begin
    rgn_seq_q <= rgn_seq;
    rgn_count_q <= rgn_count;
  end

  // input queue, one lane per L2 port
  logic [IQ_DEPTH-1:0]   head [PORTS];
  logic [4:0]            head_region [PORTS];
  logic [IQ_DEPTH-1:0][ENTRY_BITS-1:0] entries [PORTS];
  logic [PORTS-1:0]      has_one;
  logic [PORTS-1:0]      has_two;
  logic [PORTS-1:0]      pop;

  for (genvar n = 0; n < PORTS; n++) begin : g_lane
    rsv_slc_lane #(
      .DEPTH(IQ_DEPTH),
      .WIDTH(ENTRY_BITS)
    ) u_lane (
      .clk(clk),
      .rst_local_n(rst_local_q),
      .scan_en(scan_en),
      .push(ret_valid[n]),
      .push_entry({ret_tag[TAG_BITS * n + TAG_WORD_LSB +: 13], ret_data[BEAT_BITS * n +: BEAT_BITS]}),
      .pop(pop[n]),
      .head(head[n]),
      .head_region(head_region[n]),
      .entries(entries[n]),
      .has_one(has_one[n]),
      .has_two(has_two[n]),
      .freed(lane_free[n])
    );
  end

  // lane arbiter
  logic [1:0]            bank_open;
  logic [4:0]            bank_region [2];
  logic                  issue_valid;
  logic [ENTRY_BITS-1:0] issue_entry;

  rsv_slc_arbiter #(
    .DEPTH(IQ_DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_arbiter (
    .clk(clk),
    .rst_local_n(rst_local_q),
    .scan_en(scan_en),
    .pair_mode(pair_mode),
    .head(head),
    .head_region(head_region),
    .entries(entries),
    .has_one(has_one),
    .has_two(has_two),
    .pop(pop),
    .bank_open(bank_open),
    .bank_region(bank_region),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry)
  );

  // resolve
  logic        wr_valid;
  logic [6:0]  wr_addr;
  logic [1:0]  wr_half;
  logic [4:0]  wr_region;
  logic [63:0] wr_data;

  rsv_slc_resolve u_resolve (
    .clk(clk),
    .rst_local_n(rst_local_q),
    .format(format_q),
    .samples8(samples8_q),
    .issue_valid(issue_valid),
    .issue_word(issue_entry[BEAT_BITS +: 7]),
    .issue_part(issue_entry[BEAT_BITS + 7]),
    .issue_region(issue_entry[BEAT_BITS + 8 +: 5]),
    .issue_data(issue_entry[BEAT_BITS-1:0]),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_half(wr_half),
    .wr_region(wr_region),
    .wr_data(wr_data)
  );

  // reorder banks, even and odd regions
  logic [1:0]  ready_any;
  logic [4:0]  ready_sector [2];
  logic [1:0]  drain_take;
  logic [1:0]  drain_reading;
  logic [1:0]  rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rsv_slc_bank u_bank (
      .clk(clk),
      .rst_local_n(rst_local_q),
      .rgn_push(rgn_valid_q & (rgn_seq_q[0] == 1'(b))),
      .rgn_seq(rgn_seq_q),
      .rgn_count(rgn_count_q),
      .open(bank_open[b]),
      .region(bank_region[b]),
      .wr_en(wr_valid & (wr_region[0] == 1'(b))),
      .wr_addr(wr_addr),
      .wr_half(wr_half),
      .wr_region(wr_region),
      .wr_data(wr_data),
      .ready_any(ready_any[b]),
      .ready_sector(ready_sector[b]),
      .drain_take(drain_take[b]),
      .drain_reading(drain_reading[b]),
      .rd_en(rd_en[b]),
      .rd_addr(rd_addr),
      .rd_data(rd_data[b])
    );
  end

  // drain and read-ahead slots
  logic [3:0]  slot_free;
  logic        reserve;
  logic [1:0]  reserve_slot;
  logic [4:0]  reserve_region;
  logic [4:0]  reserve_sector;
  logic        fill_valid;
  logic [1:0]  fill_slot;
  logic [1:0]  fill_word;
  logic [63:0] fill_data;

  rsv_slc_drain u_drain (
    .clk(clk),
    .rst_local_n(rst_local_q),
    .ready_any(ready_any),
    .ready_sector(ready_sector),
    .bank_region(bank_region),
    .drain_take(drain_take),
    .drain_reading(drain_reading),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .slot_free(slot_free),
    .reserve(reserve),
    .reserve_slot(reserve_slot),
    .reserve_region(reserve_region),
    .reserve_sector(reserve_sector),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_word(fill_word),
    .fill_data(fill_data)
  );

  rsv_slc_readahead u_readahead (
    .clk(clk),
    .rst_local_n(rst_local_q),
    .scan_en(scan_en),
    .slot_free(slot_free),
    .reserve(reserve),
    .reserve_slot(reserve_slot),
    .reserve_region(reserve_region),
    .reserve_sector(reserve_sector),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_seq(cand_seq),
    .cand_sector(cand_sector),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .sec_valid(sec_valid),
    .sec_data(sec_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
