"""Print each layout file of flow/ with the first stage that reads it.

A file named by a hook variable of the flow's config belongs to that hook's
stage, and so does every file that such a file names in turn (shared
procedures). The config itself belongs to the floorplan. Files that no hook
reaches, such as a picture script, are left out.
"""

import pathlib
import re
import sys

STAGES = ["floorplan", "place", "cts", "route", "finish"]
NAME = r"[\w./$()-]*?([\w-]+\.(?:tcl|py|cfg|txt|json))"


def stage_of(variable):
    if variable.startswith("MACRO_PLACE"):
        return "floorplan"
    for stage, words in (("cts", ["CTS"]), ("finish", ["FINAL", "DENSITY_FILL", "GDS"]),
                         ("route", ["ROUTE", "FILL", "ANTENNA"]), ("place", ["PLACE", "RESIZE"])):
        if any(word in variable for word in words):
            return stage
    return "floorplan"


def earlier(first, path, stage):
    if path not in first or STAGES.index(stage) < STAGES.index(first[path]):
        first[path] = stage
        return True
    return False


config = pathlib.Path(sys.argv[1])
folder = config.parent
first = {config: "floorplan"}
pending = []
for line in config.read_text().splitlines():
    match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
    if match:
        variable, value = match.groups()
        for name in re.findall(NAME, value):
            path = folder / name
            if path.exists() and earlier(first, path, stage_of(variable)):
                pending.append(path)

while pending:
    path = pending.pop()
    for name in re.findall(NAME, path.read_text(errors="replace")):
        named = folder / name
        if named.exists() and named != path and earlier(first, named, first[path]):
            pending.append(named)

for path in sorted(first):
    print(first[path], path.as_posix())
