// DR-13 timing probe, printed with +dr13_timing after the bench's last line

package wdrr_dr13_record;

  localparam int ROUNDS = 8;
  localparam logic [7:0] B_ROW = 8'd40;
  localparam logic [7:0] C_ROW = 8'd70;

  real c_entered [ROUNDS];
  real b_walked [ROUNDS];
  real c_merged [ROUNDS];
  logic [1:0] local_die;

  // Rounds are told apart by the version that the case puts in bits
  // [23:16] of word 0, 0x41 to 0x48 for chunks A to D of round 1 to 8.
  function automatic int round_of(logic [127:0] words);
    logic [7:0] version = words[23:16];
    if (words[31:28] != 4'hA || version < 8'h41 || version >= 8'h41 + ROUNDS) begin
      return -1;
    end
    return int'(version) - 'h41;
  endfunction

  function automatic void clear();
    for (int i = 0; i < ROUNDS; i++) begin
      c_entered[i] = -1.0;
      b_walked[i] = -1.0;
      c_merged[i] = -1.0;
    end
  endfunction

endpackage

bind wimberley_drr wdrr_dr13_port_probe u_dr13_port_probe (
  .clk       (core_clk),
  .cmd_valid (cmd_valid),
  .cmd_ready (cmd_ready),
  .cmd_data  (cmd_data),
  .die_id    (die_id)
);

bind fakeram_256x128 wdrr_dr13_macro_probe u_dr13_macro_probe (
  .clk     (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in),
  .data    (wd_in)
);

// C's state flit as the router takes it
module wdrr_dr13_port_probe (
  input logic         clk,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [255:0] cmd_data,
  input logic [1:0]   die_id
);

  import wdrr_dr13_record::*;

  bit print_on;
  int round;

  initial begin
    print_on = $test$plusargs("dr13_timing");
    clear();
  end

  always @(posedge clk) begin
    local_die = die_id;
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_data[7:0] == C_ROW) begin
      round = round_of(cmd_data[255:128]);
      if (round >= 0 && c_entered[round] < 0.0) begin
        c_entered[round] = $realtime;
      end
    end
  end

  final begin
    int window = 0;
    if (print_on) begin
      for (int i = 0; i < ROUNDS; i++) begin
        $display("DR13 round %0d: C in at %0.1f ns, B's walk for die 2 at row 40 at %0.1f ns, C's row 70 merged at %0.1f ns",
                 i + 1, c_entered[i], b_walked[i], c_merged[i]);
        if (c_entered[i] >= 0.0 && b_walked[i] > c_entered[i]) begin
          window++;
        end
      end
      $display("DR13 window: %0d of %0d rounds took C in before B's walk for die 2 wrote row 40", window, ROUNDS);
    end
  end

endmodule

// State macro writes; the macro finds its role in its own instance path
module wdrr_dr13_macro_probe (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] data
);

  import wdrr_dr13_record::*;

  int shadow = -1;
  bit master = 1'b0;
  int round;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "shadow" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        shadow = path[i + 6] - "0";
      end
      if (path.substr(i, i + 5) == "master") begin
        master = 1'b1;
      end
    end
  end

  // shadow k belongs to die (die_id + k) mod 4
  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1) begin
      round = round_of(data);
      if (round >= 0) begin
        if (master && address == C_ROW && c_merged[round] < 0.0) begin
          c_merged[round] = $realtime;
        end
        if (shadow >= 0 && 2'(local_die + 2'(shadow)) == 2'd2 && address == B_ROW && b_walked[round] < 0.0) begin
          b_walked[round] = $realtime;
        end
      end
    end
  end

endmodule
