leveret-epc integration notes
=============================

leveret-epc is delivered as one hard macro, ``leveret_epc``, 720.576 um wide
and 336.960 um high, with twelve hardened ``epc_tile`` instances and eight
``fakeram_256x64`` SRAMs inside. One corrector serves one blanking-data
channel, so the rasterizer chip places six of them. These notes give what
the chip needs to place, clock, power and test the macro. Its function and
ports are given in the specification and in the interface document.

Release 1.1 comes from the seventh pass (``runs/seventh_pass.rst``,
``runs/release_1.1.rst``): the tile of the sixth build, built with the files
of ``58b173c``, and the top of the sixth build up to its second ECO (flow of
``4811c8c``), followed by the hold ECO of ``2557d79``, which added six hold
buffers on four endpoints and routed only their ten nets. Release 1.0
(``runs/release_1.0.rst``) was the sixth build (``runs/sixth_pass.rst``),
both levels from an empty build folder; it was not signed off. A figure
below that the seventh pass did not measure again names the build it
comes from: the sixth build (the same database but for those ten nets),
the fifth build (tile of ``c7c089b``, top finished at ``88f3862``,
``runs/fifth_pass.rst``) or the build of ``dd70f25``
(``runs/third_pass.rst``).

Hand-off set
------------

``make handoff`` gathers both levels from their finished builds into
``build/handoff/epc_tile/`` and ``build/handoff/leveret_epc/``. It copies
files and builds nothing, and a missing file stops it. ``make signoff`` runs
it after the builds and the checks, followed by ``make check-handoff``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - stage
   * - ``LEVEL.gds``
     - layout, with the SRAM cells left empty in the top
     - finish
   * - ``LEVEL.lef``
     - abstract, written from the routed database
     - views
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, one OpenROAD session each
     - views
   * - ``LEVEL.v``
     - routed netlist without supply ports
     - finish
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics (the kit has one set of RC rules, so the three extractions
       are the same)
     - finish
   * - ``LEVEL_slow.func.sdc``, ``LEVEL_slow.shift.sdc``, and the same for
       ``typical`` and ``fast``
     - constraints of each mode at one corner, generated from the level's
       own (see `Constraints`_)
     - sdc

``build/handoff/manifest.csv`` lists every file with its source, stage,
commit and SHA-256. The commit is read from ``build/LEVEL/final.commit``,
which the finish stage writes. In release 1.1 it reads ``58b173c`` for
the tile and ``v1.0-dirty`` for the top. The suffix marks uncommitted
changes in the work tree: the top's finish ran on the files of the hold
ECO before ``2557d79`` committed them unchanged (``runs/seventh_pass.rst``).
Before the manifest is written, ``make handoff`` checks that each SDC under
``constraints/`` is the one that the finish stage read and that the views
were written from the present final database, as the stage stamps record
them. It also checks that each hand-off SDC was generated from both of these,
whose checksums its second line records. The first two checks passed for
both levels in the seventh pass, and all three on the ninth pass's databases
(``38b4285``). The GDS handed over at each
level is the one that its whole sign-off run read.

``make check-handoff`` reads the handed-off views back and fails on any
mismatch:

* the LEF and the three Liberty views of each level load in OpenROAD, and the
  Liberty views in OpenSTA, each at its own corner (0.63 V and 100 C, 0.70 V
  and 25 C, 0.77 V and 0 C);
* in every view the pins, their directions and the bus ranges equal the
  ports of the level's netlist;
* at SS, every arc of the top's stream ports (``in_*`` and ``out_*``) lies
  within 5 ps of the flat top's timing at that port, with the twelve tiles
  as netlists with their own SPEF;
* in each mode and at each corner, every port of each level has the same
  worst setup and hold slack, within 1 ps, under its hand-off SDC read in
  OpenSTA as under the level's own SDC read in OpenROAD, both on the
  handed-off netlist, SPEF and Liberty, with the top's tiles as their views.
  A port that has a figure under one SDC only fails the check, and so does
  one without a figure under either, unless it is a clock pin or held
  constant by case analysis, or the SDC cuts its hold with a false path from
  the port (``rst_n`` and ``ring_rst_n``).

In the seventh pass it passed: 396 arcs of 132 ports compared, none more
than 0.1 ps from the flat figure. The sixth and fifth builds and the build
of dd70f25 gave the same count and the same worst difference.
The check compares no arc at TT or FF with flat timing, and it does not read
the GDS back.

