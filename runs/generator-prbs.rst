Generator PRBS seed: layouts of both levels
===========================================

A change of ``PATTERN`` from a longer PRBS to a shorter one while enabled
could leave a lane sending 0 for good. ``lane_generator`` takes a shorter
polynomial's state from the newest ``n`` bits of one 31-bit history, and a
longer PRBS leaves those bits all zero about once in ``2^n`` words. The
generator now makes the word from the seed when the newest ``n`` bits are
all zero for the selected polynomial (``b9008d7``). This record covers the
test and what the change did to the layouts.

Bench
-----

The new test ``prbs_shorter`` runs with ``latency,saturation`` (twelve runs
still). Module 0 changes lanes from PRBS31 and PRBS23 to PRBS7 while
enabled. Each change is aimed from the kept transmit stream at a word after
which the newest 7 history bits are zero. A write lands 15 to 17 words after
it is posted, with the phase of SBCLK, so about half the changes land on a
dead history. The test needs six, and holds the first eight PRBS7 words of
every change to the rule.

On the generator of ``3aed58b`` (bench built by hand)::

    BENCH NOTE prbs_shorter: 6 changes to PRBS7 on a dead history, 6 on a live one
    BENCH FAIL [691642] module 0 lane 9: word 0 after PRBS23 to PRBS7 is 0000, the rule gives 2470
    BENCH 16172 checks, 6 failures

The same at LO (period 1.0 ns), 6 failures. On the repaired RTL every run
passes at HI and LO, and ``make test`` passed: bench 26 of 26 at the top and
16 of 16 at the partition, coverage and mutants as before (partition
control survivors 91 and 99). Sign-off now reports the twelve runs at 58 s
(top) and 56 s (partition) against its 40 s guideline.

A first version changed every lane of four modules at random times, 1,280
changes in all, and caught no stuck lane on the old RTL. The lanes of one
parity run the same stream, and one write takes 14 LCLK cycles, so the
changes sampled few distinct points of it.

Layouts
-------

All runs used ``make final views THREADS=8``. Final timing is the flow's
own extracted timing, one session for each mode and corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition, worst setup and hold
     - top, worst setup and hold
   * - ``prbs-seed-1``
     - repaired generator (``b9008d7``)
     - -80.8 ps (TNS -4,137.7 ps), +5.7 ps
     - not judged
   * - ``prbs-seed-2``
     - receive inputs untimed in synthesis (``a2dbc8d``, ``0c768ca``)
     - +8.8 ps, +2.8 ps, but 84.00 x 129.60 um
     - +13.3 ps, +10.0 ps, 716.208 x 258.66 um
   * - ``prbs-seed-3``
     - partition height held to its die area goal
     - +11.5 ps, +6.2 ps, 84.00 x 128.52 um
     - -2.8 ps (``phy_tx_m4[26]``), +9.4 ps
   * - ``prbs-seed-4``
     - LVT inverters ahead of the partition's slow ``phy_tx`` buffers
       (design and flow files of ``ac63bcd``)
     - +11.5 ps, +6.2 ps (HI, LO and SHIFT at FF)
     - +5.9 ps (``phy_tx_m4[26]``, HI at SS), +9.4 ps (HI and LO at FF)

Count paths (``prbs-seed-1``). Synthesis put the error counters of checkers
2 and 12 in a longer form (23 cells from ``error_weight`` to
``error_count[47]`` against 19 in ``repairs-5``), and the clock tree
stage's repair left them at -105 ps, since it does not take a miss over 4%
of the period further. Synthesis had taken the clock as out of reach by 159
ps on the receive inputs, whose delay lines only the receive clock's
insertion meets, and then lets other paths of the clock miss by as much.
With ``phy_rx`` untimed in synthesis alone its estimate missed by 20 ps (a
forwarded clock port), the counters estimated +1.0 ps, and the partition
met timing after layout. Layout and sign-off time ``phy_rx`` as before.

Outline (``prbs-seed-2``). The untimed synthesis built 6,810 um² of cells,
against 6,743 um² in ``repairs-5`` (the old generator under the same
synthesis gives 6,783 um², so the repair costs about 27 um²). The
floorplan counted 7,611.5 um² after the scan swap, which at 72% needs one
more row pair. The die became 84.00 x 129.60 um, 10,886 um², and the
partition's sign-off run (``prbs-seed-2-record``) failed ``goals`` alone::

    FAIL  goals        0 of 1 items passed (die_area_um2 10886, at most 10800)
    SIGNOFF FAIL lane_partition (not signed off): 26 passed; failed: goals

