// Busy and waiting cycles per resource and per unit hand-off, counted while
// chunks are in flight. Compiled beside the bench for throughput studies
// only, since it reaches inside the design.

bind wdrr_tb wdrr_counters u_counters ();

module wdrr_counters;

  localparam int N = 50;

  string names [N];
  longint counts [N];
  longint window_cycles;
  longint launches;
  longint merges;
  longint walk_reads;
  longint first_launch;
  longint last_launch;
  longint cycle;

  initial begin
    names[0] = "master: merge read";
    names[1] = "master: merge write";
    names[2] = "master: walk read";
    names[3] = "master: idle";
    names[4] = "stage: empty (no state flit offered)";
    names[5] = "stage: held by pending (earlier chunk not launched)";
    names[6] = "stage: held by the merge rule (row at or ahead of a walk)";
    names[7] = "stage: held by the merge write";
    names[8] = "launch: waits for its merges (owner ready, not pending)";
    names[9] = "launch: waits for the owner test (pending, no mask)";
    names[10] = "launch: waits for walk engines to go free";
    names[11] = "launch: waits for the merge write";
    names[12] = "launch: waits for the assembler";
    names[13] = "assembler: idle";
    names[14] = "assembler: header phase";
    names[15] = "assembler: delta phase, waiting for a delta";
    names[16] = "assembler: delta phase, writing";
    names[17] = "assembler: delta phase, queue full";
    names[18] = "assembler: draw phase, waiting for the draw flit";
    names[19] = "assembler: draw phase, writing";
    names[20] = "assembler: draw phase, queue full";
    names[21] = "ingress SRAM: write";
    names[22] = "ingress SRAM: state read";
    names[23] = "ingress SRAM: draw read";
    names[24] = "ingress SRAM: idle";
    names[25] = "shadow 0 busy";
    names[26] = "shadow 1 busy";
    names[27] = "shadow 2 busy";
    names[28] = "shadow 3 busy";
    names[29] = "walk engines busy (sum over four)";
    names[30] = "walk requests refused (sum over four)";
    names[31] = "queue writes (sum over four)";
    names[32] = "remote pick: flit sent";
    names[33] = "remote pick: a queue waits, none eligible";
    names[34] = "local port: flit taken";
    names[35] = "owner test: result waiting (own_valid, not taken)";
    names[36] = "transform to tracker: state flit waiting (st_valid, not taken)";
    names[37] = "draw flit offered, not taken";
    names[38] = "walks launched";
    names[39] = "delta flits written";
    names[40] = "launch: early, before the last merge";
    names[41] = "launch: waits for the chunk ahead's fence merge";
    names[42] = "fence: walks parked (sum over four)";
    names[43] = "fence: flit held by the merge rule";
    names[44] = "master: further engines served by a shared read";
    names[45] = "delta wait: its engine parked at a fence";
    names[46] = "delta wait: its engine asks, port given elsewhere";
    names[47] = "delta wait: its engine reads or compares";
    names[48] = "delta wait: its engine idle or out of buffer room";
    names[49] = "walks held by a full delta buffer (sum over four)";
    for (int i = 0; i < N; i++) begin
      counts[i] = 0;
    end
    window_cycles = 0;
    launches = 0;
    merges = 0;
    walk_reads = 0;
    first_launch = -1;
    last_launch = -1;
    cycle = 0;
  end

  wire clk = wdrr_tb.dut.u_tracker.clk;

  always @(posedge clk) begin
    cycle++;
    if (wdrr_tb.dut.u_tracker.init_done === 1'b1 && !wdrr_tb.dut.u_tracker.rst) begin
      if (wdrr_tb.dut.u_tracker.launch) begin
        launches++;
        if (first_launch < 0) first_launch = cycle;
        last_launch = cycle;
      end
      if (first_launch >= 0) begin
        window_cycles++;
        count_cycle();
      end
    end
  end

  task automatic count_cycle();
    logic busy;
    counts[0] += wdrr_tb.dut.u_tracker.merge_read;
    counts[1] += wdrr_tb.dut.u_tracker.merge_valid;
    counts[2] += wdrr_tb.dut.u_tracker.walk_read;
    counts[3] += !(wdrr_tb.dut.u_tracker.master_enable);
    if (!wdrr_tb.dut.u_tracker.stage_valid) counts[4]++;
    else if (wdrr_tb.dut.u_tracker.stage_has_flit) begin
      if (wdrr_tb.dut.u_tracker.merge_valid) counts[7]++;
      else if (wdrr_tb.dut.u_tracker.pending) counts[5]++;
      else if (!wdrr_tb.dut.u_tracker.row_behind_walks) counts[6]++;
    end else if (wdrr_tb.dut.u_tracker.pending) counts[5]++;
    // launch_ready is pending at two lanes
    if (wdrr_tb.dut.u_tracker.own_valid && !wdrr_tb.dut.u_tracker.launch_ready) counts[8]++;
    if (wdrr_tb.dut.u_tracker.launch_ready && !wdrr_tb.dut.u_tracker.own_valid) counts[9]++;
    if (wdrr_tb.dut.u_tracker.launch_ready && wdrr_tb.dut.u_tracker.own_valid) begin
      if (wdrr_tb.dut.u_tracker.merge_valid) counts[11]++;
      else if (wdrr_tb.dut.u_tracker.launched && wdrr_tb.dut.u_tracker.fence_closed) counts[41]++;
      else if (!wdrr_tb.dut.u_tracker.ch_valid) counts[10]++;
      else if (!wdrr_tb.dut.u_tracker.ch_ready) counts[12]++;
    end
    counts[40] += wdrr_tb.dut.u_tracker.early_launch;
    counts[42] += wdrr_tb.dut.u_tracker.g_walk[0].u_walk.parked + wdrr_tb.dut.u_tracker.g_walk[1].u_walk.parked
                + wdrr_tb.dut.u_tracker.g_walk[2].u_walk.parked + wdrr_tb.dut.u_tracker.g_walk[3].u_walk.parked;
    counts[43] += wdrr_tb.dut.u_tracker.stage_valid & wdrr_tb.dut.u_tracker.fence_pending
                & !wdrr_tb.dut.u_tracker.merge_valid & !wdrr_tb.dut.u_tracker.row_behind_walks;
    counts[44] += $countones(wdrr_tb.dut.u_tracker.engine_grant) - wdrr_tb.dut.u_tracker.walk_read;
    busy = wdrr_tb.dut.u_assembler.busy;
    if (!busy) counts[13]++;
    else if (|(wdrr_tb.dut.u_assembler.header_pending & wdrr_tb.dut.u_assembler.live)) counts[14]++;
    else if (!wdrr_tb.dut.u_assembler.draw_phase) begin
      if (|wdrr_tb.dut.u_assembler.delta_write) counts[16]++;
      else if (|(wdrr_tb.dut.u_assembler.delta_phase & ~wdrr_tb.dut.u_assembler.room)) counts[17]++;
      else begin
        counts[15]++;
        classify_delta_wait();
      end
    end else begin
      if (wdrr_tb.dut.u_assembler.draw_take) counts[19]++;
      else if (!wdrr_tb.dut.u_assembler.dr_valid) counts[18]++;
      else counts[20]++;
    end
    counts[21] += wdrr_tb.dut.u_ingress.write_grant;
    counts[22] += wdrr_tb.dut.u_ingress.st_grant;
    counts[23] += wdrr_tb.dut.u_ingress.dr_grant;
    counts[24] += !(wdrr_tb.dut.u_ingress.write_grant | wdrr_tb.dut.u_ingress.st_grant | wdrr_tb.dut.u_ingress.dr_grant);
    for (int k = 0; k < 4; k++) begin
      counts[25 + k] += wdrr_tb.dut.u_tracker.shadow_enable[k];
      counts[29] += !wdrr_tb.dut.u_tracker.engine_free[k];
      counts[49] += wdrr_tb.dut.u_tracker.shadow_enable[k] === 1'b0 && !wdrr_tb.dut.u_tracker.engine_request[k]
                  && walk_reading(k);
      counts[30] += wdrr_tb.dut.u_tracker.engine_request[k] & !wdrr_tb.dut.u_tracker.engine_grant[k];
      counts[31] += wdrr_tb.dut.u_assembler.q_write[k];
      counts[38] += wdrr_tb.dut.u_tracker.engine_start[k];
      counts[39] += wdrr_tb.dut.u_assembler.delta_write[k];
    end
    counts[32] += wdrr_tb.dut.fifo_push;
    counts[33] += !wdrr_tb.dut.fifo_push & (|wdrr_tb.dut.q_read_valid[3:1]);
    counts[34] += wdrr_tb.dut.loc_valid & wdrr_tb.dut.loc_ready;
    counts[35] += wdrr_tb.dut.u_tracker.own_valid & !wdrr_tb.dut.u_tracker.own_ready;
    counts[36] += wdrr_tb.dut.u_tracker.st_valid & !wdrr_tb.dut.u_tracker.st_ready;
    counts[37] += wdrr_tb.dut.u_assembler.dr_valid & !wdrr_tb.dut.u_assembler.dr_ready;
  endtask

  // engine walking, out of its compare cycle
  function automatic bit walk_reading(int k);
    case (k)
      0: return wdrr_tb.dut.u_tracker.g_walk[0].u_walk.walking;
      1: return wdrr_tb.dut.u_tracker.g_walk[1].u_walk.walking;
      2: return wdrr_tb.dut.u_tracker.g_walk[2].u_walk.walking;
      default: return wdrr_tb.dut.u_tracker.g_walk[3].u_walk.walking;
    endcase
  endfunction

  // state of the engine behind the lowest queue that waits for a delta
  task automatic classify_delta_wait();
    logic [3:0] waiting;
    waiting = wdrr_tb.dut.u_assembler.delta_phase & ~wdrr_tb.dut.u_assembler.dl_valid;
    for (int k = 0; k < 4; k++) begin
      if (waiting[k]) begin
        logic parked;
        case (k)
          0: parked = wdrr_tb.dut.u_tracker.g_walk[0].u_walk.parked;
          1: parked = wdrr_tb.dut.u_tracker.g_walk[1].u_walk.parked;
          2: parked = wdrr_tb.dut.u_tracker.g_walk[2].u_walk.parked;
          default: parked = wdrr_tb.dut.u_tracker.g_walk[3].u_walk.parked;
        endcase
        if (parked) counts[45]++;
        else if (wdrr_tb.dut.u_tracker.engine_request[k] && !wdrr_tb.dut.u_tracker.engine_grant[k]) counts[46]++;
        else if (wdrr_tb.dut.u_tracker.engine_grant[k] || wdrr_tb.dut.u_tracker.shadow_write[k]) counts[47]++;
        else counts[48]++;
        return;
      end
    end
  endtask

  final begin
    real per;
    $display("COUNTERS window %0d cycles, %0d launches, %0.2f cycles per launch", window_cycles, launches,
             launches > 1 ? real'(last_launch - first_launch) / (launches - 1) : 0.0);
    for (int i = 0; i < N; i++) begin
      per = launches > 0 ? real'(counts[i]) / launches : 0.0;
      $display("COUNTERS %-64s %8d %7.2f per chunk", names[i], counts[i], per);
    end
  end

endmodule
