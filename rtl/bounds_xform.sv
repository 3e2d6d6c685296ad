// Bounds transform: the box center goes through the 4x4 matrix and the
// extents through its absolute value, as eight rows of three dependent
// multiply-adds per chunk. The lanes form a ring in which a row's next step
// enters the next lane just as its previous sum leaves the adder, so sums are
// forwarded without storage. Lanes that no continuing row claims start rows
// of the oldest chunks, at most ceil(LANES / 3) a cycle, which spreads out the
// finished chunks. Rows are gathered per chunk and leave in chunk order, and
// the lanes freeze only while a finished row finds its gathering entry still
// held by an older chunk.
module bounds_xform
  import wdrr_pkg::*;
#(
  parameter int LANES_USED = LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [191:0] bnd_data,
  input  logic         bnd_bank,
  input  logic [7:0]   bnd_seq,

  input  logic [31:0]  matrix [2][16],

  output logic         xf_valid,
  input  logic         xf_ready,
  output logic [7:0]   xf_seq,
  output logic         xf_bank,
  output logic [31:0]  xf_center [4],
  output logic [31:0]  xf_extent [4],
  output logic [7:0]   xf_exponent [4]
);

  localparam int STARTS = (LANES_USED + 2) / 3;
  localparam int SLOTS = 4;
  localparam int ENTRIES = 2;
  localparam int CHUNKS = 8;

  // A row is one of four center rows (0 to 3) or four extent rows (4 to 7).
  typedef struct packed {
    logic [2:0] chunk;
    logic [2:0] row;
    logic [1:0] step;
  } lane_tag_t;

  // chunk counters
  logic [2:0] alloc_chunk;
  logic [2:0] issue_chunk;
  logic [2:0] issue_row;
  logic [2:0] output_chunk;
  logic [3:0] in_flight;
  logic       advance;
  logic       stall;

  // lane connections
  logic            lane_in_valid [LANES_USED];
  logic [31:0]     lane_in_a [LANES_USED];
  logic [31:0]     lane_in_b [LANES_USED];
  lane_tag_t       lane_in_tag [LANES_USED];
  logic            lane_tap_valid [LANES_USED];
  lane_tag_t       lane_tap_tag [LANES_USED];
  lane_tag_t       lane_sum_round_tag [LANES_USED];
  logic            lane_fetch_first [LANES_USED];
  logic [31:0]     lane_fetch_acc [LANES_USED];
  logic            lane_out_valid [LANES_USED];
  logic [31:0]     lane_out_sum [LANES_USED];
  logic [7:0]      lane_out_exponent [LANES_USED];
  lane_tag_t       lane_out_tag [LANES_USED];

  // chunk slots, holding the box until its last row has taken its operands
  logic [SLOTS-1:0] slot_busy;
  logic             slot_bank [SLOTS];
  logic [31:0]      slot_center [SLOTS][3];
  logic [31:0]      slot_extent [SLOTS][3];
  logic             alloc;
  logic [SLOTS-1:0] alloc_mask;
  logic [SLOTS-1:0] free_mask;

  assign alloc = bnd_valid & bnd_ready;

  always_comb begin
    alloc_mask = '0;
    alloc_mask[alloc_chunk[1:0]] = alloc;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic         bank;
    logic [191:0] box;

    wdrr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (alloc_mask[s] | rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank <= bnd_bank;
      box <= bnd_data;
    end

    assign slot_bank[s] = bank;

    for (genvar j = 0; j < 3; j++) begin : g_axis
      assign slot_center[s][j] = box[32*j +: 32];
      assign slot_extent[s][j] = box[96 + 32*j +: 32];
    end
  end

  // sequence number and bank of each chunk until it leaves
  logic [7:0] info_seq [CHUNKS];
  logic       info_bank [CHUNKS];

  always_ff @(posedge clk) begin
    if (alloc) begin
      info_seq[alloc_chunk] <= bnd_seq;
      info_bank[alloc_chunk] <= bnd_bank;
    end
  end

  // row choice per lane: continue the row of the previous lane, or start one
  logic [2:0] pending;
  logic       candidate_ok [STARTS];
  lane_tag_t  candidate_tag [STARTS];
  logic       next_valid [LANES_USED];
  lane_tag_t  next_tag [LANES_USED];
  logic [2:0] starts_taken;
  logic [3:0] issue_position;

  assign pending = alloc_chunk - issue_chunk;

  always_comb begin
    for (int k = 0; k < STARTS; k++) begin
      logic [3:0] position;
      position = {1'b0, issue_row} + 4'(k);
      candidate_ok[k] = {1'b0, pending} > {3'd0, position[3]};
      candidate_tag[k].chunk = issue_chunk + {2'd0, position[3]};
      candidate_tag[k].row = position[2:0];
      candidate_tag[k].step = 2'd0;
    end
  end

  // The previous lane's operation one cycle before its product finishes its
  // sum exactly when an operation chosen now reaches its adder.
  logic      previous_valid [LANES_USED];
  lane_tag_t previous_tag [LANES_USED];

  for (genvar l = 0; l < LANES_USED; l++) begin : g_previous
    assign previous_valid[l] = lane_tap_valid[(l + LANES_USED - 1) % LANES_USED];
    assign previous_tag[l] = lane_tap_tag[(l + LANES_USED - 1) % LANES_USED];
  end

  always_comb begin
    starts_taken = 3'd0;
    for (int l = 0; l < LANES_USED; l++) begin
      next_valid[l] = 1'b0;
      next_tag[l] = previous_tag[l];
      next_tag[l].step = previous_tag[l].step + 2'd1;
      if (previous_valid[l] && (previous_tag[l].step != 2'd2)) begin
        next_valid[l] = 1'b1;
      end else begin
        for (int k = 0; k < STARTS; k++) begin
          if ((int'(starts_taken) == k) && candidate_ok[k] && !next_valid[l]) begin
            next_valid[l] = 1'b1;
            next_tag[l] = candidate_tag[k];
          end
        end
        if (next_valid[l]) begin
          starts_taken = starts_taken + 3'd1;
        end
      end
    end
  end

  assign issue_position = {1'b0, issue_row} + {1'b0, starts_taken};

  // decision registers, one operation per lane per cycle
  logic      decision_valid [LANES_USED];
  lane_tag_t decision_tag [LANES_USED];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES_USED; l++) begin
      if (rst) begin
        decision_valid[l] <= 1'b0;
      end else if (advance) begin
        decision_valid[l] <= next_valid[l];
      end
      if (advance) begin
        decision_tag[l] <= next_tag[l];
      end
    end
  end

  // operand fetch for the decided operations
  always_comb begin
    for (int l = 0; l < LANES_USED; l++) begin
      logic [1:0]  slot;
      logic [3:0]  coefficient;
      logic        extent_row;
      logic [31:0] a_raw;
      logic [31:0] b_raw;
      slot = decision_tag[l].chunk[1:0];
      coefficient = {decision_tag[l].row[1:0], decision_tag[l].step};
      extent_row = decision_tag[l].row[2];
      a_raw = matrix[slot_bank[slot]][coefficient];
      // step counts 0 to 2, so the third operand also serves the unused code
      case (decision_tag[l].step)
        2'd0: b_raw = extent_row ? slot_extent[slot][0] : slot_center[slot][0];
        2'd1: b_raw = extent_row ? slot_extent[slot][1] : slot_center[slot][1];
        default: b_raw = extent_row ? slot_extent[slot][2] : slot_center[slot][2];
      endcase
      lane_in_valid[l] = decision_valid[l];
      lane_in_a[l] = {a_raw[31] & ~extent_row, a_raw[30:0]};
      lane_in_b[l] = {b_raw[31] & ~extent_row, b_raw[30:0]};
      lane_in_tag[l] = decision_tag[l];
    end
  end

  // A slot is free once row 7 has taken its last operands.
  always_comb begin
    free_mask = '0;
    for (int l = 0; l < LANES_USED; l++) begin
      if (advance && decision_valid[l] && (decision_tag[l].row == 3'd7) && (decision_tag[l].step == 2'd2)) begin
        free_mask[decision_tag[l].chunk[1:0]] = 1'b1;
      end
    end
  end

  // accumulator for a row's first step: the translation column or zero
  always_comb begin
    for (int l = 0; l < LANES_USED; l++) begin
      logic [1:0] slot;
      slot = lane_tap_tag[l].chunk[1:0];
      lane_fetch_first[l] = lane_tap_tag[l].step == 2'd0;
      lane_fetch_acc[l] = lane_tap_tag[l].row[2] ? 32'd0 : matrix[slot_bank[slot]][{lane_tap_tag[l].row[1:0], 2'd3}];
    end
  end

  // lanes, with extent rows rounded up and center rows to nearest even
  for (genvar l = 0; l < LANES_USED; l++) begin : g_lane
    localparam int PREVIOUS = (l + LANES_USED - 1) % LANES_USED;

    fp32_multiply_add #(.TAG_BITS($bits(lane_tag_t))) u_lane (
      .clk              (clk),
      .rst              (rst),
      .test_enable      (test_enable),
      .advance          (advance),
      .in_valid         (lane_in_valid[l]),
      .in_a             (lane_in_a[l]),
      .in_b             (lane_in_b[l]),
      .in_tag           (lane_in_tag[l]),
      .tap_valid        (lane_tap_valid[l]),
      .tap_tag          (lane_tap_tag[l]),
      .tap_round_up     (lane_tap_tag[l].row[2]),
      .fetch_first      (lane_fetch_first[l]),
      .fetch_acc        (lane_fetch_acc[l]),
      .sum_round_tag    (lane_sum_round_tag[l]),
      .sum_round_up     (lane_sum_round_tag[l].row[2]),
      .forward_sum      (lane_out_sum[PREVIOUS]),
      .forward_exponent (lane_out_exponent[PREVIOUS]),
      .out_valid        (lane_out_valid[l]),
      .out_sum          (lane_out_sum[l]),
      .out_exponent     (lane_out_exponent[l]),
      .out_tag          (lane_out_tag[l])
    );
  end

  // Rows finish here. The lanes freeze while a finished row's gathering entry
  // still holds an older chunk.
  logic [LANES_USED-1:0] row_done;
  logic [LANES_USED-1:0] row_blocked;

  always_comb begin
    for (int l = 0; l < LANES_USED; l++) begin
      logic [2:0] distance;
      distance = lane_out_tag[l].chunk - output_chunk;
      row_done[l] = lane_out_valid[l] & (lane_out_tag[l].step == 2'd2);
      row_blocked[l] = row_done[l] & (distance >= 3'(ENTRIES));
    end
  end

  assign stall = |row_blocked;
  assign advance = ~stall;

  // gathering entries
  logic [31:0] entry_center [ENTRIES][4];
  logic [31:0] entry_extent [ENTRIES][4];
  logic [7:0]  entry_exponent [ENTRIES][4];
  logic        entry_done [ENTRIES][8];
  logic        entry_full [ENTRIES];
  logic        pop;

  assign pop = xf_valid & xf_ready;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic        write;
      logic [31:0] write_sum;
      logic [31:0] sum;
      logic        row_clk;

      always_comb begin
        write = 1'b0;
        write_sum = lane_out_sum[0];
        for (int l = 0; l < LANES_USED; l++) begin
          if (row_done[l] && (lane_out_tag[l].chunk[0] == 1'(e)) && (lane_out_tag[l].row == 3'(r))) begin
            write = advance;
            write_sum = lane_out_sum[l];
          end
        end
      end

      wdrr_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        sum <= write_sum;
      end

      // a center row also keeps E, the largest exponent met along the row
      if (r < 4) begin : g_center
        logic [7:0] write_exponent;
        logic [7:0] exponent;

        always_comb begin
          write_exponent = lane_out_exponent[0];
          for (int l = 0; l < LANES_USED; l++) begin
            if (row_done[l] && (lane_out_tag[l].chunk[0] == 1'(e)) && (lane_out_tag[l].row == 3'(r))) begin
              write_exponent = lane_out_exponent[l];
            end
          end
        end

        always_ff @(posedge row_clk) begin
          exponent <= (write_exponent > write_sum[30:23]) ? write_exponent : write_sum[30:23];
        end

        assign entry_center[e][r] = sum;
        assign entry_exponent[e][r] = exponent;
      end else begin : g_extent
        assign entry_extent[e][r-4] = sum;
      end

      logic done;

      always_ff @(posedge clk) begin
        if (rst) begin
          done <= 1'b0;
        end else if (write) begin
          done <= 1'b1;
        end else if (pop && (output_chunk[0] == 1'(e))) begin
          done <= 1'b0;
        end
      end

      assign entry_done[e][r] = done;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_full[e] = 1'b1;
      for (int r = 0; r < 8; r++) begin
        entry_full[e] = entry_full[e] & entry_done[e][r];
      end
    end
  end

  // output, in chunk order
  assign xf_valid = entry_full[output_chunk[0]];
  assign xf_seq = info_seq[output_chunk];
  assign xf_bank = info_bank[output_chunk];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      xf_center[r] = entry_center[output_chunk[0]][r];
      xf_extent[r] = entry_extent[output_chunk[0]][r];
      xf_exponent[r] = entry_exponent[output_chunk[0]][r];
    end
  end

  // counters and slot state
  logic [SLOTS-1:0] slot_busy_next;
  logic [2:0]       alloc_chunk_next;
  logic [3:0]       in_flight_next;

  assign slot_busy_next = (slot_busy & ~free_mask) | alloc_mask;
  assign alloc_chunk_next = alloc_chunk + {2'd0, alloc};
  assign in_flight_next = in_flight + {3'd0, alloc} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_chunk <= 3'd0;
      issue_chunk <= 3'd0;
      issue_row <= 3'd0;
      output_chunk <= 3'd0;
      in_flight <= 4'd0;
      slot_busy <= '0;
      bnd_ready <= 1'b0;
    end else begin
      alloc_chunk <= alloc_chunk_next;
      in_flight <= in_flight_next;
      slot_busy <= slot_busy_next;
      bnd_ready <= ~slot_busy_next[alloc_chunk_next[1:0]] & (in_flight_next < 4'(CHUNKS));
      if (advance) begin
        issue_row <= issue_position[2:0];
        issue_chunk <= issue_chunk + {2'd0, issue_position[3]};
      end
      if (pop) begin
        output_chunk <= output_chunk + 3'd1;
      end
    end
  end

endmodule
