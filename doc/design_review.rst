Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below was shown with a concrete failing case, and
each fix is part of the specification and the RTL from the first version.
Runs named ``top/NAME`` are runs of the top-level testbench
(``tb/leveret_epc_tb.sv``, plusarg ``+test=NAME``), and ``tile/NAME`` runs of
the tile's testbench (``tb/epc_tile_tb.sv``). Records under ``runs/`` are
named by file.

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
