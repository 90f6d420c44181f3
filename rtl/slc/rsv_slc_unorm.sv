// Averages the UNORM channels of a beat (RGBA8 or RGB10A2) by truncation.
// The beat's eight 32-bit samples are summed per channel in two groups of
// four, which are the two pixels at four samples and the two halves of one
// pixel at eight. The group sums are registered, and the word follows one
// cycle later.
module rsv_slc_unorm
  import rsv_pkg::FMT_RGB10A2;
(
  input  logic         clk,
  input  logic [1:0]   format,
  input  logic         samples8,
  input  logic [255:0] samples,
  output logic [63:0]  word
);

  // channel fields, zero-extended to 10 bits
  logic [9:0] field [8][4];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (format == FMT_RGB10A2) begin
        field[s][0] = samples[32 * s +: 10];
        field[s][1] = samples[32 * s + 10 +: 10];
        field[s][2] = samples[32 * s + 20 +: 10];
        field[s][3] = {8'd0, samples[32 * s + 30 +: 2]};
      end else begin
        field[s][0] = {2'd0, samples[32 * s +: 8]};
        field[s][1] = {2'd0, samples[32 * s + 8 +: 8]};
        field[s][2] = {2'd0, samples[32 * s + 16 +: 8]};
        field[s][3] = {2'd0, samples[32 * s + 24 +: 8]};
      end
    end
  end

  // group sums
  logic [1:0][3:0][11:0] group_sum_q;

  for (genvar g = 0; g < 2; g++) begin : g_group
    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        group_sum_q[g][c] <= 12'(field[4 * g][c]) + 12'(field[4 * g + 1][c]) + 12'(field[4 * g + 2][c]) + 12'(field[4 * g + 3][c]);
      end
    end
  end

  // averages
  logic [12:0] total [4];
  logic [9:0]  average [3][4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      total[c] = 13'(group_sum_q[0][c]) + 13'(group_sum_q[1][c]);
      average[0][c] = 10'(group_sum_q[0][c] >> 2);
      average[1][c] = 10'(group_sum_q[1][c] >> 2);
      average[2][c] = total[c][12:3];
    end
  end

  // RGB10A2 alpha
  logic [1:0] alpha [3];

  always_comb begin
    alpha[0] = group_sum_q[0][3][3:2];
    alpha[1] = group_sum_q[1][3][3:2];
    alpha[2] = total[3][4:3];
  end

  // pack
  logic [31:0] pixel [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (format == FMT_RGB10A2) begin
        pixel[p] = {alpha[p], average[p][2], average[p][1], average[p][0]};
      end else begin
        pixel[p] = {average[p][3][7:0], average[p][2][7:0], average[p][1][7:0], average[p][0][7:0]};
      end
    end
    word = samples8 ? {pixel[2], pixel[2]} : {pixel[1], pixel[0]};
  end

endmodule
