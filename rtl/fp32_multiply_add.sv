// One multiply-add lane of the bounds transform: RND(acc + RND(a * b)), each
// operation rounded once. The product is ready five cycles after the operand
// inputs and the sum five cycles later. The accumulator is either the value
// fetched for the first step of a row (taken one cycle before the product is
// ready) or the previous lane's result, forwarded straight into the adder. A
// running maximum of biased exponents travels with the row for the guard, and
// the caller gives each rounding stage its direction (nearest even or up)
// from the operation's tag.
module fp32_multiply_add #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                advance,

  // operands, registered in the lane
  input  logic                in_valid,
  input  logic [31:0]         in_a,
  input  logic [31:0]         in_b,
  input  logic [TAG_BITS-1:0] in_tag,

  // operation one cycle before its product, in the multiplier's rounding
  // stage: its rounding, its accumulator fetch, and the next lane's choice
  output logic                tap_valid,
  output logic [TAG_BITS-1:0] tap_tag,
  input  logic                tap_round_up,
  input  logic                fetch_first,
  input  logic [31:0]         fetch_acc,

  // operation in the adder's rounding stage
  output logic [TAG_BITS-1:0] sum_round_tag,
  input  logic                sum_round_up,

  // previous lane's result
  input  logic [31:0]         forward_sum,
  input  logic [7:0]          forward_exponent,

  output logic                out_valid,
  output logic [31:0]         out_sum,
  output logic [7:0]          out_exponent,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam logic [1:0] ROUND_NEAREST = 2'd0;
  localparam logic [1:0] ROUND_UP = 2'd1;

  logic                product_valid;
  logic [TAG_BITS-1:0] product_tag;
  logic [31:0]         product;

  fp32_multiply #(.TAG_BITS(TAG_BITS)) u_multiply (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_tag      (in_tag),
    .tap_valid   (tap_valid),
    .tap_tag     (tap_tag),
    .round_up    (tap_round_up),
    .out_valid   (product_valid),
    .out_product (product),
    .out_tag     (product_tag)
  );

  // accumulator for the first step, held beside the product
  logic        acc_clk;
  logic        acc_first;
  logic [31:0] acc_init;

  wdrr_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      ((tap_valid & advance) | rst),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_first <= fetch_first;
    acc_init <= fetch_acc;
  end

  // addend and exponent maximum
  logic [31:0] addend;
  logic [7:0]  exponent_in;
  logic [7:0]  exponent_pair;
  logic [7:0]  exponent_max;

  assign addend = acc_first ? acc_init : forward_sum;
  assign exponent_in = acc_first ? 8'd0 : forward_exponent;
  assign exponent_pair = (addend[30:23] > product[30:23]) ? addend[30:23] : product[30:23];
  assign exponent_max = (exponent_in > exponent_pair) ? exponent_in : exponent_pair;

  typedef struct packed {
    logic [7:0]          exponent;
    logic [TAG_BITS-1:0] tag;
  } add_tag_t;

  add_tag_t in_add_tag;
  add_tag_t round_add_tag;
  add_tag_t out_add_tag;
  logic [7:0] unused_round_exponent;

  assign in_add_tag.exponent = exponent_max;
  assign in_add_tag.tag = product_tag;
  assign sum_round_tag = round_add_tag.tag;
  assign unused_round_exponent = round_add_tag.exponent;

  fp32_add #(.TAG_BITS($bits(add_tag_t))) u_add (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .advance     (advance),
    .in_valid    (product_valid),
    .in_a        (addend),
    .in_b        (product),
    .in_tag      (in_add_tag),
    .round_tag   (round_add_tag),
    .round_mode  (sum_round_up ? ROUND_UP : ROUND_NEAREST),
    .out_valid   (out_valid),
    .out_sum     (out_sum),
    .out_tag     (out_add_tag)
  );

  assign out_exponent = out_add_tag.exponent;
  assign out_tag = out_add_tag.tag;


endmodule
