Clock tree paths of the top's Liberty views
===========================================

The top's views are written by OpenROAD's ``write_timing_model`` with the
twelve tiles read as macros from their own views, and each tile view gives
its ``clk`` pin a ``min_clock_tree_path`` and a ``max_clock_tree_path`` of
its own. The eleventh pass's top views give ``clk`` a minimum above the
maximum at every corner (ps):

======== ================ ================ ============== ==============
corner   top min,         top max,         tile min,      tile max,
         rise / fall      rise / fall      rise / fall    rise / fall
======== ================ ================ ============== ==============
SS       432.06 / 355.15  361.89 / 386.02  98.17 / 101.70 154.20 / 162.16
TT       344.96 / 364.11  288.74 / 306.21  77.66 / 79.54  127.92 / 135.97
FF       300.14 / 315.20  251.10 / 268.95  67.33 / 68.18  115.37 / 123.15
======== ================ ================ ============== ==============

Cause
-----

For each edge the model writer takes, among all clock pins of ``clk``
(register clock pins and the tiles' ``clk`` pins alike), the one with the
least insertion for the minimum and the greatest for the maximum, where a
tile pin's insertion includes the tile's own ``min_clock_tree_path`` or
``max_clock_tree_path``. It then writes the arrival at that pin without the
tile's path. The values are nominal, since the derate of the constraints
changes neither the choice nor the value.

In the top the tile pins arrive at least 89 ps before the top's own
registers at SS. The maximum therefore picks a tile pin, whose arrival plus
154.20 ps is the latest insertion, and writes the bare pin arrival of
361.89 ps. That is the rule that ``doc/integration.rst`` (Timing views)
found on the sixth build. The rising minimum picks the earliest top
register, because the earliest tile pin plus 98.17 ps comes later, and
writes that register's arrival of 432.06 ps. So the minimum is the earliest
top register and the maximum is the latest tile pin, and the two cross.
For the falling edge at SS the earliest tile pin plus 101.70 ps and the
earliest top register come within about a picosecond of each other on the
estimate below. The tile pin won, so the minimum is that pin's bare arrival
of 355.15 ps, which is why the minimum's rise and fall differ by 77 ps.

We compared these figures with the finish reports of the same build
(``build/leveret_epc/reports``) instead of loading its routed database.
``final.clock.rpt`` (SS, with derate and the ``BUFx4`` driving cell at
``clk``) gives the earliest register,
``u_sequencer.g_window[11].u_window.p1_word[0]``, at 416.73 ps, or
438.7 ps without the 0.95 early derate. ``final.insertion.rpt`` gives the
tile pins at 372.7 to 388.0 ps and the top registers at 476.8 to 548.9 ps.
The latest tile pin is 369.5 ps without the 1.05 late derate, 7.6 ps
above the view's 361.89 ps. The views are written with ``clk`` undriven,
so we take that 7.6 ps to be the driving cell's delay. The register then
comes to about 431.1 ps against the view's 432.06 ps, and the falling edge
of the same register to about 456.8 ps (441.14 ps in the report) against
355.15 + 101.70 = 456.85 ps for the tile. These are estimates, since the
early and late arrivals and the driving cell's delay differ slightly from
pin to pin. At FF the earliest register gives 288.3 / 0.95 = 303.5 ps,
driven, against the view's 300.14 ps.

The case
--------

``tests/cases/clock_tree_path.v`` holds one ``epc_tile`` and two
``DFFHQNx1`` registers (``launch`` feeds the tile's ``win_valid``,
``capture`` takes its ``win_free``). Each has its own ``BUFx4`` chain from
``clk``: two stages to the tile, one to ``launch`` and six to ``capture``.
``tests/cases/clock_tree_path.tcl`` reads the tile's SS view, adds a wire
delay on the last net of each chain with ``set_assigned_delay``, and for
each case prints the pin arrivals, the insertion to every sink with the
tile's own path added, ``report_clock_latency`` with and without
``-include_internal_latency``, ``report_clock_min_period``,
``report_checks`` and the clock tree paths of the model it writes. It was
run once for each tile view variant (``CASE_TILE_PATHS``), with and without
the top's derate (``CASE_DERATE``)::

  TILE_VIEW=/path/to/build/epc_tile/views/epc_tile_slow.lib CASE_TILE_PATHS=view \
    CASE_DERATE=0 openroad -threads 1 -exit tests/cases/clock_tree_path.tcl

Rising edge, tile view as written, no derate, in ps. The arrivals are the
late ones, the early ones being at most 1.9 ps less. Insertion is the least
and greatest over the three sinks, with the tile's 98.17 or 154.20 ps
added at its pin:

========== ===== ====== ======= ============== ============
case       tile  launch capture insertion      model
                                min / max      min / max
========== ===== ====== ======= ============== ============
base       60.8  21.0   141.6   20.8 / 215.0   20.8 / 60.8
tile_late  360.8 21.0   141.6   20.8 / 515.0   20.8 / 360.8
early_late 60.8  321.0  141.6   139.8 / 321.0  139.8 / 320.9
late_late  60.8  21.0   441.6   20.8 / 441.6   20.8 / 441.6
tile_early 60.8  221.0  341.6   158.6 / 341.6  60.4 / 341.6
top_like   60.8  141.0  141.6   139.8 / 215.0  139.8 / 60.8
========== ===== ====== ======= ============== ============

``top_like`` repeats the top's pattern, with the minimum above the maximum.
In ``base`` the model's maximum of 60.8 ps lies below the ``capture``
register's own 141.6 ps. ``tile_early`` picks the tile pin for the minimum
and writes 60.4 ps where the tile's earliest register sits at 158.6 ps.

With the tile's paths removed (``none``), the model equals the earliest
and latest pin arrival in every case (``top_like``: 60.4 / 141.6). With
them set to 30 and 700 ps (``marked``), the maximum is the tile pin's bare
60.8 ps in every case except ``tile_late`` (360.8), and the minimum takes
the tile pin (60.4) whenever 60.4 + 30 lies below both registers. With
the 5% derate the arrivals move and the model's values stay exactly the
same. Without derate, ``report_clock_latency -include_internal_latency``
printed the rising insertion of every case and variant, while ``report_clock_latency`` without
the option picks the same pins and leaves the tile's path out (in
``top_like`` it prints a skew of -78.99 ps).

