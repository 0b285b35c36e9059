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

The figures below come from the layouts of commit `9b3d2f0` (top run 11 of `runs/top-phy-pins.rst`: final DEF md5
`2052412f`, GDS `02be8bef`; partition DEF `a4f247c2`, GDS `9dd1b6b3`, unchanged since `597a3a5`), which time the PHY
ports at their pins (design review C5), unless a row names another run. The RTL freeze is `af974ab`
(`runs/rtl-freeze.rst`); the PHY ports, the receive delay cells, the broadcast stages and the SBCLK reset without a
fan-out stage (`runs/reset-random-start.rst`) came after it.

- `lane_partition` gives **SIGNOFF PASS** in HI, LO and SHIFT (`runs/partition-signoff-7.rst`, 27 checks, figures
  recorded).
- `d2d_bist` gives **SIGNOFF PASS** in HI, LO and SHIFT (`runs/top-signoff-4.rst`, 29 checks, figures recorded).
- Both whole runs read the build folder that the flow made from the committed files. The design counts as signed off
  only once `make signoff` from a clean checkout passes at both levels with the project's checks, and that run, and the
  release runs after it, have not been made, so version 1.0 is not released yet. The project's checks pass on these
  layouts except the pending rows below (`make check-floorplan check-flow check-clocks check-sram-clocks check-cells
  flat-timing check-switch scan-shift xcheck early equivalence`).
- Still listed in `signoff/pending`: the partition's utilization and density after routing (80.9%, from the receive
  delay cells), and the top's hand-off timing models, which carry arcs from `tclk_lo` to the forwarded clocks that the
  netlist does not time (`runs/handoff-2.rst`).

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload`, `top-signoff-4` |
| bench | every run passes | 26 of 26 runs at the top, 16 of 16 at the partition | `top-signoff-4`, `partition-signoff-7` |
| gate level | every run passes on both netlists | partition 24 of 24; top 24 of 24 | `partition-signoff-7`, `top-signoff-4` |
| rate switch HI to LO to HI | no record lost, counts as the model | 320 of 320 records, every lane's counts match, on the RTL and on the netlists of both levels | `runs/rate-switch.rst` |
| coverage | sign-off's coverage check | partition 100% lines, 98.0% branches; top 100% and 98.8% | `partition-signoff-7`, `top-signoff-4` |
| mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 18 of 20 in its run, 30 of 30 and 18 of 20 on the bench of `c135b33`; top 30 of 30 and 20 of 20 | `partition-signoff-7`, `top-signoff-4`, `doc/design_review.rst` |
| setup, every mode and corner | slack at least 0 | partition +8.2 ps; top +8.1 ps | `partition-signoff-7`, `top-signoff-4` |
| hold, every mode and corner | slack at least 0 | partition +7.4 ps; top +9.6 ps | `partition-signoff-7`, `top-signoff-4` |
| PHY ports at the pins (review C5) | `phy_tx` 35%, `phy_ctl` 50%, `phy_rx` 40% of the period, against the pin clocks | met: `phy_tx` +39.2 ps setup at SS, +20.0 ps hold at FF; `phy_rx` +11.0 ps and +17.7 ps | `make flat-timing` |
| flat timing across the levels | met at SS and FF in every mode | met in every group, mode and corner | `make flat-timing` |
| LCLK insertion | at most 650 ps | 591.6 ps from `tclk_hi` (top); the partition's own 247.2 ps | `make check-clocks` |
| RCLK insertion | at most 380 ps | 254.0 ps from `rclk3` | `make check-clocks` |
| skew | 60 ps in a partition, 120 ps for LCLK | 46.3 ps (LCLK), 49.2 ps (RCLK) in the partition; 117.8 ps across the block | `make check-clocks` |
| SRAM clock against its registers | within 15 ps | at most 10.9 ps at SS, 12.3 ps at TT, 13.9 ps at FF | `make check-sram-clocks` |
| outline | partition at most 10,350 um2, top at most 178,300 um2 | partition 10,251 um2 (84.00 x 122.04 um); top 177,519 um2 | sign-off `goals` |
| utilization | partition 72%, top 66% at the start | 72% and 66% at the floorplan; partition 80.9% after routing, with the receive delay cells (pending) | `make check-floorplan` |
| SLVT share | at most 28% | 17.5% partition, 12.5% top | `make check-cells` |
| static IR drop | 1% partition, 2% top | partition 0.54% VDD, 0.55% VSS; top 1.60% VDD, 1.66% VSS | `partition-signoff-7`, `top-signoff-4` |
| router DRC, sign-off drc and lvs | none | 0 router markers; drc and lvs pass at both levels | `partition-signoff-7`, `top-signoff-4` |
| cells | about 36,000 per partition, 28,000 top | 45,450 synthesized per partition (3,328 of them receive delay cells); 55,331 top cells after routing | `partition-signoff-7`, `make check-cells` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | 692.1 mW at TT in HI on the workload, eight partitions at 45.5 mW included | `top-signoff-4` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met: setup +465.9 ps, hold +54.7 ps at FF; sign-off's `slack` has no gating item of its own | `make check-switch`, `top-signoff-4` |
| scan shift through every chain | every chain shifts | 40 chains (8 top, 32 through the partitions) | `make scan-shift` |
| hand-off views | each level's views, checked against its netlist | partition models within 0.38 ps; top within 3.14 ps, with 16 extra `tclk_lo` arcs (pending) | `runs/handoff-2.rst` |
| flow timer against sign-off | within a few ps | equal at both levels on the same layout, since the final report extracts and times as sign-off does | `runs/timer-compare.rst` |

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

`make test` is the test command. CI (`.ci/run`) runs it, then the flow at full size as far as it goes, the flow check, the
early sign-off of each placed level, equivalence and the floorplan check. The project's own checks are described in
`checks/README.rst`.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs a level off), OpenROAD, KLayout, Verilator and the team's synthesis, layout,
simulation and equivalence tools on PATH. `tools/README.rst` names those four, their versions and which step each
runs; everything that names them stands in `tools/`.
