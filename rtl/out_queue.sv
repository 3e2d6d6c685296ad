// Output queue of one die: a 64-entry FIFO in a single-port SRAM with the head
// bit of each entry in flops, read through a one-flit output register. Writes
// always get the port. Reads go in the other cycles and are decided from flops
// alone: while the consumer keeps taking flits the next read is issued before
// the flit in flight has been taken, and a flit that returns to a full
// register is dropped and read again.
module out_queue
  import wdrr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         write,
  input  logic [255:0] write_data,
  input  logic         write_head,
  output logic [6:0]   space,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [255:0] read_data,
  output logic         read_head
);

  // read_pointer is the next entry to be taken into the output register, and
  // an entry is free once it has been taken. space counts free entries, so
  // the number of entries held is QUEUE_DEPTH - space.
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         fetch_valid;
  logic [5:0]   fetch_pointer;
  logic         out_valid;
  logic         out_head;
  logic [255:0] out_data;
  logic [1:0]   refusals;
  logic [63:0]  head_flags;

  logic         write_enable;
  logic         nothing_stored;
  logic         one_stored;
  logic         arrival;
  logic         capture;
  logic         ahead;
  logic         stalled;
  logic         read_wanted;
  logic         read_enable;
  logic [5:0]   read_position;
  logic [6:0]   space_up;
  logic [6:0]   space_down;
  logic [5:0]   read_pointer_up;
  (* keep *) logic       capture_ready;
  (* keep *) logic       capture_waiting;
  (* keep *) logic [6:0] space_ready;
  (* keep *) logic [6:0] space_waiting;
  (* keep *) logic [5:0] pointer_ready;
  (* keep *) logic [5:0] pointer_waiting;
  logic [255:0] ram_read_data;

  assign write_enable = write & ~flush;
  assign nothing_stored = space == 7'(QUEUE_DEPTH);
  assign one_stored = space == 7'(QUEUE_DEPTH - 1);

  // A fetch is at most one entry from read_pointer, so six bits compare.
  assign arrival = fetch_valid & (fetch_pointer == read_pointer);
  assign capture_ready = arrival;
  assign capture_waiting = arrival & ~out_valid;
  assign capture = read_ready ? capture_ready : capture_waiting;

  // Read one entry further on when the flit in flight will be taken now: the
  // register is empty, or it holds a flit offered for the first time.
  assign ahead = arrival & ~(out_valid & (refusals != 2'd0));
  assign read_position = read_pointer + 6'(ahead);

  // A register refused twice in a row stops reads until it is taken.
  assign stalled = out_valid & (refusals == 2'd2);
  assign read_wanted = ~nothing_stored & ~(ahead & one_stored) & ~stalled;
  assign read_enable = read_wanted & ~write_enable & ~flush;

  // Writes and read_ready arrive late, so they only pick one of these.
  // read_ready on queue 0 is the local port's ready, with half the cycle
  // spent outside the block, so the pointer and the count are formed for
  // both of its values and it only selects one. The choices are kept as nets,
  // since synthesis otherwise merges read_ready back into them.
  assign space_up = space + 7'd1;
  assign space_down = space - 7'd1;
  assign read_pointer_up = read_pointer + 6'd1;

  always_comb begin
    space_ready = space;
    if (write_enable & ~capture_ready) begin
      space_ready = space_down;
    end else if (capture_ready & ~write_enable) begin
      space_ready = space_up;
    end

    space_waiting = space;
    if (write_enable & ~capture_waiting) begin
      space_waiting = space_down;
    end else if (capture_waiting & ~write_enable) begin
      space_waiting = space_up;
    end

    pointer_ready = capture_ready ? read_pointer_up : read_pointer;
    pointer_waiting = capture_waiting ? read_pointer_up : read_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_valid <= 1'b0;
      fetch_pointer <= '0;
      out_valid <= 1'b0;
      out_head <= 1'b0;
      refusals <= '0;
      space <= 7'(QUEUE_DEPTH);
    end else begin
      write_pointer <= write_pointer + 6'(write_enable);
      read_pointer <= read_ready ? pointer_ready : pointer_waiting;
      fetch_valid <= read_enable;
      fetch_pointer <= read_position;
      space <= read_ready ? space_ready : space_waiting;

      if (capture) begin
        out_valid <= 1'b1;
        out_head <= head_flags[fetch_pointer];
      end else if (read_ready) begin
        out_valid <= 1'b0;
      end

      if (~out_valid | read_ready) begin
        refusals <= '0;
      end else if (refusals != 2'd2) begin
        refusals <= refusals + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      out_data <= ram_read_data;
    end
  end

  // Head flags. The slot at write_pointer is free unless the queue is full,
  // so its flag takes write_head in every such cycle and the write itself
  // sets the final value. This keeps the late write off the 64 enables.
  logic room_left;

  assign room_left = space != 7'd0;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_head
    always_ff @(posedge clk) begin
      if (room_left & (write_pointer == 6'(i))) begin
        head_flags[i] <= write_head;
      end
    end
  end

  wdrr_sram_64x256 u_queue_ram (
    .clk        (clk),
    .enable     (write_enable | read_enable),
    .write      (write_enable),
    .address    (write_enable ? write_pointer : read_position),
    .write_data (write_data),
    .read_data  (ram_read_data)
  );

  assign read_valid = out_valid & ~flush;
  assign read_data = out_data;
  assign read_head = out_head;

endmodule
