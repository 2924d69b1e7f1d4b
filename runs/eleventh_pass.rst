Eleventh pass: the configuration handshake around resets, and the top laid out again
====================================================================================

Two defects of the configuration handshake between the ring and the
``clk`` side were found by reading the RTL against the specification
(Configuration ring, Resets) and the interface (Requests that meet). This
pass writes tests that show them, mends the RTL, and starts a new
``make signoff`` run of both levels from an empty build folder, since the
machine of the tenth pass was replaced and its databases were gone.

The defects and their tests
---------------------------

A ``clk`` reset alone made ``busy`` read 1 for the whole reset.
``epc_config`` reset ``hold_fetch`` to 1, so the fetch reached the ring as
the reset began, the ring raised its request, and the ``clk`` side, held in
reset, could not acknowledge it. An update sent during the reset was
ignored, and the first frame after it ran with the old configuration. With
an acknowledged update not yet active when ``rst_n`` fell, ``busy`` read 0
on one ``ring_clk`` edge between the acknowledge falling and the fetch's
request rising. The new tests ``resetbusy`` and ``resetack`` (run as
``+test=clkreset+resetbusy+resetack``) read ``busy`` on every ``ring_clk``
edge and check the first frame after the release against the model. On
the RTL of ``9c49e14``::

    BENCH FAIL resetbusy: busy read 1 on ring_clk edge 4 after rst_n fell, with nothing open
    BENCH FAIL resetbusy: ring status after an update while rst_n is low is 1101, expected 1001
    BENCH FAIL resetbusy: output words differ from the model
    BENCH FAIL resetack: busy read 0 on ring_clk edge 3 after rst_n fell, with an update acknowledged

A ring reset could give the ``clk`` side an entry that mixed two
configurations. ``u_ring_reset_clk_sync`` brought the ring reset into
``clk`` through the asynchronous set of its cell, and that signal went
straight into the enables of 109 flops (``pend_cfg``, ``pend_valid``,
``hold_ack``, ``hold_fetch``). The ring also cleared its hold register on
its first edge in reset, while the ``clk`` side could still see the
request. A zero-delay simulation gives every flop the new value at once, so
the earlier sweeps of ``top/s3`` passed. The spread probe
(``tb/leveret_epc_spread_probes.sv``, run by ``scripts/probes.sh``) models
the other extreme: a second ``epc_config`` fed from ``u_config``'s input
nets sees every input that changes between ``clk`` edges one edge later,
and wherever either copy's ``pend_valid`` is high both must hold the same
whole configuration. On ``9c49e14`` it stopped with::

    Assertion failed in leveret_epc_tb.spread.spread_fail: 18 ring reset points gave the clk side an entry mixed from two configurations

at points where ``ring_rst_n`` fell 1.83 to 2.63 ns after the sweep's first
``clk`` edge, in the ``clk`` period before the copy.

The mend
--------

``63fdefe`` takes the ring reset into ``clk`` through an ``epc_sync``, so
every copy decision rests on registers, and sends that view back into
``ring_clk`` (``u_ring.u_live_sync``). The ring clears its hold register
only once the echo reads low, and a request made before the echo reads
high again waits (``request_due``). A ``clk`` reset asks for its fetch on
the first edge after it ends (``fetch_due``), keeps an acknowledged
update's ``hold_ack`` high through the reset and copies the hold register
again on that edge. The spread probe then found 8 mixed points of 45 in a
third sweep: after a ``ring_rst_n`` pulse of 0.6 ns the ``clk`` side left
the ring reset before the echo let the ring clear, and a ``clk`` reset
ending then copied the hold register again as the ring cleared it.
``936b153`` allows that copy only when no ring reset has come since the
last one (``ring_reset_seen``); otherwise the update is fetched through a
new request, which the ring raises only after the clear. The same commit
stops ``busy`` reading 1 on the first edge after every ring reset, which
came from the clear being made due again on each reset edge.

On ``936b153`` and the benches of ``4a78b9d``:

- the sign-off bench passes its 12 runs (16 items), coverage is 100% of
  lines and branches, and mutants pass (29 of 30 caught; the two top
  survivors lie outside ``epc_ring`` and ``epc_config``);
- the spread probe passes: update sweep 40 points (4 kept the old entry,
  36 took the update), fetch sweep 45 points (27 took the hold register,
  18 the defaults), refetch sweep 45 points (all took the defaults), no
  mixed entry. The probe then reported that the refetch sweep released
  the ``clk`` side once before the ring's clear and 44 times after it.
  That count was wrong: the flag that marked a point's clear was reset by
  an ``always @(spread_point)`` block that reads nothing, which Verilator
  runs once at time 0, so every release after the first clear counted as
  after it. ``0ffde13`` notes the point of the clear instead; counted so,
  the same grid gave 33 releases before the clear and 12 after. The same
  commit moves the releases to 36.2 to 40.6 ns after the sweep's reference
  edge, which gives 22 before and 23 after with the same outcomes and no
  mixed entry, and the probe now fails with fewer than 5 on either side
  (seen on grids starting at 38.4 ns, 3 before, and at 39.0 ns, 0 before);
