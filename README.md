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

The design is **not signed off**. The figures below come from the layouts of commit `597a3a5` (partition final DEF
md5 `a4f247c2`, GDS `9dd1b6b3`; top DEF `f1d8169b`, GDS `a294e978`), which time the PHY ports at their pins (design
review C5), unless a row names another run. The RTL freeze is `af974ab` (`runs/rtl-freeze.rst`); the PHY ports, the
receive delay cells and the broadcast stages came after it for review case C5 and the far-partition setup misses.

- `lane_partition` gives **SIGNOFF PASS** in HI, LO and SHIFT (`runs/partition-signoff-6.rst`, 27 checks, figures
  recorded).
- `d2d_bist` gives **SIGNOFF FAIL** in its third whole run (`runs/top-signoff-3.rst`), because two checks finished
  before their pending rows were written; what fails now stands in `signoff/pending`, each with its figure and cause: hold in SHIFT at SS on four sideband FIFO pointers (-15.8 ps), one
  gate-level run of the routed top from a random start state, and the mutant check, which stops before its first
  mutant because one reset run from a random start fails on the RTL as the mutant flow reads it.
- `make signoff` from a clean checkout was not run in this state; both whole runs read the build folder that
  `make final views` made from the committed files.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload`, `top-signoff-3` |
| bench | every run passes | 26 of 26 runs on the RTL at both levels | `top-signoff-3`, `partition-signoff-6` |
| gate level | every run passes on both netlists | partition 24 of 24; top 23 of 24 (reset from random start 3 on the routed netlist) | `partition-signoff-6`, `top-signoff-3` |
| rate switch HI to LO to HI | no record lost, counts as the model | 320 of 320 records, every lane's counts match, on the RTL and both partition netlists | `runs/rate-switch.rst` |
| coverage | sign-off's coverage check | partition 100% lines, 98.0% branches; top 100% and 98.8% | `partition-signoff-6`, `top-signoff-3` |
| mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20; top not scored (see above) | `partition-signoff-6` |
| setup, every mode and corner | slack at least 0 | partition +8.2 ps; top +3.4 ps | `partition-signoff-6`, `top-signoff-3` |
| hold, every mode and corner | slack at least 0 | partition +7.4 ps; top met in HI and LO, -15.8 ps in SHIFT at SS on four sideband pointers | `partition-signoff-6`, `top-signoff-3` |
| PHY ports at the pins (review C5) | `phy_tx` 35%, `phy_ctl` 50%, `phy_rx` 40% of the period, against the pin clocks | met: `phy_tx` +39.2 ps setup at SS, +20.0 ps hold at FF; `phy_rx` +10.9 ps and +19.4 ps | `make flat-timing`, `top-phy-pins` |
| flat timing across the levels | met at SS and FF in every mode | met in every group, mode and corner | `make flat-timing` |
| LCLK insertion | at most 650 ps | 574.8 ps from `tclk_hi` (top); the partition's own 247.2 ps | `make check-clocks` |
| RCLK insertion | at most 380 ps | 254.0 ps from `rclk7` | `make check-clocks` |
| skew | 60 ps in a partition, 120 ps for LCLK | 46.3 ps (LCLK), 49.2 ps (RCLK) in the partition; 105.2 ps across the block | `make check-clocks` |
| SRAM clock against its registers | within 15 ps | at most 11.1 ps at SS, 11.7 ps at TT, 12.9 ps at FF | `make check-sram-clocks` |
| outline | partition at most 10,350 um2, top at most 178,300 um2 | partition 10,251 um2 (84.00 x 122.04 um); top 177,519 um2 | sign-off `goals` |
| utilization | partition 72%, top 66% at the start | 72% and 66% at the floorplan; partition 80.9% after routing, with the receive delay cells (pending) | `make check-floorplan` |
| SLVT share | at most 28% | 17.5% partition, 10.5% top | `make check-cells` |
| static IR drop | 1% partition, 2% top | partition 0.55%; top 1.60% VDD, 1.66% VSS | `partition-signoff-6`, `top-signoff-3` |
| router DRC, sign-off drc and lvs | none | 0 router markers; drc and lvs pass at both levels | `partition-signoff-6`, `top-signoff-3` |
| cells | about 36,000 per partition, 28,000 top | 45,450 synthesized per partition (3,328 of them receive delay cells); 57,767 top cells after routing | `partition-signoff-6`, `make check-cells` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | 691.6 mW at TT in HI on the workload, eight partitions at 45.5 mW included | `partition-signoff-6` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met: setup +467.0 ps, hold +53.7 ps at FF | `make check-switch` |
| scan shift through every chain | every chain shifts | 40 chains (8 top, 32 through the partitions) | `make scan-shift` |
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
