// Command ingress. Flits leave a two-entry skid buffer into a parser that
// sends chunk headers to the chunk table, bounds flits to the transform and
// configuration flits to config_regs, and writes state and draw flits into the
// ingress SRAM. Two read streams take those flits out again in stream order,
// state flits to the tracker and draw flits to the assembler, each flit once.
// The SRAM has one port, so the parser's write and the two streams' reads take
// turns for it, and a stream reads only when its output register is free.
module cmd_ingress
  import wdrr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_data,

  input  logic         init_done,
  input  logic         link_up,
  input  logic         d2d_in_reset,
  input  logic [7:0]   oldest_seq,

  output logic         cfg_matrix_write,
  output logic         cfg_matrix_bank,
  output logic         cfg_matrix_half,
  output logic [255:0] cfg_matrix_data,
  output logic [31:0]  cfg_near,
  output logic         cfg_map_write,
  output logic         cfg_map_half,
  output logic [255:0] cfg_map_data,

  input  logic         own_done,
  input  logic         own_bank,

  output logic         bnd_valid,
  input  logic         bnd_ready,
  output logic [191:0] bnd_data,
  output logic         bnd_bank,
  output logic [7:0]   bnd_seq,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [7:0]   st_seq,
  output logic         st_has_flit,
  output logic         st_last,
  output logic [7:0]   st_row,
  output logic [3:0]   st_mask,
  output logic [127:0] st_words,

  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [7:0]   dr_seq,
  output logic [31:0]  dr_tag,
  output logic [11:0]  dr_count,
  output logic         dr_has_flit,
  output logic         dr_last,
  output logic [255:0] dr_flit
);

  // Flit positions count every state and draw flit written. The SRAM address
  // is the low six bits. A stream's next position can lie up to 4,095 flits
  // ahead of the write position (after it skips a chunk's draw flits) and at
  // most 64 behind, so 13 bits tell the two cases apart.
  localparam int POSITION_BITS = 13;
  localparam int INGRESS_DEPTH = 64;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_BOUNDS,
    PARSE_STATE,
    PARSE_DRAW,
    PARSE_MATRIX,
    PARSE_MAP
  } parse_state_t;

  // skid buffer
  logic         head_valid;
  logic         head_ready;
  logic [255:0] head_data;
  logic         accept;

  skid_buffer #(
    .WIDTH (256)
  ) u_skid (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .accept      (accept),
    .in_valid    (cmd_valid),
    .in_ready    (cmd_ready),
    .in_data     (cmd_data),
    .out_valid   (head_valid),
    .out_ready   (head_ready),
    .out_data    (head_data)
  );

  // oldest_seq only moves forward, so its value of the previous cycle keeps
  // the window check safe and takes the retire logic off the ready path.
  logic [7:0] oldest_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_seen <= '0;
    end else begin
      oldest_seen <= oldest_seq;
    end
  end

  // Port packet tracking. A chunk header may be taken at the port only while
  // its sequence number is inside the window, and cmd_ready is a register, so
  // the port follows the packet lengths itself. cmd_valid and cmd_data arrive
  // late, so each flit taken is registered as an event and counted in the
  // next cycle, from flops. The flit after the one on the port now is then
  // held off while the window is full whenever it could be a header: the
  // flit now is a header (of unknown length), or the last of its packet.
  // That can hold a body flit for a while, but never one of the oldest chunk,
  // which lies 31 or more chunks behind a full window.
  logic        port_take;
  logic        event_take;
  logic        event_header;
  logic [21:0] event_bits;
  logic        port_at_header;
  logic [12:0] port_left;
  logic [7:0]  port_seq;
  logic [3:0]  event_type;
  logic [5:0]  event_states;
  logic [12:0] event_length;
  logic        at_header_now;
  logic [12:0] left_now;
  logic [7:0]  seq_now;
  logic [7:0]  port_distance;
  logic        port_hold;

  assign port_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_take <= 1'b0;
      event_header <= 1'b0;
    end else begin
      event_take <= port_take;
      event_header <= port_take & at_header_now;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      event_bits <= cmd_data[21:0];
    end
  end

  // count the event of the last cycle
  assign event_type = event_bits[3:0];
  assign event_states = (event_bits[9:4] > 6'(MAX_STATE_FLITS)) ? 6'(MAX_STATE_FLITS) : event_bits[9:4];
  assign event_length = (event_type == TYPE_CHUNK) ? 13'd1 + 13'(event_states) + 13'(event_bits[21:10]) : 13'd2;

  always_comb begin
    at_header_now = port_at_header;
    left_now = port_left;
    seq_now = port_seq;
    if (event_header) begin
      if (event_type == TYPE_CHUNK) begin
        seq_now = port_seq + 8'd1;
      end
      if ((event_type == TYPE_CHUNK) | (event_type == TYPE_MATRIX) | (event_type == TYPE_MAP)) begin
        at_header_now = 1'b0;
        left_now = event_length;
      end
    end else if (event_take) begin
      at_header_now = port_left == 13'd1;
      left_now = port_left - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_at_header <= 1'b1;
      port_left <= '0;
      port_seq <= '0;
    end else begin
      port_at_header <= at_header_now;
      port_left <= left_now;
      port_seq <= seq_now;
    end
  end

  assign port_distance = seq_now - oldest_seen;
  assign port_hold = (port_distance >= 8'(WINDOW)) & (at_header_now | (left_now == 13'd1));

  assign accept = init_done & (link_up | d2d_in_reset) & ~port_hold;

  // parser state
  parse_state_t             parse_state;
  logic                     config_half;
  logic [7:0]               next_seq;
  logic [7:0]               chunk_seq;
  logic [5:0]               states_left;
  logic [11:0]              draws_left;
  logic                     active_bank;
  logic                     active_used;
  logic                     load_bank;
  logic [31:0]              near_value;
  logic [5:0]               bank_chunks [2];
  logic [4:0]               alloc_pointer;
  logic [POSITION_BITS-1:0] write_position;

  // header fields
  logic [3:0]  header_type;
  logic [5:0]  header_states;
  logic [11:0] header_draws;
  logic [31:0] header_tag;

  assign header_type = head_data[3:0];
  assign header_states = (head_data[9:4] > 6'(MAX_STATE_FLITS)) ? 6'(MAX_STATE_FLITS) : head_data[9:4];
  assign header_draws = head_data[21:10];
  assign header_tag = head_data[63:32];

  // admission
  logic [4:0] state_table_used;
  logic [4:0] draw_table_used;
  logic       table_room;
  logic       matrix_target;
  logic       in_header;
  logic       chunk_accept;
  logic       matrix_accept;
  logic       map_accept;
  logic       discard;

  logic [4:0] st_chunk;
  logic [4:0] dr_chunk;

  assign state_table_used = alloc_pointer - st_chunk;
  assign draw_table_used = alloc_pointer - dr_chunk;
  assign table_room = (state_table_used < 5'(CHUNK_TABLE_DEPTH)) & (draw_table_used < 5'(CHUNK_TABLE_DEPTH));

  // A matrix packet loads the bank that the last chunk did not use, or the
  // active bank again when no chunk has used it since its own load.
  assign matrix_target = active_used ? ~active_bank : active_bank;

  assign in_header = head_valid & (parse_state == PARSE_HEADER);
  // The port has already held back a header outside the window.
  assign chunk_accept = in_header & (header_type == TYPE_CHUNK) & table_room;
  assign matrix_accept = in_header & (header_type == TYPE_MATRIX) & (bank_chunks[matrix_target] == 6'd0);
  assign map_accept = in_header & (header_type == TYPE_MAP) & (bank_chunks[0] == 6'd0) & (bank_chunks[1] == 6'd0);
  assign discard = in_header & (header_type != TYPE_CHUNK) & (header_type != TYPE_MATRIX) & (header_type != TYPE_MAP);

  // bounds and configuration
  logic bounds_done;
  logic config_flit;

  assign bnd_valid = head_valid & (parse_state == PARSE_BOUNDS);
  assign bnd_data = head_data[191:0];
  assign bnd_bank = active_bank;
  assign bnd_seq = chunk_seq;
  assign bounds_done = bnd_valid & bnd_ready;

  assign cfg_matrix_write = head_valid & (parse_state == PARSE_MATRIX);
  assign cfg_matrix_bank = load_bank;
  assign cfg_matrix_half = config_half;
  assign cfg_matrix_data = head_data;
  assign cfg_near = near_value;
  assign cfg_map_write = head_valid & (parse_state == PARSE_MAP);
  assign cfg_map_half = config_half;
  assign cfg_map_data = head_data;
  assign config_flit = cfg_matrix_write | cfg_map_write;

  // stream positions, needed by the write check
  logic [POSITION_BITS-1:0] st_position;
  logic [POSITION_BITS-1:0] dr_position;
  logic [POSITION_BITS-1:0] st_distance;
  logic [POSITION_BITS-1:0] dr_distance;

  assign st_distance = write_position - st_position;
  assign dr_distance = write_position - dr_position;

  // SRAM arbitration
  // The slot at the write position still holds an unread flit when a
  // stream's next flit lies 64 behind the write position. A stream that has
  // not yet taken its chunk's counts stands at the chunk's first flit, which
  // can only hold the write back longer, never let it through early.
  logic write_blocked;
  logic write_request;
  logic write_grant;
  logic st_request;
  logic dr_request;
  logic read_request;
  logic read_grant;
  logic st_grant;
  logic dr_grant;
  logic last_was_write;
  logic prefer_draw;

  assign write_blocked = (st_distance == POSITION_BITS'(INGRESS_DEPTH)) | (dr_distance == POSITION_BITS'(INGRESS_DEPTH));
  assign write_request = head_valid & ((parse_state == PARSE_STATE) | (parse_state == PARSE_DRAW)) & ~write_blocked;
  assign read_request = st_request | dr_request;
  assign write_grant = write_request & (~read_request | ~last_was_write);
  assign read_grant = read_request & ~write_grant;
  assign st_grant = read_grant & st_request & (~dr_request | ~prefer_draw);
  assign dr_grant = read_grant & ~st_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_write <= 1'b0;
      prefer_draw <= 1'b0;
    end else begin
      if (write_grant) begin
        last_was_write <= 1'b1;
      end else if (read_grant) begin
        last_was_write <= 1'b0;
      end

      if (st_grant) begin
        prefer_draw <= 1'b1;
      end else if (dr_grant) begin
        prefer_draw <= 1'b0;
      end
    end
  end

  assign head_ready = chunk_accept | matrix_accept | map_accept | discard | bounds_done | write_grant | config_flit;

  // parser
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
      config_half <= 1'b0;
      next_seq <= '0;
      chunk_seq <= '0;
      states_left <= '0;
      draws_left <= '0;
      active_bank <= 1'b0;
      active_used <= 1'b0;
      load_bank <= 1'b0;
      near_value <= '0;
      alloc_pointer <= '0;
      write_position <= '0;
    end else begin
      case (parse_state)
        PARSE_HEADER: begin
          if (chunk_accept) begin
            parse_state <= PARSE_BOUNDS;
            states_left <= header_states;
            draws_left <= header_draws;
            chunk_seq <= next_seq;
            next_seq <= next_seq + 8'd1;
            alloc_pointer <= alloc_pointer + 5'd1;
            active_used <= 1'b1;
          end else if (matrix_accept) begin
            parse_state <= PARSE_MATRIX;
            load_bank <= matrix_target;
            near_value <= head_data[63:32];
            config_half <= 1'b0;
          end else if (map_accept) begin
            parse_state <= PARSE_MAP;
            config_half <= 1'b0;
          end
        end

        PARSE_BOUNDS: begin
          if (bounds_done) begin
            if (states_left != 6'd0) begin
              parse_state <= PARSE_STATE;
            end else if (draws_left != 12'd0) begin
              parse_state <= PARSE_DRAW;
            end else begin
              parse_state <= PARSE_HEADER;
            end
          end
        end

        PARSE_STATE: begin
          if (write_grant) begin
            states_left <= states_left - 6'd1;
            write_position <= write_position + POSITION_BITS'(1);
            if (states_left == 6'd1) begin
              parse_state <= (draws_left != 12'd0) ? PARSE_DRAW : PARSE_HEADER;
            end
          end
        end

        PARSE_DRAW: begin
          if (write_grant) begin
            draws_left <= draws_left - 12'd1;
            write_position <= write_position + POSITION_BITS'(1);
            if (draws_left == 12'd1) begin
              parse_state <= PARSE_HEADER;
            end
          end
        end

        PARSE_MATRIX: begin
          if (head_valid) begin
            config_half <= 1'b1;
            if (config_half) begin
              parse_state <= PARSE_HEADER;
              active_bank <= load_bank;
              active_used <= 1'b0;
            end
          end
        end

        PARSE_MAP: begin
          if (head_valid) begin
            config_half <= 1'b1;
            if (config_half) begin
              parse_state <= PARSE_HEADER;
            end
          end
        end

        default: begin
          parse_state <= PARSE_HEADER;
        end
      endcase
    end
  end

  // Chunks per matrix bank between bounds acceptance and the ownership
  // result. A matrix load into a bank waits for its count to reach zero, and a
  // map load for both.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic add;
    logic remove;

    assign add = bounds_done & (active_bank == 1'(b));
    assign remove = own_done & (own_bank == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_chunks[b] <= '0;
      end else if (add & ~remove) begin
        bank_chunks[b] <= bank_chunks[b] + 6'd1;
      end else if (remove & ~add) begin
        bank_chunks[b] <= bank_chunks[b] - 6'd1;
      end
    end
  end

  // chunk table
  logic [5:0]  st_entry_states;
  logic [11:0] st_entry_draws;
  logic [5:0]  dr_entry_states;
  logic [11:0] dr_entry_draws;
  logic [31:0] dr_entry_tag;

  chunk_table u_table (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .write        (chunk_accept),
    .write_index  (alloc_pointer[3:0]),
    .write_states (header_states),
    .write_draws  (header_draws),
    .write_tag    (header_tag),
    .state_index  (st_chunk[3:0]),
    .state_states (st_entry_states),
    .state_draws  (st_entry_draws),
    .draw_index   (dr_chunk[3:0]),
    .draw_states  (dr_entry_states),
    .draw_draws   (dr_entry_draws),
    .draw_tag     (dr_entry_tag)
  );

  // ingress SRAM
  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;

  assign ram_enable = write_grant | st_grant | dr_grant;

  always_comb begin
    if (write_grant) begin
      ram_address = write_position[5:0];
    end else if (st_grant) begin
      ram_address = st_position[5:0];
    end else begin
      ram_address = dr_position[5:0];
    end
  end

  wdrr_sram_64x256 u_ingress_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_grant),
    .address    (ram_address),
    .write_data (head_data),
    .read_data  (ram_read_data)
  );

  // State stream. On reaching an allocated chunk it first takes the chunk's
  // counts from the table, in the cycle that the previous chunk's last fetch
  // is in flight. A fetched entry is offered in the next cycle with the SRAM
  // read data as it returns, and is held in the output register only when it
  // is not taken at once. So an entry is fetched only when the entry on offer
  // leaves. A chunk without state flits gives one entry that needs no read.
  logic [5:0]   st_left;
  logic [11:0]  st_skip;
  logic         st_flits;
  logic         st_entered;
  logic [7:0]   st_seq_count;
  logic         st_fetch;
  logic         st_held;
  logic         st_allocated;
  logic         st_final;
  logic         st_room;
  logic         st_available;
  logic         st_issue;
  logic         st_meta_clk;
  logic         st_data_clk;
  logic [7:0]   st_out_seq;
  logic         st_out_has_flit;
  logic         st_out_last;
  logic [139:0] st_out_data;

  assign st_allocated = st_chunk != alloc_pointer;
  assign st_final = ~st_flits | (st_left == 6'd1);
  assign st_available = (st_distance != '0) & ~st_distance[POSITION_BITS-1];
  assign st_valid = st_fetch | st_held;
  assign st_room = ~st_valid | st_ready;
  assign st_request = st_entered & st_flits & st_available & st_room;
  assign st_issue = st_entered & st_room & (~st_flits | st_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      st_chunk <= '0;
      st_left <= '0;
      st_skip <= '0;
      st_flits <= 1'b0;
      st_entered <= 1'b0;
      st_position <= '0;
      st_seq_count <= '0;
      st_fetch <= 1'b0;
      st_held <= 1'b0;
    end else begin
      st_fetch <= st_issue;
      st_held <= st_valid & ~st_ready;
      if (st_allocated & ~st_entered) begin
        st_entered <= 1'b1;
        st_left <= st_entry_states;
        st_skip <= st_entry_draws;
        st_flits <= st_entry_states != 6'd0;
      end else if (st_issue) begin
        if (st_final) begin
          st_chunk <= st_chunk + 5'd1;
          st_entered <= 1'b0;
          st_seq_count <= st_seq_count + 8'd1;
          st_position <= st_position + POSITION_BITS'(st_flits) + POSITION_BITS'(st_skip);
        end else begin
          st_left <= st_left - 6'd1;
          st_position <= st_position + POSITION_BITS'(1);
        end
      end
    end
  end

  // entry fields are loaded when the fetch issues, the flit a cycle later
  wdrr_clock_gate u_st_meta_gate (
    .clk         (clk),
    .enable      (st_issue | rst),
    .test_enable (test_enable),
    .gated_clk   (st_meta_clk)
  );

  always_ff @(posedge st_meta_clk) begin
    if (rst) begin
      st_out_seq <= '0;
      st_out_has_flit <= 1'b0;
      st_out_last <= 1'b0;
    end else begin
      st_out_seq <= st_seq_count;
      st_out_has_flit <= st_flits;
      st_out_last <= st_final;
    end
  end

  wdrr_clock_gate u_st_data_gate (
    .clk         (clk),
    .enable      ((st_fetch & st_out_has_flit & ~st_ready) | rst),
    .test_enable (test_enable),
    .gated_clk   (st_data_clk)
  );

  always_ff @(posedge st_data_clk) begin
    st_out_data <= {ram_read_data[255:128], ram_read_data[11:0]};
  end

  assign st_seq = st_out_seq;
  assign st_has_flit = st_out_has_flit;
  assign st_last = st_out_last;
  assign st_row = st_held ? st_out_data[7:0] : ram_read_data[7:0];
  assign st_mask = st_held ? st_out_data[11:8] : ram_read_data[11:8];
  assign st_words = st_held ? st_out_data[139:12] : ram_read_data[255:128];

  // Draw stream. On reaching a chunk it steps over the chunk's state flits
  // and takes its draw count, then fetches and offers the draw flits like the
  // state stream. The SRAM read data can go on to the queues' write ports in
  // the cycle it returns.
  logic [11:0]  dr_left;
  logic         dr_flits;
  logic         dr_entered;
  logic [7:0]   dr_seq_count;
  logic         dr_fetch;
  logic         dr_held;
  logic         dr_allocated;
  logic         dr_final;
  logic         dr_room;
  logic         dr_available;
  logic         dr_issue;
  logic         dr_meta_clk;
  logic         dr_data_clk;
  logic [7:0]   dr_out_seq;
  logic [31:0]  dr_out_tag;
  logic [11:0]  dr_out_count;
  logic         dr_out_has_flit;
  logic         dr_out_last;
  logic [255:0] dr_out_data;

  assign dr_allocated = dr_chunk != alloc_pointer;
  assign dr_final = ~dr_flits | (dr_left == 12'd1);
  assign dr_available = (dr_distance != '0) & ~dr_distance[POSITION_BITS-1];
  assign dr_valid = dr_fetch | dr_held;
  assign dr_room = ~dr_valid | dr_ready;
  assign dr_request = dr_entered & dr_flits & dr_available & dr_room;
  assign dr_issue = dr_entered & dr_room & (~dr_flits | dr_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_chunk <= '0;
      dr_left <= '0;
      dr_flits <= 1'b0;
      dr_entered <= 1'b0;
      dr_position <= '0;
      dr_seq_count <= '0;
      dr_fetch <= 1'b0;
      dr_held <= 1'b0;
    end else begin
      dr_fetch <= dr_issue;
      dr_held <= dr_valid & ~dr_ready;
      if (dr_allocated & ~dr_entered) begin
        dr_entered <= 1'b1;
        dr_left <= dr_entry_draws;
        dr_flits <= dr_entry_draws != 12'd0;
        dr_position <= dr_position + POSITION_BITS'(dr_entry_states);
      end else if (dr_issue) begin
        if (dr_final) begin
          dr_chunk <= dr_chunk + 5'd1;
          dr_entered <= 1'b0;
          dr_seq_count <= dr_seq_count + 8'd1;
          dr_position <= dr_position + POSITION_BITS'(dr_flits);
        end else begin
          dr_left <= dr_left - 12'd1;
          dr_position <= dr_position + POSITION_BITS'(1);
        end
      end
    end
  end

  wdrr_clock_gate u_dr_meta_gate (
    .clk         (clk),
    .enable      (dr_issue | rst),
    .test_enable (test_enable),
    .gated_clk   (dr_meta_clk)
  );

  always_ff @(posedge dr_meta_clk) begin
    if (rst) begin
      dr_out_seq <= '0;
      dr_out_tag <= '0;
      dr_out_count <= '0;
      dr_out_has_flit <= 1'b0;
      dr_out_last <= 1'b0;
    end else begin
      dr_out_seq <= dr_seq_count;
      dr_out_tag <= dr_entry_tag;
      dr_out_count <= dr_entry_draws;
      dr_out_has_flit <= dr_flits;
      dr_out_last <= dr_final;
    end
  end

  wdrr_clock_gate u_dr_data_gate (
    .clk         (clk),
    .enable      ((dr_fetch & dr_out_has_flit & ~dr_ready) | rst),
    .test_enable (test_enable),
    .gated_clk   (dr_data_clk)
  );

  always_ff @(posedge dr_data_clk) begin
    dr_out_data <= ram_read_data;
  end

  assign dr_seq = dr_out_seq;
  assign dr_tag = dr_out_tag;
  assign dr_count = dr_out_count;
  assign dr_has_flit = dr_out_has_flit;
  assign dr_last = dr_out_last;
  assign dr_flit = dr_held ? dr_out_data : ram_read_data;

endmodule
