// Pipelined FP32 multiplier, rounding to nearest even or up, with the
// flush-to-zero rules of the bounds arithmetic. Operands are registered, the
// 24 partial products are compressed to four rows, then to two with the low
// half added, then the high half is added and the rounding decided, and the
// last stage increments and packs. The sticky bit comes from the operands'
// trailing zeros, so it does not wait for the carry-propagate add.
module fp32_multiply #(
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

  // operation one cycle ahead of the output, in the rounding stage, and its mode
  output logic                tap_valid,
  output logic [TAG_BITS-1:0] tap_tag,
  input  logic                round_up,

  output logic                out_valid,
  output logic [31:0]         out_product,
  output logic [TAG_BITS-1:0] out_tag
);

  // stage valids
  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[3:0], in_valid};
    end
  end

  assign tap_valid = valid[3];
  assign out_valid = valid[4];

  logic [4:0] stage_clk;

  wdrr_clock_gate u_gate0 (
    .clk         (clk),
    .enable      ((in_valid & advance) | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[0])
  );

  for (genvar k = 1; k <= 4; k++) begin : g_gate
    wdrr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid[k-1] & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // operand registers
  logic [31:0]         s0_a;
  logic [31:0]         s0_b;
  logic [TAG_BITS-1:0] s0_tag;

  always_ff @(posedge stage_clk[0]) begin
    s0_a <= in_a;
    s0_b <= in_b;
    s0_tag <= in_tag;
  end

  // classify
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

  assign exponent_a = s0_a[30:23];
  assign exponent_b = s0_b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a = (exponent_a == 8'hff) & (s0_a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hff) & (s0_b[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hff) & (s0_a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hff) & (s0_b[22:0] != 23'd0);
  assign mantissa_a = {1'b1, s0_a[22:0]};
  assign mantissa_b = {1'b1, s0_b[22:0]};

  // trailing zeros of the product, for the sticky bit
  logic [4:0] trailing_a;
  logic [4:0] trailing_b;

  always_comb begin
    trailing_a = 5'd23;
    trailing_b = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (mantissa_a[i]) begin
        trailing_a = 5'(i);
      end
      if (mantissa_b[i]) begin
        trailing_b = 5'(i);
      end
    end
  end

  // partial products and the first five compression levels
  logic [23:0][47:0] partial;
  logic [15:0][47:0] level1;
  logic [10:0][47:0] level2;
  logic [7:0][47:0]  level3;
  logic [5:0][47:0]  level4;
  logic [3:0][47:0]  level5;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      partial[i] = mantissa_b[i] ? ({24'd0, mantissa_a} << i) : 48'd0;
    end
  end

  carry_save_level #(.ROWS_IN(24), .WIDTH(48)) u_level1 (.rows_in(partial), .rows_out(level1));
  carry_save_level #(.ROWS_IN(16), .WIDTH(48)) u_level2 (.rows_in(level1), .rows_out(level2));
  carry_save_level #(.ROWS_IN(11), .WIDTH(48)) u_level3 (.rows_in(level2), .rows_out(level3));
  carry_save_level #(.ROWS_IN(8), .WIDTH(48)) u_level4 (.rows_in(level3), .rows_out(level4));
  carry_save_level #(.ROWS_IN(6), .WIDTH(48)) u_level5 (.rows_in(level4), .rows_out(level5));

  // Only the spans that can change are kept. Row 0 has bit 46 always set, and
  // its bits 5 to 0 meet no other row, so they never carry into the result.
  logic [45:6]         s1_row0;
  logic [38:6]         s1_row1;
  logic [46:15]        s1_row2;
  logic [45:22]        s1_row3;
  logic [5:0]          unused_row0;
  logic [5:0]          s1_trailing;
  logic [9:0]          s1_exponent;
  logic                s1_sign;
  logic                s1_nan;
  logic                s1_inf;
  logic                s1_zero;
  logic [TAG_BITS-1:0] s1_tag;

  assign unused_row0 = level5[0][5:0];

  always_ff @(posedge stage_clk[1]) begin
    s1_row0 <= level5[0][45:6];
    s1_row1 <= level5[1][38:6];
    s1_row2 <= level5[2][46:15];
    s1_row3 <= level5[3][45:22];
    s1_trailing <= {1'b0, trailing_a} + {1'b0, trailing_b};
    s1_exponent <= {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;
    s1_sign <= s0_a[31] ^ s0_b[31];
    s1_nan <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    s1_inf <= inf_a | inf_b;
    s1_zero <= zero_a | zero_b;
    s1_tag <= s0_tag;
  end

  // last two levels and the low half of the carry-propagate add
  logic [3:0][47:0] rows;
  logic [2:0][47:0] level6;
  logic [1:0][47:0] level7;
  logic [1:0]       low_product;
  logic [21:0]      unused_low_product;
  logic             low_carry;

  assign rows[0] = {2'b01, s1_row0, 6'd0};
  assign rows[1] = {9'd0, s1_row1, 6'd0};
  assign rows[2] = {1'b0, s1_row2, 15'd0};
  assign rows[3] = {2'b00, s1_row3, 22'd0};

  carry_save_level #(.ROWS_IN(4), .WIDTH(48)) u_level6 (.rows_in(rows), .rows_out(level6));
  carry_save_level #(.ROWS_IN(3), .WIDTH(48)) u_level7 (.rows_in(level6), .rows_out(level7));

  assign {low_carry, low_product, unused_low_product} = {1'b0, level7[0][23:0]} + {1'b0, level7[1][23:0]};

  logic [1:0][23:0]    s2_high_rows;
  logic                s2_carry;
  logic [1:0]          s2_low;
  logic                s2_sticky_normal;
  logic                s2_sticky_carry;
  logic [9:0]          s2_exponent;
  logic                s2_sign;
  logic                s2_nan;
  logic                s2_inf;
  logic                s2_zero;
  logic [TAG_BITS-1:0] s2_tag;

  always_ff @(posedge stage_clk[2]) begin
    s2_high_rows[0] <= level7[0][47:24];
    s2_high_rows[1] <= level7[1][47:24];
    s2_carry <= low_carry;
    s2_low <= low_product;
    s2_sticky_normal <= s1_trailing < 6'd22;
    s2_sticky_carry <= s1_trailing < 6'd23;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_tag <= s1_tag;
  end

  // high half of the product and normalization by one place
  logic [23:0] high_product;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;

  assign high_product = s2_high_rows[0] + s2_high_rows[1] + {23'd0, s2_carry};
  assign mantissa = high_product[23] ? high_product : {high_product[22:0], s2_low[1]};
  assign guard = high_product[23] ? s2_low[1] : s2_low[0];
  assign sticky = high_product[23] ? s2_sticky_carry : s2_sticky_normal;

  logic [23:0]         s3_mantissa;
  logic                s3_guard;
  logic                s3_sticky;
  logic [9:0]          s3_exponent;
  logic                s3_sign;
  logic                s3_nan;
  logic                s3_inf;
  logic                s3_zero;
  logic [TAG_BITS-1:0] s3_tag;

  always_ff @(posedge stage_clk[3]) begin
    s3_mantissa <= mantissa;
    s3_guard <= guard;
    s3_sticky <= sticky;
    s3_exponent <= s2_exponent + {9'd0, high_product[23]};
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_zero <= s2_zero;
    s3_tag <= s2_tag;
  end

  assign tap_tag = s3_tag;

  // round and pack
  logic        increment;
  logic        rounded_carry;
  logic        unused_hidden;
  logic [22:0] rounded_fraction;
  logic [7:0]  exponent_next;
  logic        overflow;
  logic        tiny;
  logic        away_from_zero;
  logic [31:0] result;

  assign increment = round_up ? (~s3_sign & (s3_guard | s3_sticky)) : (s3_guard & (s3_sticky | s3_mantissa[0]));
  assign {rounded_carry, unused_hidden, rounded_fraction} = {1'b0, s3_mantissa} + {24'd0, increment};
  assign exponent_next = s3_exponent[7:0] + 8'd1;

  // overflow from the exponent alone or from the carry of the increment
  assign overflow = ~s3_exponent[9] & ((s3_exponent[8:0] >= 9'd255) | ((s3_exponent[8:0] == 9'd254) & rounded_carry));

  // A product is flushed when its exact value is below 2^-126, before rounding.
  assign tiny = s3_exponent[9] | (s3_exponent == 10'd0);
  assign away_from_zero = round_up & ~s3_sign;

  // a carry out of the increment leaves the mantissa at 1.0
  always_comb begin
    if (s3_nan) begin
      result = 32'h7fc0_0000;
    end else if (s3_inf) begin
      result = {s3_sign, 8'hff, 23'd0};
    end else if (s3_zero) begin
      result = {s3_sign, 31'd0};
    end else if (overflow) begin
      if (~round_up | away_from_zero) begin
        result = {s3_sign, 8'hff, 23'd0};
      end else begin
        result = {s3_sign, 8'hfe, 23'h7f_ffff};
      end
    end else if (tiny) begin
      result = {s3_sign, 7'd0, away_from_zero, 23'd0};
    end else if (rounded_carry) begin
      result = {s3_sign, exponent_next, 23'd0};
    end else begin
      result = {s3_sign, s3_exponent[7:0], rounded_fraction};
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    out_product <= result;
    out_tag <= s3_tag;
  end

endmodule
