// Issue of queued flits to the local port and to the d2d FIFO. The local
// queue's output register feeds the port register, which loads whenever it is
// empty or taken. Each cycle the remote issue loop picks one of queues 1 to 3
// round robin among those with a flit, a credit, room in the FIFO and, for a
// header, a sequence number inside the token window.
module issue_ctrl
  import wdrr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   die_id,
  input  logic         link_up,
  input  logic [7:0]   oldest_seq,

  input  logic [3:0]   q_read_valid,
  output logic [3:0]   q_read_ready,
  input  logic [255:0] q_read_data [4],
  input  logic [3:0]   q_read_head,

  output logic         loc_valid,
  input  logic         loc_ready,
  output logic [255:0] loc_data,

  input  logic [1:0]   credit_return [3],
  input  logic         fifo_full,
  output logic         fifo_push,
  output logic [1:0]   fifo_dest,
  output logic [255:0] fifo_data,

  output logic         loc_head_offered,
  output logic [7:0]   loc_head_seq,
  output logic         rem_head_issue,
  output logic [1:0]   rem_head_queue,
  output logic [7:0]   rem_head_seq
);

  // token window check on each queue's head flit
  logic [3:0] in_window;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] distance;
      distance = q_read_data[k][13:6] - oldest_seq;
      in_window[k] = distance < 8'(WINDOW);
    end
  end

  // local port register
  // loc_ready reaches the queue's read side in the same cycle. The queue
  // decides its SRAM reads from flops alone, so only its output register and
  // this one wait for the port. The port arrives late, so the take is formed
  // for both of its values, kept as nets so that synthesis leaves loc_ready
  // to select last.
  (* keep *) logic local_allowed;
  (* keep *) logic local_allowed_waiting;
  (* keep *) logic local_ready_take;
  (* keep *) logic local_waiting_take;
  logic            local_take;
  logic            port_advance;

  assign local_allowed = ~q_read_head[0] | in_window[0];
  assign local_allowed_waiting = local_allowed & ~loc_valid;
  assign local_ready_take = q_read_valid[0] & local_allowed;
  assign local_waiting_take = local_ready_take & ~loc_valid;
  assign port_advance = ~loc_valid | loc_ready;
  assign q_read_ready[0] = loc_ready ? local_allowed : local_allowed_waiting;
  assign local_take = loc_ready ? local_ready_take : local_waiting_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      loc_valid <= 1'b0;
    end else if (port_advance) begin
      loc_valid <= local_take;
    end
  end

  logic loc_is_head;

  always_ff @(posedge clk) begin
    if (local_take) begin
      loc_data <= q_read_data[0];
      loc_is_head <= q_read_head[0];
    end
  end

  // A local header counts as issued when the die takes it, so that a token
  // arriving while it waits on loc_ready is checked against older chunks.
  // The retire window takes loc_ready itself.
  assign loc_head_offered = loc_valid & loc_is_head;
  assign loc_head_seq = loc_data[13:6];

  // remote issue loop
  logic [CREDIT_BITS-1:0] credit [1:3];
  logic [1:0]             last_queue;
  logic [3:1]             eligible;
  logic [3:1]             pick;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      eligible[k] = link_up & ~fifo_full & q_read_valid[k] & (credit[k] != '0) & (~q_read_head[k] | in_window[k]);
    end
  end

  // round robin, starting after the last queue served
  always_comb begin
    pick = '0;
    case (last_queue)
      2'd1: begin
        if (eligible[2]) pick[2] = 1'b1;
        else if (eligible[3]) pick[3] = 1'b1;
        else if (eligible[1]) pick[1] = 1'b1;
      end
      2'd2: begin
        if (eligible[3]) pick[3] = 1'b1;
        else if (eligible[1]) pick[1] = 1'b1;
        else if (eligible[2]) pick[2] = 1'b1;
      end
      default: begin
        if (eligible[1]) pick[1] = 1'b1;
        else if (eligible[2]) pick[2] = 1'b1;
        else if (eligible[3]) pick[3] = 1'b1;
      end
    endcase
  end

  assign q_read_ready[3:1] = pick;
  assign fifo_push = |pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_queue <= 2'd3;
    end else if (pick[1]) begin
      last_queue <= 2'd1;
    end else if (pick[2]) begin
      last_queue <= 2'd2;
    end else if (pick[3]) begin
      last_queue <= 2'd3;
    end
  end

  // Both sums are formed ahead of the pick, which only selects one, to keep
  // the adder out of the one-cycle loop. Credits start from zero whenever the
  // link comes up.
  logic [CREDIT_BITS-1:0] credit_kept [1:3];
  logic [CREDIT_BITS-1:0] credit_used [1:3];

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      credit_kept[k] = credit[k] + CREDIT_BITS'(credit_return[k-1]);
      credit_used[k] = credit[k] + CREDIT_BITS'(credit_return[k-1]) - CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      if (rst | ~link_up) begin
        credit[k] <= '0;
      end else if (pick[k]) begin
        credit[k] <= credit_used[k];
      end else begin
        credit[k] <= credit_kept[k];
      end
    end
  end

  // flit, destination and header report for the FIFO
  logic [1:0] picked_queue;

  always_comb begin
    picked_queue = 2'd1;
    fifo_data = q_read_data[1];
    if (pick[2]) begin
      picked_queue = 2'd2;
      fifo_data = q_read_data[2];
    end
    if (pick[3]) begin
      picked_queue = 2'd3;
      fifo_data = q_read_data[3];
    end
  end

  assign fifo_dest = die_id + picked_queue;
  assign rem_head_issue = |(pick & q_read_head[3:1]);
  assign rem_head_queue = picked_queue;
  assign rem_head_seq = fifo_data[13:6];

endmodule
