# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

Both levels are signed off on the databases of release 1.1
(`runs/seventh_pass.rst`, `runs/release_1.1.rst`):
`SIGNOFF PASS epc_tile` and `SIGNOFF PASS leveret_epc`, each in a
`signoff run --release`, with `signoff/pending` empty. The tile is the one
built from an empty build folder with the files of `58b173c` (the sixth
build). The top is the sixth build up to its second ECO (flow of
`4811c8c`), followed by the hold ECO of `2557d79`, which put six buffers
ahead of the four hold endpoints that the second ECO's route left under
8 ps and routed only their ten nets; every later stage ran again on it.
The figures below come from those runs unless a row names another record.

The same databases went through `make signoff` as one command twice. In
the seventh pass (`runs/seventh_pass.rst`) every step passed but the
top's sign-off, which failed only on a stale `slack` row in
`signoff/pending`, removed before the release run. In the eighth pass
(`runs/eighth_pass.rst`, `make signoff SIGNOFF_JOBS=14` at `eec519d`,
with the steps in side-by-side phases) every step passed: `SIGNOFF PASS
epc_tile`, `SIGNOFF PASS leveret_epc`, scan shift of both levels, SLVT
share, clock insertion and skew, flat timing in both modes at SS and FF,
the four-state simulation and the hand-off read-back. Both runs started
from a full build folder, so the `make signoff` run from an empty build
folder that closure asks for has not been made: with this pass's changes
the whole chain takes about 5 hours 40 minutes on this machine (about 7
before). The RTL was frozen at
`f765fb8`; the changes after it are listed in `doc/specification.rst`
(RTL freeze).

![Routed top level: twelve tiles, the SRAM row and the network core on the spine](runs/leveret_epc_route.png)

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `second_pass` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,643 (estimate 26,000) | `second_pass`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 49,832 (estimate 17,000) | `third_pass` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +5.8 ps, hold +2.9 ps, sign-off | `sixth_pass`, `seventh_pass` |
| top placed setup WNS at SS | no worse than -45 ps | -72.5 ps at density 0.45 (missed; -30.2 ps at 0.6, `top_placements`); +10.2 ps after the tree and repair | `third_pass` |
| top routed setup and hold, sign-off | met | setup +29.8 ps at SS, hold +9.1 ps at FF, sign-off's slack item | `seventh_pass` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 559.9 ps at SS with 5% derate, 351.4 ps at FF, routed (`make check-clock`) | `seventh_pass` |
| clock skew, flat | at most 100 ps | 73.0 ps at SS, 58.3 ps at FF, routed | `seventh_pass` |
| SLVT share per level | at most 35% | tile 1.80%, top 3.35%, routed (`make check-slvt`) | `seventh_pass` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top 1.62%, fed over its M9 pin shapes (no bump map) | `second_pass`, `seventh_pass` |
| DRC and LVS | clean | both pass at both levels, sign-off | `seventh_pass` |
| setup and hold, every mode, flat | met | func SS setup +13.1 ps (bank-to-tile crossing +35.9 ps); hold +0.1 ps at FF in func (inside the tiles), +7.6 ps in shift, +18.0 ps at SS | `seventh_pass` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs, two of which run a
second test for review cases S2 and S3, and 5 tile runs, every output word
checked against the model), coverage (100%) and mutants at both levels (the
two top survivors argued in `doc/design_review.rst`), the four-state reset
simulation, the scan shift simulation of both levels' chains on the routed
netlists, the SLVT share, the crossings list, the review cases S1 to S4,
sign-off and release runs of both levels, the flat clock insertion and
skew, flat setup and hold in both modes, and the hand-off views with their
read-back (`make handoff`, `make check-handoff`).

Open:

- A `make signoff` run as one command from an empty build folder has not
  been made. The release databases were built stage by stage over two
  sessions (`runs/sixth_pass.rst`, `runs/seventh_pass.rst`). `make
  signoff` now runs its steps in phases side by side and the tile's route
  on 14 threads, with results byte for byte the same, which brings the
  chain from about 7 hours to about 5 hours 40 minutes
  (`runs/eighth_pass.rst`); that is still longer than a working session
  leaves. Two trials to shorten the top's ECOs were not kept: the first
  ECO routed net by net stopped on a pin-access error with 1,730 markers,
  and one ECO with the second's margins left two pins over the slew limit
  (361.3 and 354.7 ps against 320).
- Thin margins, met: flat hold at FF in `func` is +0.1 ps inside two tiles
  (`u_tile0`, `u_tile6`; +2.9 ps in the tile alone), and the top's hold at
  FF is +9.1 ps. The first and second ECOs each route the whole design
  again, which has moved hold by up to 25 ps a route; a rebuild can move
  these figures.
- The top is 2.9 times its cell estimate and the tile 1.7 times
  (`runs/top_synthesis.rst`, `runs/tile_synthesis.rst`). The die is about
  720 by 337 um instead of the planned 610 by 300, because the tile is
  110.16 um square.

The top's own Liberty view gives `clk` a clock tree path of 342.2 to
368.6 ps at SS. Its largest value equals the latest arrival at the twelve
tile clock pins without the 5% derate (387.0 ps / 1.05), read on the same
database; the top's own registers arrive later, so the chip takes the
stream registers' latency from the table in `doc/integration.rst`. Probe
runs beside the sign-off benches (`scripts/probes.sh`) measure the
bank-address-to-window latency (4 cycles) and the iteration order for the
specification's known risks.

## Releases

Version 1.1 is the commit tagged `v1.1`, and it is signed off: both levels
pass `signoff run --release` on its databases (`runs/release_1.1.rst`).
Its hand-off views come from the seventh pass: the tile built with the
files of `58b173c`, the top with the flow of `4811c8c` up to the second ECO
and the hold ECO of `2557d79` after it. `make handoff` gathers them with a
manifest of checksums, and `make check-handoff` reads them back.

Version 1.0 is the commit tagged `v1.0`, released from the sixth build
(`runs/release_1.0.rst`). It was not signed off: its top missed hold by
5.9 ps on one scan input.

## Tools

The project needs the installed `signoff` command (version 1.6), which is its
sign-off, and OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout and Python 3 with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME/platforms/asap7`.

## Building and testing

Test command: `bash scripts/ci.sh`

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | model checks, the test of make signoff's step runner, benches, coverage and mutants of both levels, tile through global placement, early sign-off of both levels, floorplan check |
| `make tile-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/` |
| `make tile-route`, `make tile-finish`, `make tile-views`, `make tile-signoff` | the tile's back end and its whole sign-off run |
| `make top-clock`, `top-groute`, `top-route`, `top-eco`, `top-eco-final`, `top-eco-hold`, `top-eco-vt`, `top-finish`, `top-views`, `top-signoff` | the top's back end and its whole sign-off run |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, the project's own checks and the hand-off, in phases whose lanes run side by side (`scripts/signoff_steps.sh`); `SIGNOFF_JOBS` sets the sign-off runs' jobs, `SIGNOFF_RECORD=--record` records their figures |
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
