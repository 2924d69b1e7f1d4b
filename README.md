# leveret-epc

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer, built as an ASAP7 hard macro for
1.125 GHz. Doses arrive as 8-bit pixels, eight to a 64-bit word. The top level
(`leveret_epc`) buffers the rows in eight 256x64 SRAM banks and hands each
8x8 block, with its 2-pixel halo, to one of twelve identical hardened tiles
(`epc_tile`). Each tile runs three Jacobi iterations of blur, edge slope and
dose correction, and the corrected rows leave in raster order.

Both levels are signed off on the RTL of this commit. `df815f1` makes
every flop of the configuration ring take the ring reset through one
register (`reset_q`), so that a ring reset falling just before the edge
that samples an update can no longer load part of the hold register
(`doc/specification.rst`, RTL freeze). The twelfth pass
(`runs/twelfth_pass.rst`) laid the top out again on this RTL with
`make signoff SIGNOFF_RECORD=--record` in the eleventh pass's build folder:
`SIGNOFF PASS epc_tile` (27 passed, the tile reused unchanged),
`SIGNOFF PASS leveret_epc` (29 passed), and every own check passes (scan
shift, SLVT share, clock insertion and skew, flat timing in both modes at
SS and FF, the four-state simulation, the hand-off views and their
read-back), with `signoff/pending` empty. The run was stopped once, in the
hold ECO's route, when a session ended, and the same command resumed it
from the saved stages. Its top stages through the second ECO were written
with the files of `df815f1`, the hold ECO, the swaps and the finish with
those of `d2d7da4`, and the views with those of `325e3fb`; the three differ
in documents, the testbench, a comment of `rtl/leveret_epc.sv` (the same
`synth.v`) and the views step. The figures below come from that run unless
a row names another record, and `runs/signoff.csv`, the routed picture and
`runs/leveret_epc_route.txt` are its own. The last run of both levels from
a clean checkout as one uninterrupted command is the ninth pass's
(`38b4285`, `runs/ninth_pass.rst`), on the RTL before the mends of
`63fdefe`, `936b153` and `df815f1`.

Release 1.1 (`runs/seventh_pass.rst`, `runs/release_1.1.rst`) is signed off
on its own databases, built stage by stage: `SIGNOFF PASS` for both levels
in a `signoff run --release`. The RTL was frozen at `f765fb8`; the changes
after it are listed in `doc/specification.rst` (RTL freeze); its RTL has
the two handshake defects that `63fdefe` and `936b153` mend, and its ring
flops read the ring reset as data, the cause that `df815f1` removes (read
in its RTL; the spread probe was not run on it).

![Routed top level: twelve tiles, the SRAM row and the network core on the spine](runs/leveret_epc_route.png)

## Targets and results

| target | limit | measured | record |
|---|---|---|---|
| throughput, every top throughput run | at least 6.4 pixels per cycle | lowest 6.99 (W = 16), workload 7.78 | top bench, `signoff run --only bench` |
| cycles per block, every tile run | at most 120 | 96 | `second_pass` |
| tile cells at synthesis | 52,000 planned, 78,000 allowed | 45,643 (estimate 26,000) | `second_pass`, `tile_synthesis` |
| top cells of its own at synthesis | 34,000 planned, 51,000 allowed | 50,193 (estimate 17,000); 50,166 in sign-off's count | `twelfth_pass` |
| tile setup and hold, both modes, SS, TT, FF | met | setup +5.8 ps, hold +2.9 ps, sign-off | `sixth_pass`, `seventh_pass` |
| top placed setup WNS at SS | no worse than -45 ps | -72.5 ps at density 0.45 (missed; -30.2 ps at 0.6, `top_placements`); +10.2 ps after the tree and repair | `third_pass` |
| top routed setup and hold, sign-off | met | setup +4.7 ps at SS, hold +10.2 ps at FF, sign-off's slack item (eleventh pass +3.1, +10.0; release 1.1 +29.8, +9.1) | `twelfth_pass` |
| tile utilization | 58% at placement | 58.1% placed, 60.8% routed | `tile_synthesis`, `second_pass` |
| clock insertion, flat | at most 595 ps | 550.4 ps at SS with 5% derate, 336.7 ps at FF, routed (`make check-clock`) | `twelfth_pass` |
| clock skew, flat | at most 100 ps | 74.0 ps at SS, 46.6 ps at FF, routed | `twelfth_pass` |
| SLVT share per level | at most 35% | tile 1.80%, top 4.11%, routed (`make check-slvt`) | `seventh_pass`, `twelfth_pass` |
| static IR drop | tile 1.0%, top 2.0% | tile 0.51%; top 1.62%, fed over its M9 pin shapes (no bump map) | `second_pass`, `twelfth_pass` |
| DRC and LVS | clean | both pass at both levels, sign-off | `twelfth_pass` |
| setup and hold, every mode, flat | met | func SS setup +4.7 ps (bank-to-tile crossing +65.5 ps); hold +2.9 ps at FF in func and in shift (inside `u_tile2`, `u_tile3` and `u_tile8`), +19.8 ps at SS in both (`make check-flat`) | `twelfth_pass` |

## What is closed and what is open

Closed: the specification and reference model, the RTL of every unit, the
self-checking testbenches of both levels (12 top runs, two of which run a
second test for review cases S2 and S3 and one two more for the reset
handshake, and 5 tile runs, every output word checked against the model), coverage (100%) and mutants at both levels (the
two top survivors argued in `doc/design_review.rst`), the four-state reset
simulation, the scan shift simulation of both levels' chains on the routed
netlists, the SLVT share, the crossings list, the review cases S1 to S4,
sign-off and release runs of both levels, the one-command `make signoff`
run from an empty build folder (`runs/ninth_pass.rst`), the flat clock insertion and
skew, flat setup and hold in both modes, and the hand-off views with their
read-back (`make handoff`, `make check-handoff`).