On the ninth pass's databases (``38b4285``) the check passed with the same
arc figures. Under the twelve hand-off SDCs it compared 3,792 port slacks
(306 in each tile file and 326 in each top file), and none lay more than
0.001 ps from the figure under the level's own SDC. The comparison takes
about 20 of the check's 34 minutes. The level's own SDC is read in OpenROAD
with the abstracts, because the sign-off helper leaves the macros out of the
mean arrival and can tell them apart only there. In OpenSTA alone it counts
the clock pins of the tiles and SRAMs too and picks another register, 0.3 ps
away at SS on the ninth pass's top.

``make check-handoff-bad`` runs the same check on a copy whose SS Liberty
lacks ``out_ready`` and must see it fail with a mismatch.
``make check-handoff-sdc-bad`` runs the SDC comparison on a copy of
``leveret_epc_slow.func.sdc`` whose stream input budget is 5 ps longer, and
must see it fail with a mismatch on every ``in_valid`` and ``in_data`` bit.

Constraints
-----------

The chip times the macro with the hand-off SDCs. Each analysis view reads
the file of its own mode and corner, for instance
``leveret_epc_slow.func.sdc`` for setup at SS and
``leveret_epc_fast.func.sdc`` for hold at FF. The port budgets count from the
mean clock arrival at the level's registers, which at the top is about
145 ps shorter at FF than at SS. SDC has no way to tell one corner from
another, so every corner gets a file of its own, which any timer reads the
same way.

A hand-off SDC is the level's own SDC of that mode, line for line, except
where a port budget counts from the mean arrival. The level's own SDC asks
the sign-off command's helper (``at_mean_arrival``) for the register nearest
that mean and names it with ``-reference_pin``. The hand-off SDC names the
clock instead and adds the register's clock arrival to the budget, the late
arrival to every ``-max`` delay and the early one to every ``-min`` delay,
as OpenSTA pairs them. At SS, for example, the west input budget reads
``-max [expr {445 + $clk_arrival_late}]`` with ``clk_arrival_late`` set to
511.808 ps. The file's first line names its generator
(``scripts/handoff_sdc.tcl``, ``make handoff-sdc``), the database and the
commit of its build. The generator times the routed database with its SPEF
in one OpenROAD session for each corner, as sign-off does, and picks the
same registers as the sign-off runs of the ninth pass did.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - register nearest the mean arrival
     - early
     - late
   * - ``epc_tile``
     - ``clk``
     - SS
     - ``window.aperture[347]``
     - 135.545 ps
     - 164.337 ps
   * - ``epc_tile``
     - ``clk``
     - TT
     - ``lane_slice[1].lane_unit.reference_4[9]``
     - 107.919 ps
     - 127.956 ps
   * - ``epc_tile``
     - ``clk``
     - FF
     - ``lane_slice[0].lane_unit.candidate_intensity_4[2]``
     - 93.283 ps
     - 110.165 ps
   * - ``leveret_epc``
     - ``clk``
     - SS
     - ``u_instream.queue_data[4][13]``
     - 444.784 ps
     - 511.808 ps
   * - ``leveret_epc``
     - ``clk``
     - TT
     - ``u_instream.queue_entry[0][5]``
     - 356.830 ps
     - 409.055 ps
   * - ``leveret_epc``
     - ``clk``
     - FF
     - ``u_sequencer.g_result[6].u_result.queue_band[9]``
     - 311.479 ps
     - 356.257 ps
   * - ``leveret_epc``
     - ``ring_clk``
     - SS
     - ``u_ring.ring_sr[49]``
     - 141.635 ps
     - 164.792 ps
   * - ``leveret_epc``
     - ``ring_clk``
     - TT
     - ``u_ring.ring_sr[49]``
     - 113.569 ps
     - 132.010 ps
   * - ``leveret_epc``
     - ``ring_clk``
     - FF
     - ``u_ring.hold_cfg[56]``
     - 99.148 ps
     - 115.352 ps

The figures come from the ninth pass's databases (``38b4285``), with a driver
on ``clk`` as the constraints set it, and are the same in both modes. They
move with every rebuild of the clock tree, so the hand-off SDCs are
generated again with every hand-off.

The level's own SDCs under ``constraints/`` serve the flow and sign-off.
They take the mean arrival from the timer in each session, so that the
budgets follow the clock tree as the flow builds and repairs it. They need
the sign-off command's helper (``/opt/signoff/sdc.tcl``) and a built clock
tree, and are not handed off.

