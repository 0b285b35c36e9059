Rate switch on the RTL
======================

The requirements ask for a bench run that switches HI to LO to HI in
mid-pattern, loses no error record, and whose counts match the reference
model. The bench run ``rate_switch`` does this. This note records its result on
the RTL, from the sign-off ``bench`` check of ``d2d_bist`` on the bench of
``60e07de`` (run ``test=rate_switch``, Verilator, ``+period_ns=0.6667``).
The gate-level runs are in the last section.

All eight modules are looped by the partner die and run the mixed patterns
(PRBS7, PRBS15, PRBS23 and PRBS31 by lane), with the timestamp loaded above
2^32. Each module gets 40 single-bit errors, one every 41 receive words,
spread over its 16 lanes, so records are formed before, between and after
the switches. ``rate_lo`` goes to 1 and back to 0 while the generators and
checkers run, with no reset. LCLK pauses in each switch, and the bench
counts LCLK cycles over the pause from the changes of the transmit words.

Once every error is in, the run checks:

* each module's log, read back whole and matched record by record (lane,
  error map, pattern, order) against the model, with ``LOG_COUNT``,
  ``LOG_STATUS`` and ``LOG_DROPS`` of 0;
* each record's stamp against the specification's lag, widened by 3 cycles
  for records formed within a switch;
* the error count, flags and drop count of all 128 lanes, and both 48-bit
  counts of one lane per module at one receive edge (and of two more
  lanes before and between the switches);
* that the timestamp still counts LCLK cycles across both switches.

The run then goes on with a clear after traffic and both walking patterns,
which this requirement does not need.

.. list-table::
   :header-rows: 1

   * - item
     - bench before ``60e07de``
     - bench of ``60e07de``
   * - records formed before HI to LO, between, after LO to HI
     - not reported
     - 72, 96, 152
   * - records in the logs against records formed
     - matched, not reported
     - 320 of 320
   * - lanes whose error count, flags and drops are read
     - 10 of 128
     - 128 of 128
   * - checks, failures
     - not reported
     - 3,483, 0
   * - result
     - BENCH PASS
     - BENCH PASS, 16 us simulated in 6.4 s

From the run's log::

    BENCH run rate_switch, period 0.6667 ns
    BENCH NOTE HI to LO at LCLK cycle 2817, 72 records formed
    BENCH NOTE LO to HI at LCLK cycle 3320, 168 records formed
    BENCH NOTE 320 records in the logs against 320 formed, 0 failures so far
    BENCH 3483 checks, 0 failures
    BENCH PASS

The run does not compare the bit counts of the other 118 lanes, which
keep changing while the patterns run. Its PLL clocks are ideal, and RCLK
follows LCLK's rate at every moment, as if the partner die switched in the
same cycle.

Gate level
----------

The partition's sixth whole sign-off run (``runs/partition-signoff-6.rst``)
ran the same bench on the top's RTL with each partition as its synthesized
netlist and as its routed netlist, each from all ones and from three random
start states, in its ``gatesim`` check: 24 of 24 items passed, among them
all eight ``rate_switch`` runs. From the routed netlist, start state 1::

    BENCH run rate_switch, period 0.6667 ns
    BENCH NOTE HI to LO at LCLK cycle 2975, 72 records formed
    BENCH NOTE LO to HI at LCLK cycle 3485, 168 records formed
    BENCH NOTE 320 records in the logs against 320 formed, 0 failures so far
    BENCH 3483 checks, 0 failures
    BENCH PASS

The top's whole sign-off run on run 11's layouts (``runs/top-signoff-4.rst``)
simulated the top's own synthesized and routed netlists the same way, with
the partitions as netlists inside them: 24 of 24 ``gatesim`` items passed,
all eight ``rate_switch`` runs among them. From the routed top, start
state 2::

    BENCH run rate_switch, period 0.6667 ns
    BENCH NOTE HI to LO at LCLK cycle 2969, 72 records formed
    BENCH NOTE LO to HI at LCLK cycle 3480, 168 records formed
    BENCH NOTE 320 records in the logs against 320 formed, 0 failures so far
    BENCH 204283 checks, 0 failures
    BENCH PASS
