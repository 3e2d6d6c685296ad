"""Write the patched copy's design description for sign-off from the project's
root: every path under the copy, and each bench run reading the copy's cases."""

import json
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(f"{copy}/{source}"))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
for macro in design["macros"]:
    if macro.get("model"):
        macro["model"] = [moved(path) for path in macro["model"]]
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
cases = [path for path in bench["data"] if path.endswith("tests/cases")]
if len(cases) != 1:
    sys.exit(f"{source}: the bench data has no single tests/cases folder")
bench["plusargs"] = [f"{plusargs} +cases={cases[0]}" for plusargs in bench["plusargs"]]

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
