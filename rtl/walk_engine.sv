// One die's walk over its dirty rows. Each step reads the master row and the
// shadow row, and on the next cycle writes the master row into the shadow,
// clears the row's flag, loads a delta with the words that differ and takes
// the next dirty row from the search. A step starts only while the delta
// buffer has a place for it, so a delta is never lost once the shadow holds
// it. An invalid shadow is walked over every row with every word. Above two
// lanes a walk launched ahead of its chunk's last merge parks in front of
// that merge's row (the fence) until the search has seen the merge's write.
module walk_engine
  import wdrr_pkg::DELTA_DEPTH;
  import wdrr_pkg::EARLY_LAUNCH;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         abort,
  input  logic [255:0] flags,

  input  logic         start,
  input  logic         start_full,
  input  logic         recent_set,
  input  logic [7:0]   recent_row,
  input  logic         start_fence,
  input  logic         fence,
  input  logic [7:0]   fence_row,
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

  // delta buffer, oldest flit in slot 0
  logic [DELTA_DEPTH-1:0] slot_valid;
  logic [7:0]             slot_row [DELTA_DEPTH];
  logic [3:0]             slot_mask [DELTA_DEPTH];
  logic [127:0]           slot_words [DELTA_DEPTH];

  logic       read_fire;
  logic       search_found;
  logic [7:0] search_row;
  logic       following_found;
  logic [7:0] following_row;
  logic       first_found;
  logic [7:0] first_row;
  logic [3:0] word_differs;

  // fence
  logic       parked;
  logic       start_park;
  logic       compare_park;
  logic       resume;
  logic       resume_found;
  logic [7:0] resume_row;

  // A read needs a place in the buffer by its compare cycle, so the last
  // place counts only while its flit leaves. An aborting engine may still win
  // a read, which its abort then drops.
  assign request = walking & ~compare_valid & (~slot_valid[DELTA_DEPTH-1] | dl_ready);
  assign read_fire = request & grant;
  assign read_row = next_row;

  // The engine takes its next walk two cycles after its last compare, when
  // the search no longer sees that row's flag. Its last deltas may still
  // wait in the buffer, ahead of the new walk's.
  logic compare_seen;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      compare_seen <= 1'b0;
    end else begin
      compare_seen <= compare_valid | resume;
    end
  end

  assign free = ~walking & ~parked & ~compare_valid & ~compare_seen;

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
    .from_zero  (~walking & ~parked),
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
    if (parked) begin
      search_after = resume ? resume_row : fence_row;
      search_at = ~resume;
    end else if (!walking) begin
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
      walking_next = start_full | (first_found & ~start_park);
    end else if (compare_valid) begin
      walking_next = following_found & ~compare_park;
    end else if (resume) begin
      walking_next = resume_found;
    end else begin
      walking_next = walking;
    end

    if (rst) begin
      next_row_next = '0;
    end else if (resume) begin
      next_row_next = resume_row;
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
      end else if (start_park) begin
        position <= {1'b0, fence_row};
      end else if (first_found) begin
        position <= {1'b0, first_row};
      end else begin
        position <= 9'd256;
      end
    end else if (read_fire) begin
      position <= {1'b0, next_row} + 9'd1;
    end else if (compare_valid) begin
      if (compare_park) begin
        position <= {1'b0, fence_row};
      end else begin
        position <= following_found ? {1'b0, following_row} : 9'd256;
      end
    end else if (resume) begin
      position <= resume_found ? {1'b0, resume_row} : 9'd256;
    end
  end

  // Merge fence. A fenced walk never reads the fence row or above. It parks
  // when its next row is there or it has none, and its search then runs from
  // the fence row. It resumes in the cycle after the fence merge's write,
  // once that search has run two cycles: the search gives the flags before
  // the write and recent_set the write's own flag, so the row it reads in
  // the next cycle counts the write. A walk that parks later resumes a cycle
  // later on the search alone. Resuming any earlier misses the fence row.
  if (EARLY_LAUNCH) begin : g_fence
    logic parked_once;
    logic parked_twice;

    assign start_park = start_fence & (~first_found | (first_row >= fence_row));
    assign compare_park = fence & (~following_found | (following_row >= fence_row));
    assign resume = parked & parked_twice & ~fence;

    // The fence row is the lowest row the search can give, and recent_set is
    // only ever the fence merge's in a resume cycle.
    assign resume_found = search_found | recent_set;
    assign resume_row = recent_set ? recent_row : search_row;

    always_ff @(posedge clk) begin
      if (rst || abort) begin
        parked <= 1'b0;
      end else if (start) begin
        parked <= start_park;
      end else if (compare_valid) begin
        parked <= compare_park;
      end else if (resume) begin
        parked <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || abort) begin
        parked_once <= 1'b0;
        parked_twice <= 1'b0;
      end else begin
        parked_once <= parked;
        parked_twice <= parked_once;
      end
    end
  end else begin : g_no_fence
    assign start_park = 1'b0;
    assign compare_park = 1'b0;
    assign resume = 1'b0;
    assign resume_found = 1'b0;
    assign resume_row = '0;
    assign parked = 1'b0;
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

  // delta buffer
  // A flit leaves slot 0 when the assembler takes it, and the rest move down
  // one place. A compare loads the first place left empty after that.
  logic                   take;
  logic [DELTA_DEPTH-1:0] kept;
  logic [DELTA_DEPTH-1:0] load;

  assign take = slot_valid[0] & dl_ready;

  always_comb begin
    for (int i = 0; i < DELTA_DEPTH; i++) begin
      if (take) begin
        kept[i] = (i + 1 < DELTA_DEPTH) ? slot_valid[(i + 1) % DELTA_DEPTH] : 1'b0;
      end else begin
        kept[i] = slot_valid[i];
      end
    end
    for (int i = 0; i < DELTA_DEPTH; i++) begin
      load[i] = compare_valid & ~kept[i] & ((i == 0) || kept[(i + DELTA_DEPTH - 1) % DELTA_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= kept | load;
    end
  end

  logic delta_clk;

  wdrr_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (compare_valid | take | rst),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    for (int i = 0; i < DELTA_DEPTH; i++) begin
      if (load[i]) begin
        slot_row[i] <= compare_row;
        slot_mask[i] <= word_differs | {4{full}};
        slot_words[i] <= master_read_data;
      end else if (take && (i + 1 < DELTA_DEPTH)) begin
        slot_row[i] <= slot_row[(i + 1) % DELTA_DEPTH];
        slot_mask[i] <= slot_mask[(i + 1) % DELTA_DEPTH];
        slot_words[i] <= slot_words[(i + 1) % DELTA_DEPTH];
      end
    end
  end

  assign dl_valid = slot_valid[0] & ~abort;
  assign dl_row = slot_row[0];
  assign dl_mask = slot_mask[0];
  assign dl_words = slot_words[0];

endmodule
