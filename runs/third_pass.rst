Third pass: the global-route detour read, the top placed wider and rebuilt
==========================================================================

Runs at commit ``dd94336`` (RTL and flow) on the build folder of
``runs/second_pass.rst``, then, after that machine was stopped during global
route, every level again from an empty build folder at the commit this
record lands with, as stated in each section. Top stages ran on 8 threads,
its detailed routes on 14, as the make file sets them.

Why global route detoured on the second top build
--------------------------------------------------

Read on the second build's global-route database (the run of
``runs/second_pass.rst``, stopped at repair) with ``report_wire_length`` and
the guides of the worst nets, and on the congestion maps of both top builds
(``make top-grt``, ``reports/2_grt.layers.rpt`` and ``congestion.png``):

- The nets with the longest detours were nets of the network core on the
  spine, whose pins all lie within about 100 by 35 um (``net18536``, driven
  by the placement buffer ``place18537``, among them). Their guides spanned
  about 240 by 200 um, down the channels between the south tiles to the die
  edge and back.
- The two placements gave similar congestion maps: in the box of the network
  core (x from about 300 to 420 um) global route used 87% of M2, 74% of M4
  and 73% of M6. The second build needed 61 rip-up rounds beyond the first
  pass, where the first top needed 28, and its later rounds moved nets of the
  full core out through the channels, the only free tracks nearby.
- So the cause is the packing of the network core: at a target density of
  0.6 its cells sat in about 120 by 100 um between the inner SRAM pairs, with
  no free tracks around it, and a small change in the netlist (the twelve
  kept tile reset registers and the named register nets) was enough to turn
  a converging route into one that sends nets out of the core.

Changes (``dd94336``): the top places at a target density of 0.45 with
timing-driven and routability-driven global placement
(``flow/leveret_epc/setup.tcl``, ``place.tcl``). Synthesis of the top keeps
its registers apart until after ``opt -purge`` (``SYNTH_KEEP_REGISTERS``,
``flow/synth.tcl``), so that the window pipeline's first column registers and
the sequencer's height register are not merged with their duplicates, which
left the sign-off RTL comparison without a partner for them; the outstream's
``flight_bank`` array became three registers for the same reason
(``doc/specification.rst``, RTL freeze). The tile netlist is unchanged by the
synthesis change (same file content).

Placement and clock tree at ``dd94336``
---------------------------------------

Same build folder, first run of the new placement:

- Synthesis: 8,945 registers (28 more than the second build), 49,832 cells.
  ``signoff run --only lock,design,bench,coverage,mutants`` on this RTL
  passed all five items (mutants in 724 s).
- Placement (``reports/2_place.rpt``): setup -72.5 ps at SS (TNS
  -4,558 ps), hold -19.1 ps at FF, 57,799 cells. Routability-driven
  placement ran its inflation rounds, ended with no inflation and reverted
  to the timing-driven result. The worst path, ``u_sequencer.free_q[9]`` to
  ``g_window[10].pending[26]``, had one placement buffer of 129 ps driving 23
  loads; the clock stage's repair resolves it.
- Congestion (``make top-grt``, 10 rounds, adjustment 0.25): network core
  M2 78.8% (second build 83.0%), M6 82.0%; east inner SRAM pair M2 83.0%;
  wire length 1,035,223 um. The congestion picture shows the core spread
  over a wider box with lower peaks.
- Clock stage (``reports/3_cts.rpt`` and the stage's insertion report, SS
  with derate, placement parasitics): top registers 550.5 to 627.6 ps, tile
  clock pins 450.5 to 457.0 ps, tile registers about 612.1 to 618.6 ps,
  spread 77.1 ps (second build 98.4 ps). After repair setup +10.2 ps at SS,
  hold +8.9 ps at FF, 62,006 cells, SLVT 1.3%.
- Global route had started when that machine stopped; no result.

Rebuild from an empty build folder
----------------------------------

