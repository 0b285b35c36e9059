# Lockerbie-D2DBIST

Lockerbie-D2DBIST is the link BIST and bit-error-rate engine for one die-to-die port of a 2.5D compute chiplet. It
generates and checks test patterns on eight 16-lane modules, 2,048 bits per cycle each way, at 24 GT/s (LCLK 1.5 GHz)
or 16 GT/s (1.0 GHz), and changes rate without a reset. The host reaches it through in-band packets on a 32-bit
sideband stream. It is built in ASAP7 in two levels: `lane_partition`, hardened once and placed eight times, and the
top `d2d_bist` with the eight partitions and 24 SRAMs.

![lane partition, routed](doc/images/lane_partition.png)

The specification is in `doc/` (reStructuredText): the plan with floorplan and clocking (`doc/plan.rst`), the ports,
registers and packets (`doc/interface.rst`), the port budgets (`doc/budgets.rst`), the design review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, with the table
of runs in `runs/runs.csv`.

## Status

The design is **not signed off**. The partition `lane_partition` gives **SIGNOFF PASS** in its third whole sign-off run
(`runs/partition-signoff-3.rst`, layout of 13:52, bench of 459953b): 26 checks pass in HI, LO and SHIFT. The top has
been routed with no router DRC marker but has had no whole sign-off run; its routed layout misses setup in HI on the
`phy_rx` inputs and hold in SHIFT. Every open item stands in `signoff/pending` with its figure and cause.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload` (17e79d9) |
| bench | every run passes | 12 of 12 runs; coverage 98.2% lines, 95.4% branches | sign-off `bench`, `coverage` (17e79d9) |
| mutants | 85% of 30, 70% of 20 in control | top draw 29 of 30, 20 of 20; partition draw 29 of 30, 16 of 20 | `make test` (a576056); `partition-signoff-3` (459953b) |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks; setup +2.0 ps, hold +6.0 ps | `partition-signoff-3` |
| top setup HI at SS | slack at least 0 | -67.4 ps on `phy_rx` (sign-off's timing, `--only`; slack 59 of 63 items, electrical passes) | `runs/top-route.rst` (4328af3) |
| top hold SHIFT | slack at least 0 | -16.3 ps (sign-off's timing, `--only`) | `runs/top-route.rst` (4328af3) |
| LCLK insertion | at most 650 ps | 590.2 ps (top, extracted); partition's own 272.8 ps | `runs/top-route.rst`, `partition-cts-3` |
| RCLK insertion | at most 380 ps | 255.2 ps | `runs/top-route.rst` |
| skew | 60 ps in a partition, 120 ps for LCLK | 58.0 ps (LCLK), 49.5 ps (RCLK); 113.0 ps across the block | `partition-cts-3`, `runs/top-route.rst` |
| SRAM clock against its registers | within 15 ps | +14.2 ps | `runs/top-route.rst` |
| partition port registers against the top's LCLK mean | within 15 ps | +11.8 ps at FF | `runs/top-route.rst` |
| utilization | partition 72%, top 66% (start) | 72% and 66.5% at the floorplan; 76.6% partition after routing | `partition-signoff-3`, `top-place-rtlfix` |
| SLVT share | at most 28% | 6.7% partition, 6.7% top | `make check-cells` |
| static IR drop | 1% partition, 2% top | partition within 1%; top not judged | `partition-signoff-3` |
| router DRC | none | 0 at both levels | `partition-route-2`, `runs/top-route.rst` |
| cells | about 36,000 per partition, 28,000 top | 43,045 synthesized per partition, 31,442 top | `partition-signoff-3`, `runs/sizing.rst` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met (+28.6 ps setup at SS) on the first top tree | `make check-switch` (checks/README.rst) |
| PHY ports against the pin clock | review case C5 | open: `phy_tx` settles 617 to 767 ps after the pin edge at SS | `make check-phy-pins` |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make final       # clock trees, routing, fill, extraction and GDS of both levels
    make views       # the partition's LEF and Liberty at SS, TT and FF
    make check-flow check-floorplan equivalence check-clocks check-cells xcheck flat-timing check-switch \
         check-phy-pins scan-shift
    make signoff     # a clean rebuild to GDS, a whole sign-off run of each level, then every project check

`make test` is the test command. CI (`.ci/run`) runs it, then the flow at full size as far as it goes, the flow check, the
early sign-off of each placed level, equivalence and the floorplan check. The project's own checks are described in
`checks/README.rst`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the team's synthesis, layout,
simulation and equivalence tools on PATH. `tools/README.rst` names those four, their versions and which step each
runs; everything that names them stands in `tools/`.
