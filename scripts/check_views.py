"""Hand-off views of wimberley_drr against each other, the kit and the block's own timing."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb

DESIGN = "wimberley_drr"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M7"
DBU = 1000

# The keep-out is a quarter of the core's width and a third of its height,
# reaching the die's edge. The core lies 1.08 um inside the die and the box
# is snapped to sites and half rows, so against the die each share may be off
# by up to 1% of the die's side.
KEEPOUT_SHARES = (0.25, 1.0 / 3.0)
KEEPOUT_TOLERANCE = 0.01

# The model is timed by the router in a wrapper, with the block's own
# constraints. Setup and hold come out as in the block: the model takes them
# from the same paths, and the view script raises those that the model writer
# reads short (paths through an output-to-output cell arc). Clock-to-output is looked up in the driver's table at the
# whole load on the port, where the block's timer also sees the resistance
# of the wire to it, and these differ by a picosecond or so. 5 ps, half a
# percent of the core_clk period, is allowed.
TOLERANCE_PS = 5.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
        return None


# netlist

def netlist_ports(path):
    text = read_text(path)
    if text is None:
        return None, []
    module = re.search(rf"^module {DESIGN} \(([^;]*)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path}: no module {DESIGN}")
        return None, []
    names = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for line in module.group(2).splitlines():
        declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*$", line)
        if declaration:
            direction, high, low, name = declaration.groups()
            bits = (int(high), int(low)) if high else None
            ports[name] = (direction, bits)
        elif re.match(r"\s*(input|output|inout)\b", line):
            fail(f"{path}: unparsed port declaration '{line.strip()}'")
    if sorted(names) != sorted(ports):
        fail(f"{path}: the header names {len(names)} ports and {len(ports)} are declared")
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", module.group(2), re.M)
    return ports, masters


def bus_ports(bits, what):
    """Groups single bits such as cmd_data[3] into buses with their range."""
    ports = {}
    members = {}
    for name, direction in bits.items():
        part = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if part:
            members.setdefault(part.group(1), []).append((int(part.group(2)), direction))
        else:
            ports[name] = (direction, None)
    for name, entries in members.items():
        indices = sorted(index for index, _ in entries)
        directions = {direction for _, direction in entries}
        if indices != list(range(indices[0], indices[-1] + 1)) or len(directions) != 1:
            fail(f"{what}: bus {name} has gaps or mixed directions")
        ports[name] = (directions.pop(), (indices[-1], indices[0]))
    return ports


def compare_ports(reference, ports, what):
    if ports is None:
        return
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            fail(f"{what}: port {name} is missing")
        elif name not in reference:
            fail(f"{what}: port {name} is not in the netlist")
        else:
            direction, bits = reference[name]
            other_direction, other_bits = ports[name]
            if direction != other_direction:
                fail(f"{what}: port {name} is {other_direction}, the netlist's is {direction}")
            width = abs(bits[0] - bits[1]) + 1 if bits else 1
            other_width = abs(other_bits[0] - other_bits[1]) + 1 if other_bits else 1
            if width != other_width or (bits and other_bits and sorted(bits) != sorted(other_bits)):
                fail(f"{what}: port {name} is {other_bits or 'one bit'}, the netlist's is {bits or 'one bit'}")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = read_text(path)
    if text is None:
        return None
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"{path}:{line}: unparsed text")
        return None

    def block(index, group):
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            follower = tokens[index + 1] if index + 1 < len(tokens) else ""
            if follower == ":":
                end = tokens.index(";", index + 2)
                if any(token in "{}()" for token in tokens[index + 2:end]):
                    raise ValueError(f"attribute {name} runs on")
                group.attributes.setdefault(name, []).append(unquote(" ".join(tokens[index + 2:end])))
                index = end + 1
            elif follower == "(":
                end = tokens.index(")", index + 2)
                arguments = [unquote(token) for token in tokens[index + 2:end] if token != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    index = block(index + 1, child)
                    if index >= len(tokens) or tokens[index] != "}":
                        raise ValueError(f"group {name} is not closed")
                    index += 1
                else:
                    group.attributes.setdefault(name, []).append(arguments)
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ValueError(f"unexpected '{name}' at token {index}")
        return index

    root = Group("", [])
    try:
        end = block(0, root)
    except ValueError as error:
        fail(f"{path}: unparsed Liberty: {error}")
        return None
    libraries = root.find("library")
    if end != len(tokens) or len(libraries) != 1:
        fail(f"{path}: unparsed Liberty after token {end}")
        return None
    return libraries[0]


def liberty_cell(library, path):
    cells = [cell for cell in library.find("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {DESIGN}")
        return None
    return cells[0]


def liberty_pins(cell):
    """Every bit's pin group, with buses opened."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.arguments[0]] = member
    return pins


