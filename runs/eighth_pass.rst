Eighth pass: a shorter chain for the one-command run
====================================================

The seventh pass left one item of closure open: ``make signoff`` as one
command from a clean checkout with an empty build folder. Its chain took
about 7 hours on this machine (``runs/seventh_pass.rst``): 74 minutes for
the tile, 3 hours 16 minutes for the top to the second ECO, 26 minutes for
the hold ECO, 15 for the swaps, finish and views, 67 for the top's sign-off
run and about 50 for the project's checks and the hand-off, one after the
other. This pass shortens the chain. Every figure below names the run that
made it; all ran on this machine (15 processors, 47 GB).

Changes that leave every result as it was
-----------------------------------------

``make signoff`` in phases (``eec519d``, ``bff3c5f``, ``6f3f756``, ``8dc0fa3``)
    ``scripts/signoff_steps.sh`` runs the steps in four phases, whose lanes
    run side by side: the Liberty files; the tile's build beside the top's
    synthesis; the tile's sign-off run beside the top's build; the top's
    sign-off run beside the project's checks and the hand-off. The tile's
    sign-off and the checks run at nice 10, since the lane beside each is
    the longer. The view steps build their three corners at once. A failed
    build step still stops the later builds and sign-off runs and no check.
    The stage stamps now write their new hash through a file of each
    shell's own, so that two makes side by side can check the same stamp.
    ``tests/test_signoff_steps.sh`` (in CI) runs the runner with a stand-in
    for make: all steps pass; a failed build step; a sign-off run without
    SIGNOFF PASS; a failed check; and the lower priority of a ``~`` lane.
    It fails on a runner that drops the build-step rule, the SIGNOFF PASS
    rule or the priority.

The tile's route on 14 threads (``1be6b52``)
    The tile's route stage holds two detailed routes of the whole tile and
    ran on make's default of 6 threads. On 14 threads (branch build in its
    own folder, from the release 1.1 tile's ``3_cts.odb``) the router reported the
    same markers at every pass as on 6 (9,709, 1,091, 777, 17, 1, 1, 0, then
    9,664 and so on after the repair), and ``final.def`` and ``final.v``
    came out byte for byte the same as the release 1.1 tile's, as did all
    ten view files; the SPEF files differ only in their date line. The stage
    took 34 minutes instead of 55, with another route-sized run beside it.
    The views, three corners at once, took 4.5 minutes instead of 10.

Trials that were not kept
-------------------------

Top placement on 14 threads
    The top's placement stage on 14 threads instead of 8 gave a
    ``2_place.odb`` byte for byte the same, in 26 minutes beside the tile's
    route, against 22 minutes alone on 8. With no gain shown, the top's
    stages stay on 8.

Top clock stage on 14 threads
    Its log parted from the 8-thread run's at the SRAM hold step
    (``u_bank0.u_sram`` hold slack -69.5 ps against -64.0 ps before any
    buffer), so the stage's result depends on the thread count. It was
    stopped; the stage stays on 8.

