# Three-lane grade: outline at 54% starting utilization of the grade's
# netlist at its freeze (plan, Three-lane floorplan)
set ::die_width 268.758
set ::die_height 192.240
