# Two-lane grade: the outline frozen with the netlist at RTL freeze, 54%
# starting utilization (plan, Outline)
set ::die_width 262.602
set ::die_height 187.920
