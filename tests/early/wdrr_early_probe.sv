// Early-launch scenario probe, on the state macros and the ports; with +early_scenario=FILE

package wdrr_early_record;

  localparam int MAX_EVENTS = 256;
  localparam int MAX_ORDERS = 512;
  localparam int MAX_ROUNDS = 64;

  // event kinds
  localparam int MASTER = 1;
  localparam int SHADOW = 2;
  localparam int COMMAND = 3;
  localparam int LINK_FALL = 4;

  int event_count = 0;
  int event_kind [MAX_EVENTS];
  int event_die [MAX_EVENTS];
  int event_row [MAX_EVENTS];
  int event_after [MAX_EVENTS];
  logic [255:0] event_value [MAX_EVENTS];
  real event_time [MAX_EVENTS];

  int order_count = 0;
  bit order_scenario [MAX_ORDERS];
  int order_round [MAX_ORDERS];
  int order_first [MAX_ORDERS];
  int order_second [MAX_ORDERS];

  bit loaded = 1'b0;
  logic [1:0] local_die = 2'd0;

  // An event counts at its first occurrence at or after its anchor event.
  function automatic void note(int index, real now);
    int after = event_after[index];
    if (event_time[index] >= 0.0) begin
      return;
    end
    if (after >= 0 && (event_time[after] < 0.0 || event_time[after] > now)) begin
      return;
    end
    event_time[index] = now;
  endfunction

  function automatic bit load(string path);
    int handle;
    string line;
    int index;
    int kind;
    int die;
    int row;
    int after;
    int round;
    int first;
    int second;
    logic [255:0] value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("EARLY error: cannot read %s", path);
      return 1'b0;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "e") begin
        if ($sscanf(line, "e %d %d %d %d %d %h", index, kind, die, row, after, value) != 6 ||
            index != event_count || event_count >= MAX_EVENTS || after >= index) begin
          $display("EARLY error: bad event line in %s: %s", path, line);
          $fclose(handle);
          return 1'b0;
        end
        event_kind[index] = kind;
        event_die[index] = die;
        event_row[index] = row;
        event_after[index] = after;
        event_value[index] = value;
        event_time[index] = -1.0;
        event_count++;
      end else if (line[0] == "s" || line[0] == "c") begin
        if ($sscanf(line.substr(1, line.len() - 1), "%d %d %d", round, first, second) != 3 ||
            order_count >= MAX_ORDERS || round < 1 || round >= MAX_ROUNDS || first >= event_count ||
            second >= event_count) begin
          $display("EARLY error: bad ordering line in %s: %s", path, line);
          $fclose(handle);
          return 1'b0;
        end
        order_scenario[order_count] = line[0] == "s";
        order_round[order_count] = round;
        order_first[order_count] = first;
        order_second[order_count] = second;
        order_count++;
      end else begin
        $display("EARLY error: unknown line in %s: %s", path, line);
        $fclose(handle);
        return 1'b0;
      end
    end
    $fclose(handle);
    if (event_count == 0 || order_count == 0) begin
      $display("EARLY error: no events or orderings in %s", path);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string event_name(int index);
    case (event_kind[index])
      MASTER: return $sformatf("master write of row %0d", event_row[index]);
      SHADOW: return $sformatf("write of row %0d into die %0d's shadow", event_row[index], event_die[index]);
      COMMAND: return $sformatf("command flit %h...", event_value[index][255:224]);
      LINK_FALL: return "d2d_link_up fall";
      default: return "unknown event";
    endcase
  endfunction

  function automatic bit held(int order);
    real first = event_time[order_first[order]];
    real second = event_time[order_second[order]];
    return first >= 0.0 && second >= 0.0 && first < second;
  endfunction

  // one line per event and round, then the two counts that the check reads
  function automatic void report();
    int rounds = 0;
    int scenario_rounds = 0;
    int scenario_held = 0;
    int control_rounds = 0;
    int control_held = 0;
    for (int i = 0; i < event_count; i++) begin
      if (event_time[i] >= 0.0) begin
        $display("EARLY event %0d, %s: %0.1f ns", i, event_name(i), event_time[i]);
      end else begin
        $display("EARLY event %0d, %s: not seen", i, event_name(i));
      end
    end
    for (int i = 0; i < order_count; i++) begin
      if (order_round[i] > rounds) begin
        rounds = order_round[i];
      end
    end
    for (int round = 1; round <= rounds; round++) begin
      int scenario_orders = 0;
      int scenario_ok = 0;
      int control_orders = 0;
      int control_ok = 0;
      string text;
      for (int i = 0; i < order_count; i++) begin
        if (order_round[i] != round) begin
          continue;
        end
        if (order_scenario[i]) begin
          scenario_orders++;
          scenario_ok += int'(held(i));
        end else begin
          control_orders++;
          control_ok += int'(held(i));
        end
      end
      text = $sformatf("EARLY round %0d:", round);
      if (scenario_orders > 0) begin
        scenario_rounds++;
        scenario_held += int'(scenario_ok == scenario_orders);
        text = {text, $sformatf(" scenario %0d of %0d orderings", scenario_ok, scenario_orders)};
      end else begin
        text = {text, " no scenario ordering"};
      end
      if (control_orders > 0) begin
        control_rounds++;
        control_held += int'(control_ok == control_orders);
        text = {text, $sformatf(", control %0d of %0d", control_ok, control_orders)};
      end
      $display("%s", text);
    end
    $display("EARLY scenario: %0d of %0d rounds", scenario_held, scenario_rounds);
    $display("EARLY control: %0d of %0d rounds", control_held, control_rounds);
  endfunction

