Release 1.1
===========

Version 1.1 is the commit tagged ``v1.1``. It is signed off: both levels
pass ``signoff run --release`` on the databases of the seventh pass
(``runs/seventh_pass.rst``), with ``signoff/pending`` empty.

What was built
--------------

- ``epc_tile``: ``make tile-finish tile-views`` with the files of
  ``58b173c``, from an empty build folder (the sixth build,
  ``runs/sixth_pass.rst``). The tile's stages read the same files at
  ``v1.1``.
- ``leveret_epc``: the sixth build up to its second ECO (``make top-finish
  top-views`` with the flow of ``4811c8c``, from an empty build folder),
  then ``make top-eco-hold`` and ``make top-finish top-views`` with the
  hold ECO of ``2557d79``. The top's stages read the same files at
  ``v1.1``.

The levels were built stage by stage over two sessions. No ``make
signoff`` run from an empty build folder made these databases.

Sign-off runs
-------------

============================================== =============================================
run                                            outcome
============================================== =============================================
``make signoff SIGNOFF_RECORD=--record``,      ``SIGNOFF PASS epc_tile: 27 passed``
tile step
``make signoff SIGNOFF_RECORD=--record``,      ``SIGNOFF FAIL leveret_epc``: 28 passed;
top step                                       failed: slack, only on the pending row
                                               of the sixth build's miss, which had
                                               nothing left to cover
``signoff run --release`` on the top, the row  ``SIGNOFF PASS leveret_epc: 30 passed``
removed
``signoff run --release`` on the tile          ``SIGNOFF PASS epc_tile: 28 passed``
============================================== =============================================

The figures of the ``make signoff`` run are in ``runs/signoff.csv``: at the
top, setup +29.8 ps and hold +9.1 ps, power 326.1 mW, standard-cell area
8,655.8 um2, IR drop 1.62%. The project's own checks in the same run all
passed (``runs/seventh_pass.rst``).

Hand-off
--------

``make handoff`` (a step of the same ``make signoff`` run) gathered both
levels' GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each
corner and SDC for each mode into ``build/handoff/``, with a manifest of
stage, commit and checksum for each file. None of these files is
committed. The manifest names ``58b173c`` for the tile and ``v1.0-dirty``
for the top; the top's finish ran on the files that ``2557d79`` then
committed unchanged. ``make check-handoff`` passed: 396 stream arcs of 132
ports compared at SS, none more than 0.1 ps from the flat top. ``make
handoff-latency`` and ``make pin-table`` ran on the same views.

The integration notes (``doc/integration.rst``) and the pin table
(``doc/pins.rst``) describe this release, except where a figure names an
earlier build.

Known weaknesses
----------------

- Flat hold at FF in ``func`` is +0.1 ps, inside ``u_tile0`` and
  ``u_tile6``; the tile alone reads +2.9 ps.
- The release databases were not made by one ``make signoff`` run from an
  empty build folder; on this machine such a run takes about 7 hours.
- The SRAM has a typical timing view only, so paths through it are
  estimates at SS and FF (sign-off's own note).
