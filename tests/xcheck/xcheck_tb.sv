`timescale 1ns / 1ps

// Four-state run of the RTL from an unknown start: control outputs after
// reset, then a one-word state write in the first cycle that cmd_ready is high.
module xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real D2D_PERIOD = 0.8;
  localparam int RESET_EDGES = 8;
  localparam int CYCLE_LIMIT = 2000;
  localparam int QUIET_CYCLES = 200;
  localparam logic [7:0] STATE_ROW = 8'd37;
  localparam int STATE_WORD = 2;
  localparam logic [31:0] STATE_VALUE = 32'h3f80_0001;
  localparam logic [31:0] CHUNK_TAG = 32'h5a5a_0001;
  localparam logic [255:0] DRAW_FLIT = {8{32'hd0d0_0000}} | 256'h0123_4567_89ab_cdef;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [255:0] cmd_data = '0;
  logic         loc_valid;
  logic [255:0] loc_data;
  logic         d2d_clk = 1'b0;
  logic         d2d_rst_n = 1'b0;
  logic         d2d_link_up;
  logic         d2d_valid;
  logic [1:0]   d2d_dest;
  logic [255:0] d2d_data;
  logic [31:0]  scan_out;

  wimberley_drr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .die_id      (2'd0),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .loc_valid   (loc_valid),
    .loc_ready   (1'b1),
    .loc_data    (loc_data),
    .loc_token   (1'b0),
    .d2d_clk     (d2d_clk),
    .d2d_rst_n   (d2d_rst_n),
    .d2d_link_up (d2d_link_up),
    .d2d_valid   (d2d_valid),
    .d2d_dest    (d2d_dest),
    .d2d_data    (d2d_data),
    .d2d_credit  (4'd0),
    .d2d_token   (4'd0),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(D2D_PERIOD / 2) d2d_clk = ~d2d_clk;

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // command stream: chunk header (S = 1, D = 1), bounds, one state flit, one draw flit
  logic [255:0] stream [4];
  initial begin
    stream[0] = '0;
    stream[0][3:0] = 4'd1;
    stream[0][9:4] = 6'd1;
    stream[0][21:10] = 12'd1;
    stream[0][63:32] = CHUNK_TAG;
    stream[1] = '0;
    stream[2] = '0;
    stream[2][7:0] = STATE_ROW;
    stream[2][11:8] = 4'b0001 << STATE_WORD;
    stream[2][128 + 32 * STATE_WORD +: 32] = STATE_VALUE;
    stream[3] = DRAW_FLIT;
  end

  // planted faults
  // +plant=short_reset releases both resets after one edge of each clock,
  // and +plant=skip_init holds the tracker's init_done high from the start,
  // so that the state memories are never cleared. Either must fail the run.
  string plant;
  int    reset_edges = RESET_EDGES;
  initial begin
    if ($value$plusargs("plant=%s", plant)) begin
      $display("xcheck: planted fault %s", plant);
      if (plant == "short_reset") begin
        reset_edges = 1;
      end else if (plant == "skip_init") begin
        force dut.u_tracker.init_done = 1'b1;
      end else begin
        $fatal(1, "xcheck: no planted fault named %s", plant);
      end
    end
  end

  // resets
  // Both pins stay low together for the specification's minimum of 8 rising
  // edges of each clock, and rise between edges.
  int  core_edges;
  int  d2d_edges;
  bit  resets_acted;
  always @(posedge core_clk) core_edges++;
  always @(posedge d2d_clk) d2d_edges++;

  initial begin
    wait (core_edges >= reset_edges && d2d_edges >= reset_edges);
    resets_acted = 1'b1;
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    d2d_rst_n = 1'b1;
  end

  // control outputs
  // The handshake outputs are gated by the reset pins and must be low from
  // the start. Every control output must be known once the resets have acted.
  always @(negedge core_clk) begin
    if (!core_rst_n && (cmd_ready !== 1'b0 || loc_valid !== 1'b0)) begin
      fail($sformatf("in core reset cmd_ready %b loc_valid %b", cmd_ready, loc_valid));
    end
    if (resets_acted && ($isunknown(cmd_ready) || $isunknown(loc_valid))) begin
      fail($sformatf("cmd_ready %b loc_valid %b", cmd_ready, loc_valid));
    end
    if (loc_valid === 1'b1 && $isunknown(loc_data)) begin
      fail($sformatf("loc_data %h while loc_valid", loc_data));
    end
  end

  always @(negedge d2d_clk) begin
    if (!d2d_rst_n && d2d_valid !== 1'b0) begin
      fail($sformatf("in d2d reset d2d_valid %b", d2d_valid));
    end
    if (resets_acted && ($isunknown(d2d_valid) || $isunknown(d2d_link_up))) begin
      fail($sformatf("d2d_valid %b d2d_link_up %b", d2d_valid, d2d_link_up));
    end
    if (d2d_valid === 1'b1 && ($isunknown(d2d_dest) || $isunknown(d2d_data))) begin
      fail($sformatf("d2d_dest %b d2d_data %h while d2d_valid", d2d_dest, d2d_data));
    end
    if (d2d_valid === 1'b1) begin
      fail("d2d_valid without any credit");
    end
  end

  // command driver
  // Inputs change at the falling edge. cmd_ready is a register, so its value
  // there decides the transfer at the next rising edge.
  int  cycle;
  int  sent;
  int  first_ready_cycle = -1;
  int  header_cycle = -1;
  int  state_cycle = -1;
  bit  transfer;

  initial begin
    cmd_valid = 1'b1;
    cmd_data = stream[0];
    forever begin
      @(negedge core_clk);
      cycle++;
      if (transfer) begin
        if (sent == 0) header_cycle = cycle;
        if (sent == 2) state_cycle = cycle;
        sent++;
        cmd_valid = sent < 4;
        cmd_data = sent < 4 ? stream[sent] : '0;
      end
      if (first_ready_cycle < 0 && cmd_ready === 1'b1) begin
        first_ready_cycle = cycle;
      end
      transfer = cmd_valid && cmd_ready === 1'b1;
    end
  end

  // local flits
  logic [255:0] received [$];
  always @(negedge core_clk) begin
    if (loc_valid === 1'b1) begin
      received.push_back(loc_data);
    end
  end

  // expected flits
  task automatic check_flits();
    logic [255:0] header;
    logic [255:0] delta;
    logic [255:0] expected_delta;

    if (received.size() != 3) begin
      fail($sformatf("%0d local flits, 3 expected (header, one delta, one draw)", received.size()));
    end
    header = received[0];
    delta = received[1];
    if ($isunknown(header) || header[3:0] != 4'd1 || header[4] || header[22:14] != 9'd1 ||
        header[34:23] != 12'd1 || header[95:64] != CHUNK_TAG) begin
      fail($sformatf("header %h: type 1, not full, n_delta 1, D 1 and the tag expected", header));
    end
    expected_delta = '0;
    expected_delta[7:0] = STATE_ROW;
    expected_delta[11:8] = 4'b0001 << STATE_WORD;
    expected_delta[128 + 32 * STATE_WORD +: 32] = STATE_VALUE;
    if (delta !== expected_delta) begin
      fail($sformatf("delta %h, %h expected", delta, expected_delta));
    end
    if (received[2] !== DRAW_FLIT) begin
      fail($sformatf("draw flit %h, %h expected", received[2], DRAW_FLIT));
    end
  endtask

  initial begin
    wait (received.size() >= 3 || cycle >= CYCLE_LIMIT);
    if (received.size() < 3) begin
      foreach (received[i]) begin
        $display("xcheck: local flit %0d %h", i, received[i]);
      end
      $fatal(1, "xcheck: %0d local flits after %0d cycles", received.size(), cycle);
    end
    repeat (QUIET_CYCLES) @(negedge core_clk);
    check_flits();
    $display("xcheck: cmd_ready first high in cycle %0d, header taken in %0d, state flit in %0d",
             first_ready_cycle, header_cycle, state_cycle);
    $display("xcheck: d2d_link_up %b, %0d local flits, delta %h", d2d_link_up, received.size(), received[1]);
    if (first_ready_cycle < 0 || header_cycle != first_ready_cycle + 1) begin
      fail("the chunk header did not enter in the first cycle that cmd_ready was high");
    end
    if (errors) begin
      $error("xcheck: fail, %0d errors", errors);
    end else begin
      $display("xcheck: pass");
    end
    $finish;
  end

endmodule
