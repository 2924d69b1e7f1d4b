leveret-epc interface
=====================

leveret-epc has ports at two levels: the top level, which chip integration
sees, and the tile, which the top instantiates twelve times. The frame
format, the correction function, the ring map and the memory map are given
in the specification, and the behaviour at the ports below.

Top level ``leveret_epc``
-------------------------

======================== ===== ======= ==============================================
port                     dir   clock   meaning
======================== ===== ======= ==============================================
``clk``                  in            compute clock, 1.125 GHz
``rst_n``                in    async   reset of the ``clk`` domain, active low
``in_valid``             in    clk     dose word offered
``in_data[63:0]``        in    clk     eight doses, lowest column in bits 7:0
``in_ready``             out   clk     dose word taken when ``in_valid`` is high
``out_valid``            out   clk     corrected word offered
``out_data[63:0]``       out   clk     eight corrected doses, lowest column in bits 7:0
``out_ready``            in    clk     corrected word taken when ``out_valid`` is high
``ring_clk``             in            configuration ring clock, 100 MHz
``ring_rst_n``           in    async   reset of the ``ring_clk`` domain, active low
``ring_shift``           in    ring    shift the ring by one bit
``ring_update``          in    ring    load the hold register from the ring
``ring_in``              in    ring    serial data into the ring
``ring_out``             out   ring    serial data out of the ring
``scan_en``              in            scan shift enable
``scan_in[12:0]``        in            scan chain inputs
``scan_out[12:0]``       out           scan chain outputs
======================== ===== ======= ==============================================

Streams
~~~~~~~

A word moves on a rising ``clk`` edge with valid and ready both high. Valid
never falls before its word has moved, except in reset, and the word does not
change while it waits.

The sender may leave ``in_valid`` low for any number of cycles, also within
a row. ``in_ready`` comes from a register and never depends on ``in_valid``.
It can fall at any time, for instance when every input row slot is in use,
and a word that has moved is never lost. The receiver may hold ``out_ready``
low for any number of cycles at any point, and the output then waits without
losing or repeating a word. The output carries every frame in input order,
with as many words as the frame brought in.

Latency
~~~~~~~

The streams have no fixed latency, because the matching of window reads to
banks and the conflicts with the streams depend on the traffic. A testbench
therefore checks the content and order of the output and the throughput, not
the cycle of each word. The figures below were measured in an RTL simulation
with ``in_valid`` and ``out_ready`` held high. They show what a user can
expect and are not limits.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``rst_n`` rises, ring in reset
     - ``in_ready`` rises
     - 92 ``clk``
   * - ``rst_n`` rises, ring running at 100 MHz
     - ``in_ready`` rises
     - about 120 ``clk``
   * - input word that completes row 9 of a frame with ``W`` = 48
     - first output word of that frame
     - 565 ``clk``
   * - last input word of a frame with ``W`` = 8 and ``H`` = 1
     - first output word of that frame
     - 232 ``clk``
   * - first output word of a band, ``W`` = 48, steady state
     - first output word of the next band
     - 384 ``clk``, set by the input rate
   * - ``ring_update`` sampled on a ``ring_clk`` edge
     - ``clk`` side holds the entry
     - 3 or 4 ``clk`` edges
   * - the same edge
     - ``busy`` reads 1 at ``ring_out``
     - from the next ``ring_clk`` edge
   * - the same edge, all three units at a frame boundary
     - ``busy`` reads 0 at ``ring_out``
     - from the sixth ``ring_clk`` edge

The first output word of a band can leave only when every block of the band
has been written back. A band's windows need the band's rows and the two
rows after it (only its own rows for the last band of a frame), so the output
of a frame starts once its tenth row is in and all blocks of its first band
have been computed, twelve at a time.

When an update arrives during traffic, ``busy`` stays high until the output
stream has reached the start of the frame that gets the new configuration,
and clears about five ``ring_clk`` cycles after that.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring's bits, the update rules and the status are specified in the
specification (Configuration ring). At the ports they are seen as follows.

Every ``ring_clk`` edge with ``ring_shift`` low loads the live status into
bits 3:0, so ``ring_out`` shows ``busy`` after one such edge. The next three
shifts bring out ``refused``, ``ignored`` and ``loaded``. Shifting the ring
out destroys the image in ``ring_sr`` but not the hold register. A status bit
set on the edge that samples ``ring_update`` reads on ``ring_out`` from the
next edge.

.. list-table::
   :header-rows: 1

   * - event
     - status (``loaded ignored refused busy``)
   * - accepted update
     - 1001, then 1000 when ``busy`` clears
   * - update while ``busy``
     - ``ignored`` set, the rest unchanged
   * - update out of range while not ``busy``
     - ``refused`` set, the rest unchanged
   * - ``ring_rst_n`` low
     - 0000 from the second ``ring_clk`` edge after the fall
   * - after a ring reset, with nothing in progress
     - 0000. After a pulse that spans no ``ring_clk`` edge, 0001 can read on
       the fourth edge after ``ring_rst_n`` rises (specification, Resets).
   * - update accepted while only ``rst_n`` is low
     - 1001, then 1000 once the fetch after the reset has made it active
   * - after a ring reset, with an acknowledged update still in progress
     - 0001 until the update is active, then 0000
   * - fetch after a ``clk`` reset
     - ``busy`` 1 while the fetch is taken

