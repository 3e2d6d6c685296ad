"""Raise the input checks of a block's timing model to the block's own timing.

The model writer leaves out some paths through a cell arc from one output pin
to another (the kit's full adder times SN from CON as well as from its
inputs), so that a setup arc can read less than the block's own timing. This
script reads the model and the block's input checks (check, port, clock port,
data edge, margin in ps, as scripts/write_views.tcl writes them), and where
the model's table reads less than the block at zero input and clock slew, it
adds the shortfall to the whole table. Checks that read more are left alone.

Usage: raise_model_checks.py MODEL.lib CHECKS.tsv
Every check in the list must have exactly one table in the model, and every
table of those arcs must parse; anything else is an error and the model is
left as written.
"""

import re
import sys

# Values are written with two decimals, so a model that reads less than the
# block by rounding alone is left as it is.
ROUNDING_PS = 0.005


def read_checks(path):
    checks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5 or words[0] not in ("setup", "hold") or words[3] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                margin = float(words[4])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed margin: {line.rstrip()}")
            key = tuple(words[:4])
            if key in checks:
                sys.exit(f"{path}:{number}: {' '.join(key)} twice")
            checks[key] = margin
    if not checks:
        sys.exit(f"{path}: no checks")
    return checks


def table_values(lines, first, path):
    """Parse the values of a constraint table whose values start at line first."""
    values = []
    index = first
    while True:
        line = lines[index]
        match = re.fullmatch(r'\s*(values\()?"([-0-9.eE,]+)"(,\\|\);)\s*', line)
        if not match or (index == first) != bool(match.group(1)):
            sys.exit(f"{path}:{index + 1}: unparsed table line: {line.rstrip()}")
        values.append((index, [float(value) for value in match.group(2).split(",")]))
        if match.group(3) == ");":
            return values
        index += 1


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    model_path, checks_path = sys.argv[1:]
    checks = read_checks(checks_path)
    with open(model_path) as file:
        lines = file.read().split("\n")

    pin = None
    timing = None
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(1)
            timing = None
            continue
        if re.match(r"\s*timing\(\) \{$", line):
            timing = {}
            continue
        if timing is None:
            continue
        match = re.match(r'\s*related_pin : "([^"]+)";$', line)
        if match:
            timing["clock"] = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+);$", line)
        if match:
            timing["type"] = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_constraint\(\w+\) \{$", line)
        if match and timing.get("type") in ("setup_rising", "hold_rising"):
            if "clock" not in timing:
                sys.exit(f"{model_path}:{index + 1}: constraint table before its related pin")
            key = (timing["type"].split("_")[0], pin, timing["clock"], match.group(1))
            if key in found:
                sys.exit(f"{model_path}:{index + 1}: a second table for {' '.join(key)}")
            found[key] = table_values(lines, index + 1, model_path)

    missing = sorted(set(checks) - set(found))
    if missing:
        sys.exit(f"{model_path}: no table for {len(missing)} checks of the block, such as "
                 + ", ".join(" ".join(key) for key in missing[:3]))

    raised = []
    for key, margin in checks.items():
        rows = found[key]
        shortfall = margin - rows[0][1][0]
        if shortfall <= ROUNDING_PS:
            continue
        raised.append((shortfall, key, rows[0][1][0], margin))
        for row, (line_index, values) in enumerate(rows):
            text = ",".join(f"{value + shortfall:.2f}" for value in values)
            lines[line_index] = (" values(" if row == 0 else " ") + f'"{text}"' + (",\\" if row < len(rows) - 1 else ");")

    with open(model_path, "w") as file:
        file.write("\n".join(lines))
    raised.sort(reverse=True)
    print(f"{model_path}: {len(checks)} input checks of the block, {len(raised)} tables raised"
          + (f", by up to {raised[0][0]:.2f} ps" if raised else ""))
    for shortfall, key, value, margin in raised[:20]:
        print(f"  {' '.join(key)}: {value:.2f} -> {margin:.2f} ps (+{shortfall:.2f})")


if __name__ == "__main__":
    main()
