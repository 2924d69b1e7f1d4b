Flat and hierarchical setup at SS on the routed top
===================================================

The routed top of ``dd70f25`` (build folder as signed off in
``runs/third_pass.rst``, read at ``d1b89d2``) times at +14.1 ps in ``func`` at
SS when the tiles are their Liberty view, and at -59.9 ps on 33 endpoints
when they are their routed netlists. Nothing was rebuilt. Every figure below
comes from OpenSTA 3.1 sessions on ``build/leveret_epc/final.v``,
``final_slow.spef``, the SS kit libraries, the SRAM's typical view and
``constraints/leveret_epc.func.sdc`` with propagated clocks, as listed at the
end.

The 74 ps is not one path
-------------------------

Our own hierarchical load (the tile as ``build/epc_tile/views/epc_tile_slow.lib``)
gives the sign-off figure exactly, and our flat load (both netlists, the tile
SPEF read with ``-path`` for each copy after the top's) gives the flat check's.

================================================================ ============ ======
path                                                             hierarchical flat
================================================================ ============ ======
``u_sequencer.u_match.offer_q[25]`` to ``g_window[1].p1_row[0]`` +14.07       +14.07
``g_window[8].win_select[2]`` to ``u_tile8`` ``win_data[53]``    +21.93       -59.92
``u_bank0.read_data[49]`` to ``u_tile0`` ``win_data[49]``        +31.49       -18.58
================================================================ ============ ======

The hierarchical worst path lies inside the top and reads the same in both.
On the flat worst path the two analyses differ by 81.9 ps, and 74.0 ps is
that less the 7.9 ps by which the tile path was not the hierarchical worst.

Terms on the same paths
-----------------------

We split each path at the last top cell and compared the two reports
(``report_checks -format full_clock_expanded -fields {cap slew input_pins}``)
stage by stage. For the tile's side we ran the tile alone the way the view is
written (below), with and without derate. A positive term is time that the
hierarchical analysis does not see.

==================================================== ============== ==============
term (hierarchical less flat, ps)                    ``u_tile8`` 53 ``u_tile0`` 49
==================================================== ============== ==============
launch clock and top data path to the last top cell  0.00           0.00
boundary data net, driver load and delay             +0.18          +0.15
tile data path, slew at the tile pin                 +74.62         +45.84
tile data path, OCV derate inside the tile           +5.84          +6.04
BUFx4 driving cell that the view counts at the pin   -2.47          -2.40
tile clock pin arrival (load on the last top buffer) +0.91          +0.13
boundary clock net to the tile's root buffer         +0.42          +1.65
tile clock tree, OCV derate inside the tile          +6.57          +6.77
tile clock tree, real slew at the root buffer        -4.22          -8.10
uncertainty, CRPR, register setup time               0.00           0.00
sum                                                  +81.87         +50.08
measured                                             +81.85         +50.07
==================================================== ============== ==============

The launch side, the top's clock tree and the boundary parasitics agree
within 1 ps. The view's pin capacitance (1.41 fF) plus the top SPEF loads
the select's ``OR4x1`` with 33.59 fF, as the joined SPEF does flat, and both put 447 ps of
slew on ``u_tile8/win_data[53]``. What the view cannot show is the effect of
that slew inside the tile. Its first cell (``hold5751``, ``BUFx2``) takes
97.4 ps in the flat run and 27.1 ps in the view, which was characterized
with a 13 ps input ramp. The second term is OCV: the flat run derates the
tile's own data path late and its clock tree early, and the view carries no
derate at all. The hierarchical run derates the view's clock-to-output arcs
as cell delays, but a setup arc is a check and is not derated (the report's
library setup time is the view's 16.15 ps). The clock terms almost cancel.

Lines from the two reports of the ``u_tile8`` path (``build/flatgap/``)::

    hierarchical   33.59  432.43  171.20 1166.92 ^ _69836_/Y (OR4x1_ASAP7_75t_L)
                          447.44   46.33 1213.25 ^ u_tile8/win_data[53] (epc_tile)
                          -16.15 1235.18   library setup time
                                   21.93   slack (MET)
    flat           33.59  432.43  171.19 1166.92 ^ _69836_/Y (OR4x1_ASAP7_75t_L)
                          447.58   46.51 1213.43 ^ u_tile8/hold5751/A (BUFx2_ASAP7_75t_R)
                    1.01   29.86   97.40 1310.83 ^ u_tile8/hold5751/Y (BUFx2_ASAP7_75t_R)
                          -28.97 1350.91   library setup time
                                  -59.92   slack (VIOLATED)

What the view and the constraints assume
----------------------------------------

``flow/epc_tile/views.tcl`` writes one corner per OpenROAD session (slow,
typical, fast) from ``build/epc_tile/final.odb`` and its SPEF of that
corner. It reads the functional constraints only, with
``views_undriven_clock`` set, so the clock port gets an ideal edge, while
every data input keeps the ``BUFx4_ASAP7_75t_L`` driving cell and every
output the 10 fF load. ``write_timing_model`` then gives scalar setup and hold arcs
against ``clk``. We rewrote the SS view from the routed tile in OpenSTA and
got the same input arcs and clock tree paths. Written once with the
constraints' derate and once without, the arcs were identical, so the model
leaves OCV out.

Each arc is the data delay from the pin, plus the register's setup time,
less the clock latency to that register, all underated. For
``win_data[53]`` rising that is 119.40 + 28.97 - 132.22 = 16.15 ps. The
latency in the arc is the capture register's own (132.2 ps here), not the
``max_clock_tree_path`` of 153.6 ps (161.6 ps falling), which OpenSTA uses
for no check. The clock stage reads that maximum as the tile latency when
it balances the top's registers against the tiles'.

Both analyses propagate the clock to each tile's own ``clk`` pin. The
hierarchical run therefore sees every tile's pin arrival (early, with
derate, from 343.7 ps at ``u_tile6`` to 393.7 ps at ``u_tile4``), and the
56 ps spread between the tile pins is in both analyses alike. A mean
appears only in the port budgets. ``at_mean_arrival`` takes the top's ports
from ``u_sequencer.g_window[1].u_window.column_before[4]`` and the tile's
ports from one of its own registers, and the model does not use the
latter.

Every tile input
----------------

We dumped the worst setup slack through each of the 960 tile input pins
(``scan_en`` and ``clk`` aside) in both loads.

============================= ===== ============================
slew at the tile pin (ps)     pins  hierarchical less flat (ps)
============================= ===== ============================
below 60                      115   mean 12.1, -12.8 to 38.5
60 to 150                     356   mean 30.5, 17.2 to 46.0
150 to 320                    431   mean 48.3, 23.8 to 67.2
above 320                     58    mean 71.1, 47.6 to 87.1
============================= ===== ============================

On the window inputs the gap is about 13.4 ps + 0.161 x slew, that is the
OCV terms plus the slew's cost. All 33 flat violations are ``win_data``
inputs of ``u_tile0``, 1, 6, 7, 8 and 11, 20 of them from a bank read
register and 13 from a sequencer ``win_select`` register through the select.
The 58 pins above 320 ps put the first cell inside the tile over the kit's
0.32 ns limit (``u_tile5/hold5900/A`` 521 ps, ``u_tile8/hold5751/A`` 448 ps).
Neither analysis reports them today. The view's pins carry no
``max_transition``, and the flat check reads no slew. The tile outputs agree
within -12.8 to +10.2 ps, the worst flat output path being +81.4 ps
(``u_tile10/wb_valid``).

What the top's repair and ECO should read
-----------------------------------------

The clock is not where the time goes, so a latency correction does not
help. ``set_clock_latency`` on ``u_tile*/clk`` is refused with ``-source``
or ``-early`` (STA-409, STA-410), and with ``-min`` it replaces the
propagated arrival at the pins (-399 ps). Flat timing inside the ECO is not
possible either, since the top database holds each tile as an abstract.

We recommend a tile view whose input arcs know the slew and the derate.
``scripts/tile_view_tables.tcl`` times the routed tile with the functional
constraints and their derate, an ideal edge at every input, and no driving
cell on them. It records setup and hold for each input edge at data slews of
10 to 640 ps and clock slews of 10 to 80 ps. ``scripts/tile_view_tables.py``
turns those into tables in a copy of the view, optionally with a
``max_transition`` on every input::

    CORNER=slow ARCS=build/epc_tile/views/arcs_slow.tsv \
        sta -no_init -no_splash -threads 1 -exit scripts/tile_view_tables.tcl
    python3 scripts/tile_view_tables.py build/epc_tile/views/epc_tile_slow.lib \
        build/epc_tile/views/arcs_slow.tsv build/epc_tile/views/epc_tile_slow.lib \
        --max-transition 320

The same two steps would follow ``views.tcl`` for the fast and typical
views in the ``tile-views`` rule. ``top_read_macro_liberty`` reads them
unchanged, the clock stage still finds its ``max_clock_tree_path``, and
sign-off reads the same files. A trial with other views needs only
``TILE_VIEWS``.

We measured the SS copy (``build/flatgap/views/epc_tile_slow.lib``) in the
hierarchical load.

============================================ ============= ============ ===========
figure                                       current view  table view   flat
============================================ ============= ============ ===========
setup WNS, ps                                +14.07        -58.56       -59.92
tile input pins negative                     0             31           33
window and control inputs, less flat, ps     +9.2 to +87.1 +1.2 to +2.1
tile pins over 320 ps reported               0             58           58 inside
============================================ ============= ============ ===========

With that view the ECO's ``repair_timing`` and ``repair_design`` see the
violations that the flat check reads, within about 2 ps on the optimistic
side. Scan inputs differ by up to 23 ps either way, on paths with more than
9 ps of slack. Resizing in the flat load shows the size of the repair. One
size up on the select's ``OR4x1`` into ``u_tile8/win_data[53]`` (``_69836_``
to ``OR4x2``) brings its slew to 179 ps and the path from -59.9 to +38.7 ps.
The crossing trials are in the next section. These resize in place, without
legalization or new parasitics.

