# Four-lane grade: outline at 54% starting utilization of the grade's
# netlist (plan, Four-lane outline)
set ::die_width 273.132
set ::die_height 195.480