The first ECO routed net by net
    The first ECO was split like the hold ECO (a branch from ``ef8e5ea``,
    not merged, from the release 1.1 top's ``4_route.odb``): one session extracts
    ``4_route.odb`` and writes the SPEF, and a second, which never extracts,
    reads the SPEF, repairs, and destroys and routes only the wires of the
    nets on the changed cells. The repair came out the same as the one-
    session ECO's (349 new or resized cells), so the SPEF path reads the
    same parasitics. Routing its 714 nets, the router's first pass went
    from 18 markers at 10% to 1,730 at 60%, and stopped there with
    ``DRT-1231`` (``u_sequencer.g_window[10].u_window.base[1]`` register, SE
    pin without an access point). This is the third trial of an ECO routed
    net by net on the routed top (``runs/top_route.rst``,
    ``runs/fourth_pass.rst``) and the first without an extraction in the
    routing session; the hold ECO's six buffers route this way, but several
    hundred changed cells do not. The ECOs keep their route of the whole
    design.

Measured: the phased run on the release 1.1 databases
-----------------------------------------------------

``make signoff SIGNOFF_JOBS=14`` (``eec519d``, before the priorities), one
command, on the build folder of release 1.1, so its build steps found
every level built (``build/signoff_summary.txt``)::

    tile-signoff  PASS    428 s  SIGNOFF PASS epc_tile: 28 passed
    check-scan    PASS    465 s  13 chains, 4160 bits checked, 0 mismatches
    check-slvt    PASS     25 s  2113 of 63130 standard cells SLVT (3.35%)
    check-clock   PASS    498 s  func slow met, func fast met
    check-flat    PASS   1318 s  func slow met, func fast met, shift slow met, shift fast met
    fourstate     PASS     29 s
    handoff       PASS      0 s
    check-handoff PASS   1088 s  0 mismatches, 0 errors
    top-signoff   PASS   4926 s  SIGNOFF PASS leveret_epc: 30 passed

With ``signoff/pending`` empty, both levels passed and so did every own
check, in 90 minutes from the tile's sign-off to the end, against about
2 hours 10 minutes one after the other in the seventh pass. The top's
sign-off run took 82 minutes beside the checks, against 67 alone: its
routing item waits between its windows for the other items' jobs, and the
checks took processors from it (a trial clock stage ran beside the tile's
sign-off, and the ECO trial below beside the last 25 minutes). This led to
the lower priority of the checks' lane.

A route-sized run beside the top's sign-off run does not fit in memory:
the sign-off process held 13 GB and a routing window 5 GB, and the ECO
trial below, at 24 GB, was stopped by the kernel for lack of memory in its
router's second pass. It was started again alone.

One ECO before the hold ECO, trial
----------------------------------

On the sixth build the first ECO (slew and capacitance margins of 15% and
10%) left 114 pins over the slew limit after its route of the whole design,
and the second ECO, with margins of 25% and 15% and 150 scan hold buffers,
left none after its own route (``runs/sixth_pass.rst``). The trial
(a branch from ``bff3c5f``, not merged, built in a folder of its own from
the release 1.1 top's ``4_route.odb``) gave the first ECO the second's
margins and its scan hold buffers, and dropped the second ECO; the hold
ECO and the flavour swaps follow as before.

Stages, in ps, from the trial's ``reports``:

=================================== =================== ===================
stage                               release 1.1         trial
                                    setup SS, hold FF   setup SS, hold FF
=================================== =================== ===================
route, extracted                    -22.1, -0.0         (the same database)
first ECO, repaired (estimate)      (not kept)          +6.3, -13.4
(second ECO, its route extracted)   +29.8, -15.6        (no such stage)
hold ECO, before (its extraction)   +29.8, -15.6        -22.2, -12.3
flavour swaps                       +29.8, +9.1         +7.4, +8.7
=================================== =================== ===================

The ECO changed 643 cells (187 slew buffers, 197 hold buffers, 150 scan
hold buffers, resizing and flavour changes) and routed the whole design in
34.5 minutes to 0 markers; the stage took 42 minutes. Its route left one
setup endpoint at -22.2 ps at SS, which three flavour swaps brought to
+7.4 ps, five hold endpoints under 8 ps, which the hold ECO buffered (7
buffers, 0 markers, 34 minutes with a CI run beside it), and two pins over
the 320 ps slew limit, which the flavour swaps could not mend (one swap):
``_76698_/A1`` at 361.3 ps and ``_72672_/A1`` at 354.7 ps
(``reports/7_vt.func.drv.rpt``). The wider margins took the route's slew
misses from 114 pins to 2, not to none, so the trial is not kept: on main
the second ECO stays. The two pins would need a mend that changes a cell's
outline, routed net by net as the hold ECO routes its buffers.

The trial's top then went through the last phase of ``make signoff`` (the
step runner with that phase alone, ``SIGNOFF_JOBS=14``): every own check
passed (scan shift, SLVT share 3.34%, clock insertion and skew, flat timing
with func SS setup +5.5 ps and func FF hold +0.1 ps, four-state, hand-off
read-back), and the top's sign-off run failed in 73 minutes: ``electrical``
on the two slew pins (0.3613 and 0.3547 ns at SS, 0.3212 ns at TT);
``power``, ``ir`` and ``levels`` could not run, since that build folder
held no tile sign-off report (the tile's sign-off was not run there), and
``record`` on the power figure that this left unmeasured. The routing,
DRC, LVS and timing items passed.

The chain that main builds now
------------------------------

From the stage times of the seventh pass and the runs above, ``make
signoff`` from an empty build folder at the files of this pass would take
about: the Liberty files and the tile, 45 minutes (route 32, views 4.5);
the top, with the tile's sign-off beside it, 3 hours 40 minutes
(floorplan 5, placement 22, clock 15, global route 23, route 40, first ECO
39, second ECO 39, hold ECO 26, swaps, finish, GDS and views about 10);
then the top's sign-off beside the checks, 70 to 80 minutes. That is
about 5 hours 40 minutes against about 7 before, and still more than a
working session leaves once its results must land. The route-sized stages
(the top's route and its three ECO routes, about 2 hours 20 minutes)
already run on 14 threads; the second ECO is the one stage that the trial
above showed could go, given a net-by-net mend for the few slew misses it
leaves.
