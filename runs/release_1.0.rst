Release 1.0
===========

Version 1.0 is the commit tagged ``v1.0``. It is released from the best
routed database, the sixth build (``runs/sixth_pass.rst``), and it is not
signed off: the top's sign-off run does not pass.

What was built
--------------

Both levels were built from an empty build folder on one machine:

- ``epc_tile``: ``make tile-finish tile-views`` with the files of
  ``58b173c``, which the tile's stages still read unchanged at ``v1.0``.
- ``leveret_epc``: ``make top-finish top-views`` with the flow of
  ``4811c8c`` up to the second ECO, then ``make top-eco-vt`` and ``make
  top-finish top-views`` again with the flavour-swap stage of ``ff31a2c``.
  The top's stages read the same files at ``v1.0``.

Sign-off runs
-------------

========================================== =============================================
run                                        outcome
========================================== =============================================
``make tile-signoff`` with ``--record``    ``SIGNOFF PASS epc_tile: 27 passed``
``signoff run --release`` on the tile      ``SIGNOFF PASS epc_tile: 28 passed``
``signoff run --record`` on the top        ``SIGNOFF FAIL leveret_epc``: 24 passed;
                                           failed: routing, drc, lvs,
                                           electrical; open: slack
``signoff run --release`` on the top       not run: the top's whole run does not pass,
                                           so its release run could not pass either
========================================== =============================================

The top's items that do not pass, with their figures:

- ``slack``, open under its row in ``signoff/pending``: hold -5.9 ps at FF
  on ``u_bank3.write_data_q[46]`` SI, in ``func`` and ``shift``; setup is
  met at +29.8 ps.
- ``routing``, ``drc`` and ``lvs``: the flavour-swap stage saved its
  database after extracting it, which drops the detailed router's patches
  (``runs/sixth_pass.rst``). After the fix of ``ff31a2c`` the stage, the
  finish, the GDS and the views were built again, and the hand-off holds
  that second finish. On it, ``signoff run --only drc,lvs`` found ``lvs``
  clean (it failed only on the pending row written after the first run,
  now removed) and ``drc`` passes 3 of 3 items (the deck on 497 of the die's 2,482 windows); ``signoff run --only routing``
  passed 6 of 6 items.
- ``electrical``: no pin is over any limit; the item failed only because
  its pending row from the fifth build had nothing left to cover. The row
  is removed.
  ``signoff run --only electrical`` then passed 13 of 13 items.

Hand-off
--------

``make handoff`` gathered both levels' GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF at each corner and SDC for each mode into
``build/handoff/``, with a manifest of stage, commit and checksum for each
file. None of these files is committed.
``make check-handoff`` passed on the views of both finishes: 396 stream
arcs of 132 ports compared at SS, none more than 0.1 ps from the flat top.

The integration notes (``doc/integration.rst``) and the pin table
(``doc/pins.rst``) describe this build, except where a figure names an
earlier build.
