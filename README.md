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

**Status: release 2.1 (commit 80664cd); both speed grades signed off, on a base with spare cells and a metal-only change.**
Release 2.1 is built in two steps. The base is a new layout of both levels
from release 2.0.1's RTL (flow run base-2, commit 1fae28f) with spare cells
designed in at both levels ([doc/plan.rst](doc/plan.rst), Spare cells): 28
groups of 25 cells in each partition and 28 at the top, within 200 um and
400 um of every standard cell. On that base's routed top, a change of function
is made in the metal layers alone: a write to STATUS with bit 2 set clears
`CREDIT_ERROR` (run record [runs/eco-2.rst](runs/eco-2.rst)). The change is
proved by z3 and by equivalence with the patched RTL, uses 43 spare cells, adds,
removes, moves and resizes no cell, and changes Metal2 to Metal5 and Via1 to
Via4 alone. The released tile is that top over the base's partitions, a
drop-in for release 1.2.1 with the same outline of 2051.52 x 2509.92 um and
the same pins. SIGNOFF PASS holds for the four base configurations and for
`dedisp_tile-eco2` and `dedisp_tile_150mhz-eco2`, whose every mode and corner
lies within 39 ps of the base. The flow's hold now equals sign-off's at both
levels, and its setup differs only by two named causes ([runs/agreement-2.rst](runs/agreement-2.rst)).
One project check is open on the base and listed in `tests/pending`: three scan outputs reach their pins through short wires inside the outline band (below).
The releases are listed in [doc/releases.rst](doc/releases.rst).

## Targets and results

Figures name the run (see [runs/README.rst](runs/README.rst)) and the commit they
were made at. Runs signoff-part-9, signoff-part150-3, signoff-tile-10 and
signoff-tile150-4 are of the base, the layout of flow run base-2 at commit
1fae28f. Runs signoff-eco-3 and signoff-eco150-1 are of the released top, the
ECO of run record eco-2 on that base, at commit 7f8b2c9.

