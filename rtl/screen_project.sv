// Screen projection of one transformed box every four cycles. The rows go
// one a cycle, w first, through the guard adder and the two bound adders, and
// the w bounds then enter the reciprocal with the x, y and z bounds carried
// in its tag. After the reciprocal the four edges go one a cycle through the
// edge unit, and the supertile box is gathered for the output. The unit moves
// in lock step and freezes only while its output waits.
module screen_project (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 xf_valid,
  output logic                 xf_ready,
  input  logic [7:0]           xf_seq,
  input  logic                 xf_bank,
  input  logic [31:0]          xf_center [4],
  input  logic [31:0]          xf_extent [4],
  input  logic [7:0]           xf_exponent [4],

  input  logic [31:0]          near [2],

  output logic                 pj_valid,
  input  logic                 pj_ready,
  output logic [7:0]           pj_seq,
  output logic                 pj_bank,
  output logic                 pj_all,
  output logic                 pj_visible,
  output wdrr_pkg::tile_box_t  pj_tiles,
  output logic [31:0]          pj_z_lo,
  output logic [31:0]          pj_z_hi
);

  localparam logic [1:0] ROUND_UP = 2'd1;
  localparam logic [1:0] ROUND_DOWN = 2'd2;
  localparam int INFO_DEPTH = 8;

  logic advance;

  assign advance = ~(pj_valid & ~pj_ready);

  // row order: w, x, y, z, so beat b carries row (b + 3) mod 4
  logic [1:0] beat;
  logic [1:0] row;
  logic       emit;

  assign row = beat - 2'd1;
  assign emit = xf_valid & advance;

  // The transform holds its output until the last row is taken.
  assign xf_ready = advance & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
    end else if (emit) begin
      beat <= beat + 2'd1;
    end
  end

  // Sequence number and bank of each chunk in the unit. A chunk leaves 30
  // cycles after its first row and rows of two chunks are at least four
  // cycles apart, so eight entries are enough.
  logic [7:0] info_seq [INFO_DEPTH];
  logic       info_bank [INFO_DEPTH];
  logic [2:0] info_write;
  logic [2:0] info_read;
  logic       info_push;
  logic       info_pop;

  assign info_push = emit & (beat == 2'd0);

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_seq[info_write] <= xf_seq;
      info_bank[info_write] <= xf_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_write <= 3'd0;
      info_read <= 3'd0;
    end else begin
      info_write <= info_write + {2'd0, info_push};
      info_read <= info_read + {2'd0, info_pop};
    end
  end

  // Guard for the center's rounding, 3 * 2^(E - 150) and at least 2^-123.
  // Only its exponent and top fraction bit vary.
  logic [7:0] exponent;
  logic       guard_large;
  logic [7:0] guard_exponent;

  assign exponent = xf_exponent[row];
  assign guard_large = exponent >= 8'd26;
  assign guard_exponent = guard_large ? (exponent - 8'd22) : 8'd4;

  // row register
  logic        row_clk;
  logic        row_valid;
  logic [1:0]  row_beat;
  logic        row_bank;
  logic [31:0] row_center;
  logic [31:0] row_extent;
  logic [7:0]  row_guard_exponent;
  logic        row_guard_half;

  wdrr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (emit | rst),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= xf_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row_beat <= beat;
    row_bank <= xf_bank;
    row_center <= xf_center[row];
    row_extent <= xf_extent[row];
    row_guard_exponent <= guard_exponent;
    row_guard_half <= guard_large;
  end

  // H = RU(h + g), with the center alongside
  typedef struct packed {
    logic [1:0]  beat;
    logic        bank;
    logic [31:0] center;
  } guard_tag_t;

  guard_tag_t  guard_in_tag;
  guard_tag_t  unused_guard_round_tag;
  guard_tag_t  guard_out_tag;
  logic        guard_valid;
  logic [31:0] half_extent;
  logic [31:0] row_guard;

  assign row_guard = {1'b0, row_guard_exponent, row_guard_half, 22'd0};

  assign guard_in_tag.beat = row_beat;
  assign guard_in_tag.bank = row_bank;
  assign guard_in_tag.center = row_center;

  fp32_add #(.TAG_BITS($bits(guard_tag_t))) u_guard_add (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .advance     (advance),
    .in_valid    (row_valid),
    .in_a        (row_extent),
    .in_b        (row_guard),
    .in_tag      (guard_in_tag),
    .round_tag   (unused_guard_round_tag),
    .round_mode  (ROUND_UP),
    .out_valid   (guard_valid),
    .out_sum     (half_extent),
    .out_tag     (guard_out_tag)
  );

  // lo = RD(c - H), hi = RU(c + H)
  logic        low_valid;
  logic        high_valid;
  logic        bound_valid;
  logic [31:0] low;
  logic [31:0] high;
  logic [1:0]  bound_beat;
  logic        bound_bank;
  logic [1:0]  unused_low_round_tag;
  logic        unused_high_round_tag;

  assign bound_valid = low_valid & high_valid;

  fp32_add #(.TAG_BITS(2)) u_low_add (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .advance     (advance),
    .in_valid    (guard_valid),
    .in_a        (guard_out_tag.center),
    .in_b        ({~half_extent[31], half_extent[30:0]}),
    .in_tag      (guard_out_tag.beat),
    .round_tag   (unused_low_round_tag),
    .round_mode  (ROUND_DOWN),
    .out_valid   (low_valid),
    .out_sum     (low),
    .out_tag     (bound_beat)
  );

  fp32_add #(.TAG_BITS(1)) u_high_add (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .advance     (advance),
    .in_valid    (guard_valid),
    .in_a        (guard_out_tag.center),
    .in_b        (half_extent),
    .in_tag      (guard_out_tag.bank),
    .round_tag   (unused_high_round_tag),
    .round_mode  (ROUND_UP),
    .out_valid   (high_valid),
    .out_sum     (high),
    .out_tag     (bound_bank)
  );

  // All-class conditions are a bound that is not finite, or lo_3 not above 0
  // and the near plane. The near-plane test of the w beat joins the x beat.
  logic [31:0] near_plane;
  logic        near_nan;
  logic        low_positive;
  logic        near_passed;
  logic        behind_near;
  logic        bound_all;

  assign near_plane = near[bound_bank];
  assign near_nan = (near_plane[30:23] == 8'hff) & (near_plane[22:0] != 23'd0);
  assign low_positive = ~low[31] & (low[30:23] != 8'd0);
  assign near_passed = ~near_nan & (near_plane[31] | (low[30:0] > near_plane[30:0]));

  always_comb begin
    bound_all = (low[30:23] == 8'hff) | (high[30:23] == 8'hff);
    if (bound_beat == 2'd1) begin
      bound_all = bound_all | behind_near;
    end
  end

  // hi_3 and the near-plane test wait one cycle
  logic        w_high_clk;
  logic [14:0] w_high_divisor;

  wdrr_clock_gate u_w_high_gate (
    .clk         (clk),
    .enable      ((bound_valid & (bound_beat == 2'd0) & advance) | rst),
    .test_enable (test_enable),
    .gated_clk   (w_high_clk)
  );

  always_ff @(posedge w_high_clk) begin
    w_high_divisor <= high[22:8];
    behind_near <= ~(low_positive & near_passed);
  end

  // reciprocals of lo_3 and hi_3, with each beat's bounds in the tag
  typedef struct packed {
    logic [1:0]  beat;
    logic        all_class;
    logic [31:0] first;
    logic [31:0] second;
  } divide_tag_t;

  divide_tag_t divide_in_tag;
  divide_tag_t divide_tag;
  logic        divide_valid;
  logic [16:0] quotient;
  logic [15:0] divisor;

  assign divide_in_tag.beat = bound_beat;
  assign divide_in_tag.all_class = bound_all;
  assign divide_in_tag.first = (bound_beat == 2'd0) ? {16'd0, low[30:23], high[30:23]} : low;
  assign divide_in_tag.second = high;
  assign divisor = {1'b1, (bound_beat == 2'd0) ? low[22:8] : w_high_divisor};

  reciprocal #(.TAG_BITS($bits(divide_tag_t))) u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .advance      (advance),
    .in_valid     (bound_valid),
    .in_divide    (bound_beat[1] == 1'b0),
    .in_divisor   (divisor),
    .in_tag       (divide_in_tag),
    .out_valid    (divide_valid),
    .out_quotient (quotient),
    .out_tag      (divide_tag)
  );

  // held per chunk for the edges: reciprocals, w exponents, x high and y bounds
  logic        hold_clk [4];
  logic [15:0] low_quotient;
  logic [15:0] high_quotient;
  logic        unused_quotient_top;
  logic [7:0]  low_w_exponent;
  logic [7:0]  high_w_exponent;
  logic        all_so_far;
  logic [31:0] x_high;
  logic [31:0] y_low;
  logic [31:0] y_high;
  logic [31:0] z_high;
  logic        z_seen;

  for (genvar b = 0; b < 4; b++) begin : g_hold_gate
    wdrr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((divide_valid & (divide_tag.beat == 2'(b)) & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (hold_clk[b])
    );
  end

  always_ff @(posedge hold_clk[0]) begin
    low_quotient <= quotient[15:0];
    low_w_exponent <= divide_tag.first[15:8];
    high_w_exponent <= divide_tag.first[7:0];
  end

  always_ff @(posedge hold_clk[1]) begin
    high_quotient <= quotient[15:0];
    x_high <= divide_tag.second;
  end

  always_ff @(posedge hold_clk[2]) begin
    y_low <= divide_tag.first;
    y_high <= divide_tag.second;
  end

  always_ff @(posedge hold_clk[3]) begin
    z_high <= divide_tag.second;
  end

  // all class over the w, x and y beats
  always_ff @(posedge clk) begin
    if (advance && divide_valid) begin
      if (divide_tag.beat == 2'd0) begin
        all_so_far <= divide_tag.all_class;
      end else if (divide_tag.beat != 2'd3) begin
        all_so_far <= all_so_far | divide_tag.all_class;
      end
    end
  end

  // The y high edge takes the slot after the z beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      z_seen <= 1'b0;
    end else if (advance) begin
      z_seen <= divide_valid & (divide_tag.beat == 2'd3);
    end
  end

  // edge choice: each bound is divided by the w bound that moves it outward
  typedef struct packed {
    logic [1:0]  edge_index;
    logic        all_class;
    logic [31:0] passenger;
  } edge_tag_t;

  logic        edge_valid;
  logic [31:0] edge_value;
  logic        edge_high;
  logic [15:0] edge_quotient;
  logic [7:0]  edge_w_exponent;
  edge_tag_t   edge_in_tag;
  logic [15:0] current_high_quotient;

  // hi_3's reciprocal leaves the divider with the x beat
  assign current_high_quotient = (divide_tag.beat == 2'd1) ? quotient[15:0] : high_quotient;

  // A reciprocal is 2^16 exactly or has bit 15 set, so bit 16 is held as ~bit 15.
  assign unused_quotient_top = quotient[16];

  always_comb begin
    edge_valid = z_seen | (divide_valid & (divide_tag.beat != 2'd0));
    edge_in_tag.all_class = all_so_far;
    edge_in_tag.passenger = 32'd0;
    if (z_seen) begin
      edge_value = y_high;
      edge_high = 1'b1;
      edge_in_tag.edge_index = 2'd3;
      edge_in_tag.passenger = z_high;
    end else begin
      edge_in_tag.edge_index = divide_tag.beat - 2'd1;
      case (divide_tag.beat)
        2'd1: begin
          edge_value = divide_tag.first;
          edge_high = 1'b0;
        end
        2'd2: begin
          edge_value = x_high;
          edge_high = 1'b1;
        end
        default: begin
          edge_value = y_low;
          edge_high = 1'b0;
          edge_in_tag.all_class = all_so_far | divide_tag.all_class;
          edge_in_tag.passenger = divide_tag.first;
        end
      endcase
    end

    // a low edge that is not negative, or a high edge that is, takes hi_3
    if (~(edge_high ^ edge_value[31])) begin
      edge_quotient = current_high_quotient;
      edge_w_exponent = high_w_exponent;
    end else begin
      edge_quotient = low_quotient;
      edge_w_exponent = low_w_exponent;
    end
  end

  logic      edge_out_valid;
  logic [3:0] edge_tile;
  logic      edge_inside;
  edge_tag_t edge_out_tag;

  screen_edge #(.TAG_BITS($bits(edge_tag_t))) u_edge (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .advance       (advance),
    .in_valid      (edge_valid),
    .in_value      (edge_value),
    .in_quotient   ({~edge_quotient[15], edge_quotient}),
    .in_w_exponent (edge_w_exponent),
    .in_high       (edge_high),
    .in_tag        (edge_in_tag),
    .out_valid     (edge_out_valid),
    .out_tile      (edge_tile),
    .out_inside    (edge_inside),
    .out_tag       (edge_out_tag)
  );

  // gather the box
  logic       gather_clk [3];
  logic [3:0] x_first;
  logic [3:0] x_last;
  logic [3:0] y_first;
  logic       x_first_inside;
  logic       x_last_inside;
  logic       y_first_inside;
  logic [31:0] z_low;
  logic       chunk_all;

  for (genvar i = 0; i < 3; i++) begin : g_gather_gate
    wdrr_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      ((edge_out_valid & (edge_out_tag.edge_index == 2'(i)) & advance) | rst),
      .test_enable (test_enable),
      .gated_clk   (gather_clk[i])
    );
  end

  always_ff @(posedge gather_clk[0]) begin
    x_first <= edge_tile;
    x_first_inside <= edge_inside;
  end

  always_ff @(posedge gather_clk[1]) begin
    x_last <= edge_tile;
    x_last_inside <= edge_inside;
  end

  always_ff @(posedge gather_clk[2]) begin
    y_first <= edge_tile;
    y_first_inside <= edge_inside;
    z_low <= edge_out_tag.passenger;
    chunk_all <= edge_out_tag.all_class;
  end

  // output register
  logic output_load;
  logic output_clk;

  assign output_load = edge_out_valid & (edge_out_tag.edge_index == 2'd3) & advance;
  assign info_pop = output_load;

  wdrr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | rst),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pj_valid <= 1'b0;
    end else if (output_load) begin
      pj_valid <= 1'b1;
    end else if (pj_ready) begin
      pj_valid <= 1'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    pj_seq <= info_seq[info_read];
    pj_bank <= info_bank[info_read];
    pj_all <= chunk_all;
    pj_z_lo <= z_low;
    pj_z_hi <= edge_out_tag.passenger;
    if (chunk_all) begin
      pj_visible <= 1'b1;
      pj_tiles <= '{y1: 4'd15, y0: 4'd0, x1: 4'd15, x0: 4'd0};
    end else begin
      pj_visible <= edge_inside & x_first_inside & x_last_inside & y_first_inside;
      pj_tiles <= '{y1: edge_tile, y0: y_first, x1: x_last, x0: x_first};
    end
  end

endmodule