A host that wants a known frame to get a new configuration holds ``in_valid``
low at the frame boundary, sends the update and reads the status. Status 1001
means the update was accepted. By then the input stream has taken the
entry, since it does so within 5 ``clk`` cycles of the update edge and the
status reads one ``ring_clk`` cycle later, so the next frame gets the new
configuration. The host may then release the input.

Reset entry and exit
~~~~~~~~~~~~~~~~~~~~

Both resets are asynchronous. The ``clk`` domain's logic is held in reset
through the second rising edge of ``clk`` after ``rst_n`` rises and runs from
the third. The ring is held in reset from the second ``ring_clk`` edge after
``ring_rst_n`` falls through the third edge after it rises, and runs from the
fourth (specification, Resets).

.. list-table::
   :header-rows: 1

   * - port
     - on reset entry
     - after reset
   * - ``in_ready``
     - falls in the same instant as ``rst_n``
     - rises once every tile holds the configuration (see Latency). The first
       word that moves is the first word of a frame.
   * - ``in_valid``, ``in_data``
     - ignored
     - no constraint, and frames are counted from 0 again
   * - ``out_valid``
     - falls in the same instant as ``rst_n``, and every word not yet moved
       is dropped
     - low until the first band of the first frame after reset is ready
   * - ``out_ready``
     - ignored
     - no constraint
   * - ``ring_out``
     - 0 from the second ``ring_clk`` edge after ``ring_rst_n`` falls
     - 0 through the first three edges after ``ring_rst_n`` rises, then the
       status after every edge with ``ring_shift`` low. After a pulse that
       spans no edge, the first of them runs as usual.
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - sampled on the first ``ring_clk`` edge after ``ring_rst_n`` falls,
       ignored from the second
     - ignored on the first three ``ring_clk`` edges after ``ring_rst_n``
       rises, sampled from the fourth. After a pulse that spans no edge,
       sampled on the first too, which is the first edge after the fall.
   * - ``scan_*``
     - not affected
     - not affected

A ``clk`` reset leaves the ring ports alone except for ``busy`` during the
fetch, which is asked for once the reset has ended. ``busy`` reads 0 through
the reset unless an update is open. A ring reset leaves the stream ports
alone.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - output read and input write on one bank in one cycle
     - The output read goes, and the input write waits for a later cycle.
   * - a stream access and a planned write-back or window read on one bank
     - The stream goes. The write-back or window read is cancelled and asked
       for again.
   * - window reads of several tiles on one bank
     - One is served per cycle. The order among tiles is free, except that
       tiles loading a window of the oldest band are offered a bank first.
   * - several tiles that need the same window word in one cycle
     - One bank read serves every tile of the same band that needs the word
       and has no read of its own in that cycle.
   * - write-backs of several tiles to banks of one parity
     - One per port and cycle, round-robin. The order is free.
   * - a write-back and the output read of the same place of an output half
     - The write of band ``B`` waits until the output stream has read that
       place for band ``B - 2``, so the read always comes first.
   * - a window read and the input write of the same row slot
     - Cannot meet. A window is issued only when all its rows are in, and a
       slot is reused only after every window that needs it has been read.
   * - the output read of a band and the write-back of its blocks
     - Cannot meet. A band is read only after all of its blocks are written.
   * - a configuration update at a frame boundary
     - The frame whose first word the input stream has not yet counted gets
       the new configuration. A word is counted in the cycle after it moves.
   * - ``ring_shift`` and ``ring_update`` both high
     - The ring shifts, and the update is not sampled.
   * - an update while ``busy``
     - Ignored, also when ``W`` or ``H`` is out of range (specification,
       Configuration ring).
   * - a ring reset with a request not yet copied
     - The request is cancelled, and the hold register and ``loaded`` are
       cleared. The ``clk`` side keeps its configuration. If the ``clk``
       side copies the request before it sees the reset (two or three
       ``clk`` edges after ``ring_rst_n`` falls), the update completes. The
       entry is never a mixture of the two. An update sampled on the first
       ``ring_clk`` edge after ``ring_rst_n`` falls is accepted and then
       meets the reset in the same way.
   * - a ring reset after the ``clk`` side has acknowledged
     - The update completes, and ``busy`` stays high until it is active.
   * - a ``clk`` reset with an update pending
     - The fetch after the reset copies the hold register, which holds that
       update.
   * - a ``clk`` reset with an update acknowledged but not yet active
     - The acknowledge stays high through the reset, the first edge after
       it copies the hold register again, and ``busy`` stays high until the
       update is active.
   * - an update while only ``rst_n`` is low
     - Accepted when the ring is not busy. The fetch after the reset copies
       it, and the first frame runs with it.
   * - a stream transfer and ``rst_n`` falling
     - No word moves on an edge after ``rst_n`` has fallen, since
       ``in_ready`` and ``out_valid`` fall with it. An input word that moved
       before belongs to a frame that the reset drops.

