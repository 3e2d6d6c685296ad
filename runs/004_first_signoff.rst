First whole sign-off
====================

``signoff run signoff/wimberley_drr.toml`` ran on the routed layout of
``route-1`` (commit 2b5fc7f, out folder ``build/signoff/full1``). Lock,
design, bench, coverage, size, structure, crossings, placement, macros, grid,
routing, power, LVS, parasitics, corners, clocks, electrical, sdc and
exceptions passed. These failed::

  FAIL  equiv        fail macros: 8 of 2020 macro inputs differ from the synthesised
                     netlist: u_tracker.u_state_shadow3.u_ram/clk, ...
  FAIL  slack        fail setup/func/SS: -0.012593 ns, u_tracker.stage_row[3] to
                     u_tracker.u_state_master.u_ram/addr_in[1]; 3 of 35688 endpoints miss
  FAIL  rtl          16 of 16759 registers' next states differ from the RTL:
                     u_xform.entry_done[0][0], ...; and the same 8 macro clock pins
  FAIL  gatesim      final/test=clock_stop: ERROR die 2 chunk 7: n_delta 1, expected 3
  FAIL  constrained  clock/shift: 8 register clock pins have no clock:
                     u_ingress.u_ingress_ram.u_ram/clk, ...

Diagnosis. After the tree was built the core_clk port drove a buffer ahead
of the clock mux. The routing stage, which moves a late macro branch to a
nearer tree net, took the port's first load for the mux, and so moved eight
macros onto the port's side of it. In shift they had no clock, the final
netlist's gate simulation lost state in the run that clocks chunks on
scan_clk alone, and both equivalence checks found the macro clocks on
another source. The muxes are now found by their wrapper's name.

The setup miss was three address bits of the master from the merge stage,
12.6 ps short at SS. The router's own timer read this path 25 ps better,
because its extraction reaches the timer only through a written and reread
SPEF. A scripted timing ECO after fill now sizes late paths and buffers
short ones against extracted parasitics per corner.

The RTL comparison's random runs flag the transform's slot-done flags, which
the equivalence proof (``make equivalence``) covers. They are listed under
``[[retimed]]`` with that reason.
