# Wexford-DEDISP

Wexford-DEDISP is a piecewise-linear dedispersion tile for a pulsar and
fast-radio-burst search chip, in IHP SG13G2 at 127.5 MHz. It takes one beam's
channelized power, 256 channels of 4-bit power every 144 cycles, and forms 256
dispersion-measure trials of a four-sample block every 576 cycles, each as four
12-bit sums. The top level `dedisp_tile` holds the stream framing, the trial
sequencer with four 256x48 table SRAMs, the final adder and an AHB-Lite register
port. It places four copies of the hardened partition `dedisp_part`, each with four
16-channel subband trees and four 512x32 SRAMs.

![dedisp_tile, routed: partitions P0 to P3 with their SRAM rows, the four table SRAMs on the east edge, each beside its partition, the search output in the gap between the middle two, and the sample (red), trial (green), partial-sum (blue) and search-output (purple) buses, drawn by make pictures](doc/images/dedisp_tile.png)

**Status: release 2.0.1 (commit 9d9f597); both speed grades signed off.** One layout, built at the
150 MHz period (6.667 ns), serves both speed grades as a drop-in for release
1.2.1: the same function, the same outline of 2051.52 x 2509.92 um and the same
LEF pins (`make handoff-check` compares them with release 1.2.1's). Sign-off of
that layout (flow run speed-13, [runs/agreement-1.rst](runs/agreement-1.rst))
gives SIGNOFF PASS for `dedisp_part`, `dedisp_tile`, `dedisp_part_150mhz` and
`dedisp_tile_150mhz`, and `signoff run --release` passes on all four. The
testbench's core clock keeps its period exactly on the 1 ps grid, and its credit
check places each core reset at a measured order of the asynchronous core and
fabric clock edges, so it runs at any core period (design review, row S5). The
layout flow times every stage as sign-off does: the same cell Liberty, the same
extraction, and the port budgets from the same reference register, and `make
check-flow-agreement` holds its final timing to sign-off's within 10 ps or to a
named cause. Top-level signal wires keep off a 5 um band along the outline. The
releases are listed in [doc/releases.rst](doc/releases.rst).

## Targets and results

Figures name the run (see [runs/README.rst](runs/README.rst)) and the commit they
were made at. Runs signoff-part-8, signoff-part150-2, signoff-tile-9 and
signoff-tile150-3 are of the layout of flow run speed-13 at commit 4c2acfb.

| target | specification | 127.5 MHz (7.84 ns) | 150 MHz (6.667 ns) | run, commit |
|---|---|---|---|---|
| core clock, partition, OCV 5%, 235 ps setup, 50 ps hold | func and shift, slow and fast | setup +1.041 ns, hold +0.054 ns | setup +0.109 ns, hold +0.054 ns | signoff-part-8, signoff-part150-2, 4c2acfb |
| core clock, top, same conditions | func and shift, slow and fast | setup +0.499 ns, hold +0.035 ns | setup +0.093 ns, hold +0.035 ns | signoff-tile-9, signoff-tile150-3, 4c2acfb |
| sign-off verdict | SIGNOFF PASS at every level | `dedisp_part` PASS (29 checks), `dedisp_tile` PASS (30) | `dedisp_part_150mhz` PASS (29), `dedisp_tile_150mhz` PASS (30) | the same runs |
| flow against sign-off timing | within 10 ps, or a named cause | partition setup 97 ps pessimistic (named cause), top within 2 ps; hold as at 150 MHz | partition within 4 ps; top setup within 2 ps, hold 62 ps optimistic (named cause) | speed-13, the same runs, checks-2.0.1, 4c2acfb |
| flat timing across both levels, every endpoint | func and shift, slow and fast | func setup +0.501 ns, hold +0.036 ns; shift setup +2.082 ns | func setup +0.095 ns, hold +0.036 ns; shift setup +0.909 ns | checks-2.0.1, 4c2acfb |
| search output, east pins | 5.1 ns budget at 127.5 MHz, 4.333 ns (2.1 ns after the edge) at 150 MHz, no retiming stage | not recorded (buses-5 times the 150 MHz grade) | flat setup +1.141 ns, hold +0.198 ns on `so_*` | buses-5, 4c2acfb |
| throughput | 256 trials within 576 cycles | 511 cycles, RTL and final netlist | 511 cycles | signoff-tile-9, signoff-tile150-3 |
| latency, table read to output | at most 12 cycles | 9 cycles | 9 cycles, no register added | signoff-tile-9, signoff-tile150-3 |
| partition size | limit 26,000 cells | 13,543 cells | the same netlist | signoff-part-8 |
| top size | limit 10,000 cells | 5,016 cells | the same netlist | signoff-tile-9 |
| tile outline | drop-in: 2051.52 x 2509.92 um, at most 5,149,200 um2 at 150 MHz | 5,149,151 um2, aspect 1.22 | the same | signoff-tile-9, signoff-tile150-3 |
| LEF pins and power pins | equal to release 1.2.1's | 231 signal and 2 supply pins in 429 shapes equal | the same LEF | handoff-2.0.1, 4c2acfb |
| partition outline and channels | at most 1,000,900 um2, channels at most 40 um | 1719.36 x 582.12 um, 1,000,874 um2; channels 20.16 um | the same | signoff-part-8, checks-2.0.1, 4c2acfb |
| top-level wires off the outline | a band, pin stubs aside | no signal wire within 5 um of the outline but 411 pin-stub shapes (release 1.1: 791 shapes of 133 nets) | the same layout | checks-2.0.1, 4c2acfb |
| routing layers | signals Metal1 to Metal5, power on TopMetal2 | both levels, 0 router markers | the same | signoff-part-8, signoff-tile-9 |
| static IR drop | partition 1.0%, top 1.5% a rail | partition 0.067%, top 0.179% | partition 0.078%, top 0.210% | signoff-part-8, signoff-tile-9, signoff-part150-2, signoff-tile150-3 |
| DRC and LVS | kit's decks, no waiver | both levels pass both | both levels pass both | the four sign-off runs |
| antennas, deck counting only diodes | ratio at most 220 | no marker at either level | the same GDS | antenna-strict-4, 4c2acfb |
| power, sustained workload | (recorded) | tile 49.95 mW, partition 9.65 mW | tile 55.56 mW, partition 10.69 mW | signoff-tile-9, signoff-part-8, signoff-tile150-3, signoff-part150-2 |
| testbench | every run passes | 9 of 9 runs, RTL, synthesized and final netlists | 10 of 10, with the credit check at 6.667 ns and at 6.64 ns, RTL and both netlists | signoff-tile-9, signoff-tile150-3 |
| credit check at other core periods | runs at any period against the 20 ns fabric clock | passes at 6.667, 6.64, 7.84, 6.993 and 7.874 ns on the RTL; fails at 6.667 and 7.84 ns without the RTL's check | | checks-2.0.1, 4c2acfb |
| coverage | 90% of lines and branches | 100% and 100%, both levels | 100% and 100%, both levels | signoff-tile-9, signoff-part-8, signoff-tile150-3, signoff-part150-2 |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 17/20, partition 27/30 and 16/20 | the same | the same runs |
| equivalence | final netlist equal to synthesis and RTL | both levels proved | the same netlists | signoff-part-8, signoff-tile-9, checks-2.0.1, 4c2acfb |
| scan | every chain shifts | 19 chains, 21,837 flops, 1,253 shift cycles | the same netlist | checks-2.0.1, 4c2acfb |
| reset | control outputs and credit registers known after reset | RTL and final netlists pass; a netlist with `credit_error` unreset fails | the same netlist | checks-2.0.1, 4c2acfb |
| SRAM clock advance | read path met at 6.667 ns | partition 1.021 to 1.128 ns, tables 0.973 to 1.030 ns at slow | read setup +0.109 ns or more | sram-advance on speed-13, 4c2acfb |
| hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC for each grade, chip fragment for each grade | `make handoff-check` passes at both grades | | handoff-2.0.1, 4c2acfb |
| sign-off from a clean checkout | the four configurations in one run | `dedisp_part` PASS, `dedisp_tile` PASS | `dedisp_part_150mhz` PASS, `dedisp_tile_150mhz` PASS; own checks, flow agreement and hand-off check pass; 64 minutes beside CI; DEFs equal to speed-13's | clean-9, 4f7e2c8 |
| release bars | `signoff run --release` | pass on both | pass on both | release-2.0.1, 4c2acfb |

## Using the repository

The sign-off command `signoff` is a tool this project needs; only its SIGNOFF
PASS signs a level off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst), which is
also the only folder that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model, grade files, bench at both grades, coverage and mutants, both levels through routing, early sign-off, own checks, equivalence |
| `make bench` | the testbench on the RTL, as sign-off runs it |
| `make synth` | synthesis of both levels |
| `make route` | both levels to their final database, at the 150 MHz grade |
| `make grade-config` | the 150 MHz grade's sign-off files and design descriptions, written from the 127.5 MHz ones |
| `make handoff` | the hand-off views for chip integration: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC for each grade and the chip-level exception fragment for each grade |
| `make handoff-check` | the hand-off views loaded as an integrator would at both grades, the LEF compared with release 1.2.1's, each check first refusing its bad case |
| `make signoff` | every level from a clean checkout, the whole sign-off of `dedisp_part_150mhz`, `dedisp_part`, `dedisp_tile_150mhz` and `dedisp_tile`, then `make checks` and `make handoff-check` |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make bus-record`, `make pictures`, `make sram-advance` | the long-bus record, the committed pictures and each SRAM's clock advance at every corner, from the routed layouts |
| `make antenna-strict` | the kit's antenna deck, copied and edited to count only diodes, on both levels' GDS |

`build/` is where every result goes; it may be a link to a cache folder. Each
stage reruns only when the content of its inputs changes. CI runs `.ci/run`,
which installs its packages and calls `make ci`; on this machine its 38 steps passed in 30 minutes from a fresh
clone with an empty `build/` and an empty `HOME` (run ci-11, commit 27d330b).

The project's own checks cover what sign-off does not: the scan shift through
every chain (`scripts/scan_shift.py`), a four-state reset simulation
(`scripts/reset_x_check.py`), flat timing across both levels at both grades
(`scripts/flat_timing.tcl`), the floorplan and scan targets of both levels
(`scripts/check_floorplan.py`, `scripts/check_targets.py`), the saturation of `FRAMES_TRUNCATED`
(`tests/framer_saturation_tb.sv`), the strict antenna deck
(`scripts/strict_antenna.py`), the power sources of
the top's sign-off file against the built grid (`scripts/power_sources.py`), the
grade's generated sign-off files against their sources (`scripts/grade_config.py`),
the outline band (`scripts/check_outline_band.py`), the LEF against release 1.2.1's
pins (`scripts/lef_dropin.py`), the credit check's run on the RTL without it, which
must fail (`make check-credit-refuses`), the credit check at five core periods
(`make credit-periods`), the testbench's mean clock period against its old
generator (`make check-clock-refuses`), the flow's final timing against sign-off's
(`scripts/flow_agreement.py`), the crossing count at y = 1300 um
(`scripts/crossing_count.py`), the
long-bus record (`scripts/bus_record.tcl`), the hand-off views' load test
(`make handoff-check`), the landing check of
each routed level against the pending list (`flow/common/check_layout.tcl`), and the
drawing grid outside the kit's SRAMs (`scripts/check_grid.py`).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the tile's structure, floorplan, clocking, budgets and power
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle timing, which the testbench checks
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and their tests
- [doc/model.rst](doc/model.rst): the reference model
- [runs/README.rst](runs/README.rst): the runs table and the records of decisive runs
- [doc/releases.rst](doc/releases.rst): the release record, one entry a release

## Releases

Each release is named by its commit on the main branch. The release record,
[doc/releases.rst](doc/releases.rst), gives for each one the commit, the commit of
the design that was signed off, what changed since the last release, the runs that
sign it off and what is still open. Release 1.0 is commit d6350f4, with the design
of commit 253ef6a. Release 1.0.1 is commit f3db7cd, with the design of commit
624dea9. Release 1.1, the tile of 5.15 mm2, is commit 6a8f970, with the design
of commit 1a78755. Release 1.2, the credit check made by ECO on release 1.1's
routed top, is commit 563bca3, with the design of commit cdccbf1. Release 1.2.1,
the same check with a smaller patch that keeps every slack within 0.05 ns of
release 1.1, is commit 5b70618, with the design of commit 564cb01. Release 2.0, the
150 MHz grade re-implemented from RTL with the credit check in the RTL, is commit f468dfe, with the design of commit a0744eb.