Scan ports
~~~~~~~~~~

``scan_en`` high shifts every chain by one bit per clock edge and opens
every clock gate. Chains 0 to 11 shift on ``clk`` and chain 12 on
``ring_clk``. The chains are described in the specification (Scan).

Tile ``epc_tile``
-----------------

==================== ===== =====================================================
port                 dir   meaning
==================== ===== =====================================================
``clk``              in    clock
``rst_n``            in    synchronous reset, active low, synchronized by the top
``win_valid``        in    window word present
``win_index[5:0]``   in    word index in the window, 0 to 35
``win_data[63:0]``   in    window word
``win_apply``        in    the window's block starts with the shadow configuration
``win_free``         out   the loading window buffer is empty
``wb_valid``         out   result word present
``wb_row[2:0]``      out   block row of the result word
``wb_data[63:0]``    out   eight corrected doses, lowest column in bits 7:0
``wb_ready``         in    the top takes the result word
``cfg_load``         in    shift ``cfg_data`` into the shadow configuration
``cfg_data``         in    serial configuration bit
``scan_en``          in    scan shift enable, also the clock gates' test enable
``scan_in[3:0]``     in    scan chain inputs
``scan_out[3:0]``    out   scan chain outputs
==================== ===== =====================================================

``LANES`` (default 2, accepted 1 to 3) sets the number of pixel lanes. It is
never overridden at instantiation.

Windows
~~~~~~~

A window is sent as 36 words in any order, one per cycle at most, each on a
cycle with ``win_valid`` high. Word ``win_index = 3 * j + m`` (``j`` 0 to 11,
``m`` 0 to 2) is frame row ``8b - 2 + j`` and word column ``c - 1 + m``.
Window columns 0 and 1 are pixels 6 and 7 of word ``m`` = 0, columns 2 to 9
are word ``m`` = 1, and columns 10 and 11 are pixels 0 and 1 of word
``m`` = 2. Words outside the frame are sent as zeros. ``win_apply`` is the
same on every word of a window.

``win_free`` comes from a register. It is high after reset and falls in the
cycle after the one in which a window's first word is at the port. A block
starts on the edge that copies its window into the compute buffer, and
``win_free`` is high from the cycle after that edge. That edge ends the later
of two cycles: the second cycle after the window's last word, and the last
group of the block before (specification, Tile, Cycles per block), or for a
block sent with ``win_apply`` the 13th cycle after that group. The sender may
start a window only while ``win_free`` is high. Note that ``win_free`` is
still high in the cycle of a window's first word, so it must not be read as
free there. Because a block starts only on a complete window and the next
window waits for ``win_free``, no window word arrives on the edge where a
block starts.

Results
~~~~~~~

A tile returns a block as eight words, ``wb_row`` 0 to 7 in order, each row's
lowest column in bits 7:0, on a valid/ready handshake. A word moves on a
cycle with ``wb_valid`` and ``wb_ready`` both high. ``wb_valid`` never falls
before its word has moved, and the word does not change while it waits.
Blocks come back in the order in which their windows were sent. The third
iteration of a block starts on the edge at the end of the second iteration's
last group, or at the end of the first cycle in which the previous block's
last word is on ``wb_*`` if that cycle is later. So ``wb_ready`` held low
stops the tile after at most two iterations of the next block.

Configuration load
~~~~~~~~~~~~~~~~~~

The shadow configuration is 84 bits, loaded one bit per cycle while
``cfg_load`` is high, ``shadow <= {cfg_data, shadow[83:1]}``, least
significant bit first.

===== =======
bits  field
===== =======
9:0   ``w00``
19:10 ``w01``
29:20 ``w02``
39:30 ``w11``
49:40 ``w12``
59:50 ``w22``
75:60 ``T``
83:76 ``G``
===== =======

The sender loads the shadow only while ``win_free`` is high,
that is before the first word of the window that applies it. The 36 words of
that window take longer than the tile needs to derive its kernel sum and
dose threshold from the new shadow.

A window sent with ``win_apply`` high copies the shadow into the working
configuration on the edge where its block starts. Such a block starts only
once the previous block has left the lanes (see Windows), so the previous
block finishes with the old configuration.

Reset
~~~~~

``rst_n`` is synchronous. On a reset edge the tile drops the window being
loaded, the block being computed and the words in its output buffer.
``wb_valid`` is low and ``win_free`` high from the first cycle after the
reset edge. The shadow and working configurations have no reset and keep
their contents through ``rst_n``, and the kernel sum and dose threshold are
derived again from the shadow. After power-up both registers are unknown, so
the first block after power-up is sent with ``win_apply`` after a full shadow
load. After a later reset a block sent without ``win_apply`` uses the kept
working configuration, and one sent with ``win_apply`` the kept shadow. The
top loads every tile's shadow after every reset and sends the tile's first
block with ``win_apply``. Its tiles enter and leave reset one cycle after the
top's own logic.
