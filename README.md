# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

![Placed top level: twelve tiles in two rows, the SRAM row and the network core on the spine](runs/leveret_epc_place.png)

The design is **not signed off**. The tile (`epc_tile`) passes its whole
sign-off run (`SIGNOFF PASS epc_tile`, commit `d624b03`, run again on the
re-streamed GDS at `751bc8d` with the same verdict). The top is placed within
its timing goal, has its clock tree and is routed with no router markers
(commit `751bc8d`), but its ECO, finish, GDS and whole sign-off run have not
been run yet. Figures below name the record under `runs/` that holds them,
and come from the commits those records name. The RTL is frozen at `f765fb8`.

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `tile_signoff` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,173 (estimate 26,000) | `tile_signoff`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 49,652 (estimate 17,000) | `top_placements` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +7.5 ps, hold +5.7 ps | `tile_signoff` |
| top placed setup WNS at SS | no worse than -45 ps | -30.2 ps (met); +10.5 ps after the tree and repair, -27.4 ps at global route | `top_placements`, `top_clock_trees` |
| tile utilization | 58% at placement | 58.1% placed, 60.7% routed | `tile_synthesis`, `tile_signoff` |
| clock insertion, flat | at most 595 ps | 618 ps at SS with 5% derate, about 589 ps without, on placement parasitics (open) | `top_clock_trees` |
| clock skew, flat | at most 100 ps | 82 ps at SS on placement parasitics; not yet read on routed views | `top_clock_trees` |
| SLVT share per level | at most 35% | tile 1.7%, top 0% at placement | `tile_signoff` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.44%; top not run | `tile_signoff` |
| DRC and LVS | clean | tile clean | `tile_signoff` |
| setup and hold, every mode, flat | met | not run on routed views | |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs and 5 tile runs,
every output word checked against the model), coverage (100%) and mutants
at both levels, the four-state reset simulation, the scan shift simulation
of the tile's chains, and the tile through sign-off.

Open: the top's ECO stage, finish, GDS, hand-off views and whole sign-off
run, flat timing and clock insertion across the hierarchy on routed views
(`make check-flat`, `make check-clock`), the top's IR drop, and a whole
`make signoff` run. The top's clock insertion is 23 ps over its limit on
placement parasitics (`runs/top_clock_trees.rst`). The top is 2.9 times its
cell estimate and the tile 1.7 times (`runs/top_synthesis.rst`,
`runs/tile_synthesis.rst`). The die is about 720 by 337 um instead of the
planned 610 by 300, because the tile is 110.16 um square.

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
| `make tile-route`, `make tile-finish`, `make tile-views`, `make tile-signoff` | the tile's back end and its whole sign-off run |
| `make top-clock`, `top-groute`, `top-route`, `top-eco`, `top-finish`, `top-views`, `top-signoff` | the top's back end and its whole sign-off run |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's own checks |
| `make check-scan`, `check-slvt`, `check-clock`, `check-flat` | the project's own checks beside sign-off |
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
