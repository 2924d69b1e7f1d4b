Top, second and third placements
================================

Runs: ``make top-grt`` at commit ``1dc8f4f`` and ``make top-place`` at
``d565171``, both with ideal clocks and placement parasitics, so the timing is
an estimate. The tile views of both runs predate the routed tile.

The second placement followed the first one's findings. ``scan_en`` is held
at 0 by case analysis in func, the tiles east of the network core are
flipped so their window pins face it, and each tile's placement blockage
runs on to the die edge. The 1,128 M3 overflows of the first run were the
repeaters of ``scan_in[6]`` to ``scan_in[11]``, placed between the die's
south edge and the south tiles, whose nets the router then took straight
across a tile. The global router halves the layer above a macro's top
obstruction and blocks it fully when it is the top routing layer, so with
the tiles blocked through M6 and the top routing to M7 a tile is closed to
every signal layer. With the blockage to the die edge, the repeaters stay in
the channels, and global route had no overflow on any layer (wire length
994,659 um before, 934,652 um after). The register-to-register
misses shrank from -264 ps to -119 ps::

    slow   setup wns   -119.0 ps  tns   -14310.8 ps  hold wns     14.7 ps
    fast   setup wns     60.7 ps  tns        0.0 ps  hold wns    -19.1 ps

The worst paths were the write-back data select into ``u_bank4.write_data_q``
(a 12-way select across the whole spine, -119 ps), the ``scan_out`` ports
against their 445 ps func budget (-97 ps), and the window units'
``pending`` to ``d1_word`` (-89 ps). The second round of RTL fixes
(``d565171``) registers the write-back port data near the core and makes the
window units' hold and zero flags registers, and in a wire-free estimate
every register path then had at least +44 ps.

The third placement, on that RTL, came out worse::

    slow   setup wns   -254.1 ps  tns   -78623.2 ps  hold wns     14.7 ps
    fast   setup wns     73.4 ps  tns        0.0 ps  hold wns    -18.0 ps

Its worst path starts at tile 0's result count in the sequencer, at the
west end, and ends in tile 11's window unit at the east end, through the
block assignment logic::

    u_sequencer.g_result[0].u_result.count[1] -> ... 17 cells ...
      -> u_sequencer.g_window[11].u_window.held[4]       -254.1 ps

Two gates on it carry 169 and 129 ps of wire. The assignment decision reads
every tile's result count and fans out to every window unit, so it spans
the spine in one cycle. The fix is a registered per-tile "can take a block"
flag next to each result unit, and a register on the assignment before it
fans out. It is not made yet, so the top misses the -45 ps placement goal.
