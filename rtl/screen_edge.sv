// One screen edge per operation: the bound times the truncated reciprocal of
// its w bound, taken exactly, then rounded outward to 16 fraction bits,
// limited to +-2^20, widened by the one-pixel guard band and turned into a
// supertile index and a visibility condition. Six stages: operands, partial
// products, product, alignment, rounding, guard band and tile.
module screen_edge #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                advance,

  input  logic                in_valid,
  input  logic [31:0]         in_value,
  input  logic [16:0]         in_quotient,
  input  logic [7:0]          in_w_exponent,
  input  logic                in_high,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [3:0]          out_tile,
  output logic                out_inside,
  output logic [TAG_BITS-1:0] out_tag
);

  // The reciprocal is q * 2^-(e + 16), e the unbiased exponent of the w bound,
  // so the edge in units of 2^-16 is M * q * 2^-(e_w + 23 - e_x).
  localparam int SCALE_SHIFT = 23;

  // stage valids
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[4:0], in_valid};
    end
  end

  assign out_valid = valid[5];

  logic [5:0] stage_clk;

  wdrr_clock_gate u_gate0 (
    .clk         (clk),
    .enable      ((in_valid & advance) | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[0])
  );

  for (genvar k = 1; k <= 5; k++) begin : g_gate
    wdrr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid[k-1] & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[k])
    );
  end

  // operands
  logic [31:0]         s0_value;
  logic [16:0]         s0_quotient;
  logic [7:0]          s0_w_exponent;
  logic                s0_high;
  logic [TAG_BITS-1:0] s0_tag;

  always_ff @(posedge stage_clk[0]) begin
    s0_value <= in_value;
    s0_quotient <= in_quotient;
    s0_w_exponent <= in_w_exponent;
    s0_high <= in_high;
    s0_tag <= in_tag;
  end

  // partial products, shift amount
  logic [23:0]       mantissa;
  logic [9:0]        shift;
  logic [16:0][40:0] partial;
  logic [11:0][40:0] level1;
  logic [7:0][40:0]  level2;
  logic [5:0][40:0]  level3;
  logic [3:0][40:0]  level4;

  assign mantissa = {1'b1, s0_value[22:0]};
  assign shift = {2'b00, s0_w_exponent} + 10'(SCALE_SHIFT) - {2'b00, s0_value[30:23]};

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      partial[i] = s0_quotient[i] ? ({17'd0, mantissa} << i) : 41'd0;
    end
  end

  carry_save_level #(.ROWS_IN(17), .WIDTH(41)) u_level1 (.rows_in(partial), .rows_out(level1));
  carry_save_level #(.ROWS_IN(12), .WIDTH(41)) u_level2 (.rows_in(level1), .rows_out(level2));
  carry_save_level #(.ROWS_IN(8), .WIDTH(41)) u_level3 (.rows_in(level2), .rows_out(level3));
  carry_save_level #(.ROWS_IN(6), .WIDTH(41)) u_level4 (.rows_in(level3), .rows_out(level4));

  // only the spans of the four rows that can change are kept
  logic [37:0]         s1_row0;
  logic [32:5]         s1_row1;
  logic [39:10]        s1_row2;
  logic [40:15]        s1_row3;
  logic                s1_large;
  logic [4:0]          s1_shift;
  logic                s1_zero;
  logic                s1_negative;
  logic                s1_high;
  logic [TAG_BITS-1:0] s1_tag;

  // An edge of 2^20 or more needs no product, and from a shift of 42 on only
  // the sticky bit remains.
  always_ff @(posedge stage_clk[1]) begin
    s1_row0 <= level4[0][37:0];
    s1_row1 <= level4[1][32:5];
    s1_row2 <= level4[2][39:10];
    s1_row3 <= level4[3][40:15];
    s1_large <= shift[9] | (shift <= 10'd18);
    s1_shift <= (shift >= 10'd42) ? 5'd23 : 5'(shift - 10'd19);
    s1_zero <= s0_value[30:23] == 8'd0;
    s1_negative <= s0_value[31];
    s1_high <= s0_high;
    s1_tag <= s0_tag;
  end

  // product
  logic [3:0][40:0] rows;
  logic [2:0][40:0] level5;

  assign rows[0] = {3'd0, s1_row0};
  assign rows[1] = {8'd0, s1_row1, 5'd0};
  assign rows[2] = {1'b0, s1_row2, 10'd0};
  assign rows[3] = {s1_row3, 15'd0};

  logic [1:0][40:0] level6;

  carry_save_level #(.ROWS_IN(4), .WIDTH(41)) u_level5 (.rows_in(rows), .rows_out(level5));
  carry_save_level #(.ROWS_IN(3), .WIDTH(41)) u_level6 (.rows_in(level5), .rows_out(level6));

  logic [40:0]         s2_product;
  logic                s2_large;
  logic [4:0]          s2_shift;
  logic                s2_zero;
  logic                s2_negative;
  logic                s2_high;
  logic [TAG_BITS-1:0] s2_tag;

  always_ff @(posedge stage_clk[2]) begin
    s2_product <= level6[0] + level6[1];
    s2_large <= s1_large;
    s2_shift <= s1_shift;
    s2_zero <= s1_zero;
    s2_negative <= s1_negative;
    s2_high <= s1_high;
    s2_tag <= s1_tag;
  end

  // integer part and fraction after a right shift of 19 + s2_shift
  logic [21:0] integer_part;
  logic [21:0] fraction_mask;
  logic        fraction;

  assign integer_part = s2_product[40:19] >> s2_shift;

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      fraction_mask[i] = i < int'(s2_shift);
    end
  end

  assign fraction = (|s2_product[18:0]) | (|(s2_product[40:19] & fraction_mask));

  logic [21:0]         s3_integer;
  logic                s3_fraction;
  logic                s3_large;
  logic                s3_zero;
  logic                s3_negative;
  logic                s3_high;
  logic [TAG_BITS-1:0] s3_tag;

  always_ff @(posedge stage_clk[3]) begin
    s3_integer <= integer_part;
    s3_fraction <= fraction;
    s3_large <= s2_large;
    s3_zero <= s2_zero;
    s3_negative <= s2_negative;
    s3_high <= s2_high;
    s3_tag <= s2_tag;
  end

  // floor for a low edge and ceiling for a high one, then the limit
  logic        away_from_zero;
  logic [22:0] magnitude;
  logic [20:0] limited;

  assign away_from_zero = s3_high ^ s3_negative;
  assign magnitude = {1'b0, s3_integer} + {22'd0, s3_fraction & away_from_zero};

  always_comb begin
    if (s3_zero) begin
      limited = 21'd0;
    end else if (s3_large || (magnitude > 23'h10_0000)) begin
      limited = 21'h10_0000;
    end else begin
      limited = magnitude[20:0];
    end
  end

  logic [20:0]         s4_magnitude;
  logic                s4_negative;
  logic                s4_high;
  logic [TAG_BITS-1:0] s4_tag;

  always_ff @(posedge stage_clk[4]) begin
    s4_magnitude <= limited;
    s4_negative <= s3_negative & ~s3_zero;
    s4_high <= s3_high;
    s4_tag <= s3_tag;
  end

  // guard band of 64 and the offset of 2^16 to the screen's corner
  logic [23:0] signed_edge;
  logic [23:0] offset;
  logic [23:0] screen_position;
  logic        on_screen;
  logic [3:0]  tile;

  assign signed_edge = s4_negative ? (24'd0 - {3'd0, s4_magnitude}) : {3'd0, s4_magnitude};
  assign offset = s4_high ? 24'h01_0040 : 24'h00_ffc0;
  assign screen_position = signed_edge + offset;
  assign on_screen = s4_high ? ~screen_position[23] : (screen_position[23] | (screen_position < 24'h02_0000));

  always_comb begin
    if (screen_position[23]) begin
      tile = 4'd0;
    end else if (screen_position >= 24'h02_0000) begin
      tile = 4'd15;
    end else begin
      tile = screen_position[16:13];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    out_tile <= tile;
    out_inside <= on_screen;
    out_tag <= s4_tag;
  end

endmodule
