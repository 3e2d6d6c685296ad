package wdrr_pkg;

  // sizing
`ifdef WDRR_LANES
  localparam int LANES = `WDRR_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int FLIT_BITS = 256;

  // Each walk engine buffers this many delta flits ahead of the assembler.
  // Two lanes give a chunk per 12 cycles with one, so only the faster grades
  // pay for the second.
  localparam int DELTA_DEPTH = (LANES > 2) ? 2 : 1;

  // Above two lanes a chunk launches while its last state flit still waits
  // to merge, and engines asking for one row share its master read.
  localparam bit EARLY_LAUNCH = (LANES > 2);

  localparam int SCAN_CHAINS = 32;

  // command packet types
  localparam logic [3:0] TYPE_CHUNK = 4'h1;
  localparam logic [3:0] TYPE_MATRIX = 4'h2;
  localparam logic [3:0] TYPE_MAP = 4'h3;

  // chunk limits
  localparam int MAX_STATE_FLITS = 32;
  localparam int WINDOW = 32;
  localparam int CHUNK_TABLE_DEPTH = 16;

  // state layout
  localparam int STATE_ROWS = 256;
  localparam int QUEUE_DEPTH = 64;
  localparam int INIT_CYCLES = 256;

  // d2d crossing
  localparam int FIFO_DEPTH = 8;
  localparam int CREDIT_BITS = 7;

  // supertile box, packed as {y1, y0, x1, x0}
  typedef struct packed {
    logic [3:0] y1;
    logic [3:0] y0;
    logic [3:0] x1;
    logic [3:0] x0;
  } tile_box_t;

  // output header fields
  function automatic logic [255:0] out_header(
      input logic full,
      input logic all_dies,
      input logic [7:0] seq,
      input logic [8:0] n_delta,
      input logic [11:0] n_draw,
      input logic [31:0] tag,
      input tile_box_t tiles,
      input logic [31:0] z_lo,
      input logic [31:0] z_hi);
    logic [255:0] flit;
    flit = '0;
    flit[3:0] = TYPE_CHUNK;
    flit[4] = full;
    flit[5] = all_dies;
    flit[13:6] = seq;
    flit[22:14] = n_delta;
    flit[34:23] = n_draw;
    flit[95:64] = tag;
    flit[111:96] = tiles;
    flit[159:128] = z_lo;
    flit[191:160] = z_hi;
    return flit;
  endfunction

  // delta flit fields
  function automatic logic [255:0] delta_flit(
      input logic [7:0] row,
      input logic [3:0] mask,
      input logic [127:0] words);
    logic [255:0] flit;
    flit = '0;
    flit[7:0] = row;
    flit[11:8] = mask;
    flit[255:128] = words;
    return flit;
  endfunction

endpackage
