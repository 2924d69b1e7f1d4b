# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

The design is **not signed off**. The tile (`epc_tile`) passes its whole
sign-off run (`SIGNOFF PASS epc_tile`, rebuilt from an empty build folder at
`f4beed4`, `runs/third_pass.rst`). The top was rebuilt from its placement
with the flow of `7d28e94` (the fourth build, `runs/fourth_pass.rst`): the
clock stage now estimates clock wires on the layers they are routed on,
global route ends with no overflow, and two ECO stages repair on extracted
parasitics. Its whole sign-off run (`signoff run --record`, figures in
`runs/signoff.csv`) ended SIGNOFF FAIL with 26 items passing and these
misses, each in `signoff/pending`: setup -6.1 ps on 3 endpoints and hold
-23.6 ps on 2 scan inputs (`slack`), and slew over 0.32 ns on 4 pins, worst
0.421 ns (`electrical`). Clock slew and port skew now pass. The project's
own flat checks miss clock insertion by 4 ps (599.0 ps at SS, at most 595;
skew 98.3 ps, within 100) and flat setup in func at SS by 60.6 ps. The flat
gap is read in `runs/flat_gap.rst`: the tile's timing view hides the cost of
slow input slews at the tile pins, so the top's repair never sees these
paths. Figures below name the record under `runs/` that holds them and come
from the commits those records name. The RTL was frozen at `f765fb8`; the
changes after it are listed in `doc/specification.rst` (RTL freeze).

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
| top routed setup and hold, sign-off | met | setup -6.1 ps (func SS, 3 endpoints), hold -23.6 ps (FF, 2 endpoints), sign-off's slack item (open) | `fourth_pass` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 599.0 ps at SS with 5% derate, 380.9 ps at FF, routed views (open by 4 ps; third build 629.9 ps) | `fourth_pass` |
| clock skew, flat | at most 100 ps | 98.3 ps at SS, 78.6 ps at FF, routed views | `fourth_pass` |
| SLVT share per level | at most 35% | tile 1.75%, top 4.02%, routed (`make check-slvt`) | `third_pass` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top passes sign-off's check, fed over its M9 pin shapes (no bump map) | `second_pass`, `top_route` |
| DRC and LVS | clean | tile clean; top passes sign-off's drc and lvs items | `second_pass`, `fourth_pass` |
| setup and hold, every mode, flat | met | func SS -60.6 ps on 29 endpoints (open, cause in `flat_gap`); hold at FF -23.6 ps in func and shift (open) | `fourth_pass` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs, two of which run a
second test for review cases S2 and S3, and 5 tile runs, every output word
checked against the model), coverage (100%) and mutants at both levels (the
two top survivors argued in `doc/design_review.rst`), the four-state reset
simulation, the scan shift simulation of both levels' chains on the routed
netlists (third build), the SLVT share, the crossings list, the review
cases S1 to S4, and the tile through sign-off. On the fourth routed top,
sign-off's gate-level simulation, RTL comparison, clocks, IR drop, routing,
LVS and DRC items pass.

Open, each in `signoff/pending` with its figure from the fourth top build:
setup and hold slack (sign-off's `slack`), slew on 4 pins (`electrical`),
flat clock insertion (599.0 ps) and flat setup and hold. Every ECO stage
routes the whole design again and moves slack by 20 to 30 ps, and routing
only the changed nets in place has not yet worked (`runs/fourth_pass.rst`).
The tile view that would let the top's repair see the flat paths, and a
realistic minimum delay on the tile's window inputs, need a tile rebuild
and its sign-off run. A whole `make signoff` run as one command has not been
made. From `c7c089b` on, the tile's constraints give `win_data` a 50 ps
minimum delay and its views carry slew and derate tables
(`runs/tile_view.rst`); no tile has been routed or signed off with them yet,
so the tile figures above come from the tile of `f4beed4`, and the next
`make` rebuilds the tile and then the top. `make handoff` and `make check-handoff` gather and read back the
hand-off views (run on the build of `dd70f25`); release 1.0 is not made.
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
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, the project's own checks and the hand-off |
| `make handoff`, `check-handoff`, `check-handoff-bad`, `handoff-latency`, `pin-table` | hand-off views with a manifest, their read-back check and its bad input, the stream registers' clock latency, the pin table |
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
