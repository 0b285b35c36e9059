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

Version 1.1 is the last release (`RELEASE.rst`, `runs/release-1.1.rst`, commit `dbb2333`). Main has since taken seven
RTL repairs (`runs/rtl-repairs.rst`) and one more in the generator: a change to a PRBS whose newest state bits are all
zero now starts from the seed, where it sent 0 for good (`b9008d7`, with the test `prbs_shorter`, which fails on the
RTL before it). Both levels were laid out again on the design and flow files of `ac63bcd` (`runs/generator-prbs.rst`,
run `prbs-seed-4`). To close them, synthesis leaves the partition's `phy_rx` inputs untimed (their delay lines are
met only by the receive clock's insertion, and timed they set the aim of the whole clock), the partition's height
stops at its die area goal, and the partition's ECO stage swaps the RVT inverters ahead of `phy_tx` for LVT. The
outlines are unchanged: partition 84.00 x 128.52 um (10,795.7 um2, goal 10,800), top 716.208 x 257.04 um (184,094 um2,
goal 184,500).

Both levels are signed off on that layout: whole runs with `--record` gave **SIGNOFF PASS** in HI, LO and SHIFT, the
partition with 27 passed (`prbs-seed-4-record`) and then the top with 29 passed, `levels` among them
(`prbs-seed-4-top-record`, 2 h 15 min). An earlier whole run of the top (`prbs-seed-4-top`) had started before the
partition's run passed and failed `levels`; its figures were not kept.

Since then only the block bench built at 8 checkers has changed: `margin_passes` in `make unit-top` sweeps each pass
over both map SRAMs, so that a sequencer reading the first pass's lanes back from the wrong SRAM fails (`eba91be`;
`make test` passed on it). The RTL and the tests that sign-off's bench runs are unchanged, but the whole runs above read
the bench file of `ac63bcd`.

One item is listed in `signoff/pending`: the partition starts at 72.48% of its core against the 72% target, since its
cells at 72% would need one more row pair than the die area goal allows; after routing they fill 77.1% (limit 78%).
`make handoff` ran on these layouts, its 18 model checks pass and both bad-input cases fail as they must. Not run on
them: `make signoff` as one command, a clean rebuild, `make clock-insertion`, and the release bars (`--release`). The
integration notes keep their `repairs-5` figures and say so. Open besides: SRAM timing and power are estimates
(typical-only views, no layout), two control mutants of the partition survive (91 in the record FIFO's ping handshake,
and 99, which no test can catch, since the error count never passes the bit count), and the twelve bench runs take
longer than sign-off's 40 s guideline: 49 s in `prbs-seed-4-record`, 51 s in `prbs-seed-4-top-record`, and up to 73 s
in the bench-only runs of `make test`.