The bank-to-tile crossing
-------------------------

The worst crossing, flat at SS, is ``u_bank0.read_data[49]`` to
``u_tile0/window.input_data[49]`` with falling data.

================================= ====================================================== ==========
stage                             cells                                                  ps
================================= ====================================================== ==========
bank read register                ``SDFHx2`` clock to output                             102.7
read data to the twelve selects   ``place22313`` ``BUFx6f``, 73.4 ps of wire at 221 ps    199.2
                                  slew, ``place22312`` ``BUFx2`` (SLVT, fanout 12)
8-to-1 select                     ``_72373_`` ``AO22x1``, ``_72376_`` ``OR4x1``          128.8
repeated wire to the tile         ``BUFx6f``, ``BUFx3``, ``place17965`` ``BUFx2``, with   249.3
                                  58.4 ps on the last net into the tile
tile input                        ``hold5903``, ``hold5722``, ``input5363``,             172.6
                                  ``hold5723``, all ``BUFx2``
data path                                                                                852.6
================================= ====================================================== ==========

The capture is at 889 - 27 (uncertainty) - 16.3 (setup) ps, and the bank
register's clock arrives 43.6 ps later than the tile register's, of which
CRPR returns 31.9 ps. That leaves 834.0 ps against 852.6 ps. The 570 ps
planned in the specification (Crossings and latency) counted 85 ps for the
register, 60 ps for the select and up to 175 ps of wire. The distribution of each read bit to twelve selects is not
in that sum, and neither is the tile's own input path. The top delivers the
bit about 690 ps after the tile's capture clock (CRPR included), where the
tile's constraints allow 600 ps.

