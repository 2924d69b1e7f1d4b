leveret-epc specification
=========================

leveret-epc is the edge placement corrector of one blanking-data channel of a
multi-beam mask writer's rasterizer. Doses stream in as raster rows of 8-bit
pixels, eight to a 64-bit word. The top level ``leveret_epc`` buffers the rows
in eight SRAM banks, cuts each frame into 8x8 blocks and hands every block,
with a 2-pixel halo, to one of twelve identical tiles (``epc_tile``). A tile
runs three correction iterations and returns the corrected block to the
banks, and the output stream reads the corrected rows back in raster order.
The block is an ASAP7 hard macro closed at 1.125 GHz.

The reference model ``model/epc_model.py`` implements every rule of the
function bit for bit. Where this text and the model disagree, the
disagreement is a fault in one of them and is fixed, not tolerated.

Frames
------

A frame is ``W`` blocks wide (8 to 48, so 64 to 384 pixels) and ``H`` bands of
eight rows high (1 to 65,535). It arrives as ``8*H`` rows of ``W`` words, row
after row, with no marker. The word of column ``c`` (0 to ``W``-1) carries the
pixels ``8c`` to ``8c+7``, the lowest column in bits 7:0. Frames follow each
other with no gap, so a frame boundary is found only by counting words with
the geometry that the frame carries. The output carries the same number of
words in the same raster order.

Every frame carries the configuration that the input stream held when it
counted the frame's first word (see `Configuration ring`_). Pixels outside
the frame read as dose 0, also when the neighbouring frame's rows are still
in the banks.

Correction function
-------------------

Configuration
~~~~~~~~~~~~~

The kernel is a symmetric 5x5 kernel given by six 10-bit unsigned weights
``w00``, ``w01``, ``w02``, ``w11``, ``w12`` and ``w22``. The weight at offset
``(dy, dx)`` (each -2 to 2) is ``w(|dy|, |dx|)``, with ``w(a, b) = w(b, a)``.
The kernel sum is

``K = w00 + 4*w01 + 4*w02 + 4*w11 + 8*w12 + 4*w22`` (at most 25,575).

The threshold ``T`` is 16-bit unsigned and the gain ``G`` 8-bit unsigned.

Scaling
~~~~~~~

Intensities are 16-bit unsigned. A raw sum ``S`` is scaled as

``sc(S) = min(65535, (S + 2) >> 2)``

which divides by four, rounds half up and saturates. With a kernel that sums
to 1,024, a dose of 255 gives an intensity of 65,280.

Window and planes
~~~~~~~~~~~~~~~~~

The window of the block in band ``b`` and block column ``c`` holds the frame
pixels of rows ``8b-2`` to ``8b+9`` and columns ``8c-2`` to ``8c+9``. Window
coordinates ``(y, x)`` run from 0 to 11, and the block occupies ``(2..9,
2..9)``. ``D0`` is the window as received. The halo (every window pixel
outside the block) keeps its dose ``D0`` in every iteration.

Iteration ``k`` (1 to 3) reads the doses ``D(k-1)`` and writes ``D(k)`` of the
64 block pixels. It is a Jacobi step, so no pixel of iteration ``k`` sees an
update of the same iteration. ``D(0) = D0``. In every iteration the halo
reads as ``D0``.

For a block pixel ``p`` and iteration ``k``:

1. Blur. ``I(k, p) = sc(sum over dy, dx in -2..2 of w(|dy|,|dx|) * D(k-1, p + (dy, dx)))``.

2. Previous intensity. ``P(k, q)`` is the intensity that iteration ``k``
   compares against the threshold at window pixel ``q``:

   - for a block pixel and ``k`` = 1, ``P(1, q) = sc(D0(q) * K)``;
   - for a block pixel and ``k`` > 1, ``P(k, q) = I(k-1, q)``;
   - for a halo pixel, in every iteration, ``P(k, q) = sc(D0(q) * K)``.

3. Edge test. The side of ``q`` is 1 when ``P(k, q) >= T`` and 0 otherwise.
   ``p`` is an edge pixel when some 4-neighbour ``q`` of ``p`` (above, below,
   left or right, block or halo) lies on the other side. The slope is the
   largest ``|P(k, q) - P(k, p)|`` over the neighbours on the other side
   only (a neighbour on the same side never counts), and is at least 1.

   A 4-neighbour in the halo counts, so an edge on a block boundary is
   corrected like any other. Only the ring of halo pixels next to the block
   is ever a 4-neighbour.

4. Dose update. For an edge pixel:

   - ``e`` is the position of the leading one of the slope (0 to 15);
   - ``n = (slope << (15 - e)) & 0xFFFF`` and ``idx = (n >> 11) & 15``, the
     four bits below the leading one;
   - ``R = RECIP[idx]``;
   - ``X = G * (T - I(k, p)) * R``, a signed product;
   - ``s = 8 + e`` and ``delta = (X + 2^(s-1)) >> s``, an arithmetic shift,
     so the rounding is half up;
   - ``D(k, p) = min(255, max(0, D(k-1, p) + delta))``.

   A pixel that is not an edge pixel keeps ``D(k, p) = D(k-1, p)``.

The output of a block is ``D(3)`` of its 64 pixels.

``R`` approximates ``256 * 2^e / slope``, so ``delta`` is about
``G * (T - I) / slope``, the gain times the edge displacement in pixels.

Reciprocal table
~~~~~~~~~~~~~~~~

``RECIP[i] = (16384 / (33 + 2i) + 1) >> 1`` with integer division, which is
``8192 / (33 + 2i)`` rounded half up, the reciprocal at the middle of each
sixteenth of an octave.

==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
248  234  221  210  200  191  182  174  167  161  155  149  144  139  134  130
==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

Example
~~~~~~~

With the default kernel (sum 1,024), ``T`` = 32,640 and ``G`` = 32, take a
block whose left four columns hold dose 255 and right four columns dose 0,
with a halo that continues the same pattern. In iteration 1 the pixels on
either side of the step see ``P`` of 65,280 and 0, so both are edge pixels
with a slope of 65,280 (``e`` = 15, ``idx`` = 15, ``R`` = 130).
Their blurred intensities ``I(1, p)`` are 44,880 on the 255 side and 20,400
on the 0 side, so ``delta`` is -6 and +6 and their doses after iteration 1
are 249 and 6.