def liberty_ports(library, cell, path):
    ports = {}
    types = {group.arguments[0]: group for group in library.find("type")}
    for group in cell.groups:
        if group.kind == "pin":
            ports[group.arguments[0]] = (group.value("direction"), None)
        elif group.kind == "bus":
            name = group.arguments[0]
            bus_type = types.get(group.value("bus_type"))
            if bus_type is None:
                fail(f"{path}: bus {name} has no type")
                continue
            high, low = int(bus_type.value("bit_from")), int(bus_type.value("bit_to"))
            members = sorted(int(re.fullmatch(rf"{name}\[(\d+)\]", member.arguments[0]).group(1))
                             for member in group.find("pin"))
            if members != list(range(min(high, low), max(high, low) + 1)) \
                    or int(bus_type.value("bit_width")) != len(members):
                fail(f"{path}: bus {name} has {len(members)} pins against its type's {bus_type.value('bit_width')}")
            ports[name] = (group.value("direction"), (high, low))
    return ports


# LEF

def read_lef(path):
    text = read_text(path)
    if text is None:
        return None
    tokens = " ".join(line.split("#", 1)[0] for line in text.splitlines()).split()
    macro = {"pins": {}, "obstructions": {}, "size": None}
    index = 0

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    def shapes(target):
        nonlocal index
        layer = None
        while tokens[index] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                target.setdefault(layer, []).append(tuple(float(word) for word in words[1:]))
            else:
                raise ValueError(f"unexpected {' '.join(words)}")
        index += 1

    try:
        while index < len(tokens):
            word = tokens[index]
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement()
            elif word == "UNITS":
                index = tokens.index("UNITS", index + 1) + 1
            elif word == "MACRO":
                name = tokens[index + 1]
                if name != DESIGN:
                    raise ValueError(f"macro {name}")
                index += 2
                while tokens[index] != "END":
                    word = tokens[index]
                    if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                        statement()
                    elif word == "SIZE":
                        words = statement()
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif word == "PIN":
                        pin_name = tokens[index + 1]
                        index += 2
                        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
                        while tokens[index] != "END":
                            if tokens[index] == "PORT":
                                index += 1
                                shapes(pin["shapes"])
                            else:
                                words = statement()
                                if words[0] == "DIRECTION":
                                    pin["direction"] = words[1]
                                elif words[0] == "USE":
                                    pin["use"] = words[1]
                                elif not (words[0] == "SHAPE" or words[0].startswith("ANTENNA")):
                                    raise ValueError(f"pin {pin_name}: unexpected {' '.join(words)}")
                        if tokens[index + 1] != pin_name:
                            raise ValueError(f"pin {pin_name} ends as {tokens[index + 1]}")
                        index += 2
                        macro["pins"][pin_name] = pin
                    elif word == "OBS":
                        index += 1
                        shapes(macro["obstructions"])
                    else:
                        raise ValueError(f"unexpected {word} in the macro")
                if tokens[index + 1] != DESIGN:
                    raise ValueError(f"macro {DESIGN} ends as {tokens[index + 1]}")
                index += 2
            elif word == "END" and tokens[index + 1] == "LIBRARY":
                index += 2
            else:
                raise ValueError(f"unexpected {word}")
    except (ValueError, IndexError) as error:
        fail(f"{path}: unparsed LEF near token {index}: {error}")
        return None
    if macro["size"] is None:
        fail(f"{path}: no SIZE")
        return None
    return macro


