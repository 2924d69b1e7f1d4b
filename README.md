# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

The design is **not signed off**. The tile (`epc_tile`) passes its whole
sign-off run (`SIGNOFF PASS epc_tile`), rebuilt from an empty build folder
at `f4beed4` with the same figures as before (`runs/third_pass.rst`). The
top was built from an empty build folder, routed to 0 markers, repaired,
filled and streamed to GDS a second time (build of `dd70f25`,
`runs/third_pass.rst`), and its whole sign-off run
(`signoff run --record`, SIGNOFF FAIL, figures in `runs/signoff.csv`) left
these misses, each in `signoff/pending`:
clock slew at TT on 12 register clock pins (62.9 ps, at most 60) and
slew over 0.32 ns on 20 pins at SS (worst 0.354 ns). Gate-level simulation, the RTL comparison, taps, LVS, DRC and
setup and hold in every mode and corner, which the first whole run missed,
now pass. The project's own flat checks miss on the clock: insertion
629.9 ps at SS (at most 595) and skew 120.3 ps (at most 100), and flat
setup in func at SS reads -59.9 ps; the twelve tile clock pins, within
6.5 ps of each other at the clock stage, spread over 56.3 ps once routed.
That spread is the next thing to read. The second build's global-route
collapse (-3.16 ns at SS before repair) is read as the work of two
register-group clock nets with the tree builder's double-spacing rule,
which no rip-up could fit, and of a network core packed at a target
density of 0.6; the third build places at 0.45, takes the rule off before
global route and stops rip-up after ten rounds. Figures below name the
record under `runs/` that holds them, and come from the commits those
records name. The RTL was frozen at `f765fb8`; the changes after it are
listed in `doc/specification.rst` (RTL freeze).

![Routed top level: twelve tiles, the SRAM row and the network core on the spine](runs/leveret_epc_route.png)

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `second_pass` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,643 (estimate 26,000) | `second_pass`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 49,832 (estimate 17,000) | `third_pass` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +5.4 ps, hold +3.7 ps | `second_pass` |
| top placed setup WNS at SS | no worse than -45 ps | -72.5 ps at density 0.45 (missed; -30.2 ps at 0.6, `top_placements`); +10.2 ps after the tree and repair | `third_pass` |
| top routed setup and hold, sign-off | met | met in every mode and corner (sign-off's slack item); flow report setup -1.5 ps at SS, hold +1.4 ps at FF | `third_pass` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 629.9 ps at SS with 5% derate (599.9 without), routed views (open; first routed top 580.0 ps) | `third_pass` |
| clock skew, flat | at most 100 ps | 120.3 ps at SS (open), 89.2 ps at FF, routed views; first routed top 94.3 ps | `third_pass` |
| SLVT share per level | at most 35% | tile 1.75%, top 4.02%, routed (`make check-slvt`) | `third_pass` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top passes sign-off's check, fed over its M9 pin shapes (no bump map) | `second_pass`, `top_route` |
| DRC and LVS | clean | tile clean; top passes sign-off's drc (its 497 drawn windows of 2,482) and lvs items | `second_pass`, `third_pass` |
| setup and hold, every mode, flat | met | func SS -59.9 ps, 33 endpoints (bank-to-tile crossing -18.6 ps, open); func FF, shift SS and FF met, worst hold +1.4 ps | `third_pass` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs and 5 tile runs,
every output word checked against the model), coverage (100%) and mutants
at both levels, the four-state reset simulation, the scan shift simulation
of both levels' chains on the routed netlists, the SLVT share, the
crossings list, and the tile through sign-off. On the second routed top,
sign-off's gate-level simulation, RTL comparison, taps, LVS, DRC and
slack items pass.

Open, each in `signoff/pending` with its figure from the second whole top
run (build of `dd70f25`): clock slew at TT (12 pins, 62.9 ps) and slew
at SS (20 pins, 0.354 ns); and the project's flat checks, clock
insertion (629.9 ps) and skew (120.3 ps) at SS and flat setup in func at SS
(-59.9 ps). A whole `make signoff` run as one command has not been made:
its steps ran one by one on an empty build folder, the tile's sign-off run
beside the top's build (`runs/third_pass.rst`).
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
