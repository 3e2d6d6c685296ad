`timescale 1ns / 1ps

// A d2d reset while a fenced remote walk waits, every die's flits compared with the model
module wdrr_early_link_tb;

  localparam int MAX_FLITS = 4096;
  localparam int MAX_DIE_FLITS = 4096;
  localparam int MAX_CHUNK_FLITS = 1024;
  localparam int RESET_EDGES = 8;
  localparam int ADAPTER_DEPTH = 64;
  localparam int ADAPTER_CREDITS = 16;
  localparam int TOKEN_QUEUE = 256;
  localparam int QUIET_CYCLES = 150;
  localparam int TRIGGER_CYCLES = 20000;
  localparam int MAX_REPORTS = 20;
  localparam real CORE_PERIOD = 1.0;
  localparam real D2D_PERIOD = 0.8;
  localparam real TIME_LIMIT_NS = 50000.0;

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
  logic [31:0]  scan_out;

  wimberley_drr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .die_id      (die_id),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .loc_valid   (loc_valid),
    .loc_ready   (loc_ready),
    .loc_data    (loc_data),
    .loc_token   (loc_token),
    .d2d_clk     (d2d_clk),
    .d2d_rst_n   (d2d_rst_n),
    .d2d_link_up (d2d_link_up),
    .d2d_valid   (d2d_valid),
    .d2d_dest    (d2d_dest),
    .d2d_data    (d2d_data),
    .d2d_credit  (d2d_credit),
    .d2d_token   (d2d_token),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // xorshift, so that every simulator draws the same sequence
  logic [31:0] random_state;

  function automatic int random_below(int n);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (n <= 1) ? 0 : int'(random_state >> 1) % n;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // case files
  logic [255:0] stream [MAX_FLITS];
  logic [255:0] expected [4][MAX_DIE_FLITS];
  logic [255:0] expected_file [MAX_DIE_FLITS];
  logic [31:0]  counts [8];
  logic [31:0]  link_words [16];
  int stream_count;
  int expected_count [4];
  int trigger_event;
  int drop_index;
  int restore_index;
  int before_drop [4];

  // knobs
  int cmd_gap_pct;
  int loc_ready_pct;
  int drain_pct;
  int credit_pct;

  // run state
  longint core_cycle = 0;
  longint d2d_cycle = 0;
  int stream_pos = 0;
  int stream_limit = 0;
  longint flits_out = 0;
  bit outputs_judged = 1'b0;
  bit link_seen = 1'b0;
  int link_falls = 0;
  int link_rises = 0;
  bit after_link_reset = 1'b0;

  // dies, by die number. A remote die holds a chunk's flits until the chunk
  // is complete, and discards a partial chunk when the link falls, as the
  // interface specification allows.
  int received [4];
  int flits_left [4];
  logic [255:0] pending [4][MAX_CHUNK_FLITS];
  int pending_count [4];
  int discarded [4];
  bit first_after_reset [4];
  int headers_after_reset [4];
  longint token_due [4][TOKEN_QUEUE];
  int token_head [4];
  int token_tail [4];

  // adapter, by die number
  logic [255:0] adapter_flit [4][ADAPTER_DEPTH];
  int adapter_head [4];
  int adapter_count [4];
  int credit_pending [4];
  int credit_out [4];

  // clocks, d2d_clk at a phase drawn from the seed
  real d2d_phase;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  task automatic d2d_clock_loop();
    #(d2d_phase);
    forever #(D2D_PERIOD / 2.0) d2d_clk = ~d2d_clk;
  endtask

  // die streams

  function automatic void token_push(int die);
    longint now = (die == int'(die_id)) ? core_cycle : d2d_cycle;
    if (token_tail[die] - token_head[die] >= TOKEN_QUEUE) begin
      fail($sformatf("token queue of die %0d overflows", die));
      return;
    end
    token_due[die][token_tail[die] % TOKEN_QUEUE] = now + 1 + random_below(20);
    token_tail[die]++;
  endfunction

  function automatic void judge(int die, logic [255:0] flit, bit header);
    if (received[die] >= expected_count[die]) begin
      fail($sformatf("die %0d: flit %0d beyond the %0d expected: %h", die, received[die],
                     expected_count[die], flit));
    end else if (flit !== expected[die][received[die]]) begin
      fail($sformatf("die %0d flit %0d differs from the model\n  got      %h\n  expected %h", die,
                     received[die], flit, expected[die][received[die]]));
    end
    received[die]++;
    if (!header) begin
      return;
    end
    // the first header for a remote die after the link reset carries the whole state
    if (after_link_reset && die != int'(die_id) && first_after_reset[die]) begin
      first_after_reset[die] = 1'b0;
      headers_after_reset[die]++;
      if (flit[4] != 1'b1 || flit[22:14] != 9'd256) begin
        fail($sformatf("die %0d: first header after the link reset has full %b and n_delta %0d",
                       die, flit[4], flit[22:14]));
      end
    end else if (flit[4] != 1'b0) begin
      fail($sformatf("die %0d: full header that no link reset calls for", die));
    end
  endfunction

  function automatic void die_flit(int die, logic [255:0] flit);
    bit remote = die != int'(die_id);
    bit header = flits_left[die] == 0;
    flits_out++;
    if (header) begin
      if (flit[3:0] != 4'd1) begin
        fail($sformatf("die %0d: flit in header position is no header: %h", die, flit));
        return;
      end
      flits_left[die] = int'(flit[22:14]) + int'(flit[34:23]) + 1;
    end
    flits_left[die]--;
    if (!remote) begin
      judge(die, flit, header);
    end else if (pending_count[die] >= MAX_CHUNK_FLITS) begin
      fail($sformatf("die %0d: chunk longer than %0d flits", die, MAX_CHUNK_FLITS));
    end else begin
      pending[die][pending_count[die]] = flit;
      pending_count[die]++;
      if (flits_left[die] == 0) begin
        for (int i = 0; i < pending_count[die]; i++) begin
          judge(die, pending[die][i], i == 0);
        end
        pending_count[die] = 0;
      end
    end
    if (flits_left[die] == 0) begin
      token_push(die);
    end
  endfunction

  function automatic void link_fall();
    link_falls++;
    for (int d = 0; d < 4; d++) begin
      // the adapter drops what it holds, the remote dies their partial
      // chunks, and they owe no token
      adapter_count[d] = 0;
      adapter_head[d] = 0;
      credit_pending[d] = 0;
      credit_out[d] = 0;
      if (d != int'(die_id)) begin
        discarded[d] += pending_count[d];
        pending_count[d] = 0;
        flits_left[d] = 0;
        token_head[d] = token_tail[d];
      end
    end
  endfunction

  function automatic void link_rise();
    link_rises++;
    if (!core_rst_n || !d2d_rst_n) begin
      fail("d2d_link_up rose while a reset pin is low");
    end
    for (int d = 0; d < 4; d++) begin
      credit_pending[d] = (d == int'(die_id)) ? 0 : ADAPTER_CREDITS;
    end
  endfunction

  // core_clk side: front end and local die

  always @(posedge core_clk) begin
    bit transfer;
    core_cycle++;

    if (outputs_judged && ($isunknown(cmd_ready) || $isunknown(loc_valid))) begin
      fail("cmd_ready or loc_valid is unknown");
    end
    transfer = cmd_valid && cmd_ready === 1'b1;
    if (transfer) begin
      stream_pos++;
    end
    if (cmd_valid && !transfer) begin
      cmd_valid <= 1'b1;
    end else if (stream_pos < stream_limit && !chance(cmd_gap_pct)) begin
      cmd_valid <= 1'b1;
      cmd_data <= stream[stream_pos];
    end else begin
      cmd_valid <= 1'b0;
    end

    if (loc_valid === 1'b1 && loc_ready) begin
      die_flit(int'(die_id), loc_data);
    end
    loc_ready <= chance(loc_ready_pct);

    if (core_rst_n && token_head[die_id] != token_tail[die_id] &&
        token_due[die_id][token_head[die_id] % TOKEN_QUEUE] <= core_cycle) begin
      loc_token <= 1'b1;
      token_head[die_id]++;
    end else begin
      loc_token <= 1'b0;
    end
  end

  // d2d_clk side: adapter and remote dies

  always @(posedge d2d_clk) begin
    logic [3:0] credit_next;
    logic [3:0] token_next;
    bit link_now;
    int slot;
    int dest;
    d2d_cycle++;

    if (outputs_judged && ($isunknown(d2d_link_up) || $isunknown(d2d_valid))) begin
      fail("d2d_link_up or d2d_valid is unknown");
    end
    if (outputs_judged && d2d_valid === 1'b1) begin
      dest = int'(d2d_dest);
      if (d2d_link_up !== 1'b1) begin
        fail("d2d_valid while d2d_link_up is low");
      end else if ($isunknown(d2d_dest) || $isunknown(d2d_data)) begin
        fail("d2d_dest or d2d_data unknown during a transfer");
      end else if (dest == int'(die_id)) begin
        fail("d2d flit for this die's own number");
      end else if (credit_out[dest] == 0) begin
        fail($sformatf("flit for die %0d without a credit", dest));
      end else if (adapter_count[dest] >= ADAPTER_DEPTH) begin
        fail($sformatf("adapter buffer of die %0d overflows", dest));
      end else begin
        credit_out[dest]--;
        adapter_flit[dest][(adapter_head[dest] + adapter_count[dest]) % ADAPTER_DEPTH] = d2d_data;
        adapter_count[dest]++;
      end
    end

    link_now = outputs_judged && d2d_link_up === 1'b1;
    if (link_now && !link_seen) begin
      link_seen = 1'b1;
      link_rise();
    end else if (!link_now && link_seen) begin
      link_seen = 1'b0;
      link_fall();
    end

    // The first credit goes out in the first cycle of the link.
    credit_next = 4'd0;
    token_next = 4'd0;
    for (int d = 0; d < 4; d++) begin
      if (d == int'(die_id)) begin
        continue;
      end
      if (adapter_count[d] > 0 && chance(drain_pct)) begin
        slot = adapter_head[d];
        adapter_head[d] = (adapter_head[d] + 1) % ADAPTER_DEPTH;
        adapter_count[d]--;
        credit_pending[d]++;
        die_flit(d, adapter_flit[d][slot]);
      end
      if (link_seen && credit_pending[d] > 0 &&
          (credit_pending[d] == ADAPTER_CREDITS || chance(credit_pct))) begin
        credit_next[d] = 1'b1;
        credit_pending[d]--;
        credit_out[d]++;
      end
      if (link_seen && token_head[d] != token_tail[d] &&
          token_due[d][token_head[d] % TOKEN_QUEUE] <= d2d_cycle) begin
        token_next[d] = 1'b1;
        token_head[d]++;
      end
    end
    d2d_credit <= credit_next;
    d2d_token <= token_next;
  end

  // d2d_valid is gated by the reset pin itself, so it is judged between edges too
  initial begin
    forever begin
      wait (!d2d_rst_n && outputs_judged);
      #0.05;
      if (!d2d_rst_n && d2d_valid !== 1'b0) begin
        fail("d2d_valid not low while d2d_rst_n is low");
      end
    end
  end

  // run control

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Released right after the 8th rising edge of the later clock, the
  // specification's minimum.
  task automatic hold_minimum();
    longint core_start = core_cycle;
    longint d2d_start = d2d_cycle;
    wait (core_cycle >= core_start + RESET_EDGES && d2d_cycle >= d2d_start + RESET_EDGES);
    #0.013;
  endtask

  function automatic bit quiet();
    if (stream_pos < stream_limit || cmd_valid) begin
      return 1'b0;
    end
    for (int d = 0; d < 4; d++) begin
      if (flits_left[d] != 0 || adapter_count[d] != 0 || token_head[d] != token_tail[d]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Waits until the stream is in, every die holds the flits named, and
  // nothing more comes out for a while.
  task automatic wait_stretch(int target [4], int limit_cycles, string what);
    longint start = core_cycle;
    longint flits_before;
    bit done = 1'b0;
    while (!done) begin
      while (!(quiet() && received[0] >= target[0] && received[1] >= target[1] &&
               received[2] >= target[2] && received[3] >= target[3])) begin
        @(posedge core_clk);
        if (core_cycle - start > limit_cycles) begin
          fail($sformatf("%s: not done after %0d cycles (stream %0d of %0d, dies at %0d %0d %0d %0d)",
                         what, limit_cycles, stream_pos, stream_limit, received[0], received[1],
                         received[2], received[3]));
          return;
        end
      end
      flits_before = flits_out;
      wait_core(QUIET_CYCLES);
      done = flits_out == flits_before && quiet();
    end
    for (int d = 0; d < 4; d++) begin
      if (received[d] != target[d]) begin
        fail($sformatf("%s: die %0d got %0d flits, the model %0d", what, d, received[d], target[d]));
      end
    end
    $display("[%0.3f ns] %s: stream at %0d, dies got %0d %0d %0d %0d flits", $realtime, what,
             stream_pos, received[0], received[1], received[2], received[3]);
  endtask

  task automatic wait_link(bit level, int limit_cycles, string what);
    longint start = core_cycle;
    while (link_seen != level) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("d2d_link_up not %0d %0d cycles after %s", level, limit_cycles, what));
        return;
      end
    end
  endtask

  // d2d_rst_n alone at a random point of core_clk, for the minimum length
  task automatic link_reset();
    int falls_before = link_falls;
    #(0.05 + 0.9 * CORE_PERIOD * random_below(1000) / 1000.0);
    $display("[%0.3f ns] d2d_rst_n falls with the stream at %0d", $realtime, stream_pos);
    d2d_rst_n = 1'b0;
    #0.001;
    if (d2d_valid !== 1'b0) begin
      fail("d2d_valid did not fall with d2d_rst_n");
    end
    hold_minimum();
    if (d2d_link_up !== 1'b0 || link_falls != falls_before + 1) begin
      fail($sformatf("d2d_link_up %b at the end of the reset, %0d falls seen", d2d_link_up,
                     link_falls - falls_before));
    end
    d2d_rst_n = 1'b1;
    after_link_reset = 1'b1;
    for (int d = 0; d < 4; d++) begin
      first_after_reset[d] = d != int'(die_id);
    end
    wait_link(1'b1, 2000, "the link reset");
    $display("[%0.3f ns] d2d_link_up high again, remote flits discarded with partial chunks %0d %0d %0d %0d",
             $realtime, discarded[0], discarded[1], discarded[2], discarded[3]);

    // The core side sees the link through a synchronizer, so the chunk for
    // every die waits a few cycles to be routed with the link up.
    wait_core(20);
  endtask

  function automatic bit load_case(string directory);
    int handle;
    handle = $fopen({directory, "/link.hex"}, "r");
    if (handle == 0) begin
      fail({"missing ", directory, "/link.hex"});
      return 1'b0;
    end
    $fclose(handle);
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/link.hex"}, link_words);
    stream_count = int'(counts[0]);
    die_id = link_words[0][1:0];
    trigger_event = int'(link_words[1]);
    drop_index = int'(link_words[2]);
    for (int d = 0; d < 4; d++) begin
      before_drop[d] = int'(link_words[3 + d]);
    end
    restore_index = int'(link_words[7]);
    if (stream_count > MAX_FLITS || restore_index > stream_count || drop_index > restore_index) begin
      fail("case does not fit the bench");
      return 1'b0;
    end
    $readmemh({directory, "/stimulus.hex"}, stream);
    for (int d = 0; d < 4; d++) begin
      expected_count[d] = int'(counts[1 + d]);
      if (expected_count[d] > MAX_DIE_FLITS) begin
        fail("case does not fit the bench");
        return 1'b0;
      end
      if (expected_count[d] > 0) begin
        $readmemh($sformatf("%s/die%0d.hex", directory, d), expected_file);
        for (int i = 0; i < expected_count[d]; i++) begin
          expected[d][i] = expected_file[i];
        end
      end
    end
    $display("case %s: die_id %0d, %0d flits in, %0d %0d %0d %0d out", directory, die_id, stream_count,
             expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
    return 1'b1;
  endfunction

  initial begin : main
    string directory;
    int seed = 1;
    int all_flits [4];
    longint start;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h01000193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    d2d_phase = 0.05 + random_below(750) / 1000.0;
    cmd_gap_pct = 10;
    loc_ready_pct = 85;
    drain_pct = 80;
    credit_pct = 80;
    for (int d = 0; d < 4; d++) begin
      received[d] = 0;
      flits_left[d] = 0;
      pending_count[d] = 0;
      discarded[d] = 0;
      first_after_reset[d] = 1'b0;
      headers_after_reset[d] = 0;
      token_head[d] = 0;
      token_tail[d] = 0;
      adapter_head[d] = 0;
      adapter_count[d] = 0;
      credit_pending[d] = 0;
      credit_out[d] = 0;
    end

    fork
      d2d_clock_loop();
      begin
        #(TIME_LIMIT_NS);
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    join_none

    if (!$value$plusargs("case=%s", directory)) begin
      fail("no +case=DIRECTORY");
      finish_run();
    end
    if (!load_case(directory)) begin
      finish_run();
    end
    if (!wdrr_early_record::loaded || trigger_event >= wdrr_early_record::event_count) begin
      fail("no scenario for the trigger: run with +early_scenario=FILE");
      finish_run();
    end
    $display("seed %0d, d2d_clk phase %0.3f ns", seed, d2d_phase);

    // both domains from power-up, for the minimum length
    hold_minimum();
    core_rst_n = 1'b1;
    d2d_rst_n = 1'b1;
    outputs_judged = 1'b1;
    wait_link(1'b1, 2000, "power-up reset");
    wait_core(20);

    // Every chunk before E reaches its dies first, so that the drop cuts
    // only E, X and what follows them.
    stream_limit = drop_index;
    wait_stretch(before_drop, 20000, "before chunk E");

    // The link falls once X's walk for die 2 has written row 5, which with
    // the early launch is while X's walks wait at their fence.
    stream_limit = restore_index;
    start = core_cycle;
    while (wdrr_early_record::event_time[trigger_event] < 0.0) begin
      @(posedge core_clk);
      if (core_cycle - start > TRIGGER_CYCLES) begin
        fail($sformatf("trigger event %0d not seen in %0d cycles", trigger_event, TRIGGER_CYCLES));
        finish_run();
      end
    end
    link_reset();

    stream_limit = stream_count;
    for (int d = 0; d < 4; d++) begin
      all_flits[d] = expected_count[d];
    end
    wait_stretch(all_flits, 20000, "after the link reset");

    for (int d = 0; d < 4; d++) begin
      if (d != int'(die_id)) begin
        $display("die %0d: %0d full headers after the link reset", d, headers_after_reset[d]);
        if (headers_after_reset[d] != 1) begin
          fail($sformatf("die %0d: %0d full headers after one link reset", d, headers_after_reset[d]));
        end
      end
    end
    if (link_rises != 2 || link_falls != 1) begin
      fail($sformatf("d2d_link_up rose %0d and fell %0d times, expected 2 and 1", link_rises, link_falls));
    end
    finish_run();
  end

endmodule
