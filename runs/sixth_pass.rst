Sixth pass: both levels rebuilt from an empty build folder, and a last ECO of flavour swaps
=========================================================================================

The build folder was empty at the start of this pass, so both levels were
built again from committed files. Top stages ran on 8 threads and its
detailed routes on 14, the tile on 6, as the make files set them.

- Tile: ``make tile-finish tile-views`` on a clean work tree at
  ``58b173c`` (74 minutes), then ``make tile-signoff SIGNOFF_RECORD=--record
  SIGNOFF_JOBS=5`` and ``signoff run -j 5 signoff/epc_tile.toml --release
  --out build/epc_tile/signoff_release``. The tile's inputs did not change
  after ``58b173c``.
- Top: ``make top-finish top-views`` from synthesis (3 hours 16 minutes).
  The chain started at ``3cbd734``; the change of ``4811c8c`` to the second
  ECO was committed while the chain was at global route, before that stage
  ran, so every top stage ran on the files of ``4811c8c``. Its first
  ``final.commit`` read ``4811c8c-dirty``: the only change in the work tree
  was the recipe of ``make top-records``, which no stage reads. The
  flavour-swap stage, the finish and the views were then built again with
  the fix of ``ff31a2c`` (below); that ``final.commit`` reads
  ``0cc8f78-dirty``, the work tree holding the files that ``ff31a2c``
  committed unchanged.
- Top sign-off: ``signoff run -j 10 signoff/leveret_epc.toml --out
  build/leveret_epc/signoff --record`` (the command of ``make
  top-signoff``).

These are single commands per level, not one ``make signoff`` run.

Tile
----

The tile rebuilt to the same figures as in ``runs/fifth_pass.rst``: setup
+2.2 ps at SS and hold +2.9 ps at FF from the flow, 49,713 cells, no
detailed-route marker. Its sign-off run ended ``SIGNOFF PASS epc_tile: 27
passed`` in 13.5 minutes, and the release run ``SIGNOFF PASS epc_tile: 28
passed`` with the recorded figures (setup +5.8 ps, hold +2.9 ps, 20.1 mW).
The tile's scan chains (1,976, 1,976, 1,975 and 1,975 flops) shifted 1,280
bits with no mismatch.

Changes to the top flow
-----------------------

``3cbd734``: a stage after the second ECO (``flow/leveret_epc/eco_vt.tcl``,
``flow/lib/vt_swap.tcl``) swaps cells between the kit's R, L and SL
flavours on the routed database. Cells of one function and size share their
outline and pins in the kit, so a swap moves no cell and no wire, and the
route's extracted parasitics stay valid. The stage extracts the second
ECO's route, reads SS, TT and FF, and in the functional mode, then scan
shift, then the functional mode again, steps data-path cells slower on
paths under 3 ps of hold (keeping 10 ps of setup at each swapped cell's
outputs), drivers of pins over the slew limit faster, and cells on paths
under 3 ps of setup faster (keeping 3 ps of hold). A swap that puts a pin
of its output nets over the slew limit is undone. It was tried on the
tile's floorplan database before the top run, for its mechanics only.

``4811c8c``: the second ECO puts one BUFx2 ahead of each scan input whose
hold reads under 25 ps with a clock skew of 40 ps or more, at most 150,
before its full route. On this build the skew term selected nothing: as
the timer counts it (uncertainty and pessimism removal included), every
scan input under 25 ps had 57 to 114 ps, so the stage buffered the 150
worst scan inputs, at 10.1 to 11.5 ps. Of the three inputs that missed in
the fifth build, only ``u_bank7.read_data[42]`` was among them.

Top stages
----------

Figures at SS (setup) and FF (hold), in ps, from the stage reports under
``build/leveret_epc/reports``:

=================================== ===================== =====================
stage                               fifth build           sixth build
                                    setup, hold           setup, hold
=================================== ===================== =====================
placement                           -27.7, -19.1          -27.7, -19.1
clock stage, after repair           +10.1, +7.8           +10.1, +7.8
global route, before repair         -102.8, -35.6         -102.8, -35.6
global route, after repair          +2.8, +9.8            +2.8, +9.8
detailed route, extracted           -23.3, -0.6           -22.1, -0.0
first ECO, its route extracted      +10.0, +6.1           +25.1, +6.9
second ECO, its estimate            +23.1, +10.0          +25.2, +7.3
second ECO, its route extracted     +29.9, -14.8          +29.8, -15.6
flavour swaps (new)                                       +29.8, -5.9
=================================== ===================== =====================

Every stage up to global route repeated the fifth build exactly. The
detailed route's first pass left 19,568 markers (19,490 in the fifth
build) and the route ended with none, so the detailed router on 14 threads
does not repeat exactly. Global route ended with no overflow. Each ECO's
route ended with no marker. Hold at SS and TT on the second ECO's route was
-4.0 and -9.3 ps.

The flavour swaps made three changes (``reports/7_vt.swaps.rpt``): the
launching registers ``u_sequencer.g_window[5].u_window.d2_column[3]`` and
``g_window[4].d2_column[0]`` from L to R, and the buffer ``wire28284`` from
SL to L. Hold went from -15.6 to -5.9 ps at FF, from -4.0 to +18.0 ps at
SS and from -9.3 to +7.2 ps at TT. No pin was over the slew limit after
the route, so no swap was made for slew or setup.

Why the same three scan inputs miss again
-----------------------------------------

The second ECO's route left the same three scan inputs under zero as in
the fifth build, so the shift is not routing noise. The worst,
``u_bank3.write_data_q[46]`` SI, launched by
``u_sequencer.g_window[5].u_window.d2_column[3]``, read at FF:

