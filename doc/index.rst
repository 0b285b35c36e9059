Lockerbie-D2DBIST
=================

Lockerbie-D2DBIST is the BIST and bit-error-rate engine for one die-to-die
port of the chiplet, built in ASAP7. Both levels are routed to GDS and
signed off (*Design plan*, section Status), and the design review table
gives the state of each finding.

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   design_review
   integration
