Seventh pass: a hold ECO routed net by net closes the top's timing
==================================================================

This pass starts from the sixth build's databases (``runs/sixth_pass.rst``),
which the machine kept. Every stage up to the second ECO (``6_eco.odb``) is
the sixth build's, built with the flow of ``4811c8c``; the tile is the one
built with the files of ``58b173c``. One stage is new, between the second
ECO and the flavour swaps, and every stage after it ran again:

- ``make top-eco-hold`` (the new stage, 26 minutes), then ``make top-finish
  top-views`` (the flavour-swap stage, the finish, the GDS and the views).
  The stage's files are those of ``2557d79``. Its ``final.commit`` reads
  ``v1.0-dirty``: the finish ended before that commit was made, with the
  same files in the work tree.
- ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10``, one command, on
  the build folder as it stood, so its build steps found every level up to
  date. It is not the ``make signoff`` run from an empty build folder that
  closure asks for.

The cause that the sixth pass left
----------------------------------

The sixth build's second ECO split the QN net of the register that
launches ``u_bank3.write_data_q[46]`` SI, and timed the scan input, which
stayed on that net, with the nine-load net's extracted delay. Its full route
then left the scan input at -15.6 ps of hold at FF, and the flavour swaps
could take it no further than -5.9 ps, since the path has no cell but the
register (``runs/sixth_pass.rst``).

Two earlier trials had routed only an ECO's changed nets on a routed top,
and both were stopped after the router's first pass reached about 21,000
markers at 10% and grew (``runs/top_route.rst``, ``runs/fourth_pass.rst``),
so every ECO since has destroyed every wire and routed the whole design
again, which moves slack by 20 to 30 ps each time. Both trials extracted the
database in the same session before they routed. The sixth pass found that
extraction drops the detailed router's patches from the database (52,896
V1 enclosure markers in the first flavour-swap GDS); the trials' markers
fit that cause.

The hold ECO
------------

``2557d79`` adds a stage after the second ECO, in two OpenROAD sessions:

