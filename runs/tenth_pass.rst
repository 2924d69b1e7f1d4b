Tenth pass: a top that repeats, ECO routes of the changed nets, and the tile clock taps
======================================================================================

The ninth pass (``runs/ninth_pass.rst``) found that the top's clock stage
does not repeat, and left three more items open: the first two ECOs route
the whole design again, the hand-off SDCs source a file of the sign-off
tool, and flat hold at FF reads +0.1 ps inside two tiles against +2.9 ps in
the tile alone. This pass mends the flow for each and tries each change on
the ninth pass's own databases (``build-full``, commit ``38b4285``) before
the release run. Several runs shared the machine's 15 processors here, so
the wall times below are longer than a run alone would take.

The clock stage repeats
-----------------------

``top_input_registers`` (``flow/lib/top_clock.tcl``) now returns the
registers on an SRAM's inputs in the order of their instance names. The
flow scripts of both levels were read for any other order that comes from
database handles, hash order, the time or the thread count: the scan
stitching, floorplan, congestion and clock scripts sort on coordinates or
names, and ``vt_swap.tcl`` on pin names, so none was found. Every stage's
thread count is fixed in the makefiles (``THREADS := 6`` for the tile, no
longer taken from the environment; ``TOP_THREADS := 8``; 14 for the
routes).

The stage and the global route after it ran twice side by side from the
same placed database, in two work trees with build folders of their own::

    make top-groute                       # commit af90ac8, wt-repA and wt-repB
    trial/clockgr.sh                      # commit ff0ad53, the clock and groute
                                          # scripts as make runs them

and each database was written out as DEF (``read_db``, ``write_def``), and
each net's global-route guides as text, in the order ``getGuides`` gives:

=========================== ================================ ================================
file                        af90ac8, both runs               ff0ad53, both runs
=========================== ================================ ================================
``2_place.odb`` (input)     ``361d8ff097172347643eb39298e102a1`` (the same file)
``3_cts.odb``               ``0c430efb9912b70cf38b1f5c35a9121d`` ``cb2797810010090975717f3d5d45b575``
``3_cts`` DEF               ``effecd7856cba1f345aa1993cd683e8a`` ``b2a9556cc044c37d3e0edcfde6a1ac39``
``4_groute`` DEF            ``c36adcc43e53c6a4faf3c5bcd014632c`` ``fbb3809cf8c07d21f55684429cb459bc``
``4_groute`` guides         ``84bb1de8126dfc6a5a64e95fb49d178b`` ``65e55f63a6cc39e21f85725b7b092be7``
=========================== ================================ ================================

The clock stage's database is byte for byte the same in both runs of each
commit. The global route's databases differ in a few hundred thousand bytes
(and 12 bytes in length), while their DEF and every net's guides, in order,
are the same: the differences lie in lists of object numbers, which fit
the access points that the stage's multi-threaded ``pin_access`` stores in
the order its threads finish. The detailed router computes its own access
points again (its log shows the pin access step in every route). The two
detailed routes from these two databases were not run, for lack of memory
beside the other runs: whether the route repeats is shown only by the
release run against a second route, which is left for later.

ECO routes of the changed nets
------------------------------

The first and second ECOs now run as two sessions each, like the hold ECO:
one extracts the routed database and writes its SPEF
(``flow/leveret_epc/eco_extract.tcl``), and the other reads that SPEF,
repairs, legalizes the new and resized cells, brings the global route up
to date, destroys the wires of the changed nets alone, and routes them
(``eco_route_nets`` in ``flow/lib/top_eco.tcl``). A net counts as changed
when a cell on it is new, resized or moved, or when one of its pins was
connected otherwise (a pin swap or a removed buffer), found by comparing
every instance's master, place and pin nets before and after the repair.
The session that routes never extracts, since extraction drops the
router's patches: that is what stopped the earlier trials of this route
(``runs/seventh_pass.rst``). The trial of the eighth pass, which also
never extracted, stopped on ``DRT-1231`` for a register's SE pin; this
pass's trial did not meet it, and no cause was found for it beyond what
the eighth pass recorded.