The table gives `prbs-seed-4` figures (sign-off runs `prbs-seed-4-record` and `prbs-seed-4-top-record`, both on the
design and flow files of `ac63bcd`) where the row names such a run, and older figures only where
it says so.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload`, `prbs-seed-4-record` |
| bench | every run passes | 12 runs of 16 tests: 16 of 16 items at the partition, 26 of 26 at the top | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| gate level | every run passes on both netlists | partition 24 of 24, top 24 of 24 | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| rate switch HI to LO to HI | no record lost, counts as the model | 320 of 320 records, every lane's counts match, on the RTL and on the netlists of both levels (1.0 layouts) | `runs/rate-switch.rst` |
| coverage | sign-off's coverage check | partition 100% lines, 98.1% branches; top 100% and 99.0% (513 of 518) | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| mutants | 85% of 30, 70% of 20 in control | partition 100% and 90% (control survivors 91 and 99); top 100% and 100% | `prbs-seed-4-record`, `prbs-seed-4-top-record`, `doc/design_review.rst` |
| setup, every mode and corner | slack at least 0 | partition +11.5 ps (HI at SS), top +5.9 ps (HI at SS) | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| hold, every mode and corner | slack at least 0 | partition +6.2 ps (FF), top +9.4 ps (HI and LO at FF) | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| PHY ports at the pins (review C5) | `phy_tx` 35%, `phy_ctl` 50%, `phy_rx` 40% of the period, against the pin clocks | met: `phy_tx` +22.7 ps setup (HI at SS), +20.3 ps hold at FF; `phy_rx` +28.8 ps setup (LO at SS) and +13.1 ps hold at FF | `make flat-timing`, `prbs-seed-4` |
| flat timing across the levels | met at SS and FF in every mode | met in every group, mode and corner | `make flat-timing`, `prbs-seed-4` |
| LCLK insertion | at most 650 ps | 588.7 ps from `tclk_hi`, 588.3 ps from `tclk_lo` (top); the partition's own 272.4 ps | `make check-clocks`, `prbs-seed-4` |
| RCLK insertion | at most 380 ps | 263.0 ps from `rclk0` | `make check-clocks`, `prbs-seed-4` |
| skew | 60 ps in a partition, 120 ps for LCLK | 50.8 ps (LCLK), 53.0 ps (RCLK) in the partition; 104.4 ps (HI) and 104.8 ps (LO) across the block | `make check-clocks`, `prbs-seed-4` |
| SRAM clock against its registers | within 15 ps | at most 12.2 ps at SS, 9.6 ps at TT, 12.8 ps at FF | `make check-sram-clocks`, `prbs-seed-4` |
| outline | partition at most 10,800 um2, top at most 184,500 um2 | partition 10,796 um2 (84.00 x 128.52 um); top 184,094 um2 (716.208 x 257.04 um) | sign-off `goals`, `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| utilization | partition 72%, top 66% at the start | partition 72.48% at its floorplan, over the target (pending), top 65.97%; after routing partition 77.1%, top 67.2% | `make check-floorplan`, `prbs-seed-4` |
| SLVT share | at most 28% | 14.0% partition, 7.0% top | `make check-cells`, `prbs-seed-4` |
| static IR drop | 1% partition, 2% top | partition 0.54% VDD, 0.55% VSS; top 1.55% VDD, 1.61% VSS (11.3 mV, in module 2), with each partition's current | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| router DRC, sign-off drc and lvs | none | 0 router markers at both levels; drc and lvs pass at both levels | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| cells | about 36,000 per partition, 28,000 top | 47,089 synthesized per partition (3,328 of them receive delay cells), 52,025 after routing; 55,245 top cells after routing | `make check-cells`, `prbs-seed-4-record` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | partition 46.0 mW at TT in HI on the workload; the block 695.6 mW at TT in HI on the workload, each partition counted at its own 46.03 mW | `prbs-seed-4-record`, `prbs-seed-4-top-record` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met: setup +469.1 ps, hold +53.6 ps at FF; sign-off's `slack` has no gating item of its own | `make check-switch`, `prbs-seed-4` |
| scan shift through every chain | every chain shifts | 40 chains (8 top of 1,305 and 1,306 flops, 32 through the partitions of 2,747 and 2,748) | `make scan-shift`, `prbs-seed-4` |
| hand-off views | each level's models in HI, LO and SHIFT, checked against its netlist | partition models within 0.62 ps, top within 3.62 ps, 18 of 18 | `make handoff check-views`, `prbs-seed-4` |
| flow timer against sign-off | within a few ps | each level's flow timing equals its sign-off run (partition +11.5 and +6.2 ps, top +5.9 and +9.4 ps); `make check-flow` passes at both levels | `make check-flow`, `prbs-seed-4-record`, `prbs-seed-4-top-record` |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench, coverage and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make final       # clock trees, routing, each level's ECO stage, fill, extraction and GDS of both levels
    make eco         # the ECO stage of both levels alone: the partition's input hold pads taken out and its RVT
                     # inverters ahead of phy_tx swapped for LVT, and at the top SRAM clock leaves and repairs on the
                     # routed database (ECO_REPAIRS)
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
