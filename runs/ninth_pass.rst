Ninth pass: make signoff from an empty build folder
===================================================

The one item of closure left open by the eighth pass was a ``make signoff``
run as one command, from a clean checkout with an empty build folder. This
pass made that run. Every figure below comes from it unless a line names
another record; it ran on this machine (15 processors, 47 GB) with nothing
else beside it but short reads of its finished databases.

The run
-------

A clone of main at ``38b4285`` (the files of ``6ccf332`` and ``3f887fd``,
whose later commits change records only), with ``build`` a link to a new,
empty folder. The command::

    make signoff SIGNOFF_JOBS=14 SIGNOFF_RECORD=--record

It started at 20:07:51 UTC and ended at 01:40:22 UTC: 5 hours 32 minutes of wall time
(``time`` reports 332 min 31 s). Its summary (``build/signoff_summary.txt``)::

    liberty       PASS      1 s  exit status 0, see build/signoff_logs/liberty.log
    top-synth     PASS     71 s  exit status 0, see build/signoff_logs/top-synth.log
    tile-finish   PASS   2471 s  exit status 0, see build/signoff_logs/tile-finish.log
    tile-views    PASS    274 s  exit status 0, see build/signoff_logs/tile-views.log
    tile-signoff  PASS    384 s  SIGNOFF PASS epc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    top-finish    PASS  12827 s  exit status 0, see build/signoff_logs/top-finish.log
    top-views     PASS     80 s  exit status 0, see build/signoff_logs/top-views.log
    check-scan    PASS    353 s  scan_shift: PASS leveret_epc 13 chains of 8627,8628,8627,8628,8627,8628,8628,8628,8628,8628,8628,8628,220 flops, from bui
    check-slvt    PASS     22 s  slvt_share: PASS leveret_epc 2125 of 62975 standard cells SLVT (3.37%, limit 35%), LVT 23824, RVT 37026, from build/lever
    check-clock   PASS    467 s  clock_insertion: PASS func slow met, func fast met, 467 s
    check-flat    PASS   1564 s  flat_timing: PASS func slow met, func fast met, shift slow met, shift fast met, 1563 s
    fourstate     PASS     16 s  fourstate: PASS in 15 s
    handoff       PASS      5 s  exit status 0, see build/signoff_logs/handoff.log
    check-handoff PASS    852 s  handoff_check: PASS 0 mismatches, 0 errors
    top-signoff   PASS   4297 s  SIGNOFF PASS leveret_epc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels have SIGNOFF PASS and every own check passes. ``signoff/pending``
was empty. The tile's run wrote its 14 figures to ``runs/signoff.csv`` and
they came out the same as release 1.1's; the top's run wrote its 19 figures
there: setup slack +9.2 ps at SS and hold slack +8.3 ps at FF (release 1.1:
+29.8 and +9.1), power 326.1 mW, cell area 8,643.2 um2 (8,655.8), wire
length 934,851 um.

The tile's sign-off run found no ``lock`` folder beside the clone (its
``lock`` item reads not applicable there), so ``signoff run --only lock
signoff/epc_tile.toml`` ran on the clone after it, with the specification's
lock in reach: ``PASS lock, 2 of 2 items``. The top's run had it in reach
and passed its ``lock`` item (2 of 2 items).

Stage times
-----------

From the step summary and the databases' times:

======================================== ========= =============================
step or stage                            minutes   beside it
======================================== ========= =============================
Liberty files, top synthesis             1, 1      the tile's build
tile synthesis to GDS (``tile-finish``)  41        the top's synthesis
tile views, three corners at once        4.6
top floorplan                            3.7       the tile's sign-off (6.4)
top placement                            20.5
top clock tree and repair                13.6
top global route                         22.1
top detailed route                       37.5
first ECO, whole route                   41.8
second ECO, whole route                  36.2
hold ECO (endpoints, then 8 buffers)     29.7
flavour swaps, finish, GDS               8.5
top views                                1.3
top sign-off run                         71.6      the checks and the hand-off
======================================== ========= =============================

The estimate of the eighth pass was about 5 hours 40 minutes.

The tile
--------