The trial started from the ninth pass's ``4_route.odb`` and ran every
later stage, up to the flavour swaps, with the scripts of ``b591452``
(``/var/cache`` trial chain, not make, since the folder held only that
database and the tile's views). In ps, setup at SS and hold at FF, each
route read on its own extracted parasitics:

=================================== ====================== ======================
stage                               ninth pass,            this trial,
                                    whole routes           changed nets only
=================================== ====================== ======================
first ECO, repaired (estimate)      +6.8, -2.8             +6.8, -2.8
first ECO's route, extracted        +21.4, +7.2            +25.9, +10.0
second ECO, repaired (estimate)     +21.4, +7.6            +28.5, +7.4
second ECO's route, extracted       -15.4, -10.8           +2.5, -8.4
hold ECO's route, extracted         -15.4, +8.3            +2.5, +8.7
flavour swaps                       +9.2, +8.3             +19.7, +8.7
=================================== ====================== ======================

The first ECO changed the same 280 cells as the ninth pass's and routed 550
nets; its router's first pass left 2,461 markers (a whole route leaves
19,722 there) and the fifth pass 0. The second ECO, with 150 scan hold
buffers among its changes, left 3,103 after the first pass and 0 at the
end. The hold ECO put 5 buffers on 3 endpoints and routed 8 nets to 0
markers, and one flavour swap, on the path's slew pin, mended the last
setup figure. Each stage took 32 to 35 minutes here beside two global
routes (the hold ECO's route 26 minutes, against 10 minutes alone in the
ninth pass), so the times of the release run are the ones to compare.

The route of the changed nets leaves the rest of the route as it was, so a
repair's figures now survive its route better: the second ECO's route moved
setup by -26.0 ps and hold by -15.8 ps from its estimate, against -36.8
and -18.4 ps for the ninth pass's whole route. Only the changed nets were
routed again, and the repair times its new nets on placement estimates, so
the move should lie on them; the paths were not traced one by one. The first ECO's route still left the same 4
pins over the slew limit as the whole route did (worst 362.2 ps at SS),
which the second ECO mends, so the slew and capacitance margins stay as
they were: the misses come from the new nets' estimates, not from the
route moving under the repair.

Flat hold inside the tiles
--------------------------

Flat hold at FF in ``func`` read +0.07 ps in ``u_tile0`` and +0.11 ps in
``u_tile6`` in the ninth pass, against +2.93 ps for the tile alone, on the
same path in every tile
(``lane_slice[0].lane_unit.intensity_1[26]`` to
``planes.intensity_aperture[137]`` SI). The figures were reproduced with
OpenSTA on the ninth pass's routed netlists and SPEF of both levels, and
the path's terms compared one by one:

========================================== ============== ==============
hold at FF, ps                             tile alone     flat u_tile0
========================================== ============== ==============
shared clock point                         ``clk`` port   ``clk_tap_u_tile0/Y``
spread from there to the two root buffers  2.43           4.72
launch tree inside the tile                83.88          87.00
capture tree inside the tile               100.90         104.58
slack                                      +2.93          +0.07
========================================== ============== ==============

The four end tiles (``u_tile0``, ``u_tile5``, ``u_tile6``,
``u_tile11``) took their clock from a tap buffer on the spine's centre
line through 47 to 54 um of M3 (M5 for ``u_tile5``), 1.2 to 1.8 kOhm,
after the last point that the tile's launch and capture clocks share. The
early and late derates apply to that wire apart for the two clocks, and
no pessimism removal takes them back, so its spread of 3.7 to 4.7 ps
came out of the tile's hold margin. The eight other tiles, padded by a
buffer at their pins, saw 1.9 to 2.4 ps and read +2.8 to +3.5 ps. The
tile's constraints drive ``clk`` from a ``BUFx4_ASAP7_75t_L``, whose
derated delay stands for 2.43 ps of such spread, with an edge of 21 to 22
ps at FF and 39 to 44 ps at SS at its port; the top delivered up to 58 ps
at the end tiles' pins.

