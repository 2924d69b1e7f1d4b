#!/usr/bin/env python3
"""A hand-off folder whose SDC has one delay budget moved: handoff_sdc_delay.py SOURCE DESTINATION FILE LINE_PATTERN PS"""
import pathlib
import re
import shutil
import sys

source, destination, name, pattern, amount = sys.argv[1:6]
source = pathlib.Path(source).resolve()
destination = pathlib.Path(destination)
if destination.exists():
    shutil.rmtree(destination)
destination.mkdir(parents=True)

# Every other file is linked, since the netlist, GDS and SPEF run to gigabytes
for path in source.iterdir():
    if path.name != name:
        (destination / path.name).symlink_to(path)

# The budget is the first number of the delay's expression, as in -max [expr {445 + $clk_arrival_late}]
lines = (source / name).read_text().splitlines(keepends=True)
matches = [index for index, line in enumerate(lines) if re.search(pattern, line)]
if len(matches) != 1:
    raise SystemExit(f"handoff_sdc_delay: {len(matches)} lines of {source / name} match {pattern}")
line = lines[matches[0]]
budget = re.search(r"(-max|-min) \[expr \{(-?[0-9.]+) ", line)
if not budget:
    raise SystemExit(f"handoff_sdc_delay: no budget in {line.strip()}")
moved = float(budget.group(2)) + float(amount)
lines[matches[0]] = line[:budget.start(2)] + f"{moved:g}" + line[budget.end(2):]
(destination / name).write_text("".join(lines))
print(f"handoff_sdc_delay: {destination / name} line {matches[0] + 1}: {lines[matches[0]].strip()}")
