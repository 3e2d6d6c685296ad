"""Copy of the views with one planted fault; unchanged files are linked."""

import pathlib
import re
import sys

DESIGN = "wimberley_drr"


def edit(folder, name, change):
    path = folder / name
    text = path.read_text()
    changed = change(text)
    if changed == text:
        sys.exit(f"plant: nothing changed in {name}")
    path.unlink()
    path.write_text(changed)


def pin_block(text, pin):
    start = text.index(f'pin("{pin}") {{')
    return start, text.index("\n    }\n", start)


def wrong_direction(text):
    start, end = pin_block(text, "d2d_valid")
    return text[:start] + text[start:end].replace("direction : output;", "direction : input;", 1) + text[end:]


def setup_off(text):
    start, end = pin_block(text, "cmd_valid")
    block = text[start:end]
    table = re.search(r"timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\((.*?)\);", block, re.S)
    later = ",".join(f"{float(value) + 200:.2f}" if value.strip() else value
                     for value in re.sub(r'[\\"\s]', "", table.group(1)).split(","))
    block = block[:table.start(1)] + f'"{later}"' + block[table.end(1):]
    return text[:start] + block + text[end:]


def without_pin(text, pin):
    return re.sub(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, count=1, flags=re.S)


def obstruction_over_pin(text):
    pin = re.search(r"\n  PIN cmd_data\[0\]\n.*?LAYER (\w+) ;\s*RECT\s+([\d.\s]+);", text, re.S)
    return text.replace("\n  OBS\n", f"\n  OBS\n    LAYER {pin.group(1)} ;\n      RECT {pin.group(2).strip()} ;\n", 1)


def obstruction_on_m8(text):
    return text.replace("\n  OBS\n", "\n  OBS\n    LAYER M8 ;\n      RECT 0 0 20 20 ;\n", 1)


def unparsed_line(text):
    return text.replace("  nom_voltage", "  nom_voltage ~ 0.77 ;\n  nom_voltage", 1)


FAULTS = {
    "missing_port": lambda folder: edit(folder, f"{DESIGN}.lef", lambda text: without_pin(text, "loc_token")),
    "wrong_direction": lambda folder: edit(folder, f"{DESIGN}_func_SS.lib", wrong_direction),
    "obstruction_over_pin": lambda folder: edit(folder, f"{DESIGN}.lef", obstruction_over_pin),
    "obstruction_on_m8": lambda folder: edit(folder, f"{DESIGN}.lef", obstruction_on_m8),
    "setup_off": lambda folder: edit(folder, f"{DESIGN}_func_SS.lib", setup_off),
    "missing_file": lambda folder: (folder / f"{DESIGN}_TT.spef").unlink(),
    "unparsed_line": lambda folder: edit(folder, f"{DESIGN}_shift_FF.lib", unparsed_line),
}


def main():
    fault, good, copy = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    copy.mkdir(parents=True)
    for path in good.iterdir():
        if path.is_file():
            (copy / path.name).symlink_to(path.resolve())
    FAULTS[fault](copy)


if __name__ == "__main__":
    main()