The machine was replaced, so every level was built again from the committed
files at ``f4beed4`` (``make tile-finish tile-views`` with 8 threads, then
``make top-finish top-views``). The rebuild repeated the records it
overlaps figure for figure: the tile's final report (setup +0.8 ps at SS,
hold +3.7 ps at FF, 49,880 cells, as in ``runs/second_pass.rst``), the
tile's sign-off run (``make tile-signoff SIGNOFF_RECORD=--record``:
SIGNOFF PASS epc_tile, 27 passed, the same 14 figures in
``runs/signoff.csv``, 15 minutes on 5 jobs), the top's synthesis (49,832
cells), placement (-72.5 ps, TNS -4,557.9 ps, hold -19.1 ps, 57,799 cells)
and clock stage (+10.2 ps, hold +8.9 ps, 62,006 cells).

Global route of the clock-tree database, read while it ran
-----------------------------------------------------------

The flow's global route of this database was at its 45th extra round after
65 minutes (the first top needed 28 in all) when it was stopped. Scratch
runs on the same database (first pass only, no rip-up, the stage's layers
and adjustments) located the overflow from the congestion report, summed
in 40 um squares:

- 21,288 in all, 14,303 horizontal. 6,981 of it lay in one column at
  x = 640 um, y 168 to 189 um, on one net alone:
  ``clknet_0_clk_group_660_clk``, the root net of a register group's tree,
  with capacity 21 and usage 200 on each of its edges; 1,689 more at x 360
  um, y 200 um, on ``clknet_0_clk_group_359_clk``, the net whose rule the
  second build's global route disabled after its extra rounds
  (``runs/second_pass.rst``). The clock-tree builder gives such upper tree
  nets a double-spacing rule (``CTS_NDR_0`` to ``CTS_NDR_7``, 17 nets: on
  M4 to M7 the minimum width and twice the spacing).
- The same pass with the rule taken off every net: 9,576 in all, 9,550
  horizontal, nearly all on M4 in the network core (x 240 to 440 um, y 120
  to 200 um), and 573 on the die-wide bottom rows where a few nets cross
  edges of capacity 0. The two clock hot spots were gone.
- A trial with the other global router (``global_route -use_cugr``) ended
  with 18,088 overflow left and -2,344 ps of setup: not used.

An overflow that no rip-up can remove (one net on an edge of capacity 21)
keeps the router in its extra rounds, which raise the cost of the edges
around it; that this pushed the core's nets out through the channels between
the south tiles, the detours of the second build, is the reading of these
runs, not a traced mechanism. Change (``7e13677``): global route takes the
rule off the clock nets before it routes (``flow/leveret_epc/groute.tcl``);
the clock's slew and insertion are still judged on routed parasitics.

The flow's global route with that change was still in its 19th extra round
after 35 minutes, one round in the last 20, and was stopped. A scratch run
of ten rounds with ``-allow_congestion`` on the same database took 4
minutes and left 420 overflow (M6 393, M7 17, M2 6, M4 4) in about a dozen
spots of the network core, with 1,126,681 um of wire; on its parasitics
setup read -153.9 ps at SS (TNS -39.4 ns) and hold -34.6 ps before repair,
against -133.6 ps on the first top and -3,160.7 ps on the second build.
Change: global route stops after ten rounds and leaves what overflow is
left to the detailed router, whose own rip-up works on it with the markers
counted at the end (``flow/leveret_epc/groute.tcl``).

That run stopped at the first repair: repair on global-route parasitics
updates the route of every net it changes, and that update ran with the
default settings, stopping on the overflow (GRT-0232) after 15 minutes.
Each call of ``global_route`` sets its own congestion settings, so the
incremental route now gets ``-allow_congestion`` and ten rounds as well.

Global route and repair, flow run
---------------------------------

``make top-finish top-views`` at ``81786f9`` with the incremental settings
above, on the clock-tree database of the rebuild
(``reports/4_groute.before.rpt``, ``4_groute.rpt``):

- First route: 420 overflow left after ten rounds (M6 393), 1,126,681 um,
  4 minutes. Before repair setup -153.9 ps at SS (TNS -39.4 ns), hold
  -34.6 ps at FF, the same figures as the scratch run.
- Repair: 181 buffers on 108 nets over their slew, 113 and then 39 hold
  buffers, and setup repair on 2,310 endpoints (2,204 cells resized, 1,873
  of them to another threshold voltage, 29 buffers).
- After repair and the incremental route: setup -28.8 ps at SS (TNS
  -44.0 ps), hold -10.3 ps at FF, 62,747 cells, SLVT 4.0%. The first top
  read -40.4 ps and +0.8 ps at this point (``runs/top_route.rst``).

