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

The first ECO repaired 304 cells (setup +13.3 ps, hold -6.3 ps at FF on
estimated parasitics) and routed 612 nets, with 1,617 markers after its
router's first pass and 158 at 90% of the second, 38 minutes into the
route, when the session's time ran out at 23:00 UTC and the run was
stopped there. The second ECO, the hold ECO, the swaps, the top's views and
sign-off, and the own checks did not run. The same ``make signoff`` in the
same build folder resumes from ``5_eco.inputs.md5`` and the saved
``4_route.odb``.

The top's placement (``runs/leveret_epc_place.png``, written by
``make top-picture`` from this run's ``2_place.odb``) keeps the network
core and the SRAM row on the spine between the two rows of tiles, as
before.