Effect and fix
--------------

The setup, hold and clock-to-output arcs of the views are not affected,
since they carry each register's own latency, and OpenSTA uses the clock
tree paths for no timing check. A chip-level tool that reads the clock tree
paths as the macro's insertion is misled, though. At SS rising, the latest
sink (a tile register) is about 516 ps behind ``clk`` (361.89 + 154.20,
and the latest top register at about 515 ps), not 361.89 ps. A clock tree
builder that balanced the macro on the maximum would clock its latest
sinks about 154 ps late against the rest of the chip, and a tool that checks the range may
reject a minimum above the maximum. The hand-off SDCs and the latency table
in ``doc/integration.rst`` do not depend on these values.

The fix
-------

The views step (``flow/leveret_epc/views.tcl``, with the procedures in
``flow/leveret_epc/view_paths.tcl``, ``325e3fb``) now removes the derate
after writing the model, reads the ``latency`` line of each edge from
``report_clock_latency -clocks clk -include_internal_latency`` for its
corner, and writes those four values into the ``clk`` group before the
view takes its name. ``ring_clk`` reaches no tile, so its paths stay as
written. The case prints the rewritten values after the model's, and they
equal the least and greatest insertion in all six cases (``top_like``:
139.75 / 214.97 ps rising, 145.02 / 230.22 ps falling). By the same rule
the tile's own views are right, since the tile holds no macro, but that
was not checked on the tile.

The twelfth pass wrote the top's views with the fix (``clk``, ps):

======== ================ ================
corner   min, rise / fall max, rise / fall
======== ================ ================
SS       432.08 / 457.88  513.58 / 545.27
TT       346.47 / 366.00  415.51 / 443.78
FF       302.02 / 318.12  367.95 / 395.38
======== ================ ================

The finish stage of the same pass reports the latest registers at SS, late
and derated with a driver on ``clk``, at 546.1 ps in the top and about
547.6 ps inside the tiles. Without the 1.05 derate and the 7.6 ps of the
driver that comes to about 512 to 514 ps, against 513.58 ps in the view.

What was run
------------

Six OpenROAD sessions of the case (three tile view variants, each with and
without derate) on commit ``d2d7da4`` in OpenROAD 26Q2, with the tile view
in the build folder (``build/epc_tile/views/epc_tile_slow.lib``, tile
``final.commit`` ``f102c83-dirty``), which is older than the top's views.
The view was read and copied, not changed. A second session of ``top_like`` alone gave the same values as the
loop, so the earlier cases do not carry over.

Not run or not checked:

- The OpenSTA source is not on the machine (no ``MakeTimingModel.cc`` or
  ``ClkLatency.cc``), so the rule above is what the tool does, seen from
  outside. No function of the writer is cited.
- Two more sessions of the case (tile view as written, with and without
  derate) ran at ``325e3fb`` to print the rewritten values, and the
  twelfth pass's views stage wrote the top's views with the fix.
- The eleventh pass's top views were not written again and its routed
  database was not loaded. The match with its figures rests on the reports quoted
  above, with the derate divided out and the 7.6 ps of the driving cell
  estimated from one pin. The pin behind the 355.15 ps falling minimum was
  not identified.
- The case covers SS and the rising edge in its tables. The top's TT view
  was not compared with any report, and its FF view only through the
  earliest register above.
- No check of the clock tree paths was written. ``make check-handoff``
  compares port slacks and does not read them.
