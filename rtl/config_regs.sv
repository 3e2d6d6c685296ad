// Configuration registers: two banks of the view matrix with their near
// planes, and the supertile ownership map. Each half of a bank and each half
// of the map has its own clock gate, opened by its write strobe or by reset.
module config_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         cfg_matrix_write,
  input  logic         cfg_matrix_bank,
  input  logic         cfg_matrix_half,
  input  logic [255:0] cfg_matrix_data,
  input  logic [31:0]  cfg_near,
  input  logic         cfg_map_write,
  input  logic         cfg_map_half,
  input  logic [255:0] cfg_map_data,

  output logic [31:0]  matrix [2][16],
  output logic [31:0]  near [2],
  output logic [511:0] owner_map
);

  // matrix halves: rows 0 and 1, or rows 2 and 3, of one bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write;
      logic half_clk;

      assign write = cfg_matrix_write & (cfg_matrix_bank == 1'(b)) & (cfg_matrix_half == 1'(h));

      wdrr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
      );

      logic [255:0] words;

      always_ff @(posedge half_clk) begin
        words <= rst ? 256'd0 : cfg_matrix_data;
      end

      for (genvar j = 0; j < 8; j++) begin : g_word
        assign matrix[b][8*h + j] = words[32*j +: 32];
      end

      // the near plane arrives with the first coefficient flit
      if (h == 0) begin : g_near
        logic [31:0] plane;

        always_ff @(posedge half_clk) begin
          plane <= rst ? 32'd0 : cfg_near;
        end

        assign near[b] = plane;
      end
    end
  end

  // map halves: supertiles 0 to 127, then 128 to 255
  for (genvar h = 0; h < 2; h++) begin : g_map
    logic write;
    logic map_clk;

    assign write = cfg_map_write & (cfg_map_half == 1'(h));

    wdrr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (test_enable),
      .gated_clk   (map_clk)
    );

    logic [255:0] owners;

    always_ff @(posedge map_clk) begin
      owners <= rst ? 256'd0 : cfg_map_data;
    end

    assign owner_map[256*h +: 256] = owners;
  end

endmodule
