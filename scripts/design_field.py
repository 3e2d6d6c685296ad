"""Print a field of a design description for make: the RTL files, or the
defines as NAME=VALUE words."""

import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2]
value = design.get(field) or []
if isinstance(value, dict):
    value = [f"{name}={setting}" for name, setting in value.items()]
print(" ".join(str(item) for item in value))
