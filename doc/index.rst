leveret-epc
===========

leveret-epc is the edge placement corrector of one blanking-data channel, an
ASAP7 hard macro at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   pins
   design_review
