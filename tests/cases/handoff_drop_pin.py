#!/usr/bin/env python3
"""A hand-off folder with one pin dropped from one LEF or Liberty view: handoff_drop_pin.py SOURCE DESTINATION FILE PIN"""
import pathlib
import re
import shutil
import sys

source, destination, name, pin = sys.argv[1:5]
source = pathlib.Path(source).resolve()
destination = pathlib.Path(destination)
if destination.exists():
    shutil.rmtree(destination)
destination.mkdir(parents=True)

# Every other file is linked, since the netlist, GDS and SPEF run to gigabytes
for path in source.iterdir():
    if path.name != name:
        (destination / path.name).symlink_to(path)

# The pin's group: PIN ... END in LEF, pin("...") { ... } in Liberty
lines = (source / name).read_text().splitlines(keepends=True)
kept = []
dropped = 0
depth = None
for line in lines:
    if depth is None:
        if name.endswith(".lef") and line.strip() == f"PIN {pin}":
            depth = "lef"
            dropped += 1
            continue
        if name.endswith(".lib") and re.fullmatch(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{\s*', line):
            depth = 1
            dropped += 1
            continue
        kept.append(line)
    elif depth == "lef":
        if line.strip() == f"END {pin}":
            depth = None
    else:
        depth += line.count("{") - line.count("}")
        if depth == 0:
            depth = None
if dropped != 1 or depth is not None:
    raise SystemExit(f"handoff_drop_pin: {pin} found {dropped} times in {source / name}")
(destination / name).write_text("".join(kept))
print(f"handoff_drop_pin: {destination / name} without {pin}")
