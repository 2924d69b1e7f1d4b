Twelfth pass: the ring takes its reset through one register, and the top laid out again
=======================================================================================

Every flop of ``epc_ring`` read the output of ``u_ring_reset_sync`` as data
in its synchronous reset branch. That output falls at once, through the
asynchronous set of the synchronizer's second cell, and reaches the ring's
flops through a buffer tree at different times. When ``ring_rst_n`` fell
just before the ``ring_clk`` edge that samples an accepted update, the
flops that still saw the reset high took the update and the rest saw the
reset. Part of the hold register then held the new configuration and the
rest the old one, since the ring keeps its hold register through its reset
until the ``clk`` side's echo arrives, and ``hold_request`` decided on its
own. The ``clk`` side may copy a request before it sees the ring reset, so
it could copy an entry mixed from two configurations. A zero-delay
simulation applies the fall to every flop at once and never shows this.

The test
--------

The spread probe (``tb/leveret_epc_spread_probes.sv``) now also models the
spread inside the ring: a second ``epc_ring`` sees every change of its reset
input between two ``ring_clk`` edges one edge later, and a third
``epc_config`` copies a view that takes the request and half of the hold
register from the late ring (specification, Known risks). The ``spread``
test gained a fourth sweep: ``ring_rst_n`` falls from 1.45 ns before to
1.95 ns after the edge that samples an accepted update, in 0.1 ns steps,
for one to three ``ring_clk`` edges, with frame 0 of case S3 waiting at
row 4. On the ring before the mend (``tests/cases/probe_ring_reset_data.patch``,
run by ``scripts/probe_bad.sh``)::

    ring reset spread: ring sweep 35 points from -1.45 to 1.95 ns of the update edge, largest step 0.100 ns (u_config: 19 kept the old entry, 16 took the update, 0 neither; mixed view: 11 kept the old entry, 20 took the update, 4 neither), 4 points of all sweeps with a mixed entry in the mixed view
    Assertion failed in leveret_epc_tb.spread.spread_fail: 4 sweep points gave the mixed view of a spread in the ring an entry mixed from two configurations

The four points fall 0.05 to 0.35 ns before the edge, and each entry is the
two configurations split at bit 53.

The mend
--------

``df815f1`` registers the ring's reset once (``reset_q <= rst_n``) and every
ring flop reads ``reset_q``, so the reset begins for all of them on the same
edge and the hold register, ``loaded`` and the request decide on registers
alone. The ``clk`` side still takes the synchronizer's output directly. On
the mended ring::

    ring reset spread: ring sweep 35 points from -1.45 to 1.95 ns of the update edge, largest step 0.100 ns (u_config: 19 kept the old entry, 16 took the update, 0 neither; mixed view: 11 kept the old entry, 24 took the update, 0 neither), 0 points of all sweeps with a mixed entry in the mixed view

