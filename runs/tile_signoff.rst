Tile sign-off
=============

Runs: ``make tile-finish tile-views`` and
``signoff run -j 8 signoff/epc_tile.toml --out build/epc_tile/so_full``, at
commit ``e79d02b``, then again with ``--record`` at ``d624b03``.

The first whole run of ``epc_tile`` failed on four checks::

    equiv        outputs: 4 of 73 outputs differ from the synthesised netlist: scan_out[0], ...
    slack        hold/shift/SS: -0.023938 ns, win_data[47] to window.input_data[47]$_DFF_P_/D
                 hold/func/FF: -0.000592 ns, scan_in[1] to lane_slice[0].lane_unit.step_2[26]$_DFF_P_/SI
    electrical   slew/func/SS: 110 pins over; worst window.swap_gate.gate_clone22/SE 0.4522 ns (at most 0.32)
    record       runs/signoff.csv has no row for epc_tile

Causes and fixes:

- Equivalence and the RTL comparison saw the scan multiplexers. The
  configuration now declares ``scan_en``, ``scan_in`` and ``scan_out`` as
  inserted after synthesis.
- The window inputs have no minimum delay in shift, so their hold missed by
  up to 27 ps. The flow now repairs shift hold first, then functional setup
  and hold.
- The clock gates' clones shared the ``scan_en`` net unbuffered. Electrical
  repair now runs with ``scan_en`` released after the tree and at global
  route.
- The FF hold miss of 0.6 ps on ``scan_in[1]`` came from the flow timing both
  corners against one reference register. Port paths get 10 ps of extra hold
  margin in the flow only.

Before the tree was reworked, insertion was 230 to 300 ps at SS. The tree
builder put a tree of its own under each of the 135 clock gates, three
levels deep under the gate of the 998 window registers, and padded every
other branch to match. Each gate is now cloned by location until it drives
at most 16 registers, and only the ``clk`` net gets a tree, of SLVT buffers.

The second run ended in ``SIGNOFF PASS epc_tile``. Its figures:

================================ ==========================
figure                           value
================================ ==========================
cells at synthesis               45,173 (7,896 registers)
placed cells                     49,531, 60.7% utilization
setup slack, func, SS            +7.5 ps
hold slack, worst                +5.7 ps
setup slack, shift, SS           +2,219 ps
clock latency (mean), skew       152 ps, 38 ps
clock slew                       53.5 ps (limit 60)
power on the workload            20.1 mW
static IR drop                   0.44% (limit 1.0%)
DRC, router markers              0, 0
block cycles                     96
coverage, mutants                100% lines and branches, 30/30 and 20/20
================================ ==========================

Detailed routing converged in seven iterations (9,855, 1,247, 822, 31, 1,
1, 0 markers) in 18 minutes on 8 threads, after the global-route layer
adjustments were set per layer (M2 0.5, M3 0.4, M4 to M6 0.2).
