leveret-epc integration notes
=============================

leveret-epc is delivered as one hard macro, ``leveret_epc``, with twelve
hardened ``epc_tile`` instances and eight ``fakeram_256x64`` SRAMs inside.
One corrector serves one blanking-data channel, so the rasterizer chip places
six copies. These notes cover what the chip needs to place, connect and time
the macro. Its function and ports are given in the specification and the
interface document.

Pins
----

The outline is landscape, about 2.1:1, and its size follows the tile's (see
the specification, Main sizes and margins). Pins sit on three edges.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
   * - ``clk``
     - south
     - M5
     - the south-west corner, 2.5 um from the west edge, beside the chip's
       clock generator
   * - ``rst_n``
     - south
     - M5
     - the channel between tiles 0 and 1
   * - ``in_valid``, ``in_data[63:0]``, ``in_ready``
     - west
     - M4
     - along the spine, between the two tile rows
   * - ``out_valid``, ``out_data[63:0]``, ``out_ready``
     - east
     - M4
     - along the spine, between the two tile rows
   * - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``,
       ``ring_in``, ``ring_out``
     - south
     - M5
     - the centre channel, between tiles 2 and 3
   * - ``scan_en``, ``scan_in[12:0]``, ``scan_out[12:0]``
     - south
     - M5
     - the channels between the south tiles
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps across the whole die

The dose source is the distant rasterizer and the formatter is adjacent,
which is why the input has the larger external budget. Every signal pin is
driven in the constraints by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

Clock and resets
----------------

``clk`` runs at 1.125 GHz and ``ring_clk`` at 100 MHz. The two are
asynchronous and need no phase relation. The macro's clock tree starts at
the ``clk`` pin, and its insertion to any register, tile registers included,
is held to at most 595 ps with at most 100 ps of skew across the hierarchy.
The top's timing view will carry this insertion, so the chip can balance its
own registers on the streams against it.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. They may be
asserted and released at any time, since each passes through a reset
synchronizer inside the macro. The constraints bound each to one period of
its clock from the pin, with clock latency ignored and no removal check, so
the chip needs no synchronizer of its own in front of them.

Each reset may be used alone. A ``clk`` reset drops the frames in flight and
keeps the configuration that the ring holds. The macro then fetches that
configuration, loads its tiles and only then raises ``in_ready`` (see the
interface document, Latency).
A ring reset clears the ring's configuration and status but leaves the
processing and its active configuration alone. The full rules are in the
specification (Clocks, resets and modes).

Timing views
------------

Each level is timed in two modes, ``func`` and ``shift``, each with its own
SDC (``constraints/leveret_epc.func.sdc`` and
``constraints/leveret_epc.shift.sdc`` for the top, and the two ``epc_tile``
files for the tile). The port budgets are
set against the mean clock arrival at the level's own registers, so they hold
whatever the insertion.

Liberty views are written per corner: slow (SS), typical (TT) and fast (FF).
Each corner is written by its own OpenROAD run, because several corners read
together would give every view the slow clock to output. The views are
written from the ``func`` SDC without a driving cell on the clock port, since the
timing model would otherwise count that cell's delay into every arc. The
abstract LEF comes from the same database, with the occupied layers bloated
to full blockages.

The tile's views are built now (``make tile-views``), from the routed tile
when it exists and from its placement otherwise, with the tile's extracted
parasitics when they are present. The top reads the slow and fast tile views.
The top's own views have no target yet.

The timing model alone gives each tile input one setup and one hold value,
measured behind a ``BUFx4_ASAP7_75t_L`` edge of about 13 ps and without the
derate. At the top the window inputs see slews of up to about 520 ps, and
the first cell inside the tile then takes up to 70 ps more than the model
says. A second OpenROAD run per corner therefore times the tile with every
input undriven, from an ideal edge and with the ``func`` derate, at data
slews of 10 to 640 ps and clock slews of 10 to 80 ps, and
``flow/epc_tile/view_tables.py`` puts these as tables in place of the scalar
arcs. It also gives every input pin the kit's 320 ps slew limit, so
that the top's repair sees a slow edge at a tile pin as a violation.

The SRAM has only a typical Liberty view, which every corner uses with a 10%
derate, so every timing figure through an SRAM is an estimate.

Power
-----

The macro has one supply, ``VDD`` with ``VSS``, on M8 and M9 straps of
1.6 um at a 10.8 um pitch, with the pins on M9. Below them the top has M7
straps, which also join the tiles' M6 supply pins, M5 and M6 straps and M1
and M2 rails. Over the SRAMs, whose supply pins are on M4, M5 straps rise to
M8 through short via stacks, and M6 stays free for signals.

Static IR drop is held to 3% of the supply on each rail for the macro as a
whole, with 2.0% for the top and 1.0% for each tile, since the drops add.
Each SRAM is counted at 3 mW, an estimate. The activity for a power figure
comes from the sustained workload run of the top testbench. No power figure
for the whole macro has been produced yet.

Scan
----

Scan is full, with mux-D flops, and has 13 chains. Chains 0 to 11 run on
``clk``, each through the four chains of one tile and then a share of the
top's ``clk`` flops. Chain 12 holds the ``ring_clk`` flops. ``scan_en`` high
selects the scan inputs and opens every clock gate. Shift runs at 200 MHz on
both clocks, with 2.5 ns budgets on every scan port, and in the functional
mode ``scan_en`` must be held low.

Each tile chain holds 1,974 flops in the placement that the scan shift check
(``scripts/scan_shift.sh``) last traced, so chains 0 to 11 hold 7,896 tile
flops each plus the top's share. The top's shares are set when the top is
placed. The synchronizers are on no chain.

Hand-off views
--------------

The Makefile builds the views into ``build/``. The table lists the targets
that exist now. Where a view has no target yet, it says so.

.. list-table::
   :header-rows: 1

   * - view
     - ``epc_tile``
     - ``leveret_epc``
   * - GDS
     - ``build/epc_tile/final.gds`` (``make tile-finish``)
     - no target yet
   * - LEF
     - ``build/epc_tile/views/epc_tile.lef`` (``make tile-views``)
     - no target yet
   * - Liberty
     - ``build/epc_tile/views/epc_tile_slow.lib``, ``_typical.lib``,
       ``_fast.lib`` (``make tile-views``)
     - no target yet
   * - netlist
     - ``build/epc_tile/final.v`` (``make tile-finish``), synthesized
       ``build/epc_tile/synth.v`` (``make tile-synth``)
     - synthesized ``build/leveret_epc/synth.v`` (``make top-synth``), no
       routed netlist yet
   * - SPEF
     - ``build/epc_tile/reports/final.spef`` (``make tile-finish``)
     - no target yet
   * - SDC
     - ``constraints/epc_tile.func.sdc``, ``constraints/epc_tile.shift.sdc``
     - ``constraints/leveret_epc.func.sdc``,
       ``constraints/leveret_epc.shift.sdc``

The SDC files are sources and are handed over as they are. The top's flow
runs now through synthesis, floorplan, placement and global route
(``make top-grt``) and draws a placement picture (``make top-picture``).
Clock tree, routing and finish of the top, the hand-off targets that follow
from them, and a ``make signoff`` target that rebuilds every level and runs
the sign-off are not written yet.
