// Adds two binary16 values held with an 11-bit significand and an 8-bit
// exponent (bias 79, so binary16 field f maps to f + 64), rounding the sum to
// nearest even. The three stages order the operands, align and add them, and
// normalize and round the sum, and each ends in a register. A zero has
// exponent 0, so it always sorts below any other operand.
module rsv_fp16_add (
  input  logic        clk,

  input  logic        a_nan,
  input  logic        a_inf,
  input  logic        a_sign,
  input  logic [7:0]  a_exp,
  input  logic [10:0] a_sig,

  input  logic        b_nan,
  input  logic        b_inf,
  input  logic        b_sign,
  input  logic [7:0]  b_exp,
  input  logic [10:0] b_sig,

  output logic        y_nan,
  output logic        y_inf,
  output logic        y_sign,
  output logic [7:0]  y_exp,
  output logic [10:0] y_sig
);

  // operand order, with both exponent differences formed in parallel
  logic        swap;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic        big_sign;
  logic [7:0]  big_exp;
  logic [10:0] big_sig;
  logic [10:0] small_sig;
  logic [7:0]  exp_diff;

  always_comb begin
    swap = {b_exp, b_sig} > {a_exp, a_sig};
    diff_ab = a_exp - b_exp;
    diff_ba = b_exp - a_exp;
    big_sign = swap ? b_sign : a_sign;
    big_exp = swap ? b_exp : a_exp;
    big_sig = swap ? b_sig : a_sig;
    small_sig = swap ? a_sig : b_sig;
    exp_diff = swap ? diff_ba : diff_ab;
  end

  // special values
  logic a_zero;
  logic b_zero;
  logic nan;
  logic inf;
  logic inf_sign;
  logic zero_sign;

  always_comb begin
    a_zero = (a_sig == 11'd0) & ~a_nan & ~a_inf;
    b_zero = (b_sig == 11'd0) & ~b_nan & ~b_inf;
    nan = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    inf = a_inf | b_inf;
    inf_sign = a_inf ? a_sign : b_sign;
    zero_sign = a_zero & b_zero & a_sign & b_sign;
  end

  // stage 1 registers
  logic [10:0] big_sig_q;
  logic [10:0] small_sig_q;
  logic [3:0]  shift_q;
  logic        subtract_q;
  logic [7:0]  exp_q;
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;
  logic        zero_sign_q;

  always_ff @(posedge clk) begin
    big_sig_q <= big_sig;
    small_sig_q <= small_sig;
    shift_q <= (exp_diff > 8'd15) ? 4'd15 : exp_diff[3:0];
    subtract_q <= a_sign ^ b_sign;
    exp_q <= big_exp;
    sign_q <= big_sign;
    nan_q <= nan;
    inf_q <= inf;
    inf_sign_q <= inf_sign;
    zero_sign_q <= zero_sign;
  end

  // alignment with guard and round bits
  logic [27:0] shifted;
  logic [13:0] aligned;
  logic        sticky_in;

  always_comb begin
    shifted = {small_sig_q, 17'd0} >> shift_q;
    aligned = shifted[27:14];
    sticky_in = |shifted[13:0];
  end

  // The sticky bit enters after the carry chain. An add cannot carry out of
  // the low bits, and a subtract takes it as a missing carry-in.
  logic [14:0] sum;

  always_comb begin
    if (subtract_q) begin
      sum = {1'b0, big_sig_q, 3'd0} + {1'b1, ~aligned} + {14'd0, ~(sticky_in & ~aligned[0])};
    end else begin
      sum = {1'b0, big_sig_q, 3'd0} + {1'b0, aligned};
      sum[0] = sum[0] | sticky_in;
    end
  end

  // stage 2 registers
  logic [14:0] sum_q;
  logic [7:0]  sum_exp_q;
  logic        sum_sign_q;
  logic        sum_nan_q;
  logic        sum_inf_q;
  logic        sum_inf_sign_q;
  logic        sum_zero_sign_q;

  always_ff @(posedge clk) begin
    sum_q <= sum;
    sum_exp_q <= exp_q;
    sum_sign_q <= sign_q;
    sum_nan_q <= nan_q;
    sum_inf_q <= inf_q;
    sum_inf_sign_q <= inf_sign_q;
    sum_zero_sign_q <= zero_sign_q;
  end

  // leading zeros below the carry bit
  logic [3:0] lead_zeros;

  always_comb begin
    lead_zeros = 4'd13;
    for (int i = 0; i < 13; i++) begin
      if (sum_q[i + 1]) begin
        lead_zeros = 4'(12 - i);
      end
    end
  end

  // normalize
  logic [13:0] norm;
  logic [7:0]  norm_exp;
  logic        guard;
  logic        sticky;

  always_comb begin
    if (sum_q[14]) begin
      norm = sum_q[14:1];
      norm_exp = sum_exp_q + 8'd1;
      sticky = norm[1] | norm[0] | sum_q[0];
    end else begin
      norm = sum_q[13:0] << lead_zeros;
      norm_exp = sum_exp_q - {4'd0, lead_zeros};
      sticky = norm[1] | norm[0];
    end
    guard = norm[2];
  end

  // round to nearest even
  logic        round_up;
  logic [11:0] rounded;

  always_comb begin
    round_up = guard & (sticky | norm[3]);
    rounded = {1'b0, norm[13:3]} + {11'd0, round_up};
  end

  // stage 3 registers
  always_ff @(posedge clk) begin
    y_nan <= sum_nan_q;
    y_inf <= sum_inf_q & ~sum_nan_q;
    if (sum_nan_q | sum_inf_q) begin
      y_sign <= sum_inf_sign_q;
      y_exp <= 8'd0;
      y_sig <= 11'd0;
    end else if (sum_q == 15'd0) begin
      y_sign <= sum_zero_sign_q;
      y_exp <= 8'd0;
      y_sig <= 11'd0;
    end else if (rounded[11]) begin
      y_sign <= sum_sign_q;
      y_exp <= norm_exp + 8'd1;
      y_sig <= 11'h400;
    end else begin
      y_sign <= sum_sign_q;
      y_exp <= norm_exp;
      y_sig <= rounded[10:0];
    end
  end

endmodule
