"""Budgets of the specification that sign-off does not measure."""

import argparse
import pathlib
import re
import subprocess
import sys

STARTING_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
SLVT_LIMIT = 28.0
HOLD_LIMIT = 8.0
PLANNED_CELLS = 50000
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram7_64x256.lef"]
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
HOLD_NAME = re.compile(r"hold\d+")
BUFFER_MASTER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")


def fail(message):
    sys.exit(f"budgets: {message}")


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


# cell sizes and classes
def read_lefs(directory):
    masters = {}
    for name in LEF_FILES:
        text = read_text(pathlib.Path(directory) / name, "LEF")
        for master, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if not size or not kind:
                fail(f"{name}: cannot read the size or class of {master}")
            masters[master] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    return masters


def components(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no units or no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    return text, int(units.group(1)), found


def area_of(master, masters, where):
    if master not in masters:
        fail(f"{where}: no LEF view of {master}")
    return masters[master]


# core less the keep-out, from the floorplan
def outline(text, scale):
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        fail("the floorplan DEF has no rows")
    heights = sorted({int(y) for _, y, *_ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(int(x) for x, *_ in rows)
    y0 = heights[0]
    x1 = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows)
    y1 = heights[-1] + row_height
    core = [value / scale for value in (x0, y0, x1, y1)]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    boxes = []
    if section:
        for soft, corners in re.findall(r"- PLACEMENT( \+ SOFT)?[^;]*?RECT (\( \d+ \d+ \) \( \d+ \d+ \))",
                                        section.group(1)):
            if not soft:
                boxes.append([int(value) / scale for value in re.findall(r"\d+", corners)])
    # The keep-out is the hard placement blockage at the core's north-east corner.
    keepouts = [box for box in boxes if box[2] >= core[2] and box[3] >= core[3]]
    if len(keepouts) != 1:
        fail(f"{len(keepouts)} hard placement blockages reach the core's north-east corner, one expected")
    box = keepouts[0]
    keepout_area = max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * \
        max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
    return core, box, keepout_area


def netlist_cells(path, masters):
    text = read_text(path, "synthesized netlist")
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\(", text, re.M):
        if master in masters and masters[master][1] != "BLOCK":
            area += masters[master][0]
            count += 1
    if not count:
        fail(f"{path}: no standard cell found")
    return count, area


# threshold voltage shares, by the constraints' own script
def slvt_share(netlist):
    script = pathlib.Path(__file__).resolve().parent / "vt_share.py"
    result = subprocess.run([sys.executable, str(script), netlist, "--slvt-limit", str(SLVT_LIMIT)],
                            capture_output=True, text=True)
    match = re.search(r"^cells (\d+), SLVT ([\d.]+)% against", result.stdout, re.M)
    if result.returncode not in (0, 1) or not match:
        fail(f"vt_share.py gave no share: {result.stderr.strip() or result.stdout.strip()}")
    return int(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--synth", required=True, help="synthesized netlist that the floorplan was sized from")
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist written with the layout DEF")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef_dir)
    results = []

    # starting utilization
    floorplan_text, scale, floorplan_cells = components(arguments.floorplan)
    core, keepout, keepout_area = outline(floorplan_text, scale)
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_area
    macro_area = sum(area_of(master, masters, arguments.floorplan)[0]
                     for _, master in floorplan_cells if masters.get(master, (0, ""))[1] == "BLOCK")
    synth_count, synth_area = netlist_cells(arguments.synth, masters)
    utilization = 100 * (synth_area + macro_area) / free_area
    floorplan_area = sum(area_of(master, masters, arguments.floorplan)[0]
                         for _, master in floorplan_cells if masters.get(master, (0, ""))[1] != "BLOCK")
    print(f"core ({core[0]:.3f} {core[1]:.3f}) to ({core[2]:.3f} {core[3]:.3f}) um, "
          f"keep-out from ({keepout[0]:.3f} {keepout[1]:.3f}), {free_area:.1f} um2 less the keep-out")
    print(f"synthesized cells {synth_count} of {synth_area:.1f} um2, macros {macro_area:.1f} um2; "
          f"at the floorplan stage, with scan flops and taps, {floorplan_area:.1f} um2 of cells "
          f"({100 * (floorplan_area + macro_area) / free_area:.2f}%)")
    results.append(("Starting utilization", f"{STARTING_UTILIZATION:g}% +-{UTILIZATION_TOLERANCE:g}",
                    f"{utilization:.2f}%",
                    "pass" if abs(utilization - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"))

    # placed standard cells and hold buffers
    _, _, layout_cells = components(arguments.layout)
    cell_count = 0
    cell_area = 0.0
    physical_count = 0
    hold_count = 0
    hold_area = 0.0
    for name, master in layout_cells:
        area, kind = area_of(master, masters, arguments.layout)
        if kind == "BLOCK":
            continue
        if kind.startswith(PHYSICAL_CLASSES):
            physical_count += 1
            continue
        cell_count += 1
        cell_area += area
        if HOLD_NAME.fullmatch(name.replace("\\", "")):
            if not BUFFER_MASTER.fullmatch(master):
                fail(f"{name} is named as a hold buffer but is a {master}")
            hold_count += 1
            hold_area += area
    print(f"layout: {cell_count} standard cells of {cell_area:.1f} um2, "
          f"{physical_count} taps and other cells without logic left out")
    print(f"hold buffers (instances hold<N> of the hold repair): {hold_count} of {hold_area:.1f} um2")
    results.append(("Placed standard cells", f"about {PLANNED_CELLS:,}", f"{cell_count:,}",
                    f"not judged, {100 * (cell_count - PLANNED_CELLS) / PLANNED_CELLS:+.0f}% of plan"))

    # threshold voltages
    vt_cells, slvt = slvt_share(arguments.netlist)
    results.append(("SLVT share of cells", f"at most {SLVT_LIMIT:g}%", f"{slvt:.2f}% of {vt_cells:,}",
                    "pass" if slvt <= SLVT_LIMIT else "FAIL"))

    hold_share = 100 * hold_area / cell_area
    results.append(("Hold buffers, share of cell area", f"under {HOLD_LIMIT:g}%",
                    f"{hold_share:.2f}% ({hold_count:,} cells)", "pass" if hold_share < HOLD_LIMIT else "FAIL"))

    # table
    print()
    widths = [max(len(row[i]) for row in results + [("Budget", "Limit", "Measured", "Result")]) for i in range(4)]
    for row in [("Budget", "Limit", "Measured", "Result")] + results:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    missed = [row[0] for row in results if row[3] == "FAIL"]
    print(f"\nbudgets: {'missed: ' + ', '.join(missed) if missed else 'pass'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
