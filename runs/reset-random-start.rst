Resets from a random start state
================================

The third whole sign-off of the top failed one gate-level run (``reset_lrst``
from random start 3, a response word 55 ns into power-on with ``lrst_n``
alone), and the mutant flow stopped on ``reset_rx`` from random start 11.
Neither was seen in the bench check, which runs each reset test from one
random start. The four reset tests were run from many random starts on the
RTL (Verilator, ``+verilator+rand+reset+2``, seeds 1 to 600 or 1 to 200,
HI).

Two faults showed up.

* The SBCLK sides took their reset through a one-flop fan-out stage after
  the reset synchronizer. For the first two SBCLK edges of a power-on
  pulse that stage held its random state, and the sideband sent a word
  that no request had asked for (``response word ... without sop`` at
  1.3 ns, or ``response cut after 1 words`` at 55 ns when the bench had
  taken that word as the start of an answer). The SBCLK sides now take the
  synchronizer's output, which falls with the pin.
* The bench drove ``lrst_n`` and ``sbrst_n`` low from time 0. A simulated
  asynchronous reset acts on its falling edge, so a reset synchronizer
  that started at 1 stayed at 1, and the LCLK side ran from its random
  state without a reset (random start 35: ``lclk_rst_sync_n`` 1 through the
  whole pulse). A flip-flop is held by the level of its reset from power-on,
  so the bench now starts the reset pins high and lets them fall 1 ps in.

.. list-table::
   :header-rows: 1

   * - runs that fail
     - before
     - bench edge only
     - both changes
   * - ``reset_lrst``, 600 random starts
     - 55
     - 50
     - 0
   * - ``reset_sbrst``, ``reset_rx``, ``resets_all``, 200 each
     - not run
     - not run
     - 0

Of the 55, 41 were words at 1.3 ns, 10 an answer cut or misframed in the
first 75 ns, 3 register writes that read ``RX_UNAVAILABLE`` (296 to 470
ns) and 1 a transmit word off its pattern rule at 5.86 us. The bench edge
alone leaves the 50 that come from the fan-out stage. With both changes
the mutant flow's run of ``reset_rx`` from random start 11 passes on the
RTL as the mutant flow reads it, and sign-off's gate-level runs pass on the
routed top of run 10 (``signoff run --only gatesim``: 24 of 25 items, the
25th being the then pending row for this run).

The runs from many random starts were made by hand and are not part of
``make test``; the bench check keeps one random start for each reset test.
