// Sums one RGBA16F channel of a beat's four samples in the fixed pairwise
// tree and rounds the average to binary16. At eight samples the beat of part 0
// is one cycle ahead of part 1, so its tree sum sits in a hold register while
// part 1's sum arrives and the two are added once more. The result is valid
// six cycles after the beat at four samples and nine cycles after part 1 at
// eight samples.
module rsv_slc_fp_channel (
  input  logic        clk,
  input  logic        samples8,
  input  logic [63:0] samples,
  output logic [15:0] result
);

  // unpack
  logic [3:0]  in_nan;
  logic [3:0]  in_inf;
  logic [3:0]  in_sign;
  logic [7:0]  in_exp [4];
  logic [10:0] in_sig [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [4:0] field;
      logic [9:0] fraction;
      field = samples[16 * s + 10 +: 5];
      fraction = samples[16 * s +: 10];
      in_sign[s] = samples[16 * s + 15];
      in_nan[s] = (field == 5'd31) & (fraction != 10'd0);
      in_inf[s] = (field == 5'd31) & (fraction == 10'd0);
      if (field == 5'd31) begin
        in_exp[s] = 8'd0;
        in_sig[s] = 11'd0;
      end else if (field == 5'd0) begin
        // subnormals stay unnormalized at the lowest exponent
        in_exp[s] = (fraction == 10'd0) ? 8'd0 : 8'd65;
        in_sig[s] = {1'b0, fraction};
      end else begin
        in_exp[s] = {3'b010, field};
        in_sig[s] = {1'b1, fraction};
      end
    end
  end

  // first level, samples 0 + 1 and 2 + 3
  logic [1:0]  pair_nan;
  logic [1:0]  pair_inf;
  logic [1:0]  pair_sign;
  logic [7:0]  pair_exp [2];
  logic [10:0] pair_sig [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    rsv_fp16_add u_add (
      .clk(clk),
      .a_nan(in_nan[2 * p]),
      .a_inf(in_inf[2 * p]),
      .a_sign(in_sign[2 * p]),
      .a_exp(in_exp[2 * p]),
      .a_sig(in_sig[2 * p]),
      .b_nan(in_nan[2 * p + 1]),
      .b_inf(in_inf[2 * p + 1]),
      .b_sign(in_sign[2 * p + 1]),
      .b_exp(in_exp[2 * p + 1]),
      .b_sig(in_sig[2 * p + 1]),
      .y_nan(pair_nan[p]),
      .y_inf(pair_inf[p]),
      .y_sign(pair_sign[p]),
      .y_exp(pair_exp[p]),
      .y_sig(pair_sig[p])
    );
  end

  // second level, the beat's four samples
  logic        quad_nan;
  logic        quad_inf;
  logic        quad_sign;
  logic [7:0]  quad_exp;
  logic [10:0] quad_sig;

  rsv_fp16_add u_quad (
    .clk(clk),
    .a_nan(pair_nan[0]),
    .a_inf(pair_inf[0]),
    .a_sign(pair_sign[0]),
    .a_exp(pair_exp[0]),
    .a_sig(pair_sig[0]),
    .b_nan(pair_nan[1]),
    .b_inf(pair_inf[1]),
    .b_sign(pair_sign[1]),
    .b_exp(pair_exp[1]),
    .b_sig(pair_sig[1]),
    .y_nan(quad_nan),
    .y_inf(quad_inf),
    .y_sign(quad_sign),
    .y_exp(quad_exp),
    .y_sig(quad_sig)
  );

  // part 0 hold
  logic        hold_nan_q;
  logic        hold_inf_q;
  logic        hold_sign_q;
  logic [7:0]  hold_exp_q;
  logic [10:0] hold_sig_q;

  always_ff @(posedge clk) begin
    hold_nan_q <= quad_nan;
    hold_inf_q <= quad_inf;
    hold_sign_q <= quad_sign;
    hold_exp_q <= quad_exp;
    hold_sig_q <= quad_sig;
  end

  // third level, part 0 + part 1
  logic        octet_nan;
  logic        octet_inf;
  logic        octet_sign;
  logic [7:0]  octet_exp;
  logic [10:0] octet_sig;

  rsv_fp16_add u_octet (
    .clk(clk),
    .a_nan(hold_nan_q),
    .a_inf(hold_inf_q),
    .a_sign(hold_sign_q),
    .a_exp(hold_exp_q),
    .a_sig(hold_sig_q),
    .b_nan(quad_nan),
    .b_inf(quad_inf),
    .b_sign(quad_sign),
    .b_exp(quad_exp),
    .b_sig(quad_sig),
    .y_nan(octet_nan),
    .y_inf(octet_inf),
    .y_sign(octet_sign),
    .y_exp(octet_exp),
    .y_sig(octet_sig)
  );

  // average and round
  rsv_fp16_round u_round (
    .samples8(samples8),
    .sum_nan(samples8 ? octet_nan : quad_nan),
    .sum_inf(samples8 ? octet_inf : quad_inf),
    .sum_sign(samples8 ? octet_sign : quad_sign),
    .sum_exp(samples8 ? octet_exp : quad_exp),
    .sum_sig(samples8 ? octet_sig : quad_sig),
    .result(result)
  );

endmodule
