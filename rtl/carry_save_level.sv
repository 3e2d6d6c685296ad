// One level of 3:2 carry-save compression over a set of equal-width rows.
// Rows are taken in groups of three, and leftover rows pass through.
module carry_save_level #(
  parameter int ROWS_IN = 3,
  parameter int WIDTH = 8,
  localparam int ROWS_OUT = 2 * (ROWS_IN / 3) + (ROWS_IN % 3)
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;
    logic             unused_carry;

    assign x = rows_in[3*g];
    assign y = rows_in[3*g+1];
    assign z = rows_in[3*g+2];
    assign majority = (x & y) | (x & z) | (y & z);
    assign rows_out[2*g] = x ^ y ^ z;
    assign rows_out[2*g+1] = {majority[WIDTH-2:0], 1'b0};

    // The rows add up modulo 2^WIDTH, so the top carry is dropped.
    assign unused_carry = majority[WIDTH-1];
  end

  for (genvar r = 0; r < ROWS_IN % 3; r++) begin : g_pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule
