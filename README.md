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

Version 1.1 is released (`RELEASE.rst`, `runs/release-1.1.rst`): `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit `dbb2333`, with an empty HOME and an empty build folder, gave SIGNOFF PASS with the release bars at
both levels in HI, LO and SHIFT (partition 28 checks, top 30, `record` among them), and every project check passed with
`signoff/pending` empty. It rebuilt the layouts of `runs/outline-1.1.rst` byte for byte (partition final DEF md5
`0ea2a394`, top `b6ff8781`). Both levels start at their specified utilization with every synthesized cell counted, the
receive delay line included, and grow north: the partition is 84.00 x 127.98 um and the top 716.208 x 256.50 um,
within the goals of 10,800 and 184,500 um2. The RTL is that of 1.0. The figures below are from that run
(`release-1.1`) unless the row names another. LCLK skew across the block is 109.6 ps of 120 (10.4 ps of margin, 2.0 ps
in 1.0); the routed trunk's second level spreads the partitions' pin arrivals by 13 ps, so a layout that routes it
differently can take much of that margin. Open: SRAM timing and power are estimates (typical-only views, no layout),
and two control mutants of the partition survive.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload`, `release-1.1` |
| bench | every run passes | 26 of 26 at the top, 16 of 16 at the partition | `release-1.1` |
| gate level | every run passes on both netlists | partition 24 of 24; top 24 of 24 | `release-1.1` |
| rate switch HI to LO to HI | no record lost, counts as the model | 320 of 320 records, every lane's counts match, on the RTL and on the netlists of both levels (1.0 layouts) | `runs/rate-switch.rst` |
| coverage | sign-off's coverage check | partition 100% lines, 98.0% branches; top 100% and 98.8% | `release-1.1` |
| mutants | 85% of 30, 70% of 20 in control | partition 100% and 90% (control survivors 90 and 113); top 100% and 100% | `release-1.1`, `doc/design_review.rst` |
| setup, every mode and corner | slack at least 0 | partition +10.8 ps; top +14.7 ps | `release-1.1` |
| hold, every mode and corner | slack at least 0 | partition +7.5 ps; top +7.7 ps (+29.0 ps in SHIFT at SS) | `release-1.1` |
| PHY ports at the pins (review C5) | `phy_tx` 35%, `phy_ctl` 50%, `phy_rx` 40% of the period, against the pin clocks | met: `phy_tx` +45.6 ps setup at SS, +20.5 ps hold at FF; `phy_rx` +12.4 ps setup (LO at SS; +14.6 ps in HI) and +19.2 ps hold at FF | `make flat-timing`, `release-1.1` |
| flat timing across the levels | met at SS and FF in every mode | met in every group, mode and corner | `make flat-timing`, `release-1.1` |
| LCLK insertion | at most 650 ps | 577.7 ps from `tclk_hi`, 577.8 ps from `tclk_lo` (top, 72.2 ps inside); the partition's own 257.0 ps | `make check-clocks`, `release-1.1` |
| RCLK insertion | at most 380 ps | 256.0 ps from `rclk0` | `make check-clocks`, `release-1.1` |
| skew | 60 ps in a partition, 120 ps for LCLK | 49.6 ps (LCLK), 47.8 ps (RCLK) in the partition; 109.1 ps (HI) and 109.6 ps (LO) across the block, 10.4 ps inside | `make check-clocks`, `release-1.1` |
| SRAM clock against its registers | within 15 ps | at most 11.6 ps at SS, 9.3 ps at TT, 10.5 ps at FF | `make check-sram-clocks`, `release-1.1` |
| outline | partition at most 10,800 um2, top at most 184,500 um2 | partition 10,750 um2 (84.00 x 127.98 um); top 183,707 um2 (716.208 x 256.50 um) | sign-off `goals`, `release-1.1` |
| utilization | partition 72%, top 66% at the start | 71.8% and 65.9% at the floorplan; after routing partition 77.3%, top 67.1% | `make check-floorplan`, `release-1.1` |
| SLVT share | at most 28% | 15.4% partition, 9.1% top | `make check-cells`, `release-1.1` |
| static IR drop | 1% partition, 2% top | partition 0.54% VDD, 0.51% VSS; top 1.54% VDD, 1.60% VSS | `release-1.1` |
| router DRC, sign-off drc and lvs | none | 0 router markers; drc and lvs pass at both levels | `release-1.1` |
| cells | about 36,000 per partition, 28,000 top | 45,450 synthesized per partition (3,328 of them receive delay cells), 51,369 after routing; 55,047 top cells after routing | `make check-cells`, `release-1.1` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | 692.6 mW at TT in HI on the workload, eight partitions at 45.6 mW included | `release-1.1` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met: setup +466.3 ps, hold +55.7 ps at FF; sign-off's `slack` has no gating item of its own | `make check-switch`, `release-1.1` |
| scan shift through every chain | every chain shifts | 40 chains (8 top, 32 through the partitions) | `make scan-shift`, `release-1.1` |
| hand-off views | each level's models in HI, LO and SHIFT, checked against its netlist | partition models within 0.60 ps, top within 3.54 ps, every port path on both sides, 18 of 18 | `release-1.1`, `runs/handoff-4.rst` |
| flow timer against sign-off | within a few ps | equal at both levels on the same layout (setup +10.8 and +14.7 ps, hold +7.5 and +7.7 ps; the flow prints the top's 7.746 ps as +7.8) | `make check-flow`, `release-1.1` |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench, coverage and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make final       # clock trees, routing, the top's ECO stage, fill, extraction and GDS of both levels
    make eco         # the top's ECO stage alone: SRAM clock leaves and hold repair on the routed top (ECO_REPAIRS)
    make views       # the partition's LEF and Liberty at SS, TT and FF
    make handoff     # each level's GDS, LEF, netlists, SPEF, and SDC and Liberty in HI, LO and SHIFT at SS, TT and FF,
                     # each model checked against its netlist, and a manifest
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