In the tile's ``shift`` mode, OpenSTA with the kit's own Liberty stops the
clock at every clock gate (``ICGx5``). It reads the condition of the gate's
``CLK`` to ``GCLK`` arc as false once ``scan_en`` is held at 1 and then
disables the arc. The registers behind the gates have no clock, the mean
arrival counts only the others, and the scan ports of the tile's chains 1 to
3 are not timed. Sign-off reads the SEQ Liberty without that condition, and
so do the generator, its check and the flat timing check
(``scripts/gate_liberty.py``). A chip that
times the tile alone in ``shift`` must do the same. The top's own logic has
no clock gate, and its tiles are Liberty views, so the top is not affected.

Pins
----

The pin table, generated from the routed abstract of the seventh pass, is
in :doc:`pins`. Every pin sits where it sat on the build of dd70f25. The
stream pins sit on the spine, in the middle of the die's height: the 64-bit
input with ``in_valid`` and ``in_ready`` on the west edge within 6.3 um, and
the output with ``out_valid`` and ``out_ready`` opposite on the east edge,
all on M4. Every other signal pin is on the south edge on M5. ``clk`` is
2.5 um from the south-west corner, beside the chip's clock generator. The
ring pins lie together at the centre, and the scan pins in the channels
between the south tiles. ``VDD`` and ``VSS`` are 67 straps each on M9, 1.6 um
wide at a 10.8 um pitch across the whole die.

The abstract blocks M1 to M9 over the whole macro, so the chip routes no
wire across it. Every signal pin is driven in the macro's constraints by a
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF, and the budgets below assume
drivers and loads of that size.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - rate
     - use
   * - ``clk``
     - 1.125 GHz, 200 MHz in shift
     - the streams, the banks, the tiles and scan chains 0 to 11
   * - ``ring_clk``
     - 100 MHz, 200 MHz in shift
     - the configuration ring and scan chain 12, asynchronous to ``clk``

The macro's clock tree starts at the ``clk`` pin. ``make check-clock`` in
the seventh pass, with the tiles as netlists and the derate of the
constraints, read the insertion to the latest register as 559.9 ps with
73.0 ps of skew at SS, and 351.4 ps with 58.3 ps of skew at FF. The
specification's 595 ps and 100 ps are therefore met at both corners. The
flow's own report on the final database (``reports/final.insertion.rpt``)
gives the top's registers 486.9 to 549.6 ps and the tile clock pins 377.4 to
395.1 ps at SS, a spread of 70.3 ps to the tile registers. Its FF line adds
the tile's latency from the SS view, so its FF spread (117.6 ps) is
overstated.

The tile is timed on its own with ``clk`` driven by a ``BUFx4_ASAP7_75t_L``
from an ideal ramp, which gives an edge of 21 to 22 ps at the pin at FF
and 39 to 44 ps at SS. The early and late derates of that cell's delay
stand for 2.4 ps of spread between the launch and capture clocks ahead of
the tile's two root buffers, and the tile's worst hold at FF is +2.9 ps
with it. Whatever wire a parent level puts between its last clock buffer
and the tile pin adds its own spread, since no pessimism removal reaches
past that buffer, and each picosecond beyond 2.4 ps comes out of the
tile's hold margin. In the ninth pass the four end tiles took their clock
through 47 to 54 um of M3 or M5 from a tap on the spine: up to 58 ps of
edge at the pin and 4.7 ps of spread, and +0.1 ps of flat hold at FF
inside ``u_tile0`` and ``u_tile6`` (``runs/tenth_pass.rst``). The macro
now places every tap buffer at its tile pin. A chip that uses the tile on
its own should drive ``clk`` the same way, from a buffer beside the pin.

The Liberty views give ``clk`` a clock tree path over all registers of the
macro (see `Timing views`_). The chip should take the latency of the stream
registers from the table below.

``ring_clk`` serves only the ring. It may stop once the ring's ``busy`` bit
reads 0, and ``clk`` must run whenever ``ring_clk`` does, since the ring
waits for the ``clk`` side after its own reset. There is one exception: after a ``clk`` reset the macro fetches its
configuration from the ring through the ring's request and acknowledge, so
``ring_clk`` must run when ``rst_n`` is released, unless ``ring_rst_n`` is
held low, in which case the defaults are taken at once (specification,
Configuration ring). Until the fetch completes ``in_ready`` stays low.

Clock latency for the stream registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. note::

   The figures in this subsection come from the seventh pass, measured with
   ``make handoff-latency`` (``scripts/port_latency.tcl`` in OpenSTA on the
   handed-off top netlist and SPEF, the tiles as their Liberty views, the
   ``func`` SDC, ``clk`` undriven as in the views).

