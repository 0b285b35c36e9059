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
RTL repairs (stale checked words after an apply, walking-pattern relock, requests after power-up, record labels across
an apply, PRESET and the drop counts, the snapshot time-out, and `sbrst_n` into the sideband FIFOs' enables), each with
a test that fails on the 1.1 RTL, and both levels were laid out again (`runs/rtl-repairs.rst`, run `repairs-5`, commit
`7627891` for the design and flow files). The partition gained one row pair: 84.00 x 128.52 um (10,795.7 um2, goal
10,800) and the top 716.208 x 257.04 um (184,094 um2, goal 184,500). The partition's routed database now goes through
the ECO stage too, where the router's hold pads on its receive and timestamp inputs are taken out again.

On that layout both levels are signed off: a whole run of each with `--record` gave **SIGNOFF PASS** in HI, LO and SHIFT
(partition 27 checks passed, `repairs-5-record`; top 29 passed, `repairs-5-top-record`, both with `record` N/A as it
writes the figures into `runs/signoff.csv`). A plain whole run of the partition before had failed only `record` against
the 1.1 figures (`excepted_endpoints` 46,780 against 46,736). Every project check passed at both levels with
`signoff/pending` empty. A clean clone at `4a8131a` rebuilt both layouts byte for byte with `make final views`
(`rebuild-5`), and the hand-off of these layouts passes its 18 model checks (`runs/handoff-5.rst`); the integration
notes give their figures. Not run on these layouts: `make signoff` as one command, and the release bars (`--release`).
Open besides: SRAM timing and power are estimates (typical-only views, no layout), two control mutants of the partition
survive (91 in the record FIFO's ping handshake, and 99, which no test can catch, since the error count never passes
the bit count), and the twelve bench runs take 56 to 59 s against sign-off's 40 s guideline.

The table gives `repairs-5` figures (sign-off runs `repairs-5-record` and `repairs-5-top-record`, both on the design
and flow files of `7627891`) where the row names such a run, and older figures only where it names an older run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2,048 bits per cycle each way | 2,048 generated, 2,048 compared | bench `workload`, `repairs-5-record` |
| bench | every run passes | 12 runs of 15 tests: 16 of 16 items at the partition, 26 of 26 at the top, on the repaired RTL | `repairs-5-record`, `repairs-5-top-record` |
| gate level | every run passes on both netlists | partition 24 of 24, top 24 of 24 | `repairs-5-record`, `repairs-5-top-record` |
| rate switch HI to LO to HI | no record lost, counts as the model | 320 of 320 records, every lane's counts match, on the RTL and on the netlists of both levels (1.0 layouts) | `runs/rate-switch.rst` |
| coverage | sign-off's coverage check | partition 100% lines, 98.1% branches; top 100% and 99.0% (511 of 516) | `repairs-5-record`, `repairs-5-top-record` |
| mutants | 85% of 30, 70% of 20 in control | partition 100% and 90% (control survivors 91 and 99); top 100% and 100% | `repairs-5-record`, `repairs-5-top-record`, `doc/design_review.rst` |
| setup, every mode and corner | slack at least 0 | partition +3.6 ps, top +18.3 ps (HI at SS); the flow's timing gives the same | `repairs-5-record`, `repairs-5-top-record` |
| hold, every mode and corner | slack at least 0 | partition +4.8 ps, top +8.8 ps (HI and LO at FF); the flow's timing gives the same | `repairs-5-record`, `repairs-5-top-record` |
| PHY ports at the pins (review C5) | `phy_tx` 35%, `phy_ctl` 50%, `phy_rx` 40% of the period, against the pin clocks | met: `phy_tx` +47.6 ps setup at SS, +22.1 ps hold at FF; `phy_rx` +18.3 ps setup (HI at SS) and +12.7 ps hold at FF | `make flat-timing`, `repairs-5` |
| flat timing across the levels | met at SS and FF in every mode | met in every group, mode and corner | `make flat-timing`, `repairs-5` |
| LCLK insertion | at most 650 ps | 589.2 ps from `tclk_hi`, 588.6 ps from `tclk_lo` (top, 60.8 ps inside); the partition's own 265.5 ps | `make check-clocks`, `repairs-5` |
| RCLK insertion | at most 380 ps | 259.0 ps from `rclk7` | `make check-clocks`, `repairs-5` |
| skew | 60 ps in a partition, 120 ps for LCLK | 49.5 ps (LCLK), 52.7 ps (RCLK) in the partition; 106.1 ps (HI) and 106.4 ps (LO) across the block, 13.6 ps inside | `make check-clocks`, `repairs-5` |
| SRAM clock against its registers | within 15 ps | at most 13.2 ps at SS, 13.2 ps at TT, 14.2 ps at FF | `make check-sram-clocks`, `repairs-5` |
| outline | partition at most 10,800 um2, top at most 184,500 um2 | partition 10,796 um2 (84.00 x 128.52 um); top 184,094 um2 (716.208 x 257.04 um) | sign-off `goals`, `repairs-5-record`, `repairs-5-top-record` |
| utilization | partition 72%, top 66% at the start | 71.8% at the partition's floorplan; after routing partition 76.9%, top 67.2% | `make check-floorplan`, `repairs-5` |
| SLVT share | at most 28% | 14.8% partition, 8.5% top | `make check-cells`, `repairs-5` |
| static IR drop | 1% partition, 2% top | partition 0.59% VDD, 0.55% VSS; top 1.53% VDD, 1.60% VSS | `repairs-5-record`, `repairs-5-top-record` |
| router DRC, sign-off drc and lvs | none | 0 router markers at both levels; drc and lvs pass at both levels | `repairs-5-record`, `repairs-5-top-record` |
| cells | about 36,000 per partition, 28,000 top | 46,052 synthesized per partition (3,328 of them receive delay cells), 51,676 after routing; 56,712 top cells after routing | `make check-cells`, `repairs-5` |
| power | no limit; SRAMs taken at 6 and 9 mW for IR drop | partition 45.5 mW at TT in HI on the workload; the block 691.4 mW | `repairs-5-record`, `repairs-5-top-record` |
| clock-switch select, gating setup and hold | met in HI and LO at SS and FF | met: setup +468.6 ps, hold +55.2 ps at FF; sign-off's `slack` has no gating item of its own | `make check-switch`, `repairs-5` |
| scan shift through every chain | every chain shifts | 40 chains (8 top of 1,305 and 1,306 flops, 32 through the partitions of 2,747 and 2,748) | `make scan-shift`, `repairs-5` |
| hand-off views | each level's models in HI, LO and SHIFT, checked against its netlist | partition models within 0.78 ps, top within 3.76 ps, 18 of 18 | `handoff-5` (`runs/handoff-5.rst`) |
| flow timer against sign-off | within a few ps | each level's flow timing equals its sign-off (partition +3.6 and +4.8 ps, top +18.3 and +8.8 ps); `make check-flow` passes at both levels | `make check-flow`, `repairs-5-record`, `repairs-5-top-record` |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench, coverage and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make final       # clock trees, routing, each level's ECO stage, fill, extraction and GDS of both levels
    make eco         # the ECO stage of both levels alone: the partition's input hold pads taken out, and at the top
                     # SRAM clock leaves and repairs on the routed database (ECO_REPAIRS)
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