The crossing can meet in one cycle as follows, largest effect first:

- Buffering. In the flat load, ``place17965`` as ``BUFx6f`` takes the path
  from -18.6 to +17.4 ps, and ``place22312`` as ``BUFx6f`` too takes it to
  +53.0 ps. The other ``u_tile0`` inputs then read down to -13.5 ps until
  they get the same. The ECO does this once it reads the table view.
- The tile's input path. The tile constrains its window inputs with a
  minimum input delay of 30 ps (40 ps less the repair's 10 ps margin), and
  its hold repair put two or three hold buffers on every ``win_data`` input
  (three on 51 of the 64). They take 143 ps of this path at SS, and 80 to
  100 ps with a sharp input. Flat at FF, the ``win_data`` hold
  slack of ``u_tile0`` and ``u_tile8`` is at least 224 and 184 ps. A minimum
  input delay near those figures would remove most of these buffers, at the
  cost of a tile rebuild. ``win_valid`` and ``win_index`` keep 25 to 52 ps of
  hold at FF and must stay as they are.
- Placement. The fanout buffer sits 73 ps of wire from its driver. The read
  data should be buffered beside the select columns.
- Clock skew is worth little. The bank read registers launch at 517 to
  608 ps (late) and the tile input registers capture at 467 to 523 ps
  (early), which costs this path 11.7 ps after CRPR. Later tile pins would
  add to an insertion that is already over its cap (629.9 ps), and earlier
  read registers take the time from the SRAM output paths.

What was run and what was not
-----------------------------

Runs, each on at most 3 threads, one top load at a time:

- Hierarchical load: 54 s, 1.8 GB.
- Full flat load: 6 min, 9.2 GB at its peak, which is over the 8 GB memory
  limit for one job on this machine. The second full flat load was stopped for that
  reason. The per-pin figures come from two loads with six tiles as
  netlists and six as the view (8.5 min, 5.4 GB each). A load with
  ``u_tile0`` and ``u_tile8`` as netlists gave the full flat load's figures
  for both paths to 0.01 ps.
- The tile alone as the view is written, with and without derate, and the
  table writer at SS (6 min, one thread).
- A flat FF load with ``u_tile0`` and ``u_tile8`` as netlists, for hold on
  the window inputs.

The table view was built and checked at SS only. Its FF and TT views, hold
with it, the shift mode and an ECO run with it were not run. The trials
resize cells in place. ``scripts/flat_timing.sh`` runs two flat sessions
at once by default (``FLAT_JOBS``), about 18 GB together at SS, and reads
no slew or capacitance. OpenROAD's view and an OpenSTA 3.1 rewrite of it
differ by 22 to 29 ps on the clock-to-output arcs. The outputs agree with
flat to about 13 ps, so we did not follow this up. The session scripts,
logs and per-pin tables are in ``build/flatgap/``, which is not part of the
repository.
