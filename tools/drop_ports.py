"""Copy a flat netlist with the named output ports of its top turned into wires."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in names]
if len(kept) + len(names) != len(ports):
    sys.exit(f"ports not found: {sorted(names - set(ports))}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for name in names:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"\1wire\2" + name + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration for {name}")

sys.stdout.write(text)
