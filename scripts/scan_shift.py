"""Scan shift simulation inputs, from the chain order file and the netlist."""

import argparse
import collections
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"]
TESTBENCH = "tests/scan/scan_shift_tb.sv"
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(CK)?(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_")


def fail(message):
    sys.exit(f"scan shift: {message}")


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {what}: {error}")


# kit cell models
# Port directions come from the models' declarations.
def read_models(directory):
    directions = {}
    port_order = {}
    for name in MODEL_FILES:
        text = read_text(pathlib.Path(directory) / name, "kit cell model")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            module, ports, body = match.groups()
            port_order[module] = [port.strip() for port in ports.split(",")]
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            directions[module] = pins
    if not directions:
        fail(f"no cell model found in {directory}")
    return directions, port_order


# netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*(\w+)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|[^)]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path, "netlist")
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path}: no module found")
    body = module.group(3)
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if not instances:
        fail(f"{path}: no cell instance found")
    widths = {}
    for stem in ("scan_in", "scan_out"):
        match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):0\]\s+{stem}\s*;", body, re.M)
        if not match:
            fail(f"{path}: no {stem} bus")
        widths[stem] = int(match.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        fail(f"{path}: {widths['scan_in']} scan inputs and {widths['scan_out']} scan outputs")
    return module.group(1), instances, widths["scan_in"]


def rvt_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def build_loads(instances, directions):
    loads = collections.defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        cell = directions.get(rvt_name(master))
        if cell is None:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if cell.get(pin) == "input":
                loads[net].append((name, pin))
    return loads, unknown


# chain order file
def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path, "chain order file").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                fail(f"{path}:{number}: cannot read the chain line '{line}'")
            index, domain, scan_input, scan_output, length = fields[1:]
            chains.append({
                "index": int(index), "domain": domain, "input": re.sub(r"\\(.)", r"\1", scan_input),
                "output": re.sub(r"\\(.)", r"\1", scan_output), "length": int(length), "flops": [],
            })
        elif len(fields) == 1 and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", fields[0]))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']}: {len(chain['flops'])} flops listed, length says {chain['length']}")
    return chains


def port_index(name, stem, width):
    match = re.fullmatch(rf"{stem}\[(\d+)\]", name)
    if not match or int(match.group(1)) >= width:
        fail(f"'{name}' is not a bit of {stem}[{width - 1}:0]")
    return int(match.group(1))


# chain trace
# From a net, buffers and inverters are followed to the scan inputs and the
# scan output port that they reach. Functional loads are passed over.
def reach(net, instances, loads, output_port):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == output_port:
            found.append(("port", inverted))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inverted))
            elif BUFFER.match(master) and "Y" in pins:
                frontier.append((pins["Y"], inverted))
            elif INVERTER.match(master) and "Y" in pins:
                frontier.append((pins["Y"], inverted ^ 1))
    return found


def trace(chain, instances, loads):
    output_port = chain["output"]
    path = []
    polarity = 0
    net = chain["input"]
    for position in range(chain["length"] + 1):
        found = reach(net, instances, loads, output_port)
        flops = [item for item in found if item[0] != "port"]
        ports = [item for item in found if item[0] == "port"]
        where = chain["input"] if position == 0 else path[-1]
        if position < chain["length"]:
            if len(flops) != 1 or ports:
                fail(f"chain {chain['index']}: after {where} the trace reaches "
                     f"{[item[0] for item in found] or 'nothing'}, not one scan input")
            name, inverted = flops[0]
            if name != chain["flops"][position]:
                fail(f"chain {chain['index']}: stage {position + 1} is {name} in the netlist, "
                     f"{chain['flops'][position]} in the order file")
            path.append(name)
            polarity ^= inverted ^ 1
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain['index']}: {name} has no QN connection")
        else:
            if len(ports) != 1 or flops:
                fail(f"chain {chain['index']}: after {where} the trace reaches "
                     f"{[item[0] for item in found] or 'nothing'}, not {output_port}")
            polarity ^= ports[0][1]
    return polarity


# wrappers for LVT and SLVT cells
def wrappers(masters, port_order, directions):
    lines = ["// Generated by scripts/scan_shift.py: LVT and SLVT cells on the kit's RVT models", ""]
    for master in sorted(masters):
        model = rvt_name(master)
        if model == master:
            continue
        ports = port_order[model]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[model][port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {model} kit_model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    directions, port_order = read_models(arguments.models)
    top, instances, chain_width = read_netlist(arguments.netlist)
    if top != "wimberley_drr":
        fail(f"the netlist's top is {top}, not wimberley_drr")
    loads, unknown = build_loads(instances, directions)
    unknown -= {"fakeram_256x128", "fakeram7_64x256"}
    if unknown:
        fail(f"no model for {sorted(unknown)}")
    chains = read_chains(arguments.chains)

    # every scan flop on exactly one chain
    listed = collections.Counter(flop for chain in chains for flop in chain["flops"])
    repeated = [name for name, count in listed.items() if count > 1]
    if repeated:
        fail(f"{len(repeated)} flops listed more than once, first {repeated[0]}")
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    missing = sorted(set(listed) - scan_flops)
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
    off_chain = sorted(scan_flops - set(listed))
    if off_chain:
        fail(f"{len(off_chain)} scan flops of the netlist are on no chain, first {off_chain[0]}")

    # chain table: length, scan input bit, scan output bit, output inverted
    table = []
    for chain in chains:
        polarity = trace(chain, instances, loads)
        scan_input = port_index(chain["input"], "scan_in", chain_width)
        scan_output = port_index(chain["output"], "scan_out", chain_width)
        table.append(f"{chain['length']:04x}{scan_input:02x}{scan_output:02x}{polarity:02x}")
        print(f"chain {chain['index']:2d} {chain['domain']:4} {chain['input']:12} {chain['output']:13} "
              f"{chain['length']:4d} flops, scan_out {'inverted' if polarity else 'not inverted'}")

    for column, stem in ((2, "scan input"), (3, "scan output")):
        used = collections.Counter(row[2 * column:2 * column + 2] for row in table)
        if max(used.values()) > 1:
            fail(f"a {stem} serves more than one chain")

    domains = collections.Counter(chain["domain"] for chain in chains)
    print(f"{len(chains)} chains ({', '.join(f'{count} {domain}' for domain, count in sorted(domains.items()))}), "
          f"{len(listed)} flops, all traced in the netlist")

    # simulation inputs
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.hex").write_text(
        "// Generated by scripts/scan_shift.py from " + arguments.chains + "\n" + "\n".join(table) + "\n")
    masters = {master for master, _ in instances.values()}
    (out / "cells_vt.v").write_text(wrappers(masters, port_order, directions))
    root = pathlib.Path(__file__).resolve().parent.parent
    files = [str(pathlib.Path(arguments.models).resolve() / name) for name in MODEL_FILES]
    files += [str(out.resolve() / "cells_vt.v")]
    files += [str(root / name) for name in MACRO_MODELS]
    files += [str(pathlib.Path(arguments.netlist).resolve()), str(root / TESTBENCH)]
    run = ["--top scan_shift_tb", f"-G CHAINS={chain_width}", f"+chain_table={out.resolve() / 'chains.hex'}",
           f"+chain_count={len(chains)}", f"+seed={arguments.seed}"] + files
    (out / "run.f").write_text("\n".join(run) + "\n")


if __name__ == "__main__":
    main()
