#!/usr/bin/env python3
"""Bad netlist for the flat clock check: the tile with eight delay cells between its clk pin and its tree."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: clock_tile_delay.py TILE.v OUTPUT.v")
source, destination = sys.argv[1:]
text = open(source).read()

# Every cell on the clk pin moves behind the delay chain
roots = len(re.findall(r"\.A\(clk\)", text))
if roots == 0:
    sys.exit(f"clock_tile_delay: no cell on clk in {source}")
stages = 8
text = text.replace(".A(clk)", f".A(clock_delay_{stages - 1})")

wires = "".join(f" wire clock_delay_{index};\n" for index in range(stages))
cells = "".join(f" HB4xp67_ASAP7_75t_R clock_delay_cell_{index} (.A({'clk' if index == 0 else f'clock_delay_{index - 1}'}),\n"
                f"    .Y(clock_delay_{index}));\n" for index in range(stages))
text = text.replace(" input clk;\n", " input clk;\n" + wires, 1).replace("endmodule", cells + "endmodule", 1)
open(destination, "w").write(text)
print(f"clock_tile_delay: {stages} HB4xp67 cells ahead of the {roots} cells on clk")
