# Wexford-DEDISP

Wexford-DEDISP is a piecewise-linear dedispersion tile for a pulsar and
fast-radio-burst search chip, built in IHP SG13G2. It takes one beam's
channelized power (256 channels of 4-bit power every 144 cycles) and forms 256
dispersion-measure trials of every four-sample block, each as four 12-bit sums.
The top level `dedisp_tile` holds the stream framing, the trial sequencer with
four 256x48 table SRAMs, the final adder and an AHB-Lite register port, around
four copies of the hardened partition `dedisp_part`.

![dedisp_tile, routed: partitions P0 to P3 with their SRAM rows, the four table SRAMs on the east edge, each beside its partition, the search output in the gap between the middle two, and the sample (red), trial (green), partial-sum (blue) and search-output (purple) buses, drawn by make pictures](doc/images/dedisp_tile.png)

**Status:** release 2.2 (commit 60a41d5) is signed off at 127.5 MHz and at
150 MHz. It lays both levels out again from RTL with clock gates on every
register that loads only on a valid or an enable, and takes 38% less
power than release 2.1 at the sustained workload, with the same function,
ports, outline and pins. What is open at each release, and how it is rebuilt
from its commit, is in [Releases](doc/releases.rst).

## Targets and results

Each figure names the sign-off run that made it ([Runs](runs/README.rst)).
The release 2.2 runs are of flow run base-3: the partition's at commit
4f3a874 and the top's at 592d6d8, whose flow inputs equal the design commit
162eb71. Release 2.1's power was signed off at 7f8b2c9 (top) and 1fae28f
(partition).

| target | specification | 127.5 MHz (7.84 ns) | 150 MHz (6.667 ns) |
|---|---|---|---|
| core clock, worst slack | func and shift, slow and fast corners, OCV 5%, 235 ps setup and 50 ps hold uncertainty | tile setup +0.811 ns, hold +0.050 ns (signoff-tile-13), partition setup +1.047 ns, hold +0.080 ns (signoff-part-11) | tile setup +0.331 ns, hold +0.050 ns (signoff-tile150-7), partition setup +0.183 ns, hold +0.080 ns (signoff-part150-6) |
| throughput | 256 trials within 576 cycles | 511 cycles (signoff-tile-13) | 511 cycles (signoff-tile150-7) |
| latency, table read to output | at most 12 cycles | 9 cycles (signoff-tile-13) | 9 cycles (signoff-tile150-7) |
| power, sustained workload | release 2.2's goal: 10% below release 2.1, at most 44.89 mW (127.5 MHz) and 49.92 mW (150 MHz) | tile 30.72 mW (signoff-tile-13), partition 5.92 mW (signoff-part-11); release 2.1: tile 49.88 mW (signoff-eco-3), partition 9.59 mW (signoff-part-9) | tile 32.65 mW (signoff-tile150-7), partition 6.26 mW (signoff-part150-6); release 2.1: tile 55.47 mW (signoff-eco150-1), partition 10.63 mW (signoff-part150-3) |
| outline and area | drop-in for release 1.2.1, 2051.52 x 2509.92 um, at most 5,149,200 um2 at 150 MHz | 5,149,151 um2, aspect 1.22, LEF pins equal (signoff-tile-13, handoff-2.2) | the same layout (signoff-tile150-7) |
| static IR drop | partition 1.0%, top 1.5% a rail | partition 0.036% (signoff-part-11), top 0.211% (signoff-tile-13) | partition 0.040% (signoff-part150-6), top 0.247% (signoff-tile150-7) |
| DRC, LVS and antenna | the kit's decks, no waiver | pass at both levels (signoff-part-11, signoff-tile-13) | pass at both levels (signoff-part150-6, signoff-tile150-7) |
| sign-off verdict | SIGNOFF PASS at both levels | `dedisp_part` PASS (signoff-part-11), `dedisp_tile` PASS (signoff-tile-13) | `dedisp_part_150mhz` PASS (signoff-part150-6), `dedisp_tile_150mhz` PASS (signoff-tile150-7) |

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
