Fifth pass: the tile on its table view, and the clock tree routed first
=======================================================================

Runs on the build folder of ``runs/fourth_pass.rst``. The tile was rebuilt
from its floorplan with the constraints and views of ``c7c089b`` (synthesis
unchanged), and the top from its floorplan on that tile with the global
route of ``326c2e4``. Top stages ran on 8 threads and its detailed routes on
14, the tile on 6, as the make files set them.

Why the east bank registers were late
-------------------------------------

On the fourth build the latest registers were the bank registers of
``u_bank4`` and ``u_bank5`` (599.0 ps at SS with derate). We compared the
arrival at every clock buffer's output on the clock-tree database (M6 and
M7 estimate) with the routed database (``final_slow.spef``). The leaf
buffers of the register group at x 420 um arrived 53 to 59 ps later routed
than estimated, while their own cell delay grew by 6 ps. The delay came from
one net above them, ``clknet_2_0_0_clk_group_420_clk`` (137 um, 13 leaf
buffers beside ``u_bank4``), which arrived 43 ps late at its far leaves.

Its guides, read from ``4_groute.odb``, were 51 um of M4 and 90 um of M5
with 9 um of M6, and its routed wires followed them. The clock stage had
estimated it on M6 and M7 (11.9 and 12.5 mohm/um against 20.3 and 19.3 on
M4 and M5). The earlier reading, that the leaf nets were held to M6 and M7
in the core, was wrong: global route gives a clock net that drives register
clock pins the signal layers anyway.

The clock layers set for global route (``set_routing_layers -clock M6-M7``)
did not hold every clock net between buffers. Trials on the fourth build's
clock-tree database, global route only:

================================================ ==========================
trial                                            nets between clock buffers
                                                 with guides below M6
================================================ ==========================
all nets, the flow's settings                    8 of 162 (the trunk's
                                                 ``clk_trunk_2`` and
                                                 ``clk_trunk_5``, three tile
                                                 chain nets, three group nets)
clock nets alone, clock layers M6 and M7         10
clock nets alone, clock layers M2 to M7          72
clock nets alone, every layer range M6 and M7    0
================================================ ==========================

Congestion plays no part, since the route of the clock nets alone leaves
them below M6 as well. The cause inside the router was not found.

Change
------

``326c2e4``: global route first routes the clock nets whose every load is a
buffer or inverter input (162 nets) with every other net set aside, on M6
and M7 alone, and keeps their guides. Then it routes every net as before, so
that the signal route counts the tree's tracks, repairs with the tree's
buffers held in place, and writes the first route's guides back onto the
tree nets. A trial on the fourth build's clock-tree database left no tree
net below M6 and no overflow. A first trial that also reserved the tree's
M6 and M7 gcells by region adjustments was dropped: on gcells under the M6
straps the adjustment wrapped the capacity round (GRT-0113, GRT-0114), and
the router reported twice the real M6 capacity.

Tile rebuild
------------

The tile's constraints of ``c7c089b`` give ``win_data`` a 50 ps minimum
input delay in both modes (``runs/tile_view.rst``), so every stage from the
floorplan ran again. Floorplan, placement and clock tree took 10 minutes
and the detailed route with its repair 60 minutes, at a peak of 15.5 GB.
The views were then written one corner a session, each with its slew and
derate tables (2,880 points for 80 inputs at each corner) and a 320 ps
``max_transition`` on 82 inputs.

========================== ==================== ====================
figure                     tile of ``f4beed4``  tile of ``c7c089b``
========================== ==================== ====================
flow setup WNS at SS       +0.8 ps              +2.2 ps
flow hold WNS at FF        +3.7 ps              +2.9 ps
cells                      49,880               49,713
detailed route markers     0                    0
sign-off setup, hold       +5.4 ps, +3.7 ps     +5.8 ps, +2.9 ps
sign-off verdict           SIGNOFF PASS         SIGNOFF PASS
========================== ==================== ====================

``signoff run -j 5 signoff/epc_tile.toml --record`` passed 27 items in 753 s
(``runs/signoff.csv``), and ``signoff run --release`` on the same database
passed 28, the recorded figures among them. ``scripts/scan_shift.sh
epc_tile`` flushed the four chains (1,976, 1,976, 1,975 and 1,975 flops)
with 1,280 bits checked and no mismatch.

Fifth top build
---------------

The top was rebuilt from its floorplan, since the tile's abstract and views
changed, with the flow of ``326c2e4`` (its finish stage ran at ``88f3862``,
whose flow files are the same, over a work tree whose only changes were run
records). Placement keeps the density of 0.45. The whole chain from the
floorplan to the views took 2 hours 56 minutes. Figures at SS (setup, late
clock) and FF (hold), in ps, from the stage reports under
``build/leveret_epc/reports``, with the fourth build beside them:

=================================== ===================== =====================
stage                               fourth build          fifth build
                                    setup, hold           setup, hold