- ``scripts/probe_bad.sh`` runs the spread probe on the RTL with
  ``ring_live_n`` taken through a reset synchronizer again
  (``tests/cases/probe_ring_live_async.patch``), and it stops on mixed
  entries;
- the four-state simulation passes.

``resetbusy`` reaches the ``request_due`` branch only with ``clk`` held
low, which the integration notes do not allow: with both clocks running
the echo returns within five ``ring_clk`` edges, before a host can shift a
110-bit image in.

Measured in ``resetbusy`` (``clk`` 0.889 ns, ``ring_clk`` 10 ns): after a
ring reset with ``ring_rst_n`` low over two edges or more, ``busy`` reads 0
throughout. After a shorter one it reads 1 on the third edge after
``ring_rst_n`` rises, and on the fourth too for a pulse that spans no edge.
Through a ``clk`` reset with nothing open ``busy`` reads 0, an update sent
then reads 1001, and ``busy`` clears on the sixth edge after ``rst_n``
rises, once the fetch has made the update active.

ECO routes that stop on DRT-1231
--------------------------------

The release 1.2 run of the tenth pass stopped in the second ECO's route
with ``DRT-1231`` on a register's SE pin, on a net that the ECO had not
changed. ``eco_route_nets`` now writes the database ahead of the route
(``STAGE.preroute.odb``) and leaves with status 3 on that error, and
``flow/leveret_epc/eco_route.sh`` takes the pin from the session's log,
destroys the wires of its net too and routes again in a new session
(``flow/leveret_epc/eco_route.tcl``), at most five times. The error text
that ``detailed_route`` returns to Tcl is only ``DRT-1231``, and the log is
not flushed inside the session, so the pin is read after the session has
ended. A test on the tile's routed database, with ``detailed_route``
replaced by one that raises ``DRT-1231`` on a register's D pin, showed the
first version unescaping the pin name and finding no instance (the
database keeps the escaped name); after the fix the retry session found
the pin's net, destroyed it and started the route, and the test's own
30-minute limit stopped that route before it ended. A retry has not yet
routed to completion.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` on ``950a198`` (the RTL of
``936b153``), started at 19:12:56 UTC with an empty build folder; the
tile's stages and the top's synthesis had been built just before by
``make tile-finish`` and ``make top-synth`` from the same files.

The tile gave ``SIGNOFF PASS epc_tile`` with the same figures as release
1.1 and the tenth pass (setup +5.8 ps, hold +2.9 ps, 7,032 um2), and
``runs/signoff.csv`` did not change for it. Its RTL and flow did not change.

The top's stages, with setup at SS and hold at FF in ps from the flow's
own reports (placement parasitics to global route, extracted parasitics
after the detailed route), and the minutes each stage took; the tenth
pass's release run, on the RTL before the mend, is beside it:

============================== =============== =============== ========== ===============
stage                          this run        release run     minutes    release run,
                               setup, hold     setup, hold                minutes
============================== =============== =============== ========== ===============
synthesis                      50,274 cells    49,832 cells
floorplan                                                      6          3.7
placement                                                      36         17.8
clock tree and repair          +10.2, +6.2     +10.4, +5.5     24         11.7
global route, before repair    -84.1, +3.2
global route, repaired         +0.2, +10.0     +10.0, +9.6     30         20.0
detailed route, extracted      -7.3, -4.9      -15.6, -1.0     68         28.7
============================== =============== =============== ========== ===============

The first 50 minutes ran beside a CI run at a lower priority; the detailed
route ran alone and still took more than twice the release run's time, so
this machine is slower than the tenth pass's. The global route left 454
edges of overflow, 438 of them on M6 (at most 3 over an edge's capacity),
where the release run left none: the routes of the clock nets on M6 and M7
meet the network core's wires there, as in the third build's scratch run
(``flow/leveret_epc/groute.tcl``). The detailed route resolved it, with 0
markers: 19,489 violations after the first pass, 2,568 after the second,
then 1,872, 46, 2, 2 and 0 after the seventh. Its route left 55 pins over
the 320 ps slew limit at SS (worst 378.6 ps), against 56 in the release
run, for the first ECO to repair.

The first ECO's route was under way when the session's time ran out at
23:00 UTC, and the stop ended the run. The same ``make signoff
SIGNOFF_RECORD=--record`` was started again in the same build folder at
23:19 UTC on ``3e8b635`` (the same RTL, constraints and flow as
``950a198``; later commits in the run's time changed only the spread probe
and documents). Every stage up to ``4_route.odb`` kept its input checksums
and was not run again; the tile's sign-off ran again beside the top's ECOs.
The rest of the top, with the same columns:

============================== =============== =============== ========== ===============
stage                          this run        release run     minutes    release run,
                               setup, hold     setup, hold                minutes
============================== =============== =============== ========== ===============
first ECO, repaired (estimate) +13.3, -6.3
first ECO's route, extracted   +6.7, +9.9      -6.4, +6.1      56
second ECO, repaired           +20.5, +10.0
second ECO's route, extracted  +1.9, -2.6      stopped         50
hold ECO's route, extracted    +1.9, +10.0                     47
flavour swaps, finish, GDS     +3.1, +10.0                     9
top views                                                      2
============================== =============== =============== ========== ===============

The first ECO changed 304 cells and routed 612 nets, with 1,617 markers
after its router's first pass, as in the stopped session, and 0 at the
end. The second ECO put 150 buffers on scan inputs under their
hold target and changed 247 cells in all, and routed 481 nets (2,221
markers after the first pass, 0 at the end). The hold ECO put 2 buffers on
the 2 endpoints under 8 ps at FF and routed 4 nets to 0 markers. The swaps
made 3 cells faster (``OA21x2`` from RVT to LVT) and took setup at SS from
+1.9 to +3.1 ps. No ECO route stopped on ``DRT-1231``, so the retry of
``flow/leveret_epc/eco_route.sh`` was not exercised in this run. The first
pass of the functional swaps printed a worst setup slack of -1,299.9 ps
after its three swaps, and the second pass, with the same database, read
+3.1 ps, as did the finish stage; the cause of that one reading was not
looked into.

The routed top has 62,585 cells (2,217 SLVT, 3.54%) and 9,164.7 um2 of
cell area. Its picture is ``runs/leveret_epc_route.png`` and the excerpt of
its reports ``runs/leveret_epc_route.txt``, both written by
``make top-records`` from this run's ``final.gds`` and reports.

Sign-off and the own checks
---------------------------

The resumed run ended at 04:07 UTC. Its summary
(``build/signoff_summary.txt``; the times of the first four steps are
those of the resumed run, whose stages were already built)::

    tile-signoff  PASS   2127 s  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    top-finish    PASS   9763 s  exit status 0, see build/signoff_logs/top-finish.log
    top-views     PASS    103 s  exit status 0, see build/signoff_logs/top-views.log
    check-scan    PASS    507 s  scan_shift: PASS leveret_epc 13 chains of 8627,8628,...,222 flops, 4160 bits checked, 0 mismatches
    check-slvt    PASS     33 s  slvt_share: PASS leveret_epc 2217 of 62585 standard cells SLVT (3.54%, limit 35%)
    check-clock   PASS    627 s  clock_insertion: PASS func slow met, func fast met, 624 s
    check-flat    PASS   2107 s  flat_timing: PASS func slow met, func fast met, shift slow met, shift fast met, 2107 s
    fourstate     PASS     33 s  fourstate: PASS in 32 s
    handoff       PASS    856 s  exit status 0, see build/signoff_logs/handoff.log
    top-signoff   PASS   7241 s  SIGNOFF PASS leveret_epc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-handoff PASS   3269 s  handoff_check: PASS 0 mismatches, 0 errors

Both runs found the specification's lock in reach and passed their
``lock`` item. The top's run wrote its figures to ``runs/signoff.csv``:

=========================== ============== ==============
figure                      ninth pass     this run
=========================== ============== ==============
setup slack at SS           +9.2 ps        +3.1 ps
hold slack at FF            +8.3 ps        +10.0 ps
cell area                   8,643.2 um2    8,582.0 um2
power                       326.1 mW       325.7 mW
wire length                 934,851 um     928,108 um
cells at synthesis          49,812         50,254
timed endpoints             39,020         39,038
=========================== ============== ==============

The tile's figures did not change. The own checks, on routed parasitics of
both levels:

- clock insertion and skew (``make check-clock``): at SS with the 5%
  derate, insertion 552.8 ps (limit 595) and skew 76.1 ps (limit 100); at
  FF, 337.1 ps and 48.8 ps.
- flat timing (``make check-flat``): func at SS setup +3.1 ps (bank-to-tile
  crossing +60.4 ps, inside every tile +35.0 ps), func at FF hold +2.6 ps
  (inside ``u_tile9``; 2.6 to 3.7 ps over the twelve tiles, ``u_tile0``
  +3.6 ps and ``u_tile6`` +3.7 ps, against +0.1 ps in the ninth pass),
  shift at SS hold +22.7 ps, shift at FF hold +2.6 ps; no violating
  endpoint and no unconstrained endpoint in either mode.
- hand-off views and their read-back: 3,792 port slacks under 12 SDCs,
  worst difference 0.0009 ps, 0 mismatches.
- static IR drop of the top, sign-off's ``ir`` item: 1.62% on VDD and
  1.58% on VSS, fed over the 67 M9 pin shapes of each (no bump map).

The top's Liberty views give ``clk`` a ``min_clock_tree_path`` above its
``max_clock_tree_path`` at every corner (rising edge: 432.1 against
361.9 ps at SS, 345.0 against 288.7 ps at TT, 300.1 against 251.1 ps at
FF). The cause was not looked into; the hand-off SDCs give the clock
arrivals as numbers and ``make check-handoff`` compares them.

The tile's ``final.commit`` reads ``f102c83-dirty``: its finish stage ran
in the earlier session with documents being edited in the same checkout.
Its inputs' checksums are those of the landed files.

The top's placement (``runs/leveret_epc_place.png``, written by
``make top-picture`` from this run's ``2_place.odb``) keeps the network
core and the SRAM row on the spine between the two rows of tiles, as
before.
