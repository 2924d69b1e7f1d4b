Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below was shown with a concrete failing case, and
each fix is part of the specification and the RTL from the first version.
Runs named ``top/NAME`` are runs of the top-level testbench
(``tb/leveret_epc_tb.sv``, plusarg ``+test=NAME``), and ``tile/NAME`` runs of
the tile's testbench (``tb/epc_tile_tb.sv``). A run ``top/A+B`` runs test A,
resets both clock domains and the testbench's state, then runs test B, so
``top/cfgmix`` and ``top/ring`` now run inside ``top/cfgmix+s2`` and
``top/ring+s3``. Records under ``runs/`` are named by file.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - R1
     - critical
     - Write-back space reserved at block assignment held band b+2 back
       until band b had left, which gave 5.2 pixels per cycle at W = 16 and
       4.6 at W = 8.
     - No reservation. A result word waits in its tile until the output
       pointer has passed the same place of the half's previous band. W is
       limited to 8 to 48.
     - ``top/w8``, ``top/w24``, ``top/workload`` (W = 48), each printing
       ``pixels_per_cycle``, and ``top/out80`` with the output ready four
       cycles in five.
   * - R2
     - critical
     - A two-word skid buffer on the output lost words when ``out_ready``
       fell for three cycles during a band readout.
     - An output FIFO of eight words, and a bank read only for a free entry.
     - ``top/backpressure``: ``out_ready`` low for 1 to 16 cycles at every
       phase and for 10,000 cycles in mid-band.
   * - R3
     - critical
     - One copy of W, H and the kernel switched at a frame boundary while
       the previous frame was still in flight.
     - The configuration travels with the frames, and each tile has a
       shadow register applied with ``win_apply``.
     - ``top/cfgmix``: back-to-back frames with different W, kernel,
       threshold and gain, and an update in mid-frame.
   * - R4
     - major
     - A late copy of the ring's hold register could see a second update
       or a ring reset.
     - Four-phase request and acknowledge, a busy status, cancellation by
       a ring reset, and refusal of an out-of-range W or H.
     - ``top/ring``: ring reset with an update pending, an update while
       busy, an out-of-range update.
   * - R5
     - major
     - After a ``clk`` reset alone the first frame ran with W = 0 and a
       zero kernel.
     - The ``clk`` side fetches the hold register (or the defaults), loads
       every tile, and only then raises ``in_ready``.
     - ``top/clkreset``.
   * - R6
     - major
     - Synchronizers with synchronous release left ``in_ready`` and
       ``out_valid`` high for up to three edges in reset.
     - Reset synchronizers assert asynchronously and gate ``in_ready`` and
       ``out_valid`` directly. The ring ignores ``ring_shift`` for two
       cycles after its reset.
     - ``top/clkreset`` and ``top/ringreset``.
   * - R7
     - major
     - Slots and halves numbered within a frame made back-to-back frames
       wait for each other when H mod 3 = 1.
     - Running row and band counters across frames.
     - ``top/h1h4``, printing ``pixels_per_cycle``.
   * - R8
     - major
     - Two stacked SRAM pairs on each side of the network core left too few
       M4 tracks for about 1,460 crossing wires.
     - One row of four SRAM pairs on the spine's centre line.
     - Global route of the first top placement (``runs/top_first_placement.rst``).
   * - R9
     - major
     - An 80 um tile at 58% could not hold the estimated cell area.
     - The tile is sized from its first synthesis.
     - First tile synthesis and placement (``runs/tile_synthesis.rst``).
   * - R10
     - minor
     - The SRAM's 50 ps input hold at FF fails when its inputs are clocked
       together with their registers.
     - The SRAM clock pins are clocked earlier than their registers, and
       the inputs that still miss get delay cells. The plan's fix clocked
       the SRAM later, which worsens input hold, and was reversed when the
       first top tree was built.
     - Hold at FF on the SRAM inputs in ``scripts/flat_timing.tcl`` after
       the first top clock tree. Before the tree it reads -16.6 ps on
       ``wd_in``, as the case predicts. The first tree, not yet repaired,
       missed by 17 to 114 ps. On the routed views read flat
       (``make check-flat``, ``runs/top_route.rst``) hold at FF is met, the
       worst SRAM input at +4.4 ps (``u_bank3.u_sram/wd_in[0]``).

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - S1
     - major
     - A vertical step between frame columns 7 and 8 (doses 255 and 0,
       threshold at half intensity) was never corrected, because the edge
       test looked only at neighbours inside the block. One edge position
       in eight was missed in each direction.
     - The edge test takes every 4-neighbour in the window. A halo
       neighbour's intensity is its dose times the kernel sum, scaled, in
       every iteration.
     - Model blocks with steps on the block boundary in
       ``tests/cases/tile_blocks.hex``, run by every ``tile/*`` run, and
       ``top/edges``.
   * - S2
     - major
     - An update that reaches the pending entry while the input stream
       has counted part of frame N+1 under the old configuration, and the
       sequencer and the output stream are still on frame N, could be taken
       by the sequencer or the output stream at the start of N+1, so that
       N+1 would mix the two configurations.
     - None needed. The input stream names the frame that the update goes
       to, and the sequencer and the output stream take the entry only at
       the start of that frame.
     - ``top/cfgmix+s2`` passes. It runs ``top/s2`` after ``top/cfgmix``
       in one simulation, with both resets and the testbench state cleared
       in between. In ``top/s2`` the updates change W, H, the kernel, T and
       G, and are taken with the input held at the start of N+1, inside N+1,
       one word before the start of N+1 and one word after it, with the
       output stream on N.
       The sequencer's position is not visible to the testbench.
   * - S3
     - major
     - The ``clk`` side could copy the ring's hold register while it
       changes, when an update lands during the fetch after a ``clk``
       reset, or when ``ring_rst_n`` falls just before a ``ring_clk`` edge
       while a request is open.
     - ``busy`` covers the fetch as it covers an update. The ``clk`` side
       takes the ring reset through a two-flop synchronizer and decides
       every copy on registers, and the ring clears its hold register only
       once the ``clk`` side is seen to have taken the reset (``63fdefe``,
       ``936b153``). Before, the ring reset entered the copy logic through
       an asynchronous set, and the ring cleared the register on its first
       edge. Every ring flop takes the ring reset through one register
       (``reset_q``, ``df815f1``), so the hold register, ``loaded`` and the
       request decide on registers alone. Before, a fall just ahead of the
       edge that samples an update could load part of the hold register.
     - The spread probe (``scripts/probes.sh leveret_epc_spread``, see the
       specification, Known risks) passes: no mixed entry in 165 points of
       four sweeps, with the spread modelled in ``u_config`` and in the
       ring. On the RTL before ``63fdefe`` it found 18 mixed entries, on
       ``63fdefe`` 8, and with the ring before ``df815f1`` 4, all in the
       ring sweep. ``top/clkreset+resetbusy+resetack``
       checks ``busy`` on every ``ring_clk`` edge through a ``clk`` reset,
       after ring resets at 48 phases, and that a shift on the first
       ``ring_clk`` edge after ``ring_rst_n`` falls is taken while
       ``ring_out`` reads 0 from the second.
       ``top/ring+s3`` passes. It runs ``top/s3`` after ``top/ring`` in
       the same way. In ``top/s3`` updates land 0.2 to 9.3 ns after the end
       of a 15 ns ``clk`` reset and 0.2 to 9.4 ns after a 25 ns one, and
       ring resets fall 0.6 to 9.8 ns after the request's edge with a frame
       in flight, twelve points each in steps under one ``clk`` period.
       Every frame runs with the old or the new configuration alone, as the
       ring status shows, and no frame in flight changes.
   * - S4
     - major
     - The port budgets of the constraints count from the mean clock
       arrival at the level's own registers, about 500 ps after the edge at
       the ``clk`` pin at SS. A chip that times the macro with ideal clocks,
       or clocks its own stream registers at the pin's edge, would see the
       block's input paths about 500 ps shorter than budgeted, and its
       outputs that much late.
     - None in the design. Once the tree is built the constraints take
       every external delay from the mean arrival at the level's registers
       (the flow reads them again after the clock stage), so the insertion
       never eats into a budget and the miss that ideal clocks would show
       does not arise inside the block. The chip's side is given in the
       integration notes (Clock latency for the stream registers): the
       latency that the chip must give its registers facing each stream
       port at SS and FF, from the routed top, and the window within which
       the budgets still hold.
     - ``make handoff-latency`` on the routed top (mean arrival and window
       per port group at SS and FF, integration notes), ``make check-handoff``
       (the top's stream arcs at SS against the flat top, within 5 ps), and
       sign-off's port skew check at every port register.

Mutants without a test
----------------------

Sign-off draws mutants from the RTL and runs every top-level testbench run
against each one. The two below survive, and neither changes anything at a
port of the top, so no test is written for them. The testbench sees only the
top's ports (sign-off runs the mutants on a flattened netlist), and a
throughput or cycle count cannot tell them apart because the timing of every
port is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - mutant
     - change
     - what it leaves unchanged
   * - ``epc_tile_config``, the settle compare ``step != SETTLED`` made
       against 14 in place of 12
     - After a reset or a shadow load the derivation counter runs on to 14
       and stops there.
     - The kernel sum, the dose threshold and every configuration output of
       the tile, in every cycle.
   * - ``epc_sequencer_window``, bit 0 of ``walk_row`` inverted when the
       zero walk steps within a row
     - Zero words in word column 1 of the top two or bottom two window rows
       reach the tile in each other's cycles (indices 1 and 4, 31 and 34).
     - The cycles of every zero word and every bank request, and the window
       that the tile copies when its block starts.

The settle counter is cleared by ``rst_n`` and by every ``cfg_load`` cycle
and then counts once a cycle. Only counts 2 to 11 do any work (the search
starts at 2, steps at 3 to 10 and writes the dose threshold at 11), and
no other logic reads the count. The design stops at 12. The mutant passes
through 12 and 13 and stops at 14, and like the design it leaves that range
only through a reset or a load, back to 0. Its count is therefore the
design's below 12 and at least 12 wherever the design holds 12, so every
other register of the tile takes the same value in every cycle from the first
reset on. Before the first reset the count is unknown in both, and the
specification already requires a reset and a full shadow load before the
first block. Note that the RTL's own assertion in ``epc_tile_config`` (the
count is 12 when a block applies the shadow) fires on this mutant in an RTL
simulation, but sign-off reads the RTL without assertions.

The zero walk of a window unit visits the 36 word positions (row ``j``, word
column ``m``) one a cycle and sends a zero word at each position outside the
frame. The design steps ``m`` and moves to the next row after ``m`` = 2. The
mutant also flips bit 0 of the row on a step from ``m`` = 0 or 1, so it walks
rows ``2p`` and ``2p+1`` as (2p, 0), (2p+1, 1), (2p, 2), (2p+1, 0), (2p, 1),
(2p+1, 2). Positions with ``m`` = 0 or 2 are reached in the same cycles as in
the design, and the two ``m`` = 1 positions of each row pair trade cycles.
Whether a position is outside depends on ``m`` at the left and right edges
and on the row at the top (rows 0 and 1) and the bottom (rows 10 and 11), and
both rows of a pair always fall on the same side of these limits. Zero words
are therefore sent in the same cycles, ``holding`` and the bank requests are
unchanged, and the walk ends in the same cycle. Only the index of a zero word
in column 1 of the top or bottom rows changes. Its row never reaches a bank,
because a zero word has no bank read and cannot be cancelled, and its data is
zero either way. The tile writes every word to its own place and starts the
block only after all 36 have arrived, so it copies the same window on the same
edge. The order of a window's words, zero words included, is free in the
Sequencer section of the specification, since the tile takes them in any
order and the order is seen only inside the top.
