Tile view with slew tables, and the window data hold budget
===========================================================

The routed top of ``dd70f25`` signs off at +14.1 ps in ``func`` at SS with
the tile as its Liberty view, and reads -59.9 ps flat. Two things in the tile
caused most of the gap.

- The view's input setup and hold arcs are scalars, written behind a
  ``BUFx4_ASAP7_75t_L`` edge of about 13 ps and without the 5% derate. At the
  top the window inputs see slews of 42 to 520 ps (53 of the 768 ``win_data``
  pins above the kit's 320 ps), and the first cell inside the tile is then up
  to 70 ps slower than the view says. The view's pins carry no
  ``max_transition``, so nothing reported those 53 pins.
- Every ``win_data`` input carried two or three hold buffers (179 on 64
  inputs, three on 51), 143 ps of the bank-to-tile crossing at SS. Most of
  them were for the shift mode, whose budgets gave every input a minimum
  input delay of 0. With the buffers taken out, the old tile's window inputs
  missed hold in shift by 25 ps at FF, and met it in ``func`` with 15 ps at
  the 40 ps minimum (5 ps at the 30 ps that the flow's repair works to).

Window data minimum
-------------------

We counted the earliest window word the way the tile's constraints count it,
from the mean clock arrival at the tile's registers. For each ``win_data``
pin of ``u_tile3``, ``u_tile4`` and ``u_tile10`` (the three nearest the
network core), a flat FF session gave the hold slack through that pin, and a
session of the tile alone at FF gave the slack of the same input at the 40 ps
minimum. The top then supplies 40 ps plus the difference. The other nine
tiles were read only in a hierarchical FF session, counted from the tile
clock pin plus the tile's mean latency. On the three tiles above that count
is 22 to 44 ps below the flat one, and on the nine it is at least 78 ps.

============ ======================== ============ ==========================
tile         earliest ``win_data``    past the     launched from
                                      mean (ps)
============ ======================== ============ ==========================
``u_tile3``  ``win_data[34]``         75.0         ``u_bank3`` read register
``u_tile4``  ``win_data[19]``         82.7         ``u_bank6`` read register
``u_tile10`` ``win_data[29]``         103.2        ``u_bank6`` read register
other nine   (hierarchical count)     78 to 155    read and select registers
============ ======================== ============ ==========================

The binding path is the bank read register (57 ps clock to output at FF), its
``AO22x1`` and ``OR4x1`` select (51 ps) and 4 ps of wire::

    331.22 ^ u_bank3.read_data[34]$_DFF_P_.register/CLK (SDFHx2_ASAP7_75t_R)
    388.02 ^ u_bank3.read_data[34]$_DFF_P_.register/QN (SDFHx2_ASAP7_75t_R)
    416.94 ^ _71502_/Y (AO22x1_ASAP7_75t_R)
    439.11 ^ _71506_/Y (OR4x1_ASAP7_75t_L)
    443.40 ^ u_tile3/win_data[34] (epc_tile)

``win_data`` now has a 50 ps minimum in both modes, and the sign-off
configuration's port budgets say the same. That keeps 25 ps for a top
rebuild that makes the path faster. The tile's hold repair works 10 ps under
the budget with a 10 ps margin, so flat hold at FF stays met while a rebuilt
top takes less than 45 ps off the path. ``win_valid``, ``win_index`` and
``win_apply`` keep 40 ps and 0 in shift. They reach ``u_tile3`` up to 15 ps
before the mean (flat FF hold 3.1 ps on ``win_valid``, 4.3 ps on
``win_index[4]``), so their hold rests on the buffers that the shift budget
puts on them, and they must not be raised.

Views
-----

``make tile-views`` now runs two OpenROAD sessions per corner. The first
writes the model as before (``views.tcl``). The second (``view_tables.tcl``)
reads the constraints with every input undriven (``views_undriven_inputs``),
sets an ideal edge at each input and no uncertainty, and records the
worst setup and hold from each input edge at data slews of 10, 40, 80, 160,
320 and 640 ps and clock slews of 10, 40 and 80 ps, with the derate.
``view_tables.py`` replaces the 160 scalar arcs of the 80 inputs by these
tables and puts ``max_transition : 320`` on the 82 signal inputs. It stops
if a scalar arc has no points, a point is missing, or a measured input is
not in the view (``tests/cases/view_tables_gap.py`` makes both inputs, and
both stopped the script).

The two could not share a session. Where the constraints had been read with
the inputs undriven, or read a second time, ``write_timing_model`` wrote
clock-to-output arcs 22 to 27 ps above the timed path (``wb_valid`` at
11.52 fF: 312.6 ps, timed underated at 286.9 ps, 285.3 ps in the model of a
single read).

Checked on the routed tile of the main build folder (the third pass, built
from ``f4beed4``): the three models from ``views.tcl`` and the LEF equal the
views in that folder byte for byte, and the slow tables equal those of the
study's OpenSTA session to the last digit. The three table views load in
OpenSTA and OpenROAD, the clock stage still reads 161.6 ps of tile latency
from the slow view, and ``signoff run signoff/leveret_epc.toml --only
macros`` on the routed top with the table views passed 11 of 11 items.

Effect at the top
-----------------

Hierarchical sessions load the routed top of ``dd70f25``
(``final.v``, ``final_slow.spef``, the SS kit, the SRAM view and
``constraints/leveret_epc.func.sdc``, clocks propagated) as sign-off does.
The flat setup figures are those of the earlier flat SS session on the same
top, which was not run again, and the flat check reads no slew. The flat
hold figure is from the FF session above.

======================================== ============ =========== ======= ===========================
figure, ``func``                         scalar view  table view  flat    table view, clock stage
                                                                          old tile / new tile
======================================== ============ =========== ======= ===========================
setup WNS at SS, ps                      +14.07       -58.56      -59.92  -51.52 / -4.90
setup TNS at SS, ps                      0            -381.3              -116.0 / -4.9
tile input pins with negative setup      0            31          33      11 / 1
``u_tile8/win_data[53]``, ps             +21.9        -58.56      -59.92  -51.52 / +48.02
tile pins over 320 ps reported           0            58          none    57 / 55
hold at tile pins, FF, worst handshake   +11.4        +3.4        +3.1
======================================== ============ =========== ======= ===========================

The 31 negative pins are all ``win_data`` of ``u_tile0`` (11), ``u_tile8``
(9), ``u_tile6`` (5), ``u_tile11`` (3), ``u_tile7`` (2) and ``u_tile1``::

    u_tile8/win_data[53]   -58.56 ps   slew 447 ps
    u_tile8/win_data[62]   -37.19 ps   slew 375 ps
    u_tile8/win_data[59]   -33.82 ps   slew 361 ps
    u_tile8/win_data[47]   -18.91 ps   slew 429 ps
    u_tile0/win_data[49]   -16.68 ps   slew 248 ps

The last column compares views made the same way from the clock-stage
databases of the old and the new tile, with placement parasitics in the
tile. It is an estimate of what the new tile gains once routed: about 100 ps
on ``u_tile8/win_data[53]``, which leaves ``u_tile9/scan_in[0]`` the worst
tile pin at -4.9 ps. The top's repair still has the slew on 55 tile pins to
fix, the worst at ``u_tile5/win_data[4]`` (507 ps).

Tile build
----------

``make THREADS=3 tile-finish`` from an empty build folder ran synthesis,
floorplan, placement and the clock stage. The clock stage inserted 104 hold
buffers in shift (283 before) and 23 in ``func``, and no ``win_data`` input
has a hold buffer.

========================================== ============== ===============
clock stage, flow report                   before         window data 50
========================================== ============== ===============
setup WNS SS / hold WNS FF, ps             +4.2 / +9.9    +4.2 / +9.9
cells                                      49,621         49,442
hold buffers in the tile                   2,309          2,130
hold buffers on ``win_data``               179            0
``win_data`` hold at the budget, FF, ps    69.3 (40 ps)   35.5 (50 ps)
========================================== ============== ===============

The route stage was stopped twice, because its detailed router grows past
the 10 GB that this work may hold on the shared machine::

    3 threads  [INFO DRT-0195] Start 1st optimization iteration.
                   Completing 60% with 5081 violations.
                   elapsed time = 00:08:07, memory = 14361.32 (MB).
    1 thread   [INFO DRT-0195] Start 0th optimization iteration.
                   Completing 20% with 0 violations.
                   elapsed time = 00:05:58, memory = 9064.83 (MB).

The first run held 15.0 GB resident when it was stopped, the second 9.6 GB,
still within the 0th iteration.

The routed tile in the main build folder peaked at 16.1 GB on 8 threads.
The stage needs 15 to 16 GB, and one thread does not bring it under 10 GB.

What was run and what was not
-----------------------------

Run: the tile alone at FF and SS in both modes on the routed netlist of the
main build folder; hierarchical FF and SS sessions and one flat FF session
with three tiles as netlists (3.7 GB) on the routed top; the view sessions
and table script at all three corners on the routed tile; ``signoff run
--only macros`` on the top with the table views; the tile build to its clock
stage on three threads. Every other session ran on one thread, except the
first model session of the view check, which took the flow's default of six
threads for its 26 s.

Not run: the tile's route and finish, its views and its sign-off with the
new budget, so there is no routed figure, sign-off verdict or final cell
count for it. The clock-stage figures above stand in for them and are
estimates. Hold of the top with the table views was read at the tile pins
only, and shift was not timed at the top. No top was rebuilt.
