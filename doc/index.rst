Lockerbie-D2DBIST
=================

Lockerbie-D2DBIST is the BIST and bit-error-rate engine for one die-to-die
port of the chiplet, built in ASAP7. The partition is routed to GDS and the
top is placed with its clock tree. The design is not signed off, and the
design review table gives the state of each finding.

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   design_review
   integration
