# Wexford-DEDISP

Wexford-DEDISP is a piecewise-linear dedispersion tile for a pulsar and
fast-radio-burst search chip, built in IHP SG13G2. It takes one beam's
channelized power (256 channels of 4-bit power every 144 cycles) and forms 256
dispersion-measure trials of every four-sample block, each as four 12-bit sums.
The top level `dedisp_tile` holds the stream framing, the trial sequencer with
four 256x48 table SRAMs, the final adder and an AHB-Lite register port, around
four copies of the hardened partition `dedisp_part`.

![dedisp_tile, routed: partitions P0 to P3 with their SRAM rows, the four table SRAMs on the east edge, each beside its partition, the search output in the gap between the middle two, and the sample (red), trial (green), partial-sum (blue) and search-output (purple) buses, drawn by make pictures](doc/images/dedisp_tile.png)

It comes as two products from one RTL. The drop-in `dedisp_tile`
(2051.52 x 2509.92 um) replaces release 1.2.1's tile pin for pin and is
signed off at 127.5 MHz and 150 MHz. The square-slot derivative
`dedisp_tile_square` (2297.76 x 2286.90 um, over four `dedisp_part_square`
partitions) fits a chip slot of 2300 x 2300 um with the same ports on the same
edges, and is signed off at 127.5 MHz.

![dedisp_tile_square, routed: partitions P0 to P3 with their SRAM rows, the table SRAMs in two columns on the east edge, and the sample (red), trial (green), partial-sum (blue) and search-output (purple) buses, drawn by make square-pictures](doc/images/dedisp_tile_square.png)

**Status:** release 3.3 (commit 14024ac) repairs a fault of release 3.2's register port and
lays out both products again (flow runs base-6 and square-3). A fabric reset
that fell just before the `hclk` edge at which the port sends a request
could leave the held request half loaded while its toggle flipped, and the
core could then write a table commit into the entry of the request before
it, or carry out a STATUS clear twice. `hresetn` now holds the core side of
the handshake in reset from the moment it falls, so the core takes no
request sent at or after that edge. A race bench with the delays of a
laid-out port fails on release 3.2's RTL and passes on the repaired one
(race-1). All six configurations give SIGNOFF PASS on the new layouts. Each
product has new scan patterns, all of which pass in the simulator on its
final netlists, and both still miss release 3.1's coverage goals (atpg-3).
CI passes 69 of 69 steps from a clean clone in 35 min 27 s alone (ci-23),
with the race bench and its failing copies. What is open at each release,
and how it is rebuilt from its commit, is in [Releases](doc/releases.rst).

## Targets and results

Each figure names the sign-off run that made it ([Runs](runs/README.rst)).
The drop-in's runs are of flow run base-6 and the derivative's of flow run
square-3, both laid out from the flow inputs of commit 405182d. The
partitions' flow inputs are those of release 3.0, and their figures are
unchanged.

