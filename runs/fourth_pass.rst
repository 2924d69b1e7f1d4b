Fourth pass: the routed tile clock spread read, the tree estimated on its own layers
====================================================================================

Runs on the build folder of ``runs/third_pass.rst`` (build of ``dd70f25``),
then a new top build from its clock-tree stage, at the commit this record
lands with. Top stages ran on 8 threads and its detailed routes on 14, as
the make file sets them.

Why the routed tile clock pins spread over 56 ps
------------------------------------------------

The third build's tile clock pins arrived within 6.5 ps of each other at the
clock stage and between 391.6 and 447.9 ps once routed. Two changes of that
build had not been told apart: the clock nets lost the tree builder's
double-spacing rule before global route, and the detailed router was left
with 393 overflow on M6. We read the arrival at every buffer of the trunk,
the tile chains and the register-group roots (SS, late, with the 5% derate
of the functional constraints) three
times on the same tree: on the clock-tree database with the flow's clock
wire estimate (M5), on the same database with the clock wires estimated on
M6 and M7, and on the routed database with its extracted SPEF
(``final_slow.spef``)::

    point                   M5 estimate  M6/M7 estimate  routed
    trunk end (clk_trunk_6)       233.5           200.1   191.0
    west stop x 300 um            272.7           236.0   233.1
    west stop x 179 um            326.3           281.5   288.9
    west stop x 59 um             383.6           329.7   334.0
    east stop x 420 um            272.4           235.8   257.4
    east stop x 540 um            325.5           281.0   325.7
    east stop x 660 um            382.7           329.3   372.9
    tile pins u_tile0, u_tile6    450.7, 450.5    394.8, 394.7   392.4, 391.6
    tile pins u_tile2, u_tile8    457.0, 456.0    417.9, 417.4   414.6, 411.9
    tile pins u_tile3, u_tile9    456.0, 456.1    417.4, 417.5   444.8, 442.9
    tile pins u_tile5, u_tile11   451.7, 451.4    396.5, 396.2   427.5, 432.8

Two causes show, one on each side:

- The clock stage estimated clock wires on M5 (19.3 mohm/um), and they are
  routed on M6 and M7 (11.9 and 12.5 mohm/um). Every wire of the trunk and
  chains therefore routed faster than estimated, about 18% by the trunk's
  end, while the padding buffers of the near tiles (up to eight
  ``BUFx12f`` on ``u_tile2``) kept their delay. On the west side the M6/M7
  estimate is within 8 ps of the routed arrivals.
- On the east side the chain from the trunk's end to the stop at x 420 um
  crosses ``u_bank4``'s SRAM at x 387 to 403 um, where M6 is the only
  horizontal layer and global route had left its overflow along x = 400 um.
  Its routed net (``clk_tile_east_2_420_clk``) holds 64.2 um of M7 against
  18.9 um on the matching west net, and the east stops arrive 22 to 45 ps
  later than the M6/M7 estimate.

The double-spacing rule plays no part that these figures show: the west
nets, which lost it too, route as estimated.

Changes
-------

- ``7d28e94``: the clock stage estimates clock wires on M6 and M7
  (``set_wire_rc -clock -layers {M6 M7}``, ``flow/leveret_epc/clock.tcl``).
- Global route keeps 10% of M6 in reserve instead of 25%
  (``flow/leveret_epc/groute.tcl``). Over the SRAM columns M6 is the only
  horizontal layer and holds no pins. A trial global route of the third
  build's clock-tree database with this setting (ten rounds allowed) ended
  with no overflow after five extra rounds, and read -81.9 ps before repair.
- The ECO became two stages. ``5_eco`` repairs on the routed SPEF as before
  and routes the whole design again; ``6_eco`` extracts that route, repairs
  slew, capacitance and timing on it with wider margins (slew 25%,
  capacitance 15%) and routes again if anything changed
  (``flow/leveret_epc/eco_final.tcl``, ``flow/lib/top_eco.tcl``).
- The top's stamp settings are private, so a stage built alone writes the
  same stamp as in the chain.

Fourth top build
----------------

The flow of ``7d28e94`` rebuilt the top from its placement of the third
build (unchanged, density 0.45). The finish stage ran at ``84ddc7f``, whose
flow files are the same. Figures at SS (setup, late clock) and FF (hold),
in ps, from the stage reports under ``build/leveret_epc/reports``:

=================================== ========== ========== ======== ========
stage                               setup WNS  setup TNS  hold WNS overflow
=================================== ========== ========== ======== ========
clock stage, tree before repair     -135.3     -30,102.6  -63.3
clock stage, after repair           +10.1      0          +8.0
global route, before repair         -145.9     -19,086.9  -54.8    0
global route, after repair          +26.4      0          +6.5     0
detailed route, extracted           -30.0      -61.2      -0.6
first ECO, its route extracted      +4.1       0          -12.7
second ECO, final route extracted   -13.5      -23.5      -23.6
=================================== ========== ========== ======== ========

