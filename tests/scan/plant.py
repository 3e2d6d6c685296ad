"""Copies of the netlist and chain order file with one planted scan fault."""

import pathlib
import re
import sys

fault, netlist, chains, out_netlist, out_chains = sys.argv[1:]
netlist_text = pathlib.Path(netlist).read_text()
chain_lines = pathlib.Path(chains).read_text().splitlines()

# stage lines of each chain, by line number
stages = []
for number, line in enumerate(chain_lines):
    if line.startswith("chain "):
        stages.append([])
    elif stages and line.strip() and not line.startswith("#"):
        stages[-1].append(number)


def tie_pin(text, stage_line, pin):
    name = re.sub(r"\\(.)", r"\1", chain_lines[stage_line].strip())
    pattern = re.compile(r"(\\?" + re.escape(name) + r"\s*\(.*?\." + pin + r"\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"no {pin} pin of {name} in {netlist}")
    return text


# Stages count from the scan input. A swap breaks the order file, and a pin
# tied low breaks the shift in the netlist while its trace still passes.
if fault == "swap":
    first, second = stages[3][100], stages[3][101]
    chain_lines[first], chain_lines[second] = chain_lines[second], chain_lines[first]
elif fault == "enable":
    netlist_text = tie_pin(netlist_text, stages[5][199], "SE")
elif fault == "clock":
    netlist_text = tie_pin(netlist_text, stages[-1][9], "CLK")
else:
    sys.exit(f"unknown fault {fault}")

pathlib.Path(out_netlist).write_text(netlist_text)
pathlib.Path(out_chains).write_text("\n".join(chain_lines) + "\n")
