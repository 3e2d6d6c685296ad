// Dirty-row flags of the four dies, clock gated in groups of 32 rows, with a
// count of set flags per die. A merge that changes its row sets the row's flag
// for every die, a walk clears its own die's flag, and the start of a full
// walk clears every flag of its die.
module dirty_flags (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         set_valid,
  input  logic [7:0]   set_row,
  input  logic         set_changed,

  input  logic [3:0]   clear_valid,
  input  logic [7:0]   clear_row [4],
  input  logic [3:0]   clear_all,

  output logic [255:0] flags [4],
  output logic [8:0]   counts [4],
  output logic [3:0]   set_new
);

  for (genvar k = 0; k < 4; k++) begin : g_die

    for (genvar g = 0; g < 8; g++) begin : g_group
      logic        gate_enable;
      logic        gated_clk;
      logic [31:0] group_flags;

      // The gate opens on the merge or clear that targets the group, before
      // the merge's compare is known.
      assign gate_enable = rst
                         | clear_all[k]
                         | (set_valid & (set_row[7:5] == 3'(g)))
                         | (clear_valid[k] & (clear_row[k][7:5] == 3'(g)));

      wdrr_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      // A set never meets a clear of the same row, nor a full walk's start.
      always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 32; i++) begin
          if (rst || clear_all[k]) begin
            group_flags[i] <= 1'b0;
          end else if (set_valid && set_changed && set_row == 8'(32*g + i)) begin
            group_flags[i] <= 1'b1;
          end else if (clear_valid[k] && clear_row[k] == 8'(32*g + i)) begin
            group_flags[i] <= 1'b0;
          end
        end
      end

      assign flags[k][32*g +: 32] = group_flags;
    end

    // Count of set flags. A walk clears only flags that are set.
    logic increment;

    assign increment = set_valid & set_changed & ~flags[k][set_row];
    assign set_new[k] = increment;

    always_ff @(posedge clk) begin
      if (rst || clear_all[k]) begin
        counts[k] <= '0;
      end else if (increment) begin
        counts[k] <= counts[k] + 9'd1;
      end else if (clear_valid[k]) begin
        counts[k] <= counts[k] - 9'd1;
      end
    end

  end

endmodule