| target | specification | 127.5 MHz (7.84 ns) | 150 MHz (6.667 ns) | run, commit |
|---|---|---|---|---|
| sign-off verdict, released tile | SIGNOFF PASS | `dedisp_tile-eco2` PASS (31 checks) | `dedisp_tile_150mhz-eco2` PASS (31) | signoff-eco-3, signoff-eco150-1, 7f8b2c9 |
| sign-off verdict, base | SIGNOFF PASS at every level | `dedisp_part` PASS (29), `dedisp_tile` PASS (30) | `dedisp_part_150mhz` PASS (29), `dedisp_tile_150mhz` PASS (30) | signoff-part-9, signoff-tile-10, signoff-part150-3, signoff-tile150-4, 1fae28f |
| core clock, released top, OCV 5%, 235 ps setup, 50 ps hold | func and shift, slow and fast | setup +0.914 ns, hold +0.074 ns | setup +0.210 ns, hold +0.074 ns | signoff-eco-3, signoff-eco150-1 |
| core clock, base top | the same | setup +0.914 ns, hold +0.074 ns | setup +0.210 ns, hold +0.074 ns | signoff-tile-10, signoff-tile150-4 |
| core clock, partition | the same | setup +0.943 ns, hold +0.055 ns | setup +0.080 ns, hold +0.055 ns | signoff-part-9, signoff-part150-3 |
| ECO against the base | no cell added, removed, moved or resized; rerouted nets at most twice the stage's own; every mode and corner within 0.05 ns | 0, 0, 0, 0; 159 nets (stage 109); at most 39 ps lost (shift, slow) | the same; at most 39 ps lost (shift, slow) | signoff-eco-3, signoff-eco150-1 |
| mask changes of the ECO | metal and via layers only | Metal2 to Metal5, Via1 to Via4; every base layer, Metal1 and the top metals unchanged | the same GDS | eco-2, 7f8b2c9 |
| spare cells | a few per cent, spread by cells, every cell near a group | partition 28 groups (700 cells, 4.1%), largest distance 180 um (bound 200); top 28 groups (700 cells, 7.2%), 297 um (bound 400) | the same layout | spares-1, d16ab91 |
| flow against sign-off timing | within 10 ps, or a named cause | hold equal at both levels; setup 98 ps (partition) and 175 ps (top) pessimistic, named | hold equal; partition setup within 1 ps, top setup 175 ps pessimistic, named | agreement-2, 1fae28f |
| flat timing across both levels, released top | func and shift, slow and fast | func setup +0.741 ns, hold +0.074 ns; shift setup +1.599 ns | func setup +0.037 ns, hold +0.074 ns; shift setup +0.426 ns | checks-2.1, 2b6f53a |
| search output, east pins | 5.1 ns budget at 127.5 MHz, 4.333 ns at 150 MHz, no retiming stage | flat setup +1.576 ns, hold +0.119 ns on `so_*` | flat setup +1.170 ns, hold +0.119 ns | buses-6, d16ab91 |
| throughput | 256 trials within 576 cycles | 511 cycles, RTL and final netlist | 511 cycles | signoff-eco-3, signoff-eco150-1 |
| latency, table read to output | at most 12 cycles | 9 cycles | 9 cycles | signoff-eco-3, signoff-eco150-1 |
| partition size | limit 26,000 cells | 13,543 cells | the same netlist | signoff-part-9 |
| top size | limit 10,000 cells | 5,018 cells (base 5,016) | the same netlist | signoff-eco-3, signoff-tile-10 |
| tile outline | drop-in: 2051.52 x 2509.92 um, at most 5,149,200 um2 at 150 MHz | 5,149,151 um2, aspect 1.22 | the same | signoff-eco-3, signoff-eco150-1 |
| LEF pins and power pins | equal to release 1.2.1's | 231 signal and 2 supply pins in 429 shapes equal | the same LEF | handoff-2.1, 2b6f53a |
| top-level wires off the outline | a band of 5 um, pin stubs aside | **open on base-2**: 6 shapes of 3 scan outputs (`scan_out[12]`, `[14]`, `[16]`) 2.0 to 3.7 um from the south edge, listed in `tests/pending`; every other net clear | the same layout | checks-2.1, clean-10, 2b6f53a |
| routing layers | signals Metal1 to Metal5, power on TopMetal2 | both levels, 0 router markers | the same | signoff-part-9, signoff-eco-3 |
| static IR drop | partition 1.0%, top 1.5% a rail | partition 0.071%, top 0.283% | partition 0.083%, top 0.332% | signoff-part-9, signoff-eco-3, signoff-part150-3, signoff-eco150-1 |
| DRC and LVS | kit's decks, no waiver | both levels pass both | both levels pass both | the sign-off runs |
| metal density | fill at chip level; recorded | every metal below the kit's minimum over the tile (Metal1 30.3%, Metal2 16.9%, Metal3 20.2%, Metal4 23.0%, Metal5 12.1%, TopMetal1 8.0%, TopMetal2 15.8%), none above a maximum | the same GDS | density-1, 2b6f53a |
| power, sustained workload | (recorded) | released tile 49.88 mW (base 49.86 mW), partition 9.59 mW; release 2.0.1: 49.95 and 9.65 mW | released tile 55.47 mW (base 55.45 mW), partition 10.63 mW; release 2.0.1: 55.56 and 10.69 mW | signoff-eco-3, signoff-tile-10, signoff-part-9, signoff-eco150-1, signoff-tile150-4, signoff-part150-3 |
| testbench | every run passes | base 9 of 9; ECO 12 of 12 with `status_clear`, `clear_timing`, `clear_resets`, RTL and both netlists | base 10 of 10; ECO 12 of 12 | signoff-tile-10, signoff-eco-3, signoff-tile150-4, signoff-eco150-1 |
| ECO bench against the base | the ECO's runs fail on the base's RTL; the base's runs pass on the ECO's RTL | 3 of 3 fail, 9 of 9 pass | | checks-2.1, 2b6f53a |
| coverage | 90% of lines and branches | 100% and 100%, both levels and the ECO | the same | the sign-off runs |
| mutants | 85% of 30, 70% of 20 in control | top and ECO 29/30 and 17/20, partition 27/30 and 16/20 | the same | signoff-tile-10, signoff-eco-3, signoff-part-9 and their 150 MHz twins |
| equivalence | final netlist equal to synthesis and RTL | both levels and the ECO proved | the same netlists | signoff-eco-3, signoff-tile-10, signoff-part-9, checks-2.1 |
| scan | every chain shifts; spares off the chains | 19 chains, 21,837 flops, 1,253 shift cycles; the ECO's chains as long as the base's | the same netlist | checks-2.1, 2b6f53a |
| reset | control outputs and credit registers known after reset | RTL, base and ECO netlists pass | the same netlist | checks-2.1, 2b6f53a |
| hand-off | GDS, LEF, Liberty, netlist, SPEF, SDC for each grade | `make handoff-check` passes on the base and on the released top | | handoff-2.1, 2b6f53a |
| sign-off from a clean checkout | the six configurations and every check in one run | `dedisp_part`, `dedisp_tile` and `dedisp_tile-eco2` PASS | `dedisp_part_150mhz`, `dedisp_tile_150mhz` and `dedisp_tile_150mhz-eco2` PASS; every project, ECO, mask-change and hand-off check passes, the outline band open on its three listed nets; DEFs equal to base-2's and eco-2's; 1 h 52 min beside CI | clean-10, 2b6f53a |
| CI from a clean clone | all steps, within 45 minutes alone | 49 of 49 steps pass; **51 minutes alone, over the 45 asked** | | ci-15, 98b0ac2 |
| release bars | `signoff run --release` | pass on `dedisp_part`, `dedisp_tile` and `dedisp_tile-eco2` | pass on `dedisp_part_150mhz`, `dedisp_tile_150mhz` and `dedisp_tile_150mhz-eco2` | release-2.1, 2b6f53a |

