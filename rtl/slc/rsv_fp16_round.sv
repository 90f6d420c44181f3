// Divides a wide-exponent sum by the sample count and rounds it to binary16.
// The division only moves the exponent, so a normal result keeps its 11-bit
// significand exactly and rounding acts only on subnormal results. The sum of
// binary16 samples divided by their count never exceeds 65504, so the
// exponent cannot overflow here.
module rsv_fp16_round (
  input  logic        samples8,
  input  logic        sum_nan,
  input  logic        sum_inf,
  input  logic        sum_sign,
  input  logic [7:0]  sum_exp,
  input  logic [10:0] sum_sig,
  output logic [15:0] result
);

  // scale by 1/4 or 1/8; a scaled exponent below 65 is subnormal
  logic [4:0] scaled_field;
  logic [7:0] denorm_shift;
  logic       normal;

  always_comb begin
    scaled_field = sum_exp[4:0] - (samples8 ? 5'd3 : 5'd2);
    denorm_shift = (samples8 ? 8'd68 : 8'd67) - sum_exp;
    normal = sum_exp >= (samples8 ? 8'd68 : 8'd67);
  end

  // subnormal significand
  logic [3:0]  shift;
  logic [23:0] shifted;
  logic        guard;
  logic        sticky;
  logic        round_up;

  always_comb begin
    shift = (denorm_shift > 8'd15) ? 4'd15 : denorm_shift[3:0];
    shifted = {sum_sig, 13'd0} >> shift;
    guard = shifted[12];
    sticky = |shifted[11:0];
    round_up = guard & (sticky | shifted[13]);
  end

  // pack
  always_comb begin
    if (sum_nan) begin
      result = 16'h7E00;
    end else if (sum_inf) begin
      result = {sum_sign, 15'h7C00};
    end else if (sum_sig == 11'd0) begin
      result = {sum_sign, 15'd0};
    end else if (normal) begin
      result = {sum_sign, scaled_field, sum_sig[9:0]};
    end else begin
      result = {sum_sign, 4'd0, shifted[23:13]} + {15'd0, round_up};
    end
  end

endmodule