Configuration ring
------------------

The ring is a 110-bit shift register ``ring_sr`` clocked by ``ring_clk``.
While ``ring_shift`` is high it shifts by one bit each cycle,
``ring_sr <= {ring_in, ring_sr[109:1]}``, and ``ring_out`` is ``ring_sr[0]``.
While ``ring_shift`` is low, bits 3:0 load the live status every cycle, so a
host that shifts the ring out reads the status first.

====== ============ ====================================================
bits   field        meaning
====== ============ ====================================================
0      ``busy``     an update or a fetch is being taken into the ``clk`` side
1      ``refused``  the last update had ``W`` or ``H`` out of range
2      ``ignored``  an update arrived while ``busy`` and was dropped
3      ``loaded``   the hold register holds an accepted configuration
13:4   ``w00``
23:14  ``w01``
33:24  ``w02``
43:34  ``w11``
53:44  ``w12``
63:54  ``w22``
79:64  ``T``
87:80  ``G``
93:88  ``W``        8 to 48
109:94 ``H``        1 to 65,535
====== ============ ====================================================

A host writes a configuration by shifting 110 bits in, least significant bit
first, and then holding ``ring_update`` high for one ``ring_clk`` cycle with
``ring_shift`` low. ``ring_update`` is sampled only while ``ring_shift`` is
low. The update is accepted when ``busy`` is low and ``W`` and ``H`` are in
range. It then copies bits 109:4 into the hold register, sets ``loaded`` and
``busy``, and clears ``refused`` and ``ignored``. An update with ``W`` or
``H`` out of range sets ``refused`` and changes nothing else. An update while
``busy`` sets ``ignored`` and changes nothing else, and this holds even when
its ``W`` or ``H`` is also out of range, because a busy ring drops the update
before it looks at the geometry.

An accepted update raises a four-phase request to the ``clk`` side. Within a
few ``clk`` cycles the ``clk`` side copies the hold register into its pending
entry and acknowledges. The ring drops the request, and the ``clk`` side drops
the acknowledge once the pending entry has become active in the input
stream, the sequencer and the output stream. ``busy`` clears when the
acknowledge has fallen.

The input stream takes the pending entry in the cycle after the ``clk`` side
copies it. If it has not yet counted a word of the current frame, the entry
applies to that frame, and otherwise to the next one. The input stream notes
the number of that frame. The sequencer takes the entry as soon as it waits
at the start of that frame, and it need not wait for a row of the frame to
arrive. The output stream takes it when its read pointer stands at the start
of that frame. So all three switch on one frame whatever their distance, and
when the design is idle all three take the entry within a few cycles. Frames
are numbered by a running count that starts at 0 after a ``clk`` reset. The
sequencer loads each tile's shadow configuration before it gives that tile
its first block of the new configuration.

After a ``clk`` reset the ``clk`` side fetches the hold register through the
same request and acknowledge. It asks for the fetch on the first edge after
the reset has ended, so ``busy`` stays 0 through a ``clk`` reset in which no
update is open, and an update sent during the reset is accepted and is what
the fetch copies. The fetch copies the hold register when ``loaded`` is high
and the defaults otherwise. ``busy`` is high for the fetch as for an update,
so an update that arrives during the fetch is ignored. An update that the
``clk`` side has acknowledged but that is not yet active when the reset
begins keeps the acknowledge high through the reset, and the first edge
after the reset copies the hold register again, so ``busy`` stays 1 until
that update is active. A fetch made while the ``clk`` side sees the ring
reset takes the defaults at once, without a request, since the ring's reset
clears the hold register.

Defaults
~~~~~~~~

When the ring holds no accepted configuration (``loaded`` low), the ``clk``
side uses these values.

========= =======
field     default
========= =======
``w00``   144
``w01``   96
``w02``   24
``w11``   64
``w12``   16
``w22``   4
``T``     32640
``G``     32
``W``     48
``H``     8
========= =======

The kernel sums to 1,024.

Top units and data flow
-----------------------

A dose word enters at the west end, where the input stream numbers it by
column, row and frame and writes it into the input ring of the banks. When
the ten rows that a band's windows need are in (eight for the last band of a
frame), the sequencer hands the band's blocks in raster order to free tiles.
For each tile it reads the 36 words of the window from the banks, and the
read network carries each word from a bank's read register to the tile in
one cycle. The tile returns eight result words, which wait in a staging
register of the write-back network until the sequencer writes them into the
output area. Once every block of a band is back, the output stream reads the
band row by row into its FIFO and sends it from the east end.

=========================== ============================================================
unit                        what it does
=========================== ============================================================
``epc_instream``            port register, an 8-word queue with bank and entry of each
                            word, the frame count and the frame geometry
``epc_bank`` (8)            ``fakeram_256x64`` with its address, write data and read
                            registers
``epc_sequencer``           row and band bookkeeping, tile assignment, configuration
                            load of the tiles, bank arbitration
``epc_sequencer_window``    the words of one tile's window still to be read, and their
                            delivery pipeline (12 instances)
``epc_sequencer_match``     offers of free banks to the tiles that still need a word there
``epc_sequencer_result``    up to four blocks of one tile awaiting write-back, and the
                            output area address of its staged word (12 instances)
``epc_readnet``             twelve one-hot 8-to-1 selects from the bank read registers
``epc_wbnet``               a staging register per tile, two write-back port data
                            registers loaded the cycle before the grant, and the write
                            data of each bank
``epc_outstream``           raster reads of the output area into an 8-word FIFO and the
                            output register
``epc_ring``                ``ring_clk`` shift register, hold register and status
``epc_config``              request and acknowledge with the ring, the pending entry and
                            the defaults
``epc_reset_sync``,         wrappers round the kit's reset synchronizer, synchronizer and
``epc_sync``,               clock gate cells
``epc_clock_gate``
=========================== ============================================================

