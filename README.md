# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

The design is **not signed off**. Release 1.0 is described under
[Release 1.0](#release-10). Every level was rebuilt from an empty build
folder for it (the sixth build, `runs/sixth_pass.rst`): the tile with the
files of `58b173c`, the top with the flow of `4811c8c` (the last ECO
stage of `ff31a2c`). The tile
(`epc_tile`) passes its whole sign-off run and its release run
(`SIGNOFF PASS epc_tile`). The top's whole sign-off run (`signoff run
--record`, figures in `runs/signoff.csv`) ended `SIGNOFF FAIL leveret_epc:
24 passed; failed: routing, drc, lvs, electrical; open: slack`:

- `slack` (open under its row in `signoff/pending`): hold -5.9 ps at FF on
  one scan input, `u_bank3.write_data_q[46]` SI, in `func` and `shift`.
  Setup is met at +29.8 ps. The launching register drives it straight, and
  the second ECO timed it on stale figures for a net it had split.
- `routing`, `drc` and `lvs`: the new flavour-swap stage saved its database
  after extracting it, which drops the detailed router's patches, so the
  GDS broke V1 enclosure by M2 52,896 times, and 9 M2 shapes of the
  database were missing from it. Fixed in `ff31a2c` (the swaps are applied
  in a session of their own) and built again. On the rebuilt GDS, `signoff run --only drc,lvs` passes drc (3 of 3
  items, the deck on 497 of the die's 2,482 windows) and every lvs item
  but a pending row written after the whole run, now removed; `--only
  routing` passes 6 of 6 items.
- `electrical` failed only because its row in `signoff/pending` had nothing
  left to cover; with the row removed, `--only electrical` passes 13 of 13.

The project's own checks pass for clock insertion (559.9 ps at SS, at most
595) and skew (73.0 ps), scan shift of both levels, SLVT share, the
four-state simulation and the hand-off read-back; flat setup is met
(+11.8 ps, the bank-to-tile crossing +35.9 ps) and flat hold misses on the
same scan input (-5.9 ps at FF). A whole `make signoff` run as one command
has not been made: this build ran level by level, with the commands in
`runs/sixth_pass.rst`. Figures below name the record under `runs/` that
holds them and come from the commits those records name. The RTL was
frozen at `f765fb8`; the changes after it are listed in
`doc/specification.rst` (RTL freeze).

![Routed top level: twelve tiles, the SRAM row and the network core on the spine](runs/leveret_epc_route.png)

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `second_pass` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,643 (estimate 26,000) | `second_pass`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 49,832 (estimate 17,000) | `third_pass` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +5.8 ps, hold +2.9 ps, sign-off | `sixth_pass` |
| top placed setup WNS at SS | no worse than -45 ps | -72.5 ps at density 0.45 (missed; -30.2 ps at 0.6, `top_placements`); +10.2 ps after the tree and repair | `third_pass` |
| top routed setup and hold, sign-off | met | setup +29.8 ps; hold -5.9 ps (FF, 1 scan input), sign-off's slack item (open) | `sixth_pass` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 559.9 ps at SS with 5% derate, 351.4 ps at FF, routed (`make check-clock`) | `sixth_pass` |
| clock skew, flat | at most 100 ps | 73.0 ps at SS, 58.3 ps at FF, routed | `sixth_pass` |
| SLVT share per level | at most 35% | tile 1.80%, top 3.35%, routed (`make check-slvt`) | `sixth_pass` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top passes sign-off's check, fed over its M9 pin shapes (no bump map) | `second_pass`, `top_route` |
| DRC and LVS | clean | tile: both pass; top: both fail in the whole run (router patches lost, fixed in `ff31a2c`), both pass `--only drc,lvs` on the rebuilt GDS | `sixth_pass` |
| setup and hold, every mode, flat | met | setup met, func SS +11.8 ps (crossing +35.9 ps); hold -5.9 ps at FF in func and shift on 1 scan input (open), +18.0 ps at SS | `sixth_pass` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs, two of which run a
second test for review cases S2 and S3, and 5 tile runs, every output word
checked against the model), coverage (100%) and mutants at both levels (the
two top survivors argued in `doc/design_review.rst`), the four-state reset
simulation, the scan shift simulation of both levels' chains on the routed
netlists, the SLVT share, the crossings list, the review cases S1 to S4,
the tile through sign-off and its release run, the flat clock insertion and
skew, flat setup, and the hand-off views with their read-back (`make
handoff`, `make check-handoff`). On the sixth routed top every sign-off
item but `slack`, `routing`, `drc`, `lvs` and `electrical` passes (IR
drop, clocks, power, equivalence and gate-level simulation among them);
the last four are explained above.

Open:

- Hold on one scan input (`slack` in `signoff/pending`, and flat hold):
  -5.9 ps at FF. The second ECO split the QN net of the launching register
  and timed the scan input, which stayed on that net, with the nine-load
  net's delay; its route leaves one short wire. The last stage's flavour
  swaps took the miss from -15.6 to -5.9 ps and cannot go further, since the
  path has no cell but the register. The next change, not yet made, is to
  time each ECO's hold repair on fresh estimates for the nets that its own
  earlier repairs changed (`runs/sixth_pass.rst`).
- The top's whole sign-off run read the first finish of the sixth build,
  whose GDS had lost the router's patches. The rebuilt GDS passed `drc` and
  `lvs` in a run of those checks alone and `routing` in a run of its own, but no
  whole run has read it.
- A whole `make signoff` run as one command from an empty build folder has
  not been made, and `signoff run --release` was run on the tile only,
  since the top's run does not pass.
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

## Release 1.0

Version 1.0 is the commit tagged `v1.0`. Its hand-off views come from the
sixth build: the tile built with the files of `58b173c` and the top with
the flow of `4811c8c` and the flavour-swap stage of `ff31a2c`, from an
empty build folder; `make handoff` gathers
them with a manifest of checksums, and `make check-handoff` reads them back
(`runs/release_1.0.rst`). The release is made from the best routed
database although the design is not signed off: the tile passes its
sign-off and release runs, and the top's sign-off run ends with the open
items listed above.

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