====================================== ======================= =====================
                                       before the second ECO   after its route
                                       (``5_eco.odb``,         (``7_vt.odb``,
                                       ``6_eco.before.spef``)  ``7_vt.before.spef``)
====================================== ======================= =====================
launch clock at the register           299.4                   299.2
loads on the register's QN net         9, 18.1 fF              2, 4.9 fF
QN slew, clock to QN                   99.7, 58.9              37.1, 49.9 (R)
wire to the scan input                 16.9                    1.5
capture clock at ``u_bank3``           360.7                   360.5
hold slack                             +24.3                   -5.9 (after swaps)
====================================== ======================= =====================

The clocks did not move. The second ECO's repair split the register's QN
net: the functional loads went behind new buffers (``wire28284`` among
them) and the scan input stayed on the original net, now with one short
wire. The ECO's hold figures after its repair (+7.3 ps worst at FF) did not
show this path under zero, and it was not among the 150 scan inputs that
read under 11.5 ps, so the ECO timed the split net with far more delay than
its route has. The likely reason, not yet checked, is that the original net
kept the extracted parasitics of its nine loads. The path has no cell
between the register and the scan input, so no flavour swap can lengthen
it further (the register is R already). The next change is to time each
ECO's hold repair on fresh estimates for every net that the same ECO's
earlier repairs changed. Not yet made.

The first flavour-swap stage broke the GDS
------------------------------------------

The whole sign-off run of this build (``signoff run -j 10
signoff/leveret_epc.toml --out build/leveret_epc/signoff --record``) failed
``drc`` on 2 of 9 items, among them 52,896 markers of V1 enclosure by M2
(``V1.M2.EN.2``), 3,782 of M3 corner spacing and 607 of M2 corner spacing,
in 497 of the die's 2,482 windows, and ``lvs`` on 9 M2 shapes of the
database missing from the GDS. The fifth build passed both.

The cause is in ``3cbd734``: the stage extracted the routed database to time
it and then saved that same database. Extraction drops the detailed
router's patches (the small shapes that it adds for via enclosure and
minimum area), which is why the finish stage writes its database before it
extracts. ``flow/leveret_epc/eco_vt.tcl`` now writes its swaps to
``7_vt.swaps.tsv`` and saves nothing, and ``eco_vt_apply.tcl`` applies them
to the second ECO's database in a session of its own.

Sign-off and the project's checks
---------------------------------

The whole sign-off run read the first finish, whose database had lost the
router's patches (above). It ended ``SIGNOFF FAIL leveret_epc (not signed off): 24 passed; failed:
routing, drc, lvs, electrical; open: slack``. Its
figures are in ``runs/signoff.csv``. From its report::

    OPEN  slack       hold/func/FF and hold/shift/FF: -0.005851 ns, u_sequencer.g_window[5].u_window.d2_column[3]
                      QN to u_bank3.write_data_q[46] SI; 1 of 19417 endpoints miss
    FAIL  electrical  pending/*: nothing fails under the pending row leveret_epc:electrical: remove the row
    FAIL  lvs         gds/wires: 9 wires, vias or pins of the database are missing from the GDS, on M2
    FAIL  drc         gds/wires as above; V1.M2.EN.2 52,896, M3.S.6 3,782, M2.S.6 607, V1.S.3 16,
                      M4.S.2 10 and M2.S.2 3 markers, in 497 of the die's 2,482 windows
    FAIL  routing     5 of 24 items; corner spacing on M2 to M7 (639, 4,386, 1,113, 176, 7 and 3)
                      and more, in routing/violations.txt

The ``electrical`` row was removed from ``signoff/pending``, and ``signoff
run -j 3 signoff/leveret_epc.toml --only electrical --out
build/leveret_epc/signoff_electrical`` then passed 13 of 13 items (``SIGNOFF
PARTIAL``, one check only).

With the swaps applied in their own session (``ff31a2c``), the flavour-swap
stage, the finish stage, the GDS and the views were built again on the same
second-ECO database: the same 3 swaps, and the same figures in
``reports/final.rpt``. ``signoff run -j 12 signoff/leveret_epc.toml --only
drc,lvs --out build/leveret_epc/signoff_drc`` on that GDS: ``drc`` passed 3
of 3 items (the deck on 497 of the die's 2,482 windows, as in the whole
run), and ``lvs`` passed every item but the pending row for the 9 missing
shapes, which had been added after the whole run and had nothing left to
cover; the row is removed. ``signoff run -j 10 signoff/leveret_epc.toml
--only routing --out build/leveret_epc/signoff_routing`` on the same
database: ``routing`` passed 6 of 6 items (``SIGNOFF PARTIAL``).

The project's own checks, on the first finish (the second has the same
netlist and wires; the checks read netlists and SPEF, not the GDS):

=================================== ===================== =====================
check                               fifth build           sixth build
=================================== ===================== =====================
clock insertion at SS, derate       560.0 ps (PASS)       559.9 ps (PASS)
clock skew at SS                    73.1 ps               73.0 ps
clock insertion and skew at FF      353.4 ps, 60.4 ps     351.4 ps, 58.3 ps
flat setup, func at SS              +14.2 ps              +11.8 ps
bank-to-tile crossing, flat, SS     +28.0 ps              +35.9 ps
flat hold, func and shift           -14.8 ps at FF        -5.9 ps at FF, +18.0
                                                          ps at SS (FAIL)
scan shift, both levels             PASS                  PASS
SLVT share, tile and top            1.80%, 3.36%          1.80%, 3.35%
four-state simulation               PASS                  PASS
hand-off read-back (check-handoff)  PASS, 396 arcs        PASS, 396 arcs, worst
                                                          0.1 ps
=================================== ===================== =====================

``check-handoff`` ran on the views of each finish, with the same outcome.
