// One credit or token count from the d2d clock to the core clock. The d2d
// side counts set bits in Gray code while the link is up. The core side takes
// the difference from the last count it used, up to three a cycle.
module d2d_count_crossing (
  input  logic       clk_d2d,
  input  logic       count_enable,
  input  logic       count_clear,
  input  logic       increment,

  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       take,
  output logic [1:0] returned
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // d2d counter
  logic [4:0] count;
  logic [4:0] count_gray;

  always_ff @(posedge clk_d2d) begin
    if (count_clear) begin
      count <= '0;
      count_gray <= '0;
    end else if (count_enable & increment) begin
      count <= count + 5'd1;
      count_gray <= to_gray(count + 5'd1);
    end
  end

  logic [4:0] count_gray_core;

  wdrr_sync #(.WIDTH(5)) u_count_sync (
    .clk      (clk_core),
    .async_in (count_gray),
    .sync_out (count_gray_core)
  );

  // core difference
  logic [4:0] used;
  logic [4:0] difference;
  logic [1:0] amount;

  assign difference = from_gray(count_gray_core) - used;
  assign amount = (difference > 5'd3) ? 2'd3 : difference[1:0];

  // Nothing is taken while the link is down in the core's view, and the count
  // is started again from zero, which the d2d side has cleared by the next rise.
  always_ff @(posedge clk_core) begin
    if (core_reset | ~take) begin
      used <= '0;
      returned <= '0;
    end else begin
      used <= used + {3'b000, amount};
      returned <= amount;
    end
  end

endmodule
