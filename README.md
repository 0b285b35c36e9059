# Lockerbie-D2DBIST

Lockerbie-D2DBIST is the link BIST and bit-error-rate engine for one die-to-die port of a 2.5D compute chiplet. It
generates and checks test patterns on eight 16-lane modules, 2,048 bits per cycle each way, at 24 GT/s (LCLK 1.5 GHz)
or 16 GT/s (1.0 GHz), and changes rate without a reset. The host reaches it through in-band packets on a 32-bit
sideband stream. It is built in ASAP7 in two levels: `lane_partition`, hardened once and placed eight times, and the
top `d2d_bist` with the eight partitions and 24 SRAMs.

![top, routed: the eight partitions along the south edge, the SRAM columns above them and the shared logic in the north band](doc/images/d2d_bist.png)

The specification is in `doc/` (reStructuredText): the plan with floorplan and clocking (`doc/plan.rst`), the ports,
registers and packets (`doc/interface.rst`), the port budgets (`doc/budgets.rst`), the design review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, with the table
of runs in `runs/runs.csv`.

## Status

Version 1.0 is released (`RELEASE.rst`). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
`73d98e3` rebuilt both levels from the committed files, wrote the hand-off, gave **SIGNOFF PASS** with the release bars
for `lane_partition` (28 checks) and `d2d_bist` (30 checks) in HI, LO and SHIFT, and passed every project check but
the two pending rows below (`runs/release-1.0.rst`). The layouts it built equal run 11 of `runs/top-phy-pins.rst` byte
for byte (top final DEF md5 `2052412f`, GDS `02be8bef`; partition DEF `a4f247c2`, GDS `9dd1b6b3`), and the figures
below are from that run unless a row names another. The RTL freeze is `af974ab` (`runs/rtl-freeze.rst`); the PHY ports,
the receive delay cells, the broadcast stages and the SBCLK reset without a fan-out stage came after it. Later commits
change only documents, run records and the generator of the integration notes' clock table.

