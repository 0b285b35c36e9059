Partition route, run 2: scan chains in a snake
==============================================

Global route of the partition at 84 x 123 um had stopped with 32,737 gcell
edges short, on demand that was almost all vertical. Grouping the placed
nets by height showed the cause: of the 4,158 nets taller than 40 um,
3,639 were scan links, and they carried 325,000 um of the 448,000 um of
vertical span. The stitching script sorted each root's flops by band and
then by position along the band, so the later sort won and the chain
visited the flops in order of x alone, running the full height of the
partition at nearly every link.

With the two sorts swapped the chain snakes through 5 um bands. The scan
links now span 36,900 um vertically, and the whole partition 120,700 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (``partition-grt-1``)
     - run 2
   * - vertical span of the placed nets
     - 448,000 um
     - 120,700 um
   * - of it scan links
     - 325,000 um
     - 36,900 um
   * - global route
     - stopped, 32,737 edges short
     - 1 track over on 1 edge, none short
   * - router DRC markers
     -
     - 0
   * - setup HI SS
     -
     - -11.1 ps, TNS -130 ps
   * - setup LO SS
     -
     - -101.9 ps, TNS -11,360 ps
   * - hold, worst corner
     -
     - +0.4 ps (SHIFT FF)

The run went from the clock tree to the GDS in 10.5 minutes on 8 threads
(tree 350 s, global route 134 s, detailed route 64 s, final 61 s). The
misses left are at the ports. In HI they are the transmit and receive
words and ``ctl_phase`` to ``phy_ctl_phase`` at the partition's 23% budget,
by up to 11 ps. In LO they are the ``win_counts`` outputs, whose crossing
bound of one HI period is checked against an output delay of 65% of the LO
period, which leaves 16.7 ps. That is a constraint fault, not a path to
repair. The figures are from the flow's own timer with estimated parasitics
after routing; no sign-off run has read this layout yet.
