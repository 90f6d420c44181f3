// Resolves one issued beat per cycle into a bank word and registers the
// write. UNORM formats take two cycles and RGBA16F takes seven, or ten at
// eight samples, so the write stage picks its word and its tag fields by the
// job's format. Jobs never overlap in the slice, which is why the different
// latencies cannot collide at the write.
module rsv_slc_resolve
  import rsv_pkg::FMT_RGBA16F;
(
  input  logic         clk,
  input  logic         rst_local_n,
  input  logic [1:0]   format,
  input  logic         samples8,

  // issued beat
  input  logic         issue_valid,
  input  logic [6:0]   issue_word,
  input  logic         issue_part,
  input  logic [4:0]   issue_region,
  input  logic [255:0] issue_data,

  // bank write
  output logic         wr_valid,
  output logic [6:0]   wr_addr,
  output logic [1:0]   wr_half,
  output logic [4:0]   wr_region,
  output logic [63:0]  wr_data
);

  localparam int STAGES = 9;

  // tag fields follow the beat
  logic [STAGES:0] valid_q;
  logic [STAGES:0][6:0] word_q;
  logic [STAGES:0]      part_q;
  logic [STAGES:0][4:0] region_q;

  always_comb begin
    valid_q[0] = issue_valid;
    word_q[0] = issue_word;
    part_q[0] = issue_part;
    region_q[0] = issue_region;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_q[STAGES:1] <= '0;
    end else begin
      valid_q[STAGES:1] <= valid_q[STAGES - 1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= STAGES; i++) begin
      word_q[i] <= word_q[i - 1];
      part_q[i] <= part_q[i - 1];
      region_q[i] <= region_q[i - 1];
    end
  end

  // UNORM
  logic [63:0] unorm_word;

  rsv_slc_unorm u_unorm (
    .clk(clk),
    .format(format),
    .samples8(samples8),
    .samples(issue_data),
    .word(unorm_word)
  );

  // RGBA16F, one tree per channel
  logic [63:0] float_word;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [63:0] channel_samples;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        channel_samples[16 * s +: 16] = issue_data[64 * s + 16 * c +: 16];
      end
    end

    rsv_slc_fp_channel u_channel (
      .clk(clk),
      .samples8(samples8),
      .samples(channel_samples),
      .result(float_word[16 * c +: 16])
    );
  end

  // write stage
  logic       float_format;
  logic [3:0] tap;
  logic       write_valid;

  always_comb begin
    float_format = format == FMT_RGBA16F;
    if (!float_format) begin
      tap = 4'd1;
    end else if (samples8) begin
      tap = 4'd9;
    end else begin
      tap = 4'd6;
    end
    // part 0 of an eight-sample RGBA16F pixel only feeds the hold register
    write_valid = valid_q[tap] & ~(float_format & samples8 & ~part_q[tap]);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= word_q[tap];
    wr_region <= region_q[tap];
    if (!float_format & samples8) begin
      wr_half <= part_q[tap] ? 2'b10 : 2'b01;
    end else begin
      wr_half <= 2'b11;
    end
    wr_data <= float_format ? float_word : unorm_word;
  end

endmodule
