Worst setup printed by the flavour swaps
========================================

The top's last ECO (``flow/leveret_epc/eco_vt.tcl`` with the procs of
``flow/lib/vt_swap.tcl``) swaps threshold-voltage flavours on the routed
database of the hold ECO, with no new routing. It times three corners on the
route's extracted parasitics and runs one pass for each of func, shift and
func, reading each mode's constraints before its pass. At the end of a pass
it prints the worst setup and hold slack. The twelfth pass logged::

    slow   setup wns    -11.2 ps  tns      -11.2 ps  hold wns     19.8 ps
    vt func: 1 slew, 0 hold and 1 setup swaps; setup -1136.5 ps, hold 10.2 ps, 0 slew pins over
    vt shift: 0 slew, 0 hold and 0 setup swaps; setup 531.3 ps, hold 10.2 ps, 0 slew pins over
    vt func: 0 slew, 0 hold and 0 setup swaps; setup 4.7 ps, hold 10.2 ps, 0 slew pins over
    slow   setup wns      4.7 ps  tns        0.0 ps  hold wns     19.8 ps

The first and last lines are the stage's reports before and after the swaps.
The eleventh pass printed -1,299.9 ps in the same place after three swaps
(``runs/eleventh_pass.rst``).

Cause
-----

The figure is a stale entry of the timer's worst-slack tracker, which
``sta::worst_slack`` reads and which the timer keeps up incrementally. The
pass's two swaps (``swapMaster`` through the database) leave the tracker on
an endpoint whose own slack is positive::

    probe worst: worst_slack -1136.5 at u_outstream.bands_ready[1]$_SDFF_PN0_.register/D, pin slack_max 183.960403

The worst path to that pin at the same moment, in the path group ``clk``:

====== ======== ======== ====== =====================
corner arrival  required slack  tracker, ``-corner``
====== ======== ======== ====== =====================
SS     1,136.4  1,320.4  +184.0 -1,136.5
TT     822.8    1,231.0  +408.1 -823.6
FF     653.0    1,183.4  +530.3 -653.6
====== ======== ======== ====== =====================

At every corner the tracker holds about minus the data arrival, as if the
required time had been zero when it took the endpoint's slack, and it never
took it again. ``report_checks`` over every group, in the same state, finds
+4.7 ps on ``u_outstream.rd_valid``, which is the stage's closing figure.
Since the per-corner reads are wrong in the same way and the endpoint is in
the ``clk`` group at SS, no unexpected path group or corner is involved. A
full timing update (``sta::find_timing_cmd 1``) restores +4.7 ps.

The double read of the func constraints is not the cause. Without the second
read the pass makes the same two swaps and prints the same -1,136.5 ps. The
later passes print right because each begins with a constraint read, after
which the timer times everything again, and they make no swap.

The error depends on the order of the incremental updates. When the probe
reads ``sta::worst_slack`` after each swap, the pass prints +4.7 ps. The two
swaps applied alone from ``7_vt.swaps.tsv``, with no query between them,
also leave the tracker right. So the stale entry needs the pass's own queries
between and around the swaps (pin slacks, ``find_timing_paths`` and the slew
checker), each of which brings part of the timing up to date.

Figures of ``sta::worst_slack -max`` against ``report_checks`` on
``6_hold.odb`` with ``7_vt.before.spef``, in ps:

==================================== ======== ======= ======= ====== ==============
state                                all      SS      TT      FF     report_checks
==================================== ======== ======= ======= ====== ==============
first read, as the stage's report    -11.2    -11.2   154.4   195.3  -11.2
func read again, no swap             -11.2    -11.2   151.0   192.0  -11.2
func pass, 2 swaps                   -1,136.5 -1136.5 -823.6  -653.6 +4.7
then full timing update              +4.7     +4.7    151.0   192.0  +4.7
func pass without the second read    -1,136.5 -1136.5 -823.6  -653.6 +4.7
then full timing update              +4.7     +4.7    154.4   195.3  +4.7
func pass, tracker read at each swap +4.7     +4.7    151.0   192.0  +4.7
2 swaps applied alone, no pass       +4.7     +4.7    154.4   195.3  +4.7
==================================== ======== ======= ======= ====== ==============

