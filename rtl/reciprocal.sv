// Pipelined integer reciprocal q = floor(2^31 / d) for a 16-bit divisor with
// its top bit set. Quotient bit 15 is known to be one (d = 2^15 alone gives
// 2^16), so the setup stage subtracts d once and eight radix-4 stages then
// produce floor(2^32 / d) two bits at a time, from candidates 4r - d, 4r - 2d
// and 4r - 3d computed side by side. The tag travels with every slot, whether
// or not it carries a division.
module reciprocal #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                advance,

  input  logic                in_valid,
  input  logic                in_divide,
  input  logic [15:0]         in_divisor,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [16:0]         out_quotient,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STEPS = 8;

  // stage valids: slot and division
  logic [STEPS:0]   valid;
  logic [STEPS-1:0] divide;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      divide <= '0;
    end else if (advance) begin
      valid <= {valid[STEPS-1:0], in_valid};
      divide <= {divide[STEPS-2:0], in_valid & in_divide};
    end
  end

  assign out_valid = valid[STEPS];

  // Stage outputs. Stage 0 is the setup, and stage k holds 2k quotient digits.
  // The divisor's top bit is always one, 3d shares its lowest bit with d, and
  // bit 17 of 3d is the inverse of bit 16, so none of these is stored.
  logic [15:0]         remainder [STEPS+1];
  logic [14:0]         divisor [STEPS+1];
  logic [16:1]         divisor_triple [STEPS+1];
  logic [15:0]         digits [STEPS+1];
  logic                special [STEPS+1];
  logic [TAG_BITS-1:0] tag [STEPS+1];

  assign digits[0] = 16'd0;

  for (genvar k = 0; k <= STEPS; k++) begin : g_stage
    logic                tag_clk;
    logic                data_clk;
    logic                tag_enable;
    logic                data_enable;
    logic [15:0]         remainder_next;
    logic [14:0]         divisor_next;
    logic [16:1]         triple_next;
    logic                special_next;
    logic [TAG_BITS-1:0] tag_next;
    logic [15:0]         remainder_held;
    logic [14:0]         divisor_held;
    logic [16:1]         triple_held;
    logic                special_held;
    logic [TAG_BITS-1:0] tag_held;

    if (k == 0) begin : g_setup
      logic [17:0] triple;
      logic        unused_in_top;
      logic [1:0]  unused_triple_ends;

      assign tag_enable = in_valid;
      assign data_enable = in_valid & in_divide;
      assign remainder_next = 16'(17'h1_0000 - {1'b0, in_divisor});
      assign divisor_next = in_divisor[14:0];
      assign triple = {2'b00, in_divisor} + {1'b0, in_divisor, 1'b0};
      assign triple_next = triple[16:1];
      assign special_next = in_divisor[14:0] == 15'd0;
      assign tag_next = in_tag;
      assign unused_in_top = in_divisor[15];
      assign unused_triple_ends = {triple[17], triple[0]};
    end else begin : g_radix4
      logic [15:0] full_divisor;
      logic [17:0] full_triple;
      logic [18:0] shifted;
      logic [18:0] minus_one;
      logic [18:0] minus_two;
      logic [18:0] minus_three;
      logic [1:0]  digit;
      logic [5:0]  unused_high;

      assign tag_enable = valid[k-1];
      assign data_enable = divide[k-1];
      assign full_divisor = {1'b1, divisor[k-1]};
      assign full_triple = {~divisor_triple[k-1][16], divisor_triple[k-1], divisor[k-1][0]};
      assign shifted = {1'b0, remainder[k-1], 2'b00};
      assign minus_one = shifted - {3'd0, full_divisor};
      assign minus_two = shifted - {2'd0, full_divisor, 1'b0};
      assign minus_three = shifted - {1'b0, full_triple};

      // every candidate kept is below d, so its bits 17 and 16 are zero
      assign unused_high = {minus_one[17:16], minus_two[17:16], minus_three[17:16]};

      always_comb begin
        if (!minus_three[18]) begin
          digit = 2'd3;
          remainder_next = minus_three[15:0];
        end else if (!minus_two[18]) begin
          digit = 2'd2;
          remainder_next = minus_two[15:0];
        end else if (!minus_one[18]) begin
          digit = 2'd1;
          remainder_next = minus_one[15:0];
        end else begin
          digit = 2'd0;
          remainder_next = shifted[15:0];
        end
      end

      assign divisor_next = divisor[k-1];
      assign triple_next = divisor_triple[k-1];
      assign special_next = special[k-1];
      assign tag_next = tag[k-1];

      // the last digit's low bit is dropped, as the result is floor(2^32 / d) / 2
      if (k == 1) begin : g_first
        logic [1:0] digits_held;

        always_ff @(posedge data_clk) begin
          digits_held <= digit;
        end

        assign digits[k] = 16'(digits_held);
      end else if (k < STEPS) begin : g_next
        logic [2*k-1:0] digits_held;

        always_ff @(posedge data_clk) begin
          digits_held <= {digits[k-1][2*k-3:0], digit};
        end

        assign digits[k] = 16'(digits_held);
      end else begin : g_last
        logic [2*k-2:0] digits_held;
        logic           unused_digit;

        always_ff @(posedge data_clk) begin
          digits_held <= {digits[k-1][2*k-3:0], digit[1]};
        end

        assign digits[k] = {digits_held, 1'b0};
        assign unused_digit = digit[0];
      end
    end

    wdrr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((tag_enable & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    wdrr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((data_enable & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_held <= tag_next;
    end

    always_ff @(posedge data_clk) begin
      remainder_held <= remainder_next;
      divisor_held <= divisor_next;
      triple_held <= triple_next;
      special_held <= special_next;
    end

    assign remainder[k] = remainder_held;
    assign divisor[k] = divisor_held;
    assign divisor_triple[k] = triple_held;
    assign special[k] = special_held;
    assign tag[k] = tag_held;
  end

  // the last stage's remainder and divisor are not needed
  logic [46:0] unused_last;

  assign unused_last = {remainder[STEPS], divisor[STEPS], divisor_triple[STEPS]};

  // floor(2^31 / d) is floor(2^32 / d) without its last bit
  assign out_quotient = special[STEPS] ? 17'h1_0000 : {2'b01, digits[STEPS][15:1]};
  assign out_tag = tag[STEPS];

endmodule
