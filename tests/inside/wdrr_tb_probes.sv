// Probes that the bench's shadow and ingress checks read. They reach into
// the design, which the sign-off bench may not, so they are compiled only for
// make bench-inside and the planted faults, which run the bench with +inside.

// Every write into a state macro is reported by a probe bound to the
// macro's model, since the instance path differs between the RTL and the
// netlists. The probe finds its shadow number in its own path.
bind fakeram_256x128 wdrr_tb_shadow_probe u_shadow_probe (
  .clk     (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in),
  .data    (wd_in)
);

// The ingress SRAM's arbitration is judged on the requests and grants
// inside cmd_ingress. A flat netlist has no such module, so the bind places
// nothing there and the run says that this check did not run.
bind cmd_ingress wdrr_tb_ingress_probe u_ingress_probe (
  .clk           (clk),
  .rst           (rst),
  .write_request (write_request),
  .st_request    (st_request),
  .dr_request    (dr_request),
  .write_grant   (write_grant),
  .st_grant      (st_grant),
  .dr_grant      (dr_grant)
);

// Write port of one state macro, bound into every instance of its model
module wdrr_tb_shadow_probe (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] data
);

  int queue = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "shadow" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        queue = path[i + 6] - "0";
      end
    end
    if (queue >= 0) begin
      wdrr_tb.shadow_probe_found(queue);
    end
  end

  always @(posedge clk) begin
    if (queue >= 0 && enable === 1'b1 && write !== 1'b0) begin
      wdrr_tb.shadow_written(queue, address, data);
    end
  end

endmodule

// Arbitration of the ingress SRAM's port, bound into cmd_ingress
module wdrr_tb_ingress_probe (
  input logic clk,
  input logic rst,
  input logic write_request,
  input logic st_request,
  input logic dr_request,
  input logic write_grant,
  input logic st_grant,
  input logic dr_grant
);

  // history since the last reset
  bit reset_seen = 1'b0;
  bit access_seen = 1'b0;
  bit last_access_write = 1'b0;
  bit read_seen = 1'b0;
  bit last_read_draw = 1'b0;

  initial begin
    wdrr_tb.ingress_probe_found();
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen = 1'b1;
      access_seen = 1'b0;
      read_seen = 1'b0;
    end else if (reset_seen && rst === 1'b0) begin
      if ($isunknown({write_request, st_request, dr_request, write_grant, st_grant, dr_grant})) begin
        wdrr_tb.ingress_unknown();
      end else begin
        // a write and a read
        if (access_seen && write_request && (st_request || dr_request)) begin
          wdrr_tb.access_judged(!last_access_write, write_grant, st_grant || dr_grant);
        end

        // both read streams
        if (st_request && dr_request && (st_grant || dr_grant)) begin
          wdrr_tb.read_judged(read_seen && !last_read_draw, dr_grant, !read_seen);
        end

        if (write_grant || st_grant || dr_grant) begin
          access_seen = 1'b1;
          last_access_write = write_grant;
        end
        if (st_grant || dr_grant) begin
          read_seen = 1'b1;
          last_read_draw = dr_grant;
        end
      end
    end
  end

endmodule

// Shared walk read of the master port, bound into state_tracker. Above two
// lanes every engine that asks for the granted row must take the same read.
// A flat netlist has no such module, so nothing is bound there.
bind state_tracker wdrr_tb_shared_read_probe u_shared_read_probe (
  .clk            (clk),
  .rst            (rst),
  .engine_request (engine_request),
  .engine_grant   (engine_grant),
  .engine_row     (engine_row)
);

module wdrr_tb_shared_read_probe
  import wdrr_pkg::EARLY_LAUNCH;
(
  input logic       clk,
  input logic       rst,
  input logic [3:0] engine_request,
  input logic [3:0] engine_grant,
  input logic [7:0] engine_row [4]
);

  int judged = 0;
  int shared = 0;

  always @(posedge clk) begin
    if (EARLY_LAUNCH && rst === 1'b0 && engine_grant !== 4'b0000) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (engine_grant[j] === 1'b1 && engine_request[k] === 1'b1 && engine_row[k] === engine_row[j]) begin
            judged++;
            if (k != j) begin
              shared++;
            end
            if (engine_grant[k] !== 1'b1) begin
              wdrr_tb.fail($sformatf("shared read: engine %0d asks for row %0d, which engine %0d reads, and is not granted",
                k, engine_row[k], j));
            end
          end
        end
      end
    end
  end

  final begin
    if (EARLY_LAUNCH) begin
      $display("- shared reads judged %0d, %0d of them by a second engine", judged, shared);
    end
  end

endmodule
