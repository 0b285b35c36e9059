# Lockerbie-D2DBIST

Lockerbie-D2DBIST is the link BIST and bit-error-rate engine for one die-to-die port of a 2.5D compute chiplet. It
generates and checks test patterns on eight 16-lane modules, 2,048 bits per cycle each way, at 24 GT/s (LCLK 1.5 GHz)
or 16 GT/s (1.0 GHz), and changes rate without a reset. The host reaches it through in-band packets on a 32-bit
sideband stream. It is built in ASAP7 in two levels: `lane_partition`, hardened once and placed eight times, and the
top `d2d_bist` with the eight partitions and 24 SRAMs.

![lane partition, routed](doc/images/lane_partition.png)

![top, routed: the eight partitions along the south edge, the SRAM columns above them and the shared logic in the north band](doc/images/d2d_bist.png)

The specification is in `doc/` (reStructuredText): the plan with floorplan and clocking (`doc/plan.rst`), the ports,
registers and packets (`doc/interface.rst`), the port budgets (`doc/budgets.rst`), the design review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, with the table
of runs in `runs/runs.csv`.

## Status

The design is **not signed off**. The RTL is frozen at `af974ab` (`runs/rtl-freeze.rst`, with each level's measured
area and outline). Figures below come from the layouts that commit `ce622d4` builds, unless a row names another run:
a clean clone rebuilds both levels byte-identical (final DEF md5 `f53e67d5` and `f45855de`, GDS md5 `bd839e05` and
`fbd9210b`), and its `.ci/run` passes all five steps in about 45 minutes.

- `lane_partition` gives **SIGNOFF PASS** with the current bench and GDS (`runs/partition-signoff-5.rst`, 27 checks).
- `d2d_bist` gives **SIGNOFF OPEN** in its second whole sign-off run (`runs/top-signoff-2.rst`): 27 checks pass, and
  what fails is all on the pending list: setup at SS in HI on two timestamp bits into `u_module7` (-14.8 ps), hold in
  SHIFT on the `phy_rx` inputs (-38.2 ps at FF) and six sideband pointers, and the `phy_rx` input delays as the sdc
  check reads them (a `tool:` row). Every miss stands in `signoff/pending` with its figure and cause; the first run
  (`runs/top-signoff-1.rst`) also failed levels and record, from its checkout.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload` (ef12845) |
| bench | every run passes | 12 of 12 runs, on the RTL and (gatesim) on both netlists of each level | `top-signoff-1`, `partition-signoff-4` |
| coverage | sign-off's coverage check | top 98.2% lines, 95.6% branches; partition 100% and 97.1%; in `make test` and CI from RTL freeze | `top-signoff-1`, `partition-signoff-4` |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20; partition 29 of 30 and 15 of 20 | `top-signoff-1`, `partition-signoff-4` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS; setup +2.0 ps, hold +6.0 ps | `partition-signoff-4` |
| top setup, every mode and corner | slack at least 0 | -14.8 ps at SS in HI (`ts_gray[38]` into `u_module7`, 2 ends); +2.3 ps on the fifth routing | `top-signoff-1`, `runs/top-route-2.rst` |
| top hold, every mode and corner | slack at least 0 | met in HI and LO; SHIFT misses on `phy_rx` (-15.5 ps SS, -30.6 ps TT, -38.2 ps FF) and six sideband pointers (-3.3 ps FF) | `top-signoff-1` |
| LCLK insertion | at most 650 ps | 590.5 ps from `tclk_lo` (top, extracted); partition's own 266.2 ps | `make check-clocks` on the sixth routing |
| RCLK insertion | at most 380 ps | 255.2 ps from `rclk0` | `make check-clocks` |
| skew | 60 ps in a partition, 120 ps for LCLK | 54.8 ps (LCLK), 49.7 ps (RCLK) in the partition; 112.2 ps across the block | `make check-clocks` |
| SRAM clock against its registers | within 15 ps | +14.2 ps at SS, -14.6 ps at TT, -14.5 ps at FF, all at `u_log_sram6`, after the ECO stage (-23.4 ps before) | `make check-clocks`, `make check-sram-clocks` (`runs/top-eco-1.rst`) |
| utilization | partition 72%, top 66% (start) | 72% and 66% at the floorplan; 76.6% partition after routing | `runs/rtl-freeze.rst` |
| SLVT share | at most 28% | 6.6% partition, 14.3% top | `make check-cells` |
| static IR drop | 1% partition, 2% top | both pass sign-off's ir check; top 1.07% VDD, 1.16% VSS | `partition-signoff-4`, `top-signoff-1` |
| router DRC and sign-off drc | none | 0 router markers; sign-off's drc and lvs pass at both levels | `partition-signoff-4`, `top-signoff-1` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | 658.2 mW at TT in HI on the workload: the top's own 325.4 mW and eight partitions at 41.6 mW | `top-signoff-2`, `partition-signoff-5` |
| cells | about 36,000 per partition, 28,000 top | 43,045 synthesized per partition; 32,077 top cells at synthesis, 54,310 routed | `runs/rtl-freeze.rst`, `make check-cells` |
| flat timing across the levels | met at SS and FF in every mode | misses: register bus (-19.9 ps) and timestamp (-14.6 ps) into `u_module7` at SS in HI; `phy_rx` hold in SHIFT (-23.8 ps FF) | `make flat-timing` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met (+458.9 ps setup, +60.0 ps hold at FF) | `make check-switch` |
| scan shift through every chain | every chain shifts | 8 top chains and 4 per partition | `make scan-shift` |
| PHY ports against the pin clock | review case C5 | open: `phy_tx` settles 694 to 701 ps after the pin edge at SS | `make check-phy-pins` |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench, coverage and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make final       # clock trees, routing, the top's ECO stage, fill, extraction and GDS of both levels
    make eco         # the top's ECO stage alone; ECO_REPAIRS="setup hold" adds repairs on the routed top
    make views       # the partition's LEF and Liberty at SS, TT and FF
    make handoff     # each level's GDS, netlist, SPEF and SDC, and the partition's views, in build/handoff
    make check-flow check-floorplan equivalence check-clocks check-sram-clocks check-cells xcheck flat-timing \
         check-switch check-phy-pins scan-shift
    make signoff     # a clean rebuild to GDS, a whole sign-off run of each level, then every project check

`make test` is the test command. CI (`.ci/run`) runs it, then the flow at full size as far as it goes, the flow check, the
early sign-off of each placed level, equivalence and the floorplan check. The project's own checks are described in
`checks/README.rst`.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, KLayout, Verilator and the team's synthesis, layout,
simulation and equivalence tools on PATH. `tools/README.rst` names those four, their versions and which step each
runs; everything that names them stands in `tools/`.