Detailed route, ECO and finish
------------------------------

Same run, continued by make (``reports/5_eco.before.rpt``, ``final.rpt``,
``runs/leveret_epc_route.txt``, which ``make top-records`` wrote from them):

- Detailed route from the global route with 420 overflow: 23,178 markers
  after the first pass, 0 after the eighth, 27 minutes on 14 threads
  (first top: 23,586 and 0). 985,630 um of wire.
- On extracted parasitics before the ECO: setup -41.4 ps at SS (TNS
  -105.3 ps), hold -16.2 ps at FF.
- ECO: 156 nets over their slew, 225 and 3 hold buffers, 17 cells resized
  for setup, 23 more buffers on the second slew pass; 407 new or resized
  cells, and the whole design routed again from its guides to 0 markers.
- Final (fill, extraction at each corner): setup -1.5 ps at SS (TNS
  -1.6 ps, two endpoints, ``u_instream.hold_data[31]`` and ``[61]``, input
  port paths), hold +1.4 ps at FF, 63,123 cells, SLVT 4.0%. The first top
  read -53.6 ps at this point.
- The whole chain, floorplan to views, ran from 05:11 to 09:21 with the
  two stopped global routes (about 1 hour 10 minutes) inside it.

Clock tree on routed parasitics (``reports/final.insertion.rpt``, SS late
with derate)::

    clock stage, placement   top registers 550.5 to 627.6 ps, tile pins 450.5 to 457.0 ps, spread  77.1 ps
    final, routed            top registers 509.6 to 629.9 ps, tile pins 391.6 to 447.9 ps, spread 120.3 ps

The twelve tile clock pins, padded to within 6.5 ps of each other at the
clock stage, spread over 56.3 ps once routed, and the top registers over
120.3 ps. Two changes of this run touch the clock's wires and neither has
been separated from the other yet: the clock nets lost their double-spacing
rule (more coupling on the 17 upper nets), and the detailed router resolved
the 393 overflow that global route left on M6, the clock's horizontal layer,
in the network core. Which tile chain nets grew or shrank against their
placement estimate is the next thing to read.

Sign-off run of the top, and the project's checks
-------------------------------------------------

``signoff run -j 10 signoff/leveret_epc.toml --out build/leveret_epc/signoff
--record`` on the build of ``dd70f25``, 63 minutes (the command that
``make top-signoff SIGNOFF_RECORD=--record`` runs, started directly since the
top's views were still being written by make):

    SIGNOFF FAIL leveret_epc (not signed off): 21 passed; failed: gatesim, rtl,
    placement, drc, lvs, slack, record; open: clocks, electrical

Each of the seven failed items failed only on its pending row, with nothing
failing under it ("remove the row"): gate-level simulation, the RTL
comparison, taps, DRC (on the 497 windows that the command drew of 2,482),
LVS and slack in every mode and corner now pass, and the run wrote the
top's figures to ``runs/signoff.csv`` (setup slack +14.1 ps, hold +1.4 ps,
328.0 mW, 980,580 um of wire). Those rows are removed. Left open:

- clocks: clock slew at TT 62.9 ps (at most 60) at
  ``u_bank6.read_data[61]``, 12 of 8,945 pins over, in both modes; the port
  skew of the first whole run passes.
- electrical: slew over 0.32 ns on 20 pins at SS, 12 at TT, 11 at FF, worst
  ``_70287_/A2`` 0.354 ns (first whole run: 184 pins, 0.475 ns).

The project's checks on the same build: ``make check-scan`` PASS (tile 4
chains, top 13 chains, 4,160 bits, 0 mismatches), ``make check-slvt`` PASS
(tile 1.75%, top 4.02%), ``bash scripts/fourstate.sh`` PASS,
``make check-clock`` FAIL (SS: insertion 629.9 ps, skew 120.3 ps; FF met,
401.8 ps and 89.2 ps), ``make check-flat`` FAIL (func SS -59.9 ps on 33
endpoints, worst into ``u_tile8`` ``window.input_data[53]``, crossing
-18.6 ps; func FF and shift met, worst hold +1.4 ps). ``make signoff`` as one
command was not run.