endpackage

bind wimberley_drr wdrr_early_port_probe u_early_port_probe (
  .clk         (core_clk),
  .cmd_valid   (cmd_valid),
  .cmd_ready   (cmd_ready),
  .cmd_data    (cmd_data),
  .die_id      (die_id),
  .d2d_link_up (d2d_link_up)
);

bind fakeram_256x128 wdrr_early_macro_probe u_early_macro_probe (
  .clk     (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in),
  .data    (wd_in)
);

// command flits taken, and falls of the link as core_clk samples it
module wdrr_early_port_probe (
  input logic         clk,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [255:0] cmd_data,
  input logic [1:0]   die_id,
  input logic         d2d_link_up
);

  import wdrr_early_record::*;

  bit link_before = 1'b0;
  bit failed = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("early_scenario=%s", path)) begin
      loaded = load(path);
      failed = !loaded;
    end
  end

  always @(posedge clk) begin
    local_die = die_id;
    if (loaded) begin
      for (int i = 0; i < event_count; i++) begin
        if (event_kind[i] == COMMAND && cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_data === event_value[i]) begin
          note(i, $realtime);
        end
        if (event_kind[i] == LINK_FALL && link_before && d2d_link_up === 1'b0) begin
          note(i, $realtime);
        end
      end
    end
    link_before = d2d_link_up === 1'b1;
  end

  final begin
    if (loaded) begin
      report();
    end else if (failed) begin
      $display("EARLY error: no scenario loaded");
    end
  end

endmodule

// State macro writes; the macro finds its role in its own instance path
module wdrr_early_macro_probe (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] data
);

  import wdrr_early_record::*;

  int shadow = -1;
  bit master = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "shadow" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        shadow = path[i + 6] - "0";
      end
      if (path.substr(i, i + 5) == "master") begin
        master = 1'b1;
      end
    end
  end

  // shadow k belongs to die (die_id + k) mod 4
  always @(posedge clk) begin
    if (loaded && enable === 1'b1 && write === 1'b1) begin
      for (int i = 0; i < event_count; i++) begin
        if (int'(address) != event_row[i] || data !== event_value[i][127:0]) begin
          continue;
        end
        if (event_kind[i] == MASTER && master) begin
          note(i, $realtime);
        end
        if (event_kind[i] == SHADOW && shadow >= 0 && int'(2'(local_die + 2'(shadow))) == event_die[i]) begin
          note(i, $realtime);
        end
      end
    end
  end

endmodule
