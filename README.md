# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

The design is **not signed off**. The tile (`epc_tile`) passes its whole
sign-off run and its release run (`SIGNOFF PASS epc_tile`, tile of
`c7c089b`, `runs/fifth_pass.rst`). The top was rebuilt from its floorplan
on that tile with the flow of `326c2e4` (finish at `88f3862`, the fifth
build): the tile's timing view now carries slew and derate tables, and the
clock nets between clock buffers are routed first on M6 and M7. Its whole
sign-off run (`signoff run --record`, figures in `runs/signoff.csv`) ended
SIGNOFF OPEN with 27 items passing and two items open under their rows in
`signoff/pending`: hold -14.8 ps at FF on 3 scan inputs of bank registers
(`slack`; setup is met at +29.9 ps) and slew 0.3209 ns on one pin against
0.32 ns (`electrical`). The project's own checks pass for clock insertion
(560.0 ps at SS, at most 595) and skew (73.1 ps), scan shift, SLVT share and
the four-state simulation; flat setup is met (+14.2 ps, the bank-to-tile
crossing +28.0 ps) and flat hold misses on the same three scan inputs. Each
remaining miss comes from the second ECO's full route of the design, which
moved hold by about 25 ps from its estimate. Figures below name the record
under `runs/` that holds them and come from the commits those records name.
The RTL was frozen at `f765fb8`; the changes after it are listed in
`doc/specification.rst` (RTL freeze).

![Routed top level: twelve tiles, the SRAM row and the network core on the spine](runs/leveret_epc_route.png)

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `second_pass` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,643 (estimate 26,000) | `second_pass`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 49,832 (estimate 17,000) | `third_pass` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +5.8 ps, hold +2.9 ps, sign-off | `fifth_pass` |
| top placed setup WNS at SS | no worse than -45 ps | -72.5 ps at density 0.45 (missed; -30.2 ps at 0.6, `top_placements`); +10.2 ps after the tree and repair | `third_pass` |
| top routed setup and hold, sign-off | met | setup +29.9 ps; hold -14.8 ps (FF, 3 scan inputs), sign-off's slack item (open) | `fifth_pass` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 560.0 ps at SS with 5% derate, 353.4 ps at FF, routed (`make check-clock`) | `fifth_pass` |
| clock skew, flat | at most 100 ps | 73.1 ps at SS, 60.4 ps at FF, routed | `fifth_pass` |
| SLVT share per level | at most 35% | tile 1.80%, top 3.36%, routed (`make check-slvt`) | `fifth_pass` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top passes sign-off's check, fed over its M9 pin shapes (no bump map) | `second_pass`, `top_route` |
| DRC and LVS | clean | both levels pass sign-off's drc and lvs items | `fifth_pass` |
| setup and hold, every mode, flat | met | setup met, func SS +14.2 ps; hold -14.8 ps at FF and -2.2 ps at SS in func and shift on 3 scan inputs (open) | `fifth_pass` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs, two of which run a
second test for review cases S2 and S3, and 5 tile runs, every output word
checked against the model), coverage (100%) and mutants at both levels (the
two top survivors argued in `doc/design_review.rst`), the four-state reset
simulation, the scan shift simulation of both levels' chains on the routed
netlists (fifth build), the SLVT share, the crossings list, the review
cases S1 to S4, the tile through sign-off and its release run, the flat
clock insertion and skew, and flat setup. On the fifth routed top, every
sign-off item but slack and electrical passes, DRC, LVS, IR drop, clocks
and gate-level simulation among them.

Open, each in `signoff/pending` with its figure from the fifth build: hold
on three scan inputs (sign-off's `slack`, and flat hold), and slew on one
pin by 0.9 ps (`electrical`). Every ECO stage routes the whole design again
and moves slack by 20 to 30 ps; routing only the changed nets in place has
not yet worked (`runs/fourth_pass.rst`). A whole `make signoff` run as one
command from an empty build folder has not been made, and release 1.0 is
not made, since the top is not signed off. `make handoff` and `make
check-handoff` gather and read back the hand-off views of the fifth build
(396 arcs within 0.1 ps), and `doc/integration.rst` names the build of each
figure; the top's power and IR figures there are still those of the build
of `dd70f25`. The top's own timing view gives `clk` a clock tree path below
its registers' arrivals; the cause is not yet found. Probe runs beside the
sign-off benches (`scripts/probes.sh`) measure the bank-address-to-window
latency (4 cycles) and the iteration order for the specification's known
risks. The top is 2.9 times its cell estimate and the tile 1.7 times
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