Open, and listed in `signoff/pending`: the partition's utilization and density after routing, 80.9% against the 78%
that the project's floorplan check holds them to, from the 3,328 receive delay cells that came after the outline was
frozen (a larger core would break the die's goal). Also open: SRAM timing and power are estimates (typical-only views,
no layout), the timing models cover HI only, two control mutants of the partition survive, and the margins are small
(setup +8.1 ps, LCLK skew 117.8 of 120 ps).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload`, `release-1.0` |
| bench | every run passes | 26 of 26 runs at the top, 16 of 16 at the partition | `release-1.0` |
| gate level | every run passes on both netlists | partition 24 of 24; top 24 of 24 | `release-1.0` |
| rate switch HI to LO to HI | no record lost, counts as the model | 320 of 320 records, every lane's counts match, on the RTL and on the netlists of both levels | `runs/rate-switch.rst` |
| coverage | sign-off's coverage check | partition 100% lines, 98.0% branches; top 100% and 98.8% | `release-1.0` |
| mutants | 85% of 30, 70% of 20 in control | partition 100% and 90% (control survivors 90 and 113); top 100% and 100% | `release-1.0`, `doc/design_review.rst` |
| setup, every mode and corner | slack at least 0 | partition +8.2 ps; top +8.1 ps | `release-1.0` |
| hold, every mode and corner | slack at least 0 | partition +7.4 ps; top +9.6 ps (+21.1 ps in SHIFT at SS) | `release-1.0` |
| PHY ports at the pins (review C5) | `phy_tx` 35%, `phy_ctl` 50%, `phy_rx` 40% of the period, against the pin clocks | met: `phy_tx` +39.2 ps setup at SS, +20.0 ps hold at FF; `phy_rx` +11.0 ps setup (LO at SS; +11.6 ps in HI) and +17.7 ps hold at FF | `make flat-timing`, `release-1.0` |
| flat timing across the levels | met at SS and FF in every mode | met in every group, mode and corner | `make flat-timing`, `release-1.0` |
| LCLK insertion | at most 650 ps | 591.6 ps from `tclk_hi`, 590.1 ps from `tclk_lo` (top); the partition's own 247.2 ps | `make check-clocks`, `release-1.0` |
| RCLK insertion | at most 380 ps | 254.0 ps from `rclk3` | `make check-clocks`, `release-1.0` |
| skew | 60 ps in a partition, 120 ps for LCLK | 46.3 ps (LCLK), 49.2 ps (RCLK) in the partition; 117.8 ps (HI) and 118.0 ps (LO) across the block | `make check-clocks`, `release-1.0` |
| SRAM clock against its registers | within 15 ps | at most 10.9 ps at SS, 12.3 ps at TT, 13.9 ps at FF | `make check-sram-clocks`, `release-1.0` |
| outline | partition at most 10,350 um2, top at most 178,300 um2 | partition 10,251 um2 (84.00 x 122.04 um); top 177,519 um2 (716.208 x 247.86 um) | sign-off `goals`, `release-1.0` |
| utilization | partition 72%, top 66% at the start | 72% and 66% at the floorplan; after routing partition 80.9% (pending), top 67.3% | `make check-floorplan`, `release-1.0` |
| SLVT share | at most 28% | 17.5% partition, 12.5% top | `make check-cells`, `release-1.0` |
| static IR drop | 1% partition, 2% top | partition 0.54% VDD, 0.55% VSS; top 1.60% VDD, 1.66% VSS | `release-1.0` |
| router DRC, sign-off drc and lvs | none | 0 router markers; drc and lvs pass at both levels | `release-1.0` |
| cells | about 36,000 per partition, 28,000 top | 45,450 synthesized per partition (3,328 of them receive delay cells); 55,331 top cells after routing | `release-1.0`, `make check-cells` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | 692.1 mW at TT in HI on the workload, eight partitions at 45.5 mW included | `release-1.0` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met: setup +465.9 ps, hold +54.7 ps at FF; sign-off's `slack` has no gating item of its own | `make check-switch`, `release-1.0` |
| scan shift through every chain | every chain shifts | 40 chains (8 top, 32 through the partitions) | `make scan-shift`, `release-1.0` |
| hand-off views | each level's views, checked against its netlist | partition models within 0.38 ps; top within 3.14 ps, every port path on both sides | `runs/handoff-3.rst`, `release-1.0` |
| flow timer against sign-off | within a few ps | equal at both levels on the same layout (setup +8.2 and +8.1 ps, hold +7.4 and +9.6 ps in both), since the final report extracts and times as sign-off does | `runs/timer-compare.rst`, `release-1.0` |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench, coverage and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make final       # clock trees, routing, the top's ECO stage, fill, extraction and GDS of both levels
    make eco         # the top's ECO stage alone: SRAM clock leaves and hold repair on the routed top (ECO_REPAIRS)
    make views       # the partition's LEF and Liberty at SS, TT and FF
    make handoff     # each level's GDS, LEF, netlists, SPEF, SDC by mode, Liberty at SS, TT and FF, and a manifest
    make check-flow check-floorplan equivalence check-clocks check-sram-clocks check-cells xcheck flat-timing \
         check-switch check-views scan-shift
    make signoff     # a clean rebuild to GDS, a whole sign-off run of each level, then every project check
    make signoff SIGNOFF_FLAGS=--release   # the same, each level held to the release bars
    make clock-insertion   # each clock's insertion in every mode at SS, TT and FF, for the integration notes

`make test` is the test command. CI (`.ci/run`) runs it, then the flow at full size as far as it goes, the flow check, the
early sign-off of each placed level, equivalence and the floorplan check. The project's own checks are described in
`checks/README.rst`.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, KLayout, Verilator and the team's synthesis, layout,
simulation and equivalence tools on PATH. `tools/README.rst` names those four, their versions and which step each
runs; everything that names them stands in `tools/`.
