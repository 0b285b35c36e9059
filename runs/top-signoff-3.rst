Top sign-off, run 3: the PHY ports at the pins
==============================================

The third whole run of ``d2d_bist`` read the layouts of ``597a3a5`` (top
final DEF md5 ``f1d8169b``, GDS ``a294e978``; partition DEF ``a4f247c2``,
GDS ``9dd1b6b3``, signed off in ``partition-signoff-6``), built by ``make
final views`` from the committed files. It ran with ``--record`` and took
2 hours beside the project's checks.

::

    PASS lock, size, structure, design, equiv, rtl, bench (26 of 26),
         coverage, placement, grid, power, lvs, crossings, parasitics,
         electrical, corners, drc, ir, macros, exceptions, clocks,
         constrained, sdc (40 of 40), levels, goals (3 of 3)
    OPEN slack (62 of 63)
    FAIL gatesim (23 of 24), mutants (stopped before its first mutant)
    SIGNOFF FAIL d2d_bist: 26 passed; failed: mutants, gatesim; open: slack

``gatesim`` and ``mutants`` had finished before their pending rows were
written, which is why they count as failed here; ``signoff run --only
mutants`` on the same state reads the mutant item as open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (sixth routing of the first pass)
     - run 3
   * - setup, worst
     - -14.8 ps at SS in HI (``ts_gray[38]`` into ``u_module7``)
     - +3.4 ps, met in every mode and corner
   * - hold, worst
     - -38.2 ps at FF in SHIFT (``phy_rx``)
     - -15.8 ps at SS in SHIFT, four sideband pointers; met in HI and LO
   * - PHY ports against the pin clocks
     - timed from the mean register clock
     - met, in ``slack`` and in the ``sdc`` check's pin budgets
   * - die
     - 178,293 um2
     - 177,519 um2 (goal at most 178,300)
   * - static IR drop
     - 1.46% VDD, 1.52% VSS
     - 1.60% VDD, 1.66% VSS (limit 2%)
   * - power at TT in HI on the workload
     - 658.2 mW
     - 691.6 mW
   * - coverage, lines and branches
     - 98.2%, 95.6%
     - 100%, 98.8%

What fails:

* ``slack``, hold in SHIFT at SS: four sideband FIFO pointers into their
  synchronizers, -15.8 ps (``runs/top-phy-pins.rst`` gives the four
  attempts).
* ``gatesim``: ``reset_lrst`` from random start state 3 on the routed top's
  netlist reads a response word 55 ns into power-on with ``lrst_n`` alone,
  before any request ("response cut after 1 words"). The specification has
  ``lrst_n`` clear the SBCLK sides of both sideband FIFOs, with
  ``sb_out_valid`` at 0 until both sides have joined, so this is a miss of
  the design or of its netlist from that start state; its cause is not
  found. The RTL and the synthesized netlist pass the same run.
* ``mutants``: with no mutant on, ``reset_rx`` from random start state 11
  passes in the ``bench`` check but not on the RTL as the mutant flow reads
  it, where a read of ``TOP_STATUS`` in test mode gets no response. The
  same run passed on the RTL of ``85f230a``; without the register request
  stage it fails on a 4 ps LCLK phase at test-mode entry instead, which the
  bench now avoids by stopping the PLL clocks during the entry
  (``e154ff9`` and later). Its cause is not found, so no mutant score is
  taken at the top in this run.
