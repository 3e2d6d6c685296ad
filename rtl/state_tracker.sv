// Current state in the master macro, what each die last received in its
// shadow, and a dirty flag per row and die. A state flit reads its master row,
// merges its words on the next cycle and writes the row back, flagging the row
// for every die when a word changes. When a chunk launches, each destination's
// walk engine sends that die's flagged rows as deltas and updates its shadow,
// running ahead of the assembler by the depth of its delta buffer. Above two
// lanes a chunk launches while its last state flit still waits in the stage,
// its walks stop in front of that flit's row until the merge has written it,
// and engines asking for one row share its master read.
module state_tracker
  import wdrr_pkg::tile_box_t;
  import wdrr_pkg::EARLY_LAUNCH;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  output logic         init_done,
  input  logic         link_up,
  input  logic         link_drop,

  input  logic         st_valid,
  output logic         st_ready,
  input  logic [7:0]   st_seq,
  input  logic         st_has_flit,
  input  logic         st_last,
  input  logic [7:0]   st_row,
  input  logic [3:0]   st_mask,
  input  logic [127:0] st_words,

  input  logic         own_valid,
  output logic         own_ready,
  input  logic [7:0]   own_seq,
  input  logic [3:0]   own_mask,
  input  logic         own_all,
  input  tile_box_t    own_tiles,
  input  logic [31:0]  own_z_lo,
  input  logic [31:0]  own_z_hi,

  output logic         ch_valid,
  input  logic         ch_ready,
  output logic [7:0]   ch_seq,
  output logic [3:0]   ch_mask,
  output logic         ch_all,
  output tile_box_t    ch_tiles,
  output logic [31:0]  ch_z_lo,
  output logic [31:0]  ch_z_hi,
  output logic [8:0]   ch_delta_count [4],
  output logic [3:0]   ch_full,

  output logic [3:0]   dl_valid,
  input  logic [3:0]   dl_ready,
  output logic [7:0]   dl_row [4],
  output logic [3:0]   dl_mask [4],
  output logic [127:0] dl_words [4]
);

  // init pass
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      init_row <= '0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // walk engines and dirty flags
  logic [255:0] flags [4];
  logic [8:0]   counts [4];
  logic [3:0]   engine_abort;
  logic [3:0]   engine_start;
  logic [3:0]   engine_free;
  logic [8:0]   engine_position [4];
  logic [3:0]   engine_request;
  logic [3:0]   engine_grant;
  logic [7:0]   engine_row [4];
  logic [3:0]   clear_valid;
  logic [7:0]   clear_row [4];
  logic [3:0]   shadow_enable;
  logic [3:0]   shadow_write;
  logic [7:0]   shadow_address [4];
  logic [127:0] shadow_write_data [4];
  logic [127:0] shadow_read_data [4];
  logic [3:0]   shadow_invalid;
  logic [127:0] master_read_data;
  logic [3:0]   flag_new;

  // Remote walks stop as soon as the link is down, and their shadows are
  // rewritten in full after it comes back.
  assign engine_abort = {{3{~link_up}}, 1'b0};

  // State write stage. It still holds a flit in the cycle of that flit's merge
  // write, because it is refilled at the end of that cycle at the earliest.
  logic         stage_valid;
  logic         stage_has_flit;
  logic         stage_last;
  logic [7:0]   stage_row;
  logic [3:0]   stage_mask;
  logic [127:0] stage_words;
  logic         stage_load;
  logic         stage_take;
  logic         merge_valid;
  logic         merge_read;
  logic         take_empty;
  logic         row_behind_walks;

  // chunk whose merges are done, waiting for launch
  logic       pending;

  // merge fence of a chunk launched before its last merge
  logic       early_launch;
  logic       fence_launch;
  logic       fence_pending;
  logic       fence_writing;
  logic       fence_closed;
  logic [3:0] fence_mask;
  logic [3:0] fence_exempt;

  assign st_ready = init_done & ~stage_valid;
  assign stage_load = st_valid & st_ready;

  logic stage_clk;

  wdrr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_has_flit <= st_has_flit;
    stage_last <= st_last;
    stage_row <= st_row;
    stage_mask <= st_mask;
    stage_words <= st_words;
  end

  // master port arbiter
  logic [1:0] last_grant;
  logic [1:0] grant_candidate;
  logic       walk_read;

  always_comb begin
    grant_candidate = last_grant;
    for (int i = 3; i >= 0; i--) begin
      if (engine_request[last_grant + 2'(i) + 2'd1]) begin
        grant_candidate = last_grant + 2'(i) + 2'd1;
      end
    end
  end

  // A merge write owns the port in the cycle after its read, and a merge read
  // goes before walk reads.
  assign walk_read = init_done & ~merge_valid & ~merge_read & (|engine_request);

  // A shared read serves every engine that asks for the granted row, each
  // comparing with its own shadow.
  if (EARLY_LAUNCH) begin : g_shared_read
    logic [3:0] same_row [4];
    logic [3:0] sharing;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          same_row[k][j] = engine_row[k] == engine_row[j];
        end
        sharing[k] = same_row[k][grant_candidate];
      end
      engine_grant = engine_request & sharing & {4{walk_read}};
    end
  end else begin : g_single_read
    always_comb begin
      engine_grant = '0;
      engine_grant[grant_candidate] = walk_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'd3;
    end else if (walk_read) begin
      last_grant <= grant_candidate;
    end
  end

  // Merge rule. A state write goes ahead only behind every active walk, and
  // only once every earlier chunk has launched (pending holds it back),
  // because a walk not yet started counts as being at row 0. The walks that
  // a fence flit holds count as done for that flit alone.
  always_comb begin
    row_behind_walks = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ({1'b0, stage_row} >= {engine_position[k][8] | fence_exempt[k], engine_position[k][7:0]}) begin
        row_behind_walks = 1'b0;
      end
    end
  end

  assign merge_read = stage_valid & stage_has_flit & ~pending & ~merge_valid & row_behind_walks;
  assign take_empty = stage_valid & ~stage_has_flit & ~pending;
  assign stage_take = merge_read | take_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load | (stage_valid & ~stage_take);
      merge_valid <= merge_read;
    end
  end

  // merge through the mask, which also passes the init pass's zeros
  logic [3:0]   merge_select;
  logic [127:0] merge_source;
  logic [127:0] master_write_data;
  logic         merge_changed;

  assign merge_select = stage_mask | {4{~init_done}};
  assign merge_source = stage_words & {128{init_done}};

  always_comb begin
    merge_changed = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (merge_select[w]) begin
        master_write_data[32*w +: 32] = merge_source[32*w +: 32];
      end else begin
        master_write_data[32*w +: 32] = master_read_data[32*w +: 32];
      end
      if (stage_mask[w] && stage_words[32*w +: 32] != master_read_data[32*w +: 32]) begin
        merge_changed = 1'b1;
      end
    end
  end

  // master port
  logic       master_enable;
  logic       master_write;
  logic [7:0] master_address;

  assign master_enable = ~init_done | merge_valid | walk_read | merge_read;
  assign master_write = ~init_done | merge_valid;

  always_comb begin
    if (!init_done) begin
      master_address = init_row;
    end else if (merge_valid) begin
      master_address = stage_row;
    end else if (walk_read) begin
      master_address = engine_row[grant_candidate];
    end else begin
      master_address = stage_row;
    end
  end

  wdrr_sram_256x128 u_state_master (
    .clk        (clk),
    .enable     (master_enable),
    .write      (master_write),
    .address    (master_address),
    .write_data (master_write_data),
    .read_data  (master_read_data)
  );

  // launch
  // The walks start once the chunk's merges are done, or above two lanes
  // once its last flit is in the stage, and its engines are free. The chunk
  // then waits in launched until the assembler takes it, with the mask, full
  // bits and delta counts of its launch, while its walks run ahead into their
  // delta buffers.
  logic [3:0] launch_mask;
  logic       launch;
  logic       handoff;
  logic       launched;
  logic [3:0] launched_mask;
  logic [3:0] launched_full;
  logic [8:0] launched_count [4];
  logic [8:0] launch_count [4];
  logic       launch_ready;

  assign launch_mask = own_mask & {{3{link_up}}, 1'b1};
  assign launch = launch_ready & ~launched & ~merge_valid & own_valid & ((~launch_mask | engine_free) == 4'hf);
  assign engine_start = launch_mask & {4{launch}};
  assign ch_valid = (launched & ~fence_closed) | (launch & ~fence_launch);
  assign handoff = ch_valid & ch_ready;
  assign own_ready = handoff;

  // A chunk whose last state flit sits in the stage launches early, except
  // with a shadow to walk in full, whose count a fence merge cannot amend.
  // Its flit then fences its walks until the merge has written the row, and
  // the chunk is offered only once the write has fixed its counts.
  if (EARLY_LAUNCH) begin : g_early
    assign launch_ready = pending | (stage_valid & stage_last & ~(|(shadow_invalid & launch_mask)));
    assign early_launch = launch & ~pending;
    assign fence_launch = early_launch & stage_has_flit;
    assign fence_exempt = fence_mask & {4{fence_pending}};

    always_ff @(posedge clk) begin
      if (rst) begin
        fence_pending <= 1'b0;
        fence_writing <= 1'b0;
        fence_closed <= 1'b0;
      end else begin
        fence_pending <= (fence_pending | fence_launch) & ~stage_take;
        fence_writing <= merge_read & (fence_pending | fence_launch);
        fence_closed <= (fence_closed | fence_launch) & ~fence_writing;
      end
    end

    always_ff @(posedge clk) begin
      if (fence_launch) begin
        fence_mask <= launch_mask;
      end
    end
  end else begin : g_late
    assign launch_ready = pending;
    assign early_launch = 1'b0;
    assign fence_launch = 1'b0;
    assign fence_exempt = '0;
    assign fence_pending = 1'b0;
    assign fence_writing = 1'b0;
    assign fence_closed = 1'b0;
    assign fence_mask = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (stage_take && stage_last && !early_launch && !fence_pending) begin
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      launched <= 1'b0;
    end else begin
      launched <= (launched | launch) & ~handoff;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!launch_mask[k]) begin
        launch_count[k] = '0;
      end else if (shadow_invalid[k]) begin
        launch_count[k] = 9'd256;
      end else begin
        launch_count[k] = counts[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launched_full <= shadow_invalid & launch_mask;
    end
  end

  // A fence merge adds the rows it flags from clear.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (launch) begin
        launched_count[k] <= launch_count[k];
      end else if (fence_writing && fence_mask[k] && flag_new[k]) begin
        launched_count[k] <= launched_count[k] + 9'd1;
      end
    end
  end

  // A chunk that waits for the assembler loses its remote dies when the link
  // falls, since their walks are aborted and the link may be up again before
  // the assembler takes it.
  always_ff @(posedge clk) begin
    if (launch) begin
      launched_mask <= launch_mask;
    end else begin
      launched_mask <= launched_mask & {{3{link_up}}, 1'b1};
    end
  end

  assign ch_seq = own_seq;
  assign ch_mask = launched ? launched_mask : launch_mask;
  assign ch_all = own_all;
  assign ch_tiles = own_tiles;
  assign ch_z_lo = own_z_lo;
  assign ch_z_hi = own_z_hi;
  assign ch_full = launched ? launched_full : (shadow_invalid & launch_mask);
  assign ch_delta_count = launched ? launched_count : launch_count;

  // A full walk clears its die's flags in the cycle after launch. Its own
  // walk ignores them, and no merge or clear can meet it in that cycle.
  logic [3:0] full_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_start <= '0;
    end else begin
      full_start <= engine_start & shadow_invalid;
    end
  end

  // A link drop in the cycle of a launch leaves the shadow invalid.
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_invalid <= '0;
    end else begin
      shadow_invalid <= (shadow_invalid & ~engine_start) | {{3{link_drop}}, 1'b0};
    end
  end

  dirty_flags u_dirty (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .set_valid   (merge_valid),
    .set_row     (stage_row),
    .set_changed (merge_changed),
    .clear_valid (clear_valid),
    .clear_row   (clear_row),
    .clear_all   (full_start),
    .flags       (flags),
    .counts      (counts),
    .set_new     (flag_new)
  );

  // merge write of the previous cycle that set a flag, for walks launching or
  // leaving the fence now
  logic       recent_set;
  logic [7:0] recent_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_set <= 1'b0;
    end else begin
      recent_set <= merge_valid & merge_changed;
    end
  end

  always_ff @(posedge clk) begin
    recent_row <= stage_row;
  end

  // The master's read bus to the walks carries zeros during the init pass,
  // which the shadows then write.
  logic [127:0] walk_data;

  assign walk_data = master_read_data & {128{init_done}};

  for (genvar k = 0; k < 4; k++) begin : g_walk
    walk_engine u_walk (
      .clk               (clk),
      .rst               (rst),
      .test_enable       (test_enable),
      .abort             (engine_abort[k]),
      .flags             (flags[k]),
      .start             (engine_start[k]),
      .start_full        (shadow_invalid[k]),
      .recent_set        (recent_set),
      .recent_row        (recent_row),
      // The stage holds the fence flit through its write, and no walk
      // parks after that, so the stage's row serves as the fence row.
      .start_fence       (fence_launch),
      .fence             (fence_closed & fence_mask[k]),
      .fence_row         (stage_row),
      .free              (engine_free[k]),
      .position          (engine_position[k]),
      .request           (engine_request[k]),
      .grant             (engine_grant[k]),
      .read_row          (engine_row[k]),
      .master_read_data  (walk_data),
      .clear_valid       (clear_valid[k]),
      .clear_row         (clear_row[k]),
      .shadow_enable     (shadow_enable[k]),
      .shadow_write      (shadow_write[k]),
      .shadow_address    (shadow_address[k]),
      .shadow_write_data (shadow_write_data[k]),
      .shadow_read_data  (shadow_read_data[k]),
      .dl_valid          (dl_valid[k]),
      .dl_ready          (dl_ready[k]),
      .dl_row            (dl_row[k]),
      .dl_mask           (dl_mask[k]),
      .dl_words          (dl_words[k])
    );
  end

  // shadow ports, taken by the init pass until it is done
  logic [3:0]   shadow_port_enable;
  logic [3:0]   shadow_port_write;
  logic [7:0]   shadow_port_address [4];
  logic [127:0] shadow_port_data [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shadow_port_enable[k] = ~init_done | shadow_enable[k];
      shadow_port_write[k] = ~init_done | shadow_write[k];
      shadow_port_address[k] = init_done ? shadow_address[k] : init_row;
      shadow_port_data[k] = shadow_write_data[k];
    end
  end

  wdrr_sram_256x128 u_state_shadow0 (
    .clk        (clk),
    .enable     (shadow_port_enable[0]),
    .write      (shadow_port_write[0]),
    .address    (shadow_port_address[0]),
    .write_data (shadow_port_data[0]),
    .read_data  (shadow_read_data[0])
  );

  wdrr_sram_256x128 u_state_shadow1 (
    .clk        (clk),
    .enable     (shadow_port_enable[1]),
    .write      (shadow_port_write[1]),
    .address    (shadow_port_address[1]),
    .write_data (shadow_port_data[1]),
    .read_data  (shadow_read_data[1])
  );

  wdrr_sram_256x128 u_state_shadow2 (
    .clk        (clk),
    .enable     (shadow_port_enable[2]),
    .write      (shadow_port_write[2]),
    .address    (shadow_port_address[2]),
    .write_data (shadow_port_data[2]),
    .read_data  (shadow_read_data[2])
  );

  wdrr_sram_256x128 u_state_shadow3 (
    .clk        (clk),
    .enable     (shadow_port_enable[3]),
    .write      (shadow_port_write[3]),
    .address    (shadow_port_address[3]),
    .write_data (shadow_port_data[3]),
    .read_data  (shadow_read_data[3])
  );

endmodule