A top run on the same layouts was stopped after its first checks, since the
top's die (716.208 x 258.66 um, 185,254 um²) was over its goal too. The
floorplan now stops at the last row pair within the die area goal. The
partition keeps 84.00 x 128.52 um and starts at 72.48% of its core, above
the 72% target. This is listed in ``signoff/pending``.

PHY outputs (``prbs-seed-3``). The top missed by 2.7 ps on
``phy_tx_m4[26]`` and met the other seven modules' bit 26 by 2.7 ps::

    320.8 ^ u_module4/lclk (lane_partition)
    746.6 ^ u_module4/phy_tx[26] (lane_partition)
    785.9 ^ phy_tx_m4[26] (out)     data required 783.1     slack -2.7

At the partition the same bit met its budget by 18.4 ps, through a hold
buffer and an RVT ``INVx1`` (88 ps slew) that also drives the loopback mux.
The router's timer at the top did not report the path, so the top's ECO
left it. The three slowest ``phy_tx`` bits at the partition (24, 26, 79)
all had such inverters. The partition's ECO stage now swaps each of the 20
RVT inverters in front of a ``phy_tx`` output buffer for its LVT twin.

On ``prbs-seed-4`` the partition met ``phy_tx[26]`` by 27.3 ps (18.4 ps
before), and the top's worst path is the same bit of module 4 at +5.9 ps.
Both final DEF, as both levels' sign-off runs read them: partition md5
``cf3ae374`` (sha256 ``c6139d1f``), top md5 ``abe57835`` (sha256
``6b5bf61f``).

Checks on ``prbs-seed-4``
-------------------------

