# Wexford-DEDISP

Wexford-DEDISP is a piecewise-linear dedispersion tile for a pulsar and
fast-radio-burst search chip, built in IHP SG13G2. It takes one beam's
channelized power (256 channels of 4-bit power every 144 cycles) and forms 256
dispersion-measure trials of every four-sample block, each as four 12-bit sums.
The top level `dedisp_tile` holds the stream framing, the trial sequencer with
four 256x48 table SRAMs, the final adder and an AHB-Lite register port, around
four copies of the hardened partition `dedisp_part`.

![dedisp_tile, routed: partitions P0 to P3 with their SRAM rows, the four table SRAMs on the east edge, each beside its partition, the search output in the gap between the middle two, and the sample (red), trial (green), partial-sum (blue) and search-output (purple) buses, drawn by make pictures](doc/images/dedisp_tile.png)

**Status:** release 2.1 (commit 80664cd) is signed off at 127.5 MHz and at
150 MHz. It is a base layout with spare cells at both levels, with a
metal-only change on its top that makes STATUS bit 2 (`CREDIT_ERROR`)
write-one-to-clear. That change is now part of the RTL, and release 2.2 will
be a new base laid out from it for lower power. Its figures do not exist yet.
What is open at each release, and how it is rebuilt from its commit, is in
[Releases](doc/releases.rst).

## Targets and results

Each figure names the sign-off run that made it and the commit that the run
was made at ([Runs](runs/README.rst)). Release 2.1's partition runs are of
flow run base-2, and its top runs are of the metal-only change on that layout
(run record eco-2).

| target | specification | release 2.1, 127.5 MHz (7.84 ns) | release 2.1, 150 MHz (6.667 ns) | release 2.2 |
|---|---|---|---|---|
| core clock, worst slack | func and shift, slow and fast corners, OCV 5%, 235 ps setup and 50 ps hold uncertainty | tile setup +0.914 ns, hold +0.074 ns (signoff-eco-3 at 7f8b2c9), partition setup +0.943 ns, hold +0.055 ns (signoff-part-9 at 1fae28f) | tile setup +0.210 ns, hold +0.074 ns (signoff-eco150-1 at 7f8b2c9), partition setup +0.080 ns, hold +0.055 ns (signoff-part150-3 at 1fae28f) | pending |
| throughput | 256 trials within 576 cycles | 511 cycles (signoff-eco-3 at 7f8b2c9) | 511 cycles (signoff-eco150-1 at 7f8b2c9) | pending |
| latency, table read to output | at most 12 cycles | 9 cycles (signoff-eco-3 at 7f8b2c9) | 9 cycles (signoff-eco150-1 at 7f8b2c9) | pending |
| power, sustained workload | recorded | tile 49.88 mW (signoff-eco-3 at 7f8b2c9), partition 9.59 mW (signoff-part-9 at 1fae28f) | tile 55.47 mW (signoff-eco150-1 at 7f8b2c9), partition 10.63 mW (signoff-part150-3 at 1fae28f) | pending |
| outline and area | drop-in for release 1.2.1, 2051.52 x 2509.92 um, at most 5,149,200 um2 at 150 MHz | 5,149,151 um2, aspect 1.22 (signoff-eco-3 at 7f8b2c9) | 5,149,151 um2, aspect 1.22 (signoff-eco150-1 at 7f8b2c9) | pending |
| static IR drop | partition 1.0%, top 1.5% a rail | partition 0.071% (signoff-part-9 at 1fae28f), top 0.283% (signoff-eco-3 at 7f8b2c9) | partition 0.083% (signoff-part150-3 at 1fae28f), top 0.332% (signoff-eco150-1 at 7f8b2c9) | pending |
| DRC, LVS and antenna | the kit's decks, no waiver | pass at both levels (signoff-part-9 at 1fae28f, signoff-eco-3 at 7f8b2c9) | pass at both levels (signoff-part150-3 at 1fae28f, signoff-eco150-1 at 7f8b2c9) | pending |
| sign-off verdict | SIGNOFF PASS at both levels | `dedisp_part` PASS, 29 checks (signoff-part-9 at 1fae28f), `dedisp_tile-eco2` PASS, 31 checks (signoff-eco-3 at 7f8b2c9) | `dedisp_part_150mhz` PASS, 29 checks (signoff-part150-3 at 1fae28f), `dedisp_tile_150mhz-eco2` PASS, 31 checks (signoff-eco150-1 at 7f8b2c9) | pending |

## Using the repository

The sign-off command `signoff` is a tool this project needs. It judges every
level, and only its SIGNOFF PASS signs a level off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps that each one
runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make` | both levels through routing, and the hand-off views for each grade in `build/handoff` |
| `make signoff` | every level from a clean checkout, `signoff run` on `dedisp_part_150mhz`, `dedisp_part`, `dedisp_tile_150mhz` and `dedisp_tile`, then the project's checks, the flow agreement and the hand-off check, naming each group that fails |
| `make ci PYTHON=/usr/bin/python3` | the test command, as `.ci/run` calls it once its packages are installed |
| `make checks` | the project's own checks of what sign-off does not measure (*Wexford-DEDISP verification*, Project checks) |

Every result goes to `build/`, which may be a link to a cache folder. A stage
runs again only when the content of its inputs changes.

## Documents

- [Wexford-DEDISP plan](doc/plan.rst): the specification of the tile's structure, floorplan, clocking, budgets, spare cells and power
- [Wexford-DEDISP interface](doc/interface.rst): ports, registers and cycle timing, which the testbench checks
- [Wexford-DEDISP verification](doc/verification.rst): the testbench, its runs and the project's own checks
- [Integration notes](doc/integration.rst): the hand-off views, pins, clocks and power for the chip
- [Design review](doc/design_review.rst): faults found in the plan, their fixes and their tests
- [Reference model](doc/model.rst): the bit-exact Python model of the tile at its ports
- [Long-bus record](doc/buses.rst): the routes and slack of the long buses
- [Releases](doc/releases.rst): one entry a release, with its commit, runs and open items
- [Runs](runs/README.rst): the runs table and the records of decisive runs