The port budgets count from the mean clock arrival at the top's own
registers, so the chip's registers that launch into ``in_*`` and capture from
``out_*`` should take their clock that long after the edge at the macro's
``clk`` pin. With the chip's own path exactly at the budget (445 ps on the
west ports, 320 ps on the east ports, at least 0 for hold), such a register
may lie anywhere in the window of the table and the macro's side still
meets setup and hold, including the 5% OCV and the uncertainty of its
constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - mean arrival, SS
     - window, SS
     - mean arrival, FF
     - window, FF
   * - ``in_valid``, ``in_data`` (chip launches)
     - 468.4 ps
     - 333.3 to 536.0 ps
     - 327.9 ps
     - 282.2 to 563.2 ps
   * - ``in_ready`` (chip captures)
     - 468.4 ps
     - 288.5 to 692.6 ps
     - 327.9 ps
     - 72.0 to 475.2 ps
   * - ``out_valid``, ``out_data`` (chip captures)
     - 468.4 ps
     - 307.3 to 741.8 ps
     - 327.9 ps
     - 30.1 to 479.6 ps
   * - ``out_ready`` (chip launches)
     - 468.4 ps
     - 322.0 to 618.1 ps
     - 327.9 ps
     - 240.5 to 608.1 ps

The narrow ends are both on the west inputs: setup at SS (35.3 ps of slack
into ``u_instream.valid_hold``) and hold at FF (23.8 ps into
``u_instream.hold_data[2]``). ``out_ready`` is next, with 65.5 ps of hold
slack at FF. The budgets count from the register nearest the mean,
``u_bank4.read_data[26]`` at SS (436.2 to 500.7 ps early to late) and
``u_instream.queue_entry[4][7]`` at FF (306.0 to 349.7 ps). The sixth build read the same means, and FF
windows within 0.4 ps of these. The fifth build
read the mean as 468.9 ps at SS and 328.2 ps at FF, and the build of dd70f25
as 502.7 ps and 356.6 ps. The top's sign-off run on the build of dd70f25
read the mean as 510.0 ps at SS and 360.2 ps at FF with a driver on
``clk``, which adds its own delay; that figure was not read on a later
build.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. ``rst_n``
takes effect at once and ``ring_rst_n`` on the second ``ring_clk`` edge
after the fall. Each is released through a reset synchronizer inside the
macro, so the chip may assert and release them at any time and needs no
synchronizer of its own. Each may be used alone. At power-up both are
asserted together for at least four ``ring_clk`` cycles, with both clocks
running.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after release
   * - ``rst_n`` alone
     - ``in_ready`` and ``out_valid`` fall with it. Every frame in flight is
       dropped and the banks' input ring and output area are emptied. The
       ring, its hold register and its status are kept, and ``busy`` reads
       0 unless an update is open, so the ring takes an update during the
       reset.
     - The macro fetches the configuration from the ring (or the defaults
       when the ring holds none), loads every tile and then raises
       ``in_ready``: 92 ``clk`` cycles with the ring in reset, about 120 with
       the ring running at 100 MHz (interface, Latency). Frames are counted
       from 0 again.
   * - ``ring_rst_n`` alone
     - The ring enters reset on the second ``ring_clk`` edge after the fall,
       and ``ring_out`` reads 0 from then on. The ring's shift register and
       status are cleared, and an update that the ``clk`` side has not yet
       copied is cancelled. The hold register is cleared once the ``clk``
       side is seen to have taken the reset, which needs ``clk`` running.
     - The streams, the frames in flight and the active configuration are
       untouched. ``ring_shift`` and ``ring_update`` are ignored on the first
       three ``ring_clk`` edges (the second and third after a pulse that
       spans no edge).

The macro's constraints bound each reset to one period of its clock from the
pin, with clock latency ignored and no removal check.

Timing views
------------

The Liberty views are written by OpenROAD's timing model writer from the
routed top, its SPEF and the tiles' own views, in the ``func`` mode only. The
``shift`` mode has no view. Its port budgets are 2.5 ns on every port, from
the mean arrival, and the scan ports carry arcs of their chain's clock in the
``func`` views.

