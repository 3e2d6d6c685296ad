// One die's walk over its dirty rows. Each step reads the master row and the
// shadow row, and on the next cycle writes the master row into the shadow,
// clears the row's flag, loads a delta with the words that differ and takes
// the next dirty row from the search. A step starts only while the queue shows
// space, so a delta is never lost once the shadow holds it. An invalid shadow
// is walked over every row with every word.
module walk_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         abort,
  input  logic [255:0] flags,

  input  logic         start,
  input  logic         start_full,
  input  logic         recent_set,
  input  logic [7:0]   recent_row,
  output logic         free,
  output logic [8:0]   position,

  output logic         request,
  input  logic         grant,
  output logic [7:0]   read_row,
  input  logic [127:0] master_read_data,

  output logic         clear_valid,
  output logic [7:0]   clear_row,

  output logic         shadow_enable,
  output logic         shadow_write,
  output logic [7:0]   shadow_address,
  output logic [127:0] shadow_write_data,
  input  logic [127:0] shadow_read_data,

  output logic         dl_valid,
  input  logic         dl_ready,
  output logic [7:0]   dl_row,
  output logic [3:0]   dl_mask,
  output logic [127:0] dl_words
);

  // walk position
  logic       walking;
  logic       walking_next;
  logic       full;
  logic [7:0] next_row;
  logic [7:0] next_row_next;
  logic [7:0] search_after;
  logic       search_at;

  // compare stage
  logic       compare_valid;
  logic [7:0] compare_row;

  // delta register
  logic         out_valid;
  logic [7:0]   out_row;
  logic [3:0]   out_mask;
  logic [127:0] out_words;

  logic       read_fire;
  logic       search_found;
  logic [7:0] search_row;
  logic       following_found;
  logic [7:0] following_row;
  logic       first_found;
  logic [7:0] first_row;
  logic [3:0] word_differs;

  // An aborting engine may still win a read, which its abort then drops.
  assign request = walking & ~compare_valid & dl_ready;
  assign read_fire = request & grant;
  assign read_row = next_row;
  assign free = ~walking & ~compare_valid & ~out_valid;

  // The search started in the read cycle gives the next row in the compare
  // cycle. Nothing above next_row can be set while the walk runs, so the
  // flags it saw are still current. An idle engine searches from row 0 in
  // every cycle, and at launch its result only lacks a flag set by a merge
  // write in the cycle before, which recent_set supplies. The search takes
  // next_row a cycle ahead, which keeps the launch off its path.
  dirty_search u_search (
    .clk        (clk),
    .flags      (flags),
    .after_next (search_after),
    .at_next    (search_at),
    .from_zero  (~walking),
    .found      (search_found),
    .row        (search_row)
  );

  // first row at launch
  always_comb begin
    first_found = search_found | recent_set;
    if (recent_set && (!search_found || recent_row < search_row)) begin
      first_row = recent_row;
    end else begin
      first_row = search_row;
    end
  end

  // row after this one
  always_comb begin
    if (full) begin
      following_found = next_row != 8'd255;
      following_row = next_row + 8'd1;
    end else begin
      following_found = search_found;
      following_row = search_row;
    end
  end

  // Row that the next cycle's search starts from. For an idle engine it is
  // the search's own row, taken inclusively when a recent flag lies below it.
  // The rows in between are clean, so the search from there finds the same
  // rows, and the launch path avoids the comparison with recent_row.
  always_comb begin
    if (!walking) begin
      search_after = search_found ? search_row : recent_row;
      search_at = recent_set & search_found & (recent_row < search_row);
    end else begin
      search_after = compare_valid ? following_row : next_row;
      search_at = 1'b0;
    end
  end

  // An idle engine keeps its first row ready, so the launch only sets walking.
  always_comb begin
    if (rst || abort) begin
      walking_next = 1'b0;
    end else if (start) begin
      walking_next = start_full | first_found;
    end else if (compare_valid) begin
      walking_next = following_found;
    end else begin
      walking_next = walking;
    end

    if (rst) begin
      next_row_next = '0;
    end else if (!walking) begin
      next_row_next = start_full ? 8'd0 : first_row;
    end else if (compare_valid) begin
      next_row_next = following_row;
    end else begin
      next_row_next = next_row;
    end
  end

  always_ff @(posedge clk) begin
    walking <= walking_next;
    next_row <= next_row_next;
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      full <= 1'b0;
    end else if (start) begin
      full <= start_full;
    end
  end

  // Position for the merge rule, registered to keep it off the master's
  // address path: the next row to read, or the row after the one being
  // compared, or 256 when the walk is done.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      position <= 9'd256;
    end else if (start) begin
      if (start_full) begin
        position <= '0;
      end else if (first_found) begin
        position <= {1'b0, first_row};
      end else begin
        position <= 9'd256;
      end
    end else if (read_fire) begin
      position <= {1'b0, next_row} + 9'd1;
    end else if (compare_valid) begin
      position <= following_found ? {1'b0, following_row} : 9'd256;
    end
  end

  // compare stage
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      compare_row <= next_row;
    end
  end

  // shadow port, read in the step's first cycle and written in its second
  assign shadow_enable = read_fire | compare_valid;
  assign shadow_write = compare_valid;
  assign shadow_address = compare_valid ? compare_row : next_row;
  assign shadow_write_data = master_read_data;

  // A full walk's flags are all cleared as it starts.
  assign clear_valid = compare_valid & ~full;
  assign clear_row = compare_row;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      word_differs[w] = master_read_data[32*w +: 32] != shadow_read_data[32*w +: 32];
    end
  end

  // The read that fed this compare drained the delta register in the same
  // cycle, so the register is always empty when a compare loads it.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      out_valid <= 1'b0;
    end else if (compare_valid) begin
      out_valid <= 1'b1;
    end else if (dl_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic delta_clk;

  wdrr_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (compare_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    out_row <= compare_row;
    out_mask <= word_differs | {4{full}};
    out_words <= master_read_data;
  end

  assign dl_valid = out_valid & ~abort;
  assign dl_row = out_row;
  assign dl_mask = out_mask;
  assign dl_words = out_words;

endmodule
