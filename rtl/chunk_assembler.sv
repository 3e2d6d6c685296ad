// Chunk assembler. For each chunk launched by the state tracker it writes an
// output header into every destination queue, then that queue's delta flits
// as its walk engine delivers them, and finally the chunk's draw flits, each
// written into every destination queue in the same cycle. Space is checked
// before each write, so a delta is only asked for when its queue has room.
// While the link is down queues 1 to 3 get nothing and the rest of a chunk
// for them is dropped.
module chunk_assembler
  import wdrr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         link_up,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [7:0]   ch_seq,
  input  logic [3:0]   ch_mask,
  input  logic         ch_all,
  input  tile_box_t    ch_tiles,
  input  logic [31:0]  ch_z_lo,
  input  logic [31:0]  ch_z_hi,
  input  logic [8:0]   ch_delta_count [4],
  input  logic [3:0]   ch_full,

  input  logic [3:0]   dl_valid,
  output logic [3:0]   dl_ready,
  input  logic [7:0]   dl_row [4],
  input  logic [3:0]   dl_mask [4],
  input  logic [127:0] dl_words [4],

  input  logic         dr_valid,
  output logic         dr_ready,
  input  logic [7:0]   dr_seq,
  input  logic [31:0]  dr_tag,
  input  logic [11:0]  dr_count,
  input  logic         dr_has_flit,
  input  logic         dr_last,
  input  logic [255:0] dr_flit,

  output logic [3:0]   q_write,
  output logic [255:0] q_write_data [4],
  output logic [3:0]   q_write_head,
  input  logic [6:0]   q_space [4]
);

  // chunk in progress
  logic        busy;
  logic [3:0]  mask;
  logic [3:0]  header_pending;
  logic [8:0]  deltas_left [4];
  logic [3:0]  deltas_done;
  logic [7:0]  chunk_seq;
  logic        chunk_all;
  tile_box_t   chunk_tiles;
  logic [31:0] chunk_z_lo;
  logic [31:0] chunk_z_hi;
  logic [3:0]  chunk_full;

  logic        launch;
  logic        finish;
  logic [3:0]  live;
  logic [3:0]  room;
  logic [3:0]  delta_phase;
  logic [3:0]  queue_done;
  logic        draw_phase;
  logic        draw_room;
  logic        draw_take;
  logic [3:0]  header_write;
  logic [3:0]  delta_write;
  logic [3:0]  draw_write;

  // The next chunk is taken in the cycle that the last draw entry leaves.
  assign launch = ch_valid & ch_ready;
  assign finish = draw_take & dr_last;
  assign ch_ready = ~busy | finish;

  // The link state is taken through a register. In the cycle the link falls
  // the remote queues are already flushed and drop any write, and from the
  // next cycle on the remote queues drop out of the chunk for good.
  logic link_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_seen <= 1'b0;
    end else begin
      link_seen <= link_up;
    end
  end

  assign live = mask & {{3{link_seen}}, 1'b1};

  for (genvar k = 0; k < 4; k++) begin : g_phase
    assign room[k] = q_space[k] != 7'd0;
    assign delta_phase[k] = live[k] & ~header_pending[k] & ~deltas_done[k];
    assign queue_done[k] = ~live[k] | (~header_pending[k] & deltas_done[k]);
    assign header_write[k] = busy & live[k] & header_pending[k] & dr_valid & room[k];
    assign dl_ready[k] = busy & delta_phase[k] & room[k];
    assign delta_write[k] = dl_valid[k] & dl_ready[k];
    assign draw_write[k] = draw_take & dr_has_flit & live[k];
  end

  // A draw flit waits until every live destination has room for it. An entry
  // without a flit (a chunk with no draws) is taken at once.
  assign draw_phase = busy & (&queue_done);
  assign draw_room = &(room | ~live);
  assign dr_ready = draw_phase & (draw_room | ~dr_has_flit);
  assign draw_take = dr_valid & dr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      mask <= '0;
      header_pending <= '0;
    end else if (launch) begin
      busy <= 1'b1;
      mask <= ch_mask;
      header_pending <= ch_mask;
    end else begin
      if (finish) begin
        busy <= 1'b0;
      end
      mask <= live;
      header_pending <= header_pending & ~header_write & live;
    end
  end

  // deltas_done keeps the zero test of deltas_left off the draw path
  for (genvar k = 0; k < 4; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        deltas_left[k] <= '0;
        deltas_done[k] <= 1'b1;
      end else if (launch) begin
        deltas_left[k] <= ch_mask[k] ? ch_delta_count[k] : 9'd0;
        deltas_done[k] <= ~ch_mask[k] | (ch_delta_count[k] == 9'd0);
      end else if (~live[k]) begin
        deltas_left[k] <= '0;
        deltas_done[k] <= 1'b1;
      end else if (delta_write[k]) begin
        deltas_left[k] <= deltas_left[k] - 9'd1;
        deltas_done[k] <= deltas_left[k] == 9'd1;
      end
    end
  end

  // Header fields of the chunk in progress. Once a chunk is in its draw phase
  // its headers are written, so the fields follow ch_* from then on and hold
  // what they had at the launch, which keeps the launch off their enables.
  logic fields_open;

  assign fields_open = ~busy | draw_phase;

  always_ff @(posedge clk) begin
    if (launch) begin
      chunk_seq <= ch_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (fields_open) begin
      chunk_all <= ch_all;
      chunk_tiles <= ch_tiles;
      chunk_z_lo <= ch_z_lo;
      chunk_z_hi <= ch_z_hi;
      chunk_full <= ch_full;
    end
  end

  // Write data is selected by phase, which comes from flops. Each queue is in
  // one phase at a time, and the data is ignored in cycles without a write.
  for (genvar k = 0; k < 4; k++) begin : g_write
    logic [255:0] header;
    logic [255:0] delta;

    assign header = out_header(chunk_full[k], chunk_all, chunk_seq, deltas_left[k], dr_count, dr_tag, chunk_tiles, chunk_z_lo, chunk_z_hi);
    assign delta = delta_flit(dl_row[k], dl_mask[k], dl_words[k]);

    assign q_write[k] = header_write[k] | delta_write[k] | draw_write[k];
    assign q_write_head[k] = header_write[k];
    assign q_write_data[k] = ({256{header_pending[k]}} & header) | ({256{delta_phase[k]}} & delta) | ({256{draw_phase}} & dr_flit);
  end

endmodule