``final.def`` and ``final.v`` of the tile are byte for byte those of release
1.1 (``cmp`` against the release build folder), so its views, its sign-off
figures and its flat timing are release 1.1's: setup +5.8 ps, hold +2.9 ps
at sign-off (``runs/sixth_pass.rst``).

The top
-------

The top did not repeat release 1.1. Its placement (``2_place.odb``) is byte
for byte the same. Its clock stage printed the same log and reports, but
``3_cts.odb`` differs in 2,772 bytes: written out as DEF, the SRAMs' hold
buffers (``u_bankN_u_sram_hold_S_I``) stand on the same places with the same
cells, under other names. The clock stage orders the registers on each
SRAM's inputs by ``lsort -unique`` of their database handles
(``top_input_registers`` in ``flow/lib/top_clock.tcl``), and a handle's text
is a memory address, which differs from run to run; the buffers are
numbered in that order. From global route on the stages work on a netlist
whose objects come in another order, and their results differ. This is a
weakness of the flow, found by this run and not mended: ordering by
instance name would make the stage repeat, and it changes every later
stage, so it needs a whole run of its own.

Stages, from ``runs/leveret_epc_route.txt`` (generated from this run's
reports), in ps, with release 1.1's (``runs/seventh_pass.rst``):

============================== ===================== =====================
stage                          this run              release 1.1
                               setup SS, hold FF     setup SS, hold FF
============================== ===================== =====================
global route, before repair    -80.9, -30.0          -102.8, -35.6
global route, repaired         +42.9, +10.0          +2.8, +9.8
detailed route, extracted      +16.7, +0.5           -22.1, -0.0
first ECO's route, extracted   +21.4, +7.2           +25.1, +6.9
second ECO's route, extracted  -15.4, -10.8          +29.8, -15.6
hold ECO's route, extracted    -15.4, +8.3           +29.8, +9.1
flavour swaps, final           +9.2, +8.3            +29.8, +9.1
============================== ===================== =====================

Global route ended with 0 overflow on every layer (M2 20.6%, M3 12.1%,
M4 15.0%, M5 5.8%, M6 15.9%, M7 1.2% of the resource). Every detailed route
ended with 0 markers. The first ECO changed 280 cells and left 4 pins over
the slew limit (worst 351.2 ps); the second ECO's route left none. The
second ECO's route left one setup path group at -15.4 ps at SS (TNS
-24.1 ps) and four scan-input hold endpoints under 8 ps (worst -10.8 ps),
which the hold ECO buffered with 8 buffers on 12 nets, routed to 0 markers;
five flavour swaps brought setup to +9.2 ps (``reports/7_vt.swaps.rpt``).
After the swaps no pin is over its slew or capacitance limit in either
mode (``reports/7_vt.func.drv.rpt`` and ``7_vt.shift.drv.rpt`` are empty).

Own checks
----------

From the step logs of the run (``build/signoff_logs``):

- scan shift (``make check-scan``): 13 chains of the routed top's
  netlist, 4,160 bits shifted, 0 mismatches.
- SLVT share (``make check-slvt``): 2,125 of 62,975 standard cells of the
  top, 3.37% (limit 35%).
- clock insertion and skew (``make check-clock``), flat, routed parasitics
  of both levels: at SS with the SDC's 5% derate, insertion 563.0 ps
  (limit 595) and skew 73.0 ps (limit 100); at FF, 353.5 ps and 57.8 ps.
- flat timing (``make check-flat``), routed parasitics of both levels: func
  at SS setup +8.2 ps (bank-to-tile crossing +26.5 ps, inside every tile
  +35.0 ps), func at FF hold +0.1 ps (inside ``u_tile0`` and ``u_tile6``),
  shift at SS hold +15.1 ps, shift at FF hold +7.6 ps; no violating
  endpoint in either mode.
- four-state reset simulation: PASS.
- hand-off views and their read-back (``make handoff``, ``make
  check-handoff``): 0 mismatches, 0 errors.
- static IR drop of the top, sign-off's ``ir`` item: 1.62%, fed over its M9
  pin shapes (no bump map), as in release 1.1.

The routed top's picture (``runs/leveret_epc_route.png``) and the excerpt
``runs/leveret_epc_route.txt`` are from this run, generated with the
recipes of ``make top-records``.
