#!/usr/bin/env python3
"""Kit SEQ Liberty with an unconditional clock arc on every clock gate: gate_liberty.py SOURCE DESTINATION"""
import pathlib
import re
import sys

source, destination = (pathlib.Path(name) for name in sys.argv[1:3])
condition = 'when : "(ENA) + (!ENA * SE)";'

# OpenSTA reads this condition of the gate's CLK to GCLK arc as false once SE is held at 1 and
# then disables every clock arc of the gate, so in scan shift no clock passes a gate. The
# condition is dropped from that timing group only, and the power and pulse-width groups keep it.
groups = []
gates = set()
dropped = 0
kept = []
for line in source.read_text().splitlines(keepends=True):
    opened = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
    if opened:
        groups.append((opened.group(1), opened.group(2).strip('" ')))
        if opened.group(1) == "cell" and groups[-1][1].startswith("ICG"):
            gates.add(groups[-1][1])
    elif (line.strip() == condition and [kind for kind, _ in groups[-3:]] == ["cell", "pin", "timing"]
          and groups[-3][1].startswith("ICG") and groups[-2][1] == "GCLK"):
        dropped += 1
        continue
    else:
        del groups[len(groups) - line.count("}"):]
    kept.append(line)
if groups or not gates or dropped != len(gates):
    raise SystemExit(f"gate_liberty: {dropped} conditions dropped for {len(gates)} clock gates in {source}")
destination.parent.mkdir(parents=True, exist_ok=True)
destination.write_text("".join(kept))
print(f"gate_liberty: {destination}, {dropped} clock gates")
