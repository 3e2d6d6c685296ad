`timescale 1ns / 1ps

// Self-checking top-level testbench of wimberley_drr, written from doc/interface.rst.
module wdrr_tb;

  localparam int MAX_FLITS = 32768;
  localparam int MAX_DIE_FLITS = 32768;
  localparam int MAX_CHUNKS = 4096;
  localparam int MAX_STATE = 16384;
  localparam int MAX_DRAWS = 32768;
  localparam int WINDOW = 32;
  localparam int INIT_CYCLES = 256;
  localparam int RESET_EDGES = 8;
  localparam int ADAPTER_DEPTH = 64;
  localparam int TOKEN_QUEUE = 1024;
  localparam int MAX_REPORTS = 25;
  // With every output held the router takes 13 chunks before cmd stops,
  // because its transform, projection and ownership stages fill before the
  // 16-entry chunk table does. The backlog case must come close to that.
  localparam int BACKLOG_HELD = 12;
  localparam int BACKLOG_BEHIND = 10;

  // run selection
  string test_name;
  int seed;
  real core_period;
  real d2d_period;
  real time_limit_ns;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [1:0]   die_id = 2'd0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [255:0] cmd_data = '0;
  logic         loc_valid;
  logic         loc_ready = 1'b0;
  logic [255:0] loc_data;
  logic         loc_token = 1'b0;
  logic         d2d_clk = 1'b0;
  logic         d2d_rst_n = 1'b0;
  logic         d2d_link_up;
  logic         d2d_valid;
  logic [1:0]   d2d_dest;
  logic [255:0] d2d_data;
  logic [3:0]   d2d_credit = 4'd0;
  logic [3:0]   d2d_token = 4'd0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // With scan_mode high, scan_clk alone clocks both domains, so the
  // functional clock pins are held low and scan_clk follows the bench's core
  // clock. The scan_hold run turns that round: scan_clk stays low while both
  // functional clocks run on their pins.
  bit           functional_in_scan = 1'b0;
  wire          scan_clock_only = scan_mode & ~functional_in_scan;
  wire          core_clk_pin = scan_clock_only ? 1'b0 : core_clk;
  wire          d2d_clk_pin = scan_clock_only ? 1'b0 : d2d_clk;
  wire          scan_clk = scan_clock_only ? core_clk : 1'b0;

  wimberley_drr dut (
    .core_clk    (core_clk_pin),
    .core_rst_n  (core_rst_n),
    .die_id      (die_id),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .loc_valid   (loc_valid),
    .loc_ready   (loc_ready),
    .loc_data    (loc_data),
    .loc_token   (loc_token),
    .d2d_clk     (d2d_clk_pin),
    .d2d_rst_n   (d2d_rst_n),
    .d2d_link_up (d2d_link_up),
    .d2d_valid   (d2d_valid),
    .d2d_dest    (d2d_dest),
    .d2d_data    (d2d_data),
    .d2d_credit  (d2d_credit),
    .d2d_token   (d2d_token),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // error reporting
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    shadow_summary();
    ingress_summary();
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // random numbers, xorshift so that both simulators draw the same sequence
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int n);
    int value;
    if (n <= 1) begin
      return 0;
    end
    value = int'(random_word() >> 1);
    return value % n;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_flit();
    logic [255:0] flit;
    for (int i = 0; i < 8; i++) begin
      flit[32 * i +: 32] = random_word();
    end
    return flit;
  endfunction

  // clocks, with enables for the clock stop run
  bit core_clock_enable;
  bit d2d_clock_enable;
  longint core_cycle;
  longint d2d_cycle;

  task automatic core_clock_loop();
    forever begin
      #(core_period / 2.0);
      if (core_clk || core_clock_enable) begin
        core_clk = ~core_clk;
      end
    end
  endtask

  task automatic d2d_clock_loop(real phase);
    #(phase);
    forever begin
      #(d2d_period / 2.0);
      if (d2d_clk || d2d_clock_enable) begin
        d2d_clk = ~d2d_clk;
      end
    end
  endtask

  // bench knobs, set per run
  int cmd_gap_pct;
  int loc_ready_pct;
  int loc_stall_pct;
  int loc_stall_max;
  int credit_pct;
  int credit_stall_pct;
  int credit_stall_max;
  int drain_pct;
  int token_delay_min;
  int token_delay_max;
  int token_late_pct;
  int token_late_max;
  int credit_cap [4];
  bit garbage;
  bit loc_hold;
  bit credit_hold_all;
  int token_hold_die;

  // command stream
  logic [255:0] stream [MAX_FLITS];
  int stream_len;
  int stream_pos;
  int stream_limit;
  bit driver_restart;

  // chunks of the current core epoch, as accepted on cmd
  int epoch;
  int chunks_accepted;
  logic [31:0] chunk_tag [MAX_CHUNKS];
  int chunk_draws [MAX_CHUNKS];
  int chunk_states [MAX_CHUNKS];
  int chunk_state_start [MAX_CHUNKS];
  int chunk_draw_start [MAX_CHUNKS];
  int chunk_states_in [MAX_CHUNKS];
  int chunk_draws_in [MAX_CHUNKS];
  bit chunk_zero_config [MAX_CHUNKS];
  bit chunk_nan [MAX_CHUNKS];
  bit chunk_settled [MAX_CHUNKS];
  int chunk_fall_count [MAX_CHUNKS];
  real chunk_header_time [MAX_CHUNKS];
  int owed_count [MAX_CHUNKS];
  bit owed [4][MAX_CHUNKS];
  int owed_low;

  // configuration packets of the epoch, and the chunks still inside the router when each arrived
  int matrix_packets;
  int map_packets;
  int waiting_at_matrix;
  int waiting_at_map;

  // state and draw flits of the epoch
  logic [7:0] state_row [MAX_STATE];
  logic [3:0] state_mask [MAX_STATE];
  logic [127:0] state_words [MAX_STATE];
  int state_count;
  logic [255:0] draw_flit [MAX_DRAWS];
  int draw_count;

  // command parser
  localparam int PARSE_HEADER = 0;
  localparam int PARSE_BOUNDS = 1;
  localparam int PARSE_STATE = 2;
  localparam int PARSE_DRAW = 3;
  localparam int PARSE_CONFIG = 4;
  int parse_phase;
  int parse_left;
  int parse_chunk;
  bit config_zero;

  // die models, indexed by die number
  logic [127:0] die_state [4][256];
  logic [127:0] reference [4][256];
  bit dirty [4][256];
  int reference_chunk [4];
  int die_last [4];
  int die_phase [4];
  int die_chunk [4];
  int die_count [4];
  int die_n_delta [4];
  bit die_full [4];
  int die_scan [4];
  bit die_ignore [4];
  int full_mode [4];
  int chunks_received [4];

  // state that each die held after the last chunk whose deltas it has all
  // received, the lower bound of what its shadow may hold
  logic [127:0] floor_state [4][256];
  int floor_chunk [4];
  bit shadow_check_on;
  int shadow_writes;
  logic [3:0] shadow_probes = '0;

  // contention cycles of the ingress SRAM's port judged by its probe
  bit ingress_probe_present = 1'b0;
  // The probes that feed the shadow and ingress checks are compiled in, and
  // the run given +inside, only outside the sign-off bench.
  bit inside_checks;
  int access_contention;
  int read_contention;

  localparam int DIE_HEADER = 0;
  localparam int DIE_DELTA = 1;
  localparam int DIE_DRAW = 2;

  localparam int FULL_NEVER = 0;
  localparam int FULL_ALLOWED = 1;
  localparam int FULL_REQUIRED = 2;

  // expected flits from the reference model
  logic [255:0] expected0 [MAX_DIE_FLITS];
  logic [255:0] expected1 [MAX_DIE_FLITS];
  logic [255:0] expected2 [MAX_DIE_FLITS];
  logic [255:0] expected3 [MAX_DIE_FLITS];
  bit exact_on [4];
  int exact_pos [4];
  int exact_count [4];

  // tokens in receive order
  longint token_due [4][TOKEN_QUEUE];
  int token_chunk [4][TOKEN_QUEUE];
  int token_head [4];
  int token_tail [4];
  longint token_last_due [4];

  // adapter buffer and credits per die number
  logic [255:0] adapter_flit [4][ADAPTER_DEPTH];
  real adapter_time [4][ADAPTER_DEPTH];
  int adapter_head [4];
  int adapter_count [4];
  int credit_pending [4];
  int credit_out [4];
  bit credit_first [4];
  longint credit_stall_until [4];
  bit adapter_ignore;

  // link view, sampled at d2d_clk
  bit link_seen;
  int link_fall_count;
  int link_rise_count;
  real link_rise_time;
  bit core_reset_since_rise;

  // reset bookkeeping
  bit outputs_judged;
  bit suspended;
  longint core_release_cycle;
  real core_release_time;
  bit core_released_once;
  longint loc_stall_until;

  // R2-2 case: the row that chunks 2 and 3 write, and what the local die got
  // for it with chunk 2
  localparam int MERGE_ROW = 5;
  localparam int MERGE_HIGH_ROW = 100;
  localparam int MERGE_FILLER_DRAWS = 60;
  logic [31:0] merge_tag;
  logic [127:0] merge_seen;
  bit merge_seen_valid;

  // probe chunk timing for the reset sweeps
  logic [31:0] probe_tag;
  real probe_accept_time;
  real probe_first_time;
  real probe_last_time;
  int probe_dies_done;

  // progress
  longint last_progress_cycle;
  longint flits_out;

  function automatic logic [255:0] expected_flit(int die, int index);
    case (die)
      0: return expected0[index];
      1: return expected1[index];
      2: return expected2[index];
      default: return expected3[index];
    endcase
  endfunction

  // owed tokens and the lowest chunk still owed

  function automatic void owed_set(int die, int chunk);
    if (!owed[die][chunk]) begin
      owed[die][chunk] = 1'b1;
      owed_count[chunk]++;
      if (chunk < owed_low) begin
        owed_low = chunk;
      end
    end
  endfunction

  function automatic void owed_advance();
    while (owed_low < chunks_accepted && owed_count[owed_low] == 0) begin
      owed_low++;
    end
  endfunction

  function automatic void owed_clear(int die, int chunk);
    if (chunk >= 0 && owed[die][chunk]) begin
      owed[die][chunk] = 1'b0;
      owed_count[chunk]--;
      owed_advance();
    end
  endfunction

  // A chunk may leave or enter only while every chunk 32 or more before it has
  // retired. A chunk is surely not retired while some die holds its header and
  // has not yet returned the token, so that is what is checked.
  function automatic void check_window(int chunk, string where);
    owed_advance();
    if (owed_low < chunks_accepted && chunk - owed_low >= WINDOW) begin
      fail($sformatf("%s of chunk %0d while chunk %0d is not retired", where, chunk, owed_low));
    end
  endfunction

  // die models

  function automatic void die_clear(int die);
    for (int row = 0; row < 256; row++) begin
      die_state[die][row] = '0;
    end
    die_phase[die] = DIE_HEADER;
    die_count[die] = 0;
    token_head[die] = 0;
    token_tail[die] = 0;
    token_last_due[die] = 0;
  endfunction

  function automatic void die_epoch(int die);
    die_clear(die);
    for (int row = 0; row < 256; row++) begin
      reference[die][row] = '0;
      dirty[die][row] = 1'b0;
    end
    reference_chunk[die] = -1;
    die_last[die] = -1;
    full_mode[die] = FULL_NEVER;
    for (int row = 0; row < 256; row++) begin
      floor_state[die][row] = '0;
    end
    floor_chunk[die] = -1;
  endfunction

  function automatic void floor_advance(int die, int chunk);
    for (int row = 0; row < 256; row++) begin
      floor_state[die][row] = reference[die][row];
    end
    floor_chunk[die] = chunk;
  endfunction

  // A shadow row may hold only what its die last received or a value that
  // the row takes later in the stream, since a walk reads the master row
  // only where every earlier write has landed and no later one has.
  function automatic bit shadow_value_possible(int die, int row, logic [127:0] value);
    logic [127:0] candidate;
    int first;
    candidate = floor_state[die][row];
    if (value === candidate) begin
      return 1'b1;
    end
    first = (floor_chunk[die] + 1 < chunks_accepted) ? chunk_state_start[floor_chunk[die] + 1] : state_count;
    for (int i = first; i < state_count; i++) begin
      if (int'(state_row[i]) == row) begin
        for (int w = 0; w < 4; w++) begin
          if (state_mask[i][w]) begin
            candidate[32 * w +: 32] = state_words[i][32 * w +: 32];
          end
        end
        if (value === candidate) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void shadow_probe_found(int queue);
    shadow_probes[queue] = 1'b1;
  endfunction

  // A run that judged no shadow write has not run this check.
  function automatic void shadow_summary();
    if (!inside_checks) begin
      $display("shadow writes not checked: the run has no probes (+inside)");
      return;
    end
    if (shadow_probes != 4'b1111 || shadow_writes == 0) begin
      fail($sformatf("shadow probes found %b, %0d shadow writes judged", shadow_probes, shadow_writes));
    end
    $display("shadow writes judged %0d", shadow_writes);
  endfunction

  // called by the probe in every state macro on each write
  function automatic void shadow_written(int queue, logic [7:0] row, logic [127:0] value);
    int die;
    if (!shadow_check_on || suspended) begin
      return;
    end
    shadow_writes++;
    die = (int'(die_id) + queue) % 4;
    if ($isunknown(row)) begin
      fail($sformatf("shadow %0d (die %0d) written at an unknown row", queue, die));
    end else if (!shadow_value_possible(die, int'(row), value)) begin
      fail($sformatf("shadow %0d (die %0d) row %0d written with %h, which the row neither held at the die's chunk %0d nor took later",
                     queue, die, row, value, floor_chunk[die]));
    end
  endfunction

  function automatic void ingress_probe_found();
    ingress_probe_present = 1'b1;
  endfunction

  // Every run sends chunks with state and draw flits, so a run that judged
  // no contention has not run this check.
  function automatic void ingress_summary();
    if (!inside_checks) begin
      $display("ingress arbitration not checked: the run has no probes (+inside)");
      return;
    end
    if (!ingress_probe_present) begin
      $display("ingress arbitration not checked: the design has no cmd_ingress (flat netlist)");
      return;
    end
    if (access_contention == 0 || read_contention == 0) begin
      fail("ingress SRAM: the run judged no contention of a write and a read, or of both read streams");
    end
    $display("ingress contention judged: %0d write and read, %0d state and draw read", access_contention,
             read_contention);
  endfunction

  // called by the ingress probe in each cycle in which the port's requests meet
  function automatic void access_judged(bit expected_write, bit write_granted, bit read_granted);
    string kind;
    access_contention++;
    kind = write_granted ? string'("write") : string'("read");
    if (!write_granted && !read_granted) begin
      fail("ingress SRAM: no access granted while a write and a read waited");
    end else if (write_granted != expected_write) begin
      fail($sformatf("ingress SRAM: %s granted while a write and a read waited, after a %s", kind, kind));
    end
  endfunction

  function automatic void read_judged(bit expected_draw, bit draw_granted, bit after_reset);
    string stream;
    read_contention++;
    stream = draw_granted ? string'("draw") : string'("state");
    if (draw_granted != expected_draw) begin
      if (after_reset) begin
        fail($sformatf("ingress SRAM: %s read granted while both streams waited, first after reset", stream));
      end else begin
        fail($sformatf("ingress SRAM: %s read granted while both streams waited, after a %s read", stream, stream));
      end
    end
  endfunction

  function automatic void ingress_unknown();
    fail("ingress SRAM: unknown request or grant after reset");
  endfunction

  function automatic void advance_reference(int die, int chunk);
    int index;
    logic [7:0] row;
    for (int m = reference_chunk[die] + 1; m <= chunk; m++) begin
      if (chunk_states_in[m] != chunk_states[m]) begin
        fail($sformatf("die %0d got chunk %0d before its state flits were accepted", die, m));
      end
      for (int i = 0; i < chunk_states_in[m]; i++) begin
        index = chunk_state_start[m] + i;
        row = state_row[index];
        for (int w = 0; w < 4; w++) begin
          if (state_mask[index][w] && state_words[index][32 * w +: 32] != reference[die][row][32 * w +: 32]) begin
            reference[die][row][32 * w +: 32] = state_words[index][32 * w +: 32];
            dirty[die][row] = 1'b1;
          end
        end
      end
    end
    if (chunk > reference_chunk[die]) begin
      reference_chunk[die] = chunk;
    end
  endfunction

  function automatic int dirty_rows(int die);
    int count = 0;
    for (int row = 0; row < 256; row++) begin
      if (dirty[die][row]) begin
        count++;
      end
    end
    return count;
  endfunction

  // A skipped chunk of the zero configuration goes to every die, so it is
  // missing unless a link reset can have taken it from a remote die.
  function automatic bit chunk_owed_to(int die, int chunk);
    if (!chunk_zero_config[chunk]) begin
      return 1'b0;
    end
    if (die == int'(die_id)) begin
      return 1'b1;
    end
    return chunk_settled[chunk] && chunk_fall_count[chunk] == link_fall_count;
  endfunction

  function automatic void token_push(int die, int chunk);
    longint now;
    longint due;
    int delay;
    now = (die == int'(die_id)) ? core_cycle : d2d_cycle;
    delay = token_delay_min + random_below(token_delay_max - token_delay_min + 1);
    if (chance(token_late_pct)) begin
      delay = delay + random_below(token_late_max + 1);
    end
    due = now + delay;
    if (due <= token_last_due[die]) begin
      due = token_last_due[die] + 1;
    end
    token_last_due[die] = due;
    if (token_tail[die] - token_head[die] >= TOKEN_QUEUE) begin
      fail($sformatf("bench token queue of die %0d overflows", die));
      return;
    end
    token_due[die][token_tail[die] % TOKEN_QUEUE] = due;
    token_chunk[die][token_tail[die] % TOKEN_QUEUE] = chunk;
    token_tail[die]++;
  endfunction

  function automatic void chunk_end(int die);
    int chunk = die_chunk[die];
    for (int row = 0; row < 256; row++) begin
      if (die_state[die][row] !== reference[die][row]) begin
        fail($sformatf("die %0d after chunk %0d holds row %0d = %h, state is %h", die, chunk, row,
                       die_state[die][row], reference[die][row]));
        break;
      end
    end
    die_phase[die] = DIE_HEADER;
    chunks_received[die]++;
    token_push(die, chunk);
    if (chunk_tag[chunk] == probe_tag) begin
      probe_dies_done++;
    end
  endfunction

  function automatic void die_header(int die, logic [255:0] flit);
    int seq;
    int chunk;
    int n_delta;
    bit full;
    bit all_dies;
    logic [31:0] z_lo;
    logic [31:0] z_hi;

    if (flit[3:0] != 4'd1 || flit[63:35] != '0 || flit[127:112] != '0 || flit[255:192] != '0) begin
      fail($sformatf("die %0d: flit in header position is no header: %h", die, flit));
      return;
    end
    seq = int'(flit[13:6]);
    full = flit[4];
    all_dies = flit[5];
    n_delta = int'(flit[22:14]);
    z_lo = flit[159:128];
    z_hi = flit[191:160];

    // chunk by sequence number, in stream order after the last one
    chunk = die_last[die] + 1 + ((seq - (die_last[die] + 1)) & 255);
    if (chunk >= chunks_accepted) begin
      fail($sformatf("die %0d: header seq %0d after chunk %0d is no accepted chunk (%0d accepted)",
                     die, seq, die_last[die], chunks_accepted));
      return;
    end
    for (int m = die_last[die] + 1; m < chunk; m++) begin
      if (chunk_owed_to(die, m)) begin
        fail($sformatf("die %0d: chunk %0d skipped, got %0d", die, m, chunk));
        break;
      end
    end

    // fields from the chunk header
    if (flit[95:64] != chunk_tag[chunk]) begin
      fail($sformatf("die %0d chunk %0d: tag %h, expected %h", die, chunk, flit[95:64], chunk_tag[chunk]));
    end
    if (int'(flit[34:23]) != chunk_draws[chunk]) begin
      fail($sformatf("die %0d chunk %0d: D %0d, expected %0d", die, chunk, flit[34:23], chunk_draws[chunk]));
    end
    if (all_dies && flit[111:96] != 16'hF0F0) begin
      fail($sformatf("die %0d chunk %0d: all class with supertiles %h", die, chunk, flit[111:96]));
    end
    if (chunk_zero_config[chunk]) begin
      if (!all_dies) begin
        fail($sformatf("die %0d chunk %0d: zero matrix gives the all class", die, chunk));
      end
      if (chunk_nan[chunk] && (z_lo != 32'h7FC00000 || z_hi != 32'h7FC00000)) begin
        fail($sformatf("die %0d chunk %0d: z %h %h, expected NaN", die, chunk, z_lo, z_hi));
      end
      // c and h are zero, so the bounds are the guard's least value, 2^-123
      if (!chunk_nan[chunk] && (z_lo != 32'h82000000 || z_hi != 32'h02000000)) begin
        fail($sformatf("die %0d chunk %0d: z %h %h, expected -2^-123 and 2^-123", die, chunk, z_lo, z_hi));
      end
    end
    check_window(chunk, $sformatf("header for die %0d", die));

    // deltas owed to this die
    advance_reference(die, chunk);
    if (full) begin
      if (full_mode[die] == FULL_NEVER) begin
        fail($sformatf("die %0d chunk %0d: full header without a link reset", die, chunk));
      end
      if (n_delta != 256) begin
        fail($sformatf("die %0d chunk %0d: full header with n_delta %0d", die, chunk, n_delta));
      end
    end else begin
      if (full_mode[die] == FULL_REQUIRED) begin
        fail($sformatf("die %0d chunk %0d: first chunk after a link reset is not full", die, chunk));
      end
      if (n_delta != dirty_rows(die)) begin
        fail($sformatf("die %0d chunk %0d: n_delta %0d, expected %0d", die, chunk, n_delta, dirty_rows(die)));
      end
    end
    full_mode[die] = FULL_NEVER;

    owed_set(die, chunk);
    die_last[die] = chunk;
    die_chunk[die] = chunk;
    die_count[die] = 0;
    die_n_delta[die] = n_delta;
    die_full[die] = full;
    die_scan[die] = 0;
    if (n_delta == 0) begin
      floor_advance(die, chunk);
    end
    if (n_delta > 0) begin
      die_phase[die] = DIE_DELTA;
    end else if (chunk_draws[chunk] > 0) begin
      die_phase[die] = DIE_DRAW;
    end else begin
      chunk_end(die);
    end
  endfunction

  function automatic void die_delta(int die, logic [255:0] flit);
    int chunk = die_chunk[die];
    int row = int'(flit[7:0]);
    int expected_row;
    logic [3:0] mask;
    if (flit[127:12] != '0) begin
      fail($sformatf("die %0d chunk %0d: delta with bits set in [127:12]: %h", die, chunk, flit));
    end
    if (die_full[die]) begin
      expected_row = die_count[die];
    end else begin
      expected_row = die_scan[die];
      while (expected_row < 256 && !dirty[die][expected_row]) begin
        expected_row++;
      end
      die_scan[die] = expected_row + 1;
    end
    if (row != expected_row) begin
      fail($sformatf("die %0d chunk %0d: delta %0d for row %0d, expected row %0d", die, chunk,
                     die_count[die], row, expected_row));
    end
    for (int w = 0; w < 4; w++) begin
      mask[w] = die_full[die] || (reference[die][row][32 * w +: 32] != die_state[die][row][32 * w +: 32]);
    end
    if (flit[11:8] != mask) begin
      fail($sformatf("die %0d chunk %0d row %0d: word mask %b, expected %b", die, chunk, row, flit[11:8], mask));
    end
    if (flit[255:128] != reference[die][row]) begin
      fail($sformatf("die %0d chunk %0d row %0d: words %h, state is %h", die, chunk, row,
                     flit[255:128], reference[die][row]));
    end
    if (die == int'(die_id) && row == MERGE_ROW && chunk_tag[chunk] == merge_tag) begin
      merge_seen = flit[255:128];
      merge_seen_valid = 1'b1;
    end
    die_state[die][row] = flit[255:128];
    dirty[die][row] = 1'b0;
    die_count[die]++;
    if (die_count[die] == die_n_delta[die]) begin
      if (die_full[die]) begin
        for (int r = 0; r < 256; r++) begin
          dirty[die][r] = 1'b0;
        end
      end
      floor_advance(die, chunk);
      die_count[die] = 0;
      if (chunk_draws[chunk] > 0) begin
        die_phase[die] = DIE_DRAW;
      end else begin
        chunk_end(die);
      end
    end
  endfunction

  function automatic void die_draw(int die, logic [255:0] flit);
    int chunk = die_chunk[die];
    int index = die_count[die];
    if (index >= chunk_draws_in[chunk]) begin
      fail($sformatf("die %0d chunk %0d: draw flit %0d out before it was accepted", die, chunk, index));
    end else if (flit != draw_flit[chunk_draw_start[chunk] + index]) begin
      fail($sformatf("die %0d chunk %0d: draw flit %0d is %h, expected %h", die, chunk, index, flit,
                     draw_flit[chunk_draw_start[chunk] + index]));
    end
    die_count[die]++;
    if (die_count[die] == chunk_draws[chunk]) begin
      chunk_end(die);
    end
  endfunction

  function automatic void die_flit(int die, logic [255:0] flit, real arrival);
    logic [255:0] expected;
    if (die_ignore[die] || suspended) begin
      return;
    end
    flits_out++;
    if (exact_on[die]) begin
      if (exact_pos[die] >= exact_count[die]) begin
        fail($sformatf("die %0d: flit %0d beyond the %0d expected: %h", die, exact_pos[die],
                       exact_count[die], flit));
      end else begin
        expected = expected_flit(die, exact_pos[die]);
        if (flit !== expected) begin
          fail($sformatf("die %0d flit %0d differs from the model\n  got      %h\n  expected %h", die,
                         exact_pos[die], flit, expected));
        end
      end
      exact_pos[die]++;
    end
    case (die_phase[die])
      DIE_HEADER: begin
        die_header(die, flit);
        if (die_last[die] >= 0 && flit[3:0] == 4'd1) begin
          if (chunk_header_time[die_last[die]] < 0.0 || arrival < chunk_header_time[die_last[die]]) begin
            chunk_header_time[die_last[die]] = arrival;
          end
        end
      end
      DIE_DELTA: die_delta(die, flit);
      default: die_draw(die, flit);
    endcase
    if (die != int'(die_id) && die_last[die] >= 0 && chunk_tag[die_last[die]] == probe_tag) begin
      if (probe_first_time < 0.0 || arrival < probe_first_time) begin
        probe_first_time = arrival;
      end
      if (arrival > probe_last_time) begin
        probe_last_time = arrival;
      end
    end
  endfunction

  // command parser, fed with every accepted flit

  function automatic bit is_nan_or_infinity(logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  // chunks whose header has reached no die yet
  function automatic int chunks_not_left();
    int count = 0;
    for (int m = 0; m < chunks_accepted; m++) begin
      if (chunk_header_time[m] < 0.0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void parse_flit(logic [255:0] flit);
    int chunk;
    case (parse_phase)
      PARSE_HEADER: begin
        if (flit[3:0] == 4'd1) begin
          chunk = chunks_accepted;
          if (chunk >= MAX_CHUNKS) begin
            fail("bench chunk table overflows");
            return;
          end
          check_window(chunk, "cmd acceptance");
          chunk_tag[chunk] = flit[63:32];
          chunk_states[chunk] = (flit[9:4] > 6'd32) ? 32 : int'(flit[9:4]);
          chunk_draws[chunk] = int'(flit[21:10]);
          chunk_state_start[chunk] = state_count;
          chunk_draw_start[chunk] = draw_count;
          chunk_states_in[chunk] = 0;
          chunk_draws_in[chunk] = 0;
          chunk_zero_config[chunk] = config_zero;
          chunk_settled[chunk] = link_seen && d2d_rst_n && ($realtime - link_rise_time > 12.0);
          chunk_fall_count[chunk] = link_fall_count;
          chunk_header_time[chunk] = -1.0;
          owed_count[chunk] = 0;
          for (int d = 0; d < 4; d++) begin
            owed[d][chunk] = 1'b0;
          end
          chunks_accepted++;
          parse_chunk = chunk;
          parse_phase = PARSE_BOUNDS;
          if (flit[63:32] == probe_tag) begin
            probe_accept_time = $realtime;
          end
        end else if (flit[3:0] == 4'd2 || flit[3:0] == 4'd3) begin
          config_zero = 1'b0;
          if (flit[3:0] == 4'd2) begin
            matrix_packets++;
            waiting_at_matrix = chunks_not_left();
          end else begin
            map_packets++;
            waiting_at_map = chunks_not_left();
          end
          parse_left = 2;
          parse_phase = PARSE_CONFIG;
        end
      end
      PARSE_BOUNDS: begin
        chunk = parse_chunk;
        chunk_nan[chunk] = 1'b0;
        for (int i = 0; i < 6; i++) begin
          if (is_nan_or_infinity(flit[32 * i +: 32])) begin
            chunk_nan[chunk] = 1'b1;
          end
        end
        parse_left = chunk_states[chunk];
        if (chunk_states[chunk] > 0) begin
          parse_phase = PARSE_STATE;
        end else if (chunk_draws[chunk] > 0) begin
          parse_left = chunk_draws[chunk];
          parse_phase = PARSE_DRAW;
        end else begin
          parse_phase = PARSE_HEADER;
        end
      end
      PARSE_STATE: begin
        chunk = parse_chunk;
        if (state_count < MAX_STATE) begin
          state_row[state_count] = flit[7:0];
          state_mask[state_count] = flit[11:8];
          state_words[state_count] = flit[255:128];
          state_count++;
        end else begin
          fail("bench state table overflows");
        end
        chunk_states_in[chunk]++;
        parse_left--;
        if (parse_left == 0) begin
          if (chunk_draws[chunk] > 0) begin
            parse_left = chunk_draws[chunk];
            parse_phase = PARSE_DRAW;
          end else begin
            parse_phase = PARSE_HEADER;
          end
        end
      end
      PARSE_DRAW: begin
        chunk = parse_chunk;
        if (draw_count < MAX_DRAWS) begin
          draw_flit[draw_count] = flit;
          draw_count++;
        end else begin
          fail("bench draw table overflows");
        end
        chunk_draws_in[chunk]++;
        parse_left--;
        if (parse_left == 0) begin
          parse_phase = PARSE_HEADER;
        end
      end
      default: begin
        parse_left--;
        if (parse_left == 0) begin
          parse_phase = PARSE_HEADER;
        end
      end
    endcase
  endfunction

  // core reset: the front end, the local die and the remote dies restart with the router

  function automatic void core_reset_begin(bit recovery);
    epoch++;
    chunks_accepted = 0;
    state_count = 0;
    draw_count = 0;
    config_zero = 1'b1;
    parse_phase = PARSE_HEADER;
    owed_low = 0;
    matrix_packets = 0;
    map_packets = 0;
    waiting_at_matrix = 0;
    waiting_at_map = 0;
    stream_len = 0;
    stream_pos = 0;
    stream_limit = 0;
    driver_restart = 1'b1;
    for (int d = 0; d < 4; d++) begin
      die_epoch(d);
      exact_on[d] = 1'b0;
      exact_pos[d] = 0;
      // remote flits still on their way belong to the old epoch
      die_ignore[d] = (d != int'(die_id)) && link_seen;
      if (d != int'(die_id) && !(link_seen && d2d_rst_n)) begin
        full_mode[d] = FULL_ALLOWED;
      end
    end
    core_reset_since_rise = 1'b1;
    shadow_check_on = 1'b0;
    if (recovery) begin
      adapter_ignore = link_seen;
    end
  endfunction

  function automatic void d2d_reset_begin();
    if (!link_seen) begin
      for (int d = 0; d < 4; d++) begin
        if (d != int'(die_id) && full_mode[d] == FULL_NEVER) begin
          full_mode[d] = FULL_ALLOWED;
        end
      end
    end
  endfunction

  // link events as the adapter sees them

  function automatic void link_fall();
    link_fall_count++;
    for (int d = 0; d < 4; d++) begin
      adapter_count[d] = 0;
      adapter_head[d] = 0;
      credit_pending[d] = 0;
      credit_out[d] = 0;
      if (d != int'(die_id)) begin
        die_clear(d);
        die_ignore[d] = 1'b0;
        for (int m = 0; m < chunks_accepted; m++) begin
          if (owed[d][m]) begin
            owed[d][m] = 1'b0;
            owed_count[m]--;
          end
        end
        if (!core_reset_since_rise) begin
          full_mode[d] = FULL_REQUIRED;
          exact_on[d] = 1'b0;
        end
      end
    end
    owed_low = 0;
    owed_advance();
    adapter_ignore = 1'b0;
  endfunction

  function automatic void link_rise();
    if (!suspended) begin
      if (!core_rst_n || !d2d_rst_n) begin
        fail("d2d_link_up rose while a reset pin is low");
      end
      if (core_released_once && $realtime - core_release_time < INIT_CYCLES * core_period) begin
        fail("d2d_link_up rose before the state was cleared");
      end
    end
    link_rise_count++;
    link_rise_time = $realtime;
    core_reset_since_rise = 1'b0;
    for (int d = 0; d < 4; d++) begin
      adapter_count[d] = 0;
      adapter_head[d] = 0;
      credit_out[d] = 0;
      credit_pending[d] = (d == int'(die_id)) ? 0 : credit_cap[d];
      credit_first[d] = 1'b1;
    end
  endfunction

  function automatic void adapter_receive(int dest, logic [255:0] flit);
    int slot;
    if (adapter_ignore || suspended) begin
      return;
    end
    if (credit_out[dest] == 0) begin
      fail($sformatf("flit for die %0d without a credit", dest));
      return;
    end
    credit_out[dest]--;
    if (adapter_count[dest] >= ADAPTER_DEPTH) begin
      fail($sformatf("adapter buffer of die %0d overflows", dest));
      return;
    end
    slot = (adapter_head[dest] + adapter_count[dest]) % ADAPTER_DEPTH;
    adapter_flit[dest][slot] = flit;
    adapter_time[dest][slot] = $realtime;
    adapter_count[dest]++;
  endfunction

  // core_clk side of the bench

  function automatic void core_edge();
    bit transfer;
    bit token;
    int head;

    // command port
    if (outputs_judged && !suspended && $isunknown(cmd_ready)) begin
      fail("cmd_ready is unknown");
    end
    transfer = cmd_valid && (cmd_ready === 1'b1);
    if (cmd_ready === 1'b1 && !suspended && core_released_once && core_cycle - core_release_cycle <= INIT_CYCLES) begin
      fail($sformatf("cmd_ready high %0d cycles after core reset", core_cycle - core_release_cycle));
    end
    // shadows are judged once the state clearing after reset is done
    if (!shadow_check_on && !suspended && core_released_once && core_rst_n && cmd_ready === 1'b1) begin
      shadow_check_on = 1'b1;
    end
    if (transfer && !suspended) begin
      parse_flit(cmd_data);
      stream_pos++;
      last_progress_cycle = core_cycle;
    end
    if (driver_restart) begin
      driver_restart = 1'b0;
      cmd_valid <= stream_pos < stream_limit;
      cmd_data <= stream[stream_pos % MAX_FLITS];
    end else if (cmd_valid && !transfer) begin
      cmd_valid <= 1'b1;
    end else if (stream_pos < stream_limit && (stream_pos == 0 || !chance(cmd_gap_pct))) begin
      cmd_valid <= 1'b1;
      cmd_data <= stream[stream_pos % MAX_FLITS];
    end else begin
      cmd_valid <= 1'b0;
    end

    // local port
    if (outputs_judged && !suspended && $isunknown(loc_valid)) begin
      fail("loc_valid is unknown");
    end
    if (loc_valid === 1'b1 && loc_ready) begin
      if (outputs_judged && !suspended && $isunknown(loc_data)) begin
        fail("loc_data is unknown during a transfer");
      end
      die_flit(int'(die_id), loc_data, $realtime);
      last_progress_cycle = core_cycle;
    end
    if (core_cycle >= loc_stall_until && chance(loc_stall_pct)) begin
      loc_stall_until = core_cycle + 1 + random_below(loc_stall_max);
    end
    loc_ready <= !loc_hold && core_cycle >= loc_stall_until && chance(loc_ready_pct);

    // local tokens in receive order; a spare token only while nothing is owed
    token = 1'b0;
    head = int'(die_id);
    if (core_rst_n && token_head[head] != token_tail[head] &&
        token_due[head][token_head[head] % TOKEN_QUEUE] <= core_cycle) begin
      token = 1'b1;
      owed_clear(head, token_chunk[head][token_head[head] % TOKEN_QUEUE]);
      token_head[head]++;
    end else if (garbage && token_head[head] == token_tail[head] && die_phase[head] == DIE_HEADER && chance(3)) begin
      token = 1'b1;
    end else if (garbage && !core_rst_n) begin
      // held through the reset, so a spare token also meets the first edge after it
      token = 1'b1;
    end
    loc_token <= token;
  endfunction

  // d2d_clk side of the bench: the adapter and the remote dies

  function automatic void d2d_edge();
    bit link_now;
    logic [3:0] credit_next;
    logic [3:0] token_next;
    logic [31:0] noise;
    int slot;

    if (outputs_judged && !suspended && ($isunknown(d2d_link_up) || $isunknown(d2d_valid))) begin
      fail("d2d_link_up or d2d_valid is unknown");
    end
    if (outputs_judged && d2d_valid === 1'b1) begin
      if (d2d_link_up !== 1'b1) begin
        fail("d2d_valid while d2d_link_up is low");
      end
      if (outputs_judged && !suspended && ($isunknown(d2d_dest) || $isunknown(d2d_data))) begin
        fail("d2d_dest or d2d_data is unknown during a transfer");
      end else if (d2d_dest == die_id) begin
        fail("d2d flit for this die's own number");
      end else begin
        adapter_receive(int'(d2d_dest), d2d_data);
      end
      last_progress_cycle = core_cycle;
    end

    // the link is judged once the first reset has acted
    link_now = outputs_judged && d2d_link_up === 1'b1;
    if (link_now && !link_seen) begin
      link_seen = 1'b1;
      link_rise();
    end else if (!link_now && link_seen) begin
      link_seen = 1'b0;
      link_fall();
    end

    credit_next = 4'd0;
    token_next = 4'd0;
    for (int d = 0; d < 4; d++) begin
      if (d == int'(die_id)) begin
        continue;
      end

      // adapter to die
      if (adapter_count[d] > 0 && chance(drain_pct)) begin
        slot = adapter_head[d];
        adapter_head[d] = (adapter_head[d] + 1) % ADAPTER_DEPTH;
        adapter_count[d]--;
        credit_pending[d]++;
        die_flit(d, adapter_flit[d][slot], adapter_time[d][slot]);
      end

      // credits back, the first one in the first cycle of the link
      if (d2d_cycle >= credit_stall_until[d] && chance(credit_stall_pct)) begin
        credit_stall_until[d] = d2d_cycle + 1 + random_below(credit_stall_max);
      end
      if (link_seen && credit_pending[d] > 0 && !credit_hold_all &&
          (credit_first[d] || (d2d_cycle >= credit_stall_until[d] && chance(credit_pct)))) begin
        credit_next[d] = 1'b1;
        credit_pending[d]--;
        credit_out[d]++;
        credit_first[d] = 1'b0;
      end

      // tokens in receive order
      if (link_seen && d != token_hold_die && token_head[d] != token_tail[d] &&
          token_due[d][token_head[d] % TOKEN_QUEUE] <= d2d_cycle) begin
        token_next[d] = 1'b1;
        owed_clear(d, token_chunk[d][token_head[d] % TOKEN_QUEUE]);
        token_head[d]++;
      end
    end

    // bits that must be dropped: this die's own number, and anything during a reset
    if (garbage) begin
      credit_next[die_id] = chance(20);
      token_next[die_id] = chance(20);
      if (!d2d_rst_n || (!core_rst_n && !link_seen)) begin
        noise = random_word();
        credit_next = credit_next | noise[3:0];
        token_next = token_next | noise[7:4];
      end
    end
    d2d_credit <= credit_next;
    d2d_token <= token_next;
  endfunction

  // In scan mode the adapter side runs on the same edges as the core side.
  // While the ports are frozen the bench drives nothing new.
  bit ports_frozen;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!ports_frozen) begin
      core_edge();
      if (scan_mode) begin
        d2d_cycle++;
        d2d_edge();
      end
    end
  end

  always @(posedge d2d_clk) begin
    if (!scan_mode) begin
      d2d_cycle++;
      d2d_edge();
    end
  end

  // Handshake outputs are gated by the reset pins themselves, so they are
  // checked between clock edges too, and while a clock is stopped.
  task automatic reset_watch_loop();
    forever begin
      wait (!core_rst_n || !d2d_rst_n);
      #0.05;
      if (!core_rst_n && (cmd_ready !== 1'b0 || loc_valid !== 1'b0)) begin
        fail("cmd_ready or loc_valid not low while core_rst_n is low");
      end
      if (!d2d_rst_n && d2d_valid !== 1'b0) begin
        fail("d2d_valid not low while d2d_rst_n is low");
      end
    end
  endtask

  // run control

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_d2d(int cycles);
    repeat (cycles) @(posedge d2d_clk);
  endtask

  task automatic set_knobs_prompt();
    cmd_gap_pct = 0;
    loc_ready_pct = 100;
    loc_stall_pct = 0;
    loc_stall_max = 1;
    credit_pct = 100;
    credit_stall_pct = 0;
    credit_stall_max = 1;
    drain_pct = 100;
    token_delay_min = 1;
    token_delay_max = 8;
    token_late_pct = 0;
    token_late_max = 0;
    garbage = 1'b0;
    for (int d = 0; d < 4; d++) begin
      credit_cap[d] = 16;
    end
  endtask

  task automatic set_knobs_random();
    cmd_gap_pct = 20;
    loc_ready_pct = 85;
    loc_stall_pct = 1;
    loc_stall_max = 20;
    credit_pct = 70;
    credit_stall_pct = 1;
    credit_stall_max = 30;
    drain_pct = 70;
    token_delay_min = 2;
    token_delay_max = 60;
    token_late_pct = 2;
    token_late_max = 200;
    garbage = 1'b0;
    for (int d = 0; d < 4; d++) begin
      credit_cap[d] = 16;
    end
  endtask

  // Resets are asserted at any point of either clock and released once both
  // clocks have given the specification's minimum of 8 rising edges.
  task automatic assert_resets(bit core, bit d2d, bit recovery);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_begin(recovery);
    end
    if (d2d) begin
      d2d_rst_n = 1'b0;
      d2d_reset_begin();
    end
    #0.001;
    if (core && (cmd_ready !== 1'b0 || loc_valid !== 1'b0)) begin
      fail("cmd_ready or loc_valid did not fall with core_rst_n");
    end
    if (d2d && d2d_valid !== 1'b0) begin
      fail("d2d_valid did not fall with d2d_rst_n");
    end
  endtask

  task automatic hold_minimum();
    longint core_start = core_cycle;
    longint d2d_start = d2d_cycle;
    wait (core_cycle >= core_start + RESET_EDGES && d2d_cycle >= d2d_start + RESET_EDGES);
    #0.013;
  endtask

  task automatic release_resets();
    if (!suspended && d2d_link_up !== 1'b0) begin
      fail("d2d_link_up still high at the end of a reset");
    end
    if (!core_rst_n) begin
      core_release_cycle = core_cycle;
      core_release_time = $realtime;
      core_released_once = 1'b1;
    end
    core_rst_n = 1'b1;
    d2d_rst_n = 1'b1;
    outputs_judged = 1'b1;
  endtask

  task automatic pulse_resets(bit core, bit d2d);
    #(0.05 + 0.9 * core_period * random_below(1000) / 1000.0);
    assert_resets(core, d2d, 1'b0);
    hold_minimum();
    release_resets();
  endtask

  // generated streams: no configuration packet, so every chunk is of the all class

  function automatic logic [31:0] random_float();
    logic [31:0] value = random_word();
    int pick = random_below(100);
    if (pick < 4) begin
      value[30:23] = 8'd0;
    end else if (pick < 6) begin
      value[30:23] = 8'hFF;
    end else begin
      value[30:23] = 8'd100 + 8'(random_below(60));
    end
    return value;
  endfunction

  function automatic logic [31:0] random_state_word();
    int pick = random_below(100);
    if (pick < 40) begin
      return 32'(random_below(4));
    end
    return random_word();
  endfunction

  int tag_serial;

  function automatic void append_flit(logic [255:0] flit);
    if (stream_len >= MAX_FLITS) begin
      fail("bench stream overflows");
      return;
    end
    stream[stream_len] = flit;
    stream_len++;
  endfunction

  // A first chunk writes one word, so the local delta must carry exactly one (DR-4).
  function automatic void append_chunk(int states, int draws, logic [31:0] tag, bit one_word);
    logic [255:0] flit;
    flit = random_flit();
    flit[3:0] = 4'd1;
    flit[9:4] = 6'(states);
    if (states == 32 && chance(50)) begin
      flit[9:4] = 6'd33 + 6'(random_below(31));
    end
    flit[21:10] = 12'(draws);
    flit[63:32] = tag;
    append_flit(flit);

    flit = random_flit();
    for (int i = 0; i < 6; i++) begin
      flit[32 * i +: 32] = random_float();
    end
    append_flit(flit);

    for (int i = 0; i < states; i++) begin
      flit = random_flit();
      if (one_word) begin
        flit[7:0] = 8'(random_below(256));
        flit[11:8] = 4'b0001 << random_below(4);
        for (int w = 0; w < 4; w++) begin
          flit[128 + 32 * w +: 32] = random_word() | 32'h1;
        end
      end else begin
        flit[7:0] = chance(60) ? 8'(random_below(8)) : 8'(random_below(256));
        flit[11:8] = chance(10) ? 4'd0 : 4'(random_below(16));
        for (int w = 0; w < 4; w++) begin
          flit[128 + 32 * w +: 32] = random_state_word();
        end
      end
      append_flit(flit);
    end

    for (int i = 0; i < draws; i++) begin
      flit = random_flit();
      flit[255:248] = 8'(epoch);
      append_flit(flit);
    end
  endfunction

  function automatic logic [31:0] next_tag();
    tag_serial++;
    return {8'(epoch), 24'(tag_serial)};
  endfunction

  function automatic void append_random_chunks(int count);
    int states;
    int draws;
    int pick;
    logic [255:0] flit;
    for (int c = 0; c < count; c++) begin
      if (chance(5)) begin
        flit = random_flit();
        flit[3:0] = chance(30) ? 4'd0 : 4'd4 + 4'(random_below(12));
        append_flit(flit);
      end
      pick = random_below(100);
      if (pick < 15) begin
        states = 0;
      end else if (pick < 97) begin
        states = 1 + random_below(4);
      end else begin
        states = 32;
      end
      draws = chance(15) ? 0 : 1 + random_below(6);
      append_chunk(states, draws, next_tag(), 1'b0);
    end
    stream_limit = stream_len;
  endfunction

  // a new generated stream for the epoch, with the DR-4 chunk first
  function automatic void start_generated_stream(int count);
    stream_len = 0;
    stream_pos = 0;
    append_chunk(1, 1, next_tag(), 1'b1);
    append_random_chunks(count);
    stream_limit = stream_len;
    driver_restart = 1'b1;
  endfunction

  // directed chunks, written word by word. The bounds are zero, so under the
  // zero matrix every such chunk is of the all class.
  function automatic void append_chunk_header(int states, int draws, logic [31:0] tag);
    logic [255:0] flit;
    flit = random_flit();
    flit[3:0] = 4'd1;
    flit[9:4] = 6'(states);
    flit[21:10] = 12'(draws);
    flit[63:32] = tag;
    append_flit(flit);
    append_flit('0);
  endfunction

  function automatic void append_state_flit(int row, logic [127:0] words);
    logic [255:0] flit = '0;
    flit[7:0] = 8'(row);
    flit[11:8] = 4'hF;
    flit[255:128] = words;
    append_flit(flit);
  endfunction

  function automatic void append_draw_flits(int draws);
    logic [255:0] flit;
    for (int i = 0; i < draws; i++) begin
      flit = random_flit();
      flit[255:248] = 8'(epoch);
      append_flit(flit);
    end
  endfunction

  // Every word of the row tells its row and version, and none is zero.
  function automatic logic [127:0] row_value(int row, int version);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) begin
      value[32 * w +: 32] = {8'hC0 + 8'(version), 8'(row), 8'(w), 8'h5A};
    end
    return value;
  endfunction

  // model vectors

  string case_name;
  string cases_directory;

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string directory = {cases_directory, "/", name, "/"};
    logic [31:0] counts [8];
    string path;
    case_name = name;
    path = {directory, "counts.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
      return 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      counts[i] = '0;
    end
    $readmemh(path, counts);
    if (counts[0] > MAX_FLITS || counts[1] > MAX_DIE_FLITS || counts[2] > MAX_DIE_FLITS ||
        counts[3] > MAX_DIE_FLITS || counts[4] > MAX_DIE_FLITS) begin
      fail({"case too large for the bench: ", name});
      return 1'b0;
    end
    stream_len = int'(counts[0]);
    if (stream_len > 0) begin
      $readmemh({directory, "stimulus.hex"}, stream);
    end
    for (int d = 0; d < 4; d++) begin
      exact_count[d] = int'(counts[1 + d]);
    end
    if (exact_count[0] > 0) $readmemh({directory, "die0.hex"}, expected0);
    if (exact_count[1] > 0) $readmemh({directory, "die1.hex"}, expected1);
    if (exact_count[2] > 0) $readmemh({directory, "die2.hex"}, expected2);
    if (exact_count[3] > 0) $readmemh({directory, "die3.hex"}, expected3);
    $display("case %s: %0d flits in, %0d %0d %0d %0d out, %0d chunks", name, stream_len,
             exact_count[0], exact_count[1], exact_count[2], exact_count[3], counts[5]);
    return 1'b1;
  endfunction

  // the epoch's stream is a model case, compared flit by flit
  function automatic void start_case_stream(string name);
    stream_pos = 0;
    if (!load_case(name)) begin
      stream_len = 0;
    end
    stream_limit = stream_len;
    for (int d = 0; d < 4; d++) begin
      exact_on[d] = 1'b1;
      exact_pos[d] = 0;
    end
    driver_restart = 1'b1;
  endfunction

  // completion

  function automatic bit outputs_settled();
    if (stream_pos < stream_limit) begin
      return 1'b0;
    end
    for (int d = 0; d < 4; d++) begin
      if (die_phase[d] != DIE_HEADER || adapter_count[d] > 0) begin
        return 1'b0;
      end
      if (exact_on[d] && exact_pos[d] < exact_count[d]) begin
        return 1'b0;
      end
      for (int m = die_last[d] + 1; m < chunks_accepted; m++) begin
        if (chunk_owed_to(d, m)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Waits until the stream is in and every die is between chunks, then for a
  // quiet stretch in which nothing more may come out.
  task automatic wait_settled(int limit_cycles, string what);
    longint start = core_cycle;
    longint quiet_from;
    while (1) begin
      while (!outputs_settled()) begin
        @(posedge core_clk);
        if (core_cycle - start > limit_cycles) begin
          fail($sformatf("%s: no completion after %0d cycles (stream %0d of %0d, dies at %0d %0d %0d %0d)",
                         what, limit_cycles, stream_pos, stream_limit, exact_pos[0], exact_pos[1],
                         exact_pos[2], exact_pos[3]));
          return;
        end
      end
      quiet_from = flits_out;
      wait_core(150);
      if (flits_out == quiet_from && outputs_settled()) begin
        return;
      end
    end
  endtask

  // every chunk of the zero configuration reached every die that it had to
  function automatic void check_delivered(string what);
    for (int d = 0; d < 4; d++) begin
      for (int m = die_last[d] + 1; m < chunks_accepted; m++) begin
        if (chunk_owed_to(d, m)) begin
          fail($sformatf("%s: chunk %0d never reached die %0d", what, m, d));
          break;
        end
      end
      if (exact_on[d] && exact_pos[d] != exact_count[d]) begin
        fail($sformatf("%s: die %0d got %0d flits, the model %0d", what, d, exact_pos[d], exact_count[d]));
      end
    end
  endfunction

  task automatic finish_phase(int limit_cycles, string what);
    wait_settled(limit_cycles, what);
    check_delivered(what);
    $display("[%0.3f ns] %s: %0d chunks, received %0d %0d %0d %0d", $realtime, what, chunks_accepted,
             chunks_received[0], chunks_received[1], chunks_received[2], chunks_received[3]);
  endtask

  function automatic void print_chunk_cycles();
    real first = -1.0;
    real last = -1.0;
    int count = 0;
    for (int m = 0; m < chunks_accepted; m++) begin
      if (chunk_header_time[m] >= 0.0) begin
        count++;
        if (first < 0.0 || chunk_header_time[m] < first) begin
          first = chunk_header_time[m];
        end
        if (chunk_header_time[m] > last) begin
          last = chunk_header_time[m];
        end
      end
    end
    if (count < 2) begin
      fail("workload issued fewer than two headers");
      return;
    end
    $display("FIGURE chunk_cycles %0.3f", (last - first) / core_period / (count - 1));
  endfunction

  // probe chunks for the reset sweeps

  task automatic send_probe();
    probe_tag = {8'(epoch), 24'hF00000 | 24'(tag_serial)};
    tag_serial++;
    probe_accept_time = -1.0;
    probe_first_time = -1.0;
    probe_last_time = -1.0;
    probe_dies_done = 0;
    append_chunk(1, 2, probe_tag, 1'b0);
    stream_limit = stream_len;
  endtask

  task automatic wait_link_ready();
    longint start = core_cycle;
    while (!(link_seen && cmd_ready === 1'b1)) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) begin
        fail("link or cmd_ready did not come up after reset");
        return;
      end
    end
    wait_core(20);
  endtask

  // One probe chunk with no reset measures when its flits cross to the d2d
  // port. Each later pass repeats it and asserts the reset one clock period
  // further on, from before its first flit to after its last.
  task automatic reset_sweep(bit core, bit d2d, int passes_limit, string what);
    real offset_first;
    real offset_last;
    real step;
    real offset;
    real target;
    int pass;
    bit skew_core_first;

    wait_link_ready();
    send_probe();
    finish_phase(3000, {what, " calibration"});
    if (probe_accept_time < 0.0 || probe_first_time < 0.0) begin
      fail({what, ": probe chunk did not cross"});
      return;
    end
    offset_first = probe_first_time - probe_accept_time;
    offset_last = probe_last_time - probe_accept_time;
    step = d2d ? d2d_period : core_period;
    $display("%s: probe crosses %0.3f to %0.3f ns after acceptance", what, offset_first, offset_last);

    pass = 0;
    offset = offset_first - 4.0 * step;
    while (offset < offset_last + 2.0 * step && pass < passes_limit) begin
      send_probe();
      wait (probe_accept_time >= 0.0);
      target = probe_accept_time + offset + step * random_below(100) / 100.0;
      if (target > $realtime) begin
        #(target - $realtime);
      end
      skew_core_first = chance(50);
      if (core && d2d && pass % 3 != 0) begin
        assert_resets(skew_core_first, !skew_core_first, 1'b0);
        #(0.1 + random_below(20) * 0.1);
        assert_resets(!skew_core_first, skew_core_first, 1'b0);
      end else begin
        assert_resets(core, d2d, 1'b0);
      end
      if (core) begin
        start_generated_stream(2 + random_below(3));
      end
      hold_minimum();
      release_resets();
      wait_link_ready();
      if (core) begin
        finish_phase(4000, $sformatf("%s pass %0d", what, pass));
      end else begin
        // the first chunk for each remote die after a link reset carries the whole state
        append_random_chunks(2);
        finish_phase(6000, $sformatf("%s pass %0d", what, pass));
      end
      offset = offset + step;
      pass++;
    end
  endtask

  // DR-6: core_rst_n alone while the crossing FIFO holds n flits. The d2d
  // clock is held while the core side fills the FIFO with n flits against n
  // credits, and runs again from the start of the reset.
  task automatic fifo_occupancy_sweep();
    int target;
    target = (int'(die_id) + 1) % 4;
    for (int n = 0; n <= 8; n++) begin
      for (int d = 0; d < 4; d++) begin
        credit_cap[d] = 0;
      end
      credit_cap[target] = n;
      assert_resets(1'b1, 1'b0, 1'b0);
      hold_minimum();
      release_resets();
      wait_link_ready();
      while (credit_pending[target] > 0) begin
        @(posedge d2d_clk);
      end
      wait_d2d(4);
      wait_core(10);
      d2d_clock_enable = 1'b0;
      wait_core(4);
      append_chunk(1, 10, next_tag(), 1'b0);
      stream_limit = stream_len;
      wait_core(60);
      #(0.1 + 0.8 * random_below(100) / 100.0);
      assert_resets(1'b1, 1'b0, 1'b0);
      #(0.2);
      d2d_clock_enable = 1'b1;
      for (int d = 0; d < 4; d++) begin
        credit_cap[d] = 16;
      end
      start_generated_stream(3);
      hold_minimum();
      release_resets();
      wait_link_ready();
      finish_phase(4000, $sformatf("occupancy %0d after reset", n));
    end
  endtask

  // resets at random points of random traffic
  task automatic mid_traffic_resets(bit core, bit d2d, int count, string what);
    for (int i = 0; i < count; i++) begin
      wait_link_ready();
      append_random_chunks(12);
      wait_core(20 + random_below(120));
      #(0.05 + 0.9 * core_period * random_below(1000) / 1000.0);
      assert_resets(core, d2d, 1'b0);
      if (core) begin
        start_generated_stream(6);
      end
      hold_minimum();
      release_resets();
      if (!core) begin
        append_random_chunks(4);
      end
      wait_link_ready();
      finish_phase(8000, $sformatf("%s %0d", what, i));
    end
  endtask

  // DR-8: one clock stopped for the whole reset but its last 0 to 3 edges.
  // That reset is shorter than the specification's minimum, so only the
  // handshake outputs are judged until a full-length reset follows.
  task automatic clock_stop_event(int which, int edges, bit core, bit d2d);
    suspended = 1'b1;
    stream_limit = stream_pos;
    if (which == 0) begin
      core_clock_enable = 1'b0;
    end else begin
      d2d_clock_enable = 1'b0;
    end
    #(2.0 + random_below(100) / 100.0);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (d2d) begin
      d2d_rst_n = 1'b0;
    end
    #0.001;
    if (core && (cmd_ready !== 1'b0 || loc_valid !== 1'b0)) begin
      fail("cmd_ready or loc_valid did not fall with core_rst_n while core_clk is stopped");
    end
    if (d2d && d2d_valid !== 1'b0) begin
      fail("d2d_valid did not fall with d2d_rst_n while its clock is stopped");
    end
    #(14.0 + random_below(100) / 10.0);
    if (edges > 0) begin
      if (which == 0) begin
        core_clock_enable = 1'b1;
        repeat (edges) @(posedge core_clk);
      end else begin
        d2d_clock_enable = 1'b1;
        repeat (edges) @(posedge d2d_clk);
      end
      #0.013;
    end
    core_rst_n = 1'b1;
    d2d_rst_n = 1'b1;
    core_clock_enable = 1'b1;
    d2d_clock_enable = 1'b1;
    wait_core(30 + random_below(30));

    // full-length reset of both domains, then traffic is judged again
    assert_resets(1'b1, 1'b1, 1'b1);
    suspended = 1'b0;
    start_generated_stream(6);
    hold_minimum();
    release_resets();
    wait_link_ready();
    finish_phase(6000, $sformatf("clock stop %0d/%0d", which, edges));
  endtask

  // Chunks stream through a link reset while one remote die keeps every
  // token, so cmd must stop once a chunk is 32 past the oldest one that this
  // die received after the link came up.
  task automatic window_after_link_reset(int die);
    int stopped = 0;
    longint start;
    wait_link_ready();
    append_random_chunks(8);
    wait_core(30 + random_below(30));
    token_hold_die = die;
    #(0.05 + 0.7 * random_below(100) / 100.0);
    assert_resets(1'b0, 1'b1, 1'b0);
    append_random_chunks(70);
    hold_minimum();
    release_resets();
    // stopped means cmd held and nothing leaving, since the full state for
    // the remote dies after the link reset takes a while
    start = core_cycle;
    while (stopped < 300 && stream_pos < stream_limit && core_cycle - start < 20000) begin
      longint flits_before = flits_out;
      @(posedge core_clk);
      stopped = (cmd_valid && cmd_ready !== 1'b1 && flits_out == flits_before) ? stopped + 1 : 0;
    end
    $display("[%0.3f ns] window: stream held %0d cycles at chunk %0d with the tokens of die %0d held",
             $realtime, stopped, chunks_accepted, die);
    if (stopped < 300) begin
      fail($sformatf("window: cmd did not stop while die %0d held its tokens", die));
    end
    token_hold_die = -1;
    finish_phase(20000, "window after a link reset");
  endtask

  task automatic wait_clocks_low();
    while (core_clk || d2d_clk) begin
      #0.01;
    end
  endtask

  // Scan mode with scan_en low: scan_clk at the tester's 10 ns clocks both
  // domains while the functional clock pins stay low, and chunks pass as before.
  task automatic scan_clock_phase();
    real functional_period = core_period;
    wait_link_ready();
    wait_clocks_low();
    scan_mode = 1'b1;
    core_period = 10.0;
    append_random_chunks(12);
    finish_phase(3000, "scan clock");
    wait_clocks_low();
    scan_mode = 1'b0;
    core_period = functional_period;
    append_random_chunks(6);
    finish_phase(3000, "functional clocks after scan clock");
  endtask

  // R2-2 with die 1 local. A filler chunk of 60 draw flits takes die 1's
  // queue, so chunk 1's walk over rows 100 to 131 stops near row 100 while
  // loc_ready is low. Chunks 2 and 3 then write B and C to row 5, and die 1
  // must still draw chunk 2 with B.
  task automatic run_merge_race();
    longint start;
    set_knobs_prompt();
    apply_overrides();
    assert_resets(1'b1, 1'b1, 1'b0);
    stream_len = 0;
    stream_pos = 0;
    append_chunk_header(32, 0, next_tag());
    append_state_flit(MERGE_ROW, row_value(MERGE_ROW, 1));
    for (int i = 0; i < 31; i++) begin
      append_state_flit(MERGE_HIGH_ROW + i, row_value(MERGE_HIGH_ROW + i, 1));
    end
    stream_limit = stream_len;
    driver_restart = 1'b1;
    hold_minimum();
    release_resets();
    finish_phase(4000, "merge race: older values");

    // filler and chunk 1, with die 1 held
    loc_hold = 1'b1;
    append_chunk_header(0, MERGE_FILLER_DRAWS, next_tag());
    append_draw_flits(MERGE_FILLER_DRAWS);
    append_chunk_header(32, 0, next_tag());
    for (int i = 0; i < 32; i++) begin
      append_state_flit(MERGE_HIGH_ROW + i, row_value(MERGE_HIGH_ROW + i, 2));
    end
    stream_limit = stream_len;
    start = core_cycle;
    while (stream_pos < stream_limit && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (stream_pos < stream_limit) begin
      fail("merge race: cmd did not take chunk 1 with die 1 held");
    end
    wait_core(200);

    // chunks 2 and 3 once chunk 1's walk has long started
    merge_tag = next_tag();
    append_chunk_header(1, 0, merge_tag);
    append_state_flit(MERGE_ROW, row_value(MERGE_ROW, 2));
    append_chunk_header(1, 0, next_tag());
    append_state_flit(MERGE_ROW, row_value(MERGE_ROW, 3));
    stream_limit = stream_len;

    start = core_cycle;
    while (stream_pos < stream_limit && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (stream_pos < stream_limit) begin
      fail("merge race: cmd did not take chunks 2 and 3 with die 1 held");
    end
    wait_core(200);
    $display("[%0.3f ns] merge race: chunks 2 and 3 in with die 1 held, %0d chunks in all", $realtime,
             chunks_accepted);
    loc_hold = 1'b0;
    finish_phase(4000, "merge race");
    if (!merge_seen_valid) begin
      fail($sformatf("merge race: die 1 got no delta for row %0d with chunk 2", MERGE_ROW));
    end else if (merge_seen !== row_value(MERGE_ROW, 2)) begin
      fail($sformatf("merge race: die 1 drew chunk 2 of the race with row %0d = %h, chunk 2 wrote %h and chunk 3 %h",
                     MERGE_ROW, merge_seen, row_value(MERGE_ROW, 2), row_value(MERGE_ROW, 3)));
    end
  endtask

  // With scan_mode high and scan_clk held low nothing may move while the
  // functional clocks run. Flits wait in the crossing FIFO and in the local
  // queue with loc_ready high, so a domain still on its functional clock
  // sends them.
  localparam int SCAN_HOLD_EDGES = 80;

  task automatic scan_hold_phase();
    logic [257:0] core_outputs;
    logic [259:0] d2d_outputs;
    bit core_moved = 1'b0;
    bit d2d_moved = 1'b0;
    set_knobs_prompt();
    wait_link_ready();

    // flits for every die, with the d2d clock stopped and the local port held
    loc_hold = 1'b1;
    d2d_clock_enable = 1'b0;
    wait_core(4);
    append_chunk(1, 12, next_tag(), 1'b0);
    stream_limit = stream_len;
    wait_core(80);

    wait_clocks_low();
    ports_frozen = 1'b1;
    loc_ready = 1'b1;
    functional_in_scan = 1'b1;
    scan_mode = 1'b1;
    d2d_clock_enable = 1'b1;
    #0.1;
    core_outputs = {cmd_ready, loc_valid, loc_data};
    d2d_outputs = {d2d_link_up, d2d_valid, d2d_dest, d2d_data};
    $display("[%0.3f ns] scan hold: scan_clk low, functional clocks running, loc_valid %b d2d_valid %b",
             $realtime, loc_valid, d2d_valid);
    for (int i = 0; i < SCAN_HOLD_EDGES; i++) begin
      @(posedge core_clk or posedge d2d_clk);
      #0.05;
      if (!core_moved && {cmd_ready, loc_valid, loc_data} !== core_outputs) begin
        core_moved = 1'b1;
        fail($sformatf("scan hold: core port moved with scan_clk low (cmd_ready %b loc_valid %b)", cmd_ready, loc_valid));
      end
      if (!d2d_moved && {d2d_link_up, d2d_valid, d2d_dest, d2d_data} !== d2d_outputs) begin
        d2d_moved = 1'b1;
        fail($sformatf("scan hold: d2d port moved with scan_clk low (d2d_link_up %b d2d_valid %b d2d_dest %0d)",
                       d2d_link_up, d2d_valid, d2d_dest));
      end
    end

    wait_clocks_low();
    scan_mode = 1'b0;
    functional_in_scan = 1'b0;
    ports_frozen = 1'b0;
    loc_hold = 1'b0;
    finish_phase(4000, "after scan mode with scan_clk low");
  endtask

  task automatic run_scan_hold();
    set_knobs_prompt();
    first_reset(1'b1, "");
    finish_phase(10000, "start");
    scan_hold_phase();
  endtask

  // runs

  // knob overrides for diagnosis
  task automatic apply_overrides();
    int value;
    if ($value$plusargs("garbage=%d", value)) begin
      garbage = value != 0;
    end
    if ($value$plusargs("credits=%d", value)) begin
      for (int d = 0; d < 4; d++) begin
        credit_cap[d] = value;
      end
    end
  endtask

  task automatic first_reset(bit generated, string name);
    apply_overrides();
    // both domains from the start, for the minimum length
    assert_resets(1'b1, 1'b1, 1'b0);
    if (generated) begin
      start_generated_stream(20);
    end else begin
      start_case_stream(name);
    end
    hold_minimum();
    release_resets();
  endtask

  task automatic run_case(string name, int limit_cycles);
    first_reset(1'b0, name);
    finish_phase(limit_cycles, name);
  endtask

  task automatic run_directed();
    set_knobs_random();
    run_case("directed", 20000);

    // DR-1: the outputs are held until the stream stops behind the backlog.
    // After that they run only while cmd is stalled, until the map packet is
    // in, so the matrix and map packets arrive behind as many chunks as the
    // router holds.
    assert_resets(1'b1, 1'b1, 1'b0);
    start_case_stream("backlog");
    loc_hold = 1'b1;
    credit_hold_all = 1'b1;
    hold_minimum();
    release_resets();
    begin
      int stopped = 0;
      longint start = core_cycle;
      longint flits_before = flits_out;
      while (stopped < 200 && stream_pos < stream_limit && core_cycle - start < 20000) begin
        @(posedge core_clk);
        stopped = (stream_pos > 0 && cmd_valid && cmd_ready !== 1'b1) ? stopped + 1 : 0;
      end
      $display("[%0.3f ns] backlog: stream held %0d cycles after %0d flits, %0d chunks in, %0d matrix packets",
               $realtime, stopped, stream_pos, chunks_accepted, matrix_packets);
      if (stopped < 200) begin
        fail("backlog: cmd_ready did not stay low behind the held outputs");
      end
      if (chunks_accepted < BACKLOG_HELD || matrix_packets != 1) begin
        fail($sformatf("backlog: stream stopped with %0d chunks and %0d matrix packets in, expected %0d chunks before the second matrix packet",
                       chunks_accepted, matrix_packets, BACKLOG_HELD));
      end
      if (flits_out != flits_before) begin
        fail("backlog: flits left while the outputs were held");
      end

      start = core_cycle;
      stopped = 0;
      while (map_packets < 2 && stream_pos < stream_limit && core_cycle - start < 20000) begin
        @(posedge core_clk);
        stopped = (cmd_valid && cmd_ready !== 1'b1) ? stopped + 1 : 0;
        loc_hold = stopped < 8;
        credit_hold_all = stopped < 8;
      end
      $display("[%0.3f ns] backlog: matrix packet behind %0d chunks not yet sent, map packet behind %0d",
               $realtime, waiting_at_matrix, waiting_at_map);
      if (waiting_at_matrix < BACKLOG_BEHIND || waiting_at_map < BACKLOG_BEHIND) begin
        fail($sformatf("backlog: configuration arrived behind %0d and %0d unsent chunks, expected %0d",
                       waiting_at_matrix, waiting_at_map, BACKLOG_BEHIND));
      end
    end
    loc_hold = 1'b0;
    credit_hold_all = 1'b0;
    finish_phase(20000, "backlog");

    // FP32 corner cases and edges on supertile boundaries
    assert_resets(1'b1, 1'b1, 1'b0);
    start_case_stream("arithmetic");
    hold_minimum();
    release_resets();
    finish_phase(20000, "arithmetic");
  endtask

  task automatic run_stalls();
    set_knobs_random();
    cmd_gap_pct = 30;
    loc_ready_pct = 60;
    loc_stall_pct = 2;
    loc_stall_max = 300;
    credit_pct = 40;
    credit_stall_pct = 1;
    credit_stall_max = 400;
    drain_pct = 50;
    token_delay_min = 5;
    token_delay_max = 200;
    token_late_pct = 3;
    token_late_max = 1500;
    garbage = 1'b1;
    for (int d = 0; d < 4; d++) begin
      credit_cap[d] = (random_below(3) == 0) ? 1 + random_below(3) : 16 + random_below(49);
    end
    $display("adapter credits per die %0d %0d %0d %0d", credit_cap[0], credit_cap[1], credit_cap[2], credit_cap[3]);

    // generated chunks behind late tokens fill the window
    first_reset(1'b1, "");
    append_random_chunks(100);
    finish_phase(40000, "generated chunks with stalls");

    assert_resets(1'b1, 1'b1, 1'b0);
    start_case_stream("random");
    hold_minimum();
    release_resets();
    finish_phase(60000, "random with stalls");
  endtask

  task automatic run_workload();
    set_knobs_prompt();
    run_case("workload", 40000);
    print_chunk_cycles();
  endtask

  task automatic run_reset_start();
    set_knobs_random();
    garbage = 1'b1;
    first_reset(1'b1, "");
    finish_phase(10000, "generated stream from the random start");
    assert_resets(1'b1, 1'b1, 1'b0);
    start_case_stream("random");
    hold_minimum();
    release_resets();
    finish_phase(40000, "random after both resets");
  endtask

  task automatic run_core_reset();
    set_knobs_prompt();
    garbage = 1'b1;
    token_delay_max = 40;
    first_reset(1'b1, "");
    finish_phase(10000, "start");
    fifo_occupancy_sweep();
    reset_sweep(1'b1, 1'b0, 24, "core reset sweep");
    set_knobs_random();
    garbage = 1'b1;
    mid_traffic_resets(1'b1, 1'b0, 4, "core reset mid-traffic");
  endtask

  task automatic run_d2d_reset();
    set_knobs_prompt();
    garbage = 1'b1;
    token_delay_max = 40;
    first_reset(1'b1, "");
    finish_phase(10000, "start");
    reset_sweep(1'b0, 1'b1, 40, "d2d reset sweep");
    set_knobs_random();
    garbage = 1'b1;
    mid_traffic_resets(1'b0, 1'b1, 4, "d2d reset mid-traffic");
    for (int k = 1; k < 4; k++) begin
      window_after_link_reset((int'(die_id) + k) % 4);
    end
  endtask

  task automatic run_both_resets();
    set_knobs_prompt();
    garbage = 1'b1;
    token_delay_max = 40;
    first_reset(1'b1, "");
    finish_phase(10000, "start");
    reset_sweep(1'b1, 1'b1, 24, "both resets sweep");
    set_knobs_random();
    garbage = 1'b1;
    mid_traffic_resets(1'b1, 1'b1, 3, "both resets mid-traffic");
  endtask

  task automatic run_clock_stop();
    set_knobs_random();
    first_reset(1'b1, "");
    finish_phase(10000, "start");
    for (int i = 0; i < 8; i++) begin
      append_random_chunks(10);
      wait_core(20 + random_below(60));
      clock_stop_event(i % 2, (i / 2) % 4, (i % 3) != 1, (i % 3) != 0);
    end
    scan_clock_phase();
    scan_hold_phase();
  endtask

  // bench state from any start

  task automatic initialize();
    errors = 0;
    core_cycle = 0;
    d2d_cycle = 0;
    core_clock_enable = 1'b1;
    d2d_clock_enable = 1'b1;
    stream_len = 0;
    stream_pos = 0;
    stream_limit = 0;
    driver_restart = 1'b0;
    epoch = 0;
    chunks_accepted = 0;
    state_count = 0;
    draw_count = 0;
    parse_phase = PARSE_HEADER;
    parse_left = 0;
    parse_chunk = 0;
    config_zero = 1'b1;
    owed_low = 0;
    matrix_packets = 0;
    map_packets = 0;
    waiting_at_matrix = 0;
    waiting_at_map = 0;
    tag_serial = 0;
    link_seen = 1'b0;
    link_fall_count = 0;
    link_rise_count = 0;
    link_rise_time = 0.0;
    core_reset_since_rise = 1'b1;
    outputs_judged = 1'b0;
    suspended = 1'b0;
    core_release_cycle = 0;
    core_release_time = 0.0;
    core_released_once = 1'b0;
    loc_stall_until = 0;
    loc_hold = 1'b0;
    credit_hold_all = 1'b0;
    token_hold_die = -1;
    adapter_ignore = 1'b0;
    probe_tag = 32'hFFFFFFFF;
    merge_tag = 32'hFFFFFFFF;
    merge_seen = '0;
    merge_seen_valid = 1'b0;
    ports_frozen = 1'b0;
    functional_in_scan = 1'b0;
    probe_accept_time = -1.0;
    probe_first_time = -1.0;
    probe_last_time = -1.0;
    probe_dies_done = 0;
    last_progress_cycle = 0;
    flits_out = 0;
    shadow_check_on = 1'b0;
    shadow_writes = 0;
    access_contention = 0;
    read_contention = 0;
    for (int d = 0; d < 4; d++) begin
      die_epoch(d);
      die_chunk[d] = 0;
      die_n_delta[d] = 0;
      die_full[d] = 1'b0;
      die_scan[d] = 0;
      die_ignore[d] = 1'b0;
      chunks_received[d] = 0;
      exact_on[d] = 1'b0;
      exact_pos[d] = 0;
      exact_count[d] = 0;
      adapter_head[d] = 0;
      adapter_count[d] = 0;
      credit_pending[d] = 0;
      credit_out[d] = 0;
      credit_first[d] = 1'b0;
      credit_stall_until[d] = 0;
    end
    set_knobs_prompt();
  endtask

  initial begin : main
    real d2d_phase;
    core_period = 1.0;
    d2d_period = 0.8;
    seed = 1;
    test_name = "directed";
    cases_directory = "tests/cases";
    time_limit_ns = 100000.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    if ($value$plusargs("d2d_period_ns=%f", d2d_period)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("cases=%s", cases_directory)) begin
    end
    inside_checks = $test$plusargs("inside");
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    initialize();
    die_id = 2'(random_below(4));
    // the R2-2 case is written for die 1 as the local die
    if (test_name == "merge_race") begin
      die_id = 2'd1;
    end
    if ($value$plusargs("die_id=%d", die_id)) begin
    end
    d2d_phase = 0.1 + random_below(700) / 1000.0;
    $display("test %s seed %0d die_id %0d core_clk %0.3f ns d2d_clk %0.3f ns", test_name, seed, die_id,
             core_period, d2d_period);

    fork
      core_clock_loop();
      d2d_clock_loop(d2d_phase);
      reset_watch_loop();
      begin
        #(time_limit_ns);
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none

    case (test_name)
      "directed": run_directed();
      "random": begin
        set_knobs_random();
        run_case("random", 40000);
      end
      "stalls": run_stalls();
      "workload": run_workload();
      "reset_start": run_reset_start();
      "core_reset": run_core_reset();
      "d2d_reset": run_d2d_reset();
      "both_resets": run_both_resets();
      "clock_stop": run_clock_stop();
      "merge_race": run_merge_race();
      "scan_hold": run_scan_hold();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