Input and output streams
~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` comes from a register and keeps one word of slack in the queue,
so it never depends on ``in_valid``, which arrives late from the far west.
The head of the queue asks for its bank every cycle. The first word of a row
asks only while one of the 24 input row slots is free, so the input waits
when it runs 24 rows ahead of the oldest band whose windows are not yet all
read.

The output stream asks for a bank read only when its FIFO has an entry free
for it, counting the reads in flight, because a read arrives three cycles
after its grant. Its FIFO holds eight words behind the output register.

Sequencer
~~~~~~~~~

A block is issued when its rows are in, its band has a free entry in the read
and write tables, and its band is at most five bands ahead of the band that
the output stream reads. It goes to the lowest-numbered tile that is free,
holds the current configuration and has room in its result queue. A tile
is free when its ``win_free``, registered once more in the sequencer, is high
and 12 cycles have passed since the last read of its previous window. The
wait covers the delivery pipeline and the extra register.

Every cycle each bank can serve one access, and the accesses are ranked
in this order:

1. The output stream's read, which is never refused.
2. The input stream's write, unless the output stream holds that bank.
3. Write-backs, planned five cycles ahead on two ports (port 0 writes even
   banks and port 1 odd banks). Each port picks a tile round-robin.
4. Window reads, matched four cycles ahead to the banks that no write-back
   and no running stream is expected to hold.

A write-back or window read whose bank is taken by a stream in the grant
cycle is cancelled and asked for again. Streams are predicted five banks on
from their present bank, since a row visits the banks in turn, which keeps
most cancellations away.

The matcher works in two steps. Every open bank offers itself to one tile
that holds a word in it, preferring tiles that load a window of the oldest
band because that band's rows are released only when all its windows are
read. In the next cycle every tile accepts one of its offers. Both sides
choose round-robin, and a pointer moves in the cycle after an accepted
offer. A granted read goes to its own tile, and any other tile of the same
band that needs the same word takes it as well, since every select can pick
any bank. A tile takes no shared word on a bank that offers itself to that
tile in the same cycle, nor in the first cycle of its window. These cases
only lose chances to share, and the order of a window's words is free. Words outside the frame are
sent as zeros with an all-zero select and no bank read, in a free order as
well (the window unit walks them in index order).

Input rows are released when all windows of their band have been read: six
rows after the first band of a frame, eight after a middle band, ten after
the last, and eight when ``H`` = 1. A band is announced to the output stream
when all of its blocks have been written back.

The sequencer loads the tiles' shadow configurations in rounds. Every free
tile that holds an old configuration joins a round, which shifts the 84 bits
to all of its members together over one shared ``cfg_data`` line. Each tile's
next window then carries ``win_apply``.

Memory map
----------

Each bank is a 256x64 single-port SRAM. A bank holds 40 row slots of six
entries. Slots 0 to 23 are the input ring and slots 24 to 39 the output area,
two halves of eight rows.

The word of slot ``s`` and column ``c`` lives in bank ``(s + c) mod 8`` at
entry ``6s + c/8``. Input row ``r`` of the running row count (which runs on
across frames) goes to slot ``r mod 24``. Result row ``i`` of a block in
running band ``B`` goes to slot ``24 + 8 * (B mod 2) + i``.

A row written or read in order visits the banks in turn, and the 36 words of
a window fall on all eight banks, at most six of them in one bank.

Tile
----

A tile holds two window buffers. Words arrive into the loading buffer in any
order, each word behind its own clock gate, and the whole window is copied
into the compute buffer on the edge where its block starts. The next window
can then load while the block computes.

The lanes never address the window. Instead a dose aperture of five window
rows, each 12 pixels wide, sits around the centre row and rotates by
``LANES`` pixels every cycle, so every lane finds its 5x5 neighbourhood on
fixed taps. At the end of a block row the aperture moves up by one row and
takes the next window row at the bottom. From the second iteration on, the
block part of that row comes from the dose plane of the previous iteration.
An intensity aperture of three rows of eight rotates with it and gives each
lane the previous intensity of its pixel and of the four neighbours. A
multiplexer that picked any 5x5 neighbourhood of the 64 block pixels would
cost about 12,000 cells a lane, which the rotation avoids.

Each lane (``epc_tile_lane``) takes one block pixel per cycle through 12
register stages:

====== ==============================================================
stage  work
====== ==============================================================
1      kernel class sums of the 5x5 doses, side of the pixel and of its
       four neighbours
2      partial products of the class sums and weights, steps to the
       neighbours on the other side
3, 4   product sums, intensities of the pixel and of the deciding
       neighbour taken from ``D0``
5      intensity ``I(k, p)``, written to the intensity plane
6      slope and threshold error ``T - I``
7      leading one, reciprocal, gain times error in two halves
8      gain times error
9, 10  product with the reciprocal, rounding
11     shift and clamp of the step
12     new dose, saturated to 0..255
====== ==============================================================

The planes hold the block's doses (8x8 of 8 bits) and intensities (8x8 of 16
bits). Both are written in place, one group of ``LANES`` pixels at a time
behind a clock gate. This is safe for the Jacobi step because iteration
``k+1`` reads a block row only after iteration ``k`` has written it, which
holds for every accepted ``LANES`` without a pause between iterations.
Intensities taken from ``D0`` (every pixel in iteration 1 and the halo in
every iteration) are not stored. The lane compares the dose with a dose
threshold derived from ``T`` and the kernel sum and scales only the one
neighbour that can set the slope.

The output buffer takes the results of iteration 3 and sends them as eight
words, row 0 first, on the ``wb_*`` handshake. The third iteration of a
block starts only when the output buffer is empty, so a write-back stall
holds the tile.

The configuration has a shadow register, loaded serially by the top, and a
working register that the lanes read. From the shadow the tile derives the
kernel sum and the dose threshold within 12 cycles of the last loaded bit. A
block whose window was sent with ``win_apply`` copies the shadow and the
derived values into the working register on the edge where it starts.

Cycles per block
~~~~~~~~~~~~~~~~

An iteration steps the centre row from 0 to 7 and, within a row, the
``8 / LANES`` pixel groups (rounded up), one group a cycle. The second
iteration starts on the edge at the end of the first iteration's last group.
The third iteration and the next block start on the same edge of the
iteration before, unless they wait for the output buffer or for the window,
as given in the interface (Tile, Results and Windows).

======================================== ============= ======================
case                                     ``LANES`` = 2 any ``LANES``
======================================== ============= ======================
block after block, one configuration     96            ``24 * ceil(8/LANES)``
block sent with ``win_apply``            109           13 more
======================================== ============= ======================

A block sent with ``win_apply`` starts 13 cycles later than it otherwise
could, so that every pixel of the previous block has left the 12 lane stages
before the working configuration changes. With one lane a block takes 192
cycles, which misses the target of 120, so only two and three lanes meet the
throughput.

Crossings and latency
---------------------

A window word takes five edges from the bank's address register to the
tile's window buffer. The sequencer's matching and delivery pipeline runs
ahead of edge 0 and carries the select and index alongside, so that they meet
the word at the bank read register.

====== ====================== =============================================
edge   register               path into it
====== ====================== =============================================
0      bank address register  the sequencer's grant-cycle address
                              (``epc_bank``)
1      SRAM                   captures the address and drives its output
2      bank read register     SRAM output (``epc_bank``)
3      tile input register    one-hot 8-to-1 select and up to 330 um of
                              repeated wire along the spine
                              (``epc_readnet``)
4      window buffer          inside the tile (``epc_tile_window``)
====== ====================== =============================================

The crossing from edge 2 to edge 3 is a plain one-cycle path with no
exception, and nothing but the select may be added to it. At SS the plan
gives it 85 ps clock to output, 60 ps of select, 130 to 175 ps of repeated
wire, 20 ps setup, 27 ps uncertainty, up to 100 ps of skew and 5% OCV, about
570 ps of the 889 ps cycle (planned). The tile's share of this path is
derived under `Main sizes and margins`_.

The write-back, the input stream and the output stream are pipelined as the
floorplan needs. The write-back staging register sits in the network core,
and ``wb_ready`` comes straight from it.

Clocks, resets and modes
------------------------

============ ============ ================================ ============
clock        port         ``func``                         ``shift``
============ ============ ================================ ============
``clk``      ``clk``      0.889 ns (1.125 GHz)             5.0 ns
``ring_clk`` ``ring_clk`` 10 ns, asynchronous to ``clk``   5.0 ns
============ ============ ================================ ============

Uncertainty is 27 ps for setup and 8 ps for hold on every clock, and OCV is
5%. Setup is signed off at SS with maximum RC, hold at SS and FF. The SRAM
has only a typical Liberty view, so its delays carry a 10% derate and every
figure that rests on it is an estimate.

The request, the acknowledge and the fetch cross between ``clk`` and
``ring_clk`` through two-flop synchronizers (``epc_sync``). The ring's
synchronized reset reaches the ``clk`` side as data through one more
(``u_ring_reset_clk_sync``), so the ``clk`` side enters and leaves a ring
reset on its own edges, two or three ``clk`` edges after the output of the
ring's synchronizer falls or rises, and every copy decision rests on
registers. That view goes back into ``ring_clk`` through
a third (``u_ring.u_live_sync``). The hold register is stable on every edge
on which the ``clk`` side can copy it: the ring writes it only while
``busy`` is low, and its reset clears it only once the echo shows that the
``clk`` side has seen that reset, after which the ``clk`` side copies
nothing until it has seen the ring leave the reset and a new request come.
Paths between the two clocks are bounded to one ``clk`` period with clock
latency ignored and have no hold check.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asynchronous and active low. Each passes through a reset
synchronizer of two non-scan ``DFFASRHQNx1`` cells, whose output falls at
once and rises on the second clock edge after the input rises. The flops
behind it use synchronous resets, since ASAP7's scan flops have none.
``in_ready`` and ``out_valid`` are each gated by a synchronizer of their own
(``u_in_reset_sync``, ``u_out_reset_sync``), placed beside the pin and reset
by the output of the ``clk`` synchronizer. The gate falls in the same instant
as ``rst_n`` and rises two edges after the logic behind the port has left
reset, so no stream port accepts or offers a transfer while that logic is in
reset, and the path from the gate to the pin stays short. Each tile's
``rst_n`` comes through a plain register of its own, placed near the tile so
that the reset net does not cross the die in one cycle, and the tiles enter
and leave reset one cycle after the top.

A ``clk`` reset alone drops every frame in flight and empties the banks'
input ring and output area, but keeps the ring and its hold register. When
it ends, the ``clk`` side fetches the hold register (or the defaults, see
`Configuration ring`_), loads every tile's shadow configuration, and only
then raises ``in_ready``. The next word is the first word of a frame, and
frames are counted from 0 again.

The ring's flops take the output of the ``ring_clk`` synchronizer through
one more register (``reset_q``), so all of them see the reset begin on the
same edge and every decision of the ring rests on registers. The ring is in
reset from the second ``ring_clk`` edge after ``ring_rst_n`` falls to the
third edge after it rises, and on the second and third edges after a pulse
that spans no edge. A fall too close to an edge for ``reset_q`` is taken one
edge later. The first edge after the fall runs as usual, so an update
sampled there is accepted and then meets the reset as any request does. The
``clk`` side sees the reset two or three ``clk`` edges after ``ring_rst_n``
falls, through ``u_ring_reset_clk_sync``.

A ``ring_clk`` reset alone clears ``ring_sr`` and the status, and cancels a
request that the ``clk`` side has not copied by the time it sees the reset.
A request that it copied before then completes, so the ``clk`` side ends with
one whole configuration, the old or the new. The hold register and
``loaded`` are cleared once the ``clk`` side is seen to have taken the
reset, and ``busy`` is 1 until then. ``clk`` must run for it. A reset with
``ring_rst_n`` low over one ``ring_clk`` edge or more clears while the ring
is still in reset. After a pulse that spans no edge ``busy`` can read 1 on
the fourth edge after ``ring_rst_n`` rises, and reads 0 on the others. The
status reads 0000 during the reset. Afterwards ``refused``, ``ignored`` and ``loaded`` are
0, and ``busy`` is 0 as well unless the clear is still due or the ``clk``
side had already acknowledged an update that is not yet active everywhere.
In that case ``busy`` stays 1 until that update is active, and the update
completes. An update accepted before the ``clk`` side is seen out of the
reset raises its request once it is. With both clocks running, as the
integration notes require, that view returns within five ``ring_clk`` edges,
long before a host can shift a new image in, so only a held ``clk`` shows
this (the top testbench holds it so, in ``resetbusy``). The pending and active configurations
and every frame in flight are kept. The ring ignores ``ring_shift`` and
``ring_update`` on the first three ``ring_clk`` edges after ``ring_rst_n``
rises, because the synchronizer and ``reset_q`` still hold its reset there.
After a pulse that spans no edge it ignores them on the second and third,
and the first is the first edge after the fall, which runs as usual.

Scan
~~~~

Scan is full, with mux-D flops (``SDFHx*``) swapped in for every inferred
flop before placement. The tile has four chains of equal length (within one
flop). The top has 13 chains. Chain ``t`` (0 to 11) enters at
``scan_in[t]``, runs through the four chains of tile ``t`` in series and then
through the top's ``clk`` flops nearest to that tile, and leaves at
``scan_out[t]``. Chain 12 holds the ``ring_clk`` flops, so no chain mixes
clocks and no lockup latch is needed. The reset synchronizers and the
clock-domain synchronizers keep their kit cells and are on no chain.

``scan_en`` selects the scan input of every flop and is the test enable of
every clock gate, so all gated clocks run during the shift. The ``shift``
mode times the chains at 200 MHz on both clocks. In ``func`` ``scan_en`` is
held low.

Floorplan
---------

The die is landscape. Two rows of six tiles flank a horizontal spine that
holds the SRAMs, the networks and the control. Tiles 0 to 5 form the south
row and tiles 6 to 11 the north row, each numbered west to east. The north
row is mirrored about the x axis (``MX``), so every tile's pin edge faces the
spine. Channels between tiles are 10 um wide, with half a channel at the die
edge.

The eight SRAMs sit on the spine's centre line as one row of four pairs, two
pairs each side of the network core, which holds the twelve selects and the
write-back staging. In each pair the west SRAM is mirrored in y (``MY``) so
that both pin edges face the 20 um register channel between them, where the
bank registers are placed. The SRAMs block M1 to M4 over their 42 um height,
so the spine leaves M4 clear beside them and M6 over them, and the top's M6
power straps stay off the SRAM columns. The outer pairs are placed as far
from the centre as the 330 um reach of the crossing allows from the far
tiles, and the inner pairs one pair and one channel further in, with at least
a pair's width left for the core.

The script sets no region for the top's own cells. The placer draws the
input stream to the west end of the spine and the output stream to the east
end by their pins, and the ring to the south centre channel.

========================= ============ ===================================
pins                      edge         place
========================= ============ ===================================
``clk``                   south        the south-west corner (M5)
``rst_n``                 south        the first channel, between tiles 0
                                       and 1
``in_*``                  west         on the spine
``out_*``                 east         on the spine
``ring_*``                south        the centre channel
``scan_*``                south        the channels between tiles
========================= ============ ===================================

Every tile pin lies on the tile's north edge as drawn. The clock pin is at
the middle of that edge. West of it are the control and scan pins, and east
of it the write-back pins and then the window bus at the east end. Pins use
M4 on the left and right edges and M5 on the top and bottom edges.

Signals route on M2 to M6 in the tile and M2 to M7 on the top, and clocks
from M4 up. M1 carries the rails and the cell pins, and M8 and M9 carry power.
The tile's grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch,
with its supply pins on M6. The top adds M7 straps, joins the tiles through
them, and has M8 and M9 straps of 1.6 um at a 10.8 um pitch with its supply
pins on M9. Over the SRAMs, whose supply pins are on M4, M5 straps rise to M8
through short via stacks. Rows are cut 2 um around every macro, and a
blockage over each tile and its halo keeps the top's cells off it.

Both outlines are computed by the floorplan scripts from the netlist and the
macros' sizes, so they follow the design. Their sizes are derived under
`Main sizes and margins`_.

With the tile at 110.16 um, the floorplan step leaves a network core of
53.4 um and finds the farthest tile edge 362 um along the spine from the
outer pair, beyond the 330 um that the crossing budget assumes. The crossing
is therefore read on the placed top before the budget is relied on.

RTL freeze
----------

The RTL is frozen at commit ``f765fb8``. At 58% utilization the tile is
110.16 um square, and the die is 720.576 um by 336.960 um. Later RTL changes
need a reason from a report, a review or a failing test, and each is listed
here with its commit.

Changes after the freeze, all from the first whole sign-off run of the top
(``runs/top_route.rst``):

- The tile's three assertions (``epc_tile_window``, ``epc_tile_config``,
  ``epc_tile_outbuf``) are checked only once the tile has seen its reset.
  Reason: every gate-level run of the top failed at time 0 from a random
  start, when the top's random state released the tile reset before the
  first reset and the window's input assertion fired on the tile's random
  state. The assertions are left out of synthesis, but the edit still moved
  the tile's netlist (45,173 to a new count; the tile was rebuilt).
- The twelve per-tile reset registers of the top (``tile_rst_n``) are kept
  apart with ``(* keep *)``. Reason: synthesis merged them into one register
  that drove every tile's reset across the die, and the comparison with the
  RTL found no partner for eleven of them and failed on eleven tile reset
  inputs.
- ``epc_outstream`` holds the bank of each read in flight in three registers
  (``flight_bank0`` to ``flight_bank2``) in place of an unpacked array of
  three (``dd94336``). Reason: the same sign-off run's comparison with the
  RTL found the array's registers merged into one 9-bit word
  (``flight_bank[0][8:0]``) with no partner for ``flight_bank[1]`` and
  ``flight_bank[2]``, and every register of the output queue, which they
  select, differed. Function and timing are unchanged.

Changes after release 1.1:

- The configuration handshake around resets (``epc_ring``, ``epc_config``,
  ``u_ring_reset_clk_sync``, ``63fdefe`` and ``936b153``). Reason: new
  tests of the top testbench and its spread probe failed. Through a ``clk`` reset alone ``busy`` read 1, so an
  update sent then was ignored and the first frame ran with the old
  configuration. A model of a ring reset that reaches part of the 109 copy
  flops one ``clk`` edge later than the rest loaded an entry that mixed two
  configurations, because the ring reset entered the copy logic through an
  asynchronous set and the ring cleared the hold register while the ``clk``
  side could still copy it. The ``clk`` side now takes the ring reset through
  a two-flop synchronizer, the ring clears the hold register only after the
  ``clk`` side is seen to have taken the reset, and a ``clk`` reset asks for
  its fetch only once it has ended. The spread probe then found one more
  mixed entry on ``63fdefe``: after a ring reset shorter than a ``ring_clk``
  cycle, a ``clk`` reset could end and copy an acknowledged update's hold
  register again as the ring cleared it. Since ``936b153`` such an update is
  fetched through a new request after any ring reset.
- The ring's reset (``epc_ring``, ``df815f1``). Reason: a model of the
  ring reset's fall reaching the ring's flops at different times, of the
  kind the spread probe uses, gave the ``clk`` side an entry that mixed two
  configurations. When ``ring_rst_n`` fell just before the ``ring_clk``
  edge that samples an accepted update, part of the hold register took the
  update while the rest kept the old configuration, and the request could
  still rise, because every ring flop read the synchronizer's output, which
  falls at once, as data. Every ring flop now reads the reset through one
  register (``reset_q``). The ring enters and leaves reset one ``ring_clk``
  edge later than before, so it ignores ``ring_shift`` and ``ring_update``
  on three edges after ``ring_rst_n`` rises instead of two, and the status
  after a ring reset moves by an edge (`Resets`_).

Main sizes and margins
----------------------

Throughput and bank traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile must take a block at least every 120 cycles. Twelve tiles then give
``12 * 64 / 120`` = 6.4 pixels per cycle, which is the design's throughput
target at every width. At 96 cycles per block the tiles could give 8.0, the
same as the input stream at one word per cycle.

Throughput is measured at the output with ``in_valid`` high for every word
and ``out_ready`` held high, over back-to-back frames of one configuration.
It is the pixels of every band but the last, divided by the cycles from the
first output word of the first band to the first output word of the last
band. Every throughput run of the top testbench measures it this way.

At 6.4 pixels per cycle the banks see 0.8 input writes, 3.6 window reads (36
words for every 64 pixels), 0.8 write-backs and 0.8 output reads per cycle,
6.0 of their 8 accesses. Zero words outside the frame and shared reads lower
the window reads further. At ``W`` = 48 a row slot uses six entries of a
bank, so the 40 slots use 240 of its 256 entries.

Tile area
~~~~~~~~~

The plan counted about 6,000 scan flops at 0.3645 um2 and 20,000 other cells
at about 0.09 um2, about 4,000 um2, and left the final size to the first
synthesis. That synthesis gives 45,550 cells with 7,901 flops in 5,991 um2,
and the scan flops raise it to 6,567 um2. The floorplan adds 4% for port
buffers, repair and taps and sizes a square core for 58% utilization::

    core side = sqrt(6,567 um2 * 1.04 / 0.58) = 108.5 um

With a 1.08 um margin on each side, rounded to a multiple of 2.16 um (so that
mirrored tiles stay on the top's tracks), the tile is 110.16 um square with a
108.0 um core. Placement reports 46,829 cells at 58.1%.

Die size
~~~~~~~~

The die is six tile pitches wide. A pitch is the tile and one 10 um channel,
rounded to the site and M5 grid, 120.096 um, so the die is 720.576 um wide.

The spine carries about 1,480 wires past an inner SRAM pair: 144 signal pins
of each of six tiles, 138 of each of four SRAMs and the 64-bit stream. Beside
the SRAMs they have M4, and over them M6. The spine is made tall enough that
these wires take half of those tracks, which gives 106.64 um after rounding.
The height is then two tiles, two half channels at the edges and the spine,
336.960 um, so the outline is about 2.1:1.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is at most 595 ps from the ``clk`` pin to any register and skew at
most 100 ps, both on the flat design across the hierarchy. We give the tile
200 ps, since its tree is the tight share, and the top 380 ps, which leaves
15 ps.

The top's tree is built in three parts.

* A trunk of ``BUFx12f`` buffers about 90 um apart runs from the corner pin
  up the strip west of the first tile, along the spine under the SRAMs and
  into the network core at the die's centre, 526 um in all.
* From the trunk's end a chain runs along the spine's centre line to each
  side, with a stop at each column of tiles. Each stop drives a tap buffer
  for each of its two tile clock pins. The taps of the nearer columns are
  padded with buffers until every tile pin sees the latest pin's arrival.
* Every top register joins the stop nearest to it along the spine, where a
  root buffer of its own starts a small tree built by the tree builder.
  The groups are padded at their roots to a common mean arrival, set
  40 ps ahead of the tile registers' mean (the pin arrival plus the tile's
  latency from its timing view), since the tile registers are the latest
  sinks and bind the insertion limit.

The farthest tile pins lie about 880 um from the corner pin along this path.
On placement parasitics at SS with the 5% derate, a buffer stage takes about
50 ps for 100 um of wire, so these pins see about 440 ps and the tile
registers behind them about 600 ps, at the insertion limit (estimate). The
clock nets are routed on M6 and M7 only. Routed on M4 to M7, most of the
trunk and chains went to M4 and M5, and the latest register read 686.6 ps at
global route against 615.4 ps on M6 and M7 (``runs/top_route.rst``). The
measured figures are in the run records.

The SRAM's view asks 50 ps of hold on every input at FF, while its address
and write registers deliver new data about 40 ps after their clock. The
SRAM clock pin must therefore be reached earlier than those registers, by
at least the difference, and not later as first planned: a later SRAM clock
makes the hold worse. The top's tree hangs each SRAM on its registers' most
used leaf and puts one buffer ahead of the registers, and hold repair adds
delay cells on the inputs that still miss.

IR drop
~~~~~~~

Static IR drop is at most 3% of the supply on each rail. Drops of the levels
add, so the top gets 2.0% and each tile 1.0%. Each SRAM is counted at 3 mW,
an estimate.

Port budgets
~~~~~~~~~~~~

External delays count from the mean clock arrival at the block's own
registers, so the insertion delay does not eat into them. After the 27 ps of
setup uncertainty the block keeps the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left
   * - ``in_valid``, ``in_data`` (west)
     - ``clk``
     - 445 ps input
     - 417 ps
   * - ``in_ready`` (west)
     - ``clk``
     - 445 ps output
     - 417 ps
   * - ``out_valid``, ``out_data`` (east)
     - ``clk``
     - 320 ps output
     - 542 ps
   * - ``out_ready`` (east)
     - ``clk``
     - 320 ps input
     - 542 ps
   * - ``ring_shift``, ``ring_update``, ``ring_in``, ``ring_out`` (south)
     - ``ring_clk``
     - 5 ns
     - 4.97 ns
   * - ``scan_*`` in ``func``
     - the chain's clock
     - 445 ps
     - 417 ps
   * - every port in ``shift``
     - its clock
     - 2.5 ns
     - 2.47 ns

After the registers' own delays this leaves about 370 ps of wire and buffers
for the west input, whose source is the distant rasterizer, and about 430 ps
for the east output, whose formatter is adjacent. The external driver is
``BUFx4_ASAP7_75t_L`` and the load 10 fF.

The tile's ports are budgeted from the crossing. The top's side of the path
(bank read register, select, up to 175 ps of wire, OCV, skew and margin) is
given 600 ps, so the tile keeps 289 ps, or 262 ps after the uncertainty.

.. list-table::
   :header-rows: 1

   * - tile ports
     - max delay
     - min delay
   * - ``win_data``
     - 600 ps input
     - 50 ps input, also in ``shift``
   * - ``win_valid``, ``win_index``, ``win_apply``
     - 600 ps input
     - 40 ps input
   * - ``wb_valid``, ``wb_row``, ``wb_data``, ``win_free``, ``scan_out``
     - 600 ps output
     - 0
   * - ``wb_ready``, ``cfg_load``, ``cfg_data``, ``rst_n``, ``scan_en``,
       ``scan_in``
     - 600 ps input
     - 0

The minimum on ``win_data`` is the earliest that a window word reaches a tile,
counted like every tile budget from the mean clock arrival at the tile's
registers. It was measured flat at FF on the routed top, and the nearest
tile to the network core (``u_tile3``) binds: a bank read register, its
8-to-1 select and 4 ps of wire bring the word there 75 ps after that mean
(``runs/tile_view.rst``). We take 50 ps and keep 25 ps for a top rebuild
that makes this path faster. The tile's hold repair works 10 ps under the
budget with 10 ps of margin on top, so flat hold at FF holds as long as a
rebuilt top takes less than 45 ps off this path. ``shift`` uses the same
50 ps, because the select and the wire are the same in both modes. With the
earlier budgets (40 ps in ``func``, 0 in ``shift``) the window input
registers took two or three hold buffers on each data bit, 143 ps of the
crossing at SS, almost all for their D pins in shift, which shift does not
use.

``win_valid``, ``win_index`` and ``win_apply`` come straight from sequencer
registers and keep 40 ps in ``func`` and 0 in ``shift``. On the routed top
``win_valid`` and ``win_index`` reach ``u_tile3`` up to 15 ps before the
mean, so their flat hold at FF (3 ps) rests on the hold buffers that the
``shift`` budget puts on them.

``rst_n`` and ``ring_rst_n`` of the top are bounded to one period of their
clock with clock latency ignored and have no removal check, because their
synchronizers take the release to the clock.

Known risks
-----------

The requirements name five risks. The table gives the figure that answers
each one now and the record or test that gave it. A later build or run
replaces a figure together with its source.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - risk
     - figure
     - source
   * - network wires between the SRAMs
     - Not counted on a build. The 1,480 wires under `Die size`_ are a count
       of pins. On the sixth build the global route of the placement
       (``make top-runs``) used 79.5% of M2, 67.0% of M3, 66.6% of M4,
       47.5% of M5, 81.4% of M6 and 42.7% of M7 in the network core (x 333.4
       to 386.6 um, y 115.0 to 221.7 um), with no gcell over its capacity.
       The flow's global route after the clock tree ended with no overflow
       on any layer, and its detailed route, both ECO routes and the hold
       ECO's route ended with 0 markers.
     - ``runs/sixth_pass.rst``, ``runs/seventh_pass.rst``, ``runs/leveret_epc_grt.txt``,
       ``runs/leveret_epc_route.txt``
   * - bank-to-tile crossing in one cycle
     - Met. Flat in ``func`` at SS release 1.1 (seventh pass) reads
       +13.1 ps over the design and +35.9 ps on the worst crossing
       (``u_bank1.read_data[30]`` to ``u_tile0``); the sixth build read
       +11.8 and +35.9 ps. The fourth build, built
       on the tile's scalar view, read -60.6 ps.
     - ``runs/seventh_pass.rst`` (``make check-flat``),
       ``runs/flat_gap.rst``
   * - bank address to tile window in at most five cycles
     - 4 cycles to the tile's window input register, worst and typical, in
       the workload run (13,064 words, 294 reads lost their bank to a
       stream) and in the W = 8 run (3,080 words, 433 reads lost their
       bank).
     - probe run of the top testbench with ``tb/leveret_epc_probes.sv``
       (``scripts/probes.sh``, step ``probes`` of ``scripts/ci.sh``), the
       line ``bank-to-window latency``
   * - updates of an iteration in the window before the next one reads them
     - In order in the stream run of the tile testbench. The smallest margin
       is 8 cycles in the dose plane and 19 in the intensity plane over
       43,264 plane reads.
     - probe run of the tile testbench with ``tb/epc_tile_probes.sv``
       (``scripts/probes.sh``, step ``probes`` of ``scripts/ci.sh``), the
       line ``iteration ordering``
   * - clock to the far tiles within the insertion cap
     - Met. Flat insertion at SS with the 5% derate is 559.9 ps against
       595 ps, and the skew 73.0 ps against 100 ps. At FF they are 351.4 ps
       and 58.3 ps (seventh pass, and the same on the sixth build). The fourth build missed by 4 ps
       (599.0 ps), at the bank registers of ``u_bank4`` and ``u_bank5``,
       whose tree net had been routed on M4 and M5.
     - ``runs/seventh_pass.rst`` (``make check-clock``)

On the fourth build the two timing figures of the crossing differed because the tile's view had
scalar input arcs, written behind a sharp input edge and without derate. At
the window inputs they read up to 87 ps better than flat timing, from the
slew at the pins and the derate (``runs/flat_gap.rst``), so the top's repair
does not see these paths. On the third build's top a view with slew tables
reads -58.6 ps, near the flat -59.9 ps (``runs/tile_view.rst``). The fifth
build was built on that view, and its repair closed the crossing.

The top probe times every window word from the cycle in which its
read's address is at the ``epc_bank`` ports, the cycle before edge 0 under
`Crossings and latency`_, to the first cycle in which the word is in the
tile's window input register (edge 3). It also checks the word against the
bank's content and fails the run on any word over five cycles. The window
units name the tile and the index of each read in that cycle, for own and
shared reads alike. A read whose bank a stream takes in that cycle
(``win_cancel``) has met a bank conflict. It never reaches the SRAM, and its
word is timed from the read that later keeps the bank. An offer lost in the
matcher delays the address and not the path behind it. The window buffer
takes the word on the next edge, five cycles after the address, which is
exactly the requirement's limit if the window buffer is meant. The probe
does not time that edge.

The tile probe follows every pixel group that enters the lanes with a
plane write due, and takes the write where it lands, at the clock gate of
its plane location. Iteration ``k+1`` reads dose rows 0 to 2 and intensity
rows 0 and 1 on the edge on which it starts, and then dose row centre + 3
and intensity row centre + 2 on each advance edge. Every location it reads
must hold the write of iteration ``k``, landed on an earlier edge, and the
margin is the number of edges between the landing and the read. At
``LANES`` = 2 the dose plane binds with 8 edges, so the lanes could be seven
stages deeper without a pause between iterations. That agrees with
``epc_tile_control``, which adds a pause (``JACOBI_GAP``) only for lanes of
20 stages or more.

The spread probe checks the configuration entry that a ring reset can leave
on the ``clk`` side, which a zero-delay simulation cannot show. In silicon an
input of ``u_config`` that changes between two ``clk`` edges reaches the D
pins of its 109 entry and handshake flops at different times, so near an
edge some flops take the new value and the rest the old one. The probe binds
a second ``epc_config`` that is fed from ``u_config``'s own input nets but
sees every such change one edge later. An input that changes on a ``clk``
edge comes from a flop and reaches it at once, and so does ``hold_request``,
which a single synchronizer flop takes. Whenever either copy's
``pend_valid`` is high, both copies must hold the same entry, and it must be
one of the two whole configurations that the point allows. The ``spread``
test of the top testbench gives it three sweeps, in 0.1 ns steps over five
``clk`` periods: the fall of ``ring_rst_n`` around the copy of an update, the
fall of ``ring_rst_n`` around the fetch after a ``clk`` reset, and the end of
a ``clk`` reset that follows a short ring reset with an acknowledged update
waiting. The first two sweeps must each see both outcomes. The third must
end the ``clk`` reset both before and after the ring clears its hold
register, and every point of it takes the defaults, since after a ring reset
the ``clk`` side fetches an acknowledged update through a new request.

The same probe models the spread inside the ring. A second ``epc_ring``,
fed from ``u_ring``'s input nets, sees every change of its reset input
between two ``ring_clk`` edges one edge later, and a third ``epc_config``
copies a mixed view of the two rings: the request and half of the hold
register (bits 105:53 or 52:0, by point) from the late ring, the rest from
``u_ring``, with the ``clk`` side's view of the ring reset one ``clk`` edge
after ``u_config``'s. Its entry must be one of the two whole configurations
through every point of every sweep. A fourth sweep drops ``ring_rst_n``
from 1.45 ns before to 1.95 ns after the ``ring_clk`` edge that samples an
accepted update, in 0.1 ns steps, for one to three ``ring_clk`` edges,
while frame 0 of case S3 waits at row 4. It must reach both outcomes on
``u_config`` and in the mixed view, and the next frame must run with the
outcome that the status reports. On the mended ring no entry is mixed. On
the ring before ``df815f1`` the falls 0.05 to 0.35 ns before the edge give
entries split at bit 53. The model is pessimistic on the mended ring, whose
reset reaches one flop (``reset_q``) that the two copies cannot disagree
on in silicon. It tries one reset delay (one edge), two bit splits, and
each offset at one ``clk`` phase only, since the bench does not set the
phase of the update edge.

The probes look inside the design, at registers named by their
hierarchical paths. The sign-off testbenches must see the design only at its
ports, and sign-off also runs them on netlists that have none of these
names. The probes therefore run beside the sign-off testbenches rather than
in them. Each probe file is bound (``bind``) into its level's unchanged
testbench, and only ``scripts/probes.sh`` builds the two together, in
Verilator (``--binary --timing``) as sign-off builds its testbenches. That
build takes the three kit cells of the RTL from ``tb/kit_cell_models.sv``,
because with the kit's own cell models Verilator releases
``epc_reset_sync`` one edge early and the top testbench then fails its ring
status checks. Run with the plusargs of the other ten top runs and the other
four tile runs, the same build gives the same worst latency and margins as
the table.

``scripts/probe_bad.sh`` runs each probe on a patched copy of ``rtl/``, and
each one stops at its own assertion. With two more register stages behind
the read selects (``tests/cases/probe_readnet_delay.patch``) a word takes 6
cycles. With the dose plane's writes 8 cycles late
(``tests/cases/probe_plane_write_delay.patch``) iteration 2 reads dose row 2
before the write of iteration 1 has landed. With ``ring_live_n`` taken
through a reset synchronizer again (``tests/cases/probe_ring_live_async.patch``)
it falls between ``clk`` edges into the copy decisions, and the spread probe
finds mixed entries. With the ring before ``df815f1``
(``tests/cases/probe_ring_reset_data.patch``) the ring sweep finds four.