Partition, whole sign-off run with ``--record`` (``prbs-seed-4-record``,
``signoff run signoff/lane_partition.toml --record -j 6``, 50 min beside
the top's run)::

    PASS slack 63 of 63, electrical 19 of 19, corners 14 of 14,
         clocks 27 of 27, sdc 30 of 30, constrained 26 of 26, exceptions,
         crossings 16 of 16, equiv, rtl, lvs, drc, routing, placement, grid,
         parasitics, bench 16 of 16, gatesim 24 of 24, coverage, mutants,
         power, ir, goals, design, size, structure, lock
    N/A  record  18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults, record

Top, whole sign-off run with ``--record`` (``prbs-seed-4-top``,
``signoff run signoff/d2d_bist.toml --record -j 8``, 2 h 33 min), started
while the partition's run was still going::

    PASS size, structure, design, rtl, equiv, placement, grid, macros,
         parasitics, electrical 19 of 19, corners 14 of 14, slack 63 of 63,
         lvs 7 of 7, ir, drc 3 of 3, exceptions, clocks 21 of 21,
         constrained 26 of 26, sdc 40 of 40, routing, goals, lock
    PASS bench 26 of 26, gatesim 24 of 24, coverage, mutants 2 of 2,
         power 13 of 13, crossings 14 of 14
    FAIL levels 0 of 1: lane_partition, no run of its own has judged this GDS
    SIGNOFF FAIL d2d_bist (not signed off): 28 passed; failed: levels

The partition's run was not finished when the top's began, so the top found
no passing run of that GDS. It then also counted no current of the
partitions: ``power`` gave 327.3 mW and ``ir`` 1.07%, against 691.4 mW and
1.60% on ``repairs-5``. Those two figures are not the block's, and the
run's rows were not kept in ``runs/signoff.csv``. ``signoff run
signoff/d2d_bist.toml --only levels`` after the partition's run passed::

    PASS  levels       1 of 1 items passed, 40 s

Top, second whole sign-off run with ``--record``
(``prbs-seed-4-top-record``, ``signoff run signoff/d2d_bist.toml --record
-j 12``, 2 h 15 min), started once the partition's run had passed::

    PASS lock, size, structure, design, equiv, bench 26 of 26, rtl,
         coverage, gatesim 24 of 24, placement, crossings 14 of 14,
         mutants 2 of 2, lvs 7 of 7, grid 7 of 7, drc 3 of 3,
         power 13 of 13, macros 15 of 15, parasitics, electrical 19 of 19,
         slack 63 of 63, corners 14 of 14, ir, clocks 21 of 21,
         exceptions, constrained 26 of 26, sdc 40 of 40, routing, levels,
         goals
    N/A  record  18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_bist: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

Its ``power`` counts each partition at the 46.03 mW of its own run: 695.6
mW at TT in HI on the workload. ``ir`` gives 1.55% on VDD and 1.61% on VSS
(11.3 mV, in module 2) within the 2% limit. Setup is +5.9 ps
(``phy_tx_m4[26]``, HI at SS) and hold +9.4 ps, as in the first run; drc
ran 258 rules on 375 of the die's 1,872 windows. The top is signed off on
``prbs-seed-4``, and its figures are in ``runs/signoff.csv``. On this
run's extraction ``make check-flow flat-timing PENDING_STRICT=1`` passed
again (166 items), with the figures given below for the first run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``repairs-5``
     - ``prbs-seed-4``
   * - partition setup, worst of every mode and corner
     - +3.6 ps
     - +11.5 ps (HI at SS)
   * - partition hold
     - +4.8 ps
     - +6.2 ps (FF)
   * - partition cells synthesized, placed
     - 46,052, 51,676
     - 47,089, 52,025
   * - partition start, after routing
     - 71.84%, 76.9%
     - 72.48% (pending), 77.1%
   * - partition static IR drop, VDD and VSS
     - 0.59%, 0.55%
     - 0.54%, 0.55%
   * - partition power at TT in HI on the workload
     - 45.5 mW
     - 46.0 mW
   * - partition coverage, lines and branches
     - 100%, 98.1%
     - 100%, 98.1%
   * - partition mutants, all and control
     - 100%, 90% (survivors 91 and 99)
     - 100%, 90% (survivors 91 and 99)
   * - top setup, worst of every mode and corner
     - +18.3 ps
     - +5.9 ps (HI at SS, ``phy_tx_m4[26]``)
   * - top hold
     - +8.8 ps
     - +9.4 ps (HI and LO at FF)
   * - top coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0% (513 of 518)
   * - top mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top wire capacitance
     - 91.60 pF
     - 90.20 pF
   * - top static IR drop, VDD and VSS
     - 1.53%, 1.60%
     - 1.55%, 1.61% (``prbs-seed-4-top-record``)
   * - block power at TT in HI on the workload
     - 691.4 mW
     - 695.6 mW (``prbs-seed-4-top-record``)

Project checks, each with ``PENDING_STRICT=1``: ``check-floorplan``
failed on ``lane_partition.floorplan.start`` alone (72.48%, held to 71.5
to 72%), which ``signoff/pending`` now lists. ``equivalence``, ``xcheck``,
``check-clocks``, ``check-sram-clocks``, ``check-cells``, ``check-switch``,
``scan-shift`` and ``check-views`` passed. ``check-views`` built the
hand-off timing models of both levels in HI, LO and SHIFT at SS, TT and FF
and passed all 18 model checks (partition within 0.62 ps, top within 3.62
ps).
After the sign-off runs, ``check-flow`` and ``flat-timing`` passed with
``PENDING_STRICT=1`` on sign-off's extraction of both levels. Flat timing
across the levels gives ``phy_tx`` at the pins +22.7 ps setup (HI at SS,
``phy_tx_m4[26]``) and +20.3 ps hold at FF, and ``phy_rx`` +28.8 ps setup
(LO at SS) and +13.1 ps hold at FF. The top's sign-off, which times the
partition by its Liberty model, finds the same ``phy_tx_m4[26]`` path 16.8
ps shorter of slack than flat timing does.

``make handoff`` then wrote the other hand-off files (68 in all, with the
manifest), and ``make check-views-cases`` saw both bad inputs fail as they
must: the partition's FF model read at SS (1,196 of 1,214 input paths
beyond 5 ps) and the top's HI model read in LO (16,889 paths on one side
only). Not run on these layouts: ``make signoff`` as one command, a clean
rebuild, ``make clock-insertion``, and the release bars (``--release``).

RX_RESET bound
--------------

The bound of 49 LCLK cycles in *Interface*, section Resets, rests on 12
two-flop crossings, each taken one cycle longer than in the 37 cycles that a
scratch bench run saw from the edge of the answer to ``RX_ACTIVE`` and the
internal apply, with RCLK at phases 0.04, 0.19 and 0.39 of the period, in
HI and in LO, over six rounds (``46fc56f``; the run was not kept).