Global route used 15.9% of M6 and reached no overflow after six extra
rounds (third build: 420, 393 of them on M6). Detailed route left 19,523
markers after its first pass and 0 at the end, in 36 minutes on 14 threads
on a shared machine. The first ECO changed 361 cells; its route left four
pins over the slew limit (``_76828_/A1`` 340.5 ps). The second ECO changed
161 cells on that route's parasitics and routed again to 0 markers. Each
full route moves slack by about 20 to 30 ps either way, so the last one
undid part of the repair: the final database misses setup by 13.5 ps
(``u_tile8/scan_in[0]``, then two ``u_tile7/win_data`` pins) and hold by
23.6 ps at FF on two scan inputs of ``u_bank4`` registers.

The tree on routed parasitics (``final_slow.spef``, SS late with derate)
against the clock stage's estimate::

    point                       clock stage  routed
    trunk end (clk_trunk_6)           200.1   188.1
    east stop x 420 um                235.8   242.0
    west stop x 300 um                236.0   249.7
    east stop x 660 um                329.3   347.2
    west stop x 59 um                 329.7   349.5
    tile pins                   391.5-403.0  400.7-418.4
    u_bank5 hold buffer 0             507.9   567.2
    u_bank4 hold buffer 0             513.9   575.0

The trunk now routes within 12 ps of its estimate and the tile pins lie
within 17.7 ps of each other (third build: 56.3 ps). The first hop of the
chains from the trunk's end, in the network core, routes about 20 ps slower
than estimated on both sides. The latest registers are now the bank
registers of ``u_bank4`` and ``u_bank5``: their SRAM groups' leaf nets, in
the 20 um channel of the east inner SRAM pair, routed up to 61 ps slower
than estimated. Every clock net may use only M6 and M7, which in the core
carry most of the signal wiring, so the short leaf nets there must climb to
M6 among the signals. We read this as the cause of the slow leaf nets; their
routed wires were not yet compared with their guides.

Sign-off and the project's checks
---------------------------------

``signoff run -j 6 signoff/leveret_epc.toml --record`` on the fourth build
(``runs/signoff.csv``) ended SIGNOFF FAIL after 6,068 s: 26 items pass,
``slack`` fails, ``electrical`` is open under its pending row and ``clocks``
fails only on its stale pending row (the clock slew at TT of the third build
is gone). From its report::

    FAIL  slack   setup/func/SS -6.1 ps, u_tile7/win_data[6], 3 of 19420 endpoints
                  hold/func/FF and hold/shift/FF -23.6 ps, u_bank4.write_data_q[11] SI, 2 endpoints
    OPEN  electrical  slew/func/SS 4 pins over, worst _76733_/A1 0.421 ns (at most 0.32)

The project's own checks on the same build (run beside sign-off, one flat
session at a time):

=================================== ===================== =====================
check                               third build           fourth build
=================================== ===================== =====================
clock insertion at SS, derate       629.9 ps (FAIL)       599.0 ps (FAIL)
clock skew at SS                    120.3 ps (FAIL)       98.3 ps
clock insertion and skew at FF      401.8 ps, 89.2 ps     380.9 ps, 78.6 ps
flat setup, func at SS              -59.9 ps, 33 endpts   -60.6 ps, 29 endpts
flat hold, func and shift at FF     +1.4 ps               -23.6 ps
tile clock pin spread, routed       56.3 ps               17.7 ps
global-route overflow               420                   0
=================================== ===================== =====================

``make check-scan``, ``check-slvt`` and the four-state simulation were not
run on this build.

What failed, and what comes next
--------------------------------

- Each ECO stage routes the whole design again, and each such route moves
  slack by 20 to 30 ps and leaves a few new slew misses. A trial of a third
  ECO that repaired the final misses (14 cells on 36 nets, setup +5.2 ps and
  hold +5.8 ps on its estimate) and then routed only those nets on the
  routed database reached 22,123 markers at 10% of the router's first pass
  and 28 GB, and was stopped by the machine's memory limit beside the
  sign-off run. It is not part of the flow. Routing the changed nets in
  place, at an affordable memory, is the next ECO work.
- The flat misses come from the tile view (``runs/flat_gap.rst``): a view
  whose input arcs know the slew and the derate, with a ``max_transition`` on
  the tile's inputs, lets the top's repair see them. That is a new tile view
  and a top rebuild, and the window inputs' minimum delay (40 ps, which costs
  every ``win_data`` input two or three hold buffers) is read again with it.
- The latest registers are the ``u_bank4`` and ``u_bank5`` SRAM groups,
  whose leaf nets routed up to 61 ps slower than estimated; the register
  tree's leaf nets need not be held to M6 and M7.
- ``make top-finish`` on this new checkout over the kept build folder began
  a top synthesis although no stamp changed (the sources were newer than the
  stamps), while naming each stage's database as the make target did not;
  the stages were therefore built target by target. Not yet understood.