=================================== ===================== =====================
placement                           -72.5, -19.1          -27.7, -19.1
clock stage, tree before repair     -135.3, -63.3         -57.5, -59.2
clock stage, after repair           +10.1, +8.0           +10.1, +7.8
global route, before repair         -145.9, -54.8         -102.8, -35.6
global route, after repair          +26.4, +6.5           +2.8, +9.8
detailed route, extracted           -30.0, -0.6           -23.3, -0.6
first ECO, its estimate             (not recorded)        +6.3, -2.8
first ECO, its route extracted      +4.1, -12.7           +10.0, +6.1
second ECO, its estimate            +20.6, +10.1          +23.1, +10.0
second ECO, final route extracted   -13.5, -23.6          +29.9, -14.8
=================================== ===================== =====================

The table views made the top's repair see the crossing into the tiles: the
global-route repair now ends at +2.8 ps where its 50 ps margin asked for more,
against +26.4 ps on the scalar views. Global route ended with no overflow
(M6 15.9% and M7 1.2% used over the die), and every clock tree net kept its
M6 and M7 guides. The detailed route left 19,490 markers after its first
pass and none at the end, in 31 minutes at a peak of 23.2 GB. The first ECO
changed 350 cells, the second 151, and each routed the whole design again to
no marker (the second at a peak of 26.4 GB).

The clock tree, SS late with derate, on the routed database with its
extracted SPEF (``5_eco.before.spef``), against the fourth build's:

================================= ============= =============
point                             fourth build  fifth build
================================= ============= =============
trunk end (``clk_trunk_6``)       216.7         215.4
tile clock pins                   400.9-419.8   377.5-395.0
latest clock buffer output        597.0         548.7
``u_bank5`` hold buffer 0         595.1         530.1
``u_bank4`` hold buffer 0         597.0         536.7
================================= ============= =============

On the final database the flow reads the top's registers at 486.8 to
552.0 ps and the tile pins at 377.0 to 395.2 ps at SS, a spread of 70.5 ps
to the tile registers (``final.insertion.rpt``). The east bank registers are
no longer the latest.

The final route again moved slack by about 25 ps from the second ECO's
estimate, this time in the other direction for setup (+23.1 to +29.9 ps)
and against hold at FF (+10.0 to -14.8 ps). The three hold misses are scan
inputs of bank registers::

    u_bank3.write_data_q[46] SI   -14.8 ps
    u_bank7.read_data[42] SI       -9.6 ps
    u_bank3.write_data_q[7] SI     -5.2 ps


Sign-off and the project's checks
---------------------------------

``make top-signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on the fifth
build (``runs/signoff.csv``) ended SIGNOFF OPEN: 27 items pass, and
``slack`` and ``electrical`` fail only on their pending rows. Setup is met
(+29.9 ps at SS). From its report::

    OPEN  slack       hold/func/FF and hold/shift/FF -14.8 ps, 3 of 19417 endpoints
                      (u_bank3.write_data_q[46] SI from u_sequencer g_window[5] d2_column[3]),
                      -2.2 ps at SS and -8.0 ps at TT on the first of them
    OPEN  electrical  slew/func/SS and slew/shift/SS: 1 pin over, _76053_/A1 0.3209 ns (at most 0.32)

The project's own checks on the same build:

=================================== ===================== =====================
check                               fourth build          fifth build
=================================== ===================== =====================
clock insertion at SS, derate       599.0 ps (FAIL)       560.0 ps (PASS)
clock skew at SS                    98.3 ps               73.1 ps
clock insertion and skew at FF      380.9 ps, 78.6 ps     353.4 ps, 60.4 ps
flat setup, func at SS              -60.6 ps, 29 endpts   +14.2 ps
bank-to-tile crossing, flat, SS     -18.6 ps (third)      +28.0 ps
flat hold, func and shift           -23.6 ps at FF        -14.8 ps at FF, -2.2 at SS
scan shift, both levels             (not run)             PASS
SLVT share, tile and top            (not run)             1.80%, 3.36%
four-state simulation               (not run)             PASS
=================================== ===================== =====================

The tile's sign-off passed (above), and ``signoff run --release`` on the
tile passed as well. No release run was made on the top, since its slack and
electrical items are open.

What failed, and what comes next
--------------------------------

- Every miss left is in the last full route of the second ECO: hold on three
  scan inputs (-14.8 ps at FF) and slew on one pin by 0.9 ps. The second
  ECO's estimate read +10.0 ps of hold, and the route moved it by about
  25 ps, as each full route of the design has done. A last ECO that routes
  only the changed nets, or a wider hold margin on the scan inputs in the
  second ECO, are the next attempts. Neither was run.
- The top's timing view (``make top-views``) gives ``clk`` a clock tree path
  of 341.9 to 368.7 ps at SS, below every register arrival of the flat
  check (463.7 ps at the earliest without derate). The cause was not found;
  the integration notes point the chip to the stream-register latency table
  instead.
- ``make signoff`` as one command from an empty build folder was not run.
