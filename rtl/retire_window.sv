// Retire window of the 32 oldest chunks, one slot per sequence number modulo
// 32, each holding the dies that still owe a token. A die's headers issue and
// its tokens return in sequence order, so the chunk that a token retires is
// always the die's oldest slot with its mask bit set. Arriving tokens are
// matched at once against the headers already issued, and the excess is
// dropped. Matched tokens then clear one mask bit per die per cycle, and the
// oldest chunk retires once its mask is empty.
module retire_window
  import wdrr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       link_up,
  input  logic       alloc_valid,
  input  logic [7:0] alloc_seq,
  input  logic [3:0] alloc_mask,
  input  logic       loc_ready,
  input  logic       loc_head_offered,
  input  logic [7:0] loc_head_seq,
  input  logic       rem_head_issue,
  input  logic [1:0] rem_head_queue,
  input  logic [7:0] rem_head_seq,
  input  logic       loc_token,
  input  logic [1:0] token_return [3],
  output logic [7:0] oldest_seq
);

  localparam int COUNT_BITS = 6;

  logic [WINDOW-1:0] used;
  logic [3:0]        mask [WINDOW];
  logic [4:0]        oldest_slot;

  assign oldest_slot = oldest_seq[4:0];

  // per die: headers issued and tokens matched
  logic [3:1]            head_issue;
  logic [1:0]            arrived [1:3];
  logic [COUNT_BITS-1:0] owed [4];
  logic [COUNT_BITS-1:0] pending [4];
  logic [COUNT_BITS-1:0] accepted [1:3];
  logic [3:0]            clearing;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      head_issue[k] = rem_head_issue & (rem_head_queue == 2'(k));
      arrived[k] = token_return[k-1];
      accepted[k] = (COUNT_BITS'(arrived[k]) > owed[k]) ? owed[k] : COUNT_BITS'(arrived[k]);
    end
    for (int k = 0; k < 4; k++) begin
      clearing[k] = pending[k] != '0;
    end
  end

  // The local die's next counts are formed for every value of loc_ready and
  // loc_token, and the two ports only select one. They arrive late from
  // outside the block, so no adder may follow them. The choices are kept as
  // nets, since synthesis otherwise merges the ports back into the sums. A
  // header counts as issued when the die takes it, and a token is dropped
  // when nothing is owed.
  logic                             local_owed_any;
  logic [COUNT_BITS-1:0]            local_owed_up;
  logic [COUNT_BITS-1:0]            local_owed_down;
  (* keep *) logic [COUNT_BITS-1:0] owed_if_token;
  (* keep *) logic [COUNT_BITS-1:0] owed_if_ready;
  (* keep *) logic [COUNT_BITS-1:0] owed_if_both;
  logic [COUNT_BITS-1:0]            local_owed_next;
  (* keep *) logic [COUNT_BITS-1:0] local_pending_kept;
  logic [COUNT_BITS-1:0]            local_pending_taken;
  (* keep *) logic [COUNT_BITS-1:0] pending_if_token;
  logic [COUNT_BITS-1:0]            local_pending_next;

  assign local_owed_any = owed[0] != '0;
  assign local_owed_up = owed[0] + COUNT_BITS'(1);
  assign local_owed_down = owed[0] - COUNT_BITS'(1);
  assign owed_if_token = local_owed_any ? local_owed_down : owed[0];
  assign owed_if_ready = loc_head_offered ? local_owed_up : owed[0];
  assign owed_if_both = local_owed_any ? (loc_head_offered ? owed[0] : local_owed_down) : owed_if_ready;

  assign local_pending_kept = pending[0] - COUNT_BITS'(clearing[0]);
  assign local_pending_taken = pending[0] + COUNT_BITS'(1) - COUNT_BITS'(clearing[0]);
  assign pending_if_token = local_owed_any ? local_pending_taken : local_pending_kept;

  always_comb begin
    case ({loc_ready, loc_token})
      2'b00:   local_owed_next = owed[0];
      2'b01:   local_owed_next = owed_if_token;
      2'b10:   local_owed_next = owed_if_ready;
      default: local_owed_next = owed_if_both;
    endcase
    local_pending_next = loc_token ? pending_if_token : local_pending_kept;
  end

  // Remote counts are dropped while the link is down.
  always_ff @(posedge clk) begin
    if (rst) begin
      owed[0] <= '0;
      pending[0] <= '0;
    end else begin
      owed[0] <= local_owed_next;
      pending[0] <= local_pending_next;
    end
    for (int k = 1; k < 4; k++) begin
      if (rst | ~link_up) begin
        owed[k] <= '0;
        pending[k] <= '0;
      end else begin
        owed[k] <= owed[k] - accepted[k] + COUNT_BITS'(head_issue[k]);
        pending[k] <= pending[k] + accepted[k] - COUNT_BITS'(clearing[k]);
      end
    end
  end

  // oldest slot with each die's mask bit set, searched from the oldest chunk
  logic [WINDOW-1:0] die_bits [4];
  logic [WINDOW-1:0] clear_slot [4];

  function automatic logic [WINDOW-1:0] first_from(input logic [WINDOW-1:0] bits, input logic [4:0] start);
    logic [WINDOW-1:0] upper;
    logic [WINDOW-1:0] chosen;
    upper = bits & ~((WINDOW'(1) << start) - WINDOW'(1));
    chosen = (upper != '0) ? upper : bits;
    return chosen & (~chosen + WINDOW'(1));
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < WINDOW; s++) begin
        die_bits[k][s] = mask[s][k];
      end
      clear_slot[k] = clearing[k] ? first_from(die_bits[k], oldest_slot) : '0;
    end
  end

  // slots
  logic retire;

  assign retire = used[oldest_slot] & (mask[oldest_slot] == 4'b0000);

  always_ff @(posedge clk) begin
    for (int s = 0; s < WINDOW; s++) begin
      if (rst) begin
        used[s] <= 1'b0;
        mask[s] <= '0;
      end else if (alloc_valid & (alloc_seq[4:0] == 5'(s))) begin
        used[s] <= 1'b1;
        mask[s] <= alloc_mask & {{3{link_up}}, 1'b1};
      end else begin
        if (retire & (oldest_slot == 5'(s))) begin
          used[s] <= 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
          if (clear_slot[k][s] | ((k != 0) & ~link_up)) begin
            mask[s][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_seq <= '0;
    end else if (retire) begin
      oldest_seq <= oldest_seq + 8'd1;
    end
  end

endmodule
