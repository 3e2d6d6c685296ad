// Crossing between the core side and the die-to-die adapter. Remote flits go
// through an eight-entry Gray-pointer FIFO, and credits and tokens come back
// as Gray counts per remote die. d2d_link_up falls with either reset and rises
// only after the core has seen it low, the FIFO has drained and the counts are
// cleared, so no flit, credit or token from before a drop is used after it.
module d2d_link (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         d2d_reset_seen_core,
  input  logic         init_done,
  input  logic         test_enable,
  input  logic         fifo_push,
  input  logic [1:0]   fifo_dest,
  input  logic [255:0] fifo_data,
  output logic         fifo_full,
  output logic [1:0]   credit_return [3],
  output logic [1:0]   token_return [3],
  output logic         link_up_core,
  output logic         link_drop_core,

  input  logic         clk_d2d,
  input  logic         d2d_reset,
  input  logic         core_reset_seen_d2d,
  input  logic [1:0]   die_id,
  input  logic [3:0]   d2d_credit,
  input  logic [3:0]   d2d_token,
  output logic         d2d_link_up,
  output logic         d2d_valid,
  output logic [1:0]   d2d_dest,
  output logic [255:0] d2d_data
);

  // link state in the core domain
  logic link_up_sync;
  logic link_up_core_reg;

  logic link_up_d2d;

  wdrr_sync u_link_up_sync (
    .clk      (clk_core),
    .async_in (link_up_d2d),
    .sync_out (link_up_sync)
  );

  assign link_up_core = link_up_sync & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      link_up_core_reg <= 1'b0;
    end else begin
      link_up_core_reg <= link_up_core;
    end
  end

  assign link_drop_core = link_up_core_reg & ~link_up_core;

  // core state seen from the d2d domain
  logic init_done_d2d;
  logic core_link_d2d;

  wdrr_sync u_init_done_sync (
    .clk      (clk_d2d),
    .async_in (init_done),
    .sync_out (init_done_d2d)
  );

  wdrr_sync u_core_link_sync (
    .clk      (clk_d2d),
    .async_in (link_up_core_reg),
    .sync_out (core_link_d2d)
  );

  // flit FIFO
  logic         read_valid;
  logic [257:0] read_word;

  d2d_fifo #(.WIDTH(258)) u_fifo (
    .clk_write     (clk_core),
    .write_reset   (core_reset & d2d_reset_seen_core),
    .gate_force    (core_reset),
    .test_enable   (test_enable),
    .link_up_write (link_up_core),
    .push          (fifo_push & ~core_reset),
    .push_data     ({fifo_dest, fifo_data}),
    .full          (fifo_full),
    .clk_read      (clk_d2d),
    .read_reset    (d2d_reset & core_reset_seen_d2d),
    .read_valid    (read_valid),
    .read_data     (read_word)
  );

  // link state in the d2d domain
  logic       link_stop;
  logic       link_ready;
  logic [1:0] rise_wait;
  logic [3:0] link_history;
  logic       link_up_next;

  assign link_stop = d2d_reset | core_reset_seen_d2d;

  // The counts are cleared four d2d cycles after a fall, later than the core
  // can see the fall, so it never takes the jump back to zero as a return.
  assign link_ready = ~link_stop & init_done_d2d & ~core_link_d2d & ~read_valid & ~(|link_history);
  assign link_up_next = ~link_stop & (link_up_d2d | (rise_wait[1] & link_ready));

  // Readiness must hold for two more cycles before the rise, which covers a
  // last write pointer that crosses one cycle behind the core's link state.
  // The port has a register of its own, and a copy serves the logic inside.
  always_ff @(posedge clk_d2d) begin
    if (link_stop) begin
      rise_wait <= '0;
      link_up_d2d <= 1'b0;
      d2d_link_up <= 1'b0;
    end else begin
      rise_wait <= {rise_wait[0] & link_ready, link_ready};
      link_up_d2d <= link_up_next;
      d2d_link_up <= link_up_next;
    end
  end

  always_ff @(posedge clk_d2d) begin
    link_history <= {link_history[2:0], link_up_d2d};
  end

  // adapter port registers
  logic [3:0] credit_in;
  logic [3:0] token_in;

  always_ff @(posedge clk_d2d) begin
    if (d2d_reset) begin
      credit_in <= '0;
      token_in <= '0;
    end else begin
      credit_in <= d2d_credit;
      token_in <= d2d_token;
    end
  end

  // Flits are sent while the link is up and drained otherwise.
  always_ff @(posedge clk_d2d) begin
    if (d2d_reset) begin
      d2d_valid <= 1'b0;
      d2d_dest <= '0;
    end else begin
      d2d_valid <= link_up_next & read_valid;
      if (link_up_next & read_valid) begin
        d2d_dest <= read_word[257:256];
      end
    end
  end

  // A drained word may load too, which d2d_valid low covers.
  always_ff @(posedge clk_d2d) begin
    if (read_valid) begin
      d2d_data <= read_word[255:0];
    end
  end

  // credit and token counts by queue, this die's own bits unused
  logic [3:1] credit_by_queue;
  logic [3:1] token_by_queue;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      credit_by_queue[k] = credit_in[2'(die_id + 2'(k))];
      token_by_queue[k] = token_in[2'(die_id + 2'(k))];
    end
  end

  logic count_clear;

  assign count_clear = ~link_up_d2d & ~(|link_history);

  for (genvar k = 1; k < 4; k++) begin : g_queue
    d2d_count_crossing u_credit (
      .clk_d2d      (clk_d2d),
      .count_enable (link_up_d2d),
      .count_clear  (count_clear),
      .increment    (credit_by_queue[k]),
      .clk_core     (clk_core),
      .core_reset   (core_reset),
      .take         (link_up_core),
      .returned     (credit_return[k-1])
    );

    d2d_count_crossing u_token (
      .clk_d2d      (clk_d2d),
      .count_enable (link_up_d2d),
      .count_clear  (count_clear),
      .increment    (token_by_queue[k]),
      .clk_core     (clk_core),
      .core_reset   (core_reset),
      .take         (link_up_core),
      .returned     (token_return[k-1])
    );
  end

endmodule
