# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

![Placed top level](runs/leveret_epc_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed. The tile is routed in part and the top not at all, so no level
has had a whole `signoff run` yet. What follows is the state of the trial
netlist.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.96 (W = 8), workload 7.79 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | tile bench |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,550 | `make tile-synth` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 46,775 | `make top-synth` |
| tile placed setup WNS at SS | no worse than -45 ps at placement | +2.6 ps | `make tile-place` |
| top placed setup WNS at SS | no worse than -45 ps at placement | open | `make top-place` |
| tile utilization | 58% | 58.1% | `make tile-place` |
| clock insertion, flat | at most 595 ps | open (tile alone about 300 ps) | `make tile-clock` |
| clock skew, flat | at most 100 ps | open | |
| SLVT share per level | at most 35% | tile 0.8% after global route | |
| static IR drop | top 2.0%, tile 1.0% | not run | |
| setup and hold, every mode, flat | met | not run | |

Figures come from the runs recorded under `runs/`, at the commit named in
each record.

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (11 top runs and 5 tile runs,
every output word checked against the model), coverage and mutants at both
levels, the four-state reset simulation, synthesis and placement of both
levels, and the floorplan checks.

Open: top register-to-register timing at placement, the clock trees,
detailed routing, GDS and views of both levels, the whole sign-off runs, flat
timing across the hierarchy, IR drop, and the scan shift simulation.

## Tools

The project needs the installed `signoff` command (version 1.6), which is its
sign-off, and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`.

## Building and testing

Test command: `bash scripts/ci.sh`

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | model checks, benches, coverage and mutants of both levels, tile through global placement, early sign-off of both levels, floorplan check |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/` |
| `make tile-route`, `make tile-finish`, `make tile-views` | the tile's back end |
| `bash scripts/fourstate.sh` | four-state reset simulation of the top in Icarus |
| `python3 model/make_cases.py` | regenerates the test vectors in `tests/cases/` |

`build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches and the SRAM model |
| `model/` | reference model and vector generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by level and stage |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI runner, four-state simulation, floorplan check |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | generated test vectors and bad inputs for the checks |
