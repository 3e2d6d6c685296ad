// Ownership test: the destination mask of a projected box is the set of dies
// that own at least one supertile of its rectangle, in queue numbering. The
// first stage finds, for each supertile row, the dies that own a tile in the
// column range, and the second keeps the rows in range and rotates the mask
// by die_id. Each stage moves on when the next one is free or moving on.
module owner_test (
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          die_id,

  input  logic [511:0]        owner_map,

  input  logic                pj_valid,
  output logic                pj_ready,
  input  logic [7:0]          pj_seq,
  input  logic                pj_bank,
  input  logic                pj_all,
  input  logic                pj_visible,
  input  wdrr_pkg::tile_box_t pj_tiles,
  input  logic [31:0]         pj_z_lo,
  input  logic [31:0]         pj_z_hi,

  output logic                own_valid,
  input  logic                own_ready,
  output logic [7:0]          own_seq,
  output logic                own_bank,
  output logic [3:0]          own_mask,
  output logic                own_all,
  output wdrr_pkg::tile_box_t own_tiles,
  output logic [31:0]         own_z_lo,
  output logic [31:0]         own_z_hi
);

  // stage moves
  logic       accept;
  logic       row_valid;
  logic       row_move;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  assign accept = pj_valid & pj_ready;
  assign row_move = row_valid & (~own_valid | own_ready);
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, own_valid & own_ready};

  // With fewer than two boxes held, the first stage is free or moving on.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 2'd0;
      pj_ready <= 1'b0;
      row_valid <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      pj_ready <= occupancy_next < 2'd2;
      if (accept) begin
        row_valid <= 1'b1;
      end else if (row_move) begin
        row_valid <= 1'b0;
      end
      if (row_move) begin
        own_valid <= 1'b1;
      end else if (own_ready) begin
        own_valid <= 1'b0;
      end
    end
  end

  // per supertile row: the dies owning a tile in the column range
  logic [15:0]      column_in_range;
  logic [15:0]      row_in_range;
  logic [15:0][3:0] row_owners;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      column_in_range[t] = (4'(t) >= pj_tiles.x0) && (4'(t) <= pj_tiles.x1);
      row_in_range[t] = (4'(t) >= pj_tiles.y0) && (4'(t) <= pj_tiles.y1);
    end
    for (int ty = 0; ty < 16; ty++) begin
      row_owners[ty] = 4'd0;
      for (int tx = 0; tx < 16; tx++) begin
        for (int d = 0; d < 4; d++) begin
          if (column_in_range[tx] && (owner_map[2*(16*ty + tx) +: 2] == 2'(d))) begin
            row_owners[ty][d] = 1'b1;
          end
        end
      end
    end
  end

  logic [15:0][3:0]    stage_row_owners;
  logic [15:0]         stage_rows;
  logic [7:0]          stage_seq;
  logic                stage_bank;
  logic                stage_all;
  logic                stage_visible;
  wdrr_pkg::tile_box_t stage_tiles;
  logic [31:0]         stage_z_lo;
  logic [31:0]         stage_z_hi;

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_row_owners <= row_owners;
      stage_rows <= row_in_range;
      stage_seq <= pj_seq;
      stage_bank <= pj_bank;
      stage_all <= pj_all;
      stage_visible <= pj_visible;
      stage_tiles <= pj_tiles;
      stage_z_lo <= pj_z_lo;
      stage_z_hi <= pj_z_hi;
    end
  end

  // dies owning a tile of the rectangle, then queue numbering
  logic [3:0] die_owners;
  logic [3:0] queue_owners;

  always_comb begin
    die_owners = 4'd0;
    for (int ty = 0; ty < 16; ty++) begin
      if (stage_rows[ty]) begin
        die_owners = die_owners | stage_row_owners[ty];
      end
    end
    for (int k = 0; k < 4; k++) begin
      queue_owners[k] = die_owners[2'(k) + die_id];
    end
  end

  always_ff @(posedge clk) begin
    if (row_move) begin
      own_seq <= stage_seq;
      own_bank <= stage_bank;
      own_all <= stage_all;
      own_tiles <= stage_tiles;
      own_z_lo <= stage_z_lo;
      own_z_hi <= stage_z_hi;
      if (stage_all) begin
        own_mask <= 4'b1111;
      end else if (stage_visible) begin
        own_mask <= queue_owners;
      end else begin
        own_mask <= 4'b0000;
      end
    end
  end

endmodule
