"""Share of each threshold voltage among the standard cells of a netlist.

    python3 scripts/vt_share.py NETLIST.v [--slvt-limit PCT]

Exits 1 when the SLVT share is above the limit (the specification's 28%).
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--slvt-limit", type=float, default=28.0)
arguments = parser.parse_args()

counts = collections.Counter()
for match in re.finditer(r"^\s*\w+_ASAP7_75t_(R|L|SL|SRAM)\s", open(arguments.netlist).read(), re.M):
    counts[match.group(1)] += 1

total = sum(counts.values())
if not total:
    sys.exit(f"{arguments.netlist}: no ASAP7 standard cell found")
names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
for flavour in ("R", "L", "SL", "SRAM"):
    print(f"{names[flavour]:5} {counts[flavour]:7d} {100 * counts[flavour] / total:6.2f}%")
share = 100 * counts["SL"] / total
print(f"cells {total}, SLVT {share:.2f}% against a limit of {arguments.slvt_limit:g}%")
sys.exit(1 if share > arguments.slvt_limit else 0)
