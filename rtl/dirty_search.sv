// Finds the lowest set flag above a row (or at or above it, or from row 0),
// in groups of 32. The row is given a cycle ahead and its masks registered,
// the search runs on the flags of the next cycle, and the lowest flag of each
// group is registered again, so the result comes out in the cycle after the
// search.
module dirty_search (
  input  logic         clk,
  input  logic [255:0] flags,
  input  logic [7:0]   after_next,
  input  logic         at_next,
  input  logic         from_zero,
  output logic         found,
  output logic [7:0]   row
);

  logic [31:0] keep_base;
  logic [31:0] keep_next;
  logic [31:0] keep;
  logic [7:0]  group_start;
  logic [7:0]  group_above;
  logic [31:0] masked [8];
  logic [7:0]  group_any;
  logic [4:0]  group_first [8];
  logic [7:0]  group_any_q;
  logic [4:0]  group_first_q [8];
  logic [2:0]  first_group;

  // rows of the start group that are searched, and the groups above it
  assign keep_base = {32{1'b1}} << after_next[4:0];
  assign keep_next = at_next ? keep_base : keep_base << 1;

  always_ff @(posedge clk) begin
    keep <= keep_next;
    for (int g = 0; g < 8; g++) begin
      group_start[g] <= 3'(g) == after_next[7:5];
      group_above[g] <= 3'(g) > after_next[7:5];
    end
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      masked[g] = flags[32*g +: 32] & ((keep & {32{group_start[g]}}) | {32{group_above[g] | from_zero}});
      group_any[g] = |masked[g];
    end
  end

  // lowest flag within each group, by bytes so the encoder stays shallow
  logic [3:0] byte_any [8];
  logic [2:0] byte_first [8][4];
  logic [1:0] first_byte [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 4; b++) begin
        byte_any[g][b] = |masked[g][8*b +: 8];
        byte_first[g][b] = '0;
        for (int i = 7; i >= 0; i--) begin
          if (masked[g][8*b + i]) begin
            byte_first[g][b] = 3'(i);
          end
        end
      end

      first_byte[g] = '0;
      for (int b = 3; b >= 0; b--) begin
        if (byte_any[g][b]) begin
          first_byte[g] = 2'(b);
        end
      end

      group_first[g] = {first_byte[g], byte_first[g][first_byte[g]]};
    end
  end

  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    group_first_q <= group_first;
  end

  // lowest group with a flag
  always_comb begin
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any_q[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign found = |group_any_q;
  assign row = {first_group, group_first_q[first_group]};

endmodule
