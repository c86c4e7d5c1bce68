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

**Status: release 2.0, the 150 MHz grade; 127.5 MHz signed off, 150 MHz open on
one testbench run.** One layout, built at the 150 MHz period (6.667 ns), serves
both speed grades as a drop-in for release 1.2.1: the same function, the credit
check of release 1.2 now in the RTL, the same outline of 2051.52 x 2509.92 um and
the same LEF pins (`make handoff-check` compares them with release 1.2.1's). Sign-off
of that layout (flow run speed-4, [runs/speed-1.rst](runs/speed-1.rst)) gives SIGNOFF
PASS for `dedisp_part`, `dedisp_tile` and `dedisp_part_150mhz`, and SIGNOFF OPEN
for `dedisp_tile_150mhz`: every timing, layout and deck check passes at 6.667 ns,
but the testbench's credit check cannot run at exactly 6.667 ns, because the core
and fabric clocks then share no period that its repeated reset needs (design
review, row S5). That run passes at 6.64 ns, is kept at 6.667 ns as the one open
item in [tb/pending](tb/pending) (with the coverage, mutant and netlist runs that it
stops), and the same RTL passes every run, coverage and mutants at 127.5 MHz. The
layout flow times every stage with the cell Liberty and extraction rules that
sign-off reads. Top-level signal wires keep off a 5 um band along the outline. The
releases are listed in [doc/releases.rst](doc/releases.rst).

## Targets and results

Figures name the run (see [runs/README.rst](runs/README.rst)) and the commit they
were made at. Runs signoff-part-7, signoff-part150-1, signoff-tile-8 and
signoff-tile150-1 are of the layout of flow run speed-4 at commit 3a7ceb0, and
signoff-tile150-2 of the same layout with the pending rows at commit cdd50f2.

| target | specification | 127.5 MHz (7.84 ns) | 150 MHz (6.667 ns) | run, commit |
|---|---|---|---|---|
| core clock, partition, OCV 5%, 235 ps setup, 50 ps hold | func and shift, slow and fast | setup +1.011 ns, hold +0.055 ns | setup +0.101 ns, hold +0.055 ns | signoff-part-7, signoff-part150-1, 3a7ceb0 |
| core clock, top, same conditions | func and shift, slow and fast | setup +0.594 ns, hold +0.075 ns | setup +0.188 ns, hold +0.075 ns | signoff-tile-8, signoff-tile150-1, 3a7ceb0 |
| sign-off verdict | SIGNOFF PASS at every level | `dedisp_part` PASS (29 checks), `dedisp_tile` PASS (30) | `dedisp_part_150mhz` PASS (29), `dedisp_tile_150mhz` OPEN (26 pass; bench, coverage, mutants, gatesim open on the credit check at 6.667 ns) | the same runs, signoff-tile150-2 |
| flow against sign-off timing | within a few ps | \- | partition +0.097 flow, +0.101 sign-off; top +0.246 flow, +0.188 sign-off | speed-4, signoff-part150-1, signoff-tile150-1 |
| flat timing across both levels, every endpoint | func and shift, slow and fast | func setup +0.592 ns, hold +0.073 ns; shift setup +2.221 ns | func setup +0.097 ns, hold +0.073 ns; shift setup +1.048 ns | checks-2.0, 3a7ceb0 |
| search output, east pins | 5.1 ns budget at 127.5 MHz, 4.333 ns (2.1 ns after the edge) at 150 MHz, no retiming stage | flat setup +1.519 ns, hold +0.113 ns on `so_*` | flat setup +1.113 ns, hold +0.113 ns on `so_*` | buses-3, buses-4, 3a7ceb0 |
| throughput | 256 trials within 576 cycles | 511 cycles, RTL and final netlist | 511 cycles | signoff-tile-8, signoff-tile150-2 |
| latency, table read to output | at most 12 cycles | 9 cycles | 9 cycles, no register added | signoff-tile-8, signoff-tile150-2 |
| partition size | limit 26,000 cells | 13,543 cells | the same netlist | signoff-part-7 |
| top size | limit 10,000 cells | 5,016 cells | the same netlist | signoff-tile-8 |
| tile outline | drop-in: 2051.52 x 2509.92 um, at most 5,149,200 um2 at 150 MHz | 5,149,151 um2, aspect 1.22 | the same | signoff-tile-8, signoff-tile150-2 |
| LEF pins and power pins | equal to release 1.2.1's | 231 signal and 2 supply pins in 429 shapes equal | the same LEF | handoff-2.0, 3a7ceb0 |
| partition outline and channels | at most 1,000,900 um2, channels at most 40 um | 1719.36 x 582.12 um, 1,000,874 um2; channels 20.16 um | the same | signoff-part-7, checks-2.0 |
| top-level wires off the outline | a band, pin stubs aside | no signal wire within 5 um of the outline but 407 pin-stub shapes (release 1.1: 791 shapes of 133 nets) | the same layout | checks-2.0, 3a7ceb0 |
| routing layers | signals Metal1 to Metal5, power on TopMetal2 | both levels, 0 router markers | the same | signoff-part-7, signoff-tile-8 |
| static IR drop | partition 1.0%, top 1.5% a rail | partition 0.066%, top 0.228% | partition 0.077%, top 0.267% | signoff-part-7, signoff-tile-8, signoff-part150-1, signoff-tile150-2 |
| DRC and LVS | kit's decks, no waiver | both levels pass both | both levels pass both | the four sign-off runs |
| antennas, deck counting only diodes | ratio at most 220 | no marker at either level | the same GDS | antenna-strict-3, 3a7ceb0 |
| power, sustained workload | (recorded) | tile 49.43 mW, partition 9.65 mW | tile 54.95 mW, partition 10.69 mW | signoff-tile-8, signoff-part-7, signoff-tile150-2, signoff-part150-1 |
| testbench | every run passes | 9 of 9 runs, RTL, synthesized and final netlists | 9 of 10: credit check passes at 6.64 ns, cannot run at 6.667 ns (open) | signoff-tile-8, signoff-tile150-2 |
| coverage | 90% of lines and branches | 100% and 100%, both levels | stopped by the open run; the same RTL as at 127.5 MHz | signoff-tile-8, signoff-part-7 |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 17/20, partition 27/30 and 16/20 | partition as at 127.5 MHz; top stopped by the open run | signoff-tile-8, signoff-part-7, signoff-part150-1 |
| equivalence | final netlist equal to synthesis and RTL | both levels proved | the same netlists | signoff-part-7, signoff-tile-8, checks-2.0 |
| scan | every chain shifts | 19 chains, 21,837 flops, 1,253 shift cycles | the same netlist | checks-2.0, 3a7ceb0 |
| reset | control outputs and credit registers known after reset | RTL and final netlists pass; a netlist with `credit_error` unreset fails | the same netlist | checks-2.0, 3a7ceb0 |
| SRAM clock advance | read path met at 6.667 ns | partition 1.031 to 1.125 ns, tables 0.969 to 1.094 ns at slow | read setup +0.101 ns or more | sram-advance on speed-4 |
| hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC for each grade, chip fragment for each grade | `make handoff-check` passes at both grades | | handoff-2.0, 3a7ceb0 |
| sign-off from a clean checkout | the four configurations in one run | `dedisp_part` PASS, `dedisp_tile` PASS | `dedisp_part_150mhz` PASS, `dedisp_tile_150mhz` OPEN (the credit check at 6.667 ns); own checks and hand-off check pass; 45 minutes; DEFs equal to speed-4's | clean-8, a0744eb |
| release bars | `signoff run --release` | pass on both | pass on the partition, fail on the top on the same open run | release-2.0, a0744eb |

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
which installs its packages and calls `make ci`; on this machine its 35 steps passed in 21 minutes from a fresh
clone with an empty `build/` and an empty `HOME` (run ci-8, commit 0046fdd).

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
must fail (`make check-credit-refuses`), the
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
