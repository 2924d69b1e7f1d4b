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

The reference model ``model/epc_model.py`` implements every rule below bit
for bit. Where this text and the model disagree, the disagreement is a fault
in one of them and is fixed, not tolerated.

Frames
------

A frame is ``W`` blocks wide (8 to 48, so 64 to 384 pixels) and ``H`` bands of
eight rows high (1 to 65,535). It arrives as ``8*H`` rows of ``W`` words, row
after row, with no marker. The word of column ``c`` (0 to ``W``-1) carries the
pixels ``8c`` to ``8c+7``, the lowest column in bits 7:0. Frames follow each
other with no gap, so a frame boundary is found only by counting words with
the geometry that the frame carries. The output carries the same number of
words in the same raster order.

Every frame carries the configuration that was active at the input stream
when its first word arrived. Pixels outside the frame read as dose 0, also
when the neighbouring frame's rows are still in the banks.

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

===== ============ =====================================================
bits  field        meaning
===== ============ =====================================================
0     ``busy``     an update is being taken into the ``clk`` side
1     ``refused``  the last update had ``W`` or ``H`` out of range
2     ``ignored``  an update arrived while ``busy`` and was dropped
3     ``loaded``   the hold register holds an accepted configuration
13:4  ``w00``
23:14 ``w01``
33:24 ``w02``
43:34 ``w11``
53:44 ``w12``
63:54 ``w22``
79:64 ``T``
87:80 ``G``
93:88 ``W``        8 to 48
109:94 ``H``       1 to 65,535
===== ============ =====================================================

A host writes a configuration by shifting 110 bits in, least significant bit
first, and then holding ``ring_update`` high for one ``ring_clk`` cycle with
``ring_shift`` low. The update is accepted when ``busy`` is low and ``W`` and
``H`` are in range. It then copies bits 109:4 into the hold register, sets
``loaded`` and ``busy``, and clears ``refused`` and ``ignored``. An update
with ``W`` or ``H`` out of range sets ``refused`` and changes nothing else.
An update while ``busy`` sets ``ignored`` and changes nothing else.
``ring_update`` is sampled only while ``ring_shift`` is low.

An accepted update raises a four-phase request to the ``clk`` side. Within a
few ``clk`` cycles the ``clk`` side copies the hold register into its pending
entry and acknowledges. The ring drops the request, and the ``clk`` side drops
the acknowledge once the pending entry has become active in the input
stream, the sequencer and the output stream. ``busy`` clears when the
acknowledge has fallen.

The input stream takes the pending entry when it starts its next frame, or at
once when it is between frames, and notes the number of that frame. The
sequencer and the output stream each take the pending entry when they start
that same frame, so all three switch on one frame whatever their distance.
Frames are numbered by a running count that starts at 0 after a ``clk``
reset. The sequencer loads each tile's shadow configuration before it gives
that tile its first block of the new configuration.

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

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asynchronous and active low. Each passes through a reset
synchronizer whose output falls at once and rises on the second clock edge
after the input rises.

A ``clk`` reset alone drops every frame in flight, empties the banks' ring and
output area, and keeps the ring. ``in_ready`` and ``out_valid`` fall in the
same instant as ``rst_n``. When the reset ends, the ``clk`` side asks the ring
for the hold register (or takes the defaults when ``loaded`` is low), loads
every tile, and only then raises ``in_ready``. The next word is the first word
of a frame.

A ``ring_clk`` reset alone clears ``ring_sr``, the hold register and the
status, and cancels a request that the ``clk`` side has not acknowledged. The
pending and active configurations and every frame in flight are kept. The
ring ignores ``ring_shift`` and ``ring_update`` for the first two ``ring_clk``
cycles after ``ring_rst_n`` rises.

Memory map
----------

Each bank is a 256x64 single-port SRAM. A bank holds 40 row slots of six
entries. Slots 0 to 23 are the input ring and slots 24 to 39 the output area,
two halves of eight rows.

The word of slot ``s`` and column ``c`` lives in bank ``(s + c) mod 8`` at
entry ``6s + c/8``. Input row ``r`` of the running row count (which runs on
across frames) goes to slot ``r mod 24``. Result row ``i`` of a block in
running band ``B`` goes to slot ``24 + 8 * (B mod 2) + i``.

Tile interface
--------------

A window is sent as 36 words in any order, one per cycle at most. Word
``win_index = 3 * j + m`` (``j`` 0 to 11, ``m`` 0 to 2) is frame row
``8b - 2 + j`` and word column ``c - 1 + m``. Window columns 0 and 1 are
pixels 6 and 7 of word ``m`` = 0, columns 2 to 9 are word ``m`` = 1, and
columns 10 and 11 are pixels 0 and 1 of word ``m`` = 2. Words outside the
frame are sent as zeros. ``win_apply`` is the same on every word of a window.

``win_free`` is high while the tile's loading window buffer is empty. The
sender may start a window only while ``win_free`` is high, and must treat
``win_free`` as unknown from a window's first word until 8 cycles after its
last word reached the tile.

A tile returns a block as eight words, ``wb_row`` 0 to 7 in order, each row's
lowest column in bits 7:0, on a valid/ready handshake. A word moves on a
cycle with ``wb_valid`` and ``wb_ready`` both high. ``wb_valid`` never falls
before its word has moved, and the word does not change while it waits.

The shadow configuration is 84 bits, loaded one bit per cycle while
``cfg_load`` is high, ``shadow <= {cfg_data, shadow[83:1]}``, least
significant bit first. The fields are ``w00`` (9:0), ``w01`` (19:10), ``w02``
(29:20), ``w11`` (39:30), ``w12`` (49:40), ``w22`` (59:50), ``T`` (75:60) and
``G`` (83:76). The sender loads the shadow only while ``win_free`` is high.
A window sent with ``win_apply`` high copies the shadow into the working
configuration when its block starts.

Throughput
----------

A tile takes one block at most every 120 cycles. Twelve tiles then give
``12 * 64 / 120`` = 6.4 pixels per cycle, which is the design's throughput
target at every width.
