Top, route, ECO and finish
==========================

Runs: ``make tile-finish tile-views``, ``make top-finish top-views`` and
``make top-trial-clock-layers`` on an empty build folder, at commit ``bd0b4ca``
with the changes of ``0f2c514`` as stated below. The tile ran on 8 threads,
the top's stages on 8 and its detailed route on 14.

Rebuild
-------

The build folder of the earlier runs was lost with its machine, so every level
was built again from the committed files. The rebuild gave the same figures as
the records it repeats: the tile's final report (setup +3.7 ps at SS, hold
+5.7 ps at FF, 49,531 cells), its sign-off run (SIGNOFF PASS, setup +7.5 ps,
hold +5.7 ps), the top's synthesis (49,652 cells), placement (-30.2 ps, TNS
-587.6 ps) and clock stage (+10.5 ps setup at SS, +7.2 ps hold at FF, 60,055
cells, latest register 617.6 ps at SS on placement parasitics).

Clock layers
------------

The global route of the flow's clock-tree database, with the clock nets on M4
to M7 as the floorplan set them, moved the clock's arrivals far from their
placement estimate. ``make top-trial-clock-layers`` routes the same database
globally twice, once with the clock on M4 to M7 and once on M6 and M7, and
reads the arrivals at SS (late, 5% derate) and FF (early) on global-route
parasitics (``reports/trial_clock_*.insertion.rpt``)::

    clock on M4-M7  slow late  top registers 601.7 to 686.6 ps, tile pins 506.6 to 526.4 ps, spread  84.9 ps
    clock on M6-M7  slow late  top registers 535.4 to 615.4 ps, tile pins 435.4 to 458.1 ps, spread  80.7 ps
    placement       slow late  top registers 535.8 to 617.6 ps, tile pins 452.1 to 457.7 ps, spread  81.7 ps

The later arrivals on M4 to M7 are read as the trunk, chain and tap nets
taking M4 and M5, whose wires have more resistance per um than those of M6
and M7. The guide lengths by layer that supported this reading were taken
from that build's global-route database, which no target keeps, so they are
not repeated here; ``make top-trial-clock-layers`` reproduces the arrivals
above on the present clock-tree database. With the clock on
M6 and M7 the arrivals come back to the placement estimate, with no global
route overflow on any layer (M6 15.1% used, M7 2.5%). Setup before repair
at global route was -133.6 ps against -99.3 ps with M4 to M7, since the
balance of the register groups against the tiles shifted; repair took it to
-40.4 ps (M4 to M7: -27.4 ps). The flow now routes the clock on M6 and M7
from global route on (``flow/leveret_epc/groute.tcl``, ``eco.tcl``).

Detailed route and ECO
----------------------

Detailed route of the M6 and M7 global route reached 0 markers (23,586 and 3,942
after the router's first two passes). On extracted parasitics the routed
database read, before the ECO::

    slow   setup wns     42.4 ps  tns        0.0 ps  hold wns    -31.2 ps
    fast   setup wns    228.8 ps  tns        0.0 ps  hold wns    -27.6 ps

The hold misses were shift-mode paths into scan inputs. Repair in both modes
gave 225 new or resized cells on 430 nets, 80 of them hold buffers.
Routing only those nets on the routed database went from 21,198 markers at
10% of the router's first pass to 1,705,551 at 40%, and was stopped. The
ECO now destroys every wire and routes the whole design again from its
guides; that took 33.5 minutes on 14 threads and ended with 0 markers.

Finish
------

Fill (2,238,255 filler and decap cells), the final database, netlist,
parasitics at three corners and the GDS with the tile's layout. The
finish's own report, on its extracted parasitics (``reports/final.rpt``)::

    slow   setup wns    -53.6 ps  tns    -4803.6 ps  hold wns     28.0 ps
    fast   setup wns    107.2 ps  tns        0.0 ps  hold wns      3.0 ps
    cells 60785  slvt 898 (1.5%)  cell area 9012.8 um2  utilization 3.7%

The worst setup paths end in the sequencer's window units
(``g_window[6].u_window.share_match_q``, ``g_window[11].u_window.pending``),
at -45 to -54 ps. The ECO's repair ran on the parasitics that it extracted
before the re-route, on which setup was met with 42.4 ps to spare, so these
misses were not repaired. Why setup moved by 96 ps between the two readings
(the re-route, or a difference between the ECO's and the finish's
extraction) has not been read yet. The misses are listed, and the next ECO
round, on the finish's parasitics, is the planned repair.

Clock on the routed views, from ``reports/final.insertion.rpt`` (tile
registers counted with the tile's latency from its slow view)::

    slow late  top registers 485.7 to 576.5 ps, tile pins 391.0 to 415.5 ps, tile registers about 548.9 to 573.4 ps
    fast early top registers 303.1 to 351.9 ps, tile pins 249.4 to 260.7 ps

Flat on both routed netlists with their SPEF (``make check-clock``), the clock
insertion is 580.0 ps at SS with the 5% derate (552.4 ps without), against the
limit of 595 ps, and the skew 94.3 ps against 100 ps. At FF the insertion is
361.7 ps and the skew 58.5 ps. Both are met.

Sign-off and the project's checks
---------------------------------

``signoff run -j 8 signoff/leveret_epc.toml --out build/leveret_epc/signoff``
on this database, the first whole run of the top. Its checks::

    PASS  lock size design bench structure equiv coverage mutants grid macros
          parasitics corners power constrained exceptions sdc ir
    N/A   rebuilt frozen antenna
    FAIL  gatesim      0 of 24: the tile window's input assertion fires at time 0, before reset (seed3)
    FAIL  rtl          796 of 8,913 registers and 11 tile rst_n inputs not proved equal to the RTL
    FAIL  lvs          9 n-wells with no tap in the bottom rows
    FAIL  placement    28 cells over 30 um from a tap, worst 242.2 um, bottom row
    FAIL  crossings    221 crossings with no [[crossing]] entry
    FAIL  electrical   slew over 0.32 ns on 184 pins at SS, worst 0.475 ns
    FAIL  slack        setup func SS -53.6 ps, 310 endpoints, TNS -4.689 ns
    FAIL  clocks       port skew 44.5 ps (at most 44.45) at SS; clock slew 86 ps at TT on u_ring.ring_sr[0]
    FAIL  drc          312 markers of V6.S.1-2-3
    FAIL  record       no row for the top in runs/signoff.csv (run without --record)
    PASS  routing goals (routing 6 of 6)
    N/A   faults

The verdict was SIGNOFF FAIL, 20 checks passed.

The crossings were then listed in ``signoff/leveret_epc.toml`` (the ring
handshake's synchronizers, both reset pins, the synchronized ring reset and
the held configuration words), and ``signoff run --only crossings`` on the
same database passed, 7 of 7. Every other miss stands in ``signoff/pending``.

The project's own checks on the routed views:

- ``make check-clock``: PASS, insertion 580.0 ps at SS with derate (552.4
  without), skew 94.3 ps; at FF 361.7 ps and 58.5 ps.
- ``make check-flat``: FAIL in func at SS, worst -63.4 ps, the bank-to-tile
  crossing -58.2 ps (``u_bank2.read_data[46]`` to ``u_tile11``); func at FF,
  shift at SS and FF met, worst hold +3.0 ps; each tile timed in place
  with +39.8 ps setup and +26.1 ps hold at SS.
- ``make check-scan``: PASS, the tile's 4 chains and the top's 13 chains
  (8,618 to 8,619 flops through the tiles, and 220) shifted with no mismatch.
- ``make check-slvt``: PASS, tile 1.72%, top 1.48% of cells.
