Second pass: the tile rebuilt and signed off, the top's misses traced
=====================================================================

Runs on the build folder of ``runs/top_route.rst``, at the commits named
below. The tile ran on 14 threads (route, finish and views); the top's
stages ran on 8 threads and its detailed routes on 14, as the make file sets
them. Trials marked as such ran from scratch scripts on copies of the first
routed top's databases and are not part of the flow.

Causes read on the first routed top
-----------------------------------

Setup after the ECO
    The ECO ran ``extract_parasitics`` and repaired, but that command alone
    annotates none of the timer's corners: on the ECO's own output database
    the same calls read +42.4 ps of setup at SS with pin loads only (0.5 fF
    on a long input net), while the SPEF written from that extraction and
    read at each corner read -66.9 ps. The first ECO therefore repaired
    hold on pin loads and never saw the setup misses, and the 96 ps between
    its report and the finish's was this, not the re-route. The worst path
    (``g_window[3].u_window.d2_zero`` to ``g_window[7].u_window.share_match_q[42]``)
    has an AND3x1 driving 20 fF at 317 ps of slew, and its capture clock
    arrives 67 ps before its launch clock.

Setup at global route
    Global route's repair reached -2.0 ps on its own estimate; detailed
    placement (up to 70 um) and the incremental global route left -40.4 ps,
    and the routed database read -51.2 ps from its SPEF.

Taps
    The rows below the south tiles and above the north tiles run the die's
    width. The floorplan removed their taps behind the tiles, and tapcell had
    put none in their pieces in the 10 um channels, which is where the 9
    untapped n-wells and the 28 cells up to 242 um from a tap were.

V6 spacing
    All 312 V6.S.1-2-3 markers lie over the eight SRAMs, at the SRAM grid's
    M5 to M8 via stacks (V6 cuts 32 nm wide, spaced 34 nm by pdngen, where
    the deck wants 45 nm). They were not caused by the clock wires on M6 and
    M7.

Slew
    Among the 184 pins, a BUFx2 from placement's repair drives about 100 um
    across the network core (42 fF) into one AO21 (0.475 ns at SS).

Clock slew at TT
    ``u_ring.ring_sr[0]`` stands beside the ring pins at the die's bottom
    edge, and the tree builder hung it on a branch net whose driver is
    141.7 um away, beside three leaf buffers.

RTL comparison
    Sign-off matches registers by the names of the nets they drive. The
    netlist named 16 ``height_rows`` bits after an alias (``height``), one
    ``tile_rst_n`` register served all twelve tiles, and the memories that
    Yosys inferred from unpacked arrays (``flight_bank``, ``queue_data``)
    carry word names that the comparison did not pair with the RTL's.

Gate-level simulation
    From a random start, the top's ``tile_rst_n`` register can start high,
    so a tile leaves reset before any reset; its window's input assertion
    then fires on the tile's random state at time 0.

Changes
-------

- ``bbeb68f``: the tile's three assertions wait for the tile's first reset;
  the twelve ``tile_rst_n`` registers are kept apart. The tile's netlist
  moved from 45,173 to 45,643 cells, although synthesis leaves the
  assertions out.
- ``9357216``: top synthesis names each register's output net after the
  register (``height_rows[10]`` instead of ``height[7]``).
- ``caed509``: the tile's route stage extracts the routed tile, repairs slew
  on that SPEF, legalizes and routes every net again.
- ``d5fba51``: taps at both ends of each channel piece of the die-wide rows
  (150 taps), and the SRAM grid's via stacks at a 0.078 um cut pitch.
- ``f756b28``: the ECO repairs on the SPEF of the routed database, read at
  each corner; slew is repaired again on placement estimates for the nets
  that the repair added; global route repairs to a 50 ps setup margin; a
  register clock pin more than 80 um from its clock driver gets a buffer.

Tile
----

The first rebuild of the tile with the new RTL (its route repaired slew on
global-route parasitics only) failed sign-off on slew alone: 19 pins over
0.32 ns at SS and 22 at FF, up to 0.339 ns, all scan enable pins of the
intensity clock gates, which one BUFx16f drove with 88 other pins (83 fF).
A 10% slew margin at global route added one buffer and left 0.348 ns; a
fanout limit of 40 put BUFx2 cells on 40 pins each and left 0.391 ns with
setup at -8.1 ps. Both were dropped. The repair on the routed tile's SPEF
buffered that net, and the second detailed route ended with 0 markers.
The flow's final report (``reports/final.rpt``)::

    slow   setup wns      0.8 ps  tns        0.0 ps  hold wns     23.4 ps
    fast   setup wns     67.0 ps  tns        0.0 ps  hold wns      3.7 ps
    cells 49880  slvt 874 (1.8%)  cell area 7090.6 um2  utilization 60.8%

