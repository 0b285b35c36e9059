Lockerbie-D2DBIST
=================

Lockerbie-D2DBIST is the BIST and bit-error-rate engine for one die-to-die
port of the chiplet, built in ASAP7.

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   design_review
   integration
