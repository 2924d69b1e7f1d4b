Tile, first detailed route (stopped)
====================================

Run: ``make tile-route`` at commit ``d668fdb``, 6 threads.

Clock tree and global route closed at SS and FF::

    slow   setup wns      0.3 ps  tns        0.0 ps  hold wns     12.6 ps
    fast   setup wns     83.9 ps  tns        0.0 ps  hold wns      9.4 ps
    cells 53746  slvt 436 (0.8%)  cell area 7473.2 um2  utilization 64.1%

The clock tree gave 118 to 299 ps of insertion and 181 ps of skew after
repair, against a 200 ps share of the 595 ps cap.

Detailed routing ran with ``-verbose 0`` and printed nothing for 55 minutes,
so its convergence could not be judged, and the run was stopped. No routed
database or GDS exists from it. The next run prints each iteration's
violation count, and the tree is reworked first.
