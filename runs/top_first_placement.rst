Top, first placement and global route
=====================================

Run: ``make top-grt`` at commit ``4f04986``, with placed tile views of a
108 um tile, ideal clocks and placement parasitics. Timing at SS rests on the
SRAM's typical-only view with a 10% derate, so it is an estimate.

Timing at SS::

    slow   setup wns  -2191.9 ps  tns -6975073.6 ps  hold wns     23.7 ps
    fast   setup wns  -1339.8 ps  tns -3424795.1 ps  hold wns    -14.5 ps

The -2,192 ps is ``scan_en``, which the func constraints left free and which
fans out to every scan flop. The worst register-to-register path was in the
sequencer (``port_o_hot`` to ``u_match.offer_q``, 19 levels, -264 ps). The
bank read register to tile input crossing arrived at 706 ps, +108 ps, over
up to 358 um of spine. Hold at FF on the SRAM's ``wd_in`` missed by 14.5 ps
before any clock tree, as design review R10 predicted.

Global route used the network core and the inner SRAM pairs without a
single overflowing gcell (design review R8)::

    network core: x 326.9 to 380.2 um, y 112.9 to 219.5 um
      M2  usage    206362 of    254169 ( 81.2%), 0 gcells over
      M3  usage    195180 of    275264 ( 70.9%), 0 gcells over
      M4  usage    148485 of    206553 ( 71.9%), 0 gcells over
      M5  usage    116781 of    206635 ( 56.5%), 0 gcells over
      M6  usage    129412 of    154845 ( 83.6%), 0 gcells over
      M7  usage     68553 of    155023 ( 44.2%), 0 gcells over

The run overflowed 1,133 gcell edges elsewhere, 1,128 of them on M3, on the
nets that join one tile's scan output to its next scan input
(``tile_scan_out[*]``) along the tile's pin edge, where the abstract leaves
no capacity.

Fixes that followed: ``scan_en`` held at 0 by case analysis in func, the
sequencer's deep paths pipelined in the RTL, and the scan pin order and the
tile abstract looked at for the M3 overflow.
