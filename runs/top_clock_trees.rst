Top, clock trees
================

Runs: the clock stage (``make top-clock``) and trial trees from the same script,
on the placements of ``8e1ae47`` and ``412800b``. Figures are late arrivals at
SS with the 5% derate and placement parasitics, as
``build/leveret_epc/reports/3_cts.tree.insertion.rpt`` gives them. The tile
registers are the tile pin plus the tile's latency from its slow timing view
(104.8 ps to 157.9 ps), and the table adds the latest, 157.9 ps.

The first tree (``runs/top_first_clock.rst``) came from the tree builder alone,
rooted at the corner pin. It missed the 595 ps insertion limit by 210 ps and
the 100 ps skew limit by 194 ps. The tree now starts with a trunk to the
spine's centre, as the plan has it, and we tried four ways of building the
rest:

======================================================= ============= ============= ============= ======
tree after the trunk                                    top registers tile pins     tile registers spread
======================================================= ============= ============= ============= ======
none, builder from the corner pin (first tree)          511 to 805    467 to 590    626 to 749    294
builder for every sink                                  537 to 690    489 to 611    647 to 769    233
builder, tile pins clustered in pairs                   529 to 683    457 to 493    615 to 650    154
tile chains, register groups, padded before the builder 581 to 700    404 to 484    562 to 642    138
tile chains, register groups, padded after the builder  536 to 618    452 to 458    610 to 616    82
======================================================= ============= ============= ============= ======

With the builder alone, the twelve tile pins were clustered into an H-tree
that doubled back along the spine, so the far tiles saw their clock about
200 ps after the trunk's end. One register tree from the centre took about
330 ps. The tiles now get a chain along the spine's centre line with a stop
per column of tiles and a tap buffer per tile pin, the registers join the
stop nearest to them in one of seven groups, and the builder makes a small
tree for each group. The nearer tile pins and the groups are padded to the
latest arrival. Padding before the builder was undone by its long-wire
repair and by legalization, so it now runs after both and legalizes before
each reading. A ``BUFx2`` ahead of an SRAM's registers took 94 ps at SS on a
leaf of 30 registers, and a ``BUFx6f`` now stands there.

The trunk's buffer was chosen on the placement of ``8e1ae47``, by the arrival
at the input of the trunk's last buffer at the die's centre, 526 um away::

    BUFx16f every 105 um    245.7 ps
    BUFx12f every 90 um     233.2 ps
    BUFx24 every 140 um     255.6 ps
    INVx13 every 90 um      247.3 ps    (half a period taken off)
    CKINVDCx20 every 80 um  290.1 ps    (half a period taken off)

A buffer stage takes about 45 to 50 ps for 100 um, of which the wire is the
smaller part. A global route of one trial tree with the clock on M4 to M7 read
the trunk's end at 292.5 ps and with the clock held to M6 and M7 at 266.6 ps,
against 275.6 ps on placement parasitics, so upper layers alone do not help.

The path to the far tile pins (``u_tile5``, ``u_tile11``) is 526 um of trunk and
about 355 um of chain and tap, 453 ps, and the tile adds up to 157.9 ps. The
tile registers therefore reach 616 ps, and with the top's groups set 40 ps
ahead of the tile registers' mean the top registers reach 618 ps. The
insertion limit of 595 ps is missed by 23 ps on these figures (about 589 ps
without the 5% derate). The spread is 82 ps at SS. This is a listed miss. The
routed figures, read flat, are in the sign-off records.

After the tree, repair in both modes gave, on placement parasitics::

    slow   setup wns     10.5 ps  tns        0.0 ps  hold wns     23.2 ps
    fast   setup wns    150.3 ps  tns        0.0 ps  hold wns      7.2 ps
    cells 60055  slvt 643 (1.1%)  cell area 8933.4 um2  utilization 3.7%

Shift hold took 2,996 buffers. The SRAM inputs hold at FF with at least 7.2 ps
(``u_bank6.u_sram/wd_in[2]``).
