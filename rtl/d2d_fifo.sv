// Flit FIFO from the core clock to the d2d clock. The pointers
// cross in Gray code through synchronizers, and a word is read only once its
// write pointer has crossed. A pointer is reset only while both domains are
// in reset. After a reset of one domain alone the read side drains up to the
// write pointer without sending, so each pointer moves forward by one at a
// time and the other side never sees it jump.
module d2d_fifo
  import wdrr_pkg::*;
#(
  parameter int WIDTH = 258
) (
  input  logic             clk_write,
  input  logic             write_reset,
  input  logic             gate_force,
  input  logic             test_enable,
  input  logic             link_up_write,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             clk_read,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  // pointers carry one wrap bit above the entry address
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // write pointer
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t write_next;
  pointer_t read_gray_core;
  pointer_t occupancy_next;

  assign write_next = write_pointer + POINTER_BITS'(push);
  assign occupancy_next = write_next - from_gray(read_gray_core);

  always_ff @(posedge clk_write) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // Full is registered for the issue loop. It stays high while the link is
  // down, and a pointer seen mid-reset reads as more than FIFO_DEPTH entries.
  always_ff @(posedge clk_write) begin
    if (write_reset) begin
      full <= 1'b1;
    end else begin
      full <= ~link_up_write | occupancy_next[ADDRESS_BITS];
    end
  end

  // entries, each on its own gated clock
  logic [WIDTH-1:0] entry [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    wdrr_clock_gate u_gate (
      .clk         (clk_write),
      .enable      ((push & (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))) | gate_force),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // pointer crossings
  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t write_gray_d2d;

  wdrr_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk      (clk_read),
    .async_in (write_gray),
    .sync_out (write_gray_d2d)
  );

  wdrr_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk      (clk_write),
    .async_in (read_gray),
    .sync_out (read_gray_core)
  );

  // read side, one word per d2d cycle whenever one has crossed
  // The entry is also held as a one-hot select, which drives the wide read
  // mux without a decoder in the way.
  logic [FIFO_DEPTH-1:0] read_select;

  assign read_valid = write_gray_d2d != read_gray;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      read_data = read_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= FIFO_DEPTH'(1);
    end else if (read_valid) begin
      read_pointer <= read_pointer + POINTER_BITS'(1);
      read_gray <= to_gray(read_pointer + POINTER_BITS'(1));
      read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
    end
  end

endmodule
