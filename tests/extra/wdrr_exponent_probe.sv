// Exponent compare probe of the transform lanes, printed with +exponent_report
// after the bench's last line

package wdrr_exponent_record;

  localparam int LANES = 4;
  localparam int ROW_TAGS = 64;

  // Per lane, a copy of each center row's exponent maximum as it would run
  // with that lane's compare reading bit 1 of the pair exponent inverted,
  // by chunk and row.
  logic [7:0] inverted_maximum [LANES][ROW_TAGS];

  int steps [LANES][8][3];
  int center_steps [LANES];
  int decided [LANES];
  int lowered [LANES][4];
  int lanes_found;

endpackage

bind fp32_multiply_add wdrr_exponent_probe u_exponent_probe (
  .clk           (clk),
  .advance       (advance),
  .product_valid (product_valid),
  .product_tag   (product_tag),
  .exponent_in   (exponent_in),
  .exponent_pair (exponent_pair),
  .out_valid     (out_valid),
  .out_tag       (out_tag),
  .out_sum       (out_sum),
  .out_exponent  (out_exponent)
);

// One lane; it finds its number in its own instance path
module wdrr_exponent_probe (
  input logic        clk,
  input logic        advance,
  input logic        product_valid,
  input logic [7:0]  product_tag,
  input logic [7:0]  exponent_in,
  input logic [7:0]  exponent_pair,
  input logic        out_valid,
  input logic [7:0]  out_tag,
  input logic [31:0] out_sum,
  input logic [7:0]  out_exponent
);

  import wdrr_exponent_record::*;

  int lane = -1;
  bit print_on;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[" && path[i + 7] >= "0" && path[i + 7] <= "3") begin
        lane = path[i + 7] - "0";
      end
    end
    print_on = $test$plusargs("exponent_report");
    if (lane >= 0) begin
      lanes_found++;
    end
  end

  // tag: chunk [7:5], row [4:2], step [1:0], center rows 0 to 3
  logic [7:0] pair_inverted;
  logic [7:0] entry_in;
  logic [7:0] final_exponent;
  logic [7:0] final_inverted;
  logic       keep_in;
  int         row;

  assign pair_inverted = exponent_pair ^ 8'd2;

  always @(posedge clk) begin
    if (lane >= 0 && advance === 1'b1 && product_valid === 1'b1 && product_tag[1:0] != 2'd3) begin
      steps[lane][product_tag[4:2]][product_tag[1:0]]++;
      if (product_tag[4] == 1'b0) begin
        row = int'(product_tag[7:2]);
        if (product_tag[1:0] != 2'd0) begin
          center_steps[lane]++;
          if ((exponent_in > exponent_pair) != (exponent_in > pair_inverted) && exponent_in != exponent_pair) begin
            decided[lane]++;
          end
        end
        for (int l = 0; l < LANES; l++) begin
          entry_in = (product_tag[1:0] == 2'd0) ? 8'd0 : inverted_maximum[l][row];
          keep_in = (l == lane) ? (entry_in > pair_inverted) : (entry_in > exponent_pair);
          inverted_maximum[l][row] = keep_in ? entry_in : exponent_pair;
        end
      end
    end

    // a finished center row: E as the gathering entry keeps it
    if (lane >= 0 && advance === 1'b1 && out_valid === 1'b1 && out_tag[1:0] == 2'd2 && out_tag[4] == 1'b0) begin
      row = int'(out_tag[7:2]);
      final_exponent = (out_exponent > out_sum[30:23]) ? out_exponent : out_sum[30:23];
      for (int l = 0; l < LANES; l++) begin
        final_inverted = (inverted_maximum[l][row] > out_sum[30:23]) ? inverted_maximum[l][row] : out_sum[30:23];
        if (final_inverted != final_exponent) begin
          lowered[l][out_tag[3:2]]++;
        end
      end
    end
  end

  final begin
    if (print_on && lane == 0) begin
      for (int l = 0; l < lanes_found; l++) begin
        $display("EXPONENT lane %0d: %0d center-row steps 1 and 2, %0d compares decided by bit 1, E lowered in rows 0 to 3: %0d %0d %0d %0d",
                 l, center_steps[l], decided[l], lowered[l][0], lowered[l][1], lowered[l][2], lowered[l][3]);
        for (int r = 0; r < 8; r++) begin
          $display("EXPONENT lane %0d row %0d steps: %0d %0d %0d", l, r, steps[l][r][0], steps[l][r][1], steps[l][r][2]);
        end
      end
    end
  end

endmodule