def region(boxes):
    result = kdb.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(kdb.Box(round(x0 * DBU), round(y0 * DBU), round(x1 * DBU), round(y1 * DBU)))
    return result.merged()


def layer_pitches(path):
    text = read_text(path)
    pitches = {}
    if text is None:
        return pitches
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if pitch:
            pitches[name] = float(pitch.group(1))
    return pitches


def check_lef(macro, pitches, path):
    width, height = macro["size"]
    die = region([(0.0, 0.0, width, height)])
    obstructions = macro["obstructions"]
    outside = sorted(set(obstructions) - set(SIGNAL_LAYERS))
    if outside:
        fail(f"{path}: obstructions on {', '.join(outside)}, which belong to the top")
    for layer in SIGNAL_LAYERS:
        if layer not in obstructions:
            fail(f"{path}: no obstruction on {layer}")

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        pins = [name for name, pin in supplies.items() if pin["use"] == use]
        if not pins:
            fail(f"{path}: no {use.lower()} pin")
        for name in pins:
            layers = set(supplies[name]["shapes"])
            if layers != {SUPPLY_LAYER}:
                fail(f"{path}: supply pin {name} is on {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")

    # every pin clear of the obstructions on its layer
    for layer in SIGNAL_LAYERS:
        closed = region(obstructions.get(layer, []))
        hidden = [name for name, pin in macro["pins"].items()
                  if not (region(pin["shapes"].get(layer, [])) & closed).is_empty()]
        if hidden:
            fail(f"{path}: obstruction on {layer} covers pin {', '.join(sorted(hidden)[:5])}"
                 + (f" and {len(hidden) - 5} more" if len(hidden) > 5 else ""))

    # keep-out
    corner = kdb.Point(round(width * DBU) - 1, round(height * DBU) - 1)
    keepouts = set()
    for layer in SIGNAL_LAYERS:
        free = [polygon for polygon in (die - region(obstructions.get(layer, []))).each_merged()
                if polygon.inside(corner)]
        if not free or not free[0].is_box():
            fail(f"{path}: no free rectangle at the north-east corner on {layer}")
            continue
        keepouts.add(free[0].bbox())
    if len(keepouts) > 1:
        fail(f"{path}: the free north-east corner differs between layers: {sorted(str(box) for box in keepouts)}")
    keepout = None
    if len(keepouts) == 1:
        keepout = keepouts.pop()
        shares = (keepout.width() / DBU / width, keepout.height() / DBU / height)
        if keepout.right != round(width * DBU) or keepout.top != round(height * DBU) \
                or any(abs(share - planned) > KEEPOUT_TOLERANCE for share, planned in zip(shares, KEEPOUT_SHARES)):
            fail(f"{path}: the keep-out {keepout} takes {shares[0]:.4f} of the width and {shares[1]:.4f} of the height")
        inside = [name for name, pin in macro["pins"].items()
                  if any(not (region(boxes) & kdb.Region(keepout)).is_empty() for boxes in pin["shapes"].values())]
        if inside:
            fail(f"{path}: pins in the keep-out: {', '.join(sorted(inside)[:5])}")
        print(f"lef: keep-out {keepout.left / DBU:.3f} {keepout.bottom / DBU:.3f} to {keepout.right / DBU:.3f} "
              f"{keepout.top / DBU:.3f} um, {shares[0]:.4f} of the width and {shares[1]:.4f} of the height")

    # The obstructions must close each signal layer but for the keep-out and
    # two pitches round each pin.
    for layer in SIGNAL_LAYERS:
        if layer not in pitches:
            fail(f"no pitch for {layer} in the technology LEF")
            continue
        margin = round(2 * pitches[layer] * DBU)
        open_area = die - region(obstructions.get(layer, []))
        if keepout is not None:
            open_area -= kdb.Region(keepout)
        for pin in macro["pins"].values():
            open_area -= region(pin["shapes"].get(layer, [])).sized(margin)
        if not open_area.is_empty():
            fail(f"{path}: {open_area.area() / DBU ** 2:.3f} um2 of {layer} is open away from the pins and the keep-out")

    # signal pins on the die's edge and on signal layers
    sides = {}
    for name, pin in macro["pins"].items():
        if name in supplies:
            continue
        layers = set(pin["shapes"])
        if not layers or not layers <= set(SIGNAL_LAYERS):
            fail(f"{path}: pin {name} is on {', '.join(sorted(layers)) or 'no layer'}")
        for layer, boxes in pin["shapes"].items():
            for x0, y0, x1, y1 in boxes:
                side = "west" if x0 <= 0 else "east" if x1 >= width else "south" if y0 <= 0 else \
                    "north" if y1 >= height else None
                if side is None:
                    fail(f"{path}: pin {name} does not reach the die's edge")
                else:
                    sides.setdefault(side, set()).add(name)
    print("lef: signal pins by side: " + ", ".join(f"{side} {len(names)}" for side, names in sorted(sides.items())))