The views give ``clk`` a clock tree path (``min_clock_tree_path`` and
``max_clock_tree_path``) that spans the insertion of every register behind
the pin, the tiles' own registers included, without derate and with
``clk`` undriven. On the twelfth pass it is 432.1 to 513.6 ps for a rising
edge at SS, 346.5 to 415.5 ps at TT and 302.0 to 368.0 ps at FF. The
timing model writer alone gives the bare arrival at whichever pin it
chose, so the views step rewrites both values from the clock latency
report with the tiles' internal latency (``runs/clock_tree_path.rst``).
The path is a range over all registers, so the stream registers' latency
is still best taken from the table under
`Clock latency for the stream registers`_.

The models hold nominal delays. The 5% OCV derate and the uncertainty of the
macro's constraints are not in them. The hand-off check on the sixth build
found the arcs equal to the flat top's timing without derates, and
the derated flat timing up to the following amounts more demanding at SS:

.. list-table::
   :header-rows: 1

   * - arcs
     - the derates add up to
   * - setup of ``in_valid`` and ``in_data``
     - 37.4 ps
   * - hold of ``in_valid`` and ``in_data``
     - 37.8 ps
   * - setup of ``out_ready``
     - 38.6 ps
   * - hold of ``out_ready``
     - 34.8 ps
   * - clock to ``in_ready``
     - 36.6 ps
   * - clock to ``out_valid`` and ``out_data``
     - 43.5 ps

A chip that derates cell delays by 5% covers the clock-to-output arcs, which
are delay arcs. Setup and hold arcs are checks and are not derated, so the
chip must add this margin at the three input groups itself, for instance
39 ps to setup and 38 ps to hold at SS.

The tile's own views, which the top's flow and sign-off read, get input
arcs that know the slew: a second OpenROAD run per corner times the routed
tile with every input undriven, from an ideal edge and with the ``func``
derate, at data slews of 10 to 640 ps and clock slews of 10 to 80 ps, and
``flow/epc_tile/view_tables.py`` puts these tables in place of the scalar
arcs and gives every tile input the kit's 320 ps slew limit
(``runs/tile_view.rst``). The tops of the fifth and sixth builds were built on
these views (``runs/fifth_pass.rst``). The top's own hand-off views
still hold scalar setup and hold arcs, as described above.

The views list ``VDD`` and ``VSS`` as plain input pins without arcs, as the
model writer does. A chip netlist without supply ports leaves them
unconnected, and its timing tools report them as unconnected inputs.

Scan
----

Scan is full, with mux-D flops, in 13 chains. Chain ``t`` (0 to 11) enters
at ``scan_in[t]``, runs through the four chains of tile ``t`` in series and
then through the top's ``clk`` flops nearest that tile, and leaves at
``scan_out[t]``. Chain 12 holds the ``ring_clk`` flops. The reset
synchronizers and clock-domain synchronizers are on no chain. The lengths
below are those that the scan shift check (``scripts/scan_shift.sh``, as
``make check-scan`` runs it) traced and shifted in the seventh pass, with
4,160 bits checked through the top's chains and 1,280 through the tile's, and
no mismatch. They equal those of the sixth and fifth builds and of the
build of dd70f25.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - at ``scan_out``
   * - 0, 2, 4
     - ``clk``
     - 8,627 (7,902 in the tile, 725 in the top)
     - inverted
   * - 1, 3, 5
     - ``clk``
     - 8,628 (7,902 in the tile, 726 in the top)
     - as shifted in
   * - 6 to 11
     - ``clk``
     - 8,628 (7,902 in the tile, 726 in the top)
     - as shifted in
   * - 12
     - ``ring_clk``
     - 220
     - as shifted in

The tile's four chains hold 1,976, 1,976, 1,975 and 1,975 flops on the same
build. Every flop shifts through its inverting output, so a chain whose
length is odd returns the complement of what was shifted in. A full load
takes 8,628 shifts, or 43.1 us at 200 MHz.

``scan_en`` high selects every flop's scan input and enables every clock
gate. The ``shift`` mode holds it high and the ``func`` mode low, so neither
mode times ``scan_en`` itself, and the views give it no arc. The chip must
therefore change ``scan_en`` only while the clocks are stopped. Shift runs at
200 MHz on both clocks, with budgets of 2.5 ns on every port from the mean
clock arrival (``constraints/leveret_epc.shift.sdc``). Chains never mix
clocks, so the macro needs no lockup latch inside. A chip that joins chains
of several macros must time those joins itself.

Power
-----