- ``flow/leveret_epc/eco_hold.tcl`` reads ``6_eco.odb`` with SS, TT and FF,
  extracts it, and in the functional and the shift mode lists each endpoint
  whose hold is under 8 ps at any corner. Each gets one BUFx2_ASAP7_75t_R
  for every 12 ps it lacks (a BUFx2 adds 13 to 15 ps at FF with a short
  net, from the kit's Liberty), at most three, while its setup keeps 60 ps
  plus 35 ps a buffer in both modes. Output ports would be listed and
  skipped. The session saves no database.
- ``flow/leveret_epc/eco_hold_apply.tcl`` opens ``6_eco.odb`` in a session
  that never extracts, inserts the buffers, legalizes them with every other
  cell locked, updates the global route incrementally, destroys the wires
  of the nets on the new cells' pins only, and runs the detailed router.

``reports/6_hold.pins.rpt``::

    u_bank3.write_data_q[46] SI   hold  -15.6 ps  setup  728.8 ps  2 buffers
    u_bank3.write_data_q[7] SI    hold   -5.9 ps  setup  710.4 ps  2 buffers
    u_bank7.read_data[42] SI      hold    0.3 ps  setup  672.5 ps  1 buffers
    u_bank4.u_sram/wd_in[36]      hold    5.9 ps  setup  648.0 ps  1 buffers
    4 endpoints under 8 ps, 0 skipped

Six buffers, ten nets to route. The detailed router's first pass left 2
markers (against 19,568 for the whole design), and the route ended with 0
after four passes, in 16.5 minutes on 14 threads (each pass still visits
the whole die: 8 minutes for each of the first two) at a peak of 25 GB.

Stages, in ps, from ``build/leveret_epc/reports``:

=================================== ===================== =====================
stage                               sixth build           seventh pass
                                    setup SS, hold FF     setup SS, hold FF
=================================== ===================== =====================
second ECO, its route extracted     +29.8, -15.6          (the same database)
hold ECO, its route extracted       (no such stage)       +29.8, +9.1
flavour swaps                       +29.8, -5.9 (3 swaps) +29.8, +9.1 (0 swaps)
finish, extracted                   +29.8, -5.9           +29.8, +9.1
=================================== ===================== =====================

Setup did not move at all, at any corner (SS +29.8, TT +143.8, FF
+181.5 ps): outside the ten routed nets the route is the second ECO's. Hold
at SS is +18.0 ps and at TT +13.3 ps. The worst hold endpoints left at FF
are scan inputs at 9.1 to 9.9 ps and an SRAM data input at 9.9 ps
(``reports/7_vt.func.hold.rpt``). No pin is over the slew limit, so the
flavour-swap stage found nothing to do.

Sign-off and the project's checks
---------------------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10``, from
``build/signoff_summary.txt``::

    tile-signoff  PASS  334 s  SIGNOFF PASS epc_tile: 27 passed
    top-signoff   FAIL 4044 s  SIGNOFF FAIL leveret_epc (not signed off): 28 passed; failed: slack
    check-scan    PASS  335 s  13 chains, 4160 bits checked, 0 mismatches
    check-slvt    PASS   24 s  2113 of 63130 standard cells SLVT (3.35%)
    check-clock   PASS  390 s  insertion 559.9 ps at SS (limit 595), skew 73.0 ps; 351.4 and 58.3 ps at FF

The top's ``slack`` item failed only on its row in ``signoff/pending``::

    FAIL  slack  48 of 49 items passed
          fail pending/*: nothing fails under the pending row leveret_epc:slack: remove the row

Every timing item passed: setup +29.8 ps and hold +9.1 ps in the recorded
figures (``runs/signoff.csv``), power 326.1 mW. The row was written for the
sixth build's miss and should have been removed before this run. It was
removed, and so was the ``flat_timing`` row once ``check-flat`` had passed,
so ``signoff/pending`` is empty.

The rest of the same ``make signoff`` run, from ``build/signoff_summary.txt``::

    check-flat    PASS 1062 s  func slow met, func fast met, shift slow met, shift fast met
    fourstate     PASS   20 s
    handoff       PASS    4 s
    check-handoff PASS  981 s  0 mismatches, 0 errors (396 stream arcs of 132 ports at SS)

Flat timing (``make check-flat``, both netlists with their SPEF):

=================== ============== ============== ==============
mode and corner     setup          hold           sixth build
=================== ============== ============== ==============
func, SS            +13.1 ps       +18.0 ps       +11.8, +18.0
func, FF            +164.8 ps      +0.1 ps        hold -5.9
shift, SS           +512.6 ps      +18.0 ps
shift, FF           +677.9 ps      +7.6 ps        hold -5.9
=================== ============== ============== ==============

The flat hold of +0.1 ps at FF in ``func`` is inside the tiles: ``u_tile0``
and ``u_tile6`` read +0.1 ps, ``u_tile11`` +0.6 ps and the others 1.3 to
3.5 ps, where the tile alone reads +2.9 ps at sign-off. It is met, with no
margin; the tiles' clock pins arrive at different times in the top, and no
hold margin was set aside in the tile for that.

Release runs
------------

With ``signoff/pending`` empty, on the same databases:

- ``signoff run -j 10 signoff/leveret_epc.toml --release --out
  build/leveret_epc/signoff_release``: ``SIGNOFF PASS leveret_epc: 30
  passed; not applicable: frozen, antenna, rebuilt, faults`` in 73
  minutes. ``slack`` passed 48 of 48 items. The run was made without
  ``--record``; ``runs/signoff.csv`` holds the figures of the ``make
  signoff`` run on the same database, and the release run's ``record`` item
  passed 21 of 21 against them.
- ``signoff run -j 10 signoff/epc_tile.toml --release --out
  build/epc_tile/signoff_release``: ``SIGNOFF PASS epc_tile: 28 passed``
  (setup +5.8 ps, hold +2.9 ps, 20.1 mW).

After the release runs, ``make handoff-latency`` gave the same mean clock
arrivals as the sixth build (468.4 ps at SS, 327.9 ps at FF) and FF windows
within 0.4 ps of its own, and ``make pin-table`` the same pins.

What is still open
------------------

- ``make signoff`` has not been run as one command from an empty build
  folder. On this machine the chain takes about 74 minutes for the tile,
  3 hours 16 minutes for the top to the second ECO, 26 minutes for the hold
  ECO, 15 minutes for the swaps, finish and views, then 67 minutes for the
  top's sign-off run and about 50 minutes for the checks and the hand-off:
  about 7 hours in one run.
- The first ECO and the second still route the whole design again, each in
  about 33 minutes, and each such route moves hold by up to 25 ps. With the
  net-by-net route of the hold ECO now working, routing only their changed
  nets in a session that has not extracted is the next change to weigh; it
  was not tried on those stages.
- The hold ECO buffers without timing the buffers it adds (it counts 12 ps
  a buffer at FF); this build's result was read on the flavour-swap stage's
  extraction of the routed database.