def router_read(router, script, tech_lef, view_lef, log_path, macro):
    environment = dict(os.environ, TECH_LEF=str(tech_lef), VIEW_LEF=str(view_lef))
    try:
        result = subprocess.run(router.split() + [str(script)], env=environment, capture_output=True, text=True,
                                timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the router could not read the LEF: {error}")
        return
    output = result.stdout + result.stderr
    pathlib.Path(log_path).write_text(output)
    if result.returncode != 0:
        fail(f"the router exits {result.returncode} reading the LEF (see {log_path})")
        return
    for line in output.splitlines():
        if re.search(r"\[(ERROR|WARNING)|^Error", line):
            fail(f"the router on the LEF: {line.strip()}")
    size = re.search(r"^macro (\S+) ([\d.]+) ([\d.]+)$", output, re.M)
    pins = dict(re.findall(r"^pin (\S+) (\S+) \S+$", output, re.M))
    if not size or size.group(1) != DESIGN:
        fail("the router found no macro in the LEF")
        return
    if abs(float(size.group(2)) - macro["size"][0]) > 0.001 or abs(float(size.group(3)) - macro["size"][1]) > 0.001:
        fail(f"the router reads the macro as {size.group(2)} x {size.group(3)} um")
    expected = {name.replace("\\", ""): pin["direction"] for name, pin in macro["pins"].items()}
    read = {name.replace("\\", ""): direction for name, direction in pins.items()}
    if read != expected:
        differing = sorted(set(read.items()) ^ set(expected.items()))
        fail(f"the router reads other pins than the LEF states: {differing[:5]}")
    print(f"router: read {DESIGN} with {len(read)} pins and obstructions on "
          + " ".join(sorted(set(re.findall(r"^obstruction (\S+)$", output, re.M)))))


# SPEF

def spef_ports(path):
    ports = {}
    design = None
    section = False
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*PORTS"):
                    section = True
                elif section:
                    words = line.split()
                    if not words:
                        continue
                    if words[0].startswith("*"):
                        break
                    if len(words) != 2 or words[1] not in ("I", "O", "B"):
                        fail(f"{path}: unparsed port line '{line.strip()}'")
                        continue
                    ports[words[0].replace("\\", "")] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None
    if design != DESIGN or not ports:
        fail(f"{path}: design {design} with {len(ports)} ports")
        return None
    return bus_ports(ports, path)


# timing

def read_port_timing(path):
    text = read_text(path)
    rows = {"setup": {}, "hold": {}, "c2q": {}, "bounded": set()}
    if text is None:
        return None
    for line in text.splitlines():
        words = line.split()
        try:
            if words[0] in ("setup", "hold") and len(words) == 5:
                rows[words[0]][tuple(words[1:4])] = float(words[4])
            elif words[0] == "c2q" and len(words) == 6:
                rows["c2q"][tuple(words[1:4])] = (float(words[4]), float(words[5]))
            elif words[0] == "bounded" and len(words) == 2:
                rows["bounded"].add(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line '{line}'")
            return None
    if not rows["setup"] or not rows["hold"] or not rows["c2q"]:
        fail(f"{path}: no setup, hold or clock-to-output rows")
        return None
    return rows


def model_timing(router, script, views, work, tech_lef, mode, corner, reference):
    """Times the model of one mode and corner in a wrapper with the same constraints as the block."""
    wrapper = work / "model_top.v"
    names = sorted(reference)
    declarations = [f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};"
                    for name, (direction, bits) in sorted(reference.items())]
    wrapper.write_text(f"module {DESIGN}_check ({', '.join(names)});\n" + "\n".join(declarations)
                       + f"\n  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")

    # The model has no inner pins, registers or macros, so constraints that
    # name them are left out, and port delays count from the clock ports.
    text = read_text(views / f"{DESIGN}_{mode}.sdc")
    if text is None:
        return None
    lines = []
    for line in text.splitlines():
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if not re.search(r"set_driving_cell|get_pins|all_registers|get_lib_cells", line):
            lines.append(line)
    constraints = work / f"model_{mode}.sdc"
    constraints.write_text("\n".join(lines) + "\n")

    table = work / f"model_{mode}_{corner}.tsv"
    environment = dict(os.environ, CHECK_LEF=f"{tech_lef} {views / f'{DESIGN}.lef'}",
                       CHECK_MODEL=str(views / f"{DESIGN}_{mode}_{corner}.lib"), CHECK_WRAPPER=str(wrapper),
                       CHECK_TOP=f"{DESIGN}_check", CHECK_SDC=str(constraints), CHECK_TIMING=str(table))
    log = work / f"model_{mode}_{corner}.log"
    try:
        result = subprocess.run(router.split() + [str(script)], env=environment, capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the router could not time the {mode} {corner} model: {error}")
        return None
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the router exits {result.returncode} timing the {mode} {corner} model (see {log})")
        return None
    for line in (result.stdout + result.stderr).splitlines():
        if re.search(r"\[(ERROR|WARNING)|^Error", line):
            fail(f"the router on the {mode} {corner} model: {line.strip()}")
    return read_port_timing(table)


def compare_timing(block, model, mode, corner):
    for kind, label in (("setup", "port setup"), ("hold", "port hold"), ("c2q", "clock-to-output")):
        missing = sorted(set(block[kind]) - set(model[kind]))
        extra = sorted(set(model[kind]) - set(block[kind]))
        if missing:
            fail(f"{mode} {corner} model: no {label} at {len(missing)} port edges that the block times, such as "
                 + ", ".join(" ".join(key) for key in missing[:3]))
        if extra:
            fail(f"{mode} {corner} model: {label} at {len(extra)} port edges that the block does not time, such as "
                 + ", ".join(" ".join(key) for key in extra[:3]))
        entries = []
        for key in sorted(set(block[kind]) & set(model[kind])):
            value, block_value = model[kind][key], block[kind][key]
            if kind == "c2q":
                if value[1] != block_value[1]:
                    fail(f"{mode} {corner} model: {key[0]} is loaded with {value[1]} fF, the block with {block_value[1]} fF")
                value, block_value = value[0], block_value[0]
            entries.append((value - block_value, key, value, block_value))
        if not entries:
            fail(f"{mode} {corner} model: no {label} compared")
            continue
        worst = max(entries, key=lambda entry: abs(entry[0]))
        mean = sum(entry[0] for entry in entries) / len(entries)
        print(f"timing {mode} {corner}: {label} at {len(entries)} port edges, model less block mean {mean:+.2f} ps, "
              f"worst {worst[0]:+.2f} ps at {' '.join(worst[1])} ({worst[2]:.2f} against {worst[3]:.2f})")
        for difference, key, value, block_value in entries:
            if abs(difference) > TOLERANCE_PS:
                fail(f"{mode} {corner} model: {label} of {key[0]} ({key[2]}, {key[1]}) is {value:.2f} ps, "
                     f"the block's {block_value:.2f} ps, {difference:+.2f} ps apart")
    if model["bounded"] != block["bounded"]:
        fail(f"{mode} {corner} model: other inputs are bounded by set_max_delay than in the block")
    bounded = sorted(block["bounded"])
    print(f"timing {mode} {corner}: {len(bounded)} inputs bounded by set_max_delay and not compared"
          + (": " + " ".join(bounded[:6]) + (" ..." if len(bounded) > 6 else "") if bounded else ""))


# GDS

def check_gds(path, size):
    try:
        layout = kdb.Layout()
        layout.read(str(path))
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail(f"{path}: top cells {tops}")
        return
    box = layout.top_cell().dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - size[0]) > 0.001 \
            or abs(box.top - size[1]) > 0.001:
        fail(f"{path}: the layout spans {box}, the LEF's outline is {size[0]} x {size[1]} um")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    cells = [cell for cell in empty if "ASAP7" in cell]
    if cells:
        fail(f"{path}: standard cells without layout: {', '.join(cells[:5])}")
    print(f"gds: top {DESIGN}, {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kit-liberty", required=True, help="folder of the kit's Liberty")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--timing", action="append", default=[],
                        help="MODE_CORNER=TABLE of the block's port timing, at SS at least")
    parser.add_argument("--timing-log", action="append", default=[], help="log of the session that made a table")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.views)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    here = pathlib.Path(__file__).resolve().parent

    names = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}_sim.v", f"{DESIGN}_scan_chains.txt", f"{DESIGN}.lef"]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    for name in names:
        if not (views / name).is_file():
            fail(f"{views / name} is missing")

    # netlists
    reference, masters = netlist_ports(views / f"{DESIGN}_sim.v")
    routed, routed_masters = netlist_ports(views / f"{DESIGN}.v")
    if reference is None:
        fail("no netlist ports to compare the views with")
        reference = {}
    compare_ports(reference, routed, f"{DESIGN}.v")
    physical = sorted({master for master in masters if re.match(r"(TAPCELL|FILLER|DECAP)", master)})
    if physical:
        fail(f"{DESIGN}_sim.v holds physical-only cells: {', '.join(physical[:5])}")
    if len(routed_masters) <= len(masters):
        fail(f"{DESIGN}.v has {len(routed_masters)} instances, no more than the simulation netlist's {len(masters)}")
    print(f"netlist: {len(reference)} ports, {len(routed_masters)} instances routed, {len(masters)} for simulation")

    # scan chains
    chains = read_text(views / f"{DESIGN}_scan_chains.txt")
    simulation = read_text(views / f"{DESIGN}_sim.v") or ""
    if chains is not None:
        instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", simulation, re.M))
        flops = [line.strip().replace("\\", "") for line in chains.splitlines()
                 if line.strip() and not line.startswith(("#", "chain "))]
        headers = re.findall(r"^chain \d+ \w+ (\S+) (\S+) (\d+)$", chains, re.M)
        missing = [flop for flop in flops if flop not in instances]
        lengths = sum(int(length) for _, _, length in headers)
        if missing or not headers or lengths != len(flops):
            fail(f"scan chains: {len(headers)} chains of {lengths} flops, {len(flops)} listed, "
                 f"{len(missing)} not in the netlist (such as {missing[:2]})")
        ports = {port for header in headers for port in header[:2]}
        absent = sorted(port for port in ports if port.split("[")[0] not in reference)
        if absent:
            fail(f"scan chains: ports {', '.join(absent[:5])} are not in the netlist")
        print(f"scan chains: {len(headers)} chains of {len(flops)} flops, {len(flops) - len(missing)} found in the netlist")

    # LEF
    macro = read_lef(views / f"{DESIGN}.lef")
    if macro is not None:
        signals = {name: pin["direction"].lower() if pin["direction"] else None
                   for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        compare_ports(reference, bus_ports(signals, "LEF"), f"{DESIGN}.lef")
        check_lef(macro, layer_pitches(arguments.tech_lef), f"{DESIGN}.lef")
        router_read(arguments.router, here / "check_lef_read.tcl", arguments.tech_lef, views / f"{DESIGN}.lef",
                    work / "lef_read.log", macro)
        check_gds(views / f"{DESIGN}.gds", macro["size"])

    # parasitics
    for corner in CORNERS:
        compare_ports(reference, spef_ports(views / f"{DESIGN}_{corner}.spef"), f"{DESIGN}_{corner}.spef")

    # Liberty
    tables = dict(entry.split("=", 1) for entry in arguments.timing)
    kit_libraries = {}
    for mode in MODES:
        clocks = {"func": {"core_clk", "d2d_clk"}, "shift": {"scan_clk"}}[mode]
        for corner in CORNERS:
            path = views / f"{DESIGN}_{mode}_{corner}.lib"
            library = read_liberty(path)
            if library is None:
                continue
            cell = liberty_cell(library, path)
            if cell is None:
                continue
            compare_ports(reference, liberty_ports(library, cell, path), path.name)
            if library.arguments != [f"{DESIGN}_{mode}_{corner}"]:
                fail(f"{path}: library {library.arguments}")
            if corner not in kit_libraries:
                kit = sorted(pathlib.Path(arguments.kit_liberty).glob(f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib"))
                kit_libraries[corner] = read_liberty(kit[0]) if kit else None
            kit_library = kit_libraries[corner]
            if kit_library is None:
                fail(f"no kit Liberty for {corner}")
            else:
                for name in ("nom_voltage", "nom_temperature"):
                    if library.value(name) is None or kit_library.value(name) is None \
                            or float(library.value(name)) != float(kit_library.value(name)):
                        fail(f"{path}: {name} {library.value(name)}, the kit's {corner} is {kit_library.value(name)}")
            area = float(cell.value("area") or 0)
            leakage = float(cell.value("cell_leakage_power") or 0)
            if macro is not None and abs(area - macro["size"][0] * macro["size"][1]) > 0.01:
                fail(f"{path}: area {area}, the LEF's outline is {macro['size'][0] * macro['size'][1]:.3f} um2")
            if leakage <= 0:
                fail(f"{path}: no leakage")
            pins = liberty_pins(cell)
            for clock in sorted(clocks):
                kinds = {group.value("timing_type") for group in pins[clock].find("timing")} if clock in pins else set()
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                    fail(f"{path}: no clock insertion on {clock}")
            kinds = {group.value("timing_type") for pin in pins.values() for group in pin.find("timing")}
            for kind in ("setup_rising", "hold_rising", "rising_edge"):
                if kind not in kinds:
                    fail(f"{path}: no {kind} arc")
            print(f"liberty {mode} {corner}: {library.value('nom_voltage')} V, {library.value('nom_temperature')} C, "
                  f"area {area:.1f} um2, leakage {leakage / 1e6:.3f} uW")
            table = tables.pop(f"{mode}_{corner}", None)
            if table is None:
                if corner == "SS":
                    fail(f"no block timing for {mode} at SS")
                continue
            block = read_port_timing(table)
            model = model_timing(arguments.router, here / "port_timing.tcl", views, work, arguments.tech_lef,
                                 mode, corner, reference)
            if block is not None and model is not None:
                compare_timing(block, model, mode, corner)

    if tables:
        fail(f"block timing for no view: {', '.join(sorted(tables))}")

    # constraints
    for log in arguments.timing_log:
        text = read_text(log) or ""
        for line in text.splitlines():
            if re.search(r"\[(ERROR|WARNING) STA|^Error", line):
                fail(f"{log}: {line.strip()}")
    macros = set(re.findall(r"^\s*fakeram\w*\s+\\(\S+)\s*\(", simulation, re.M))
    for mode in MODES:
        text = read_text(views / f"{DESIGN}_{mode}.sdc") or ""
        for helper in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}", "clock_tree_built"):
            if helper in text:
                fail(f"{DESIGN}_{mode}.sdc still holds {helper}")
        for command in ("create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay"):
            if command not in text:
                fail(f"{DESIGN}_{mode}.sdc has no {command}")
        schedule = text.split("# skew schedule", 1)
        unlisted = sorted(name for name in macros if len(schedule) < 2 or name not in schedule[1])
        if not macros or unlisted:
            fail(f"{DESIGN}_{mode}.sdc: macros without a planned offset: {', '.join(unlisted) or 'no macros found'}")

    print(f"views: {'pass' if not failures else f'FAIL ({len(failures)})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure like any other
        print(f"FAIL: the check stopped on {type(error).__name__}: {error}")
        print(f"views: FAIL ({len(failures) + 1})")
        sys.exit(1)
