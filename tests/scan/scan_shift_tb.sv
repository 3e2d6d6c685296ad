`timescale 1ns / 1ps

// Scan shift through every chain of the netlist, in shift mode from an unknown start.
module scan_shift_tb #(
  parameter int CHAINS = 32
);

  localparam int MAX_CHAINS = 64;
  localparam int MAX_CYCLES = 8192;
  localparam int FLUSH_MARGIN = 8;
  localparam int MAX_REPORTS = 20;
  localparam real SCAN_PERIOD = 10.0;

  // ports
  logic                core_clk = 1'b0;
  logic                d2d_clk = 1'b0;
  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                cmd_ready;
  logic                loc_valid;
  logic [255:0]        loc_data;
  logic                d2d_link_up;
  logic                d2d_valid;
  logic [1:0]          d2d_dest;
  logic [255:0]        d2d_data;

  wimberley_drr dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .die_id      (2'd0),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (256'd0),
    .loc_valid   (loc_valid),
    .loc_ready   (1'b0),
    .loc_data    (loc_data),
    .loc_token   (1'b0),
    .d2d_clk     (d2d_clk),
    .d2d_rst_n   (1'b1),
    .d2d_link_up (d2d_link_up),
    .d2d_valid   (d2d_valid),
    .d2d_dest    (d2d_dest),
    .d2d_data    (d2d_data),
    .d2d_credit  (4'd0),
    .d2d_token   (4'd0),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The functional clocks run on, to show that the clock muxes pass only
  // scan_clk in shift mode.
  always #0.5 core_clk = ~core_clk;
  always #0.4 d2d_clk = ~d2d_clk;

  // chain table from scripts/scan_shift.py
  logic [39:0] chain_table [MAX_CHAINS];
  int          chain_count;
  int          length [MAX_CHAINS];
  int          input_bit [MAX_CHAINS];
  int          output_bit [MAX_CHAINS];
  bit          inverted [MAX_CHAINS];

  // shifted bits by chain and edge; bits[c][j] is driven ahead of edge j
  bit          bits [MAX_CHAINS][MAX_CYCLES];
  int          longest;
  int          flush_cycles;
  int          total_cycles;
  int          errors;
  int          checked_flush [MAX_CHAINS];
  int          checked_pattern [MAX_CHAINS];
  int          checked_unknown [MAX_CHAINS];
  logic [31:0] random_state;

  function automatic bit next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %s", message);
    end
  endtask

  initial begin
    string table_file;
    int seed;

    // setup
    if (!$value$plusargs("chain_table=%s", table_file) || !$value$plusargs("chain_count=%d", chain_count)) begin
      $fatal(1, "scan shift: +chain_table and +chain_count are required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ seed;
    if (chain_count < 1 || chain_count > MAX_CHAINS) begin
      $fatal(1, "scan shift: chain count %0d", chain_count);
    end
    for (int c = 0; c < MAX_CHAINS; c++) begin
      chain_table[c] = 'x;
    end
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int c = 0; c < chain_count; c++) begin
      if ($isunknown(chain_table[c])) begin
        $fatal(1, "scan shift: no entry for chain %0d in %s", c, table_file);
      end
      length[c] = chain_table[c][39:24];
      input_bit[c] = chain_table[c][23:16];
      output_bit[c] = chain_table[c][15:8];
      inverted[c] = chain_table[c][0];
      if (length[c] < 1 || input_bit[c] >= CHAINS || output_bit[c] >= CHAINS) begin
        $fatal(1, "scan shift: chain %0d entry %h does not fit the netlist", c, chain_table[c]);
      end
      longest = length[c] > longest ? length[c] : longest;
    end

    // A flush of 0011 fills the longest chain and then some. A random
    // pattern follows, long enough to load every chain and unload it again.
    flush_cycles = longest + FLUSH_MARGIN;
    total_cycles = flush_cycles + 2 * longest;
    if (total_cycles >= MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles needed, %0d allowed", total_cycles, MAX_CYCLES);
    end
    for (int c = 0; c < chain_count; c++) begin
      for (int j = 1; j <= total_cycles; j++) begin
        bits[c][j] = j <= flush_cycles ? ((j - 1) >> 1) & 1 : next_random();
      end
    end

    // shift
    // Inputs change and outputs are sampled at the falling edge. After k
    // rising edges a chain of length L shows the bit driven ahead of edge
    // k - L + 1, and an unknown value before the first L edges.
    for (int k = 0; k <= total_cycles; k++) begin
      for (int c = 0; c < chain_count; c++) begin
        logic seen;
        logic expected;
        seen = scan_out[output_bit[c]];
        if (k < length[c]) begin
          checked_unknown[c]++;
          if (seen !== 1'bx) begin
            report($sformatf("chain %0d: scan_out[%0d] is %b after %0d edges, before its %0d stages are filled",
                             c, output_bit[c], seen, k, length[c]));
          end
        end else begin
          expected = bits[c][k - length[c] + 1] ^ inverted[c];
          if (k - length[c] + 1 <= flush_cycles) begin
            checked_flush[c]++;
          end else begin
            checked_pattern[c]++;
          end
          if (seen !== expected) begin
            report($sformatf("chain %0d: scan_out[%0d] is %b after %0d edges, %b expected",
                             c, output_bit[c], seen, k, expected));
          end
        end
      end
      if (k < total_cycles) begin
        for (int c = 0; c < chain_count; c++) begin
          scan_in[input_bit[c]] = bits[c][k + 1];
        end
        #(SCAN_PERIOD / 2) scan_clk = 1'b1;
        #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      end
    end

    // summary
    for (int c = 0; c < chain_count; c++) begin
      $display("chain %2d: %4d stages, scan_out %s, %4d unknown, %4d flush and %4d pattern bits checked",
               c, length[c], inverted[c] ? "inverted" : "not inverted",
               checked_unknown[c], checked_flush[c], checked_pattern[c]);
    end
    if (errors) begin
      $error("scan shift: fail, %0d mismatches", errors);
    end else begin
      $display("scan shift: pass, %0d chains over %0d scan_clk cycles", chain_count, total_cycles);
    end
    $finish;
  end

endmodule
