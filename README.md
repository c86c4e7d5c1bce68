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

**Status: signed off; release 1.2.1.** Releases 1.2 and 1.2.1 add the search
engine's credit check (a depth, dropped excess credits and `CREDIT_ERROR` in
STATUS, see [doc/interface.rst](doc/interface.rst), Credits) to the routed top of
release 1.1 by a functional ECO: the released RTL, constraints and layout scripts
are unchanged, the RTL, bench and model changes are patches in [eco/](eco), and
the ECO is a scripted stage on release 1.1's routed database
([runs/eco-1.rst](runs/eco-1.rst)). Release 1.2.1 keeps every slack within
0.05 ns of release 1.1, which release 1.2 missed in scan shift. One `make
signoff` from a clean checkout with an empty `build/` (run clean-7, commit
564cb01, 34 minutes) built both levels from RTL to GDS, ran the ECO, and gave
SIGNOFF PASS for `dedisp_part` (30 checks), `dedisp_tile` (31 checks, release
1.1) and `dedisp_tile-eco1` (32 checks, release 1.2.1), with the project's own
checks passing. The tile is 2051.52 x 2509.92 um (5.15 mm2). Nothing is on the
pending list ([tb/pending](tb/pending), whose one row `*` is the locked
placeholder and names no check). The layout flow times and repairs with the
sign-off constraint files of both modes at both corners, with sign-off's via
resistance and RC corners. The releases are listed in
[doc/releases.rst](doc/releases.rst).

## Targets and results

Figures name the run (see [runs/README.rst](runs/README.rst)) and the commit they
were made at. The flow is deterministic: runs signoff-tile-7 and clean-4 are of
the same top layout, and signoff-part-6, clean-2, clean-3 and clean-4 of the same
partition, with equal DEFs.

| target | specification | result | run, commit |
|---|---|---|---|
| core clock, partition, OCV 5%, 235 ps | 7.84 ns, func and shift, slow and fast | setup +1.054 ns, hold +0.075 ns | signoff-part-6, 4a65eb0 |
| core clock, top, same conditions | 7.84 ns, func and shift, slow and fast | setup +1.022 ns, hold +0.100 ns (release 1.0: +0.497, +0.079) | signoff-tile-7, fa2497d |
| flat timing across both levels, every endpoint | both modes, slow and fast | setup +0.961 ns (`so_credit`), hold +0.077 ns | clean-4, 1a78755 |
| search output after the clock edge | within the 5.1 ns budget | flat setup slack +1.493 ns, hold +0.125 ns on `so_*` | bus record on signoff-tile-7's database, fa2497d |
| throughput | 256 trials within 576 cycles | 511 cycles, RTL and final netlist | bench and gatesim of signoff-tile-7, fa2497d |
| latency, table read to output | at most 12 cycles | 9 cycles, RTL and final netlist | bench and gatesim of signoff-tile-7, fa2497d |
| partition size | planned 13,140 cells (limit 26,000) | 13,136 cells | signoff-part-6, 4a65eb0 |
| top size | planned 4,978 cells (limit 10,000) | 4,963 cells | signoff-tile-7, fa2497d |
| partition outline | at most 1,000,900 um2 | 1719.36 x 582.12 um, 1,000,874 um2 | signoff-part-6, 4a65eb0 |
| tile outline, release 1.1 | at most 5,200,000 um2 (locked goal 6,082,100), aspect 1 to 1.5 | 2051.52 x 2509.92 um, 5,149,151 um2, 1.22 | signoff-tile-7, fa2497d |
| tile outline, release 1.0 | at most 6,082,100 um2, aspect 1 to 1.5 | 2259.84 x 2691.36 um, 6,082,043 um2, 1.19 | signoff-tile-6, 4a65eb0 |
| partition utilization | start at 62% | 65.3% placed | targets check, 8249d6a |
| channels between partitions | at most 40 um | 20.16 um | targets and floorplan checks, 8249d6a |
| routing layers | signals Metal1 to Metal5, power on TopMetal2 | both levels, 0 router markers | signoff-part-6, signoff-tile-7 |
| static IR drop, partition | at most 1.0% a rail | VDD 0.059%, VSS 0.068% | signoff-part-6, 4a65eb0 |
| static IR drop, top | at most 1.5% a rail | VDD 0.253%, VSS 0.137% (release 1.0: 0.108%, 0.116%) | signoff-tile-7, fa2497d |
| DRC and LVS | kit's decks, no waiver | both levels pass both | signoff-part-6, signoff-tile-7 |
| antennas, deck counting only diodes | ratio at most 220 | no marker at either level | antenna-strict-2, fa2497d |
| power, sustained workload | (recorded) | 48.6 mW for the tile, 9.42 mW a partition | signoff-tile-7, signoff-part-6 |
| testbench | every run passes | 8 of 8 runs, RTL, synthesized and final netlists | signoff-tile-7, fa2497d |
| coverage | 90% of lines and branches | 100% and 100%, both levels | signoff-part-6, signoff-tile-7 |
| mutants | 85% of 30, 70% of 20 in control | top 29/30 and 17/20, partition 27/30 and 16/20 | clean-4, 1a78755 |
| saturation of `FRAMES_TRUNCATED` (top mutant 14) | reads 0000FFFF and holds it | held through 16 more truncations; the wrapping copy fails | tb_sat and tb_sat_mut, 2595456 |
| equivalence | final netlist equal to synthesis and RTL | both levels proved | signoff-part-6, signoff-tile-7 |
| reset into the partitions | balanced, slew within limits | 13 ps between the four pins, slew up to 0.18 ns | flow, final database of signoff-tile-7 |
| scan | every chain shifts | 19 chains, 21,828 flops, 1,253 shift cycles | clean-4, 1a78755 |
| sign-off from a clean checkout | SIGNOFF PASS at every level in one run | partition, top and ECO pass, own checks pass, 34 minutes | clean-7, 564cb01 |
| ECO, release 1.2.1: cells | at most 80 added, 20 removed, none moved | 67 added, 1 removed, 0 moved, 193 nets rerouted (release 1.2: 70, 2, 0, 203) | signoff-eco-2, ab99020 |
| ECO, release 1.2.1: timing | within 0.05 ns of release 1.1 in each mode and corner | functional setup and hold unchanged (+1.022, +0.100 ns); shift setup +2.387, +4.633, +5.882 ns at slow, typical, fast (release 1.1: +2.424, +4.655, +5.898; release 1.2: +1.574 at slow) | signoff-eco-2, ab99020 |
| ECO, release 1.2.1: function | credit check as specified; the same run fails on release 1.1 | 9 of 9 runs on RTL, synthesized and final netlists, coverage 100% and 100%, mutants 29/30 and 17/20; release 1.1 refused with 22 credit errors | signoff-eco-2, clean-7 |
| ECO, release 1.2.1: own checks | scan, reset, flat timing, equivalence | chain 17 at 1,072 flops (+9); depth and `CREDIT_ERROR` known after reset; flat setup +0.962 ns func, +2.300 ns shift at the slow corner (release 1.1: +0.961, +2.339); the final netlist proved equal to the patched RTL | clean-7, 564cb01 |

