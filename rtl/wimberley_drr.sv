// Wimberley-DRR draw-command redistribution router. Chunks enter on the cmd
// port, are transformed to a screen box and a destination mask, pick up the
// state deltas that each destination still needs, and leave through four
// per-die queues to the local port or across the d2d clock crossing.
module wimberley_drr
  import wdrr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [1:0]             die_id,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [255:0]           cmd_data,

  output logic                   loc_valid,
  input  logic                   loc_ready,
  output logic [255:0]           loc_data,
  input  logic                   loc_token,

  input  logic                   d2d_clk,
  input  logic                   d2d_rst_n,
  output logic                   d2d_link_up,
  output logic                   d2d_valid,
  output logic [1:0]             d2d_dest,
  output logic [255:0]           d2d_data,
  input  logic [3:0]             d2d_credit,
  input  logic [3:0]             d2d_token,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clock roots
  logic clk_core;
  logic clk_d2d;

  wdrr_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (clk_core)
  );

  wdrr_clock_mux u_d2d_clock_mux (
    .functional_clk (d2d_clk),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (clk_d2d)
  );

  // reset synchronizers, one per pin in each domain
  logic core_rst_n_core;
  logic d2d_rst_n_core;
  logic core_rst_n_d2d;
  logic d2d_rst_n_d2d;

  wdrr_sync u_core_reset_sync (
    .clk      (clk_core),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_core)
  );

  wdrr_sync u_d2d_reset_core_sync (
    .clk      (clk_core),
    .async_in (d2d_rst_n),
    .sync_out (d2d_rst_n_core)
  );

  wdrr_sync u_core_reset_d2d_sync (
    .clk      (clk_d2d),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_d2d)
  );

  wdrr_sync u_d2d_reset_sync (
    .clk      (clk_d2d),
    .async_in (d2d_rst_n),
    .sync_out (d2d_rst_n_d2d)
  );

  // Synchronized resets are held off in scan mode so that shift is not
  // disturbed by the reset pins.
  logic core_reset;
  logic d2d_reset;
  logic core_reset_seen_d2d;
  logic d2d_reset_seen_core;

  assign core_reset = ~core_rst_n_core & ~scan_mode;
  assign d2d_reset = ~d2d_rst_n_d2d & ~scan_mode;
  assign core_reset_seen_d2d = ~core_rst_n_d2d & ~scan_mode;
  assign d2d_reset_seen_core = ~d2d_rst_n_core & ~scan_mode;

  // ingress to transform
  logic         bnd_valid;
  logic         bnd_ready;
  logic [191:0] bnd_data;
  logic         bnd_bank;
  logic [7:0]   bnd_seq;

  // configuration writes
  logic         cfg_matrix_write;
  logic         cfg_matrix_bank;
  logic         cfg_matrix_half;
  logic [255:0] cfg_matrix_data;
  logic [31:0]  cfg_near;
  logic         cfg_map_write;
  logic         cfg_map_half;
  logic [255:0] cfg_map_data;

  // configuration as held, two banks of 16 coefficients and a near plane
  logic [31:0]  matrix [2][16];
  logic [31:0]  near [2];
  logic [511:0] owner_map;

  // ownership result
  logic         own_valid;
  logic         own_ready;
  logic [7:0]   own_seq;
  logic         own_bank;
  logic [3:0]   own_mask;
  logic         own_all;
  tile_box_t    own_tiles;
  logic [31:0]  own_z_lo;
  logic [31:0]  own_z_hi;

  // state writes, in stream order, one entry per flit or per empty chunk
  logic         st_valid;
  logic         st_ready;
  logic [7:0]   st_seq;
  logic         st_has_flit;
  logic         st_last;
  logic [7:0]   st_row;
  logic [3:0]   st_mask;
  logic [127:0] st_words;

  // draw flits, in stream order, one entry per flit or per empty chunk
  logic         dr_valid;
  logic         dr_ready;
  logic [7:0]   dr_seq;
  logic [31:0]  dr_tag;
  logic [11:0]  dr_count;
  logic         dr_has_flit;
  logic         dr_last;
  logic [255:0] dr_flit;

  // chunk launch, where the mask is final and each walk's length is known
  logic         ch_valid;
  logic         ch_ready;
  logic [7:0]   ch_seq;
  logic [3:0]   ch_mask;
  logic         ch_all;
  tile_box_t    ch_tiles;
  logic [31:0]  ch_z_lo;
  logic [31:0]  ch_z_hi;
  logic [8:0]   ch_delta_count [4];
  logic [3:0]   ch_full;

  // delta streams, one per queue
  logic [3:0]   dl_valid;
  logic [3:0]   dl_ready;
  logic [7:0]   dl_row [4];
  logic [3:0]   dl_mask [4];
  logic [127:0] dl_words [4];

  // queue write and read sides
  logic [3:0]   q_write;
  logic [255:0] q_write_data [4];
  logic [3:0]   q_write_head;
  logic [6:0]   q_space [4];
  logic [3:0]   q_flush;
  logic [3:0]   q_read_valid;
  logic [3:0]   q_read_ready;
  logic [255:0] q_read_data [4];
  logic [3:0]   q_read_head;

  // link state in the core domain
  logic         link_up_core;
  logic         link_drop_core;
  logic         init_done;
  logic [7:0]   oldest_seq;

  // issue to window and crossing
  logic         loc_head_offered;
  logic [7:0]   loc_head_seq;
  logic         rem_head_issue;
  logic [1:0]   rem_head_queue;
  logic [7:0]   rem_head_seq;
  logic         fifo_push;
  logic         fifo_full;
  logic [1:0]   fifo_dest;
  logic [255:0] fifo_data;
  logic [1:0]   credit_return [3];
  logic [1:0]   token_return [3];

  logic         cmd_ready_reg;
  logic         loc_valid_reg;
  logic         d2d_valid_reg;

  cmd_ingress u_ingress (
    .clk              (clk_core),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready_reg),
    .cmd_data         (cmd_data),
    .init_done        (init_done),
    .link_up          (link_up_core),
    .d2d_in_reset     (d2d_reset_seen_core),
    .oldest_seq       (oldest_seq),
    .cfg_matrix_write (cfg_matrix_write),
    .cfg_matrix_bank  (cfg_matrix_bank),
    .cfg_matrix_half  (cfg_matrix_half),
    .cfg_matrix_data  (cfg_matrix_data),
    .cfg_near         (cfg_near),
    .cfg_map_write    (cfg_map_write),
    .cfg_map_half     (cfg_map_half),
    .cfg_map_data     (cfg_map_data),
    .own_done         (own_valid & own_ready),
    .own_bank         (own_bank),
    .bnd_valid        (bnd_valid),
    .bnd_ready        (bnd_ready),
    .bnd_data         (bnd_data),
    .bnd_bank         (bnd_bank),
    .bnd_seq          (bnd_seq),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_seq           (st_seq),
    .st_has_flit      (st_has_flit),
    .st_last          (st_last),
    .st_row           (st_row),
    .st_mask          (st_mask),
    .st_words         (st_words),
    .dr_valid         (dr_valid),
    .dr_ready         (dr_ready),
    .dr_seq           (dr_seq),
    .dr_tag           (dr_tag),
    .dr_count         (dr_count),
    .dr_has_flit      (dr_has_flit),
    .dr_last          (dr_last),
    .dr_flit          (dr_flit)
  );

  config_regs u_config (
    .clk              (clk_core),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .cfg_matrix_write (cfg_matrix_write),
    .cfg_matrix_bank  (cfg_matrix_bank),
    .cfg_matrix_half  (cfg_matrix_half),
    .cfg_matrix_data  (cfg_matrix_data),
    .cfg_near         (cfg_near),
    .cfg_map_write    (cfg_map_write),
    .cfg_map_half     (cfg_map_half),
    .cfg_map_data     (cfg_map_data),
    .matrix           (matrix),
    .near             (near),
    .owner_map        (owner_map)
  );

  // transform results
  logic         xf_valid;
  logic         xf_ready;
  logic [7:0]   xf_seq;
  logic         xf_bank;
  logic [31:0]  xf_center [4];
  logic [31:0]  xf_extent [4];
  logic [7:0]   xf_exponent [4];

  bounds_xform u_xform (
    .clk         (clk_core),
    .rst         (core_reset),
    .test_enable (scan_en),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (bnd_ready),
    .bnd_data    (bnd_data),
    .bnd_bank    (bnd_bank),
    .bnd_seq     (bnd_seq),
    .matrix      (matrix),
    .xf_valid    (xf_valid),
    .xf_ready    (xf_ready),
    .xf_seq      (xf_seq),
    .xf_bank     (xf_bank),
    .xf_center   (xf_center),
    .xf_extent   (xf_extent),
    .xf_exponent (xf_exponent)
  );

  // projected box
  logic         pj_valid;
  logic         pj_ready;
  logic [7:0]   pj_seq;
  logic         pj_bank;
  logic         pj_all;
  logic         pj_visible;
  tile_box_t    pj_tiles;
  logic [31:0]  pj_z_lo;
  logic [31:0]  pj_z_hi;

  screen_project u_project (
    .clk         (clk_core),
    .rst         (core_reset),
    .test_enable (scan_en),
    .xf_valid    (xf_valid),
    .xf_ready    (xf_ready),
    .xf_seq      (xf_seq),
    .xf_bank     (xf_bank),
    .xf_center   (xf_center),
    .xf_extent   (xf_extent),
    .xf_exponent (xf_exponent),
    .near        (near),
    .pj_valid    (pj_valid),
    .pj_ready    (pj_ready),
    .pj_seq      (pj_seq),
    .pj_bank     (pj_bank),
    .pj_all      (pj_all),
    .pj_visible  (pj_visible),
    .pj_tiles    (pj_tiles),
    .pj_z_lo     (pj_z_lo),
    .pj_z_hi     (pj_z_hi)
  );

  owner_test u_owner (
    .clk        (clk_core),
    .rst        (core_reset),
    .die_id     (die_id),
    .owner_map  (owner_map),
    .pj_valid   (pj_valid),
    .pj_ready   (pj_ready),
    .pj_seq     (pj_seq),
    .pj_bank    (pj_bank),
    .pj_all     (pj_all),
    .pj_visible (pj_visible),
    .pj_tiles   (pj_tiles),
    .pj_z_lo    (pj_z_lo),
    .pj_z_hi    (pj_z_hi),
    .own_valid  (own_valid),
    .own_ready  (own_ready),
    .own_seq    (own_seq),
    .own_bank   (own_bank),
    .own_mask   (own_mask),
    .own_all    (own_all),
    .own_tiles  (own_tiles),
    .own_z_lo   (own_z_lo),
    .own_z_hi   (own_z_hi)
  );

  state_tracker u_tracker (
    .clk              (clk_core),
    .rst              (core_reset),
    .test_enable      (scan_en),
    .init_done        (init_done),
    .link_up          (link_up_core),
    .link_drop        (link_drop_core),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_seq           (st_seq),
    .st_has_flit      (st_has_flit),
    .st_last          (st_last),
    .st_row           (st_row),
    .st_mask          (st_mask),
    .st_words         (st_words),
    .own_valid        (own_valid),
    .own_ready        (own_ready),
    .own_seq          (own_seq),
    .own_mask         (own_mask),
    .own_all          (own_all),
    .own_tiles        (own_tiles),
    .own_z_lo         (own_z_lo),
    .own_z_hi         (own_z_hi),
    .ch_valid         (ch_valid),
    .ch_ready         (ch_ready),
    .ch_seq           (ch_seq),
    .ch_mask          (ch_mask),
    .ch_all           (ch_all),
    .ch_tiles         (ch_tiles),
    .ch_z_lo          (ch_z_lo),
    .ch_z_hi          (ch_z_hi),
    .ch_delta_count   (ch_delta_count),
    .ch_full          (ch_full),
    .dl_valid         (dl_valid),
    .dl_ready         (dl_ready),
    .dl_row           (dl_row),
    .dl_mask          (dl_mask),
    .dl_words         (dl_words)
  );

  chunk_assembler u_assembler (
    .clk            (clk_core),
    .rst            (core_reset),
    .link_up        (link_up_core),
    .ch_valid       (ch_valid),
    .ch_ready       (ch_ready),
    .ch_seq         (ch_seq),
    .ch_mask        (ch_mask),
    .ch_all         (ch_all),
    .ch_tiles       (ch_tiles),
    .ch_z_lo        (ch_z_lo),
    .ch_z_hi        (ch_z_hi),
    .ch_delta_count (ch_delta_count),
    .ch_full        (ch_full),
    .dl_valid       (dl_valid),
    .dl_ready       (dl_ready),
    .dl_row         (dl_row),
    .dl_mask        (dl_mask),
    .dl_words       (dl_words),
    .dr_valid       (dr_valid),
    .dr_ready       (dr_ready),
    .dr_seq         (dr_seq),
    .dr_tag         (dr_tag),
    .dr_count       (dr_count),
    .dr_has_flit    (dr_has_flit),
    .dr_last        (dr_last),
    .dr_flit        (dr_flit),
    .q_write        (q_write),
    .q_write_data   (q_write_data),
    .q_write_head   (q_write_head),
    .q_space        (q_space)
  );

  // Remote queues are held empty while the link is down.
  assign q_flush[0] = 1'b0;
  assign q_flush[3:1] = {3{~link_up_core}};

  out_queue u_outq0 (
    .clk         (clk_core),
    .rst         (core_reset),
    .flush       (q_flush[0]),
    .write       (q_write[0]),
    .write_data  (q_write_data[0]),
    .write_head  (q_write_head[0]),
    .space       (q_space[0]),
    .read_valid  (q_read_valid[0]),
    .read_ready  (q_read_ready[0]),
    .read_data   (q_read_data[0]),
    .read_head   (q_read_head[0])
  );

  out_queue u_outq1 (
    .clk         (clk_core),
    .rst         (core_reset),
    .flush       (q_flush[1]),
    .write       (q_write[1]),
    .write_data  (q_write_data[1]),
    .write_head  (q_write_head[1]),
    .space       (q_space[1]),
    .read_valid  (q_read_valid[1]),
    .read_ready  (q_read_ready[1]),
    .read_data   (q_read_data[1]),
    .read_head   (q_read_head[1])
  );

  out_queue u_outq2 (
    .clk         (clk_core),
    .rst         (core_reset),
    .flush       (q_flush[2]),
    .write       (q_write[2]),
    .write_data  (q_write_data[2]),
    .write_head  (q_write_head[2]),
    .space       (q_space[2]),
    .read_valid  (q_read_valid[2]),
    .read_ready  (q_read_ready[2]),
    .read_data   (q_read_data[2]),
    .read_head   (q_read_head[2])
  );

  out_queue u_outq3 (
    .clk         (clk_core),
    .rst         (core_reset),
    .flush       (q_flush[3]),
    .write       (q_write[3]),
    .write_data  (q_write_data[3]),
    .write_head  (q_write_head[3]),
    .space       (q_space[3]),
    .read_valid  (q_read_valid[3]),
    .read_ready  (q_read_ready[3]),
    .read_data   (q_read_data[3]),
    .read_head   (q_read_head[3])
  );

  issue_ctrl u_issue (
    .clk              (clk_core),
    .rst              (core_reset),
    .die_id           (die_id),
    .link_up          (link_up_core),
    .oldest_seq       (oldest_seq),
    .q_read_valid     (q_read_valid),
    .q_read_ready     (q_read_ready),
    .q_read_data      (q_read_data),
    .q_read_head      (q_read_head),
    .loc_valid        (loc_valid_reg),
    .loc_ready        (loc_ready),
    .loc_data         (loc_data),
    .credit_return    (credit_return),
    .fifo_full        (fifo_full),
    .fifo_push        (fifo_push),
    .fifo_dest        (fifo_dest),
    .fifo_data        (fifo_data),
    .loc_head_offered (loc_head_offered),
    .loc_head_seq     (loc_head_seq),
    .rem_head_issue   (rem_head_issue),
    .rem_head_queue   (rem_head_queue),
    .rem_head_seq     (rem_head_seq)
  );

  retire_window u_retire (
    .clk              (clk_core),
    .rst              (core_reset),
    .link_up          (link_up_core),
    .alloc_valid      (ch_valid & ch_ready),
    .alloc_seq        (ch_seq),
    .alloc_mask       (ch_mask),
    .loc_ready        (loc_ready),
    .loc_head_offered (loc_head_offered),
    .loc_head_seq     (loc_head_seq),
    .rem_head_issue   (rem_head_issue),
    .rem_head_queue   (rem_head_queue),
    .rem_head_seq     (rem_head_seq),
    .loc_token        (loc_token),
    .token_return     (token_return),
    .oldest_seq       (oldest_seq)
  );

  d2d_link u_link (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .d2d_reset_seen_core (d2d_reset_seen_core),
    .init_done           (init_done),
    .test_enable         (scan_en),
    .fifo_push           (fifo_push),
    .fifo_dest           (fifo_dest),
    .fifo_data           (fifo_data),
    .fifo_full           (fifo_full),
    .credit_return       (credit_return),
    .token_return        (token_return),
    .link_up_core        (link_up_core),
    .link_drop_core      (link_drop_core),
    .clk_d2d             (clk_d2d),
    .d2d_reset           (d2d_reset),
    .core_reset_seen_d2d (core_reset_seen_d2d),
    .die_id              (die_id),
    .d2d_credit          (d2d_credit),
    .d2d_token           (d2d_token),
    .d2d_link_up         (d2d_link_up),
    .d2d_valid           (d2d_valid_reg),
    .d2d_dest            (d2d_dest),
    .d2d_data            (d2d_data)
  );

  // Handshake outputs fall with their reset pin, before any clock edge.
  assign cmd_ready = cmd_ready_reg & core_rst_n;
  assign loc_valid = loc_valid_reg & core_rst_n;
  assign d2d_valid = d2d_valid_reg & d2d_rst_n;

  // Chains are stitched in the layout. The ports are declared here so that
  // the block's views and its RTL agree.
  assign scan_out = '0;

endmodule