The power figures come from the top's whole sign-off run on the sixth build
(the ``power`` item and its ``power/instances.tsv``), at TT in the ``func``
mode, with the activity of the top testbench's workload run. That run
gives 326.1 mW, and the seventh pass's run gives the same (326.113 against
326.112 mW); its split was not summed again.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - basis
   * - twelve tiles
     - 241.2 mW
     - 20.10 mW each, the power of the tile's own sign-off run (its stream
       test), not of the top's workload
   * - eight SRAMs
     - 49.4 mW
     - as the sign-off run counts them: 25.4 mW from the SRAM's typical
       Liberty view on the workload's activity, plus the specification's
       3 mW per SRAM (24.0 mW)
   * - the top's own logic
     - 35.5 mW
     - cells named as clock buffers (``clk*``) 9.9 mW, registers 14.3 mW,
       other logic 11.3 mW, summed from ``power/instances.tsv``
   * - macro
     - 326.1 mW
     -

Activity comes from a simulation without cell delays, so glitch power is
not counted. No power was computed at SS or FF. The build of dd70f25 read
328.0 mW.

Static IR drop and the supply grid
----------------------------------

The specification holds static IR drop to 3% of the supply on each rail,
2.0% for the top and 1.0% for each tile, since the drops of the levels add.
Each level's sign-off run computes its drop with an ideal supply on every
one of its supply pin shapes. The figures in the table come from the
sixth build's sign-off runs; the seventh pass's top run read the same
1.62% on ``VDD``.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - ``leveret_epc``
     - 1.62% (11.3 mV at ``u_bank4.u_sram``)
     - 1.58% (11.0 mV at ``u_bank4.u_sram``)
     - 2.0%
     - the top's whole sign-off run, 326.1 mW at 0.70 V
   * - ``epc_tile``
     - 0.47% (3.29 mV)
     - 0.51% (3.55 mV)
     - 1.0%
     - the tile's sign-off run
   * - sum of the worst points
     - 2.09%
     - 2.09%
     - 3.0%
     -

The chip's grid must hold all 67 ``VDD`` and all 67 ``VSS`` straps at the
supply, since the top's drop was computed with each strap fed. The straps
are on M9, the kit's top metal below the pad layer, and the abstract blocks
M9 elsewhere over the macro, so the chip reaches them from the pad layer
through V9 or with M9 straps laid over them. Each macro draws 326.1 mW,
about 466 mA at 0.70 V, at TT on the workload. The chip's own drop up
to the straps adds to the figures above. With these sums, 0.91% (6.4 mV) of
the specification's 3% is left for it, and the chip sets its own budget.
The build of dd70f25 read 1.62% and 1.63% at the top.

Estimates
---------

The SRAM has only a typical Liberty view, which every corner uses with a 10%
derate. These figures rest on it and are estimates:

* the SRAMs' 49.4 mW, and with them the macro's 326.1 mW and its current;
* the top's IR drop, whose worst ``VDD`` point is at an SRAM;
* the slack of every path into or out of an SRAM, and hold at FF on the
  SRAM inputs, inside the macro;
* the clock arrival at the bank registers, whose tree branches also drive
  the SRAM clock pins with the typical view's capacitance.

The stream ports' own paths pass through no SRAM, so their arcs in the views
do not rest on it.

Six correctors on the rasterizer chip
-------------------------------------

The six correctors can share their clocks and controls, and each keeps its
own data path.

.. list-table::
   :header-rows: 1

   * - signal
     - shared
     - own to each corrector
   * - ``clk``
     - one source at 1.125 GHz can feed all six
     - a branch whose latency matches its stream registers, after the
       subsection above
   * - ``ring_clk``, ``ring_shift``, ``ring_update``, ``ring_rst_n``
     - one host port can drive all six
     - nothing
   * - ``ring_in``, ``ring_out``
     - may be chained into one ring of 660 bits, so one ``ring_update``
       loads all six hold registers, each corrector takes its entry at its
       own frame boundary, and the host reads each status in its own
       110-bit slot
     - with separate rings, a ``ring_in`` and ``ring_out`` each
   * - ``rst_n``
     - may be one chip reset
     - its own, where one channel must drop its frames alone
   * - ``scan_en``
     - one test control
     - nothing
   * - ``scan_in``, ``scan_out``
     - chains of one clock may be joined across correctors, with the joins
       timed at 200 MHz by the chip
     - 13 chains each, 78 in all when kept apart
   * - ``in_*``, ``out_*``
     - nothing
     - its channel's dose input from the rasterizer and output to the
       formatter
   * - ``VDD``, ``VSS``
     - the chip's grid
     - every one of its 134 straps fed, 326.1 mW at TT (sixth build)