## Using the repository

The sign-off command `signoff` is a tool this project needs; only its SIGNOFF
PASS signs a level off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst), which is
also the only folder that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: model, bench, coverage and mutants, both levels through routing, the ECO and its checks, early sign-off, own checks, equivalence |
| `make bench` | the testbench on the RTL, as sign-off runs it |
| `make synth` | synthesis of both levels |
| `make route` | both levels to their final database |
| `make handoff` | the hand-off views for chip integration: GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC |
| `make handoff-check` | the hand-off views loaded as an integrator would, each check first refusing its bad case |
| `make signoff` | every level from a clean checkout, the ECO, the whole sign-off of the partition, the top and the ECO, then `make checks` and `make eco-checks` |
| `make eco` | release 1.2: the ECO on release 1.1's routed top, from the patches in `eco/` |
| `make eco-handoff` | release 1.2's hand-off views, from the ECO's database, checked as `make handoff-check` does |
| `make eco-checks` | the project's own checks of the ECO: patch, landing gate, model, credit check on both RTLs, scan, reset, flat timing, equivalence |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make bus-record`, `make pictures` | the long-bus record and the committed pictures, from the routed layouts |
| `make antenna-strict` | the kit's antenna deck, copied and edited to count only diodes, on both levels' GDS |

`build/` is where every result goes; it may be a link to a cache folder. Each
stage reruns only when the content of its inputs changes. CI runs `.ci/run`,
which installs its packages and calls `make ci`; on this machine its 39 steps,
the ECO's included, passed in 18 minutes from a fresh clone with an empty
`build/` and an empty `HOME` (run ci-7, commit 564cb01).

The project's own checks cover what sign-off does not: the scan shift through
every chain (`scripts/scan_shift.py`), a four-state reset simulation
(`scripts/reset_x_check.py`), flat timing across both levels
(`scripts/flat_timing.tcl`), the floorplan and scan targets of both levels
(`scripts/check_floorplan.py`, `scripts/check_targets.py`), the saturation of `FRAMES_TRUNCATED`
(`tests/framer_saturation_tb.sv`), the strict antenna deck
(`scripts/strict_antenna.py`), the power sources of
the top's sign-off file against the built grid (`scripts/power_sources.py`), the
ECO's own comparison of the patched netlist with the new synthesis
(`scripts/eco_patch.py`), the credit check's run on release 1.1's RTL, which
must fail (`make check-credit-release`), the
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
release 1.1, is commit 5b70618, with the design of commit 564cb01.