## Using the repository

The sign-off command `signoff` is a tool this project needs; only its SIGNOFF
PASS signs a level off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst), which is
also the only folder that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model, grade files, bench at both grades, coverage and mutants, both levels through routing, early sign-off, own checks, equivalence, and the ECO's bench, patch, stage through routing, equivalence and mask changes |
| `make bench` | the testbench on the RTL, as sign-off runs it |
| `make synth` | synthesis of both levels |
| `make route` | both levels to their final database, at the 150 MHz grade |
| `make grade-config` | the 150 MHz grade's sign-off files and design descriptions, written from the 127.5 MHz ones |
| `make handoff` | the hand-off views for chip integration: GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC for each grade and the chip-level exception fragment for each grade |
| `make handoff-check` | the hand-off views loaded as an integrator would at both grades, the LEF compared with release 1.2.1's, each check first refusing its bad case |
| `make signoff` | every level from a clean checkout, the whole sign-off of `dedisp_part_150mhz`, `dedisp_part`, `dedisp_tile_150mhz`, `dedisp_tile` and the ECO's `dedisp_tile_150mhz-eco2` and `dedisp_tile-eco2`, then `make checks`, the flow agreement, `make handoff-check` and `make eco-checks`, naming every group that fails |
| `make eco`, `make eco-checks` | the metal-only ECO of release 2.1 on the base's routed top (`flow/eco.mk`), and its own checks |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make bus-record`, `make pictures`, `make sram-advance` | the long-bus record, the committed pictures and each SRAM's clock advance at every corner, from the routed layouts |
| `make antenna-strict` | the kit's antenna deck, copied and edited to count only diodes, on both levels' GDS |
| `make check-spares`, `make metal-density`, `make check-mask-changes` | the spare distance of both levels, the metal density of the top against the kit's rules, and the layers that the ECO changes |

`build/` is where every result goes; it may be a link to a cache folder. Each
stage reruns only when the content of its inputs changes. CI runs `.ci/run`,
which installs its packages and calls `make ci`; on this machine its 49 steps passed in 51 minutes from a fresh
clone with an empty `build/` and an empty `HOME`, alone on the machine (run ci-15, commit 98b0ac2). That is over the
45 minutes asked: the ECO's steps (its bench, its bench on the base's RTL, the patch's failing case and the mask
comparison) added about 15 minutes to the 30 of ci-11, and CI has not been shortened yet.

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
drawing grid outside the kit's SRAMs (`scripts/check_grid.py`), the spare distance of both levels (`scripts/spare_distance.py`), the metal density against the kit's rules (`scripts/metal_density.py`), and for the ECO its patch proofs (`scripts/eco_patch.py`), the bench against both RTLs, flat timing beside the base and the layers it changes (`scripts/mask_diff.py`).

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
Release 2.0.1, both grades signed off on one layout, is commit 9d9f597, with the design of commit 4c2acfb. Release 2.1, the
base with spare cells (design 1fae28f) and STATUS bit 2 made write-one-to-clear by a metal-only ECO (design 7f8b2c9), is 80664cd.
