"""Hold the frozen design's sources to release 1.2's hashes (eco/frozen.sha256).

Usage: check_frozen.py MANIFEST INPUTS [--root DIR]
INPUTS is what `make frozen-inputs` prints for each grade.
"""

import argparse
import hashlib
import os
import re
import sys

# Folders whose every file must be in the manifest, so that a file added to
# them is caught. flow/ is not one, since it also holds the ECO's and the
# picture's scripts; a new layout file shows up among the base's inputs.
CLOSED = ["rtl", "designs", "constraints", "tb", "tests", "flow/grades"]

parser = argparse.ArgumentParser()
parser.add_argument("manifest")
parser.add_argument("inputs")
parser.add_argument("--root", default=".")
arguments = parser.parse_args()

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL: {message}")


def digest(data):
    return hashlib.sha256(data).hexdigest()


# manifest
files = {}
settings = {}
try:
    with open(arguments.manifest, encoding="utf-8") as manifest:
        lines = manifest.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    print(f"FAIL: cannot read the manifest: {error}")
    print("frozen sources: fail")
    sys.exit(1)

for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
    if not match:
        fail(f"{arguments.manifest} line {number} is not a hash and a path: {line!r}")
        continue
    value, name = match.groups()
    table = settings if name.startswith("settings:") else files
    key = name.removeprefix("settings:")
    if key in table:
        fail(f"{arguments.manifest} lists {name} twice")
    table[key] = value

if not files or not settings:
    fail(f"{arguments.manifest} holds {len(files)} files and {len(settings)} settings")

# every file of release 1.2, by content
checked = 0
for path, expected in sorted(files.items()):
    full = os.path.join(arguments.root, path)
    if not os.path.lexists(full):
        fail(f"missing {path}")
        continue
    try:
        with open(full, "rb") as source:
            actual = digest(source.read())
    except OSError as error:
        fail(f"unreadable {path} ({error.strerror})")
        continue
    if actual != expected:
        fail(f"changed {path} (sha256 {actual[:12]}, manifest {expected[:12]})")
    checked += 1

# files added to the frozen folders
for folder in CLOSED:
    top = os.path.join(arguments.root, folder)
    if not os.path.isdir(top):
        fail(f"missing folder {folder}")
        continue
    for directory, subfolders, names in os.walk(top):
        subfolders.sort()
        for name in sorted(names):
            path = os.path.relpath(os.path.join(directory, name), arguments.root)
            if path not in files:
                fail(f"added {path}, not in the manifest")

# what make says the base of each grade reads
grades = set()
outside = set()
try:
    with open(arguments.inputs, encoding="utf-8") as inputs:
        entries = inputs.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read the base's inputs: {error}")
    entries = []

for line in entries:
    kind, _, rest = line.partition(" ")
    if kind == "file" and rest:
        path = os.path.normpath(rest)
        if os.path.isabs(path) or path.startswith(".."):
            outside.add(path)
        elif path not in files:
            fail(f"{path} is read by the base but is not in the manifest")
    elif kind == "settings" and " " in rest:
        grade, text = rest.split(" ", 1)
        grades.add(grade)
        if grade not in settings:
            fail(f"no settings of {grade} in the manifest")
        elif digest((text + "\n").encode()) != settings[grade]:
            fail(f"layout settings of {grade} differ from the manifest: {text}")
    else:
        fail(f"unparsed line of the base's inputs: {line!r}")

for grade in sorted(set(settings) - grades):
    fail(f"the base's inputs of {grade} are not listed")

for path in sorted(outside):
    print(f"outside the project, not checked: {path}")

if faults:
    print(f"frozen sources: fail ({len(faults)} faults)")
    sys.exit(1)
print(f"frozen sources: pass ({checked} files and the layout settings of {len(grades)} grades as the manifest holds them)")