``make tile-signoff SIGNOFF_RECORD=--record`` on that tile::

    SIGNOFF PASS epc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Setup +5.4 ps at SS, hold +3.7 ps at FF, slew at most 0.273 ns, clock slew
at most 52.4 ps at TT, IR drop 0.47% (VDD) and 0.51% (VSS), 20.18 mW,
gate-level simulation passing from every start, coverage 100%, mutants 30 of
30 and 20 of 20. ``runs/signoff.csv`` holds its figures.

Top trials
----------

ECO repair on SPEF, two trials on the first routed top's ``4_route.odb``
up to the detailed route: the first with one repair, the second with the
ECO of ``f756b28`` (a second slew pass on placement estimates), read
afterwards on the first SPEF again::

    before repair, SPEF           slow setup -51.2 ps  hold 18.2 ps;  fast setup 119.6 ps  hold 0.4 ps
    first trial, after repair     slow setup +20.0 ps  hold 28.7 ps;  fast setup 154.6 ps  hold 10.0 ps
    second trial, first SPEF      slow setup +10.9 ps  hold 28.7 ps;  fast setup 154.6 ps  hold 10.0 ps

Slew and capacitance repair found 197 nets over their limits and buffered
196; the second pass, on placement estimates, found 20 more. The trial's
check after repair reads the first SPEF again, whose stale wires on split
nets still show 30 pins over the slew limit; only the re-route and the
finish's extraction give that figure.

Taps: ``signoff run --early`` on the new floorplan passed its placement
items (taps judged by the rows).

Far clock sinks: on the first top's clock-tree database the 80 um rule
buffers one register, ``u_ring.ring_sr[0]``; at 40 um it took 51 registers
that stand 40 to 55 um away inside their groups' 60 um clusters.

RTL comparison (trial on the new top floorplan database, before the chains
are stitched): the tile reset inputs were proved equal, and 34 RTL
registers had no partner (45 before); the registers' next states were not
proved on that unstitched database, so this trial says nothing about them.

Top rebuild with the new tile, stopped at global route
------------------------------------------------------

``make top-finish top-views`` at ``6378419`` (the flow of ``f756b28``),
stages on 8 threads. Synthesis gave 49,818 cells (49,652 before; the twelve
tile reset registers and named nets).

- Placement (``reports/2_place.rpt``): setup -5.2 ps at SS (TNS -9.4 ps),
  hold -19.1 ps at FF, 56,966 cells (first top: -30.2 ps, -587.6 ps).
- Clock stage (``reports/3_cts.rpt``): setup +10.3 ps at SS, hold +7.2 ps at
  FF, 60,618 cells. The far-sink rule buffered three sequencer registers
  of ``g_window[6]`` (80.8 to 88.4 um from their driver on a branch net);
  ``u_ring.ring_sr[0]`` was not among them in this tree. On placement
  parasitics the latest top register reads 630.3 ps at SS with derate
  (617.6 ps in the first top), the tile registers 611.7 to 618.0 ps, and
  the spread 98.4 ps (81.7 ps), so the flat insertion and skew bars are at
  risk on this tree.
- Global route needed its 50 extra iterations and more, and disabled the
  non-default rule of one clock net (``clknet_0_clk_group_359_clk``), where
  the first top took 28; it ended without overflow after 55 minutes. On its
  parasitics, before repair, setup read -3,160.7 ps at SS and -2,419.4 ps at
  FF (first top: -133.6 ps and +88.0 ps), and repair started from
  -665.8 ps after buffering 140 nets. The run was stopped there as not
  converging.
- A diagnostic global route of the same clock-tree database (a scratch
  script with the stage's settings, 14 threads, the same 55 minutes) gave
  the same -3,160.7 ps and -2,419.4 ps. The worst path,
  ``u_wbnet.stage_data[249]`` to ``u_wbnet.port_data_q[121]``, has one net
  from a placement buffer (BUFx3, ``place18537``) of 158.1 fF with 2,472 ps
  of wire delay and 7.4 ns of slew at its AOI221 load, that is some 800 um
  of wire: global route took that write-back network net on a long detour.
  Which nets detour, and why global route needed its extra iterations on
  this placement, is the next thing to read, with the congestion map.

Weakness found: with ``SYNTH_REGISTER_NETS`` as first committed, the keep
attribute also kept register signals that were aliases of an output port
(``ring_out`` for ``u_ring.ring_sr[0]``) or of a constant bit
(``height_rows[2:0]``), each behind a BUFx2: 95 BUFx2 cells in the top
netlist, 25 of them with no load (the placement and global-route logs list
those nets). The flow now marks those signals with an attribute of its own,
which the clean-up also prefers as a name: synthesis alone then gives
``height_rows[10]`` its own net name, twelve ``tile_rst_n`` registers, 5
BUFx2 cells and 49,728 cells. That netlist has not been placed yet.
