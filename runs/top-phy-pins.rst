Top: PHY ports at the pins, broadcast stages and SHIFT hold
===========================================================

These runs took the top from the sixth routing of the first full pass to a
layout timed at the PHY pins. Each is the top's flow at 8 threads on the
partition of the same commit, and each figure is the flow's own timer
unless a line names sign-off or flat timing.

Forwarded clock
---------------

TXCLKn is generated from each partition's ``lclk`` pin through the
partition's timing model. The model that the router writes has a
combinational arc from ``lclk`` to ``phy_txclk`` (about 240 ps at SS), so no
clock sense needs to be set.

* On the first routing with the new ports, sign-off's timing read
  ``phy_tx`` 3.2 ps short of hold at FF in LO, on 174 ends. The partition
  had padded every transmit bit by about 100 ps for hold, and its port
  buffers had been shrunk for area, because the flow, with both corners in
  one session, read the forwarded clock 50 ps behind its registers at FF
  where one corner alone gives about 10. The flow now leaves the forwarded
  clock's data ports and their port buffers as placed, and the clock tree
  stage aims the data 115 ps behind the forwarded edge at SS.
* On the partition alone sign-off then reads the transmit window with
  51.3 ps of setup at SS and 17.2 ps of hold at FF.

Before the tree one net drives every clock pin, and at the partitions'
``lclk`` pins its slew was 31 ns, far outside the model's tables, which read
3 ns of clock-to-output from it. Placement repair chased that (worst -2,830
ps, TNS -14 us). The flow now gives the block clock pins a tree's slew until
the tree is built.

Broadcast stages
----------------

The timestamp and the register requests take one register stage per
module. Flat timing on the first routing with them gives ``ts_gray`` into
``u_module7`` +264.1 ps at SS in HI and the register bus +30.3 ps, where
the sixth routing of the first pass missed by 14.6 and 19.9 ps.

SHIFT hold on the sideband pointers
-----------------------------------

The SHIFT balance put delay after the sideband's test mux until SBCLK's
registers met the mean of LCLK's column registers. The sideband FIFOs' own
LCLK registers sit early in that spread, and on the routed top SBCLK came
166 ps after them at SS: the pointers missed hold into SBCLK by up to
36.6 ps. Balanced to the FIFOs' LCLK registers, memories included, it was
still 170 ps. Balanced to the pointer registers and their synchronizers
alone, SBCLK comes 36 ps after them at SS and 34 ps before them at FF, and
the misses after the ECO's hold repair were -11.8 ps at SS and -0.3 ps at
FF. The pointers have only 20 to 30 ps of setup under their Gray bound in
HI, so the ECO now pads each short end with the slowest cell that its
setup slack carries.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - HI SS setup
     - SHIFT SS hold
     - SHIFT FF hold
   * - 3
     - first routing with the PHY ports at the pins
     - +0.8 ps
     - -29.6 ps
     - +8.4 ps
   * - 4
     - forwarded ports out of repair, balance to the FIFOs' LCLK registers
     - +9.5 ps
     - -36.6 ps
     - +7.0 ps
   * - 6
     - balance to the pointers, ECO hold repair
     - +0.7 ps
     - -11.8 ps
     - -0.3 ps
   * - 9
     - ECO pads the short ends; views and final timing from sign-off's
       extraction, ECO setup repair (layouts of ``597a3a5``)
     - +3.4 ps
     - -15.8 ps
     - +6.3 ps

Run 9's figures come from the flow's final timing, which since the merge
of the final timing extracts and times each mode and corner as sign-off
does. Its ECO padded six of the pointers' synchronizers with SLVT BUFx2
cells; the other four had 4 to 7 ps of setup left under their Gray bound
and kept misses of up to 19.9 ps on the router's extraction (-15.8 ps on
sign-off's). Flat timing on run 9 meets every group in every mode at SS
and FF, the PHY ports included, and ``make check-sram-clocks`` puts every
SRAM within 12.9 ps of its registers.

Four different attempts at the sideband pointers' SHIFT hold have missed.
The SBCLK test root's delay chain of LVT BUFx2 cells changes more between
SS and FF than the LCLK trunk does, so the two roots cannot meet at both
corners, and the pointers' Gray bound in HI leaves too little setup for a
pad. An SLVT chain after the sideband's test mux, or a wider Gray bound
where the capturing tree's skew allows it, is what is left to try.

Runs 10 and 11: the Gray bound and the trunk gap
------------------------------------------------

The half-period Gray bound (213.3 ps) was stricter than a Gray crossing
needs. A pointer steps at most once a launch cycle, so a bound below one
HI period less the launch and capture skews keeps one step in flight
(*Timing budgets*, section Crossing bounds). Run 10 took 426.7 ps, with the
reset change of ``bbb6800``, and was otherwise run 9's flow. Hold repair
then padded the pointers for SHIFT, and their setup in HI still meets
under the new bound (+8.8 ps at SS on the router's extraction).

Run 10 missed setup in HI elsewhere. The placement had moved, and the
register bus and the read-back words, which run from the registers at the
partitions' pins to the shared logic, missed by up to 82.6 ps. The
router's failing-path report put the time in buffers on wires that went
round the band above the partitions (``gather_rdata_q[31]``: 94.8 um apart,
347.7 um of wire; ``buffer_q[81]``: 208.1 um apart, 528.5 um of wire), and
global routing named that band the die's tightest area (110% at
(394.4, 127.7) um). Routed-timing repair on run 10's database gained 28 ps
and was not kept. Run 11 doubled the gap between the partitions and the
SRAM band to 8.64 um. The die keeps its size and the north band is 4.3 um
lower. The tightest area is then 101%, and the final timing meets every
mode at both corners.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - HI SS setup
     - HI FF hold
     - SHIFT SS hold
     - SHIFT FF hold
   * - 9
     - layouts of ``597a3a5``
     - +3.4 ps
     - +9.0 ps
     - -15.8 ps
     - +6.3 ps
   * - 10
     - Gray bound 426.7 ps, SBCLK reset without fan-out
     - -82.6 ps
     - +1.8 ps
     - +20.2 ps
     - +1.8 ps
   * - 11
     - trunk gap 4.32 to 8.64 um
     - +8.1 ps
     - +9.6 ps
     - +21.1 ps
     - +9.6 ps

These figures are the flow's final timing, which extracts and times each
mode and corner as sign-off does. In LO at SS, run 11 has +22.5 ps of
setup and +30.5 ps of hold. The SHIFT balance was the same in both runs
(21 delay buffers, SBCLK's crossing registers +49.9 ps from LCLK's at SS
and -23.3 ps at FF on placement estimates).