| target | specification | drop-in, 127.5 MHz (7.84 ns) | drop-in, 150 MHz (6.667 ns) | square-slot derivative, 127.5 MHz |
|---|---|---|---|---|
| core clock, worst slack | func and shift, slow and fast corners, OCV 5%, 235 ps setup and 50 ps hold uncertainty | tile setup +0.841 ns, hold +0.075 ns (signoff-tile-18), partition setup +1.052 ns, hold +0.051 ns (signoff-part-15); flat +0.842 ns and +0.075 ns (handoff-3.3) | tile setup +0.338 ns, hold +0.075 ns (signoff-tile150-12), partition setup +0.137 ns, hold +0.051 ns (signoff-part150-11); flat +0.136 ns and +0.075 ns (handoff-3.3) | tile setup +0.983 ns, hold +0.092 ns (signoff-tilesq-6), partition setup +0.609 ns, hold +0.014 ns (signoff-partsq-5); flat +0.608 ns and +0.092 ns (handoff-3.3) |
| throughput | 256 trials within 576 cycles | 511 cycles (signoff-tile-18) | 511 cycles (signoff-tile150-12) | 511 cycles (signoff-tilesq-6) |
| latency, table read to output | at most 12 cycles | 9 cycles (signoff-tile-18) | 9 cycles (signoff-tile150-12) | 9 cycles, no station added (signoff-tilesq-6) |
| power, sustained workload | release 2.2's goal for the drop-in: at most 44.89 mW (127.5 MHz) and 49.92 mW (150 MHz) | tile 31.43 mW, partition 6.07 mW (signoff-tile-18, signoff-part-15) | tile 33.41 mW, partition 6.44 mW (signoff-tile150-12, signoff-part150-11) | tile 31.51 mW, partition 6.16 mW (signoff-tilesq-6, signoff-partsq-5) |
| outline | drop-in: release 1.2.1's pins; derivative: within 2300 x 2300 um, aspect at most 1.5 | 2051.52 x 2509.92 um, LEF pins equal release 1.2.1's (handoff-3.3) | the same layout | 2297.76 x 2286.90 um, aspect 1.005 (signoff-tilesq-6), LEF pins equal its own reference (handoff-3.3) |
| utilization | partitions start at 62% | 62.1% (base-6, partition from release 3.0's inputs) | the same layout | 62.0% (square-3, partition from release 3.0's inputs) |
| static IR drop | partition 1.0%, top 1.5% a rail | top 0.228% (signoff-tile-18), partition 0.030% (signoff-part-15) | top 0.266% (signoff-tile150-12), partition 0.036% (signoff-part150-11) | top 0.129% (signoff-tilesq-6), partition 0.045% (signoff-partsq-5) |
| scan test, stuck-at | release 3.1's goal: test coverage at least 98% at each tile | tile 96.67% test, 92.80% fault coverage, goal missed; partition 97.16% at its pins (atpg-3) | the same patterns | tile 96.92% test, 92.94% fault coverage, goal missed; partition 97.30% (atpg-3) |
| scan test, transition (launch on capture) | release 3.1's goal: test coverage at least 90% at each tile | tile 65.29% test, 59.52% fault coverage, goal missed; partition 64.64% (atpg-3) | the same patterns, launched 7.84 ns apart | tile 65.33% test, 59.48% fault coverage, goal missed; partition 65.16% (atpg-3) |
| scan patterns | every pattern simulated on the final netlist without a mismatch | 1154 patterns, 56.5 ms at 25 MHz shift, all 1154 pass, 20 of 20 planted faults fail (atpg-3) | the same patterns | 1159 patterns, 56.8 ms, all 1159 pass, 20 of 20 planted faults fail (atpg-3) |
| sign-off verdict | SIGNOFF PASS, then `--release` PASS | `dedisp_tile` PASS (signoff-tile-18), `dedisp_part` PASS (signoff-part-15); no `--release` run this release | `dedisp_tile_150mhz` PASS (signoff-tile150-12), `dedisp_part_150mhz` PASS (signoff-part150-11); no `--release` run | `dedisp_tile_square` PASS (signoff-tilesq-6), `dedisp_part_square` PASS (signoff-partsq-5); no `--release` run |

## Using the repository

The sign-off command `signoff` is a tool this project needs. It judges every
level, and only its SIGNOFF PASS signs a level off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps that each one
runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make` | both levels of both products through routing, and the hand-off views and scan patterns (STIL) in `build/handoff` (drop-in, both grades) and `build/square/handoff` (derivative) |
| `make signoff` | every level from a clean checkout, `signoff run` on the six configurations (`dedisp_part`, `dedisp_tile`, their `_150mhz` grades, `dedisp_part_square` and `dedisp_tile_square`), then the project's checks of both products, the flow agreement and the hand-off checks, naming each group that fails |
| `make ci PYTHON=/usr/bin/python3` | the test command, as `.ci/run` calls it once its packages are installed |
| `make checks` | the project's own checks of what sign-off does not measure (*Wexford-DEDISP verification*, Project checks), with both products' ATPG checks and pattern simulation (`make atpg-checks`); `make check-square` and `make check-flat-square` hold the derivative |

Every result goes to `build/`, which may be a link to a cache folder. A stage
runs again only when the content of its inputs changes.

No ECO or metal-change script is on the main line. The ECOs of release 1.2
and release 2.1 run at those releases' commits (563bca3 and 80664cd, see
[Releases](doc/releases.rst)), and the current layouts come from the flow
alone, whose own ECO stage is part of every layout.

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