Each tap buffer now stands at its tile pin (``top_tile_clock_chains``,
``ff0ad53``), so that the wire from the spine lies on the shared path, and
the tile's own constraints stay as they are. The clock stage of that commit
(the repeat runs above) estimates the twelve tile pins at 403.2 to 406.5 ps
at SS (ninth pass 391.6 to 403.3), the latest tile register at about 568.7
ps (565.5) and the spread between all registers at 64.9 ps (68.6). The
stops now drive the taps' wires, so the top's register groups hang later
on the chain, and global route read -109.4 ps of setup at SS before repair
and +10.0 ps after it (ninth pass -80.9 and +42.9; release 1.1 +2.8). The
flat hold inside the end tiles is measured only on a routed top, by the
release run's ``make check-flat``.

Not run here
------------

- Detailed routes of the two repeat runs.
- Flat timing of the tap change, which needs its route.
- The finish stage and sign-off on the trial's ECO chain.

The release run, first part
---------------------------

The run for release 1.2 is ``make signoff SIGNOFF_JOBS=14
SIGNOFF_RECORD=--record`` on a clean clone of ``74d8e14`` (the flow
changes above and the stand-alone hand-off SDCs), with ``build`` a link to
a new, empty folder and the specification's lock in reach. It started at
07:30:31 UTC and failed in the top's second ECO at 10:26 UTC; its later
build and sign-off steps did not run, and its checks ran on the databases
that were there and failed where the top was not routed. Its summary,
first lines::

    liberty       PASS      1 s
    top-synth     PASS     71 s
    tile-finish   PASS   2240 s
    tile-views    PASS    213 s
    tile-signoff  PASS    280 s  SIGNOFF PASS epc_tile: 27 passed

The tile's ``final.def`` and ``final.v`` are byte for byte the ninth
pass's, and so is the top's ``2_place.odb``. The top's ``3_cts.odb``
(``cb2797810010090975717f3d5d45b575``) is byte for byte that of the two
repeat runs of ``ff0ad53`` above, and its global route gives their DEF and
guides (``fbb3809c...`` and ``65e55f63...``): a third run of the stage,
with the tile's build and another top beside it, gave the same result.

============================== ============== ============== ==================
stage, release run             setup SS, ps   hold FF, ps    ends, minutes
============================== ============== ============== ==================
floorplan                                                    08:14, 3.7
placement                                                    08:32, 17.8
clock tree and repair          +10.4          +5.5           08:44, 11.7
global route, repaired         +10.0          +9.6           09:04, 20.0
detailed route, extracted      -15.6          -1.0           09:33, 28.7
first ECO's route, extracted   -6.4           +6.1           09:58, 25.6
============================== ============== ============== ==================

The detailed route ended with 0 markers and left 56 pins over the slew
limit (worst 399.0 ps); the first ECO changed 270 cells, routed 552 nets
to 0 markers, and left one setup path at -6.4 ps and 2 pins over the slew
limit.

The second ECO (150 scan hold buffers, 267 cells changed, 539 nets) left
2,971 markers after its router's first pass and 107 after the second, and
its third pass stopped at once::

    [ERROR DRT-1231] Pin u_sequencer.g_window\[5\].u_window.pending\[11\]$_SDFF_PN0_.register/SE does not have access point

This is the error that stopped the eighth pass's trial of a first ECO
routed net by net, on another register's SE pin. The trial chain above,
the same flow on the ninth pass's route, did not meet it. The router stops
on the first pin that it must reach again and cannot, here in a search and
repair pass that ripped up a net whose wires the ECO had kept; why that
pin has no access point was not found in this session. Its cause must be
found and mended, or the second ECO must route the whole design again with
a record of why, before the release run is made again. The run cannot be
resumed on the same commit, since the fix changes a stage input.
