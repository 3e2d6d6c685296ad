// Two-entry input buffer with a registered ready. Ready is taken from the next
// occupancy, so a flit sent in the cycle after ready falls still has an entry.
module skid_buffer #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             full_next;
  logic             write_select;
  logic             read_select;
  logic [WIDTH-1:0] entry [2];

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Ready is low only when both entries are taken, so a push implies count < 2.
  assign full_next = ~pop & ((count == 2'd2) | ((count == 2'd1) & push));

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_select <= write_select ^ push;
      read_select <= read_select ^ pop;
      in_ready <= accept & ~full_next;
    end
  end

  // entries, clocked only when written
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    wdrr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_select == 1'(i))) | rst),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_select];

endmodule
