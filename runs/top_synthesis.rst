Top synthesis size
==================

Runs: ``make top-synth`` at commit ``4f04986`` and at ``be03f59``.

The first synthesis of the top's own logic (tiles and SRAMs as black boxes)
gave 53,006 cells. The sign-off size check allows 1.5 times the planned
34,000, so 51,000, and the run failed it::

    fail cells: 52983 cells (at most 51000), buffers and ties aside; 34000 planned

Of the 53,006 cells, 7,471 were ``INVx1`` on the QN outputs of the 7,976
flops. The kit's flops have no Q output, and ABC kept an inverter on most
complemented inputs. Two changes went into ``flow/synth.tcl`` for the top
alone: each register stores its input inverted (``flow/lib/dff_polarity.v``),
which moves the inverter to the D side where ABC merges it into the driving
gate, and ABC maps for area, since the top's logic is shallow.

=========================== ======= ==========
synthesis                   cells   INV cells
=========================== ======= ==========
delay mapping               53,006  7,478
area mapping                49,432  7,800
inverted storage            51,387  6,036
both                        46,775  5,415
=========================== ======= ==========

The top is still 2.75 times the 17,000-cell estimate. The sequencer's twelve
window units (about 1,460 cells each), the write-back staging (768 bits) and
the 8-to-1 read selects (768 outputs) alone pass the estimate. The tile
keeps delay mapping, since its lanes set the clock.

The two rounds of timing fixes in the sequencer that followed added
registers: the count rose to 47,829 at ``b8382d1`` and 49,179 at
``d565171``, still under the 51,000 bar.
