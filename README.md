# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

The design is **not signed off**. The tile (`epc_tile`) passes its whole
sign-off run (`SIGNOFF PASS epc_tile`), rebuilt after the two RTL changes
that the first top sign-off run called for (commits `bbeb68f` to `caed509`,
recorded in `runs/signoff.csv` at `6378419`, `runs/second_pass.rst`). The
top was routed, repaired, filled and streamed to GDS once (build of
`0f2c514`, `runs/top_route.rst`), and that run's misses stand in
`signoff/pending`: setup at SS (-53.6 ps), gate-level simulation, RTL
comparison, taps, slew, clock slew and port skew, V6 spacing and the record.
Their causes were read and changes for all but the memory names and the
port skew were committed (`runs/second_pass.rst`); the top has not yet been
rebuilt to the end and signed off with them. The rebuild's global-route
collapse (-3.16 ns at SS before repair, with detoured network nets) is
read as the work of two register-group clock nets with the tree builder's
double-spacing rule, which no rip-up could fit and which kept global route
in its extra rounds, and to a network core packed at a target density of
0.6 (`runs/third_pass.rst`). With the core placed at 0.45, the rule taken
off before global route and ten rip-up rounds, the third build read
-28.8 ps setup at SS and -10.3 ps hold at FF after global route and repair
(build of `dd70f25`, `runs/third_pass.rst`); its detailed route, ECO,
finish and sign-off run are the next steps. Clock insertion and skew are
met on the first routed views read flat. Figures below name the record
under `runs/` that holds them, and come from the commits those records
name. The RTL was frozen at `f765fb8`; the changes after it are listed in
`doc/specification.rst` (RTL freeze).

![Routed top level: twelve tiles, the SRAM row and the network core on the spine](runs/leveret_epc_route.png)

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `second_pass` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,643 (estimate 26,000) | `second_pass`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 49,652 (estimate 17,000) | `top_placements` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +5.4 ps, hold +3.7 ps | `second_pass` |
| top placed setup WNS at SS | no worse than -45 ps | -30.2 ps (met); +10.5 ps after the tree and repair | `top_placements`, `top_clock_trees` |
| top routed setup and hold, sign-off | met | setup -53.6 ps at SS (310 endpoints, open); hold met; first routed top | `top_route` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 580.0 ps at SS with 5% derate (552.4 without), routed views (met) | `top_route` |
| clock skew, flat | at most 100 ps | 94.3 ps at SS, 58.5 ps at FF, routed views (met) | `top_route` |
| SLVT share per level | at most 35% | tile 1.8% (flow report), top 1.48%, routed | `second_pass`, `top_route` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top passes sign-off's check, fed over its M9 pin shapes (no bump map) | `second_pass`, `top_route` |
| DRC and LVS | clean | tile clean; first routed top 312 V6 spacing markers and 9 untapped n-wells (open, changes committed) | `second_pass`, `top_route` |
| setup and hold, every mode, flat | met | func SS -63.4 ps (bank-to-tile crossing -58.2 ps, open); func FF, shift SS and FF met, worst hold +3.0 ps | `top_route` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs and 5 tile runs,
every output word checked against the model), coverage (100%) and mutants
at both levels, the four-state reset simulation, the scan shift simulation
of the tile's chains, and the tile through sign-off.

Also closed: the top's clock insertion and skew on routed views, its scan
shift simulation and SLVT share, and the crossings list (checked alone after
the whole run).

Open, each in `signoff/pending` with its figure from the first whole top
run: setup at SS (-53.6 ps, flat -63.4 ps on the bank-to-tile crossing),
the top's gate-level simulation, the RTL comparison, taps in the channel
pieces of the bottom rows, slew on 184 pins, one port register 0.09 ps over
its skew bar and one ring_clk pin over the clock slew bar, 312 V6 spacing
markers, and the record row. For each except the port skew and the
comparison's memory names a change is committed (`runs/second_pass.rst`),
and a top built and signed off with them is the next run, once the
global-route setup collapse of the rebuild (-3.16 ns at SS before repair)
is explained. A whole
`make signoff` run has not been made; the steps ran one by one.
The top is 2.9 times its cell estimate and the tile 1.7 times
(`runs/top_synthesis.rst`, `runs/tile_synthesis.rst`). The die is about 720
by 337 um instead of the planned 610 by 300, because the tile is 110.16 um
square.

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
