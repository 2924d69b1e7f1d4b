Tile synthesis and outline
==========================

Run: ``make tile-synth tile-floorplan`` at commit ``4e4ac1d`` (RTL) and
``fbc44ff`` (flow).

The first synthesis of ``epc_tile`` sets both ``LANES`` and the tile's
outline. The counts below are for the project's synthesis script (Kogge-Stone
adders, LVT and RVT at SS, delay mapping, DFFHQN flops). The counts for
``LANES`` = 1 and 3 come from a trial with the same settings before the flow
existed, and the cycles per block from the tile's own smoke runs and its
testbench.

====== ======= ====== =========== ================
LANES  cells   flops  area (um2)  cycles per block
====== ======= ====== =========== ================
1      31,318  6,956  4,398       192
2      45,550  7,901  5,991       96
3      61,090  9,212  7,797       72
====== ======= ====== =========== ================

``LANES`` = 1 is nearest to the 26,000-cell estimate but takes 192 cycles a
block, against the limit of 120, so it cannot serve. ``LANES`` = 2 is set. It
is 75% above the estimate and inside the sign-off size bar (78,000 at
synthesis). About 3,500 of the cells are inverters on the QN outputs of the
kit's flops, and the lanes' split multipliers add the rest: the estimate
counted 6,000 flops and simple arithmetic.

The outline follows from the cell area after scan with 4% growth at 58%
utilization: 110.16 um square (a multiple of the 2.16 um row height and M5
pitch), against 88 um in the plan (design review R9). Placement reached
58.1%.
