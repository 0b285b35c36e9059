Top sign-off, run 1: SIGNOFF FAIL
=================================

The first whole sign-off run of ``d2d_bist`` read the top's sixth routing
(final DEF md5 ``f45855de``) with the partition's views and GDS, from a
checkout of ``e28c69c``. It took 2 h 13 min with ``-j 4`` on a shared
machine; drc alone ended at 88 minutes, and the clock, sdc and exception
checks, which run last, at 129 minutes. An earlier whole run, of the
fourth routing, was stopped after its drc check (66 minutes, pass): its
gatesim failures (with power and ir, which take gatesim's activity) led to
the bench change of ``ef12845``, and its crossings failures to the chain
ends of the sixth routing (``runs/top-route-2.rst``).

::

    PASS lock, size, structure (7 of 7), design, equiv, rtl, coverage,
         bench (26 of 26), gatesim (24 of 24), lvs, grid, power (13 of 13),
         placement, mutants (2 of 2), ir, parasitics, electrical (19 of 19),
         corners (14 of 14), drc, crossings (14 of 14), clocks (21 of 21),
         exceptions, constrained (26 of 26), macros (15 of 15), routing,
         goals (2 of 2)
    FAIL slack (59 of 63), sdc (38 of 40), levels
    ERROR record: runs/signoff.csv has no row for d2d_bist
    SIGNOFF FAIL d2d_bist (not signed off): 26 passed; failed: slack, sdc,
         levels, record

Misses and their causes
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``slack:setup/HI/SS``
     - -14.8 ps at 2 ends, ``ts_gray[38]`` into ``u_module7``
     - the wire from the timestamp counter to the east end; the partition's
       view reads the path about 20 ps better than flat timing, so the
       flow's repair saw it met. An ECO on the routed layout would take it;
       none is written yet.
   * - ``slack:hold/SHIFT/SS``, ``TT``, ``FF``
     - -15.5, -30.6 and -38.2 ps on the ``phy_rx`` inputs (368, 2,048 and
       2,054 ends); at FF also six sideband pointers into their
       synchronizers, -3.3 ps at most
     - the receive registers take SHCLK through the partition's receive
       select about 40 ps after the top's mean; the port nets are kept as
       placed so that HI meets setup (``runs/top-route-2.rst``)
   * - ``sdc:input_delay/HI`` and ``/LO``
     - ``phy_rx`` delays read as written, [224, 624] ps in HI
     - the constraints refer ``phy_rx`` to the partitions' receive
       registers, which the sign-off helper cannot see inside a partition
       (design review R3); a ``tool:`` row, with flat timing in its place
   * - ``levels``
     - ``lane_partition``: no run of its own judged this GDS
     - this run's checkout held no partition run; the partition's run of
       the same day had judged a GDS whose bytes differed in its dates only.
       The GDS is now written without timestamps.
   * - ``record``
     - no row for ``d2d_bist`` in ``runs/signoff.csv``
     - the top's figures had never been recorded

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst
     - -14.8 ps (SS, HI); LO meets at every corner
   * - hold slack, worst
     - -38.2 ps (FF, SHIFT); HI and LO meet at every corner
   * - timed ends, exceptions
     - 91,811 ends, 26 exceptions over 17,534 ends
   * - cells at synthesis, cell area after routing
     - 32,077 cells, 7,635 um2 of standard cells
   * - die and core
     - 178,290 um2 and 176,480 um2
   * - power, workload at TT in HI
     - 325.4 mW
   * - static IR drop
     - 1.07% on VDD (at ``u_log_sram7``), 1.16% on VSS, against 2%
   * - port register skew
     - 9.1 ps LCLK at SS (limit 33.3 ps), clock-pin slew 31.1 ps at TT
   * - mutants, top draw
     - 29 of 30 (1 proved equivalent), control logic 20 of 20
   * - coverage
     - 98.2% of 1,019 lines, 95.6% of 505 branches
   * - bench
     - 2,048 generated and 2,048 compared bits per cycle; workload from
       1,632 to 12,176 ns

A second whole run of the same layout, with the partition's run beside it
and ``--record``, was started at ``df26c9d``; its result is not in this
record.
