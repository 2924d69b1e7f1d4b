Clock gates in the flat shift timing
====================================

The kit's SEQ Liberty gives the clock arc of each ``ICGx5`` gate (``CLK``
to ``GCLK``) the condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held
at 1 in ``shift``, OpenSTA disables the gate's rising arc and keeps the
falling one, so a register behind a gate sees only the falling edge of
``clk``. It never launches or captures, and the scan inputs and data pins
that it feeds are unconstrained. Sign-off and the hand-off SDC scripts read
a copy of the SEQ Liberty without that condition (``scripts/gate_liberty.py``),
while ``make check-flat`` read the kit's own. We measured both ways on the
ninth pass's databases (``build-full``, commit ``38b4285``) and then
changed the check. Nothing was rebuilt.

What the kit's Liberty left out
-------------------------------

The tile alone is its routed netlist and SPEF with
``constraints/epc_tile.shift.sdc``, one corner a session. The flat rows are
the check's own sessions, both netlists with their SPEF and
``constraints/leveret_epc.shift.sdc``. For the kit rows a copy of the check's
script ran with ``kit_liberty`` in place of ``handoff_liberty``.
A register clock pin counts as unclocked when the active edge of its
clock-to-output arc does not arrive, out of 7,902 in the tile and 103,777
flat. Unconstrained endpoints are those that ``check_setup`` lists, all on
registers except the tile's four ``scan_out`` ports.

=========== ========= ====== ========= ============= ========= ========
analysis    SEQ       corner unclocked unconstrained setup, ps hold, ps
=========== ========= ====== ========= ============= ========= ========
tile alone  kit       SS     5,063     6,374         +2216.9   +22.5
tile alone  copy      SS     0         0             +2216.8   +20.1
tile alone  kit       FF     5,063     6,374         +2311.5   +7.6
tile alone  copy      FF     0         0             +2311.9   +2.9
flat        kit       SS     60,756    76,488        +512.1    +15.1
flat        copy      SS     0         0             +512.1    +15.1
flat        kit       FF     60,756    76,488        +677.7    +7.6
flat        copy      FF     0         0             +677.7    +0.1
=========== ========= ====== ========= ============= ========= ========

In each tile the unclocked registers are the window's (2,631), the planes'
(1,920) and the output buffer's (512). The unconstrained endpoints are the
scan inputs that follow them in the chains and the data pins that only
they feed (5,059 ``SI`` and 1,311 ``D`` pins in the tile, 60,756 and
15,732 flat). The kit rows give the ninth pass's shift figures exactly
(+15.1 ps at SS, +7.6 ps at FF).

With the copies, flat hold at FF in ``shift`` drops to +0.07 ps. The path
is the one that ``runs/tenth_pass.rst`` traced in ``func``
(``lane_slice[0].lane_unit.intensity_1[26]`` to
``planes.intensity_aperture[137]`` ``SI`` in ``u_tile0``, +0.11 ps in
``u_tile6``). Both of its registers sit behind gates, so the kit's Liberty
hid it in ``shift``. The scan input's hold check is timed in ``func`` as
well, and the hold inside each tile now reads the same in both modes (0.1
to 3.5 ps at FF, 21.1 to 22.7 ps at SS).

The check
---------

``scripts/flat_timing.tcl`` reads the SEQ copies through
``handoff_liberty`` (``build/handoff_work/liberty``, written by the rule in
``flow/handoff.mk``, on which ``check-flat`` and ``check-clock`` now
depend). Each session of the timing part then fails on two more misses:

- a register clock pin without the active edge of ``clk`` or ``ring_clk``,
  listed in ``unclocked_MODE_CORNER.rpt``.
- any endpoint that ``check_setup -unconstrained_endpoints`` lists, counted
  as registers, ports and other cells and listed in
  ``unconstrained_MODE_CORNER.rpt``. Neither mode's constraints leave an
  endpoint unconstrained on purpose, so none is exempt.

A rising-edge register behind a gate of the kit's Liberty still has a
falling arrival, so a test for any clock arrival at the pin passed it; the
check reads the edge from the register's own arc. ``CORNERS`` now narrows
``scripts/flat_timing.sh`` to one corner, as ``MODES`` narrows it to one
mode.

``make check-flat-bad`` runs the check in ``shift`` at FF with
``tests/cases/flat_stopped_gates.sdc``, which sets ``falling`` case
analysis on every gate's ``GCLK``, as OpenSTA treats the kit's gates in
``shift``. It gave the kit's 60,756 unclocked registers and 77 more
unconstrained endpoints than the kit's 76,488, since the SDC's port budgets
count from a tile register that this input also stops::

    flat_timing: shift fast register clock pins: clk 42795, ring_clk 226, without an active edge of either 60756
    flat_timing: shift fast unconstrained endpoints: 76565 on registers, 0 ports, 0 on other cells
    flat_timing: FAIL shift fast worst hold wns 7.6 ps, 26 figures, parasitics routed, both levels from SPEF, 2 misses listed above

``make check-flat`` on ``build-full`` with the check of ``9bf3fba`` passed,
with 103,551 register clock pins on ``clk`` and 226 on ``ring_clk`` in
every session. It took 1,680 s with one session at a time on three threads
(``FLAT_JOBS=1``), while a release run shared the machine. The list of
unconstrained endpoints takes 1 to 2 s of each session. The walk over the
register clock pins was not timed apart from the timing update before it::

    flat_timing: PASS func slow met, func fast met, shift slow met, shift fast met, 1680 s

====== ====== ============================= ======== ========= =============
mode   corner setup, ps                     hold, ps unclocked unconstrained
====== ====== ============================= ======== ========= =============
func   SS     +8.2 (crossing +26.5)         +15.1    0         0
func   FF     +116.9                        +0.1     0         0
shift  SS     +512.1                        +15.1    0         0
shift  FF     +677.7                        +0.1     0         0
====== ====== ============================= ======== ========= =============

``make check-clock`` reads the copies too. In ``func`` the gates' arc is
enabled either way, and it gave the ninth pass's figures again in 640 s
(insertion 563.0 ps and skew 73.0 ps at SS, 353.5 ps and 57.8 ps at FF).

The tile's own flow
-------------------

The tile's flow reads the kit's Liberty (``flow_read_liberty`` and
``kit_liberty``), and ``flow_repair_timing`` repairs hold in ``shift``
before the functional repairs. That repair sees the shift mode as the kit
rows above show it on the routed tile, with 5,063 registers unclocked and
6,374 endpoints unconstrained, and ``at_mean_arrival`` takes the port
budgets from the other 2,839 registers alone. Sign-off reads its own copies of the SEQ Liberty without
the condition, and its shift figures for the ninth pass's tile are the
copy rows above (``hold_slack_shift_FF_ns`` 0.002932, the same
``planes.intensity_aperture[137]`` ``SI``; SS hold +20.1 ps, setup +2216.8
and +2311.9 ps). ``SIGNOFF PASS`` of the tile therefore covers these
registers. The scan-input hold paths behind the gates are also timed in
``func``, where the gates pass the clock, so the functional hold repair
sees them. A hold path that only ``shift`` has behind a gate would be
found by sign-off and not repaired by the flow. The flow is left as it is.

Not run here
------------

- The tile's flow with the copies, and its port budgets with and without
  them (sign-off takes them from ``window.aperture[347]``, a register
  behind a gate).
- The TT corner, and ``build-rel`` or any database after ``38b4285``.
- The new guard in the clock part of ``scripts/flat_timing.sh``. That part
  times ``func`` only and has its own test for a rising arrival at every
  register.