The three earlier sweeps read as before (update 40 points, 4 kept and 36
taken; fetch 45 points, 27 and 18; refetch 45 points, all defaults, 22
releases before the ring's clear and 23 after).

The ring now enters reset one ``ring_clk`` edge later and leaves it one edge
later: it ignores ``ring_shift`` and ``ring_update`` on three edges after
``ring_rst_n`` rises instead of two, and the first edge after the fall runs
as usual. The top testbench follows: ``ringreset`` shifts three ignored
bits after the reset and the image from the fourth edge, the first shift of
``resetbusy``'s update before the echo comes on the fourth edge, and
``ring_out`` must read 0 on the first three edges after a ring reset. On the
old ring ``ringreset`` fails with status 0010 after the held update.

A new part of ``resetbusy`` reads ``busy`` on the eight edges after
``ring_rst_n`` rises, for a fall at 48 phases of the ``ring_clk`` period,
with nothing in progress. Phases out of 48 in which ``busy`` read 1, by edge
after the rise:

============================ = = == = = = = =
ring and pulse               1 2 3  4 5 6 7 8
============================ = = == = = = = =
before the mend, no edge     0 0 48 8 0 0 0 0
before the mend, one edge    0 0 8  0 0 0 0 0
mended, no edge              0 0 0  8 0 0 0 0
mended, one edge             0 0 0  0 0 0 0 0
============================ = = == = = = = =

After a pulse over no edge the mended ring reads 1 on the fourth edge when
the fall comes 8.44 to 9.90 ns after a ``ring_clk`` edge (phases 40 to 47),
because the ``clk`` side's view of the reset then reaches the ring's echo
one edge later. The specification and the interface now say that ``busy``
can read 1 on that edge, and the bench checks that it reads 0 on every other
edge and that the fourth reads 1 in some phases and not in all. The
``clk`` phase of each fall was not swept, so the 8.2 to 9.1 ns band in
which the outcome depends on it comes from reading the RTL.

A further part of ``resetbusy`` shifts a known pattern with ``ring_shift``
high while ``ring_rst_n`` falls 1.0, 5.0 and 9.3 ns after the last shift,
for a 0.6 ns pulse and for one over three edges. ``ring_out`` must show
the next bit after the first edge after the fall and 0 from the second
edge through the third after the rise. On the old ring it read 000 from
the first edge at all six points.

The bench passes 16 of 16 runs, coverage is 100% of lines and branches,
and the mutants leave the two survivors argued in the design review.
Every drawn mutant of ``epc_ring``, ``epc_config``, ``epc_sync`` and
``epc_reset_sync`` was caught. The four-state simulation passes.

The layout
----------

The tile's RTL did not change, and its stages kept their input checksums,
so ``make signoff SIGNOFF_RECORD=--record`` in the eleventh pass's build
folder reused the tile and began the top at synthesis. The tile's sign-off
ran again and passed (``SIGNOFF PASS epc_tile``, 27 passed). Top synthesis
gave 50,193 cells in its statistics (50,274 on the eleventh pass's RTL).

The top's stages, with setup at SS and hold at FF in ps from the flow's own
reports (placement parasitics to global route, extracted parasitics after
the detailed route), and the minutes each stage took on this machine, beside
the eleventh pass:

============================== =============== =============== ========== ==========
stage                          this pass       eleventh pass   minutes    eleventh,
                               setup, hold     setup, hold                minutes
============================== =============== =============== ========== ==========
synthesis                      50,193 cells    50,274 cells    2
floorplan                                                      5          6
placement                      -98.2, -18.0    -141.7, -17.9   30         36
clock tree and repair          +3.8, +7.1      +10.2, +6.2     19         24
global route, before repair    -104.3, -28.9   -84.1, +3.2
global route, repaired         +21.7, +9.8     +0.2, +10.0     38         30
detailed route, extracted      +3.1, -24.5     -7.3, -4.9      71         68
first ECO, routed, extracted   -5.0, -2.2                      57         56
second ECO, routed, extracted  -11.2, -1.6                     57         50
============================== =============== =============== ========== ==========

Placement's TNS at SS was -5.2 ns against -67.6 ns on the eleventh pass, and
global route ended with no overflow, where the eleventh pass left 454 edges
of it, 438 on M6. The detailed route ended with 0 violations: 18,834 after
the first pass, 2,562 after the second, then 1,529, 35, 11, 3, 3 and 0
after the eighth.

The first ECO changed 330 cells and routed 679 nets (violations 3,780 after
its first pass, then 100, 50 and 0). The second changed 252 cells, 150 of
them scan hold buffers, and routed 496 nets (2,684, 143, 76, 1, 1, then 0
markers). Neither route met ``DRT-1231``, so the retry in
``flow/leveret_epc/eco_route.sh`` was again not exercised. After the second
ECO one setup endpoint at SS missed by 11.2 ps and one scan input at FF
missed hold by 1.6 ps (``u_sequencer.g_window[2].u_window.d1_zero``), for
the hold ECO and the swaps to mend.

The hold ECO added one buffer for that scan input. Its route was still
running when the first session ended, so the pass stopped there with the
second ECO's database saved. The next session moved the worktree to
``d2d7da4`` and ran the same command in the same build folder. Synthesis
ran once more, since ``rtl/leveret_epc.sv`` had changed since ``df815f1``
in a comment only, and gave a ``synth.v`` identical to this pass's, so the
stages through the second ECO kept their checksums and the run resumed at
the hold ECO. Before the views stage began, the worktree moved again to
``325e3fb``, which changes only the views step (``runs/clock_tree_path.rst``)
and documents, so the views of this pass carry the rewritten clock tree
paths.

=============================== =============== ==========
stage                           setup, hold     minutes
=============================== =============== ==========
hold ECO, routed, extracted     -11.2, +10.1    59
Vt swaps (2 swaps)              +4.7, +10.2     7
finish                          +4.7, +10.1     5
views, three corners                            2
=============================== =============== ==========

The hold ECO's route of the one buffer's nets ended with 0 violations
(13 after its first pass, 0 after the second), without ``DRT-1231``. The swaps changed two cells: a
``BUFx2`` from LVT to SLVT for slew, and ``_61436_`` (``AO21x1``) from RVT
to LVT for the setup endpoint, whose slack went from -11.2 to +4.7 ps at
SS. The swap stage again printed a worst setup slack of -1,136.5 ps after
its first functional pass, while its reports before and after the swaps
read -11.2 and +4.7 ps. That figure is a stale entry of the timer's
worst-slack tracker, and the swaps were chosen from path and pin slacks
that were right (``runs/vt_print.rst``). The final
database holds 63,097 cells, 4.1% of them SLVT by the flow's count, and
9,230.5 um2 of cell area. The finish stage's insertion report reads the top
registers at 476.5 to 546.1 ps at SS (late, derated) and 290.1 to 326.3 ps
at FF (early), and the tile pins at 375.7 to 385.4 and 233.7 to 237.0 ps.

Sign-off and the own checks
---------------------------

The resumed command ran the top's sign-off and the project's own checks
side by side. Lines of ``build/signoff_summary.txt``::

    tile-signoff  PASS   2065 s  SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    top-finish    PASS   4114 s  exit status 0, see build/signoff_logs/top-finish.log
    check-scan    PASS    554 s  scan_shift: PASS leveret_epc 13 chains of 8627,8628,8628,8628,8628,8628,8628,8628,8628,8628,8628,8628,223 flops, from build/leveret_epc/final.v, 4160 bits checked, 0 mismatches, 433 s
    check-slvt    PASS     49 s  slvt_share: PASS leveret_epc 2594 of 63097 standard cells SLVT (4.11%, limit 35%), LVT 23413, RVT 37090, from build/leveret_epc/final.odb (routed)
    check-clock   PASS    766 s  clock_insertion: PASS func slow met, func fast met, 763 s
    check-flat    PASS   2068 s  flat_timing: PASS func slow met, func fast met, shift slow met, shift fast met, 2067 s
    fourstate     PASS     45 s  fourstate: PASS in 45 s
    check-handoff PASS   3420 s  handoff_check: PASS 0 mismatches, 0 errors
    top-signoff   PASS   7887 s  SIGNOFF PASS leveret_epc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``top-finish`` line counts the resumed part only (hold ECO to finish).
The figures, beside the eleventh pass's:

================================== ================== ==================
figure                             twelfth pass       eleventh pass
================================== ================== ==================
setup, sign-off, SS                +4.7 ps            +3.1 ps
hold, sign-off, FF                 +10.2 ps           +10.0 ps
flat setup, func, SS               +4.7 ps            +3.1 ps
bank-to-tile crossing, SS          +65.5 ps           +60.4 ps
flat hold, FF, func and shift      +2.9 ps            +2.6 ps
flat hold, SS, func and shift      +19.8 ps           +22.7 ps
clock insertion, SS (derated)      550.4 ps           552.8 ps
clock skew, SS / FF                74.0 / 46.6 ps     76.1 / 48.8 ps
SLVT share                         4.11%              3.54%
placed cells                       63,097             62,585
cell area, sign-off                8,647.8 um2        8,582.0 um2
wire length                        937,605 um         928,108 um
IR drop                            1.62%              1.62%
power, sign-off                    325.9 mW           325.7 mW
================================== ================== ==================

Sign-off's worst setup path at SS runs from ``u_outstream.rd_valid`` to
itself, and its worst hold at FF from ``u_bank6.write_data_q[56]`` into
the SRAM's ``wd_in[56]``. Flat hold at FF is +2.9 ps inside ``u_tile2``,
``u_tile3`` and ``u_tile8`` (2.9 to 3.7 ps over the twelve tiles), the same
as the tile alone. The routed picture and the report excerpt were written
by ``make top-records`` from this run's ``final.gds`` and reports.

Every ECO script in the tree is a stage of the current flow, and none was
written for the eleventh pass's layout alone, so nothing had to be set
aside.
