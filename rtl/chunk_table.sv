// Chunk table of the ingress. An entry is written at the chunk's header and
// read by the state and draw streams until both have passed the chunk.
module chunk_table
  import wdrr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [5:0]  write_states,
  input  logic [11:0] write_draws,
  input  logic [31:0] write_tag,

  input  logic [3:0]  state_index,
  output logic [5:0]  state_states,
  output logic [11:0] state_draws,

  input  logic [3:0]  draw_index,
  output logic [5:0]  draw_states,
  output logic [11:0] draw_draws,
  output logic [31:0] draw_tag
);

  logic [5:0]  states [CHUNK_TABLE_DEPTH];
  logic [11:0] draws [CHUNK_TABLE_DEPTH];
  logic [31:0] tags [CHUNK_TABLE_DEPTH];

  // entries, clocked only when written
  for (genvar i = 0; i < CHUNK_TABLE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [5:0]  entry_states;
    logic [11:0] entry_draws;
    logic [31:0] entry_tag;

    wdrr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_index == 4'(i))) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_states <= write_states;
      entry_draws <= write_draws;
      entry_tag <= write_tag;
    end

    assign states[i] = entry_states;
    assign draws[i] = entry_draws;
    assign tags[i] = entry_tag;
  end

  // read ports
  assign state_states = states[state_index];
  assign state_draws = draws[state_index];
  assign draw_states = states[draw_index];
  assign draw_draws = draws[draw_index];
  assign draw_tag = tags[draw_index];

endmodule