Effect on the swaps and the reports
-----------------------------------

The swaps were not affected. ``vt_fix_slew`` works from the slew checker, and
``vt_fix_paths`` from ``find_timing_paths`` and the pins' own slack
(``get_property slack_max``), and neither reads the tracker. In the stale
state both give the right figures (+4.7 ps and +184.0 ps above). Every probe
session that ran the pass made the stage's two swaps (``wire27600`` from ``BUFx2`` LVT to SLVT
for slew, ``_61436_`` from ``AO21x1`` RVT to LVT for setup), the setup rounds
stopped after that one swap, and the stage's third pass,
timed afresh, made no swap.

The printed line is the only figure of this stage that the error reaches.
``flow_report`` reads the tracker too (``sta::worst_slack -corner`` and
``sta::total_negative_slack``), but the stage's closing report follows a
constraint read. In ``flow/leveret_epc/eco.tcl`` and ``eco_final.tcl`` the
``repaired`` reports follow repairs, legalization and an incremental global
route with no constraint read in between, so they could carry such an
entry. These were not checked.

Note that the stage's report before the swaps and its passes time the ports
against different reference registers. The first constraint read comes
before the parasitics are read, and ``at_mean_arrival`` then picks
``u_sequencer.g_window[0].u_window.mask_q[1]`` for ``clk`` and
``u_ring.hold_cfg[26]`` for ``ring_clk``. Each later read picks
``u_sequencer.apply_next[2]`` and ``u_ring.hold_cfg[36]``. This moves TT
from 154.4 to 151.0 ps and FF from 195.3 to 192.0 ps, and hold at FF from
10.1 to 10.2 ps. It is the only change at TT and FF between the stage's two
reports. SS is the same with
either.

Fix
---

The print should follow a full timing update, ``sta::find_timing_cmd 1``
ahead of the ``puts`` in ``vt_pass``. In the probe that call alone turned
-1,136.5 ps into +4.7 ps, and on the top it takes well under half a minute
with 3 threads. Taking the figures from ``find_timing_paths -sort_by_slack``
at each corner would also do, as ``report_checks`` read right in the stale
state, but that form was only run in a state where the tracker was right.
The same call ahead of the reads in ``flow_report`` would cover the
``repaired`` reports. The constraints should be read again after
``eco_extract`` in ``eco_vt.tcl``, so that the report before the swaps uses
the same port references as the passes. Neither change was made, because
the layout run depends on the checksums of ``flow/``.

What was run
------------

Seven OpenROAD sessions with 3 threads, 5.2 to 5.9 minutes and 3.3 GB
each, ran ``tests/cases/vt_print_probe.tcl`` from a scratch folder whose
``build/`` held links to ``6_hold.odb``, ``7_vt.before.spef``,
``7_vt.swaps.tsv``, the kit Liberty and the tile views. The probe opens the
database as the stage does, reads the stage's SPEF at each corner instead of
extracting, and runs the steps that ``STEPS`` names: a second func read,
``vt_pass func`` with the stage's targets, the swap list applied alone, reads
of the tracker and ``report_checks``, and a full update. No database was saved
and nothing under ``build/`` was written. The probe grew between sessions. The
first session stopped at its third step on ``update_timing``, which this
OpenROAD does not have, and the fourth stopped with a Tcl error after its
steps, because its script was edited while it ran. Their figures up to that
point stand in the table. One more was stopped by hand at its start to change
its steps, and its restart ended on SIGTERM (status 143) about two minutes
in, from no command of the probe, and was run again.

Not run or not checked:

* The shift pass and the second func pass were not repeated.
* The eleventh pass's -1,299.9 ps was not reproduced, since its database
  has been replaced. Its closing report lists
  ``u_sequencer.g_window[2].u_window.pending[3]`` at an arrival of
  1,299.49 ps, which fits the same cause but does not prove it.
* The timer's source was not read, so the step that leaves the stale entry
  is inferred from the figures above.
* The ``repaired`` reports of the ECO stages and the worst slack that
  ``repair_timing`` reads for its own progress were not examined.
* Neither fix was tried in the stage itself.
