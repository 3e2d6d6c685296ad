// Pipelined FP32 adder with the flush-to-zero rules of the bounds arithmetic.
// The five stages order and compare the operands, align the smaller one, add,
// normalize, and round. The rounding mode (nearest even, up, down) is given
// for the operation in the last stage, which the caller finds from round_tag.
// Every stage moves only on advance, so a unit can freeze its whole pipeline,
// and each stage's registers are clock gated by its valid bit.
module fp32_add #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                advance,

  input  logic                in_valid,
  input  logic [31:0]         in_a,
  input  logic [31:0]         in_b,
  input  logic [TAG_BITS-1:0] in_tag,

  // operation in the rounding stage and its mode
  output logic [TAG_BITS-1:0] round_tag,
  input  logic [1:0]          round_mode,

  output logic                out_valid,
  output logic [31:0]         out_sum,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam logic [1:0] ROUND_NEAREST = 2'd0;
  localparam logic [1:0] ROUND_UP = 2'd1;
  localparam logic [1:0] ROUND_DOWN = 2'd2;

  // stage valids
  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[4:1], in_valid};
    end
  end

  assign out_valid = valid[5];

  logic [5:1] stage_clk;

  wdrr_clock_gate u_gate1 (
    .clk         (clk),
    .enable      ((in_valid & advance) | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[1])
  );

  for (genvar k = 2; k <= 5; k++) begin : g_gate
    wdrr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid[k-1] & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // order the operands by magnitude
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        a_larger;
  logic        a_exponent_larger;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;

  assign exponent_a = in_a[30:23];
  assign exponent_b = in_b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a = (exponent_a == 8'hff) & (in_a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hff) & (in_b[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hff) & (in_a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hff) & (in_b[22:0] != 23'd0);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, in_a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, in_b[22:0]};
  assign magnitude_a = zero_a ? 31'd0 : in_a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : in_b[30:0];
  assign a_larger = magnitude_a >= magnitude_b;
  assign a_exponent_larger = exponent_a >= exponent_b;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;

  logic                s1_sign;
  logic [7:0]          s1_exponent;
  logic [23:0]         s1_large;
  logic [23:0]         s1_small;
  logic [7:0]          s1_shift;
  logic                s1_subtract;
  logic                s1_nan;
  logic                s1_inf;
  logic                s1_inf_sign;
  logic [TAG_BITS-1:0] s1_tag;

  always_ff @(posedge stage_clk[1]) begin
    s1_sign <= a_larger ? in_a[31] : in_b[31];
    s1_exponent <= a_exponent_larger ? exponent_a : exponent_b;
    s1_large <= a_larger ? mantissa_a : mantissa_b;
    s1_small <= a_larger ? mantissa_b : mantissa_a;
    s1_shift <= a_exponent_larger ? difference_ab : difference_ba;
    s1_subtract <= in_a[31] ^ in_b[31];
    s1_nan <= nan_a | nan_b | (inf_a & inf_b & (in_a[31] ^ in_b[31]));
    s1_inf <= inf_a | inf_b;
    s1_inf_sign <= inf_a ? in_a[31] : in_b[31];
    s1_tag <= in_tag;
  end

  // align, keeping guard and round bits and a sticky bit below them
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        align_sticky;

  assign aligned = (s1_shift >= 8'd32) ? 26'd0 : ({s1_small, 2'b00} >> s1_shift[4:0]);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = (s1_shift >= 8'd26) || (i + 2 < int'(s1_shift));
    end
  end

  assign align_sticky = |(s1_small & sticky_mask);

  logic                s2_sign;
  logic [7:0]          s2_exponent;
  logic [23:0]         s2_large;
  logic [25:0]         s2_aligned;
  logic                s2_sticky;
  logic                s2_subtract;
  logic                s2_nan;
  logic                s2_inf;
  logic                s2_inf_sign;
  logic [TAG_BITS-1:0] s2_tag;

  always_ff @(posedge stage_clk[2]) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_large <= s1_large;
    s2_aligned <= aligned;
    s2_sticky <= align_sticky;
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_tag <= s1_tag;
  end

  // add or subtract, the larger magnitude first, so the result is not negative
  logic [27:0] operand_large;
  logic [27:0] operand_small;
  logic [27:0] sum;

  assign operand_large = {1'b0, s2_large, 3'b000};
  assign operand_small = {1'b0, s2_aligned, s2_sticky};
  assign sum = s2_subtract ? (operand_large - operand_small) : (operand_large + operand_small);

  logic                s3_sign;
  logic [7:0]          s3_exponent;
  logic [27:0]         s3_sum;
  logic                s3_nan;
  logic                s3_inf;
  logic                s3_inf_sign;
  logic [TAG_BITS-1:0] s3_tag;

  always_ff @(posedge stage_clk[3]) begin
    s3_sign <= s2_sign;
    s3_exponent <= s2_exponent;
    s3_sum <= sum;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_tag <= s2_tag;
  end

  // normalize
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic [9:0]  normal_exponent;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (s3_sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized = s3_sum << leading_zeros;
  assign normal_exponent = {2'b00, s3_exponent} + 10'd1 - {5'd0, leading_zeros};

  logic                s4_sign;
  logic [9:0]          s4_exponent;
  logic [23:0]         s4_mantissa;
  logic                s4_guard;
  logic                s4_sticky;
  logic                s4_zero;
  logic                s4_nan;
  logic                s4_inf;
  logic                s4_inf_sign;
  logic [TAG_BITS-1:0] s4_tag;

  always_ff @(posedge stage_clk[4]) begin
    s4_sign <= s3_sign;
    s4_exponent <= normal_exponent;
    s4_mantissa <= normalized[27:4];
    s4_guard <= normalized[3];
    s4_sticky <= |normalized[2:0];
    s4_zero <= s3_sum == 28'd0;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
    s4_tag <= s3_tag;
  end

  // round and pack
  assign round_tag = s4_tag;

  logic        inexact;
  logic        increment;
  logic        rounded_carry;
  logic        unused_hidden;
  logic [22:0] rounded_fraction;
  logic [7:0]  exponent_next;
  logic        overflow;
  logic        tiny;
  logic        away_from_zero;
  logic [31:0] result;

  assign inexact = s4_guard | s4_sticky;

  always_comb begin
    case (round_mode)
      ROUND_NEAREST: increment = s4_guard & (s4_sticky | s4_mantissa[0]);
      ROUND_UP: increment = ~s4_sign & inexact;
      ROUND_DOWN: increment = s4_sign & inexact;
      default: increment = 1'b0;
    endcase
  end

  assign {rounded_carry, unused_hidden, rounded_fraction} = {1'b0, s4_mantissa} + {24'd0, increment};
  assign exponent_next = s4_exponent[7:0] + 8'd1;

  // overflow from the exponent alone or from the carry of the increment
  assign overflow = ~s4_exponent[9] & ((s4_exponent[8:0] >= 9'd255) | ((s4_exponent[8:0] == 9'd254) & rounded_carry));

  // A tiny sum is always exact, since its inputs are normal.
  assign tiny = s4_exponent[9] | (s4_exponent == 10'd0);

  // directed rounding away from zero saturates to infinity or lifts a tiny result to 2^-126
  assign away_from_zero = ((round_mode == ROUND_UP) & ~s4_sign) | ((round_mode == ROUND_DOWN) & s4_sign);

  always_comb begin
    if (s4_nan) begin
      result = 32'h7fc0_0000;
    end else if (s4_inf) begin
      result = {s4_inf_sign, 8'hff, 23'd0};
    end else if (s4_zero) begin
      result = {round_mode == ROUND_DOWN, 31'd0};
    end else if (overflow) begin
      if ((round_mode == ROUND_NEAREST) | away_from_zero) begin
        result = {s4_sign, 8'hff, 23'd0};
      end else begin
        result = {s4_sign, 8'hfe, 23'h7f_ffff};
      end
    end else if (tiny) begin
      result = {s4_sign, 7'd0, away_from_zero, 23'd0};
    end else if (rounded_carry) begin
      result = {s4_sign, exponent_next, 23'd0};
    end else begin
      result = {s4_sign, s4_exponent[7:0], rounded_fraction};
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    out_sum <= result;
    out_tag <= s4_tag;
  end

endmodule