Open:

- An ECO route that stops on `DRT-1231` is now made again in a new session
  with the named pin's net destroyed too (`flow/leveret_epc/eco_route.sh`).
  A test with a forced error on the tile's routed database reached the
  new route, but no retry has yet routed to the end. No ECO route of the
  eleventh or twelfth pass met the error, so neither run exercised the
  retry.
- Release 1.2 is not cut yet. The tenth pass's release run, on a clean
  checkout of `74d8e14`, failed in the second ECO on `DRT-1231`
  (`runs/tenth_pass.rst`), and the eleventh and twelfth passes, which
  sign off the mended RTL, were each stopped once and resumed, so no
  clean checkout of this RTL has yet run `make signoff` as one command,
  and no `signoff run --release` has been made on it.
- The flow at `74d8e14` differs from the ninth pass's in four ways
  (`runs/tenth_pass.rst`), signed off in the eleventh pass: the top's
  clock stage orders the SRAM input registers by name and repeats byte for byte, and
  its global route gives the same DEF and guides in two runs (the two
  databases differ in internal object numbering; whether the detailed
  route repeats is not yet shown); the first and second ECOs route only
  the nets that they changed (0 markers on the ninth pass's route, setup
  +19.7 ps and hold +8.7 ps after the swaps); each tile's clock tap
  stands at its pin; and the hand-off SDCs are generated with the clock
  arrivals as numbers and compared port by port in `make check-handoff`.
  A stopped `make signoff` now resumes: every stage output takes its name
  only once written whole, and the earlier run's summary and logs are kept.
- Thin margins, met in the twelfth pass: the top's setup at SS is
  +4.7 ps in sign-off, in the flow's final report and in flat timing, and
  flat hold at FF is +2.9 ps inside `u_tile2`, `u_tile3` and `u_tile8` in
  both modes (+2.9 ps in the tile alone; 2.9 to 3.7 ps over the twelve
  tiles).
- The Vt-swap stage printed a worst setup slack of -1,136.5 ps after its
  first functional pass (-1,299.9 ps in the eleventh pass), where its
  reports read -11.2 and +4.7 ps. It is a stale entry of the timer's
  worst-slack tracker after the pass's swaps and queries
  (`runs/vt_print.rst`). The swaps were chosen from path and pin slacks
  that were right. The flow's `5_eco.repaired` and `6_eco.repaired`
  reports read the same tracker after incremental changes and were not
  checked for it. A full timing update before each print would mend it,
  but that changes the ECO stages' inputs, so it is not applied while the
  signed-off databases stand.
- The `request_due` branch of `epc_ring` (a request made before the
  ring's echo of the `clk` side reads high again) is reached by the bench
  only with `clk` held low, which the integration notes do not allow: with
  both clocks running the echo returns before a host can shift an image in
  (`runs/eleventh_pass.rst`). The test `resetbusy` holds `clk` to cover it.
- The top's Liberty views up to the eleventh pass gave `clk` a
  `min_clock_tree_path` above its `max_clock_tree_path` (at SS, rising:
  432.1 against 361.9 ps), because the timing model writer writes the bare
  arrival at the pin it chose with the tiles' own paths
  (`runs/clock_tree_path.rst`). The views step now rewrites both from the
  clock latency report with the tiles' internal latency (`325e3fb`); the
  twelfth pass's views give 432.1 to 513.6 ps at SS. Only a small case
  (one tile, two registers) checks the rewrite against hand-summed
  insertion, and no check of the project reads these values.
- With the kit's own sequential Liberty, OpenSTA disables the rising clock
  arc of every `ICGx5` gate when `scan_en` is held at 1, so in the tile's
  shift mode 5,063 of its 7,902 registers are unclocked
  (`runs/flat_clock_gates.rst`). `make check-flat` now reads the copy with
  the gates' clock arc made unconditional (`scripts/gate_liberty.py`),
  as sign-off and the hand-off SDC scripts do, and fails on any register
  without its clock edge and on any unconstrained endpoint. On the ninth
  pass's databases its shift hold at FF went from +7.6 to +0.1 ps. The
  tile's shift-mode hold repair still reads the kit's own and does not see
  those registers. Sign-off times them (shift hold +2.9 ps at FF), and
  their scan input paths are repaired in the functional mode, where the
  gates pass the clock.
- The top is 2.9 times its cell estimate and the tile 1.7 times
  (`runs/top_synthesis.rst`, `runs/tile_synthesis.rst`). The die is about
  720 by 337 um instead of the planned 610 by 300, because the tile is
  110.16 um square.

The top's Liberty views give `clk` a clock tree path over every register
behind the pin, the tiles' own included (432.1 to 513.6 ps rising at SS in
the twelfth pass); the chip takes the stream registers' latency from the
table in `doc/integration.rst`. Probe
runs beside the sign-off benches (`scripts/probes.sh`) measure the
bank-address-to-window latency (4 cycles) and the iteration order for the
specification's known risks, and the spread probe checks that no ring reset
gives the `clk` side a mixed configuration entry.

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
| `make handoff`, `handoff-sdc`, `check-handoff`, `check-handoff-bad`, `check-handoff-sdc-bad`, `handoff-latency`, `pin-table` | hand-off views and per-corner SDCs with a manifest, their read-back check and its two bad inputs, the stream registers' clock latency, the pin table |
| `make check-scan`, `check-slvt`, `check-clock`, `check-flat`, `check-flat-bad` | the project's own checks beside sign-off, and the flat check on its bad input |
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
