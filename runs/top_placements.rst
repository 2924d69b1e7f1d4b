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

Fourth and fifth placements
---------------------------

The fourth placement (``make top-place`` at ``8e1ae47``, RTL of ``d565171``
with the floorplan of ``1dc8f4f``) left the assignment path behind. Its misses
were all at the ports and at the bank-to-tile crossing::

    slow   setup wns    -95.7 ps  tns    -4343.8 ps  hold wns     14.8 ps
    fast   setup wns     72.6 ps  tns        0.0 ps  hold wns    -18.0 ps

``in_ready`` (-95.7 ps) and ``out_valid`` (-61.2 ps) were each the AND of the
port register with the main reset synchronizer's output, which sits at the
south edge beside ``rst_n``, so the gate's output ran 300 to 600 um to the pin.
``scan_out`` ports missed by up to 93 ps, since the pin placer had put them
before the chains existed, up to 200 um from their last flops. ``out_ready``
reached the output stream's count through 11 levels (-44.4 ps), and the window
input of ``u_tile6`` read -51.6 ps through an 8-to-1 select that area mapping
had made a chain of five AND-OR cells.

The RTL of ``2cdbf15`` to ``f765fb8`` gives each stream port a reset
synchronizer of its own beside the pin, lets ``out_ready`` only select between
prepared next values, keeps the read network's bank pairs as nets (four AO22
and an OR4 a bit) and shortens the sequencer's frame position logic. The flow
of ``412800b`` moves each ``scan_out`` pin, after stitching, to the open stretch
of the south edge nearest to a flop of its chain, which then ends the chain.
The fifth placement::

    slow   setup wns    -30.2 ps  tns     -587.6 ps  hold wns     14.6 ps
    fast   setup wns    161.9 ps  tns        0.0 ps  hold wns    -19.1 ps

is within the -45 ps goal. The worst paths are the crossing into ``u_tile6``
(-30.2 ps) and the window units' ``pending`` bits (-28.5 ps). Every port meets
its budget. The last flops of the chains stand 118 to 202 um from their pins.
