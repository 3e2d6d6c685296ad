"""Copies of the floorplan, layout and netlist with one planted budget fault."""

import pathlib
import re
import sys

fault, floorplan, layout, netlist, out = sys.argv[1:]
out = pathlib.Path(out)
out.mkdir(parents=True, exist_ok=True)
floorplan_text = pathlib.Path(floorplan).read_text()
layout_text = pathlib.Path(layout).read_text()
netlist_text = pathlib.Path(netlist).read_text()

# hold: a fifth as many hold buffers as cells; slvt: every third RVT cell made
# SLVT; keepout: the keep-out's blockage taken out; outline: rows below 12 um
# (DEF units of 1 nm) taken out, so the core is shorter.
if fault == "hold":
    section = re.search(r"^COMPONENTS (\d+) ;", layout_text, re.M)
    cells = len(re.findall(r"^\s*- \S+ \S+_ASAP7_75t_\w+ ", layout_text, re.M))
    added = cells // 5
    lines = [f"    - hold{1000000 + index} HB4xp67_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;\n"
             for index in range(added)]
    total = int(section.group(1)) + added
    layout_text = layout_text.replace(section.group(0), f"COMPONENTS {total} ;")
    layout_text = layout_text.replace("END COMPONENTS", "".join(lines) + "END COMPONENTS", 1)
elif fault == "slvt":
    count = 0

    def to_slvt(match):
        global count
        count += 1
        return match.group(1) + "_SL" + match.group(2) if count % 3 == 0 else match.group(0)

    netlist_text = re.sub(r"^(\s*\w+_ASAP7_75t)_R(\s)", to_slvt, netlist_text, flags=re.M)
elif fault == "keepout":
    floorplan_text = re.sub(r"^\s*- PLACEMENT RECT .*\n", "", floorplan_text, flags=re.M)
elif fault == "outline":
    def above(match):
        return "" if int(match.group(1)) < 12000 else match.group(0)

    floorplan_text = re.sub(r"^ROW \S+ \S+ \d+ (\d+) .*\n", above, floorplan_text, flags=re.M)
else:
    sys.exit(f"unknown fault {fault}")

(out / "floorplan.def").write_text(floorplan_text)
(out / "layout.def").write_text(layout_text)
(out / "layout.v").write_text(netlist_text)
