# Lockerbie-D2DBIST

Lockerbie-D2DBIST is the link BIST and bit-error-rate engine for one die-to-die port of a 2.5D compute chiplet. It
generates and checks test patterns on eight 16-lane modules, 2,048 bits per cycle each way, at 24 GT/s (LCLK 1.5 GHz)
or 16 GT/s (1.0 GHz), and changes rate without a reset. The host reaches it through in-band packets on a 32-bit
sideband stream. It is built in ASAP7 in two levels: `lane_partition`, hardened once and placed eight times, and the
top `d2d_bist` with the eight partitions and 24 SRAMs.

![top level, placed](doc/images/d2d_bist.png)

The specification is in `doc/` (reStructuredText): the plan with floorplan and clocking (`doc/plan.rst`), the ports,
registers and packets (`doc/interface.rst`), the port budgets (`doc/budgets.rst`), the design review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

The design is **not signed off**. Both levels are placed at full size on the designed floorplan; the clock trees,
routing, GDS and whole sign-off runs are in progress. Open items stand in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| LCLK, HI | 666.667 ps | placed WNS +28.3 ps (partition), +33.3 ps (top), SS, ideal clocks | `partition-place-rtlfix`, `top-place-rtlfix` at 6e25dcd |
| cells per partition | about 36,000 planned | 43,777 synthesized, 46,986 placed | `runs/sizing.rst`, `partition-place-8` |
| top's own cells | about 28,000 planned | 31,442 synthesized, 39,784 placed (port buffers included) | `top-place-8` |
| utilization | partition 72%, top 66% | 74.6%, 66.5% (placed) | `*-place-rtlfix` |
| SLVT share | at most 28% | 6.5% partition, 6.7% top | `*-place-rtlfix`, `top-place-8` |
| CHECKERS | 8 to 16 | 16 | `runs/sizing.rst` |
| clock insertion, skew | LCLK 650 ps, RCLK 380 ps, skew 60 / 120 ps | not measured: no tree yet | |
| static IR drop | 1% partition, 2% top | not measured | |
| sign-off | SIGNOFF PASS at both levels in HI, LO, SHIFT | not run yet | |

## Use

    make test        # unit benches, four-state reset simulation, sign-off lock, design, bench and mutant checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make views       # the partition's LEF and Liberty
    make check-floorplan equivalence check-clocks check-cells xcheck

`make test` is the test command; CI (`.ci/run`) runs it, then the flow as far as it goes, the early sign-off of each
placed level, equivalence and the floorplan check.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the team's synthesis, layout,
simulation and equivalence tools on PATH. `tools/README.rst` names those four, their versions and which step each
runs; everything that names them stands in `tools/`.
